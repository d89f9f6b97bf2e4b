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
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"} {
    eco_free_scan_enable
  }
  source $::env(RC_FILE)
  define_process_corner -ext_model_index 0 X
}

# Mode func holds scan_en at 0 by case analysis, so its nets carry no
# slew in this session and no repair sees the scan-enable tree, while
# sign-off checks slew on them. With SCAN_EN_FREE set, the ECO lifts the
# case analysis and cuts the paths from scan_en, whose timing belongs to
# mode shift: the tree's slew and capacitance are then repaired like any
# other net's, and no setup or hold repair works on scan_en.
proc eco_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  utl::report "eco: scan_en free of case analysis, its paths cut"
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
  utl::report "eco $when tie cells abutting [llength [lindex [eco_crowded_ties] 1]]"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $::env(REPORT_DIR) ${when}_setup.rpt]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $::env(REPORT_DIR) ${when}_hold.rpt]
  report_check_types -max_slew -max_capacitance -violators \
    > [file join $::env(REPORT_DIR) ${when}_limits.rpt]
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

# A tie cell (conb_1) that abuts some cells, o21ai_0 among them, breaks the
# kit's npc.2 rule, which the router does not check: run 026 kept one such
# pair at (189.19, 1757.96) um, and the repair adds tie cells of its own.
# After the repair, with the fillers out, tie cells get a site of padding
# on each side, and every tie cell that abuts another cell is placed again
# while all other cells are locked, so that only those tie cells move.
# Returns the tie cells that abutted. The padding is not set before the
# repair: on the route of run 026 every round of the repair was then taken
# back (run 027 record, trial g).
proc eco_crowded_ties {} {
  set block [ord::get_db_block]
  set ends   [dict create]
  set starts [dict create]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set ends   [$box yMin],[$box xMax] 1
    dict set starts [$box yMin],[$box xMin] 1
    if {[string match *__conb_1 [[$inst getMaster] getName]]} { lappend ties $inst }
  }
  set crowded {}
  foreach inst $ties {
    set box [$inst getBBox]
    if {[dict exists $ends [$box yMin],[$box xMin]] || [dict exists $starts [$box yMin],[$box xMax]]} {
      lappend crowded $inst
    }
  }
  return [list [llength $ties] $crowded]
}

proc eco_tie_padding {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match *__conb_1 [$master getName]]} { lappend masters [$master getName] }
    }
  }
  if {[llength $masters] == 0} {
    utl::error FLW 42 "No tie cell master (conb_1) in the libraries."
  }
  set_placement_padding -masters $masters -left 1 -right 1
}

proc eco_space_tie_cells {} {
  eco_tie_padding
  lassign [eco_crowded_ties] count crowded
  utl::report "eco: [llength $crowded] of $count tie cells abut another cell"
  if {[llength $crowded] == 0} { return {} }
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $crowded $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [eco_crowded_ties] count left
  utl::report "eco: [llength $left] tie cells still abut another cell"
  return $crowded
}

