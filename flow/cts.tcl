# ----------------------------------------------------------------------------
# cts.tcl                  Trunk, spines and taps of core_clk
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_bank\\?\[\d+\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend columns [microns [$box xMin]]
  lappend rows [microns [$box yMin]]
  set bank_width  [microns [$box getDX]]
  set bank_height [microns [$box getDY]]
}
set columns [lsort -real -unique $columns]
set rows    [lsort -real -unique $rows]
set core    [$block getCoreArea]

set west_x [expr {([microns [$core xMin]] + [lindex $columns 0]) / 2}]
set gap1_x [expr {([lindex $columns 0] + $bank_width + [lindex $columns 1]) / 2}]
set gap2_x [expr {([lindex $columns 1] + $bank_width + [lindex $columns 2]) / 2}]
set east_x [expr {([lindex $columns 2] + $bank_width + [microns [$core xMax]]) / 2}]
set channel_y [list [expr {([microns [$core yMin]] + [lindex $rows 0]) / 2}]]
for {set row 0} {$row < 3} {incr row} {
  lappend channel_y [expr {([lindex $rows $row] + $bank_height + [lindex $rows $row+1]) / 2}]
}
lappend channel_y [expr {([lindex $rows 3] + $bank_height + [microns [$core yMax]]) / 2}]
lassign $channel_y - a_y b_y c_y north_y

# ----------------------------------------------------------------------------
# Root and clock gates
# ----------------------------------------------------------------------------
set root [$block findInst u_core_clk_mux.u_mux]
set root_net [[$root findITerm X] getNet]
$root setLocation [expr {round($gap2_x * $dbu)}] [expr {round($north_y * $dbu)}]
$root setPlacementStatus PLACED

# A clock gate is copied, at its largest size, for every 8 of its flops
# within a 50 um square, and each copy drives its group straight. With 16
# flops a copy, the copies in the delay accumulators drove up to 184 um of
# wire, and 805 clock pins missed the slew limit at tt (run 025). The
# copies become sinks of the taps, so the tree is balanced through them. A
# gate that drove flops all over the die would need a tree of its own,
# which the tree builder does not balance against the taps.
set group_size 8
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set square [expr {50 * $dbu}]
set gate_copies 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
  set groups {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] - x y
    dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $load
  }
  $gate swapMaster $gate_master
  set first 1
  dict for {place loads} $groups {
    for {set start 0} {$start < [llength $loads]} {incr start $group_size} {
      if {$first} {
        lassign [[lindex $loads 0] getAvgXY] - x y
        $gate setLocation $x $y
        set first 0
        continue
      }
      set group [lrange $loads $start [expr {$start + $group_size - 1}]]
      set name "[$gate getName]_copy$gate_copies"
      set copy [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      lassign [[lindex $group 0] getAvgXY] - x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      incr gate_copies
    }
  }
}

# A sink weighs as many flops as it clocks: one, or a clock gate's group.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  set weight 1
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  }
  lappend sinks [list [microns $x] [microns $y] $iterm $weight]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and spines
# ----------------------------------------------------------------------------
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# The trunk runs down the gap between columns 2 and 3 to channel B, with
# double width and spacing. The root mux is sized up to drive it without
# a buffer of its own.
create_ndr -name clock_trunk -width *2 -spacing *2
$root swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
set trunk_c [clock_buffer clock_trunk_c $trunk_master $gap2_x $c_y $root_net]
foreach net [list $root_net $trunk_c] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The sinks are split in halves of equal weight across the longer side of
# their spread until every group weighs at most 150 flops and spans at
# most 200 um. Each tap then drives one level of leaf buffers, and every
# leaf tree has about the same delay.
set group_limit 150
set span_limit  200.0
proc split_sinks {sinks limit span} {
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($total <= $limit && max($width, $height) <= $span) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set middle 0
  set weight 0
  while {$middle < [llength $sorted] - 1 && 2 * $weight < $total} {
    incr weight [lindex $sorted $middle 3]
    incr middle
  }
  concat [split_sinks [lrange $sorted 0 $middle-1] $limit $span] \
    [split_sinks [lrange $sorted $middle end] $limit $span]
}

