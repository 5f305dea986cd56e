# Sealane-TMU implementation flow

# Design and kit
export FLOW_OUT := build/flow
export FLOW_DESIGN := sealane_tmu
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
export FLOW_MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_64x256
export FLOW_SDC := constraints/func.sdc
export FLOW_PERIOD_PS := 943
export FLOW_THREADS := 10

# Python with the klayout module, for the layout pictures and streaming
export PYTHON_EXE ?= /opt/eda/bin/python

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

# Scan: every flop a scan flop, stitched by location after placement
export FLOW_SCAN_CHAINS := 16

# Routing layers; M8 and M9 carry only the grid
export FLOW_SIGNAL_LAYERS := M2-M7
export FLOW_CLOCK_LAYERS := M4-M7

# Placement
export FLOW_PLACE_DENSITY := 0.55
export FLOW_BANK_DENSITY := 0.60

# Clock tree: SLVT buffers and clock gates, LVT pads; the SRAMs hang on the tree ahead of
# the registers. On the same placement with the gate copies below, the SLVT tree gave a mean
# register insertion of 355.4 ps at SS after the tree and its repair, where the LVT tree
# gave 412.5 ps, with 31.3 ps of register skew against 38.2 and 1,122 fewer cells (runs
# tree-lvt-cts and tree-slvt-cts)
export FLOW_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
export FLOW_CTS_BUFFERS := BUFx12_ASAP7_75t_SL
export FLOW_CTS_PAD_BUFFER := BUFx2_ASAP7_75t_L
# Registers farther than this from their clock gate group's median get a copy of the gate
# (0: none, as the base of signoff-pass4 was built; 40 gave 38.2 ps of register skew at
# global route where that base had 119.0 ps, run tree-copies-gr)
export FLOW_GATE_CLONE_UM := 40
export FLOW_CTS_PAD_PS := 18
export FLOW_CLOCK_GATE := ICGx4_ASAP7_75t_SL
export FLOW_SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
export FLOW_SRAM_CLOCK_OFFSET_PS := 100

# Routing: global route holds back part of each layer for the detailed router; the final
# views come from the last routed database
export FLOW_ROUTE_ADJUSTMENT := 0.25
export FLOW_ROUTED := 6_6_vt
export FLOW_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Repair margins at SS and FF, in ps
export FLOW_SETUP_MARGIN := 10
export FLOW_ROUTE_SETUP_MARGIN := 5
export FLOW_ROUTE_SLEW_MARGIN := 15
export FLOW_HOLD_MARGIN := 10
export FLOW_HOLD_CELLS := HB*_ASAP7_75t_L
# Repair on the routed database: slew and capacitance margin in percent, and the clock-pin
# slew at SS above which a register moves to the nearest clock buffer of its net (sign-off
# allows 60 ps at TT, and SS reads about 2 ps slower: run signoff-vt-test)
export FLOW_FIX_SLEW_MARGIN := 3
export FLOW_FIX_HOLD_MARGIN := 10
export FLOW_FIX_TAKE_UP := all
# The second session routes every net again alone on the machine, at more threads than the
# other stages
export FLOW_ROUTE_THREADS := 14
export FLOW_CLOCK_PIN_SLEW_PS := 58

FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_ODB_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit
FLOW_LIBS := $(foreach vt,$(FLOW_VT),$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(FLOW_OUT)/lib/asap7sc7p5t_$(group).lib)) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_OUT)/lib/$(macro).lib)
FLOW_FAST_LIBS := $(foreach vt,$(FLOW_VT),$(foreach group,AO_$(vt)_FF_nldm_211120 INVBUF_$(vt)_FF_nldm_220122 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120 SEQ_$(vt)_FF_nldm_220123,$(FLOW_OUT)/lib_fast/asap7sc7p5t_$(group).lib)) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_OUT)/lib_fast/$(macro).lib)

# From the clock tree on, stages repair and report at SS and FF together
FLOW_BOTH_CORNERS := FLOW_CORNERS="slow fast"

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
	check-floorplan check-floorplan-bad flow-clean flow-cts flow-global-route flow-detail-route flow-route-repair flow-route-vt flow-route-fix flow-route-vt2 flow-final
FLOW_FORCE:

# Unpack the SS views, and the FF views beside them
$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@
$(FLOW_OUT)/lib_fast/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(FLOW_OUT)/lib_fast/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# 1 synthesis
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.tcl flow/count_cells.py $(FLOW_LIBS),FLOW_RTL FLOW_SYNTH_VT FLOW_DONT_USE FLOW_PERIOD_PS))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth.sha
	@mkdir -p $(FLOW_OUT)/synth
	$(call flow_run,1_synth,TMPDIR=/tmp yosys -c flow/synth.tcl)
	python3 flow/count_cells.py $@ | tee $(FLOW_OUT)/1_synth.count
flow-synth: $(FLOW_OUT)/1_synth.v

