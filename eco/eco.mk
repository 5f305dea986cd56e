# Functional ECO

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_OUT := build/eco
ECO_CONFIG := signoff/sealane_tmu_eco.toml
ECO_CORES ?= 8

# The routed base revision that the ECO starts from; its stages run at the base repair
# stage's routing thread count, since a detailed route repeats exactly only at a fixed count
ECO_BASE ?= $(FLOW_OUT)/6_final.odb
ECO_BASE_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
ECO_THREADS := 14
ECO_RTL := $(patsubst rtl/%,$(ECO_OUT)/rtl/%,$(FLOW_RTL))
ECO_LIBS := $(patsubst $(FLOW_OUT)/%,$(ECO_OUT)/%,$(FLOW_LIBS))
ECO_FAST_LIBS := $(patsubst $(FLOW_OUT)/%,$(ECO_OUT)/%,$(FLOW_FAST_LIBS))
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_ODB_PYTHON := openroad -python -no_splash -threads $(ECO_THREADS) -exit

# The flow's stages run on the ECO's own folder
ECO_ENV := FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(ECO_THREADS)

.PHONY: eco-rtl eco-tb eco-bench eco-synth eco-flow eco-signoff

eco-rtl: $(ECO_OUT)/rtl.stamp

eco-tb: $(ECO_OUT)/tb.stamp

# Copy the frozen RTL and patch the copy
$(ECO_OUT)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO_DIR)/tmu_mask_cache.patch
	rm -rf $(ECO_OUT)/rtl
	mkdir -p $(ECO_OUT)
	cp -r rtl $(ECO_OUT)/rtl
	patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch < $(ECO_DIR)/tmu_mask_cache.patch
	touch $@

