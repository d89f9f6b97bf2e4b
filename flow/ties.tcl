# ----------------------------------------------------------------------------
# ties.tcl                 Room beside the tie cells after the ECO
# ----------------------------------------------------------------------------

# A tie cell (conb_1) that abuts some cells, o21ai_0 among them, breaks the
# kit's npc.2 rule, which the router does not check. The placement keeps
# the tie cells apart (flow/padding.tcl), but the routed-design repair of
# the ECO stage legalizes without that padding, and with the padding set
# before it every round of the repair was taken back (run 027 record,
# trial g, and run 028 record). So the tie cells get their room after the
# ECO: with the fillers out and every other cell locked, each tie cell
# that abuts another cell is legalized again with a site of padding on
# each side. The stage's driver in the make include of the tools routes
# their nets again.

# The number of tie cells, and those that abut a cell other than a filler
proc tsu_crowded_ties {} {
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

# Legalizes the crowded tie cells again, all other cells locked; returns
# the tie cells that moved. Fails if one still abuts a cell.
proc tsu_space_tie_cells {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  lassign [tsu_crowded_ties] count crowded
  utl::report "ties: [llength $crowded] of $count tie cells abut another cell"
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
  lassign [tsu_crowded_ties] count left
  utl::report "ties: [llength $left] tie cells still abut another cell"
  if {[llength $left] > 0} {
    utl::error FLW 43 "[llength $left] tie cells still abut another cell after the tie step."
  }
  return $crowded
}
