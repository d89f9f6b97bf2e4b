# ----------------------------------------------------------------------------
# cts_balance.tcl          Tap delays evened out, then timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Sinks below each tap
# ----------------------------------------------------------------------------

# The tree builder balances each tap's own tree, not the taps against each
# other, so every tap is held against the latest one here.
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} $master]} {
      lappend pins {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif {[string match *sdlclkp* $master]} {
      lappend pins {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [list $inst [sinks_below [[$inst findITerm X] getNet]]]
  }
}

proc latest {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set arrival
  }]
}

# ----------------------------------------------------------------------------
# Delay cells ahead of early taps
# ----------------------------------------------------------------------------

# Each round puts the largest delay cell that fits ahead of every tap that
# ends at least 0.15 ns before the target, up to six cells a tap. The
# delays are those of these cells at ss on this kind of load.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
  sky130_fd_sc_hd__clkbuf_1        0.25
  sky130_fd_sc_hd__clkbuf_4        0.15
}
proc balance_taps {taps target cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set placed 0
    foreach tap $taps {
      lassign $tap inst pins
      set early [expr {$target - [latest $pins]}]
      foreach {cell delay} $cells {
        if {$early < $delay} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_delay -net_name clock_delay_net
        incr placed
        break
      }
    }
    incr added $placed
    if {$placed == 0} break
    estimate_parasitics -placement
  }
  return $added
}

set target [tcl::mathfunc::max {*}[lmap tap $taps {latest [lindex $tap 1]}]]
set delays [balance_taps $taps $target $delay_cells]
detailed_placement
estimate_parasitics -placement
utl::report [format "Taps held to %.3f ns with %d delay cells" $target $delays]

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair and legalizing move cells of the tree a little, so the early taps
# are evened out once more against the same target.
estimate_parasitics -placement
set again [balance_taps $taps $target $delay_cells]
detailed_placement
utl::report "$again more delay cells after the repair"
