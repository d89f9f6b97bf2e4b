# ----------------------------------------------------------------------------
# readback_sdc.tcl         Hand-off SDC read back against the netlist
# ----------------------------------------------------------------------------

set check_name $::env(CHECK_NAME)

proc refuse {reason} {
  global check_name
  puts "$check_name: FAIL $reason"
  exit 1
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(BLOCK)

# A name that matches nothing is only a warning of the timer, which the
# log judge counts as a failure
read_sdc $::env(SDC_FILE)

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne [lsort $::env(CLOCKS)]} {
  refuse "clocks {$clocks}, expected {$::env(CLOCKS)}"
}
set propagated [llength [lsearch -all -inline [lmap clock [all_clocks] { $clock is_propagated }] 1]]
if {$propagated != [llength $clocks]} {
  refuse "[expr {[llength $clocks] - $propagated}] clocks are not propagated"
}

puts "$check_name: PASS [file tail $::env(SDC_FILE)] on [file tail $::env(NETLIST_FILE)], clocks $clocks"
