# ----------------------------------------------------------------------------
# model.mk                 Murphi checks of the read arbitration rules
# ----------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   ?= build/murphi
MODEL_THREADS ?= 4
MURPHI_MODELS        := tsu_messages tsu_pipeline

# The verifiers use 128-bit compare-and-swap, hence -mcx16
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-faults

# ----------------------------------------------------------------------------
# Models, which must pass
# ----------------------------------------------------------------------------
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%)
	@set -e; for name in $(MURPHI_MODELS); do \
	  echo "model: $$name"; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | tail -60; \
	    echo "model: $$name FAILED"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	done

# ----------------------------------------------------------------------------
# Fault variants, which must fail
# ----------------------------------------------------------------------------
# The passing runs hold one slot per line to stay within five minutes. With
# one slot no queue holds a read when both lines offer, so the fault copies
# are built with two slots (and four focal point numbers in the message
# model), where the first counterexample is reached within seconds. The
# step wait bound of one cycle holds for one slot only, so these copies
# take eight. The step and ahead faults keep one slot. With two, the step
# fault's run first ended on the wait bound in M after 13 minutes.
MODEL_FAULT_SIZE := -e 's/^\(  SLOTS *: \)1;/\12;/' \
                    -e 's/^\(  SEQUENCES *: \)2;/\14;/' \
                    -e 's/^\(  STEP_WAIT_LIMIT *: \)1;/\18;/'

# Review finding R2: each line checks only its own count against the queue
# occupancy. Both models must end in a replay queue overflow.
# Counter fault: when both lines are accepted, the hub counter adds only the
# members of the line that has the turn. Both models must fail the hub
# counter invariant.
# Shared fault: line 1's shared member is pushed as well as carried by line
# 0's read. Both models must find a second copy of the read or a counter
# that differs from its bank.
# Split fault: the turn may accept one line of a pair. Both models must lose
# or duplicate a read of the refused line.
# Step fault: the step rule also waits for a line that is held for its window
# or has no free slot. The pipeline model must find a line that waits without
# bound.
# Ahead fault: a line one focal point ahead of the other on one marker waits
# for it, as before the line controller dropped that wait. The pipeline model
# must find a ready line that waits while both lines are at the same group.
MODEL_SHARED_ERRORS := shared read takes one|has one copy|each hub counter|written twice
MODEL_SPLIT_ERRORS  := shared read takes one|has one copy|belongs to|written twice|liveness|deadlock

