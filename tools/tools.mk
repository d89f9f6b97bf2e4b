# ----------------------------------------------------------------------------
# tools.mk                 Synthesis, layout stages and cell models
# ----------------------------------------------------------------------------

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/flow.mk)

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)

SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST   := $(SYNTH_DIR)/tsu.v
MODELS    := $(FLOW_BUILD)/models/sky130_fd_sc_hd.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops without a scan twin, scan flops, latches and plain clock gates stay
# out of the netlist, so that every register can be swapped after the
# floorplan.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
                  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* \
                  sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* \
                  sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__edf* \
                  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
                  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__einv* \
                  sky130_fd_sc_hd__ebuf*

RTL_FILES = $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))

.PHONY: synth
synth: $(SRAM_LIBS)
	$(call staged,synth,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(TSU_ROOT)/tools/synth.tcl $(SRAM_LIBS),\
	  $(SYNTH_DONT_USE) $(THREADS),$(NETLIST),\
	  env DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_THREADS=$(THREADS) SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
	    SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) $(TSU_ROOT)/tools/synth.tcl > $(SYNTH_DIR).log 2>&1)

# Simulation models of the kit's cells, without delays. Clock gates get
# none and need a model of their own.
.PHONY: models
models:
	$(call staged,models,$(TYP_LIB),,$(MODELS),\
	  mkdir -p $(dir $(MODELS)) && $(GATESYN) models --lib $(TYP_LIB) -o $(MODELS) \
	    > $(FLOW_BUILD)/models.log 2>&1)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The stock flow runs each stage on the router's engine. Its own rules go
# by dates, so the stages are started by their do- targets and the stamps
# decide. Each stage leaves its database in ORFS_RESULT. The layout starts
# from the netlist's content, so a synthesis that gives the same netlist
# reruns nothing after it.
ORFS_WORK   := $(FLOW_BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/sky130hd/tsu/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(FLOW_BUILD) \
       SDC_FILE=$(FUNC_SDC) TSU_SDC=$(FUNC_SDC) SYNTH_NETLIST_FILES=$(NETLIST) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) TECH_LEF=$(LAYOUT_TECH_LEF)
HOOKS := $(TSU_ROOT)/flow

.PHONY: layout-synth floorplan place cts global-route
layout-synth: synth $(SRAM_LAYOUT_LEFS) $(LAYOUT_TECH_LEF)
	$(call staged,layout-synth,$(NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(SRAM_LIBS) $(LAYOUT_TECH_LEF),,\
	  $(ORFS_RESULT)/1_synth.odb,$(ORFS) do-yosys do-1_synth)

floorplan: layout-synth
	$(call staged,floorplan,$(STAMPS)/layout-synth $(FLOW_CONFIG) \
	  $(addprefix $(HOOKS)/,floorplan.tcl scan_swap.tcl macro_place.tcl tapcell.tcl pdn.tcl),\
	  $(TSU_GROWTH) $(TSU_MIDDLE_MIRROR) $(TSU_CHANNEL_LEAST) $(TSU_WEST_FILL),$(ORFS_RESULT)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call staged,place,$(STAMPS)/floorplan $(FLOW_CONFIG) \
	  $(addprefix $(HOOKS)/,regions.tcl pins.tcl scan_stitch.tcl padding.tcl place_repair.tcl fanout_tree.tcl),\
	  $(TSU_HUB_DENSITY) $(TSU_ASSEMBLY_DENSITY) $(TSU_LANE_DENSITY) $(TSU_ASSEMBLY_SITE) $(TSU_MOUTH_LENGTH) $(TSU_ACCUM_FENCE) $(TSU_ACCUM_SITE) $(TSU_ACCUM_DENSITY) $(TSU_BANK_FENCE) $(TSU_BANK_DENSITY) $(TSU_RESULT_STRIP) $(TSU_WRITE_FENCE) $(TSU_WRITE_DENSITY) $(TSU_CTRL_SITE) $(TSU_CTRL_DENSITY) $(TSU_CTRL_CLEAR) $(GLOBAL_PLACEMENT_ARGS) $(TSU_TREE_FANOUT) $(TSU_TREE_NODE_FANOUT) $(TSU_TREE_SPAN) $(TSU_ACCUM_OUTER) $(TSU_WRITE_LENGTH),\
	  $(ORFS_RESULT)/3_place.odb,\
	  $(ORFS) do-place)

# After the stock tree step, a session of its own repairs hold in mode
# shift on the tree's database, which the next stage reads.
SHIFT_SDC   ?= $(TSU_ROOT)/constraints/tsu_shift.sdc
HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_CONFIG))

