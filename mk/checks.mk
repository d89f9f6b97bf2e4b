# ----------------------------------------------------------------------------
# checks.mk                Own sign-off checks and their fault runs
# ----------------------------------------------------------------------------

CHECK_BUILD   := $(TSU_ROOT)/build/checks
CHECK_SCRIPTS := $(TSU_ROOT)/scripts/checks
CHECK_CASES   := $(TSU_ROOT)/tests/cases
CHECK_THREADS ?= 4

# The layout after the clock tree, or a later one, as DEF. The make include
# of the tools writes it from the router's database.
CHECK_DEF     ?= $(CHECK_BUILD)/tsu_layout.def
CHECK_NETLIST := $(CHECK_BUILD)/tsu_layout.v
CHECK_RTL     := $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
                   print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SDC_FILE=$(FUNC_SDC) \
             SRAM_LIBS="$(SRAM_LIBS)" SPEF_FILE=$(CHECK_SPEF) LAYOUT_STAGE=$(CHECK_STAGE)
OPENROAD_CHECK = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)

# A check that stops before writing its result leaves this one instead
# $(1) result file, $(2) name
define no_result
	@[ -s $(1) ] || { mkdir -p $(dir $(1)); \
	  printf '%s: FAIL\nno result written, see the log beside it\n' $(2) > $(1); \
	  echo "$(2): FAIL"; exit 1; }
endef

# $(1) result file
define passed
	@head -1 $(1) | grep -q ': PASS'
endef

.PHONY: own-checks own-checks-faults
.PHONY: check-scan-shift check-reset-state check-clock-tree check-gray-buses check-utilization
.PHONY: check-sram-ports check-lane-resets

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs, and each one's line is printed, before the verdict
OWN_CHECKS := scan-shift reset-state clock-tree gray-buses utilization sram-ports lane-resets

own-checks:
	@mkdir -p $(CHECK_BUILD); \
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  result=$(CHECK_BUILD)/$$(echo $$check | tr - _).txt; \
	  rm -f $$result; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check \
	    > $(CHECK_BUILD)/$$check.make.log 2>&1 || failed=1; \
	  head -1 $$result 2>/dev/null || echo "$$check: FAIL no result, see $$check.make.log"; \
	done; \
	exit $$failed

# Every check runs; then each one that fails must stand in signoff/pending
# under its name, and each one that passes must not.
.PHONY: own-checks-gate own-checks-gate-case
own-checks-gate:
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks
	python3 $(TSU_ROOT)/scripts/own_checks_gate.py --results $(CHECK_BUILD) \
	  --pending $(TSU_ROOT)/signoff/pending $(OWN_CHECKS)

# The gate must refuse a pending list whose own-check rows are turned round:
# each listed check left out and each unlisted one given a row.
own-checks-gate-case:
	@mkdir -p $(CHECK_BUILD)/faults
	python3 -c 'import sys; checks = sys.argv[2:]; \
	  rows = open(sys.argv[1]).read().splitlines(); \
	  keys = {row.split()[0] for row in rows if row.strip()}; \
	  kept = [row for row in rows if not row.strip() or row.split()[0] not in checks]; \
	  added = [f"{check} turned round" for check in checks if check not in keys]; \
	  print("\n".join(kept + added))' $(TSU_ROOT)/signoff/pending $(OWN_CHECKS) \
	  > $(CHECK_BUILD)/faults/pending_turned
	@if python3 $(TSU_ROOT)/scripts/own_checks_gate.py --results $(CHECK_BUILD) \
	    --pending $(CHECK_BUILD)/faults/pending_turned $(OWN_CHECKS); then \
	  echo "own-checks-gate: passed a bad input"; exit 1; \
	else echo "own-checks-gate: refused as it should be"; fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
$(CHECK_NETLIST): $(CHECK_DEF) $(CHECK_SCRIPTS)/layout_netlist.tcl
	env DEF_FILE=$(CHECK_DEF) NETLIST=$@ FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/layout_netlist.tcl > $(CHECK_BUILD)/layout_netlist.log 2>&1

# Run-time copies of the SRAM models, without the message at every access
CHECK_SRAM_MODELS := $(foreach sram,$(SRAMS),$(CHECK_BUILD)/models/$(sram).v)

