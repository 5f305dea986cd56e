# Sealane-TMU 1.12 GHz speed grade: make -f fast/fast.mk TARGET
#
# The grade's rules stand beside the base's Makefile, which this file reads, so that the
# Makefile and every file it includes stay as released and make signoff for the base and
# the ECO reads nothing that the grade added (make -f fast/fast.mk fast-base-unchanged).

FAST_MK := $(lastword $(MAKEFILE_LIST))
FAST_DIR := $(patsubst %/,%,$(dir $(FAST_MK)))
include Makefile
FAST_OUT := build/fast
FAST_CONFIG := signoff/sealane_tmu_fast.toml
FAST_LIMITS := signoff/sealane_tmu_fast.limits.toml
FAST_SDC := constraints/func_fast.sdc
FAST_PERIOD_PS := 892
FAST_CORES ?= 8
FAST_RTL := $(patsubst rtl/%,$(FAST_OUT)/rtl/%,$(sort $(wildcard rtl/*.sv)))
FAST_ODB_PYTHON := openroad -python -no_splash -threads 1 -exit

# Settings of the grade that differ from the base's. Setup is repaired with 20 ps of margin
# at the tree and global route: on the base, 98% of the endpoints outside the crossbar read
# at most 20 ps worse once routed and extracted than on the global route's estimate, where
# the crossbar's select paths read up to 96 ps worse (run fast-correlation).
FAST_SETTINGS := FLOW_SETUP_MARGIN=20

# Every openroad stage runs through fast/stage.tcl, which reads the constraints again
# after the extracted parasitics
FAST_FLOW_VARS = FLOW_OUT=$(FAST_OUT) FLOW_RTL="$(FAST_RTL)" FLOW_SDC=$(FAST_SDC) \
	FLOW_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_OPENROAD=$(FAST_DIR)/openroad.sh $(FAST_SETTINGS)
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_FLOW_VARS)

.PHONY: fast-help fast-rtl fast-sdc check-fast-sdc fast-synth fast-place fast-global-route fast-flow \
	fast-trial fast-bench signoff-fast fast-own-checks fast-own-checks-faults views-fast check-views-fast

fast-help:
	@echo "make -f $(FAST_MK) fast-flow        the 1.12 GHz speed grade's flow to GDS in $(FAST_OUT)"
	@echo "make -f $(FAST_MK) signoff-fast     the grade's flow, its whole sign-off run, then its own checks (hours)"
	@echo "make -f $(FAST_MK) views-fast       the grade's hand-off views; check-views-fast checks them"
	@echo "make -f $(FAST_MK) fast-bench       the locked bench on the grade's RTL; fast-equiv proves it equal to the frozen RTL"

# Copy the stage scripts that the grade changes and patch the copies. The floorplan keeps
# the base's outline, where the flow would size it from the grade's smaller cell area
# (233.28 um in run fast-route1), and the routed stages handle a slew report that names a
# port, where the base's scripts stop. A changed copy, runner or setting runs its stage
# and every later one again.
FAST_FLOW_SCRIPTS := flow/floorplan.tcl flow/route_vt.tcl flow/route_fix.tcl
export FAST_DIE_WIDTH := 234.36
export FAST_PORT_REPEATER := BUFx4_ASAP7_75t_L
FAST_FROM_FLOORPLAN := floorplan pdn global_place place cts global_route detail_route vt fix vt2 final
FAST_FROM_VT := vt fix vt2 final
$(FAST_OUT)/flow.stamp: $(FAST_FLOW_SCRIPTS) $(FAST_DIR)/flow.patch $(FAST_DIR)/stage.tcl $(FAST_DIR)/openroad.sh FLOW_FORCE
	@rm -rf $(FAST_OUT)/flow.new
	@mkdir -p $(FAST_OUT)/flow.new/flow $(FAST_OUT)/flow
	@cp $(FAST_FLOW_SCRIPTS) $(FAST_DIR)/stage.tcl $(FAST_DIR)/openroad.sh $(FAST_OUT)/flow.new/flow/
	@echo "FAST_DIE_WIDTH=$(FAST_DIE_WIDTH)" > $(FAST_OUT)/flow.new/flow/floorplan_settings.txt
	@echo "FAST_PORT_REPEATER=$(FAST_PORT_REPEATER)" > $(FAST_OUT)/flow.new/flow/settings.txt
	patch -p1 -d $(FAST_OUT)/flow.new --forward --no-backup-if-mismatch --fuzz=0 < $(FAST_DIR)/flow.patch
	@for script in $(FAST_FLOW_SCRIPTS); do \
		! cmp -s $$script $(FAST_OUT)/flow.new/$$script || { echo "fast: the patch left $$script unchanged"; exit 1; }; done
	@for file in stage.tcl openroad.sh floorplan.tcl floorplan_settings.txt route_vt.tcl route_fix.tcl settings.txt; do \
		cmp -s $(FAST_OUT)/flow.new/flow/$$file $(FAST_OUT)/flow/$$file && continue; \
		case $$file in route_*|settings.txt) stages="$(FAST_FROM_VT)";; *) stages="$(FAST_FROM_FLOORPLAN)";; esac; \
		echo "[fast] $$file changed: $$stages run again"; \
		for stage in $$stages; do rm -f $(FAST_OUT)/stamps/$$stage.sha; done; \
		cp $(FAST_OUT)/flow.new/flow/$$file $(FAST_OUT)/flow/$$file; touch $@; \
	done
	@rm -rf $(FAST_OUT)/flow.new

# Copy the frozen RTL and patch the copy
fast-rtl: $(FAST_OUT)/rtl.stamp
$(FAST_OUT)/rtl.stamp: $(wildcard rtl/*.sv) $(FAST_DIR)/timing.patch
	rm -rf $(FAST_OUT)/rtl
	mkdir -p $(FAST_OUT)
	cp -r rtl $(FAST_OUT)/rtl
	patch -p1 -d $(FAST_OUT) --forward --no-backup-if-mismatch --fuzz=0 < $(FAST_DIR)/timing.patch
	@diff -rq rtl $(FAST_OUT)/rtl > /dev/null; [ $$? -eq 1 ] || { echo "fast: the patch left the RTL unchanged"; exit 1; }
	touch $@

# Generate the functional constraints; the check also writes the base's from its limits
fast-sdc: $(FAST_SDC)
$(FAST_SDC): constraints/func.sdc $(FAST_LIMITS) $(FAST_DIR)/grade_sdc.py
	python3 $(FAST_DIR)/grade_sdc.py constraints/func.sdc $(FAST_LIMITS) $@
check-fast-sdc:
	@mkdir -p $(FAST_OUT)/sdc
	python3 $(FAST_DIR)/grade_sdc.py constraints/func.sdc $(FAST_LIMITS) $(FAST_OUT)/sdc/func_fast.sdc
	cmp $(FAST_OUT)/sdc/func_fast.sdc $(FAST_SDC)
	python3 $(FAST_DIR)/grade_sdc.py constraints/func.sdc signoff/sealane_tmu.limits.toml $(FAST_OUT)/sdc/func_base.sdc
	tail -n +4 $(FAST_OUT)/sdc/func_base.sdc | cmp - constraints/func.sdc
	sed 's/"req_\*"/"request_*"/' $(FAST_LIMITS) > $(FAST_OUT)/sdc/renamed.limits.toml
	! python3 $(FAST_DIR)/grade_sdc.py constraints/func.sdc $(FAST_OUT)/sdc/renamed.limits.toml $(FAST_OUT)/sdc/renamed.sdc
	@echo "check-fast-sdc: the committed constraints are the generator's, it gives the base's from the base's limits, and it stops on limits that budget no request port"

# Flow stages. Scan stitching leaves cells that drove the flops' old SI nets with no load
# (place10225 in the base), so they are removed from the placed database before the tree.
fast-synth: fast-rtl
	$(FAST_MAKE) $(FAST_OUT)/1_synth.v
fast-place: fast-rtl $(FAST_OUT)/flow.stamp
	$(FAST_MAKE) $(FAST_OUT)/4_place.odb
	$(FAST_ODB_PYTHON) $(FAST_DIR)/unloaded.py $(FAST_OUT)/4_place.odb --remove > $(FAST_OUT)/logs/4_5_unloaded.log 2>&1 \
		|| { cat $(FAST_OUT)/logs/4_5_unloaded.log; exit 1; }
	@grep "^\[unloaded\]" $(FAST_OUT)/logs/4_5_unloaded.log
fast-global-route: fast-place
	$(FAST_MAKE) $(FAST_OUT)/6_1_global_route.odb
fast-flow: fast-place
	$(FAST_MAKE) $(FAST_OUT)/6_final.gds

# Trial: the frozen RTL with the grade's constraints alone, to global route
FAST_TRIAL_OUT := build/fast-trial
fast-trial:
	$(MAKE) --no-print-directory FLOW_OUT=$(FAST_TRIAL_OUT) FLOW_SDC=$(FAST_SDC) FLOW_PERIOD_PS=$(FAST_PERIOD_PS) \
		FLOW_OPENROAD=$(FAST_DIR)/openroad.sh $(FAST_SETTINGS) $(FAST_TRIAL_OUT)/6_1_global_route.odb

# Run the base's eleven bench runs on the grade's RTL
fast-bench: fast-rtl
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(FAST_CORES) --out build/signoff/fast-bench

# Sign off the grade, then run its own checks
signoff/power_sources_fast.toml: $(FAST_OUT)/6_final.gds flow/power_sources.py
	FLOW_OUT=$(FAST_OUT) $(FAST_ODB_PYTHON) flow/power_sources.py $(FAST_OUT)/6_final.odb $@
signoff-fast: fast-flow signoff/power_sources_fast.toml
	@mkdir -p build/signoff
	@failed=0; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/sealane_tmu_fast $(SIGNOFF_ARGS) 2>&1 \
		| tee build/signoff/sealane_tmu_fast.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=$$((failed + 1)); \
	$(MAKE) -f $(FAST_MK) fast-own-checks || failed=$$((failed + 1)); \
	echo "[signoff] $$failed of the grade's 2 sign-off steps failed"; \
	[ $$failed -eq 0 ]

# The base's own checks on the grade's RTL, netlist, chains and database, the base's
# outline, and no cell that drives nothing but the tree builder's dummy loads
FAST_CHECKS := CHECKS_OUT=build/checks/fast CHECKS_RTL=$(FAST_OUT)/rtl CHECKS_NETLIST=$(FAST_OUT)/6_final.v \
	CHECKS_CHAINS=$(FAST_OUT)/scan_chains.txt CHECKS_DATABASE=$(FAST_OUT)/6_final.odb \
	CHECKS_FLOORPLAN=$(FAST_OUT)/2_floorplan.odb
fast-own-checks: fast-rtl
	@failed=0; \
	$(MAKE) own-checks $(FAST_CHECKS) || failed=$$((failed + 1)); \
	$(FAST_ODB_PYTHON) $(FAST_DIR)/outline.py $(FAST_OUT)/6_final.odb --width $(FAST_DIE_WIDTH) || failed=$$((failed + 1)); \
	$(FAST_ODB_PYTHON) $(FAST_DIR)/unloaded.py $(FAST_OUT)/6_final.odb || failed=$$((failed + 1)); \
	echo "fast-own-checks: $$failed of 3 check groups failed"; \
	[ $$failed -eq 0 ]
fast-own-checks-faults: fast-rtl
	$(MAKE) own-checks-faults $(FAST_CHECKS) CHECKS_FAULTS=build/checks/fast/faults
	@if $(FAST_ODB_PYTHON) $(FAST_DIR)/unloaded.py $(FLOW_OUT)/6_final.odb > build/checks/fast/unloaded_base.log 2>&1; then \
		cat build/checks/fast/unloaded_base.log; echo "[faults] unloaded: the check passed the base, which has place10225"; exit 1; fi
	@grep -q "^FAIL unloaded: place10225 " build/checks/fast/unloaded_base.log
	@echo "[faults] unloaded: failed on the base's place10225 as expected"
	@rm -rf build/checks/fast/faults_rtl && mkdir -p build/checks/fast/faults_rtl
	cp -r $(FAST_OUT)/rtl build/checks/fast/faults_rtl/rtl
	patch -s -d build/checks/fast/faults_rtl -p1 --fuzz=0 < tests/cases/four_state_lost_reset.patch
	@if scripts/four_state_sim --rtl build/checks/fast/faults_rtl/rtl --no-netlist --work build/checks/fast/faults_rtl/four_state \
		> build/checks/fast/faults_rtl/four_state.log 2>&1; then \
		tail -n 5 build/checks/fast/faults_rtl/four_state.log; echo "[faults] four_state_lost_reset on the grade's RTL: the check passed a bad input"; exit 1; fi
	@grep -q -E "error: RTL: a control output is unknown" build/checks/fast/faults_rtl/four_state.log \
		|| { tail -n 20 build/checks/fast/faults_rtl/four_state.log; echo "[faults] four_state_lost_reset on the grade's RTL: failed, but not on the planted fault"; exit 1; }
	@echo "[faults] four_state_lost_reset on the grade's RTL: failed as expected"

# Hand-off views of the grade, with its own functional constraints
FAST_VIEWS := FLOW_SDC=$(FAST_SDC) VIEWS_SOURCE=$(FAST_OUT) VIEWS_OUT=build/views/$(FLOW_DESIGN)_fast
build/views/$(FLOW_DESIGN)_fast/$(FLOW_DESIGN)_func.sdc: $(FAST_SDC)
	@mkdir -p $(@D)
	cp $< $@
views-fast:
	$(MAKE) -f $(FAST_MK) views $(FAST_VIEWS)
check-views-fast:
	$(MAKE) -f $(FAST_MK) check-views $(FAST_VIEWS)

# Setup slack of every register on the global route's estimate and on the detailed route's
# extracted wires, for the base and the grade (runs fast-correlation)
FAST_CORRELATION_OUT := build/fast-correlation
FAST_CORRELATION = FLOW_THREADS=1 openroad -no_init -no_splash -threads 1 -exit $(FAST_DIR)/correlation.tcl
.PHONY: fast-correlation
define fast_correlation
$(FAST_CORRELATION_OUT)/$(1)_gr.txt: $(2)/6_1_global_route.odb $(3) $(FAST_DIR)/correlation.tcl
	@mkdir -p $$(@D)
	FLOW_OUT=$(2) FLOW_SDC=$(3) CORRELATION_DB=$(2)/6_1_global_route.odb CORRELATION_OUT=$$@ \
		$$(FAST_CORRELATION) > $$(@:.txt=.log) 2>&1 || { tail $$(@:.txt=.log); exit 1; }
$(FAST_CORRELATION_OUT)/$(1)_routed.txt: $(2)/6_2_detail_route.odb $(2)/6_4_vt_input.spef $(3) $(FAST_DIR)/correlation.tcl
	@mkdir -p $$(@D)
	FLOW_OUT=$(2) FLOW_SDC=$(3) CORRELATION_DB=$(2)/6_2_detail_route.odb CORRELATION_SPEF=$(2)/6_4_vt_input.spef \
		CORRELATION_OUT=$$@ $$(FAST_CORRELATION) > $$(@:.txt=.log) 2>&1 || { tail $$(@:.txt=.log); exit 1; }
endef
$(eval $(call fast_correlation,base,$(FLOW_OUT),$(FLOW_SDC)))
$(eval $(call fast_correlation,fast,$(FAST_OUT),$(FAST_SDC)))
fast-correlation: $(foreach design,base fast,$(FAST_CORRELATION_OUT)/$(design)_gr.txt $(FAST_CORRELATION_OUT)/$(design)_routed.txt)
	python3 $(FAST_DIR)/correlation.py $(FAST_CORRELATION_OUT)/base_gr.txt $(FAST_CORRELATION_OUT)/base_routed.txt
	python3 $(FAST_DIR)/correlation.py $(FAST_CORRELATION_OUT)/fast_gr.txt $(FAST_CORRELATION_OUT)/fast_routed.txt

# Power of the base and the grade from their sign-off runs (run fast-power)
FAST_POWER_BASE ?= build/signoff/sealane_tmu
.PHONY: fast-power
fast-power:
	python3 $(FAST_DIR)/power_compare.py base=$(FAST_POWER_BASE) grade=build/signoff/sealane_tmu_fast

# Start points of the 100 worst setup paths on the trial's and the grade's placed and
# global-routed databases (runs fast-trial and fast-gr)
FAST_STARTS_OUT := build/fast-starts
FAST_STARTS = FLOW_THREADS=1 FLOW_SDC=$(FAST_SDC) STARTS_COUNT=100 \
	openroad -no_init -no_splash -threads 1 -exit $(FAST_DIR)/path_starts.tcl
fast-starts-%:
	@mkdir -p $(FAST_STARTS_OUT)
	FLOW_OUT=$(if $(filter trial_%,$*),$(FAST_TRIAL_OUT),$(FAST_OUT)) \
		STARTS_DB=$(if $(filter trial_%,$*),$(FAST_TRIAL_OUT),$(FAST_OUT))/$(if $(filter %_place,$*),4_place,6_1_global_route).odb \
		STARTS_PARASITICS=$(if $(filter %_place,$*),placement,global_routing) \
		$(FAST_STARTS) > $(FAST_STARTS_OUT)/$*.log 2>&1 || { tail $(FAST_STARTS_OUT)/$*.log; exit 1; }
	@grep "^\[starts\]" $(FAST_STARTS_OUT)/$*.log | head -n 25

# Sequential equivalence of the grade's RTL with the frozen RTL, and the same proof on a
# copy with a deliberate fault, which passes only when the proof fails
FAST_EQUIV_OUT := build/fast-equiv
.PHONY: fast-equiv fast-equiv-bad
fast-equiv: fast-rtl
	$(FAST_DIR)/equiv.sh rtl $(FAST_OUT)/rtl $(FAST_EQUIV_OUT)
fast-equiv-bad: fast-rtl
	$(FAST_DIR)/equiv.sh --fault rtl $(FAST_OUT)/rtl $(FAST_EQUIV_OUT)

# Further drc draws on the grade's final database, one seed a run, then the windows that
# the full run's draw and these read together (run fast-drc-seeds)
FAST_DRC_SEEDS ?= 2 3 4
FAST_DRC_JOBS ?= 4
.PHONY: fast-drc-seeds
fast-drc-seeds:
	@mkdir -p build/signoff
	@failed=0; \
	for seed in $(FAST_DRC_SEEDS); do \
		echo "[drc] seed $$seed started"; \
		signoff run $(FAST_CONFIG) --only drc --seed $$seed -j $(FAST_DRC_JOBS) --out build/signoff/fast-drc-seed$$seed \
			> build/signoff/fast-drc-seed$$seed.log 2>&1 || failed=$$((failed + 1)); \
		tail -n 2 build/signoff/fast-drc-seed$$seed.log; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/sealane_tmu_fast/drc \
		$(foreach seed,$(FAST_DRC_SEEDS),build/signoff/fast-drc-seed$(seed)/drc) \
		|| failed=$$((failed + 1)); \
	echo "[drc] $$failed of the draws and the window count failed"; \
	[ $$failed -eq 0 ]

# Classes of the windows of the L that none of those draws read, by the SRAMs under them
# and the edges (run fast-drc-seeds); the same classes as run drc-seeds-1.1's
FAST_SRAM_LEFS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,--lef $(FLOW_PLATFORM)/lef/$(macro).lef)
.PHONY: fast-drc-classes
fast-drc-classes:
	$(PYTHON_EXE) $(FAST_DIR)/drc_classes.py --def $(FAST_OUT)/6_final.def $(FAST_SRAM_LEFS) build/signoff/sealane_tmu_fast/drc \
		$(foreach seed,$(FAST_DRC_SEEDS),build/signoff/fast-drc-seed$(seed)/drc)

# The base's and the ECO's make signoff against the release that stands for them
FAST_BASE_RELEASE ?= d2847ea
.PHONY: fast-base-unchanged
fast-base-unchanged:
	$(FAST_DIR)/base_unchanged.sh $(FAST_BASE_RELEASE)
