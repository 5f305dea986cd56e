# Hand-off views

# Revision to write from, and its views folder
VIEWS_SOURCE ?= $(FLOW_OUT)
VIEWS_OUT ?= build/views/$(FLOW_DESIGN)
VIEWS_ODB ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS ?= $(VIEWS_SOURCE)/6_final.gds

# Parasitics are extracted from the routed database. For a database that is not routed yet,
# placement or global_routing estimates them instead.
VIEWS_PARASITICS ?= extract

VIEWS_WORK := $(dir $(VIEWS_OUT))work/$(notdir $(VIEWS_OUT))
VIEWS_THREADS := 2
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ODB_PYTHON := openroad -python -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ENV := VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_ODB) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_SDC := $(VIEWS_WORK)/func_views.sdc
VIEWS_NAME := $(VIEWS_OUT)/$(FLOW_DESIGN)
VIEWS_FILES := $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).spef \
	$(VIEWS_NAME)_ss.lib $(VIEWS_NAME)_ff.lib $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc

# Run one step, keep its log in the work folder, and print its time
define views_run
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "[views] $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
		echo "[views] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 40 $(VIEWS_WORK)/logs/$(1).log; \
		echo "[views] $(1) FAILED, see $(VIEWS_WORK)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: views check-views views-eco check-views-eco

views: $(VIEWS_FILES)
	@du -h $(VIEWS_FILES)

# The ECO revision's views, from its own final database
VIEWS_ECO := VIEWS_SOURCE=build/eco VIEWS_OUT=build/views/$(FLOW_DESIGN)_eco
views-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views $(VIEWS_ECO)
check-views-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views $(VIEWS_ECO)

# The final stage writes its database in the recipe of its GDS
$(VIEWS_ODB): $(VIEWS_GDS)

# Layout and constraints as they are
$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_NAME)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and parasitics from the final database, rewritten only when the database,
# the scripts or the settings change
$(VIEWS_WORK)/stamps/database.sha: $(VIEWS_ODB) $(FLOW_LIBS) flow/views.tcl flow/views_lef.py FLOW_FORCE
	@mkdir -p $(@D)
	@{ echo "VIEWS_PARASITICS=$(VIEWS_PARASITICS) FLOW_FILL_CELLS=$(FLOW_FILL_CELLS) FLOW_PRIMARY_TAG=$(FLOW_PRIMARY_TAG)"; \
		sha256sum $(filter-out FLOW_FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[views] database inputs changed"; fi
$(VIEWS_NAME).spef: $(VIEWS_WORK)/stamps/database.sha
	@mkdir -p $(@D)
	$(call views_run,1_database,$(VIEWS_ENV) VIEWS_SLOW_LIBS="$(FLOW_LIBS)" $(VIEWS_OPENROAD) flow/views.tcl)
	$(call views_run,2_abstract,$(VIEWS_ODB_PYTHON) flow/views_lef.py $(VIEWS_ODB) $(VIEWS_WORK)/$(FLOW_DESIGN).bloated.lef $(VIEWS_NAME).lef)
	@grep -h "^\[views\]" $(VIEWS_WORK)/logs/1_database.log $(VIEWS_WORK)/logs/2_abstract.log
$(VIEWS_NAME).lef $(VIEWS_NAME).v: $(VIEWS_NAME).spef

# Timing views, one corner a session, from the functional constraints without port drivers
$(VIEWS_SDC): $(FLOW_SDC) flow/views_sdc.py
	@mkdir -p $(@D)
	python3 flow/views_sdc.py $< $@
$(VIEWS_NAME)_ss.lib: $(VIEWS_NAME).spef $(VIEWS_SDC) $(FLOW_LIBS) flow/views_liberty.tcl
	$(call views_run,3_liberty_ss,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_LIBS="$(FLOW_LIBS)" VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl)
	@grep -h "^\[views\]\|unannotated" $(VIEWS_WORK)/logs/3_liberty_ss.log
$(VIEWS_NAME)_ff.lib: $(VIEWS_NAME).spef $(VIEWS_SDC) $(FLOW_FAST_LIBS) flow/views_liberty.tcl
	$(call views_run,4_liberty_ff,$(VIEWS_ENV) VIEWS_CORNER=ff VIEWS_LIBS="$(FLOW_FAST_LIBS)" VIEWS_SDC=$(VIEWS_SDC) \
		VIEWS_LIBERTY=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl)
	@grep -h "^\[views\]\|unannotated" $(VIEWS_WORK)/logs/4_liberty_ff.log

# Check the views against each other and the database, then on planted faults, each of which
# must fail the check
VIEWS_CHECK := $(VIEWS_ODB_PYTHON) scripts/check_views.py $(VIEWS_ODB) --design $(FLOW_DESIGN) \
	--tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_FAULTS := $(VIEWS_WORK)/faults
check-views: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_WORK)/logs
	$(VIEWS_CHECK) $(VIEWS_OUT) --ports req_valid 'fill_rsp_data[0]' color_rsp_valid sample_ready req_ready sample_valid \
		color_req_valid 2>&1 | tee $(VIEWS_WORK)/logs/check_views.log; [ $${PIPESTATUS[0]} -eq 0 ]
	@rm -rf $(VIEWS_FAULTS)
	@failed=0; \
	fault() { \
		name=$$1; view=$$2; file=$$3; pattern=$$4; shift 4; \
		folder=$(VIEWS_FAULTS)/$$name; log=$$folder.log; \
		mkdir -p $$folder; ln -s $(abspath $(VIEWS_FILES)) $$folder/; rm $$folder/$$file; \
		"$$@" < $(VIEWS_OUT)/$$file > $$folder/$$file; \
		echo "[faults] $$name: $$folder/$$file"; \
		if $(VIEWS_CHECK) $$folder --only $$view > $$log 2>&1; then \
			tail -n 5 $$log; echo "[faults] $$name: the check passed a bad input"; failed=$$((failed + 1)); \
		elif grep -q -E "$$pattern" $$log; then \
			echo "[faults] $$name: failed as expected"; grep -E "^FAIL" $$log | head -n 3; \
		else \
			tail -n 20 $$log; echo "[faults] $$name: failed, but not on the planted fault"; failed=$$((failed + 1)); \
		fi; \
	}; \
	fault dropped_pin lef $(FLOW_DESIGN).lef "^FAIL lef pins: req_valid is in the database, not in the LEF" \
		sed '/^  PIN req_valid$$/,/^  END req_valid$$/d'; \
	fault resized lef $(FLOW_DESIGN).lef "^FAIL lef size: SIZE 240.000 x 240.000 um" \
		sed 's/^  SIZE .*/  SIZE 240 BY 240 ;/'; \
	fault bounding_box lef $(FLOW_DESIGN).lef "^FAIL lef outline: M1 is blocked outside the outline" \
		cat $(VIEWS_WORK)/$(FLOW_DESIGN).bloated.lef; \
	fault dropped_liberty_pin liberty $(FLOW_DESIGN)_ff.lib "^FAIL liberty ff: req_valid is in the database, not in the ff Liberty" \
		sed '/^    pin("req_valid") {$$/,/^    }$$/d'; \
	fault renamed_module netlist $(FLOW_DESIGN).v "^FAIL netlist: module $(FLOW_DESIGN)_copy, not $(FLOW_DESIGN)" \
		sed '1s/^module $(FLOW_DESIGN) /module $(FLOW_DESIGN)_copy /'; \
	echo "check-views: $$failed of 5 planted faults not caught"; \
	[ $$failed -eq 0 ]
