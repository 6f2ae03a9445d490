# Protocol models (Murphi, checked with rumur), run outside CI

MODEL_BUILD := build/protocol
MODEL_THREADS := 4
MODELS := window_messages bank_pipeline

# Model 1 has no cycle in its state graph, so a stuck state is a deadlock.
# Model 2 can always clock, so a deadlock is a state that only loops back.
window_messages_DEADLOCK := stuck
bank_pipeline_DEADLOCK := stuttering

# Switches that turn one fix off. Each must give a counterexample.
window_messages_FAULTS := COMMIT_CHECKS_WINDOW ANCHOR_KILLS_FRAGMENTS \
	RETIRE_NEEDS_TWO_ENTRIES QUOTA_RELEASED_WHEN_EMPTY COPIES_WITHIN_TIMEOUT
bank_pipeline_FAULTS := COMMIT_CHECKS_WINDOW ANCHOR_KILLS_FRAGMENTS \
	WRITE_BACK_FORWARDED RETIRE_WAITS_FOR_PIPELINE COPIES_WITHIN_TIMEOUT SCAN_NOT_STARVED

MODEL_FAULT_LOGS := $(foreach model,$(MODELS), \
	$(foreach fault,$($(model)_FAULTS),$(MODEL_BUILD)/faults/$(model).$(fault).log))

.PHONY: model model-faults

model: $(foreach model,$(MODELS),$(MODEL_BUILD)/$(model).log)

model-faults: $(MODEL_FAULT_LOGS)

$(MODEL_BUILD)/%.c: protocol/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only when the verifier finds no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@if $< > $@.part 2>&1; then \
		mv $@.part $@; \
		tail -n 2 $@; \
	else \
		grep -A 3 "error trace for" $@.part; \
		tail -n 2 $@.part; \
		exit 1; \
	fi

# Counterexamples: one fix off, one thread so that the trace is the shortest.
# The target fails if the model passes without the fix.
$(MODEL_BUILD)/faults/%.log: protocol/window_messages.m protocol/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)/faults
	@model=$(basename $*); fault=$(subst .,,$(suffix $*)); \
	base=$(MODEL_BUILD)/faults/$*; \
	sed "s/^  $$fault : true;/  $$fault : false;/" protocol/$$model.m > $$base.m; \
	grep -q "^  $$fault : false;" $$base.m || { echo "no switch $$fault in $$model"; exit 1; }; \
	case $$model in \
		window_messages) deadlock=$(window_messages_DEADLOCK) ;; \
		*) deadlock=$(bank_pipeline_DEADLOCK) ;; \
	esac; \
	rumur --threads 1 --deadlock-detection $$deadlock --output $$base.c $$base.m; \
	cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread; \
	if $$base.verifier > $@.part 2>&1; then \
		echo "$$model passes without $$fault"; \
		exit 1; \
	fi; \
	grep -q "error trace for" $@.part || { tail -n 5 $@.part; exit 1; }; \
	mv $@.part $@; \
	grep -A 2 "error trace for" $@ | tail -n 1
