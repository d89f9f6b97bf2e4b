# ----------------------------------------------------------------------------
# Makefile                 Build, test and sign-off targets of the TSU
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD    := $(ROOT)/build
SIGNOFF  ?= signoff
CONFIG   := signoff/tsu.toml
JOBS     ?= 8

include tools/tools.mk
include mk/model.mk
include mk/checks.mk
include mk/bench.mk
include mk/handoff.mk
include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: offsets-check function placed-def early floorplan-check flow-gate
	$(MAKE) --no-print-directory bench-probes bench-assert-fault bench-step-fault
	$(MAKE) --no-print-directory bench-one-line lint-one-line
	$(MAKE) --no-print-directory equiv merge-copies-fault equiv-fault
	$(MAKE) --no-print-directory own-checks-gate own-checks-gate-case own-checks-faults
	python3 scripts/ci_summary.py --function $(BUILD)/signoff/function/report.json \
	  --early $(BUILD)/signoff/early/report.json --gate $(GATE_BUILD)/flow_gate.txt \
	  --bench $(BENCH_BUILD) --logs $(ONE_LINE_LOGS) -- $(BENCH_TESTS)

# Lock, design rules, bench, coverage and mutants, from the sources alone
.PHONY: function
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
.PHONY: early
early: placed-def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Offset table
# ----------------------------------------------------------------------------

.PHONY: offsets offsets-check
offsets:
	python3 scripts/bank_offsets.py

offsets-check:
	python3 scripts/bank_offsets.py --check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout is rebuilt up to the GDS first. The sign-off command and the
# own checks both run, and the target fails if either of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff
signoff: gds
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed
