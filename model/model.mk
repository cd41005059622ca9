MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
model_goal := $(.DEFAULT_GOAL)
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# The message model runs at two sizes, the pipeline model at one.
MODEL_RUNS := window_messages window_messages_wide engine_pipeline

DEADLOCK_window_messages := stuck
DEADLOCK_window_messages_wide := stuck
DEADLOCK_engine_pipeline := stuttering

# BROKEN VARIANTS
# Each variant breaks one rule and must fail with the message given.
MODEL_BROKEN := slot_reuse copy_read drain_end pipeline_read pipeline_select pipeline_bypass

broken_slot_reuse_model := window_messages
broken_slot_reuse_edit := s/^  BREAK_SLOT_REUSE: false;/  BREAK_SLOT_REUSE: true;/
broken_slot_reuse_expect := write over a word the drain has not read

broken_copy_read_model := window_messages
broken_copy_read_edit := s/^  BREAK_READ_AFTER_WRITE: false;/  BREAK_READ_AFTER_WRITE: true;/
broken_copy_read_expect := copy read returned data older than its write

broken_drain_end_model := window_messages
broken_drain_end_edit := s/^  BREAK_DRAIN_END: false;/  BREAK_DRAIN_END: true;/
broken_drain_end_expect := deadlock

broken_pipeline_read_model := engine_pipeline
broken_pipeline_read_edit := s/^  BREAK_READ_AFTER_WRITE: false;/  BREAK_READ_AFTER_WRITE: true;/
broken_pipeline_read_expect := copy read granted before the write of its word

broken_pipeline_select_model := engine_pipeline
broken_pipeline_select_edit := s/^  BREAK_BYPASS_SELECT: false;/  BREAK_BYPASS_SELECT: true;/
broken_pipeline_select_expect := copy byte differs from the byte at its offset

broken_pipeline_bypass_model := engine_pipeline
broken_pipeline_bypass_edit := s/^  BYPASS_BYTES: 8;/  BYPASS_BYTES: 2;/
broken_pipeline_bypass_expect := deadlock

.PHONY: model model-broken $(addprefix model-run-,$(MODEL_RUNS)) $(addprefix model-broken-,$(MODEL_BROKEN))

model: $(addprefix model-run-,$(MODEL_RUNS))

model-broken: $(addprefix model-broken-,$(MODEL_BROKEN))

$(MODEL_BUILD):
	mkdir -p $@

# SOURCES
$(MODEL_BUILD)/window_messages.m: $(MODEL_DIR)/window_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/window_messages_wide.m: $(MODEL_DIR)/window_messages.m | $(MODEL_BUILD)
	sed -e 's/^  TAGS: 1;/  TAGS: 2;/' -e 's/^  DRAIN_TAGS: 2;/  DRAIN_TAGS: 3;/' -e 's/^  QUEUE_DEPTH: 3;/  QUEUE_DEPTH: 2;/' $< > $@.part
	grep -q '^  TAGS: 2;' $@.part
	grep -q '^  DRAIN_TAGS: 3;' $@.part
	grep -q '^  QUEUE_DEPTH: 2;' $@.part
	mv $@.part $@

$(MODEL_BUILD)/engine_pipeline.m: $(MODEL_DIR)/engine_pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/broken_%.m: $(MODEL_DIR)/window_messages.m $(MODEL_DIR)/engine_pipeline.m | $(MODEL_BUILD)
	sed -e '$(broken_$*_edit)' $(MODEL_DIR)/$(broken_$*_model).m > $@.part
	! cmp -s $@.part $(MODEL_DIR)/$(broken_$*_model).m
	mv $@.part $@

# CHECKERS
# A broken variant keeps the deadlock check of the model it came from.
model_base = $(or $(broken_$(patsubst broken_%,%,$1)_model),$1)

.SECONDARY: $(foreach run,$(MODEL_RUNS) $(addprefix broken_,$(MODEL_BROKEN)),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).bin)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(DEADLOCK_$(call model_base,$*)) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# The checker exits non-zero on a failed property, a deadlock or a cover
# that was never hit. The progress lines are dropped from the log.
$(addprefix model-run-,$(MODEL_RUNS)): model-run-%: $(MODEL_BUILD)/%.bin
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	grep -v '^	 thread [0-9]*: ' $(MODEL_BUILD)/$*.out > $(MODEL_BUILD)/$*.log; \
	rm -f $(MODEL_BUILD)/$*.out; \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL $* FAIL time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "MODEL $* FAIL exit $$status, see $(MODEL_BUILD)/$*.log"; \
	  grep -A2 'error trace for the error\|not hit' $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi; \
	echo "MODEL $* PASS $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"

$(addprefix model-broken-,$(MODEL_BROKEN)): model-broken-%: $(MODEL_BUILD)/broken_%.bin
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/broken_$*.out 2>&1 || status=$$?; \
	grep -v '^	 thread [0-9]*: ' $(MODEL_BUILD)/broken_$*.out > $(MODEL_BUILD)/broken_$*.log; \
	rm -f $(MODEL_BUILD)/broken_$*.out; \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL broken_$* FAIL time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] && grep -A2 'error trace for the error' $(MODEL_BUILD)/broken_$*.log | grep -q '$(broken_$*_expect)'; then \
	  echo "MODEL broken_$* REJECTED as expected: $(broken_$*_expect), $$(grep -c '^Rule ' $(MODEL_BUILD)/broken_$*.log) steps"; \
	else \
	  echo "MODEL broken_$* FAIL the check did not report: $(broken_$*_expect)"; exit 1; \
	fi

# An include leaves the default goal of the including makefile alone.
.DEFAULT_GOAL := $(model_goal)