# Copy the testbench and add the ECO's fill back-pressure run
$(ECO_OUT)/tb.stamp: $(wildcard tb/*) $(ECO_DIR)/tb.patch
	rm -rf $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)
	cp -r tb $(ECO_OUT)/tb
	patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch < $(ECO_DIR)/tb.patch
	touch $@

# Run every bench run on the patched RTL, each with +eco
eco-bench: eco-rtl eco-tb
	signoff run $(ECO_CONFIG) --only design,bench -j $(ECO_CORES) --out build/signoff/eco-bench

# Run one step with its log under build/eco
define eco_run
	@mkdir -p $(ECO_OUT)/logs
	@echo "[eco] $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(ECO_OUT)/logs/$(1).log 2>&1; then \
		echo "[eco] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(ECO_OUT)/logs/$(1).log; \
		echo "[eco] $(1) FAILED, see $(ECO_OUT)/logs/$(1).log"; exit 1; \
	fi
endef

# Content stamp as the flow's: target, prerequisites, hashed files, settings
define eco_stamp
$(ECO_OUT)/stamps/$(1).sha: $(2) FLOW_FORCE
	@mkdir -p $(ECO_OUT)/stamps
	@{ echo "$(foreach v,$(4),$(v)=$$($(v)))"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "[eco] $(1) inputs changed"; fi
endef

# Unpack the SS and FF views for the ECO's own stages
$(ECO_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(ECO_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@
$(ECO_OUT)/lib_fast/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(ECO_OUT)/lib_fast/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesize the patched RTL with the flow's own script and settings
$(eval $(call eco_stamp,synth,$(ECO_OUT)/rtl.stamp flow/synth.tcl flow/count_cells.py $(ECO_LIBS),$(ECO_RTL) flow/synth.tcl flow/count_cells.py $(ECO_LIBS),FLOW_SYNTH_VT FLOW_DONT_USE FLOW_PERIOD_PS))
$(ECO_OUT)/1_synth.v: $(ECO_OUT)/stamps/synth.sha
	@mkdir -p $(ECO_OUT)/synth
	$(call eco_run,1_synth,TMPDIR=/tmp $(ECO_ENV) FLOW_RTL="$(ECO_RTL)" yosys -c flow/synth.tcl)
	python3 flow/count_cells.py $@ | tee $(ECO_OUT)/1_synth.count
eco-synth: $(ECO_OUT)/1_synth.v

# The base's final stage writes its database beside the GDS
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.gds

ECO_FILL_CELLS := $(FLOW_FILL_CELLS)
ECO_VT := FLOW_VT_INPUT=6_3_wires FLOW_VT_OUTPUT=6_4_vt

# 6 ECO on the routed base: the patch from the cones, placement with the base held, the
# changed nets' wires taken up and routed again among the base's standing wires, a
# threshold-voltage pass on the routed wires as in the base, then the base's final stage
# (fill, views, extracted reports) and GDS
ECO_INPUTS := $(ECO_OUT)/1_synth.v $(ECO_BASE) $(ECO_BASE_CHAINS) $(ECO_LIBS) $(ECO_FAST_LIBS) $(FLOW_SDC) \
	flow/setup.tcl flow/reports.tcl flow/tag_path.tcl flow/stream_gds.py scripts/netlist.py $(ECO_DIR)/eco_cone.py $(ECO_DIR)/eco_route.tcl
$(eval $(call eco_stamp,eco,$(ECO_INPUTS),$(ECO_INPUTS),ECO_BASE FLOW_VT FLOW_DONT_USE FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN ECO_FILL_CELLS))
$(ECO_OUT)/6_2_placed.odb: $(ECO_OUT)/stamps/eco.sha
	$(call eco_run,6_1_cone,$(ECO_ENV) $(ECO_ODB_PYTHON) $(ECO_DIR)/eco_cone.py --base $(ECO_BASE) \
		--netlist $(ECO_OUT)/1_synth.v --chains $(ECO_BASE_CHAINS) --out $(ECO_OUT) --inserted "scan_out*")
	$(call eco_run,6_2_placed,$(FLOW_BOTH_CORNERS) $(ECO_ENV) ECO_BASE=$(ECO_BASE) FLOW_FILL_CELLS="$(ECO_FILL_CELLS)" \
		$(ECO_OPENROAD) $(ECO_DIR)/eco_route.tcl)
	@grep -h "^\[eco\]" $(ECO_OUT)/logs/6_1_cone.log $(ECO_OUT)/logs/6_2_placed.log

# The standing nets that a new cell's shapes meet are listed, and routed again with the
# changed nets
ECO_DETAIL_INPUTS := $(ECO_OUT)/6_2_placed.odb $(FLOW_SDC) flow/setup.tcl flow/reports.tcl flow/tag_path.tcl \
	$(ECO_DIR)/eco_neighbours.py $(ECO_DIR)/eco_detail.tcl
$(eval $(call eco_stamp,detail,$(ECO_DETAIL_INPUTS),$(ECO_DETAIL_INPUTS) $(ECO_OUT)/eco_changes.txt,FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS ECO_THREADS))
$(ECO_OUT)/6_2_route.odb: $(ECO_OUT)/stamps/detail.sha
	$(call eco_run,6_2_neighbours,$(ECO_ODB_PYTHON) $(ECO_DIR)/eco_neighbours.py $(ECO_OUT)/6_2_placed.odb \
		$(ECO_OUT)/eco_changes.txt --out $(ECO_OUT)/eco_neighbours.txt)
	$(call eco_run,6_2_route,$(FLOW_BOTH_CORNERS) $(ECO_ENV) $(ECO_OPENROAD) $(ECO_DIR)/eco_detail.tcl)
	@grep -h "^\[eco\]" $(ECO_OUT)/logs/6_2_neighbours.log $(ECO_OUT)/logs/6_2_route.log
# The clock nets whose non-default rule was taken off for the route get the base's wires back
ECO_WIRES_INPUTS := $(ECO_OUT)/6_2_route.odb $(ECO_BASE) $(ECO_DIR)/eco_clock_wires.py
$(eval $(call eco_stamp,wires,$(ECO_WIRES_INPUTS),$(ECO_WIRES_INPUTS) $(ECO_OUT)/eco_changes.txt $(ECO_OUT)/eco_neighbours.txt,ECO_BASE))
$(ECO_OUT)/6_3_wires.odb: $(ECO_OUT)/stamps/wires.sha
	$(call eco_run,6_3_wires,$(ECO_ODB_PYTHON) $(ECO_DIR)/eco_clock_wires.py --base $(ECO_BASE) \
		--routed $(ECO_OUT)/6_2_route.odb --changes $(ECO_OUT)/eco_changes.txt \
		--neighbours $(ECO_OUT)/eco_neighbours.txt --out $@)
	@grep -h "^\[eco\]" $(ECO_OUT)/logs/6_3_wires.log

# The stages after routing are the base's, on the ECO's folder: a threshold-voltage pass
# (its flop swaps first met here), the repair with new cells (here for the slew of a net that the
# re-route lengthened) and its route, a second threshold-voltage pass, and the final stage
ECO_AFTER := $(FLOW_SDC) flow/setup.tcl flow/reports.tcl
ECO_VT_INPUTS := $(ECO_OUT)/6_3_wires.odb $(ECO_AFTER) flow/route_vt.tcl flow/route_vt_apply.py
$(eval $(call eco_stamp,vt,$(ECO_VT_INPUTS),$(ECO_VT_INPUTS),ECO_VT FLOW_VT FLOW_ROUTE_SETUP_MARGIN FLOW_HOLD_MARGIN))
$(ECO_OUT)/6_4_vt.odb: $(ECO_OUT)/stamps/vt.sha
	$(call eco_run,6_4_vt,$(FLOW_BOTH_CORNERS) $(ECO_ENV) $(ECO_VT) $(ECO_OPENROAD) flow/route_vt.tcl)
	$(call eco_run,6_4_vt_apply,$(ECO_ENV) $(ECO_VT) $(ECO_ODB_PYTHON) flow/route_vt_apply.py)
	@grep -h "^\[vt\]" $(ECO_OUT)/logs/6_4_vt.log $(ECO_OUT)/logs/6_4_vt_apply.log

# The repair's changes route only the nets that they touch, among the standing wires
ECO_FIX := FLOW_FIX_INPUT=6_4_vt FLOW_FIX_TAKE_UP=changed
ECO_FIX_INPUTS := $(ECO_OUT)/6_4_vt.odb $(ECO_AFTER) flow/route_fix.tcl $(ECO_DIR)/eco_fix.tcl flow/route_fix_apply.tcl
$(eval $(call eco_stamp,fix,$(ECO_FIX_INPUTS),$(ECO_FIX_INPUTS),ECO_FIX FLOW_VT FLOW_SETUP_MARGIN FLOW_ROUTE_SETUP_MARGIN FLOW_FIX_HOLD_MARGIN FLOW_HOLD_CELLS FLOW_FIX_SLEW_MARGIN FLOW_CLOCK_PIN_SLEW_PS FLOW_FIX_TAKE_UP ECO_THREADS FLOW_ROUTE_ADJUSTMENT))
$(ECO_OUT)/6_5_fix.odb: $(ECO_OUT)/stamps/fix.sha
	$(call eco_run,6_5_fix,$(FLOW_BOTH_CORNERS) $(ECO_ENV) $(ECO_FIX) $(ECO_OPENROAD) $(ECO_DIR)/eco_fix.tcl)
	$(call eco_run,6_5_fix_apply,$(ECO_ENV) $(ECO_FIX) $(ECO_OPENROAD) flow/route_fix_apply.tcl)
	@grep -h "^\[fix\]" $(ECO_OUT)/logs/6_5_fix.log $(ECO_OUT)/logs/6_5_fix_apply.log

ECO_VT2 := FLOW_VT_INPUT=6_5_fix FLOW_VT_OUTPUT=6_6_vt
ECO_VT2_INPUTS := $(ECO_OUT)/6_5_fix.odb $(ECO_AFTER) flow/route_vt.tcl flow/route_vt_apply.py
$(eval $(call eco_stamp,vt2,$(ECO_VT2_INPUTS),$(ECO_VT2_INPUTS),ECO_VT2 FLOW_VT FLOW_ROUTE_SETUP_MARGIN FLOW_HOLD_MARGIN))
$(ECO_OUT)/6_6_vt.odb: $(ECO_OUT)/stamps/vt2.sha
	$(call eco_run,6_6_vt,$(FLOW_BOTH_CORNERS) $(ECO_ENV) $(ECO_VT2) $(ECO_OPENROAD) flow/route_vt.tcl)
	$(call eco_run,6_6_vt_apply,$(ECO_ENV) $(ECO_VT2) $(ECO_ODB_PYTHON) flow/route_vt_apply.py)
	@grep -h "^\[vt\]" $(ECO_OUT)/logs/6_6_vt.log $(ECO_OUT)/logs/6_6_vt_apply.log

ECO_FINAL_INPUTS := $(ECO_OUT)/6_6_vt.odb $(ECO_AFTER) flow/tag_path.tcl flow/final.tcl flow/stream_gds.py flow/layout_image.py
$(eval $(call eco_stamp,final,$(ECO_FINAL_INPUTS),$(ECO_FINAL_INPUTS),FLOW_VT ECO_FILL_CELLS))
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/stamps/final.sha
	$(call eco_run,6_7_final,$(FLOW_BOTH_CORNERS) $(ECO_ENV) FLOW_ROUTED=6_6_vt FLOW_FILL_CELLS="$(ECO_FILL_CELLS)" \
		$(ECO_OPENROAD) flow/final.tcl)
	$(call eco_run,6_8_gds,$(ECO_ENV) $(PYTHON_EXE) flow/stream_gds.py)
	$(call eco_run,6_9_image,$(ECO_ENV) $(PYTHON_EXE) flow/layout_image.py $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.png)
	@grep -h "^\[final\]" $(ECO_OUT)/logs/6_7_final.log $(ECO_OUT)/logs/6_8_gds.log
eco-flow: $(ECO_OUT)/6_final.gds

# Sign off the ECO revision
eco-signoff: $(ECO_OUT)/6_final.gds eco-tb
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --out build/signoff/sealane_tmu_eco $(SIGNOFF_ARGS)
