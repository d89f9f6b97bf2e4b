# ----------------------------------------------------------------------------
# eco.tcl                  Repair of the routed database by laypnr
# ----------------------------------------------------------------------------

# The ECO stage of the make include (target eco). flow/eco.tcl loads the
# routed database and reports before and after; laypnr's own
# repair_routed_timing repairs slew, capacitance, setup, hold and
# antennas on parasitics extracted with the kit's worst-case rules and cut
# resistances (flow/extraction.tcl), routes the changed nets again and
# extracts again after each round, and takes back a round that costs more
# than it gains, in design-rule violations, antennas or open nets
# included. Its margins come from flow/config.mk.
source $::env(TSU_ROOT)/flow/eco.tcl

foreach name {HOLD_MARGIN SETUP_MARGIN ROUNDS ROUTE_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}

# Markers that the route left (shorts at a crowded pin, for example) stop
# the extraction. The wires of their nets are taken out and routed again
# once, and a marker left after that stops the stage.
proc eco_route_markers {} {
  set report [file join $::env(REPORT_DIR) route_markers.rpt]
  detailed_route -check_only -output_drc $report
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach word $sources {
        if {[string match net:* $word]} {
          lappend names [string range $word 4 end]
        }
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  utl::report "eco: [llength $names] nets in the route's markers"
  if {[llength $names] == 0} {
    return
  }
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 46 "eco: net $name of a route marker is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::env(ROUTE_ARGS)
  set left [finish_route]
  utl::report "eco: $left markers after the markers' nets were routed again"
  if {$left > 0} {
    utl::error FLW 45 "eco: $left route markers are left"
  }
}

eco_load
eco_route_markers
eco_report before
remove_fillers
set_extraction_rules_file $::env(RCX_RULES)
repair_routed_timing -rounds $::env(ROUNDS) -more_rounds \
  -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::env(ROUTE_ARGS)
eco_finish
eco_report after
