# ----------------------------------------------------------------------------
# bench.mk                 Bench runs with the replay-queue probes
# ----------------------------------------------------------------------------

BENCH_BUILD  := $(TSU_ROOT)/build/bench
BENCH_DEFINE := TSU_QUEUE_PROBES
BENCH_FILES  := $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
                  print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(DESIGN_JSON)))
BENCH_TESTS  := $(shell python3 -c 'import json, sys; \
                  print(*(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                  $(DESIGN_JSON))
BENCH_SOURCES = $(CHECK_RTL) $(BENCH_FILES) $(SIM_MODELS)

.PHONY: bench-probes bench-assert-fault bench-step-fault

# ----------------------------------------------------------------------------
# Runs, which must pass
# ----------------------------------------------------------------------------

# Every run of design.json with the probes compiled in. Each run prints its
# verdict line, and the target fails if any run failed.
bench-probes: $(addprefix $(BENCH_BUILD)/,$(BENCH_TESTS:=.log))
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$test: $${verdict:-no verdict, see $$log}"; \
	  grep -h '^FIGURE\|^RECORD' $$log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

$(BENCH_BUILD)/%.log: $(BENCH_SOURCES) FORCE
	@mkdir -p $(dir $@)
	-$(call bench_sim,+test=$*,$@)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Fault run, which must fail
# ----------------------------------------------------------------------------

# The hub counter of bank 4 is forced wrong for one cycle, and the run must
# fail on the occupancy check and on nothing else first.
BENCH_FAULT_LOG := $(BENCH_BUILD)/faults/hub_counter.log

bench-assert-fault: $(BENCH_SOURCES)
	@mkdir -p $(dir $(BENCH_FAULT_LOG))
	-$(call bench_sim,+test=latency +inject=hub_counter,$(BENCH_FAULT_LOG))
	@grep -q '^inject: hub counter of bank 4' $(BENCH_FAULT_LOG) || { \
	  echo "bench-assert-fault: the counter was never forced, see $(BENCH_FAULT_LOG)"; exit 1; }
	@if grep -q '^BENCH PASS' $(BENCH_FAULT_LOG); then \
	  echo "bench-assert-fault: passed a bad input"; exit 1; fi
	@grep -m1 '^ERROR' $(BENCH_FAULT_LOG) | grep -q 'queue occupancy: bank 4 ' || { \
	  echo "bench-assert-fault: failed for another reason"; grep -m3 '^ERROR' $(BENCH_FAULT_LOG); exit 1; }
	@grep -m1 '^ERROR' $(BENCH_FAULT_LOG)
	@echo "bench-assert-fault: refused as it should be"

# The workload run expects the lines of cases S one focal point further
# apart than they are after the stall. It must fail first on the distance
# at the ports, and also on the starts.
STEP_FAULT_LOG := $(BENCH_BUILD)/faults/step_distance.log

bench-step-fault: $(BENCH_SOURCES)
	@mkdir -p $(dir $(STEP_FAULT_LOG))
	-$(call bench_sim,+test=workload +inject=step_distance,$(STEP_FAULT_LOG))
	@grep -q '^inject: lines after a stall' $(STEP_FAULT_LOG) || { \
	  echo "bench-step-fault: the distance was never shifted, see $(STEP_FAULT_LOG)"; exit 1; }
	@if grep -q '^BENCH PASS' $(STEP_FAULT_LOG); then \
	  echo "bench-step-fault: passed a bad input"; exit 1; fi
	@grep -m1 '^ERROR' $(STEP_FAULT_LOG) | grep -q 'case S0, .*: beat 1 of focal point 100 of line 1 nearest' || { \
	  echo "bench-step-fault: failed for another reason"; grep -m3 '^ERROR' $(STEP_FAULT_LOG); exit 1; }
	@grep -q '^ERROR.*case S0, .*: focal point 100 of line 1 started' $(STEP_FAULT_LOG) || { \
	  echo "bench-step-fault: the starts passed a bad input"; exit 1; }
	@grep -m1 '^ERROR' $(STEP_FAULT_LOG)
	@grep -m1 '^ERROR.*started' $(STEP_FAULT_LOG)
	@echo "bench-step-fault: refused as it should be"

include $(TSU_ROOT)/tools/bench.mk

# ----------------------------------------------------------------------------
# Rate sweep, outside CI and sign-off
# ----------------------------------------------------------------------------

# Four draws of 300 acquisitions of two lines on one marker whose reads are
# not all shared (the bench's rate_sweep), each with its own seed, and as
# many broad draws (+broad: that class, one profile, or unrelated
# gradients, SLOPE up to 1.55, and after every third of them one profile
# with one output stalled once). It judges nothing; each draw's RECORD
# line gives its count over 8.4 cycles, and a broad draw's also per kind.
SWEEP_SEEDS ?= 1 2 3 4
SWEEP_CASES ?= 300

.PHONY: rate-sweep
rate-sweep: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/sweep
	@for seed in $(SWEEP_SEEDS); do \
	  ( $(call bench_sim,+test=rate_sweep +cases=$(SWEEP_CASES) +sweep_seed=$$seed +watchdog_ns=1e9,$(BENCH_BUILD)/sweep/seed$$seed.log) ) & \
	  ( $(call bench_sim,+test=rate_sweep +cases=$(SWEEP_CASES) +sweep_seed=$$seed +broad +watchdog_ns=1e9,$(BENCH_BUILD)/sweep/broad$$seed.log) ) & \
	done; wait; \
	failed=0; \
	for log in $(foreach seed,$(SWEEP_SEEDS),$(BENCH_BUILD)/sweep/seed$(seed).log $(BENCH_BUILD)/sweep/broad$(seed).log); do \
	  grep -h '^RECORD' $$log || { echo "rate-sweep: no record in $$log"; failed=1; }; \
	  grep -q '^BENCH PASS' $$log || { echo "rate-sweep: $$log did not pass its checks"; failed=1; }; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# One-line build
# ----------------------------------------------------------------------------

# Test one_line on the block with LINES = 1, in four states (start x) and
# with the block in two states from random starts 1 to 7. Each run prints
# its verdict line, and the target fails if any run failed.
ONE_LINE_BUILD  := $(TSU_ROOT)/build/one_line
ONE_LINE_DEFINE := TSU_ONE_LINE
ONE_LINE_STARTS ?= x 1 2 3 4 5 6 7
ONE_LINE_LOGS   := $(foreach start,$(ONE_LINE_STARTS),$(ONE_LINE_BUILD)/start_$(start).log)

.PHONY: bench-one-line lint-one-line

bench-one-line: $(foreach start,$(ONE_LINE_STARTS),$(ONE_LINE_BUILD)/start_$(start).log)
	@failed=0; \
	for start in $(ONE_LINE_STARTS); do \
	  log=$(ONE_LINE_BUILD)/start_$$start.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "one_line, start $$start: $${verdict:-no verdict, see $$log}"; \
	  grep -m3 '^ERROR' $$log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

$(ONE_LINE_BUILD)/start_%.log: $(BENCH_SOURCES) FORCE
	@mkdir -p $(dir $@)
	-$(call bench_sim_one_line,+test=one_line,$@,$*)

# The RTL with LINES = 1 must drive every net that it reads
lint-one-line: $(CHECK_RTL) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)
	@mkdir -p $(ONE_LINE_BUILD)
	@if $(call lint_one_line,$(ONE_LINE_BUILD)/lint.log); then \
	  echo "lint-one-line: PASS"; \
	else \
	  $(call lint_refusals,$(ONE_LINE_BUILD)/lint.log); \
	  echo "lint-one-line: FAIL, see $(ONE_LINE_BUILD)/lint.log"; exit 1; \
	fi