$(CHECK_BUILD)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# ----------------------------------------------------------------------------
# Clock tree and Gray pointer buses
# ----------------------------------------------------------------------------

# $(1) check, $(2) DEF, $(3) result file
define timing_run
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	-env $(LAYOUT_ENV) DEF_FILE=$(2) RESULT_FILE=$(3) \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/$(1).tcl > $(3:.txt=.log) 2>&1
	$(call no_result,$(3),$(1))
endef

check-clock-tree: $(CHECK_DEF) $(SRAM_LIBS)
	$(call timing_run,clock_tree,$(CHECK_DEF),$(CHECK_BUILD)/clock_tree.txt)
	$(call passed,$(CHECK_BUILD)/clock_tree.txt)

check-gray-buses: $(CHECK_DEF) $(SRAM_LIBS)
	$(call timing_run,gray_buses,$(CHECK_DEF),$(CHECK_BUILD)/gray_buses.txt)
	$(call passed,$(CHECK_BUILD)/gray_buses.txt)

# ----------------------------------------------------------------------------
# Gray pointer report for the hand-off
# ----------------------------------------------------------------------------

# Per-bit delays and spread of the eight pointer buses at ss and ff, on the
# final layout with the hand-off's extraction at each corner. RUN=NNN (and
# LAYOUT_COMMIT, the commit that built the layout) copies the report to
# runs/ for the record.
GRAY_BUILD  := $(CHECK_BUILD)/gray_report
GRAY_REPORT := $(CHECK_BUILD)/gray_skew.txt
GRAY_LAYOUT  = $(notdir $(FINAL_DEF)) (6_final)$(if $(RUN), of run $(RUN))$(if $(LAYOUT_COMMIT), built at commit $(LAYOUT_COMMIT))
comma       := ,
rc_close    := RC)
GRAY_RC      = $(strip $(subst $(rc_close) ,$(rc_close)$(comma) ,$(foreach corner,$(HANDOFF_CORNERS),\
                 $(corner) $(notdir $(call corner_spef,$(corner))) ($(corner_rc_$(corner)) RC))))

.PHONY: gray-report
gray-report: handoff-spef $(SRAM_LIBS)
	@mkdir -p $(GRAY_BUILD)
	@rm -f $(GRAY_REPORT) $(GRAY_BUILD)/gray_buses.txt
	-env $(LAYOUT_ENV) CORNER_SPEFS="$(HANDOFF_SPEF_FILES)" REPORT_MODE=1 LAYOUT_STAGE=6_final \
	  DEF_FILE=$(FINAL_DEF) RESULT_FILE=$(GRAY_BUILD)/gray_buses.txt \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/gray_buses.tcl > $(GRAY_BUILD)/gray_buses.log 2>&1
	@made_by=$$(git -C $(TSU_ROOT) rev-parse --short HEAD); \
	git -C $(TSU_ROOT) diff --quiet HEAD -- scripts mk tools || made_by="$$made_by with local changes"; \
	status=0; \
	python3 $(CHECK_SCRIPTS)/gray_report.py --log $(GRAY_BUILD)/gray_buses.log --report $(GRAY_REPORT) \
	  --layout "$(GRAY_LAYOUT)" --parasitics "extracted with the kit's rules, $(GRAY_RC)" \
	  --made-by "$$made_by" --check-result $(GRAY_BUILD)/gray_buses.txt || status=$$?; \
	if [ -n "$(RUN)" ] && ! grep -q 'could not be made' $(GRAY_REPORT); then \
	  cp $(GRAY_REPORT) $(TSU_ROOT)/runs/$(RUN)-gray-skew.txt; echo "copied to runs/$(RUN)-gray-skew.txt"; fi; \
	exit $$status

# The report must not be made from a session without the ff parasitics,
# from a log with a line that it does not know, or from a log that lacks a
# bit. The last two start from the log of the last good report.
GRAY_FAULTS := $(CHECK_BUILD)/faults/gray_report
gray_report_fault = python3 $(CHECK_SCRIPTS)/gray_report.py --log $(1) --report $(2) --layout fault \
                      --parasitics fault --made-by fault

