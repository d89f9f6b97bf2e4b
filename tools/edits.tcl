# ----------------------------------------------------------------------------
# ties.tcl                 Tie-cell step after the ECO, driven by laypnr
# ----------------------------------------------------------------------------

# The stage ties of the make include (tools.mk): reads the ECO's database,
# gives the tie cells that abut another cell their room (flow/ties.tcl)
# and routes their nets again with laypnr's follow_edits, whose first call
# opens the session of the edits and whose -detailed call places, routes
# and extracts them. Loading, reports and the finish are flow/eco.tcl's.
source $::env(TSU_ROOT)/flow/eco.tcl
source $::env(TSU_ROOT)/flow/ties.tcl

foreach name {ROUTE_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ties: $name is not set"
    exit 1
  }
}

eco_load
eco_report before_ties
remove_fillers
follow_edits
set moved [tsu_space_tie_cells]
if {[llength $moved] > 0} {
  set result [follow_edits -detailed -route_args $::env(ROUTE_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  utl::report "ties: [llength $moved] tie cells placed again; $result"
  if {[dict get $result violations] > 0} {
    utl::error FLW 44 "The tie step left [dict get $result violations] routing violations."
  }
}
eco_finish
eco_report after_ties
