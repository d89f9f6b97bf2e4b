# ----------------------------------------------------------------------------
# scan_stitch.tcl          Sixteen scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set chain_count 16

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

# The stock step skips this placement when every pin is fixed, and the
# chains need places to be ordered by.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------

# A flop's root is the clock mux that its clock comes from, through clock
# gates and buffers.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdf[rxs]tp_\d+$} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set root [clock_root $clock]
  lassign [$inst getLocation] x y
  lappend flops [list $root $x $y $inst [$clock getNet]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Within each root the flops run in bands of 40 um, west to east in even
# bands and back in odd ones. Roots follow one another, so a chain changes
# root only where one root's flops end.
set band [expr {40 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign $flop root x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $root $row $along {*}$flop]
}
set ordered [lmap entry [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
  lrange $entry 3 end
}]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Every chain ends on a flop with an asynchronous reset or set, so that its
# scan output is known once reset is asserted in functional mode. Many
# stretches of the order hold no such flop, so the ends are chosen first:
# for each chain, the free one nearest to where its stretch ends, counting a
# change of root as 200 um. Synchronizer flops never end a chain, because a
# first stage may go metastable.
set total [llength $ordered]
set length [expr {double($total - $chain_count) / $chain_count}]
set candidates [lmap flop $ordered {
  set inst [lindex $flop 3]
  if {![regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]} continue
  if {[regexp {(sync|stage)_(meta|q)} [$inst getName]]} continue
  set flop
}]

set ends {}
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $ordered [expr {int(($chain + 1) * $length) - 1}]] root x y
  set best ""
  set best_cost 0
  foreach flop $candidates {
    lassign $flop other_root other_x other_y inst
    if {[dict exists $taken $inst]} continue
    set cost [expr {abs($other_x - $x) + abs($other_y - $y) \
      + ($other_root ne $root ? 200 * $dbu : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $flop
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no flop with a reset is left to end scan chain $chain"
  }
  dict set taken [lindex $best 3] 1
  lappend ends $best
}
set ordered [lmap flop $ordered {
  if {[dict exists $taken [lindex $flop 3]]} continue
  set flop
}]

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage may feed nothing but its second stage, so in
# the chain each first stage is followed by its own second stage, whose scan
# input then takes the same output as its data input.
set first_of {}
foreach flop $ordered {
  set name [[lindex $flop 3] getName]
  if {[regexp {^(.*(?:sync|stage))_meta(.*)$} $name -> head tail]} {
    dict set first_of "${head}_q$tail" $name
  }
}
set second_of {}
foreach flop $ordered {
  set name [[lindex $flop 3] getName]
  if {[dict exists $first_of $name]} {
    dict set second_of [dict get $first_of $name] $flop
  }
}
set units {}
foreach flop $ordered {
  set name [[lindex $flop 3] getName]
  if {[dict exists $first_of $name] && [dict exists $second_of [dict get $first_of $name]]} continue
  if {[dict exists $second_of $name]} {
    lappend units [list $flop [dict get $second_of $name]]
  } else {
    lappend units [list $flop]
  }
}

# ----------------------------------------------------------------------------
# Cut into balanced chains
# ----------------------------------------------------------------------------

# A pair never straddles a cut: where one would, the next single flop in
# the order fills the chain and the pair opens the next one.
set base  [expr {[llength $ordered] / $chain_count}]
set extra [expr {[llength $ordered] % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length && [llength $units] > 0} {
    set unit [lindex $units 0]
    if {[llength $members] + [llength $unit] <= $length} {
      lappend members {*}$unit
      set units [lrange $units 1 end]
      continue
    }
    set single -1
    for {set index 1} {$index < [llength $units]} {incr index} {
      if {[llength [lindex $units $index]] == 1} {
        set single $index
        break
      }
    }
    if {$single < 0} {
      utl::error FLW 31 "no single flop is left to fill scan chain $chain"
    }
    lappend members {*}[lindex $units $single]
    set units [lreplace $units $single $single]
  }
  lappend members [lindex $ends $chain]
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set latch_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  set previous ""
  foreach flop [lindex $chains $chain] {
    lassign $flop root x y inst clock_net
    if {$previous ne "" && [lindex $previous 0] ne $root} {
      # A lockup latch, open while the launching clock is low, holds the
      # bit for half a cycle where the chain crosses to another root.
      lassign $previous - previous_x previous_y - previous_clock
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$latch_count"]
      $latch setLocation $previous_x $previous_y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect $previous_clock
      set source [odb::dbNet_create $block "scan_lockup_$chain\_$latch_count\_net"]
      [$latch findITerm Q] connect $source
      incr latch_count
    }
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set source [$output getNet]
    set previous $flop
  }

  # The scan output is tied low in the RTL. Its port leaves the tie and
  # takes the last flop's output instead.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach pin [$tied getITerms] {
      set tie [$pin getInst]
      if {[$pin isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
  }
}

utl::report "Stitched $total scan flops into $chain_count chains of [expr {$base + 1}] to\
  [expr {$base + 1 + ($extra > 0)}] with $latch_count lockup latches"