cts: place
	$(call staged,cts,$(STAMPS)/place $(FLOW_CONFIG) $(FUNC_SDC) $(SHIFT_SDC) \
	  $(addprefix $(HOOKS)/,cts.tcl cts_balance.tcl shift_hold.tcl),,$(ORFS_RESULT)/4_cts.odb,\
	  $(ORFS) do-cts && \
	  env DATABASE=$(ORFS_RESULT)/4_cts.odb SHIFT_SDC=$(SHIFT_SDC) \
	    SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_LIB) $(SRAM_LIBS)" \
	    RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl HOLD_SLACK_MARGIN=$(HOLD_MARGIN) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(HOOKS)/shift_hold.tcl \
	    > $(FLOW_BUILD)/shift_hold.log 2>&1)

# The route stages bound the length of core_clk's long nets
# (tools/clock_routes.tcl) after the stage's own hook.
CLOCK_ROUTES := $(TSU_ROOT)/tools/clock_routes.tcl

global-route: cts
	$(call staged,global-route,$(STAMPS)/cts $(FLOW_CONFIG) $(CLOCK_ROUTES) \
	  $(addprefix $(HOOKS)/,global_route.tcl antennas.tcl),,$(ORFS_RESULT)/5_1_grt.odb,\
	  env TSU_STAGE_HOOK=$(HOOKS)/global_route.tcl \
	  $(ORFS) PRE_GLOBAL_ROUTE_TCL=$(CLOCK_ROUTES) do-5_1_grt)

# Detailed route and filler cells, then metal fill, the final reports and
# the GDS merge. Sign-off reads the final layout as DEF, because OpenROAD
# cannot read the router's database.
#
# The router stops after ROUTE_TIME_LIMIT seconds with its violations left,
# so that a congested layout still reaches GDS. It cures antennas itself,
# and the stock rounds of diodes after it are skipped, because each would
# route again for up to the same time.
ROUTE_TIME_LIMIT ?= 2700
ROUTE_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT) -drc_report_iter_step 5 -verbose 1

# After the stock detailed route, tools/route_finish.tcl carries the route
# on to its end and then runs flow/route_open.tcl.
ROUTE_FINISH := $(TSU_ROOT)/tools/route_finish.tcl

.PHONY: route eco edits gds
route: global-route
	$(call staged,route,$(STAMPS)/global-route $(FLOW_CONFIG) $(HOOKS)/route_open.tcl $(CLOCK_ROUTES) $(ROUTE_FINISH),$(ROUTE_ARGS),$(ORFS_RESULT)/5_route_dr.odb,\
	  env TSU_STAGE_HOOK= TSU_ROOT=$(TSU_ROOT) \
	  $(ORFS) DETAILED_ROUTE_ARGS="$(ROUTE_ARGS)" SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	    PRE_DETAIL_ROUTE_TCL=$(CLOCK_ROUTES) POST_DETAIL_ROUTE_TCL=$(ROUTE_FINISH) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  && cp $(ORFS_RESULT)/5_route.odb $(ORFS_RESULT)/5_route_dr.odb)

# The ECO stage repairs the routed database and routes the changed nets
# again (tools/eco.tcl, which loads and reports by flow/eco.tcl). It reads
# the router's own result, kept as 5_route_dr.odb, and writes
# 5_route_eco.odb. The edit stage (tools/edits.tcl with flow/port_chains.tcl
# and flow/ties.tcl) places the input ports' stray buffer chains beside their
# logic and gives the tie cells room on it, and writes 5_route.odb, which
# the finish reads.
CHAIN_DISTANCE = 150
ECO_ROUTE_ARGS = -verbose 1
config_value   = $(strip $(shell sed -n 's/^export $(1) *?*= *//p' $(FLOW_CONFIG)))
ECO_SETTINGS   = HOLD_MARGIN=$(call config_value,TSU_ECO_HOLD_MARGIN) \
                 SETUP_MARGIN=$(call config_value,TSU_ECO_SETUP_MARGIN) \
                 ROUNDS=$(call config_value,TSU_ECO_ROUNDS)
EXTRACTION     = RCX_RULES=$(RCX_SLOW_RULES) CUT_LEF=$(CUT_LEF)
FILL_CELL_LIST = $(strip $(shell sed -n 's/^export FILL_CELLS *?*= *//p' $(FLOW_HOME)/platforms/sky130hd/config.mk))