model-faults: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_r2) \
              $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_counter) \
              $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_shared) \
              $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_split) \
              $(MODEL_BUILD)/tsu_pipeline_step \
              $(MODEL_BUILD)/tsu_pipeline_ahead
	@set -e; for name in $(MURPHI_MODELS:%=%_r2); do \
	  echo "model-faults: $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model-faults: $$name passed, expected a counterexample"; exit 1; \
	  fi; \
	  grep -q 'replay queue overflow' $(MODEL_BUILD)/$$name.log || \
	    { tail -20 $(MODEL_BUILD)/$$name.log; \
	      echo "model-faults: $$name failed for another reason"; exit 1; }; \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | \
	    grep -E '^Rule|error|failed' | head -20; \
	done
	@set -e; for name in $(MURPHI_MODELS:%=%_counter); do \
	  echo "model-faults: $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model-faults: $$name passed, expected a counterexample"; exit 1; \
	  fi; \
	  grep -q 'invariant "each hub counter equals' $(MODEL_BUILD)/$$name.log || \
	    { tail -20 $(MODEL_BUILD)/$$name.log; \
	      echo "model-faults: $$name failed for another reason"; exit 1; }; \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | \
	    grep -E '^Rule|error|failed' | head -20; \
	done
	@set -e; for name in $(MURPHI_MODELS:%=%_shared); do \
	  echo "model-faults: $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model-faults: $$name passed, expected a counterexample"; exit 1; \
	  fi; \
	  grep -qE '$(MODEL_SHARED_ERRORS)' $(MODEL_BUILD)/$$name.log || \
	    { tail -20 $(MODEL_BUILD)/$$name.log; \
	      echo "model-faults: $$name failed for another reason"; exit 1; }; \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | \
	    grep -E '^Rule|error|failed' | head -20; \
	done
	@set -e; for name in $(MURPHI_MODELS:%=%_split); do \
	  echo "model-faults: $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "model-faults: $$name passed, expected a counterexample"; exit 1; \
	  fi; \
	  grep -qE '$(MODEL_SPLIT_ERRORS)' $(MODEL_BUILD)/$$name.log || \
	    { tail -20 $(MODEL_BUILD)/$$name.log; \
	      echo "model-faults: $$name failed for another reason"; exit 1; }; \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | \
	    grep -E '^Rule|error|failed' | head -20; \
	done
	@echo "model-faults: tsu_pipeline_step"
	@if $(MODEL_BUILD)/tsu_pipeline_step > $(MODEL_BUILD)/tsu_pipeline_step.log 2>&1; then \
	  echo "model-faults: tsu_pipeline_step passed, expected a counterexample"; exit 1; \
	fi
	@grep -q 'line waits too long for the other line' \
	  $(MODEL_BUILD)/tsu_pipeline_step.log || \
	  { tail -20 $(MODEL_BUILD)/tsu_pipeline_step.log; \
	    echo "model-faults: tsu_pipeline_step failed for another reason"; exit 1; }
	@sed -n '/error trace/,$$p' $(MODEL_BUILD)/tsu_pipeline_step.log | \
	  grep -E '^Rule|error|failed' | head -20
	@echo "model-faults: tsu_pipeline_ahead"
	@if $(MODEL_BUILD)/tsu_pipeline_ahead > $(MODEL_BUILD)/tsu_pipeline_ahead.log 2>&1; then \
	  echo "model-faults: tsu_pipeline_ahead passed, expected a counterexample"; exit 1; \
	fi
	@grep -q 'invariant "a ready line waits only while the groups' \
	  $(MODEL_BUILD)/tsu_pipeline_ahead.log || \
	  { tail -20 $(MODEL_BUILD)/tsu_pipeline_ahead.log; \
	    echo "model-faults: tsu_pipeline_ahead failed for another reason"; exit 1; }
	@sed -n '/error trace/,$$p' $(MODEL_BUILD)/tsu_pipeline_ahead.log | \
	  grep -E '^Rule|error|failed' | head -20

$(MODEL_BUILD)/%_r2.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_SIZE) -e 's/^\(  PER_LINE_ACCEPT *: \)false;/\1true;/' $< > $@
	grep -q '^  PER_LINE_ACCEPT *: true;' $@

$(MODEL_BUILD)/%_counter.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_SIZE) -e 's/^\(  HUB_COUNTS_TURN_ONLY *: \)false;/\1true;/' $< > $@
	grep -q '^  HUB_COUNTS_TURN_ONLY *: true;' $@

$(MODEL_BUILD)/%_shared.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_SIZE) -e 's/^\(  SHARED_ALSO_PUSHED *: \)false;/\1true;/' $< > $@
	grep -q '^  SHARED_ALSO_PUSHED *: true;' $@

$(MODEL_BUILD)/%_split.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_FAULT_SIZE) -e 's/^\(  PAIR_SPLIT *: \)false;/\1true;/' $< > $@
	grep -q '^  PAIR_SPLIT *: true;' $@

$(MODEL_BUILD)/tsu_pipeline_step.m: $(MODEL_DIR)/tsu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  STEP_NO_EXCEPTIONS *: \)false;/\1true;/' $< > $@
	grep -q '^  STEP_NO_EXCEPTIONS *: true;' $@

$(MODEL_BUILD)/tsu_pipeline_ahead.m: $(MODEL_DIR)/tsu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  STEP_WAITS_AHEAD *: \)false;/\1true;/' $< > $@
	grep -q '^  STEP_WAITS_AHEAD *: true;' $@

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%_r2.m \
           $(MODEL_BUILD)/%_counter.m $(MODEL_BUILD)/%_shared.m \
           $(MODEL_BUILD)/%_split.m
