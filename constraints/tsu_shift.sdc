# ----------------------------------------------------------------------------
# tsu_shift.sdc            Scan shift mode of the TSU
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In shift mode scan_clk drives all five roots, every scan flop takes its scan
# input, clock gates are open and SRAM selects are held off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive while it shifts. With test_mode
# high the reset synchronizers pass these pins straight to the flops.
set_case_analysis 1 [get_ports {core_rst_n rx_rst*_n}]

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
# Scan ports, against the mean scan_clk arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set_input_delay {*}$tester -max 10.0 [get_ports scan_in*]
set_input_delay {*}$tester -min  0.0 [get_ports scan_in*]

set_output_delay {*}$tester -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester -min  0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# While scan_en is high no flop captures a functional input. The delay only
# names the clock, and every path from these pins is cut.
set functional_inputs [get_ports {lane* fp_ready* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay -clock scan_clk 0.0 $functional_inputs
set_false_path -from $functional_inputs

# The functional outputs carry chain contents while the tester shifts, and it
# does not sample them, so every path to these pins is cut.
set functional_outputs [get_ports {fp_valid* fp_last* fp_data* cfg_ack cfg_rdata*}]
set_output_delay -clock scan_clk 0.0 $functional_outputs
set_false_path -to $functional_outputs