eco: route
	$(call staged,eco,$(STAMPS)/route $(FLOW_CONFIG) $(HOOKS)/eco.tcl $(HOOKS)/extraction.tcl $(TSU_ROOT)/tools/eco.tcl,\
	  $(ECO_ROUTE_ARGS) $(ECO_SETTINGS) $(EXTRACTION),$(ORFS_RESULT)/5_route_eco.odb,\
	  env TSU_ROOT=$(TSU_ROOT) DATABASE_IN=$(ORFS_RESULT)/5_route_dr.odb \
	    DATABASE_OUT=$(ORFS_RESULT)/5_route_eco.odb SDC_FILE=$(ORFS_RESULT)/5_route.sdc \
	    SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_LIB) $(SRAM_LIBS)" \
	    RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    $(EXTRACTION) \
	    FILL_CELLS="$(FILL_CELL_LIST)" ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	    REPORT_DIR=$(FLOW_BUILD)/eco $(ECO_SETTINGS) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(TSU_ROOT)/tools/eco.tcl \
	    > $(FLOW_BUILD)/eco.log 2>&1)

edits: eco
	$(call staged,edits,$(STAMPS)/eco $(addprefix $(HOOKS)/,eco.tcl ties.tcl port_chains.tcl scan_slew.tcl extraction.tcl) $(TSU_ROOT)/tools/edits.tcl $(SHIFT_SDC),\
	  $(ECO_ROUTE_ARGS) $(EXTRACTION) $(ECO_SETTINGS) CHAIN_DISTANCE=$(CHAIN_DISTANCE),$(ORFS_RESULT)/5_route.odb,\
	  env TSU_ROOT=$(TSU_ROOT) DATABASE_IN=$(ORFS_RESULT)/5_route_eco.odb \
	    DATABASE_OUT=$(ORFS_RESULT)/5_route.odb SDC_FILE=$(ORFS_RESULT)/5_route.sdc \
	    SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_LIB) $(SRAM_LIBS)" \
	    RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    $(EXTRACTION) \
	    FILL_CELLS="$(FILL_CELL_LIST)" ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	    REPORT_DIR=$(FLOW_BUILD)/edits $(ECO_SETTINGS) CHAIN_DISTANCE=$(CHAIN_DISTANCE) SHIFT_SDC=$(SHIFT_SDC) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(TSU_ROOT)/tools/edits.tcl \
	    > $(FLOW_BUILD)/edits.log 2>&1)

gds: edits $(STREAM_TECH)
	$(call staged,gds,$(STAMPS)/edits $(FLOW_CONFIG) $(TSU_ROOT)/tools/final_extract.tcl $(HOOKS)/extraction.tcl $(STREAM_TECH),$(EXTRACTION),$(FINAL_GDS),\
	  $(ORFS) PRE_FINAL_REPORT_TCL=$(TSU_ROOT)/tools/final_extract.tcl KLAYOUT_TECH_FILE=$(STREAM_TECH) \
	    $(EXTRACTION) TSU_ROOT=$(TSU_ROOT) \
	    do-finish do-gds \
	  && cp $(ORFS_RESULT)/6_final.def $(FINAL_DEF) \
	  && cp $(ORFS_RESULT)/6_final.gds $(FINAL_GDS))

# Insertion delay and skew of the trees at the slow corner.
.PHONY: clock-report
clock-report: cts
	env SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" DATABASE=$(ORFS_RESULT)/4_cts.odb \
	  SDC_FILE=$(ORFS_RESULT)/4_cts.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(HOOKS)/clock_report.tcl \
	  > $(FLOW_BUILD)/clock_report.log 2>&1 || status=$$?; \
	grep -A12 '^clock ' $(FLOW_BUILD)/clock_report.log; exit $${status:-0}

# ----------------------------------------------------------------------------
# Exports
# ----------------------------------------------------------------------------

# OpenROAD and the sign-off checks cannot read the router's database, so
# the placed design also goes out as DEF.
.PHONY: placed-def
placed-def: place
	$(call staged,placed-def,$(STAMPS)/place,,$(PLACED_DEF),\
	  env DATABASE=$(ORFS_RESULT)/3_place.odb DEF_FILE=$(PLACED_DEF) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(HOOKS)/write_def.tcl \
	    > $(FLOW_BUILD)/placed_def.log 2>&1)

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------

# Figures of the final layout for the flow gate. laypnr times them, because
# it reads its own parasitics as the final report did. OpenROAD warns on
# over a thousand coupling entries of laypnr's SPEF, where a net shares its
# name with an instance, and its slacks differ from the report's by up to
# 0.36 ns.
# $(1) DEF, $(2) output folder
define gate_layout
	@mkdir -p $(2)
	@rm -f $(2)/layout.txt $(2)/check_setup.log
	-env DEF_FILE=$(1) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LAYOUT_LEFS)" \
	  SDC_FILE=$(GATE_FLOW)/results/sky130hd/tsu/base/6_final.sdc \
	  SPEF_FILE=$(GATE_FLOW)/results/sky130hd/tsu/base/6_final.spef \
	  SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIBS="$(FAST_LIB) $(SRAM_LIBS)" GATE_DIR=$(2) \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(TSU_ROOT)/scripts/flow_gate.tcl \
	  > $(2)/layout.log 2>&1
endef
