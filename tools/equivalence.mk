# ----------------------------------------------------------------------------
# equivalence.mk           Equivalence of the layout netlist with the RTL
# ----------------------------------------------------------------------------

EQCHECK     ?= eqcheck
EQ_THREADS  ?= 4
EQ_BUDGET_S ?= 900

# eqcheck refuses a path through a symbolic link, and build/ may be one
EQ_BUILD := $(or $(realpath $(TSU_ROOT)/build),$(realpath $(TSU_ROOT))/build)/eq
EQ_RUN   := $(EQ_BUILD)/run
EQ_FAULT := $(EQ_BUILD)/fault

# The netlist of the newest layout database, from detailed route when it
# exists and from the clock tree otherwise
EQ_NETLIST ?= $(CHECK_NETLIST)
EQ_STAGES  ?= $(SYNTH_DIR)/stages

.PHONY: equiv equiv-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Reference from the RTL, without the scan outputs that the layout adds
$(EQ_RUN)/in/ref.v: $(DESIGN_JSON) $(CHECK_RTL) $(SLOW_LIB) $(SRAM_LIBS)
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top tsu --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(EQ_RUN)/ref.findings -o $@ $(CHECK_RTL) \
	  > $(EQ_RUN)/ref.log 2>&1

# Netlist copy with scan_out as an inner wire
# $(1) netlist, $(2) copy
define netlist_copy
	@mkdir -p $(dir $(2))
	perl -0777 -pe 's/(module tsu\s*\([^;]*?)\s*,\s*scan_out(\s*\))/$$1$$2/s \
	  or s/(module tsu\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; \
	  s/^(\s*)output(\s+\[15:0\]\s+scan_out;)/$$1wire$$2/m' $(1) > $(2)
	@grep -q '^ *wire \[15:0\] scan_out;' $(2) || { echo "equiv: scan_out stays a port of $(2)"; exit 1; }
endef

# The clock tree copies clock gates, which the search cannot pair. Each copy
# is checked to be a true copy of its gate and folded back into it.
MERGE_COPIES = python3 $(TSU_ROOT)/scripts/merge_gate_copies.py --liberty $(SLOW_LIB)

$(EQ_RUN)/in/tsu_layout.v: $(EQ_NETLIST) $(TSU_ROOT)/scripts/merge_gate_copies.py
	$(call netlist_copy,$<,$@.copies)
	$(MERGE_COPIES) $@.copies $@
	rm -f $@.copies

# Synthesis stages, as hints for the search
$(EQ_RUN)/in/stages/hints.lec: $(EQ_STAGES)/hints.lec
	rm -rf $(EQ_RUN)/in/stages
	cp -rl $(EQ_STAGES) $(EQ_RUN)/in/stages 2>/dev/null || cp -r $(EQ_STAGES) $(EQ_RUN)/in/stages

empty :=
space := $(empty) $(empty)
comma := ,

# $(1) folder
define job_file
	@mkdir -p $(1)
	sed -e "s|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SLOW_LIB) $(SRAM_LIBS)),'$(lib)'))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET_S@|$(EQ_BUDGET_S)|" \
	    $(TSU_ROOT)/tools/eqcheck.yaml > $(1)/job.yaml
endef

EQ_INPUTS = $(EQ_RUN)/in/ref.v $(EQ_RUN)/in/stages/hints.lec $(TSU_ROOT)/tools/eqcheck.yaml

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# eqcheck must run in the folder that holds in/. Exit 0 alone is a pass, and
# the status is kept so that a fault run can ask for exit 1.
# $(1) folder
define eq_run
	@cd $(1) && rm -rf eqcheck.work.* eqcheck.log report.json status; \
	  status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  echo $$status > $(1)/status; \
	  { grep -h 'Verdict' $(1)/eqcheck.log || true; } | tail -1 | sed 's/^.*\] //'; \
	  echo "equiv: eqcheck exit $$status, log in $(1)"
endef

equiv: $(EQ_INPUTS) $(EQ_RUN)/in/tsu_layout.v
	$(call job_file,$(EQ_RUN))
	$(call eq_run,$(EQ_RUN))
	@[ "$$(cat $(EQ_RUN)/status)" = 0 ]

# One gate before the acknowledge flop of the register port turned into its
# complement, or an inverter put before the flop where the library has no
# complement of that gate. Only exit 1, a difference found, is the expected
# failure.
equiv-fault: $(EQ_INPUTS) $(EQ_NETLIST)
	@mkdir -p $(EQ_FAULT)/in
	python3 $(TSU_ROOT)/tests/cases/inverted_gate.py --lib $(SLOW_LIB) $(EQ_NETLIST) \
	  $(EQ_FAULT)/inverted_gate.v
	$(call netlist_copy,$(EQ_FAULT)/inverted_gate.v,$(EQ_FAULT)/inverted_gate.copies.v)
	$(MERGE_COPIES) $(EQ_FAULT)/inverted_gate.copies.v $(EQ_FAULT)/in/tsu_layout.v
	rm -rf $(EQ_FAULT)/in/stages
	cp -rl $(EQ_RUN)/in/stages $(EQ_FAULT)/in/stages 2>/dev/null || cp -r $(EQ_RUN)/in/stages $(EQ_FAULT)/in/stages
	cp -l $(EQ_RUN)/in/ref.v $(EQ_RUN)/in/ref.v.boxes $(EQ_FAULT)/in/ 2>/dev/null || \
	  cp $(EQ_RUN)/in/ref.v $(EQ_RUN)/in/ref.v.boxes $(EQ_FAULT)/in/
	$(call job_file,$(EQ_FAULT))
	$(call eq_run,$(EQ_FAULT))
	@case $$(cat $(EQ_FAULT)/status) in \
	  0) echo "equiv-fault: passed a bad input"; exit 1;; \
	  1) echo "equiv-fault: refused as it should be";; \
	  *) echo "equiv-fault: no difference shown"; exit 1;; \
	esac

# The merge must refuse a copy whose enable comes from another gate's
.PHONY: merge-copies-fault
merge-copies-fault: $(EQ_NETLIST)
	@mkdir -p $(EQ_FAULT)
	python3 $(TSU_ROOT)/tests/cases/gate_copy_rewired.py $(EQ_NETLIST) $(EQ_FAULT)/gate_copy_rewired.v
	@if $(MERGE_COPIES) $(EQ_FAULT)/gate_copy_rewired.v $(EQ_FAULT)/gate_copy_rewired.merged.v; then \
	  echo "merge-copies-fault: a rewired copy was folded"; exit 1; fi
	@echo "merge-copies-fault: refused as it should be"
