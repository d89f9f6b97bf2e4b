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
include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: offsets-check function placed-def early floorplan-check flow-gate
	$(MAKE) --no-print-directory bench-probes bench-assert-fault
	$(MAKE) --no-print-directory equiv merge-copies-fault equiv-fault
	$(MAKE) --no-print-directory own-checks-gate own-checks-gate-case own-checks-faults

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-gds

# The flow draws the block's pins on datatype 16 only, where the top's wires
# can stop short of them. The hand-off GDS has them on datatype 20 as well.
handoff-gds: private STAMPS := $(HANDOFF_STAMPS)
handoff-gds: gds
	@mkdir -p $(HANDOFF)
	$(call staged,gds,$(FINAL_STAMP) $(HANDOFF_SCRIPTS)/gds_pins.py,,$(HANDOFF)/tsu.gds,\
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_pins.py --top tsu \
	    $(ORFS_RESULT)/6_final.gds $(HANDOFF)/tsu.gds > $(HANDOFF)/gds.log 2>&1)

# The flow extracts one set of parasitics, which serves every corner.
handoff: handoff-gds handoff-lef handoff-liberty
	cp $(ORFS_RESULT)/6_final.v $(HANDOFF)/tsu.v
	cp $(ORFS_RESULT)/6_final.spef $(HANDOFF)/tsu.spef
	cp $(FUNC_SDC) $(ROOT)/constraints/tsu_shift.sdc $(HANDOFF)/
