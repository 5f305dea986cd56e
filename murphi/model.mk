# Mask cache protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/murphi

# model  size  revision  fault (or CONSTANT=VALUE)  expected outcome
MODEL_RUNS := \
  fill_messages:collide:base:NO_FAULT:pass \
  fill_messages:collide:eco:NO_FAULT:pass \
  fill_messages:deep:base:NO_FAULT:pass \
  fill_messages:deep:eco:NO_FAULT:pass \
  fill_messages:collide:base:INVALID_MATCH_HITS:deadlock \
  fill_messages:collide:eco:INVALID_MATCH_HITS:deadlock \
  fill_messages:collide:base:VICTIM_ALWAYS_LRU:ownership \
  fill_messages:collide:eco:VICTIM_ALWAYS_LRU:ownership \
  fill_messages:collide:base:VICTIM_IGNORES_QUEUE:data \
  fill_messages:collide:eco:VICTIM_IGNORES_QUEUE:data \
  fill_messages:collide:base:HIT_PASSES_QUEUE:order \
  fill_messages:collide:eco:HIT_PASSES_QUEUE:order \
  fill_messages:collide:base:RETURN_TO_NEWEST:order \
  fill_messages:collide:eco:RETURN_TO_NEWEST:order \
  fill_messages:collide:eco:ECO_WRITES_ONLY_WHEN_FULL:deadlock \
  fill_messages:deep:eco:ECO_NO_WAIT_BOUND:bound \
  lookup_pipeline:collide:base:NO_FAULT:pass \
  lookup_pipeline:collide:eco:NO_FAULT:pass \
  lookup_pipeline:collide:base:NO_REPLAY:ownership \
  lookup_pipeline:collide:eco:NO_REPLAY:ownership \
  lookup_pipeline:collide:base:INVALID_MATCH_HITS:deadlock \
  lookup_pipeline:collide:eco:INVALID_MATCH_HITS:deadlock \
  lookup_pipeline:collide:base:VICTIM_ALWAYS_LRU:ownership \
  lookup_pipeline:collide:eco:VICTIM_ALWAYS_LRU:ownership \
  lookup_pipeline:collide:base:VICTIM_IGNORES_QUEUE:data \
  lookup_pipeline:collide:eco:VICTIM_IGNORES_QUEUE:data \
  lookup_pipeline:collide:base:HIT_PASSES_QUEUE:order \
  lookup_pipeline:collide:eco:HIT_PASSES_QUEUE:order \
  lookup_pipeline:collide:base:NO_HOLD_IN_L:drain \
  lookup_pipeline:collide:eco:NO_HOLD_IN_L:drain \
  lookup_pipeline:staging:base:HOLD_VALID_HITS_ONLY:drain \
  lookup_pipeline:collide:base:BASE_GRANT_IGNORES_ARRIVAL:staging \
  lookup_pipeline:collide:eco:ECO_WRITES_ONLY_WHEN_FULL:bound \
  lookup_pipeline:collide:base:VICTIM_NAMES_B=false:pass \
  lookup_pipeline:staging:base:NO_FAULT:pass \
  lookup_pipeline:staging:eco:NO_FAULT:pass \
  lookup_pipeline:staging:eco:ECO_READY_IGNORES_ARRIVAL:message

.PHONY: model model-tools

# Install rumur when it is missing
model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur \
	  || (apt-get update && apt-get install -y rumur)

# Run every model, revision and fault in turn; each verifier takes 4 threads
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  sh $(MODEL_DIR)/run_model.sh $$1 $$2 $$3 $$4 $$5 $(MODEL_BUILD) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: $$failed run(s) not as expected"; exit 1; fi; \
	echo "model: every run as expected"
