# Sealane-TMU implementation flow

# Design and kit
export FLOW_OUT := build/flow
export FLOW_DESIGN := sealane_tmu
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
export FLOW_MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_64x256
export FLOW_SDC := constraints/func.sdc
export FLOW_PERIOD_PS := 943
export FLOW_THREADS := 8

# Synthesis
export FLOW_VT := LVT SLVT
export FLOW_SYNTH_VT := LVT
export FLOW_PRIMARY_VT := LVT
export FLOW_PRIMARY_TAG := L
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
export FLOW_UTILIZATION := 0.52
export FLOW_CORE_MARGIN := 1.08
export FLOW_MACRO_HALO := 2.16
export FLOW_MIN_ROW := 14
export FLOW_TAP_DISTANCE := 25

# Routing layers; M8 and M9 carry only the grid
export FLOW_SIGNAL_LAYERS := M2-M7
export FLOW_CLOCK_LAYERS := M4-M7

# Placement
export FLOW_PLACE_DENSITY := 0.55
export FLOW_BANK_DENSITY := 0.60

FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_ODB_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit
FLOW_LIBS := $(foreach vt,$(FLOW_VT),$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(FLOW_OUT)/lib/asap7sc7p5t_$(group).lib)) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_OUT)/lib/$(macro).lib)

# Run one step, keep its log, and print its time
define flow_run
	@mkdir -p $(FLOW_OUT)/logs
	@echo "[flow] $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
		echo "[flow] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(FLOW_OUT)/logs/$(1).log; \
		echo "[flow] $(1) FAILED, see $(FLOW_OUT)/logs/$(1).log"; exit 1; \
	fi
endef

# Content stamp: rewritten only when the inputs' contents or the stage's settings change
define flow_stamp
$(FLOW_OUT)/stamps/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $(FLOW_OUT)/stamps
	@{ echo "$(foreach v,$(3),$(v)=$$($(v)))"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "[flow] $(1) inputs changed"; fi
endef

.PHONY: FLOW_FORCE flow-synth flow-floorplan flow-pdn flow-global-place flow-place ci-flow \
	check-floorplan check-floorplan-bad flow-clean
FLOW_FORCE:

# Unpack the SS views
$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# 1 synthesis
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.tcl flow/count_cells.py $(FLOW_LIBS),FLOW_RTL FLOW_SYNTH_VT FLOW_DONT_USE FLOW_PERIOD_PS))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth.sha
	@mkdir -p $(FLOW_OUT)/synth
	$(call flow_run,1_synth,TMPDIR=/tmp yosys -c flow/synth.tcl)
	python3 flow/count_cells.py $@ | tee $(FLOW_OUT)/1_synth.count
flow-synth: $(FLOW_OUT)/1_synth.v

# 2 floorplan: outline, macros, rows and taps, pins
FLOW_FLOORPLAN_INPUTS := $(FLOW_OUT)/1_synth.v $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl \
	flow/place_macros.py flow/tapcell.tcl flow/place_pins.py
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),FLOW_VT FLOW_UTILIZATION FLOW_CORE_MARGIN FLOW_MACRO_HALO FLOW_MIN_ROW FLOW_TAP_DISTANCE FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS))
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan.sha
	$(call flow_run,2_1_outline,$(FLOW_OPENROAD) flow/floorplan.tcl)
	$(call flow_run,2_2_macros,$(FLOW_ODB_PYTHON) flow/place_macros.py)
	$(call flow_run,2_3_tapcell,$(FLOW_OPENROAD) flow/tapcell.tcl)
	$(call flow_run,2_4_pins,$(FLOW_ODB_PYTHON) flow/place_pins.py)
	@grep -h "^\[floorplan\]" $(FLOW_OUT)/logs/2_*.log
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb

# 3 power grid
$(eval $(call flow_stamp,pdn,$(FLOW_OUT)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl,FLOW_VT))
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/stamps/pdn.sha
	$(call flow_run,3_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)
	@grep -h "^\[pdn\]" $(FLOW_OUT)/logs/3_pdn.log
flow-pdn: $(FLOW_OUT)/3_pdn.odb

# 4 placement: global, then repair and legalization
$(eval $(call flow_stamp,global_place,$(FLOW_OUT)/3_pdn.odb $(FLOW_SDC) flow/setup.tcl flow/global_place.tcl,FLOW_VT FLOW_PLACE_DENSITY FLOW_BANK_DENSITY))
$(FLOW_OUT)/4_1_global_place.odb: $(FLOW_OUT)/stamps/global_place.sha
	$(call flow_run,4_1_global_place,$(FLOW_OPENROAD) flow/global_place.tcl)
	@grep -h "^\[place\]" $(FLOW_OUT)/logs/4_1_global_place.log
flow-global-place: $(FLOW_OUT)/4_1_global_place.odb

$(eval $(call flow_stamp,place,$(FLOW_OUT)/4_1_global_place.odb $(FLOW_SDC) flow/setup.tcl flow/place.tcl flow/layout_image.py,FLOW_VT))
$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/stamps/place.sha
	$(call flow_run,4_2_place,$(FLOW_OPENROAD) flow/place.tcl)
	$(call flow_run,4_3_image,$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/4_place.def $(FLOW_OUT)/4_place.png)
	@grep -h "^\[place\]" $(FLOW_OUT)/logs/4_2_place.log $(FLOW_OUT)/logs/4_3_image.log
flow-place: $(FLOW_OUT)/4_place.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_OUT)/4_place.odb
	$(FLOW_ODB_PYTHON) scripts/check_floorplan.py $< --floorplan $(FLOW_OUT)/2_floorplan.odb

# The check must fail on a layout with known faults
check-floorplan-bad: $(FLOW_OUT)/4_place.odb
	@mkdir -p $(FLOW_OUT)/bad
	$(FLOW_OPENROAD) tests/cases/floorplan_faults.tcl > $(FLOW_OUT)/logs/floorplan_faults.log 2>&1
	@if $(FLOW_ODB_PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/bad/faults.odb > $(FLOW_OUT)/logs/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_OUT)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a faulty layout"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/logs/check_floorplan_bad.log
	@grep -v '^#' tests/cases/floorplan_faults.expected | while IFS= read -r item; do \
		grep -q "^FAIL $$item:" $(FLOW_OUT)/logs/check_floorplan_bad.log || { echo "check-floorplan-bad: $$item not reported"; exit 1; }; done
	@echo "check-floorplan-bad: every planted fault was reported"

# CI: synthesis through placement, then the floorplan check on the legalized placement
ci-flow: $(FLOW_OUT)/4_place.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

flow-clean:
	rm -rf $(FLOW_OUT)/stamps $(FLOW_OUT)/*.odb $(FLOW_OUT)/1_synth.*