# 2 floorplan: outline, macros, rows and taps, pins, port buffers, scan flops
FLOW_FLOORPLAN_INPUTS := $(FLOW_OUT)/1_synth.v $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl \
	flow/place_macros.py flow/tapcell.tcl flow/place_pins.py flow/port_buffers.py flow/scan_swap.py
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),FLOW_VT FLOW_UTILIZATION FLOW_CORE_MARGIN FLOW_MACRO_HALO FLOW_MIN_ROW FLOW_TAP_DISTANCE FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS))
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan.sha
	$(call flow_run,2_1_outline,$(FLOW_OPENROAD) flow/floorplan.tcl)
	$(call flow_run,2_2_macros,$(FLOW_ODB_PYTHON) flow/place_macros.py)
	$(call flow_run,2_3_tapcell,$(FLOW_OPENROAD) flow/tapcell.tcl)
	$(call flow_run,2_4_pins,$(FLOW_ODB_PYTHON) flow/place_pins.py)
	$(call flow_run,2_5_ports,$(FLOW_ODB_PYTHON) flow/port_buffers.py)
	$(call flow_run,2_6_scan,$(FLOW_ODB_PYTHON) flow/scan_swap.py)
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

$(eval $(call flow_stamp,place,$(FLOW_OUT)/4_1_global_place.odb $(FLOW_SDC) flow/setup.tcl flow/place.tcl flow/layout_image.py flow/scan_stitch.py,FLOW_VT FLOW_SCAN_CHAINS))
$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/stamps/place.sha
	$(call flow_run,4_2_place,$(FLOW_OPENROAD) flow/place.tcl)
	$(call flow_run,4_3_image,$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/4_2_place.def $(FLOW_OUT)/4_place.png)
	$(call flow_run,4_4_scan_stitch,$(FLOW_ODB_PYTHON) flow/scan_stitch.py)
	@grep -h "^\[place\]" $(FLOW_OUT)/logs/4_2_place.log $(FLOW_OUT)/logs/4_3_image.log $(FLOW_OUT)/logs/4_4_scan_stitch.log
flow-place: $(FLOW_OUT)/4_place.odb

