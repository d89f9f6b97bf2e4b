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
# Review finding R2: each line checks only its own count against the queue
# occupancy. Both models must end in a replay queue overflow.
# Counter fault: when both lines are accepted, the hub counter adds only the
# members of the line that has the turn. Both models must fail the hub
# counter invariant.
model-faults: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_r2) \
              $(MURPHI_MODELS:%=$(MODEL_BUILD)/%_counter)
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

$(MODEL_BUILD)/%_r2.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  PER_LINE_ACCEPT *: \)false;/\1true;/' $< > $@
	grep -q '^  PER_LINE_ACCEPT *: true;' $@

$(MODEL_BUILD)/%_counter.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  HUB_COUNTS_TURN_ONLY *: \)false;/\1true;/' $< > $@
	grep -q '^  HUB_COUNTS_TURN_ONLY *: true;' $@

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
           $(MODEL_BUILD)/%_counter.m
