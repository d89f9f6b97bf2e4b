# ----------------------------------------------------------------------------
# edits.tcl                Edits after the ECO, driven by laypnr
# ----------------------------------------------------------------------------

# The stage edits of the make include (tools.mk) reads the ECO's database
# and, with the fillers out: places the stray buffer chains of the input
# ports beside their logic (flow/port_chains.tcl), gives the tie cells
# that abut another cell their room (flow/ties.tcl), and routes the moved
# cells' nets with laypnr's follow_edits, whose first call opens the
# session of the edits and whose -detailed call places, routes and
# extracts them. Shorter wires can lose hold, so hold is repaired to the
# ECO's margin and routed the same way. Loading, reports and the finish
# are flow/eco.tcl's. A routing violation left stops the stage.
source $::env(TSU_ROOT)/flow/eco.tcl
source $::env(TSU_ROOT)/flow/ties.tcl
source $::env(TSU_ROOT)/flow/port_chains.tcl

foreach name {ROUTE_ARGS HOLD_MARGIN CHAIN_DISTANCE} {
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
eco_report before_edits
remove_fillers
follow_edits
tsu_port_chains_home $::env(CHAIN_DISTANCE)
tsu_space_tie_cells
edits_route "port chains and tie cells"
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  edits_route "hold buffers"
}
eco_finish
eco_report after_edits