# 5 clock tree, SRAM clocks, repair at SS and FF
$(eval $(call flow_stamp,cts,$(FLOW_OUT)/4_place.odb $(FLOW_FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/cts.tcl flow/clock_balance.tcl flow/cts_repair.tcl flow/sram_clocks.tcl,FLOW_VT FLOW_CLOCK_GATE FLOW_GATE_CLONE_UM FLOW_CTS_ROOT_BUFFER FLOW_CTS_BUFFERS FLOW_CTS_PAD_BUFFER FLOW_CTS_PAD_PS FLOW_SRAM_CLOCK_BUFFER FLOW_SRAM_CLOCK_OFFSET_PS FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_HOLD_CELLS))
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/stamps/cts.sha
	$(call flow_run,5_1_tree,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/cts.tcl)
	$(call flow_run,5_2_repair,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/cts_repair.tcl)
	@grep -h "^\[cts\]" $(FLOW_OUT)/logs/5_1_tree.log $(FLOW_OUT)/logs/5_2_repair.log
flow-cts: $(FLOW_OUT)/5_cts.odb

# 6 routing: global route and repair, detailed route and antennas, fill, final views and GDS
$(eval $(call flow_stamp,global_route,$(FLOW_OUT)/5_cts.odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/global_route.tcl,FLOW_VT FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS FLOW_ROUTE_ADJUSTMENT FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_ROUTE_SLEW_MARGIN))
$(FLOW_OUT)/6_1_global_route.odb: $(FLOW_OUT)/stamps/global_route.sha
	$(call flow_run,6_1_global_route,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/global_route.tcl)
	@grep -h "^\[route\]" $(FLOW_OUT)/logs/6_1_global_route.log
flow-global-route: $(FLOW_OUT)/6_1_global_route.odb

$(eval $(call flow_stamp,detail_route,$(FLOW_OUT)/6_1_global_route.odb flow/setup.tcl flow/detail_route.tcl,FLOW_VT FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS))
$(FLOW_OUT)/6_2_detail_route.odb: $(FLOW_OUT)/stamps/detail_route.sha
	$(call flow_run,6_2_detail_route,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/detail_route.tcl)
	@grep -h "^\[route\]" $(FLOW_OUT)/logs/6_2_detail_route.log
flow-detail-route: $(FLOW_OUT)/6_2_detail_route.odb

$(eval $(call flow_stamp,route_repair,$(FLOW_OUT)/6_2_detail_route.odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/route_repair.tcl,FLOW_VT FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS FLOW_ROUTE_SETUP_MARGIN FLOW_ROUTE_SLEW_MARGIN FLOW_HOLD_MARGIN FLOW_HOLD_CELLS FLOW_ROUTE_ADJUSTMENT))
$(FLOW_OUT)/6_3_repair.odb: $(FLOW_OUT)/stamps/route_repair.sha
	$(call flow_run,6_3_repair,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/route_repair.tcl)
	@grep -h "^\[repair\]" $(FLOW_OUT)/logs/6_3_repair.log
flow-route-repair: $(FLOW_OUT)/6_3_repair.odb

# Setup repair by threshold-voltage swaps on the routed database: no wire changes. It reads
# the detailed route's database: the repair stage above routes every net again, which moved
# the clock wires and left hold at FF 21.9 ps short where it had met 10 ps of margin on the
# old wires (run route-repair-pass2b), so it is not in the chain.
export FLOW_VT_INPUT := 6_2_detail_route
export FLOW_VT_OUTPUT := 6_4_vt
$(eval $(call flow_stamp,vt,$(FLOW_OUT)/$(FLOW_VT_INPUT).odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/route_vt.tcl flow/route_vt_apply.py,FLOW_VT FLOW_VT_INPUT FLOW_VT_OUTPUT FLOW_ROUTE_SETUP_MARGIN FLOW_HOLD_MARGIN))
$(FLOW_OUT)/6_4_vt.odb: $(FLOW_OUT)/stamps/vt.sha
	$(call flow_run,6_4_vt,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/route_vt.tcl)
	$(call flow_run,6_4_vt_apply,$(FLOW_ODB_PYTHON) flow/route_vt_apply.py)
	@grep -h "^\[vt\]" $(FLOW_OUT)/logs/6_4_vt.log $(FLOW_OUT)/logs/6_4_vt_apply.log
flow-route-vt: $(FLOW_OUT)/6_4_vt.odb

# Repair on the routed database with new cells: the first session times the extracted wires
# and lists the changes, the second makes them on a fresh copy of the database and routes
# only the nets that they touch, each on new guides from an incremental global route
export FLOW_FIX_INPUT := 6_4_vt
$(eval $(call flow_stamp,fix,$(FLOW_OUT)/$(FLOW_FIX_INPUT).odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/route_fix.tcl flow/route_fix_apply.tcl,FLOW_VT FLOW_FIX_INPUT FLOW_SETUP_MARGIN FLOW_ROUTE_SETUP_MARGIN FLOW_FIX_HOLD_MARGIN FLOW_HOLD_CELLS FLOW_FIX_SLEW_MARGIN FLOW_CLOCK_PIN_SLEW_PS FLOW_FIX_TAKE_UP FLOW_ROUTE_THREADS FLOW_ROUTE_ADJUSTMENT))
$(FLOW_OUT)/6_5_fix.odb: $(FLOW_OUT)/stamps/fix.sha
	$(call flow_run,6_5_fix,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/route_fix.tcl)
	$(call flow_run,6_5_fix_apply,FLOW_THREADS=$(FLOW_ROUTE_THREADS) openroad -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -exit flow/route_fix_apply.tcl)
	@grep -h "^\[fix\]" $(FLOW_OUT)/logs/6_5_fix.log $(FLOW_OUT)/logs/6_5_fix_apply.log
flow-route-fix: $(FLOW_OUT)/6_5_fix.odb

# The fix stage routes every net again, which moved setup at SS by up to 9 ps (from +4.0 to
# -5.2 ps on 9 endpoints of the crossbar's output paths, run fix-pass2), so the swaps run
# once more on its wires, with their hold and slew searches
FLOW_VT2 := FLOW_VT_INPUT=6_5_fix FLOW_VT_OUTPUT=6_6_vt
$(eval $(call flow_stamp,vt2,$(FLOW_OUT)/6_5_fix.odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/route_vt.tcl flow/route_vt_apply.py,FLOW_VT FLOW_ROUTE_SETUP_MARGIN FLOW_HOLD_MARGIN))
$(FLOW_OUT)/6_6_vt.odb: $(FLOW_OUT)/stamps/vt2.sha
	$(call flow_run,6_6_vt,$(FLOW_BOTH_CORNERS) $(FLOW_VT2) $(FLOW_OPENROAD) flow/route_vt.tcl)
	$(call flow_run,6_6_vt_apply,$(FLOW_VT2) $(FLOW_ODB_PYTHON) flow/route_vt_apply.py)
	@grep -h "^\[vt\]" $(FLOW_OUT)/logs/6_6_vt.log $(FLOW_OUT)/logs/6_6_vt_apply.log
flow-route-vt2: $(FLOW_OUT)/6_6_vt.odb

$(eval $(call flow_stamp,final,$(FLOW_OUT)/$(FLOW_ROUTED).odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/tag_path.tcl flow/final.tcl flow/stream_gds.py flow/layout_image.py,FLOW_VT FLOW_FILL_CELLS FLOW_ROUTED))
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/stamps/final.sha
	$(call flow_run,6_3_final,$(FLOW_BOTH_CORNERS) $(FLOW_OPENROAD) flow/final.tcl)
	$(call flow_run,6_4_gds,$(PYTHON_EXE) flow/stream_gds.py)
	$(call flow_run,6_5_image,$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.png)
	@grep -h "^\[final\]" $(FLOW_OUT)/logs/6_3_final.log $(FLOW_OUT)/logs/6_4_gds.log
flow-final: $(FLOW_OUT)/6_final.gds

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
