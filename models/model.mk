# ============================================================================
# model.mk : Murphi model checks of the L2 port and pipeline
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/models
MODEL_NAMES   := l2_port pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

# The message model's core can always issue an access, so that model checks
# progress with its liveness property. The pipeline model resets after each
# record stream, so a state that only repeats itself there is a deadlock.
l2_port_FLAGS  := --deadlock-detection stuck
pipeline_FLAGS := --deadlock-detection stuttering

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off $($*_FLAGS) $< --output $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -pthread $(MODEL_BUILD)/$*.c -o $(MODEL_BUILD)/$*
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'not hit|error|failed|states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' || true; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no result within $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS"