.PHONY: gray-report-faults
gray-report-faults: $(SRAM_LIBS)
	@test -s $(GRAY_BUILD)/gray_buses.log || { echo "gray-report-faults: run make gray-report first"; exit 1; }
	@mkdir -p $(GRAY_FAULTS)
	-env $(LAYOUT_ENV) CORNER_SPEFS="ss=$(call corner_spef,ss) ff=$(GRAY_FAULTS)/missing.spef" \
	  REPORT_MODE=1 LAYOUT_STAGE=6_final DEF_FILE=$(FINAL_DEF) RESULT_FILE=$(GRAY_FAULTS)/gray_buses.txt \
	  $(OPENROAD_CHECK) $(CHECK_SCRIPTS)/gray_buses.tcl > $(GRAY_FAULTS)/missing_spef.log 2>&1
	-$(call gray_report_fault,$(GRAY_FAULTS)/missing_spef.log,$(GRAY_FAULTS)/missing_spef.txt) \
	  --check-result $(GRAY_FAULTS)/gray_buses.txt
	$(call expect_failure,$(GRAY_FAULTS)/missing_spef.txt,could not be made)
	{ cat $(GRAY_BUILD)/gray_buses.log; echo "[WARNING STA-1650] tsu_ff.spef line 12, net _00001_ not found."; } \
	  > $(GRAY_FAULTS)/unread_line.log
	-$(call gray_report_fault,$(GRAY_FAULTS)/unread_line.log,$(GRAY_FAULTS)/unread_line.txt)
	$(call expect_failure,$(GRAY_FAULTS)/unread_line.txt,could not be made)
	grep -v '^gray-bit ff 2 read 3 ' $(GRAY_BUILD)/gray_buses.log > $(GRAY_FAULTS)/missing_bit.log
	-$(call gray_report_fault,$(GRAY_FAULTS)/missing_bit.log,$(GRAY_FAULTS)/missing_bit.txt)
	$(call expect_failure,$(GRAY_FAULTS)/missing_bit.txt,could not be made)

