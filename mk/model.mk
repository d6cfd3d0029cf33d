# PROTOCOL MODELS
# Run outside CI. Each model must finish within MODEL_SECONDS, or it has to be cut down.
MODEL_BUILD := $(BUILD)/model
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 8 --pack-state off --set-capacity 536870912 --colour off

.PHONY: model model-selftest rumur-present

model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/pipeline.pass

model-selftest: $(MODEL_BUILD)/selftest/messages_early_ack.caught \
                $(MODEL_BUILD)/selftest/pipeline_busy_victim.caught \
                $(MODEL_BUILD)/selftest/pipeline_hit_passes_waiter.caught \
                $(MODEL_BUILD)/selftest/pipeline_overtake_unchecked.caught \
                $(MODEL_BUILD)/selftest/pipeline_replay_behind_later_waiter.caught \
                $(MODEL_BUILD)/selftest/pipeline_replay_rejoins_tail.caught \
                $(MODEL_BUILD)/selftest/pipeline_replay_without_wake.caught

rumur-present:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

# MODEL RUNS
$(MODEL_BUILD)/%.pass: model/murphi/%.m rumur-present FORCE
	@mkdir -p $(@D)
	@rm -f $@
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: no result within $(MODEL_SECONDS) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -E "failed|Assertion|deadlock|not hit|undefined|liveness" $(MODEL_BUILD)/$*.log | head -5 >&2; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: PASS, /'
	@touch $@

# SELF TEST
# Each patch under tests/cases/murphi breaks one rule of a model. The run must fail
# with the message named on the patch's first line.
$(MODEL_BUILD)/selftest/%.caught: tests/cases/murphi/%.patch rumur-present FORCE
	@mkdir -p $(@D)
	@rm -f $@
	patch -s -p1 -o - -i $< > $(MODEL_BUILD)/selftest/$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/selftest/$*.c $(MODEL_BUILD)/selftest/$*.m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/selftest/$* $(MODEL_BUILD)/selftest/$*.c -lpthread
	@expected=$$(sed -n 's/^expect: //p' $< | head -1); \
	status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/selftest/$* > $(MODEL_BUILD)/selftest/$*.log 2>&1 || status=$$?; \
	if [ -z "$$expected" ] || [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	   ! grep -q "$$expected" $(MODEL_BUILD)/selftest/$*.log; then \
	  echo "model-selftest $*: the broken model was not caught ($$expected)" >&2; exit 1; \
	fi; \
	echo "model-selftest $*: caught, $$expected"
	@touch $@
