# Protocol models: make model (outside CI)

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/murphi
MODEL_NAMES := message merge_pipeline drain_scheduler
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The verifier counts a state with no enabled rule as a deadlock, and each
# model has a rule that is enabled only once everything has drained. The drain
# scheduler steps every clock edge, so a rule is always enabled there, and its
# deadlock is a state that every rule leaves unchanged.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_DEADLOCK = $(if $(filter drain_scheduler%,$(1)),stuttering,stuck)

# The drain scheduler with the end-of-turn rule of release 1.1 must break this
# invariant. It may break others first, so every error is counted, and the
# verifier then exits 0 whatever it found.
RULE11_CHECK := invariant "queued only while pending or in the window" failed

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/drain_scheduler_rule11.m: $(MODEL_SOURCE)/drain_scheduler.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  END_RULE: 12;/  END_RULE: 11;/' $< > $@
	grep -q '^  END_RULE: 11;' $@

$(MODEL_BUILD)/drain_scheduler_rule11.c: $(MODEL_BUILD)/drain_scheduler_rule11.m | model-tools
	rumur $(RUMUR_FLAGS) --deadlock-detection stuttering --max-errors 1000000 \
	  --counterexample-trace off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(call MODEL_DEADLOCK,$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one model at a time so that no more than MODEL_THREADS cores are busy.
# Every model runs even after one fails, and the target fails at the end.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) $(MODEL_BUILD)/drain_scheduler_rule11.verifier
	@failed=0; \
	for name in $(MODEL_NAMES); do \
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
	    failed=1; \
	  fi; \
	done; \
	log=$(MODEL_BUILD)/drain_scheduler_rule11.log; \
	echo "model drain_scheduler with the end-of-turn rule of release 1.1"; \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/drain_scheduler_rule11.verifier > $$log 2>&1; \
	status=$$?; \
	grep -E 'states, .* rules fired|error\(s\) found' $$log; \
	echo "  $$(( $$(date +%s) - start )) s, exit $$status, log $$log"; \
	if [ $$status -gt 1 ] || ! grep -q 'error(s) found' $$log || ! grep -qF '$(RULE11_CHECK)' $$log; then \
	  echo "model drain_scheduler with the release 1.1 rule did not give its counterexample"; \
	  failed=1; \
	else \
	  echo "  $$(grep -cF '$(RULE11_CHECK)' $$log) states break the queued invariant, as expected"; \
	fi; \
	exit $$failed
