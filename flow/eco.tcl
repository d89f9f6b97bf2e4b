# ----------------------------------------------------------------------------
# eco.tcl                  ECO stage on the routed database: load and report
# ----------------------------------------------------------------------------

# The detailed route closes, but its extracted wires leave slew and
# capacitance misses, a few setup and hold ends and antennas that the
# guides did not show. The ECO stage takes the routed database with its
# fillers, times it on its own extracted parasitics at both corners,
# repairs it, routes the changed nets again, puts the fillers back and
# writes the database that the finish reads. This file holds the steps in
# OpenROAD's commands: loading, the figures before and after, and the
# finish. The repair itself is the router's own routed-design repair,
# called by the make include of the tools, which sources this file first.
#
# A first version repaired in one round with repair_design and
# repair_timing and routed the 1,036 changed nets again with
# detailed_route. On the layout of run 025 that route did not converge
# east of line 1's table (about 3,100 violations after 16 passes), so the
# repair has to be judged and taken back round by round, which the
# routed-design repair does.

foreach name {DATABASE_IN DATABASE_OUT SDC_FILE SLOW_LIBS FAST_LIBS RC_FILE RCX_RULES
              CUT_LEF FILL_CELLS REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}

source $::env(TSU_ROOT)/flow/extraction.tcl

proc eco_load {} {
  file mkdir $::env(REPORT_DIR)
  define_corners slow fast
  foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
  }
  read_db $::env(DATABASE_IN)
  tsu_cut_resistance $::env(CUT_LEF)
  # Named, so that a second mode can be added beside it (mode shift in the
  # edit stage); the corners above are its scenes
  read_sdc -mode func $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(RC_FILE)
  define_process_corner -ext_model_index 0 X
}

# Parasitics of the routed wires, written out and read back so that the
# timing sees them
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(REPORT_DIR) $name.spef]
  write_spef $spef
  read_spef $spef
}

# Worst slacks, totals, limit misses and antennas, one line each, and the
# worst paths, for the record
proc eco_report {when} {
  eco_extract $when
  foreach {kind flag} {setup -max hold -min} {
    utl::report [format "eco %s %s worst %.3f tns %.3f" $when $kind \
      [worst_slack $flag] [total_negative_slack $flag]]
  }
  utl::report [format "eco %s slew %d capacitance %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set antennas [check_antennas -report_file [file join $::env(REPORT_DIR) ${when}_antennas.log]]
  utl::report "eco $when antenna nets $antennas"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $::env(REPORT_DIR) ${when}_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $::env(REPORT_DIR) ${when}_hold.rpt]
  report_check_types -max_slew -max_capacitance -violators \
    > [file join $::env(REPORT_DIR) ${when}_limits.rpt]
}

# Mode shift beside mode func, at both corners, on the same parasitics.
# Its scenes are made before the first extraction, so that the parasitics
# reach them, and its constraints are read after it, with the clock tree
# built, so that the scan ports' delays are taken against the propagated
# clock as the sign-off's timing of mode shift takes them. A repair then
# sees both modes, so hold mended in mode shift cannot cost mode func its
# setup on the same pins.
proc eco_shift_scenes {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  set_mode func
}

proc eco_shift_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc -mode shift $sdc
  set_mode func
}

# Worst slacks of each scene of both modes, one line each
proc eco_report_modes {when} {
  foreach scene {slow fast shift_slow shift_fast} {
    utl::report [format "eco %s scene %s setup worst %.3f hold worst %.3f" $when $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Fillers back, supplies joined, the route checked, the database written
proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed -verbose]} {
    utl::warn FLW 32 "The ECO leaves open nets (listed above)."
  }
  write_db $::env(DATABASE_OUT)
}