# ----------------------------------------------------------------------------
# Utilization of the placed design. The placed DEF is written only on
# demand, so a build that went straight to the GDS has none until then.
# ----------------------------------------------------------------------------
check-utilization: placed-def
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/utilization.txt
	-python3 $(CHECK_SCRIPTS)/utilization.py --def $(PLACED_DEF) --netlist $(SYNTH_DIR)/tsu.v \
	  --config $(TSU_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
	  --result $(CHECK_BUILD)/utilization.txt
	$(call no_result,$(CHECK_BUILD)/utilization.txt,utilization)
	$(call passed,$(CHECK_BUILD)/utilization.txt)

# No register with reset or set in the cones of the SRAM address, data,
# write-enable and mask pins of the layout netlist
check-sram-ports: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/sram_ports.txt
	-python3 $(CHECK_SCRIPTS)/sram_ports.py $(CHECK_NETLIST) $(CHECK_BUILD)/sram_ports.txt
	$(call no_result,$(CHECK_BUILD)/sram_ports.txt,sram-ports)
	$(call passed,$(CHECK_BUILD)/sram_ports.txt)

# No register that a lane reset clears asynchronously on core_clk in the
# data cones of registers or SRAM pins that the lane reset does not clear
check-lane-resets: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/lane_resets.txt
	-python3 $(CHECK_SCRIPTS)/lane_resets.py $(CHECK_NETLIST) $(CHECK_BUILD)/lane_resets.txt
	$(call no_result,$(CHECK_BUILD)/lane_resets.txt,lane-resets)
	$(call passed,$(CHECK_BUILD)/lane_resets.txt)

# ----------------------------------------------------------------------------
# Fault runs, each of which must fail
# ----------------------------------------------------------------------------
FAULTS := $(CHECK_BUILD)/faults

# $(1) result file, $(2) text its first line must hold
define expect_failure
	@if head -1 $(1) | grep -q ': PASS'; then \
	  echo "$(notdir $(1:.txt=)): passed a bad input"; exit 1; fi
	@head -1 $(1) | grep -q -- '$(2)' || { \
	  echo "$(notdir $(1:.txt=)): failed for another reason"; head -3 $(1); exit 1; }
	@echo "$(notdir $(1:.txt=)): refused as it should be"
endef

.PHONY: fault-clock-tree fault-gray-buses fault-utilization
own-checks-faults: fault-scan-shift fault-reset-state fault-clock-tree fault-gray-buses \
                   fault-utilization fault-sram-ports fault-lane-resets fault-hub-counter

# A reset on the register behind bit 0 of bank 0's write address
.PHONY: fault-sram-ports
fault-sram-ports: $(CHECK_NETLIST)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/sram_port_reset.py $(CHECK_NETLIST) $(FAULTS)/sram_port_reset.v
	-python3 $(CHECK_SCRIPTS)/sram_ports.py $(FAULTS)/sram_port_reset.v $(FAULTS)/sram_ports.txt
	$(call expect_failure,$(FAULTS)/sram_ports.txt,FAIL)

# Lane 0's head_valid reset from the lane reset catcher instead of the core
# reset, which must show in the deskew's cones
.PHONY: fault-lane-resets
fault-lane-resets: $(CHECK_NETLIST)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/lane_reset_cone.py $(CHECK_NETLIST) $(FAULTS)/lane_reset_cone.v
	-python3 $(CHECK_SCRIPTS)/lane_resets.py $(FAULTS)/lane_reset_cone.v $(FAULTS)/lane_resets.txt
	$(call expect_failure,$(FAULTS)/lane_resets.txt,FAIL core registers on a lane reset)
	grep -q '^  u_deskew\..* <- gen_lane\[0\]\.u_lane_rx\.head_valid' $(FAULTS)/lane_resets.txt

# One flop of lane 0 moved to the far corner of the die, which must show as
# rx_clk0 skew. The core_clk tree of the routed layout misses its limits
# already, so the case asks for rx_clk0 in the verdict, and it estimates
# the wires from the moved placement, since the extracted parasitics would
# keep the wire as it was routed.
fault-clock-tree: CHECK_SPEF =
fault-clock-tree: $(CHECK_DEF) $(SRAM_LIBS)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/move_component.py \
	  --pattern 'gen_lane\\\[0\\\]\.u_lane_rx\.buffer\\\[9\\\]\\\[9\\\]' \
	  --to 2700 50 $(CHECK_DEF) $(FAULTS)/displaced_flop.def
	$(call timing_run,clock_tree,$(FAULTS)/displaced_flop.def,$(FAULTS)/clock_tree.txt)
	$(call expect_failure,$(FAULTS)/clock_tree.txt,rx_clk0 at)

# One bit of lane 0's write pointer synchronizer moved to the east edge. The
# extracted parasitics of a routed layout would keep the wire as it was
# routed, so this run estimates the wires from the moved placement.
fault-gray-buses: CHECK_SPEF =
fault-gray-buses: $(CHECK_DEF) $(SRAM_LIBS)
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/move_component.py \
	  --pattern 'gen_lane\\\[0\\\]\.u_lane_rx\.u_write_pointer_sync\.sync_meta\\\[2\\\]' \
	  --to 2700 1000 $(CHECK_DEF) $(FAULTS)/displaced_synchronizer.def
	$(call timing_run,gray_buses,$(FAULTS)/displaced_synchronizer.def,$(FAULTS)/gray_buses.txt)
	$(call expect_failure,$(FAULTS)/gray_buses.txt,lane 0 write at)

# Small layouts whose cells fill 70% and 30% of the core outside the macro,
# against the recorded growth: one core too small, one grown too far
fault-utilization:
	@mkdir -p $(FAULTS)
	python3 $(CHECK_CASES)/dense_layout.py $(FAULTS)/dense_layout.def 0.70
	-python3 $(CHECK_SCRIPTS)/utilization.py --def $(FAULTS)/dense_layout.def --netlist $(FAULTS)/dense_layout.v \
	  --config $(TSU_ROOT)/flow/config.mk --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(addprefix --lef ,$(SRAM_LEFS)) --result $(FAULTS)/utilization.txt
	$(call expect_failure,$(FAULTS)/utilization.txt,core under the 55% outline)
	python3 $(CHECK_CASES)/dense_layout.py $(FAULTS)/sparse_layout.def 0.30
	-python3 $(CHECK_SCRIPTS)/utilization.py --def $(FAULTS)/sparse_layout.def --netlist $(FAULTS)/sparse_layout.v \
	  --config $(TSU_ROOT)/flow/config.mk --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(addprefix --lef ,$(SRAM_LEFS)) --result $(FAULTS)/utilization_sparse.txt
	$(call expect_failure,$(FAULTS)/utilization_sparse.txt,over the recorded)

include $(TSU_ROOT)/tools/checks.mk
