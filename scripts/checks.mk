# Project checks beside sign-off

CHECKS_OUT := build/checks
CHECKS_RTL ?= rtl
CHECKS_NETLIST ?= build/flow/6_final.v
CHECKS_CHAINS ?= build/flow/scan_chains.txt
CHECKS_DATABASE ?= build/flow/6_final.odb
CHECKS_FLOORPLAN ?= build/flow/2_floorplan.odb
CHECKS_ODB_PYTHON := openroad -python -no_splash -threads 1 -exit
CHECKS_FAULTS := $(CHECKS_OUT)/faults

.PHONY: own-checks own-checks-faults eco-own-checks

# Run every check on the final netlist and database: scan shift, four-state reset, SLVT share,
# the floorplan's targets (outline, utilization, keep-outs, macros, pin edges and layers, bank
# density, chains, routing layers and wires). The clock tree's skew and insertion are
# sign-off's figures, held to the specification's targets as goals of the configurations.
own-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	scripts/scan_shift_sim --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) --work $(CHECKS_OUT)/scan_shift || failed=$$((failed + 1)); \
	scripts/four_state_sim --rtl $(CHECKS_RTL) --netlist $(CHECKS_NETLIST) --work $(CHECKS_OUT)/four_state || failed=$$((failed + 1)); \
	$(CHECKS_ODB_PYTHON) scripts/check_vt_share.py $(CHECKS_DATABASE) || failed=$$((failed + 1)); \
	$(CHECKS_ODB_PYTHON) scripts/check_floorplan.py $(CHECKS_DATABASE) --floorplan $(CHECKS_FLOORPLAN) \
		|| failed=$$((failed + 1)); \
	echo "own-checks: $$failed of 4 checks failed"; \
	[ $$failed -eq 0 ]

# The same checks on the ECO revision: its RTL, netlist, chains with the new order and database
eco-own-checks: eco-rtl
	$(MAKE) own-checks CHECKS_OUT=build/checks/eco CHECKS_RTL=build/eco/rtl CHECKS_NETLIST=build/eco/6_final.v \
		CHECKS_CHAINS=build/eco/scan_chains.txt CHECKS_DATABASE=build/eco/6_final.odb

# Run each check on its bad input; each must fail, and for the planted fault
own-checks-faults:
	@rm -rf $(CHECKS_FAULTS)
	@mkdir -p $(CHECKS_FAULTS)
	@failed=0; \
	expect_fail() { \
		name=$$1; pattern=$$2; shift 2; log=$(CHECKS_FAULTS)/$$name.log; \
		echo "[faults] $$name: $$*"; \
		if "$$@" > $$log 2>&1; then \
			tail -n 5 $$log; echo "[faults] $$name: the check passed a bad input"; failed=$$((failed + 1)); \
		elif grep -q -E "$$pattern" $$log; then \
			echo "[faults] $$name: failed as expected"; grep -E "$$pattern|^FAIL" $$log | head -n 3; \
		else \
			tail -n 20 $$log; echo "[faults] $$name: failed, but not on the planted fault"; failed=$$((failed + 1)); \
		fi; \
	}; \
	python3 tests/cases/scan_faults.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) --out $(CHECKS_FAULTS); \
	expect_fail scan_cut "error: chain 5: .* do not hold the pattern" \
		scripts/scan_shift_sim --netlist $(CHECKS_FAULTS)/scan_cut.v --chains $(CHECKS_CHAINS) --work $(CHECKS_FAULTS)/scan_cut; \
	expect_fail scan_swap "error: chain 9: 2 flops do not hold the pattern" \
		scripts/scan_shift_sim --netlist $(CHECKS_FAULTS)/scan_swap.v --chains $(CHECKS_CHAINS) --work $(CHECKS_FAULTS)/scan_swap; \
	cp -r rtl $(CHECKS_FAULTS)/rtl; \
	patch -s -d $(CHECKS_FAULTS) -p1 < tests/cases/four_state_lost_reset.patch; \
	expect_fail four_state_lost_reset "error: RTL: a control output is unknown" \
		scripts/four_state_sim --rtl $(CHECKS_FAULTS)/rtl --no-netlist --work $(CHECKS_FAULTS)/four_state; \
	$(CHECKS_ODB_PYTHON) tests/cases/vt_share_fault.py $(CHECKS_DATABASE) --out $(CHECKS_FAULTS)/vt_slvt.odb; \
	expect_fail vt_slvt "FAIL check_vt_share: SLVT" \
		$(CHECKS_ODB_PYTHON) scripts/check_vt_share.py $(CHECKS_FAULTS)/vt_slvt.odb; \
	echo "own-checks-faults: $$failed of 4 bad inputs not caught"; \
	[ $$failed -eq 0 ]
