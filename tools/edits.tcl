# ----------------------------------------------------------------------------
# edits.tcl                Edits after the ECO, driven by laypnr
# ----------------------------------------------------------------------------

# The stage edits of the make include (tools.mk) reads the ECO's database
# and, with the fillers out: places the stray buffer chains of the input
# ports beside their logic (flow/port_chains.tcl), gives the tie cells
# that abut another cell their room (flow/ties.tcl), and routes the moved
# cells' nets with laypnr's follow_edits, whose first call opens the
# session of the edits and whose -detailed call places, routes and
# extracts them. The scan and test nets, which the flow's case analysis
# hides, are then opened to one round of slew repair, routed the same way
# (flow/scan_slew.tcl); a second round left five routing violations on
# run 034. Shorter wires can lose hold, so hold is repaired to the ECO's
# margin and routed the same way, with mode shift's constraints beside
# mode func's (flow/eco.tcl), so that the one repair mends hold in both
# modes and keeps setup in both. Loading, reports and the finish are
# flow/eco.tcl's. A routing violation left stops the stage.
source $::env(TSU_ROOT)/flow/eco.tcl
source $::env(TSU_ROOT)/flow/ties.tcl
source $::env(TSU_ROOT)/flow/port_chains.tcl
source $::env(TSU_ROOT)/flow/scan_slew.tcl

foreach name {ROUTE_ARGS HOLD_MARGIN CHAIN_DISTANCE SHIFT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "edits: $name is not set"
    exit 1
  }
}

proc edits_route {what} {
  set result [follow_edits -detailed -route_args $::env(ROUTE_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  utl::report "edits: $what routed; $result"
  if {[dict get $result violations] > 0} {
    utl::error FLW 44 "The edits left [dict get $result violations] routing violations."
  }
}

eco_load
eco_shift_scenes
eco_report before_edits
eco_shift_constraints $::env(SHIFT_SDC)
eco_report_modes before_edits
remove_fillers
follow_edits
tsu_port_chains_home $::env(CHAIN_DISTANCE)
tsu_space_tie_cells
edits_route "port chains and tie cells"
tsu_scan_nets_open
repair_design
edits_route "scan nets' slew"
utl::report "edits: [sta::max_slew_violation_count] pins over the slew limit with the scan nets open"
tsu_scan_nets_close
set hold_worst [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {
  worst_slack -min -scene $scene}]]
if {$hold_worst < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  edits_route "hold buffers"
}
eco_finish
eco_report after_edits
eco_report_modes after_edits
