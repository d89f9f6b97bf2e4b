# ----------------------------------------------------------------------------
# checks.mk                Layout DEF and simulations of the own checks
# ----------------------------------------------------------------------------

POPPY ?= poppy
CHECK_SIM = $(POPPY) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Layout for the checks
# ----------------------------------------------------------------------------

# The latest laypnr database from the clock tree on, with the extracted
# parasitics once the final stage has written them
CHECK_ODB   ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts,$(ORFS_RESULT)/$(stage).odb)))
CHECK_STAGE := $(basename $(notdir $(CHECK_ODB)))
CHECK_SPEF  ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(wildcard $(ORFS_RESULT)/6_final.spef))

$(CHECK_BUILD)/tsu_layout.def: $(or $(CHECK_ODB),no-layout-database)
	@mkdir -p $(dir $@)
	env DATABASE=$(CHECK_ODB) DEF_FILE=$@ \
	  $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) $(HOOKS)/write_def.tcl \
	  > $(CHECK_BUILD)/layout_def.log 2>&1

.PHONY: no-layout-database
no-layout-database:
	@echo "checks: no laypnr database from the clock tree on in $(ORFS_RESULT)"; exit 1

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

# Models of the kit's cells without delays. Clock gates get none from
# gatesyn and take the ones in tb/models.
CHECK_CELL_MODELS := $(CHECK_BUILD)/models/sky130_fd_sc_hd.v

$(CHECK_CELL_MODELS): $(TYP_LIB)
	@mkdir -p $(dir $@)
	$(GATESYN) models --lib $< -o $@ > $(CHECK_BUILD)/models/cells.log 2>&1

SIM_INPUTS = $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)
SIM_MODELS = $(SIM_INPUTS) $(wildcard $(TSU_ROOT)/tb/models/*.v)

# $(1) netlist, $(2) work folder, $(3) result file
define scan_shift_run
	@rm -rf $(2) $(3)
	@mkdir -p $(2)
	-python3 $(CHECK_SCRIPTS)/scan_shift.py bench --netlist $(1) --out $(2) --result $(3) && \
	{ status=0; \
	  $(CHECK_SIM) --top tsu_scan_shift_tb $(2)/tsu_scan_shift_tb.sv $(1) $(SIM_MODELS) \
	    > $(2)/simulation.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/simulation.status; \
	  python3 $(CHECK_SCRIPTS)/scan_shift.py judge --log $(2)/simulation.log \
	    --status $(2)/simulation.status --chains $(2)/chains.txt \
	    --source "$(1), from the $(CHECK_STAGE) layout" --result $(3); }
	$(call no_result,$(3),scan_shift)
endef

# $(1) netlist, $(2) work folder, $(3) result file
define reset_state_run
	@rm -rf $(2) $(3)
	@mkdir -p $(2)
	-python3 $(CHECK_SCRIPTS)/reset_state.py bench --out $(2) --result $(3) && \
	{ status=0; \
	  $(CHECK_SIM) --top tsu_reset_state_tb $(2)/tsu_reset_state_tb.sv $(CHECK_RTL) $(SIM_MODELS) \
	    > $(2)/rtl.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/rtl.status; \
	  status=0; \
	  $(CHECK_SIM) --top tsu_reset_state_tb $(2)/tsu_reset_state_tb.sv $(1) $(SIM_MODELS) \
	    > $(2)/netlist.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/netlist.status; \
	  python3 $(CHECK_SCRIPTS)/reset_state.py judge \
	    --run rtl:$(2)/rtl.log:$(2)/rtl.status --run netlist:$(2)/netlist.log:$(2)/netlist.status \
	    --source "rtl=the sources of design.json" \
	    --source "netlist=$(1), from the $(CHECK_STAGE) layout" --result $(3); }
	$(call no_result,$(3),reset_state)
endef

check-scan-shift: $(CHECK_NETLIST) $(SIM_INPUTS)
	$(call scan_shift_run,$(CHECK_NETLIST),$(CHECK_BUILD)/scan_shift,$(CHECK_BUILD)/scan_shift.txt)
	$(call passed,$(CHECK_BUILD)/scan_shift.txt)

check-reset-state: $(CHECK_NETLIST) $(SIM_INPUTS)
	$(call reset_state_run,$(CHECK_NETLIST),$(CHECK_BUILD)/reset_state,$(CHECK_BUILD)/reset_state.txt)
	$(call passed,$(CHECK_BUILD)/reset_state.txt)

# ----------------------------------------------------------------------------
# Fault runs of the simulations
# ----------------------------------------------------------------------------
.PHONY: fault-scan-shift fault-reset-state

# The head flop of chain 5 no longer takes its scan input
fault-scan-shift: $(CHECK_NETLIST) $(SIM_INPUTS)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/scan_enable_cut.py --chain 5 $(CHECK_NETLIST) $(FAULTS)/scan_enable_cut.v
	$(call scan_shift_run,$(FAULTS)/scan_enable_cut.v,$(FAULTS)/scan_shift,$(FAULTS)/scan_shift.txt)
	$(call expect_failure,$(FAULTS)/scan_shift.txt,FAIL 1 of 16)

# No flop of the netlist takes its reset
fault-reset-state: $(CHECK_NETLIST) $(SIM_INPUTS)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/resets_tied_off.py $(CHECK_NETLIST) $(FAULTS)/resets_tied_off.v
	$(call reset_state_run,$(FAULTS)/resets_tied_off.v,$(FAULTS)/reset_state,$(FAULTS)/reset_state.txt)
	$(call expect_failure,$(FAULTS)/reset_state.txt,on netlist: fp_valid\[0\])

# ----------------------------------------------------------------------------
# Bench occupancy check
# ----------------------------------------------------------------------------

# The workload run on an arbiter whose counter for each bank misses a read
# granted to line 1 alone must stop on the banks' occupancy check.
HUB_FAULT   := $(CHECK_BUILD)/faults/hub_counter
BENCH_FILES := $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
                 print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(DESIGN_JSON)))

.PHONY: fault-hub-counter
fault-hub-counter: $(SIM_INPUTS)
	@rm -rf $(HUB_FAULT)
	@mkdir -p $(HUB_FAULT)
	python3 $(CHECK_CASES)/hub_counter.py $(TSU_ROOT)/rtl/tsu_arbiter.sv $(HUB_FAULT)/tsu_arbiter.sv
	status=0; \
	$(CHECK_SIM) --top tsu_tb $(SIM_MODELS) \
	  $(patsubst %/tsu_arbiter.sv,$(HUB_FAULT)/tsu_arbiter.sv,$(CHECK_RTL)) $(BENCH_FILES) \
	  +test=workload > $(HUB_FAULT)/simulation.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'hub counter' $(HUB_FAULT)/simulation.log; then \
	  echo "hub-counter: refused as it should be"; \
	else \
	  echo "hub-counter: the bench passed a wrong hub counter (exit $$status)"; exit 1; \
	fi
