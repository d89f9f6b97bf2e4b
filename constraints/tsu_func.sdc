# ----------------------------------------------------------------------------
# tsu_func.sdc             Functional mode of the TSU
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 9.523 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 10.0 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In functional mode the root muxes pass the pin clocks, the reset
# synchronizers act, and scan_en leaves clock gates and SRAM selects alone.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates and slew limit
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays are derated by 10% each
# way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]

# Every pin is held to 0.75 ns. The SRAM address and mask pins ask for
# 0.04 ns, which no cell meets, and their tables are flat above it, so they
# are held to this limit instead.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# West edge: lanes, against their clock at the pin
# ----------------------------------------------------------------------------
foreach lane {0 1 2 3} {
    set lane_ports [get_ports "lane${lane}_*"]
    set_input_delay -clock rx_clk$lane -max 4.8 $lane_ports
    set_input_delay -clock rx_clk$lane -min 1.2 $lane_ports
}

# ----------------------------------------------------------------------------
# East edge: output streams, against the mean core_clk arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set east [at_mean_arrival core_clk]

set stream_outputs [get_ports {fp_valid* fp_last* fp_data*}]
set_output_delay {*}$east -max 4.0 $stream_outputs
set_output_delay {*}$east -min 0.0 $stream_outputs

set_input_delay {*}$east -max 4.0 [get_ports fp_ready*]
set_input_delay {*}$east -min 0.0 [get_ports fp_ready*]

# ----------------------------------------------------------------------------
# North edge: register port and resets
# ----------------------------------------------------------------------------
# The register port is four-phase and the resets are asynchronous, so their
# inputs are bounded to 4.5 ns to the first register instead of a clocked
# budget. Hold is left to the synchronizers.
set async_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* core_rst_n rx_rst*_n}]
set_max_delay 4.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# An input without an arrival leaves a register that only it reaches (the
# request synchronizer) out of the setup check, although the bound above
# applies. An arrival of 0 ns on the register port gives it one and leaves
# the bound as it is. The resets reach only reset pins and need none.
set_input_delay 0.0 -clock core_clk [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]

# cfg_ack and cfg_rdata are sampled by the host on its own clock, so they are
# bounded to 4.5 ns from their registers and have no hold check.
set async_outputs [get_ports {cfg_ack cfg_rdata*}]
set_max_delay 4.5 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------
# Each rx_clk is asynchronous to core_clk. Every path between them (the Gray
# pointers into sync_meta and the buffer words that core_clk reads) is held to
# 4.5 ns from register to register, and hold is not checked across.
foreach lane {0 1 2 3} {
    set rx_clock [get_clocks rx_clk$lane]
    set_max_delay 4.5 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
    set_max_delay 4.5 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
    set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# With scan_en low no scan flop takes its scan input, so scan_in is held low
# here and its paths into the chains are timed only in mode shift.
set_case_analysis 0 [get_ports scan_in*]

# The chains reach scan_out only once the layout has stitched them, and the
# tester reads scan_out only in mode shift. Its paths are cut in this mode.
if {[llength [get_pins -quiet */SCD]]} {
    set_output_delay -clock core_clk 0.0 [get_ports scan_out*]
    set_false_path -to [get_ports scan_out*]
}
