# ----------------------------------------------------------------------------
# clock_delays.tcl         Trial: clock delay cells made faster on routed wires
# ----------------------------------------------------------------------------

# Procedures of a trial of run 027 (the run 027 record, trial f), not part
# of the flow: the delay cells ahead of late taps made faster on a routed
# database loaded as the ECO stage does (flow/eco.tcl). The make include of
# the tools holds the driver that routes the changed pins again
# (tools/trial_clock_delays.tcl).
source $::env(TSU_ROOT)/flow/eco.tcl
# ----------------------------------------------------------------------------
# Clock delay cells on the routed wires
# ----------------------------------------------------------------------------

# The tree step evens the taps out against the latest one with delay cells
# (flow/cts_balance.tcl), on placement estimates. Routed, the taps whose
# wires went round come later: in run 026 line 0's and line 1's taps
# reached their flops up to 4.11 ns at ss against the limit of 4.0 ns.
# Here each tap whose latest sink comes after TARGET ns (no OCV derate, as
# the own clock-tree check measures) has the delay cells ahead of it made
# faster, one step at a time and largest first, until it meets TARGET or
# none is left. Only the cell's master changes, in its place and never to
# a wider cell; the router then joins the moved pins again. Returns the number of cells changed.
proc eco_sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} $master]} {
      lappend pins {*}[eco_sinks_below [[$inst findITerm X] getNet]]
    } elseif {[string match *sdlclkp* $master]} {
      lappend pins {*}[eco_sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc eco_latest {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set arrival
  }]
}

# Order of two delay cells, the slower master first
proc eco_slower_first {a b} {
  set order {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
             sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1}
  set rank_a [lsearch -exact $order [[$a getMaster] getName]]
  set rank_b [lsearch -exact $order [[$b getMaster] getName]]
  if {$rank_a < 0} { set rank_a 99 }
  if {$rank_b < 0} { set rank_b 99 }
  expr {$rank_a - $rank_b}
}

proc eco_clock_delays {target} {
  set faster {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  unset_timing_derate
  set changed 0
  set late_taps 0
  set worst_before 0.0
  set worst_after 0.0
  foreach tap [$block getInsts] {
    if {![string match clock_tap_* [$tap getName]]} continue
    set pins [eco_sinks_below [[$tap findITerm X] getNet]]
    set latest [eco_latest $pins]
    set worst_before [expr {max($worst_before, $latest)}]
    if {$latest > $target} {
      incr late_taps
      # delay cells ahead of the tap, nearest first
      set chain {}
      set net [[$tap findITerm A] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clock_delay* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      set progress 1
      while {$latest > $target && $progress} {
        set progress 0
        # the slowest cell of the chain that has a faster step
        foreach inst [lsort -command eco_slower_first $chain] {
          set name [[$inst getMaster] getName]
          if {![dict exists $faster $name]} continue
          set master [$db findMaster [dict get $faster $name]]
          if {$master eq "NULL"} continue
          $inst swapMaster $master
          incr changed
          set progress 1
          break
        }
        set latest [eco_latest $pins]
      }
    }
    set worst_after [expr {max($worst_after, $latest)}]
  }
  utl::report [format "eco: clock delay cells made faster %d on %d late taps; latest tap sink %.3f ns before, %.3f after (target %.3f, no derate)" \
    $changed $late_taps $worst_before $worst_after $target]
  # derates and clocks as the constraints give them
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  return $changed
}

