# ----------------------------------------------------------------------------
# port_chains.tcl          Input port chains placed beside their logic
# ----------------------------------------------------------------------------

# The stock flow puts a buffer on each input port before global placement,
# outside every fence, and the lane fences fill the west strip beside the
# lane pins, so the placer put many input buffers far from both their port
# and their register (run 028: 127 of the 211 loads of input ports over
# 100 um from their port). The repairs then hung more buffers on those
# detours: on the layout of run 028, lane1_data[2] reached its register,
# 36 um from the port, through eleven buffers spread over the south-west
# of the die, and sign-off read -0.124 ns. Fencing the buffers at
# placement left the route unclosed (run 028 record, C1), so the ECO's
# result is mended instead: each input port whose first logic lies within
# a given distance of the port, and whose chain of buffers has a buffer
# farther than that from both, gets its whole chain placed between the
# port and that logic, with every other cell locked. The edit stage of
# the make include of the tools routes the moved cells' nets again and
# repairs hold, which the shorter wires can lose.

# Buffers between a net and its first logic (chain), and that logic
# (leaves). The router's antenna cure hangs diodes and dummy loads
# (antload*) on long nets, up to 1,500 um from the port on the layout of
# run 028 (lane2_data[22], whose port then drove 0.81 pF); they count as
# part of the chain and move with it, which also shortens the wire that
# they were put on for.
proc tsu_port_chain {net chain_var leaves_var} {
  upvar $chain_var chain $leaves_var leaves
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *diode* $master] || [string match antload* [$inst getName]]} {
      lappend chain $inst
      continue
    }
    if {[regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} $master]} {
      lappend chain $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          if {[$out getNet] ne "NULL"} {
            tsu_port_chain [$out getNet] chain leaves
          }
          break
        }
      }
    } else {
      lappend leaves $inst
    }
  }
}

# Places the stray chains of the input ports; far in um. Returns the
# buffers that moved.
proc tsu_port_chains_home {far} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set far [expr {$far * $dbu}]
  set moved {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {$name eq "scan_en" || [string match scan_in* $name] || [string match *clk* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set chain {}
    set leaves {}
    tsu_port_chain $net chain leaves
    if {[llength $chain] == 0 || [llength $leaves] == 0} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set sx 0
    set sy 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $leaves]}]
    set cy [expr {$sy / [llength $leaves]}]
    if {abs($cx - $px) + abs($cy - $py) > $far} continue
    set strays 0
    foreach inst $chain {
      lassign [$inst getLocation] x y
      if {abs($x - $px) + abs($y - $py) > $far && abs($x - $cx) + abs($y - $cy) > $far} {
        incr strays
      }
    }
    if {$strays == 0} continue
    incr ports
    foreach inst $chain {
      if {[$inst isFixed]} continue
      $inst setLocation [expr {($px + $cx) / 2}] [expr {($py + $cy) / 2}]
      lappend moved $inst
    }
  }
  utl::report "port chains: $ports input ports with a buffer over [expr {$far / $dbu}] um from port and logic, [llength $moved] buffers placed beside them"
  if {[llength $moved] == 0} { return {} }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $moved
}
