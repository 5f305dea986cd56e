# Sealane-TMU

SHELL := /bin/bash
CONFIG := signoff/sealane_tmu.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-early signoff-function help

help:
	@echo "make ci            what CI runs: function checks, flow through placement, early sign-off"
	@echo "make ci-function   lock, design, bench, coverage and mutants"
	@echo "make ci-flow       synthesis through placement, then the floorplan checks"
	@echo "make ci-early      signoff --early on the placed database"
	@echo "make model         the protocol models (outside CI)"

include flow/flow.mk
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
