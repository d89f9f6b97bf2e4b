# ----------------------------------------------------------------------------
# config.mk                Layout configuration of the TSU block
# ----------------------------------------------------------------------------

TSU_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_BUILD ?= $(TSU_ROOT)/build/flow
SRAM_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LIB     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------
export PLATFORM                      =  sky130hd
export DESIGN_NAME                   =  tsu
export DESIGN_NICKNAME               =  tsu

export SYNTH_NETLIST_FILES           ?= $(FLOW_BUILD)/synth/tsu.v
export SDC_FILE                      ?= $(TSU_ROOT)/constraints/tsu_func.sdc

# Run-time copies of the SRAM LEFs with a gate area on every input pin, so
# that antenna repair protects the nets into the macros.
export ADDITIONAL_LEFS               =  $(FLOW_BUILD)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                                        $(FLOW_BUILD)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS                =  $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                                        $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# The SRAMs have a typical view only, which serves both corners. These are
# run-time copies without the 0.04 ns pin slew limit.
export ADDITIONAL_LIBS               =  $(FLOW_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                                        $(FLOW_BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

export CORNERS                       =  slow fast
export SLOW_LIB_FILES                =  $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                =  $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Flops without a scan twin, latches other than the lockup latch, and plain
# clock gates stay out of every repair.
export DONT_USE_CELLS                =  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* \
                                        sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* \
                                        sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__edf* \
                                        sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* \
                                        sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlxtp* \
                                        sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__einv* \
                                        sky130_fd_sc_hd__ebuf*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TSU_UTILIZATION               =  0.55
export TSU_ASPECT                    =  1.3
export TSU_MAX_AREA_UM2              =  6500000

# Growth of the core area over the outline at 55%, in steps with a run
# record each: 1.05 and 1.10 because the first global routes overflowed,
# 1.125 (run 015), 1.14 (run 018), and 1.17 since the replay queues moved
# into the banks (run 024), whose netlist is 5% smaller: the floorplan holds
# it at the area limit (1.164), so that the routes keep the whole outline.
export TSU_GROWTH                    ?= 1.17

export PRE_FLOORPLAN_TCL             =  $(TSU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL            =  $(TSU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL           =  $(TSU_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO              =  5 5

# Fill of the west strip by the lanes, the deskew and the write swizzle,
# which sets its width (flow/macro_place.tcl)
export TSU_WEST_FILL                 ?= 0.60

# Least heights of the south strip, channels A, B and C and the north
# strip, in um, in whose proportion the height left by the banks is shared
# out (flow/macro_place.tcl). Since run 025 channels A and C take 7 um of
# the least height each from channel B, whose controllers and write path
# went to the hub and the west strip (trial w2 of run 025).
export TSU_CHANNEL_LEAST             ?= 40 172 81 172 40

# Column 2 of the banks mirrored about y (1) or standing like the others (0)
export TSU_MIDDLE_MIRROR             ?= 1

export TAPCELL_TCL                   =  $(TSU_ROOT)/flow/tapcell.tcl
export PDN_TCL                       =  $(TSU_ROOT)/flow/pdn.tcl
export PRE_IO_PLACEMENT_TCL          =  $(TSU_ROOT)/flow/pins.tcl
export IO_PLACER_H                   =  met3
export IO_PLACER_V                   =  met2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  =  $(TSU_ROOT)/flow/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =  $(TSU_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL                =  $(TSU_ROOT)/flow/fanout_tree.tcl
export PRE_DETAIL_PLACE_TCL          =  $(TSU_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL         =  $(TSU_ROOT)/flow/place_repair.tcl
export GPL_TIMING_DRIVEN             =  1

# Timing-driven placement weights nets by slack but keeps none of the
# buffers of its trial repairs. Those were inserted while the cells were
# still bunched, and their trees more than doubled the wire length of the
# placement (run 015). The repair after placement buffers the final places.
export GPL_KEEP_OVERFLOW             =  0

export GPL_ROUTABILITY_DRIVEN        =  1
export PLACE_DENSITY                 =  0.68

# Legalization after the placed repair (flow/place_repair.tcl): placement
# blockages over the column gaps beside each bank row (1) or none (0), and
# TSU_PAD_SITES free sites on each side of the members of the regions in
# TSU_PAD_REGIONS (0 for none).
# Together they took the detailed route of revision 3 from 5,859 markers
# to 1,045 after three calls, still falling; each alone left it far from
# closed, with tens of thousands (run 031). An entry NAME:SITES pads that
# region's members with a count of its own. The accumulators stood at 85
# to 100% in the hub column's ends beside the tables after the repair, next
# to a band about 55 um high between them and the assemblies that held 12
# to 22%, and the last markers of run 031 were on their own nets there: one
# site each side lets the legalization move the overflow into that band.
export TSU_GAP_BLOCKAGE              ?= 1
export TSU_PAD_REGIONS               ?= assembly0 assembly1 accum0:1 accum1:1
export TSU_PAD_SITES                 ?= 3
# Side in um of the blockages at the tables' corners that face the hub
# column's west side (flow/place_repair.tcl), or 0 for none.
export TSU_TABLE_CORNER              ?= 0

# The routability mode swells cells in congested bins and lets the others
# fill up to 99%: in a trial of run 025 the assemblies, fenced at 50%, were
# placed at 70 to 87% in the middle of their regions and at 20 to 40% at
# their edges. The swelling stops at TSU_ROUTABILITY_DENSITY.
export TSU_ROUTABILITY_DENSITY       ?= 0.75
export GLOBAL_PLACEMENT_ARGS         =  -routability_max_density $(TSU_ROUTABILITY_DENSITY)

# Buffer trees of the scan enable and the core reset, built before the
# repair after global placement (fanout_tree.tcl): leaf groups of at most
# TSU_TREE_FANOUT pins within TSU_TREE_SPAN um, then TSU_TREE_NODE_FANOUT a
# buffer up to the root. The scan enable's node levels span at most
# TSU_TREE_NODE_SPAN um, so that each buf_8 drives at most about twice
# that much wire; at placement, node nets of 0.9 to 1.1 mm took 0.7 to
# 0.9 ns of slew at ss and those of 2.1 to 2.6 mm about 2 ns (run 034).
export TSU_TREE_FANOUT               ?= 20
export TSU_TREE_NODE_FANOUT          ?= 8
export TSU_TREE_SPAN                 ?= 150
export TSU_TREE_NODE_SPAN            ?= 250

# Densities of the hub regions: arbiter and crossbar, and each assembly.
# At 0.60 instead of 0.66 and 0.65 they fill the hub column, and the hub
# box's vertical overflow fell from 29,227 to 18,317 tracks at the global
# route (run 020, with the accumulator fences). The hub takes 0.62 since
# the address maps and U registers joined it (run 021), so that the three
# regions still fit between the tables. In run 025 the assemblies went to
# 0.53 and the hub to 0.56, once the line controllers and the register
# file joined the hub (TSU_CTRL_SITE) and the accumulators took the strips
# beyond their tables (TSU_ACCUM_OUTER): the hub column's share of the
# first global route's overflow fell from 25,877 to 9,726 tracks. Since
# run 030 the assemblies take 0.50: the detailed route of revision 3 at
# 0.53 left 50,490 markers, nearly all of them in the assemblies' west
# halves, where the results enter. Trading density among the assemblies,
# the hub and the accumulators alone did not close the route (run 030).
export TSU_HUB_DENSITY               ?= 0.56
export TSU_ASSEMBLY_DENSITY          ?= 0.50

# Site of the assemblies: across the hub column (column), beside the
# tables (corner) or in the east ends of the read channels (mouth), with
# the rest of their area at the column's ends.
export TSU_ASSEMBLY_SITE             ?= column
export TSU_MOUTH_LENGTH              ?= 480

# Delay accumulator fences in the east part of each read channel and
# beside each table (1), or none (0). Without them, one of the run 020
# trials placed a line 1 accumulator on both sides of bank row 4, and its
# own adder paths missed setup by 1.3 ns at the global route.
# Beyond the strip west of the table, the accumulators take the end of
# the hub column next to their table (column) or the east part of their
# channel (channel), as much as TSU_ACCUM_DENSITY needs (0.70; 69% in run 023,
# in the channel from x = 1,100 um). Once the port-0 strips grew to hold
# the replay queues, the channel part reached x = 123 um and the first
# global route overflowed in channels A and C on 74,616 tracks, mostly
# horizontal, while the hub column had room to spare.
export TSU_ACCUM_FENCE               ?= 1
export TSU_ACCUM_SITE                ?= column
# Since run 025 they take 0.73 and, with TSU_ACCUM_OUTER 1, the strip
# between their table and the core edge with the table's port logic, so
# that the hub column keeps more room for the assemblies. Revision 3's
# line controllers take the hub 22 um taller, and the assemblies take more
# of the column since run 030, so a share of the accumulators leaves the
# column (TSU_ACCUM_CHANNEL_SHARE) and the rest keeps 0.73.
export TSU_ACCUM_DENSITY             ?= 0.73
export TSU_ACCUM_OUTER               ?= 1
# Share of the accumulators' rest that goes to the east end of their
# channel (A for line 0, C for line 1) instead of the hub column's end. At
# 0.3 the detailed route of revision 3 left 5,859 markers, the fewest of
# run 030, and did not close; at 0.5 it did not converge.
export TSU_ACCUM_CHANNEL_SHARE       ?= 0.3

# Bank port fences (1) or none (0): each bank's write port, lane select,
# replay queue and read-port registers in a strip along its port-0 edge,
# sized at TSU_BANK_DENSITY, and its capture register and result tag in a
# strip TSU_RESULT_STRIP um high along its port-1 edge, beyond the macro
# halo (TSU_BANK_CLEAR). With the ports facing channels A and C, they took
# the overflow of the first global route from 106,286 to 94,796 tracks
# (run 023, a 14 um strip before the queues moved into the banks).
export TSU_BANK_FENCE                ?= 1
export TSU_BANK_DENSITY              ?= 0.60
export TSU_RESULT_STRIP              ?= 8
export TSU_BANK_CLEAR                =  5

# Site of the result's tag and valid bit: with the capture register in the
# read strip (read), or with the tag pipeline in the write strip (write),
# so that only the capture register's load enable and half select cross
# the macro.
export TSU_TAG_SITE                  ?= write

# Density of each lane's band in the west strip.
export TSU_LANE_DENSITY              ?= 0.60

# Write path fence (1) or none (0): the deskew and the write swizzle at the
# west edge between lanes 1 and 2 and in the west end of channel B, at
# TSU_WRITE_DENSITY.
export TSU_WRITE_FENCE               ?= 1
export TSU_WRITE_DENSITY             ?= 0.55
export TSU_WRITE_LENGTH              ?= 0

# Lane heads in the write fence (1) or in their lanes' bands (0): each
# lane's head registers, with the logic up to TSU_HEAD_DEPTH cells in front
# of them short of the buffer's read multiplexer, stand beside the deskew
# that releases them.
export TSU_LANE_HEADS                ?= 1
export TSU_HEAD_DEPTH                ?= 3

# Site of the line controllers, register file and register port: with the
# hub region (hub), fenced in the east end of channel B (channel), or
# unfenced (none).
# Fenced in channel B (trial y of run 025) they took the results' way into
# the hub column, and channel B overflowed on 14,341 tracks.
export TSU_CTRL_SITE                 ?= hub
export TSU_CTRL_DENSITY              ?= 0.45
export TSU_CTRL_CLEAR                ?= 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL                   =  $(TSU_ROOT)/flow/cts.tcl
export POST_CTS_TCL                  =  $(TSU_ROOT)/flow/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING        =  1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER             =  met1
export MAX_ROUTING_LAYER             =  met4
export MIN_CLK_ROUTING_LAYER         =  met3
export PRE_GLOBAL_ROUTE_TCL          =  $(TSU_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL         =  $(TSU_ROOT)/flow/antennas.tcl
export POST_DETAIL_ROUTE_TCL         =  $(TSU_ROOT)/flow/route_open.tcl

# The hub edge and channel B still overflow, so the global route is kept
# with its congestion and detailed routing runs on it. The router's DRC
# count is then the measure of what is left.
export GLOBAL_ROUTE_ARGS             =  -congestion_iterations 30 -congestion_report_iter_step 5 \
                                        -verbose -allow_congestion

# After the router's own call, the route stage's hook mends the markers
# and routes again up to TSU_ROUTE_CALLS times, each call for at most
# TSU_ROUTE_CALL_LIMIT seconds, and stops once none is left. The layout of
# run 031 still lost about half of its markers with each further call
# after the third.
export TSU_ROUTE_CALLS               ?= 8
export TSU_ROUTE_CALL_LIMIT          ?= 1200

# Hold is repaired at both corners to this margin, which covers the step
# from estimated to extracted wires at ff.
export HOLD_SLACK_MARGIN             =  0.15

# ----------------------------------------------------------------------------
# ECO on the routed database (flow/eco.tcl)
# ----------------------------------------------------------------------------
# Margins of the repair on the extracted wires, in ns, and its most rounds
# of repair, routing and extraction. The setup margin covers the step from
# the flow's extraction to the sign-off's: in run 032 the flow read setup
# at ss +0.006 ns after the ECO and the sign-off -0.100 ns.
export TSU_ECO_HOLD_MARGIN           =  0.02
export TSU_ECO_SETUP_MARGIN          =  0.12
export TSU_ECO_ROUNDS                =  3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export USE_FILL                      =  1

# The final report's static IR analysis runs on the grid's own nets.
export PWR_NETS_VOLTAGES             =  VPWR 1.8
export GND_NETS_VOLTAGES             =  VGND 0.0