# Groups never span a bank row: each sink first joins the region of the
# channel nearest to it, west strip, bank columns or east column apart.
# Clock gates form groups of their own, so that a tap drives either leaf
# buffers or, straight and without a tree, its clock gates, which then
# stand in for the leaf buffers.
set regions {}
foreach sink $sinks {
  lassign $sink x y iterm weight
  set side [expr {$x < [lindex $columns 0] ? "west" : \
    ($x > [lindex $columns 2] + $bank_width ? "east" : "middle")}]
  set nearest 0
  foreach channel {1 2 3 4} {
    if {abs([lindex $channel_y $channel] - $y) < abs([lindex $channel_y $nearest] - $y)} {
      set nearest $channel
    }
  }
  dict lappend regions "$side $nearest [expr {$weight > 1}]" $sink
}
set groups {}
dict for {region members} $regions {
  lappend groups {*}[split_sinks $members $group_limit $span_limit]
}

# Each vertical region has spine drivers for the taps around channel A
# and below, around channel B, and around channel C and above, one driver
# for every four taps, each in its band's channel. Trunk drivers in the
# same channel at the trunk's gap feed six spine drivers each, so only
# the trunk and the trunk drivers' nets cross a bank row, in gap 2. Only
# the trunk itself has the wide rule, as the channels have no tracks to
# spare for a dozen wide branches.
set spine_x [dict create west $west_x gap1 $gap1_x gap2 $gap2_x east $east_x]
set fed {}
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
  set band [expr {$y < ($a_y + $b_y) / 2 ? "low" : ($y > ($b_y + $c_y) / 2 ? "high" : "middle")}]
  set spine [lindex [lsort -real -index 1 [lmap {name position} $spine_x {
    list $name [expr {abs($position - $x)}]
  }]] 0 0]
  dict lappend fed $spine [list $band $x $y $group]
}

set taps {}
set gate_taps {}
set spine_count 0
set trunk_count 0
set band_y [dict create low $a_y middle $b_y high $c_y]
dict for {spine members} $fed {
  foreach band {low middle high} {
    set banded [lmap member $members {
      if {[lindex $member 0] ne $band} continue
      lrange $member 1 end
    }]
    set chunks {}
    for {set start 0} {$start < [llength $banded]} {incr start 4} {
      lappend chunks [lrange $banded $start [expr {$start + 3}]]
    }
    set y [dict get $band_y $band]
    set fed_here 0
    foreach chunk $chunks {
      if {$fed_here % 6 == 0} {
        set trunk_driver [clock_buffer clock_trunk_$trunk_count $trunk_master $gap2_x $y $trunk_c]
        incr trunk_count
      }
      set driver [clock_buffer clock_spine_${spine}_$spine_count $trunk_master \
        [dict get $spine_x $spine] $y $trunk_driver]
      incr spine_count
      incr fed_here
      foreach member $chunk {
        lassign $member x y2 group
        set tap [clock_buffer clock_tap_[llength $taps] $trunk_master $x $y2 $driver]
        foreach sink $group {
          [lindex $sink 2] connect $tap
        }
        lappend taps $tap
        if {[lindex $group 0 3] > 1} {
          lappend gate_taps $tap
        }
      }
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The lane clocks get ordinary trees from their own muxes.
set lane_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[\d\\?\]\.u_rx_clk_mux\.u_mux$} [$inst getName]]} {
    lappend lane_nets [[$inst findITerm X] getNet]
  }
}

set tree_nets [lmap net [concat $taps $lane_nets] {
  if {$net in $gate_taps} continue
  $net getName
}]
utl::report "core_clk: [llength $sinks] sinks on [llength $taps] taps, $spine_count spine\
  and $trunk_count trunk drivers, $gate_copies clock gate copies; [llength $lane_nets] lane clocks"

# The stock step builds the trees with these arguments right after this
# hook. The leaf trees are built for skew alone, and the timing repair
# after the tree works on the data paths.
# Leaf clusters are held to 16 sinks within 60 um, since a tap that
# drove its flops straight over 370 um of wire missed the clock-pin slew
# limit at tt (run 025).
set ::env(CTS_ARGS) [list \
  -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -max_skew 0.3 -no_timing]
