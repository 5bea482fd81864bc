FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= $(abspath $(FORMAL_DIR)/../build/model)
MODELS := park_replay engine_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 900

.PHONY: model model-rule $(addprefix model-,$(MODELS) park_replay_small engine_pipeline_small)

model: $(addprefix model-,$(MODELS) park_replay_small engine_pipeline_small)

$(MODEL_DIR):
	mkdir -p $@

# the verifier exits non-zero on a failed property or a cover never reached
$(addprefix model-,$(MODELS) park_replay_small engine_pipeline_small): model-%: | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(or $(SOURCE_$*),$(FORMAL_DIR)/$*.m)
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E 'states, |not hit|Assertion|invariant "|liveness "|error\(s\) found|No error found' $(MODEL_DIR)/$*.log | sort -u; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, log in $(MODEL_DIR)/$*.log"; \
	exit $$status

# the message model with 4 handles, the size at which a loss finds no record
SOURCE_park_replay_small := $(MODEL_DIR)/park_replay_small.m

model-park_replay_small: $(SOURCE_park_replay_small)

$(SOURCE_park_replay_small): $(FORMAL_DIR)/park_replay.m | $(MODEL_DIR)
	sed -e 's/^  HANDLES: 5;/  HANDLES: 4;/' $< > $@

# the pipeline model with one in-flight entry, the size at which the
# acceptance runs short of entries
SOURCE_engine_pipeline_small := $(MODEL_DIR)/engine_pipeline_small.m

model-engine_pipeline_small: $(SOURCE_engine_pipeline_small)

$(SOURCE_engine_pipeline_small): $(FORMAL_DIR)/engine_pipeline.m | $(MODEL_DIR)
	sed -e 's/^  FLIGHT_ENTRIES: 2;/  FLIGHT_ENTRIES: 1;/' $< > $@

# counterexample of one rule, for example
# make model-rule MODEL=engine_pipeline RULE=HOLE_WORD_FORWARDED
model-rule: | $(MODEL_DIR)
	sed -E -e '/^  $(RULE): /{s/true/false/;t' -e 's/false/true/}' \
	  $(FORMAL_DIR)/$(MODEL).m > $(MODEL_DIR)/$(MODEL)_$(RULE).m
	$(RUMUR) --threads 1 --output $(MODEL_DIR)/$(MODEL)_$(RULE).c $(MODEL_DIR)/$(MODEL)_$(RULE).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(MODEL)_$(RULE) $(MODEL_DIR)/$(MODEL)_$(RULE).c -lpthread
	-timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(MODEL)_$(RULE) > $(MODEL_DIR)/$(MODEL)_$(RULE).log 2>&1
	grep -E '^Rule|Assertion|invariant "|liveness "' $(MODEL_DIR)/$(MODEL)_$(RULE).log
