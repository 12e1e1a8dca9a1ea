# Protocol models: make model (outside CI)

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/murphi
MODEL_NAMES := message merge_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The verifier counts a state with no enabled rule as a deadlock, and each
# model has a rule that is enabled only once everything has drained.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one model at a time so that no more than MODEL_THREADS cores are busy.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $$log; \
	  echo "  $$(( $$(date +%s) - start )) s, exit $$status, log $$log"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    sed -n '/error trace for the error/,+3p' $$log; \
	    grep -E 'cover .* not hit' $$log; \
	    echo "model $$name FAILED"; \
	    exit 1; \
	  fi; \
	done
