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
include tools/eqcheck.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: offsets-check function placed-def early floorplan-check flow-gate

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

.PHONY: signoff
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff/tsu
