# Endpoint timing of the ECO against the base: make -f eco/eco_slack.mk eco-slack
#
# These rules stand beside the base's Makefile, which this file reads, so that the Makefile
# and eco/eco.mk stay as released.

include Makefile

# Endpoint timing against the base: every endpoint's setup slack at SS and hold slack at FF
# on both final databases, one corner a session, and the fan-out of every net whose
# extraction differs (new, rewired, coupled); the comparison fails if an endpoint moved by
# more than 1 ps outside that fan-out (document Functional ECO, section
# Timing that stands)
ECO_SLACK := $(ECO_OUT)/slack
ECO_SLACK_SESSION = FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=2 \
	openroad -no_init -no_splash -threads 2 -exit $(ECO_DIR)/eco_slack.tcl
.PHONY: eco-slack
$(ECO_SLACK)/nets.txt: $(FLOW_OUT)/6_final.gds $(ECO_OUT)/6_final.gds $(ECO_DIR)/eco_spef_diff.py
	@mkdir -p $(ECO_SLACK)
	$(PYTHON_EXE) $(ECO_DIR)/eco_spef_diff.py $(FLOW_OUT)/6_final.spef $(ECO_OUT)/6_final.spef $@ | tee $(ECO_SLACK)/nets.log
$(ECO_SLACK)/base_%.txt: $(FLOW_OUT)/6_final.gds $(ECO_DIR)/eco_slack.tcl
	@mkdir -p $(ECO_SLACK)
	FLOW_OUT=$(FLOW_OUT) SLACK_CORNER=$* SLACK_FILE=$@ $(ECO_SLACK_SESSION) > $(ECO_SLACK)/base_$*.log 2>&1 || { tail $(ECO_SLACK)/base_$*.log; exit 1; }
	@grep -h "^\[slack\]" $(ECO_SLACK)/base_$*.log
$(ECO_SLACK)/eco_fast.txt: $(ECO_OUT)/6_final.gds $(ECO_DIR)/eco_slack.tcl
	@mkdir -p $(ECO_SLACK)
	FLOW_OUT=$(ECO_OUT) SLACK_CORNER=fast SLACK_FILE=$@ $(ECO_SLACK_SESSION) > $(ECO_SLACK)/eco_fast.log 2>&1 || { tail $(ECO_SLACK)/eco_fast.log; exit 1; }
	@grep -h "^\[slack\]" $(ECO_SLACK)/eco_fast.log
$(ECO_SLACK)/eco_slow.txt: $(ECO_OUT)/6_final.gds $(ECO_DIR)/eco_slack.tcl $(ECO_SLACK)/nets.txt
	FLOW_OUT=$(ECO_OUT) SLACK_CORNER=slow SLACK_FILE=$@ CONE_NETS=$(ECO_SLACK)/nets.txt CONE_FILE=$(ECO_SLACK)/cone.txt \
		$(ECO_SLACK_SESSION) > $(ECO_SLACK)/eco_slow.log 2>&1 || { tail $(ECO_SLACK)/eco_slow.log; exit 1; }
	@grep -h "^\[slack\]" $(ECO_SLACK)/eco_slow.log
eco-slack: $(ECO_SLACK)/base_slow.txt $(ECO_SLACK)/base_fast.txt $(ECO_SLACK)/eco_slow.txt $(ECO_SLACK)/eco_fast.txt
	python3 $(ECO_DIR)/eco_slack_compare.py --setup $(ECO_SLACK)/base_slow.txt $(ECO_SLACK)/eco_slow.txt \
		--hold $(ECO_SLACK)/base_fast.txt $(ECO_SLACK)/eco_fast.txt --cone $(ECO_SLACK)/cone.txt > $(ECO_SLACK)/compare.txt; \
		status=$$?; grep -v "outside the fan-out" $(ECO_SLACK)/compare.txt; \
		grep "outside the fan-out" $(ECO_SLACK)/compare.txt | head -20; exit $$status
