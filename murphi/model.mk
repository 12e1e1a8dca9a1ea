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

# The drain scheduler source holds the rules of release 1.3, which must pass.
# With the rules of release 1.2 it must break the first invariant below, which
# is the fault at the edge of a window insert, and it stops there. With those
# of release 1.1 it must break the second. That one may come after others, so
# every error is counted, and the verifier then exits 0 whatever it found.
RELEASE12_CHECK := invariant "a faulted or failed stream holds no drain entry" failed
RELEASE11_CHECK := invariant "queued only while pending or in the window" failed
RELEASE11_FLAGS := --max-errors 1000000 --counterexample-trace off

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/drain_scheduler_release%.m: $(MODEL_SOURCE)/drain_scheduler.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  RELEASE: 13;/  RELEASE: $*;/' $< > $@
	grep -q '^  RELEASE: $*;' $@

$(MODEL_BUILD)/drain_scheduler_release%.c: $(MODEL_BUILD)/drain_scheduler_release%.m | model-tools
	rumur $(RUMUR_FLAGS) --deadlock-detection stuttering $(if $(filter 11,$*),$(RELEASE11_FLAGS)) \
	  --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(call MODEL_DEADLOCK,$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run one model at a time so that no more than MODEL_THREADS cores are busy.
# Every model runs even after one fails, and the target fails at the end.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) \
       $(MODEL_BUILD)/drain_scheduler_release12.verifier $(MODEL_BUILD)/drain_scheduler_release11.verifier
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
	for release in 12 11; do \
	  log=$(MODEL_BUILD)/drain_scheduler_release$$release.log; \
	  if [ $$release = 12 ]; then check='$(RELEASE12_CHECK)'; else check='$(RELEASE11_CHECK)'; fi; \
	  echo "model drain_scheduler with the rules of release 1.$${release#1}"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/drain_scheduler_release$$release.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired|error\(s\) found' $$log; \
	  echo "  $$(( $$(date +%s) - start )) s, exit $$status, log $$log"; \
	  if [ $$status -gt 1 ] || ! grep -q 'error(s) found' $$log || ! grep -qF "$$check" $$log; then \
	    echo "model drain_scheduler with the release 1.$${release#1} rules did not give its counterexample"; \
	    failed=1; \
	  else \
	    echo "  as expected: $$check, $$(grep -cF "$$check" $$log) error(s)"; \
	  fi; \
	done; \
	exit $$failed
