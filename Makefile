# Sealane-TMU

SHELL := /bin/bash
CONFIG := signoff/sealane_tmu.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-early signoff-function signoff help

help:
	@echo "make ci            what CI runs: function checks, flow through placement, early sign-off"
	@echo "make ci-function   lock, design, bench, coverage and mutants"
	@echo "make ci-flow       synthesis through placement, then the floorplan checks"
	@echo "make ci-early      signoff --early on the placed database"
	@echo "make model         the protocol models (outside CI)"
	@echo "make views         hand-off views of the base revision in build/views/sealane_tmu"
	@echo "make views-eco     the same for the ECO revision in build/views/sealane_tmu_eco"
	@echo "make check-views   the views against each other and the database, then on planted faults"
	@echo "make signoff       the flow to GDS, the whole sign-off run, then the project's own checks (hours)"

include flow/flow.mk
include flow/views.mk
-include murphi/model.mk
include scripts/checks.mk
-include eco/eco.mk

# Function checks on the RTL
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# Constraints and taps on the placed database
ci-early: $(FLOW_OUT)/4_place.odb
	signoff run $(CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci:
	bash scripts/ci.sh

# Whole sign-off: the flow to GDS and the bump feed points, every check in both modes at
# every corner, then the project's own checks and the ECO's sign-off where those targets exist
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff/sealane_tmu

signoff/power_sources.toml: $(FLOW_OUT)/6_final.gds flow/power_sources.py
	$(FLOW_ODB_PYTHON) flow/power_sources.py $(FLOW_OUT)/6_final.odb $@

signoff: $(FLOW_OUT)/6_final.gds signoff/power_sources.toml
	@mkdir -p build/signoff
	@failed=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/sealane_tmu.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=$$((failed + 1)); \
	for target in own-checks eco-signoff eco-own-checks; do \
		$(MAKE) -q $$target > /dev/null 2>&1; \
		if [ $$? -eq 2 ]; then echo "[signoff] no $$target target"; continue; fi; \
		$(MAKE) $$target || failed=$$((failed + 1)); \
	done; \
	echo "[signoff] $$failed of the sign-off steps failed"; \
	[ $$failed -eq 0 ]
