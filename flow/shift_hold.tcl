# ----------------------------------------------------------------------------
# shift_hold.tcl           Hold repair of mode shift after the clock tree
# ----------------------------------------------------------------------------

# The layout stages time mode func only. In mode shift the scan inputs and
# the lane pointers' synchronizers see scan_clk on both ends, which misses
# hold after the tree, so this session repairs hold in that mode alone and
# leaves setup to the functional repairs.
foreach name {DATABASE SHIFT_SDC SLOW_LIBS FAST_LIBS RC_FILE HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "shift_hold: $name is not set"
    exit 1
  }
}

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(DATABASE)
source $::env(RC_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# Port buffers on the scan inputs
# The placement buffers only ports that switch in mode func, and the scan
# inputs are held there by case analysis, so each one that meets logic
# directly gets its buffer here.
set block [ord::get_db_block]
set buffered 0
foreach port [get_ports scan_in*] {
  set net [$block findNet [get_full_name $port]]
  set direct 0
  foreach term [$net getITerms] {
    if {![string match "sky130_fd_sc_hd__buf_*" [[[$term getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
      -buffer_name scan_in_buffer -net_name scan_in_net
    incr buffered
  }
}
utl::report "$buffered scan inputs buffered"
estimate_parasitics -placement

utl::report "Mode shift hold before repair"
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# A conb_1 that abuts some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

utl::report "Mode shift hold after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap} -digits 3

write_db $::env(DATABASE)
