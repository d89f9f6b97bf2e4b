# ----------------------------------------------------------------------------
# clock_rebalance.tcl      Tap delays of core_clk evened out on the routed wires
# ----------------------------------------------------------------------------

# The tree's balancing (flow/cts_balance.tcl) puts delay cells ahead of the
# early taps of core_clk, sized on placement estimates. On the routed and
# extracted wires the taps' arrivals spread again: in the layout with the
# spine drivers in their bands' channels the taps' outputs arrived between
# 3.18 and 4.15 ns at ss, and some of the latest taps had a 0.95 ns delay
# cell ahead of them. This procedure steps the delay cells of the
# clkdlybuf4s family ahead of each tap, which share one footprint, one
# size faster where the tap is late and one size slower where it is
# early, against a target arrival at the taps' outputs. A tap whose delay
# cells are all at the end of the family, or of another kind, is left.
# The caller routes the changed nets again and extracts before the next
# round.
#
# No stage of the flow sources this file. It was tried on the layout of
# run 033, after the ECO and before it, and cost setup both times (run 033
# record, section 3); it is kept for that record.

set ::tsu_delay_family {
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The delay cells of the family ahead of a tap, nearest the tap first
proc tsu_tap_delay_cells {tap} {
  set cells {}
  set current $tap
  while {1} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]} break
    if {[[$driver getMaster] getName] in $::tsu_delay_family} {
      lappend cells $driver
    }
    set current $driver
  }
  return $cells
}

# Arrival of each tap's output at the slow corner, as {arrival inst}
proc tsu_tap_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_tap_* $name]} continue
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    if {$arrival eq ""} continue
    lappend arrivals [list $arrival $inst]
  }
  return $arrivals
}

# One round: returns the number of cells stepped. Taps later than
# target + band step one cell faster, taps earlier than target - band one
# cell slower.
proc tsu_clock_rebalance_round {target band} {
  set db [ord::get_db]
  set family $::tsu_delay_family
  set faster 0
  set slower 0
  set arrivals [tsu_tap_arrivals]
  if {$target <= 0} {
    # the median of the taps' arrivals
    set sorted [lsort -real [lmap item $arrivals {lindex $item 0}]]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  foreach item $arrivals {
    lassign $item arrival tap
    if {$arrival > $target + $band} {
      # the slowest cell of the family ahead of the tap, one size down
      set best NULL
      set best_index 0
      foreach cell [tsu_tap_delay_cells $tap] {
        set index [lsearch $family [[$cell getMaster] getName]]
        if {$index > $best_index} {
          set best $cell
          set best_index $index
        }
      }
      if {$best ne "NULL"} {
        $best swapMaster [$db findMaster [lindex $family [expr {$best_index - 1}]]]
        incr faster
      }
    } elseif {$arrival < $target - $band} {
      # the fastest cell of the family ahead of the tap, one size up
      set best NULL
      set best_index [llength $family]
      foreach cell [tsu_tap_delay_cells $tap] {
        set index [lsearch $family [[$cell getMaster] getName]]
        if {$index < $best_index} {
          set best $cell
          set best_index $index
        }
      }
      if {$best ne "NULL" && $best_index < [llength $family] - 1} {
        $best swapMaster [$db findMaster [lindex $family [expr {$best_index + 1}]]]
        incr slower
      }
    }
  }
  utl::report "clock rebalance: $faster delay cells one size faster, $slower one size slower\
    (target [format %.3f $target] ns, band [format %.3f $band] ns)"
  return [expr {$faster + $slower}]
}

# Spread of the taps' output arrivals, one line
proc tsu_tap_spread {when} {
  set values [lmap item [tsu_tap_arrivals] {lindex $item 0}]
  set values [lsort -real $values]
  utl::report [format "clock rebalance %s: %d taps from %.3f to %.3f ns, median %.3f ns" \
    $when [llength $values] [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {[llength $values] / 2}]]]
}
