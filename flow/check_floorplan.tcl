# ----------------------------------------------------------------------------
# check_floorplan.tcl      Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $srams/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $srams/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr misses
  }
}

# Settings as the flow's configuration states them, or as given to the run.
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {TSU_GROWTH TSU_MIDDLE_MIRROR} {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [dict get $settings TSU_ASPECT]
verdict [expr {abs($die_width / $die_height - $aspect) <= 0.01 * $aspect}] \
  [format "outline %.1f x %.1f um, aspect %.3f against %s" $die_width $die_height \
    [expr {$die_width / $die_height}] $aspect]
verdict [expr {$die_width * $die_height <= [dict get $settings TSU_MAX_AREA_UM2]}] \
  [format "outline %.3f mm2, at most %.1f mm2" [expr {$die_width * $die_height / 1e6}] \
    [expr {[dict get $settings TSU_MAX_AREA_UM2] / 1e6}]]

# The plan counts the synthesized cells with their scan flops against the
# core outside the macros, grown by TSU_GROWTH. The cell area is read from
# the synthesized netlist, because the placement repair removes, adds and
# resizes cells, and the placed figure moves off the plan by many points.
set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$inst getSourceType] eq "DIST" || [$master getType] ne "CORE"} continue
  set placed_area [expr {$placed_area + $area}]
}

# Every flop of the netlist counts at the size of its scan twin.
set db [ord::get_db]
set netlist_area 0.0
set unknown {}
set netlist ""
if {[info exists ::env(NETLIST_FILE)] && [file readable $::env(NETLIST_FILE)]} {
  set netlist $::env(NETLIST_FILE)
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\S} $line -> cell]} continue
    if {![info exists cell_area($cell)]} {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        lappend unknown $cell
        set cell_area($cell) 0.0
        continue
      }
      if {[regexp {^sky130_fd_sc_hd__df([rxs])tp_(\d+)$} $cell -> kind size]} {
        set master [$db findMaster sky130_fd_sc_hd__sdf${kind}tp_$size]
      }
      set cell_area($cell) [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set netlist_area [expr {$netlist_area + $cell_area($cell)}]
  }
  close $channel
}
verdict [expr {$netlist ne "" && $netlist_area > 0 && [llength $unknown] == 0}] \
  [format "synthesized netlist read, %.0f um2 of cells with scan flops %s" $netlist_area \
    [lsort -unique $unknown]]

set target  [dict get $settings TSU_UTILIZATION]
set growth  [dict get $settings TSU_GROWTH]
set aspect  [dict get $settings TSU_ASPECT]
set limit   [dict get $settings TSU_MAX_AREA_UM2]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]

# The floorplan holds a growth that would take the die past the area limit
# at the limit, in steps of 0.001, so the plan is made at the growth held
set margin_x [expr {[microns [$core xMin]] - [microns [$die xMin]]}]
set margin_y [expr {[microns [$core yMin]] - [microns [$die yMin]]}]
while 1 {
  set core_area [expr {($macro_area + $netlist_area / $target) * $growth}]
  set die_area  [expr {(sqrt($core_area * $aspect) + 2 * $margin_x) * (sqrt($core_area / $aspect) + 2 * $margin_y)}]
  if {$die_area <= $limit || $growth <= 1.0} break
  set growth [expr {$growth - 0.001}]
}
set planned [expr {$netlist_area / (($macro_area + $netlist_area / $target) * $growth - $macro_area)}]
set utilization [expr {$netlist_area / $free_area}]
verdict [expr {$netlist_area > 0 && abs($utilization - $planned) <= 0.01}] \
  [format "utilization %.3f of the synthesized cells against %.3f for %s grown by %.3f\
    (recorded %s, %.3f placed)" $utilization $planned $target $growth \
    [dict get $settings TSU_GROWTH] [expr {$placed_area / $free_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set banks {}
set tables {}
foreach inst $macros {
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp {^gen_line\\?\[(\d+)\\?\]\.u_coef_table\.u_sram\.u_macro$} [$inst getName] -> line]} {
    dict set tables $line $inst
  }
}
verdict [expr {[dict size $banks] == 12 && [dict size $tables] >= 1}] \
  "[dict size $banks] banks and [dict size $tables] tables found by name"

# Rows 1 and 3 mirrored about x, rows 2 and 4 unmirrored, column 2 mirrored
# about y if TSU_MIDDLE_MIRROR is 1, and no quarter turn anywhere.
if {[dict get $settings TSU_MIDDLE_MIRROR]} {
  set expected {MX R180 MX R0 MY R0 MX R180 MX R0 MY R0}
} else {
  set expected {MX MX MX R0 R0 R0 MX MX MX R0 R0 R0}
}
set wrong {}
dict for {bank inst} $banks {
  if {[$inst getOrient] ne [lindex $expected $bank]} {
    lappend wrong "$bank:[$inst getOrient]"
  }
}
verdict [expr {[llength $wrong] == 0}] "bank orientations by row and column $wrong"
set wrong {}
dict for {line inst} $tables {
  if {[$inst getOrient] ne [lindex {R0 MX} $line]} {
    lappend wrong "$line:[$inst getOrient]"
  }
}
verdict [expr {[llength $wrong] == 0}] "table orientations, T0 R0 and T1 MX $wrong"

# Bank B in row B / 3 and column B mod 3: one x per column, one y per row,
# both rising, with column gaps of at least 30 um.
set column_x {}
set row_y {}
set pattern_ok 1
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set column [expr {$bank % 3}]
  set row [expr {$bank / 3}]
  if {[dict exists $column_x $column] && [dict get $column_x $column] != [$box xMin]} {
    set pattern_ok 0
  }
  if {[dict exists $row_y $row] && [dict get $row_y $row] != [$box yMin]} {
    set pattern_ok 0
  }
  dict set column_x $column [$box xMin]
  dict set row_y $row [$box yMin]
}
set bank_width [[[dict get $banks 0] getMaster] getWidth]
for {set index 1} {$index < 4 && $pattern_ok} {incr index} {
  if {$index < 3 && [dict get $column_x $index] - [dict get $column_x [expr {$index - 1}]] \
      < $bank_width + 30 * $dbu} {
    set pattern_ok 0
  }
  if {[dict get $row_y $index] <= [dict get $row_y [expr {$index - 1}]]} {
    set pattern_ok 0
  }
}
verdict $pattern_ok "bank grid of 3 columns and 4 rows in index order, gaps of 30 um or more"

set east_edge [expr {[dict get $column_x 2] + $bank_width}]
set tables_ok [expr {[dict size $tables] > 0}]
dict for {line inst} $tables {
  if {[[$inst getBBox] xMin] <= $east_edge} {
    set tables_ok 0
  }
}
if {[dict size $tables] == 2} {
  set tables_ok [expr {$tables_ok && \
    [[[dict get $tables 0] getBBox] yMax] < [[[dict get $tables 1] getBBox] yMin]}]
}
verdict $tables_ok "tables in the east column, T0 south of T1"

# Macros sit flush with the core edge or at least 14 um inside it, so that
# no row between them and the edge goes without taps. Their top edges sit
# 1.5 um above a multiple of 6.9 um.
set edge_ok 1
set top_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ($gap > 0 && $gap < 14 * $dbu)} {
      set edge_ok 0
    }
  }
  set offset [expr {fmod([microns [$box yMax]] - 1.5, 6.9)}]
  if {min($offset, 6.9 - $offset) > 0.05} {
    set top_ok 0
  }
}
verdict $edge_ok "macros flush with the core edge or 14 um inside it"
verdict $top_ok "macro top edges 1.5 um above a multiple of 6.9 um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x && \
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within the macro halos ($intruders found)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  list $side $x $y
}

set wrong {}
set lane_low {}
set lane_high {}
set stream_low {}
set stream_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_side $bterm] side x y
  if {[regexp {^(rx_clk|lane)(\d)} $name -> - lane]} {
    set want west
    dict lappend lane_low $lane $y
  } elseif {[regexp {^fp_\w+\[(\d+)\]$} $name -> bit]} {
    set want east
    set line [expr {[string match fp_data* $name] ? $bit / 256 : $bit}]
    dict lappend stream_low $line $y
  } else {
    set want north
  }
  if {$side ne $want} {
    lappend wrong "$name:$side"
  }
}
verdict [expr {[llength $wrong] == 0}] \
  "lanes west, streams east, clock, resets, register port and scan north [lrange $wrong 0 5]"

set order_ok 1
foreach {table count} [list $lane_low 4 $stream_low 2] {
  for {set index 1} {$index < $count} {incr index} {
    if {![dict exists $table $index]} continue
    if {[tcl::mathfunc::min {*}[dict get $table $index]] <= \
        [tcl::mathfunc::max {*}[dict get $table [expr {$index - 1}]]]} {
      set order_ok 0
    }
  }
}
verdict $order_ok "lane 0 to lane 3 and line 0 to line 1 from south to north"

if {[dict size $tables] == 2} {
  set hub_low  [[[dict get $tables 0] getBBox] yMax]
  set hub_high [[[dict get $tables 1] getBBox] yMin]
  set stream_y [concat {*}[dict values $stream_low]]
  verdict [expr {[tcl::mathfunc::min {*}$stream_y] >= $hub_low && \
                 [tcl::mathfunc::max {*}$stream_y] <= $hub_high}] "stream pins between T0 and T1"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The root of a clock pin is the first cell behind it that is not a buffer,
# an inverter or a clock gate.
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
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
}

# Repair may put buffers and inverter pairs into the chain nets, and the
# chains are followed through them.
proc follow {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
    return NULL
  }
  foreach pin {X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

# The next element of a chain on a net: a scan input or a lockup latch.
proc chain_next {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$pin getMTerm] getName]
    if {[string match *__sdf* $master] && $mterm eq "SCD"} {
      return [list flop $inst]
    }
    if {[string match *__dlxtn* $master] && $mterm eq "D"} {
      return [list latch $inst]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set output [follow [$pin getInst]]
    if {$output ne "NULL"} {
      set found [chain_next $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set output [follow [$pin getInst]]
    if {$output ne "NULL" && [reaches_port $output $port]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__sdf[rxs]tp_\d+$} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
set lockup_misses 0
set end_misses 0
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$port getNet]
  set length 0
  set previous_root ""
  set latch_root ""
  set last ""
  while {1} {
    lassign [chain_next $net] kind inst
    if {$kind eq ""} break
    if {$kind eq "latch"} {
      set latch_root [clock_root [$inst findITerm GATE_N]]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$previous_root ne "" && $root ne $previous_root && $latch_root ne $previous_root} {
      incr lockup_misses
    }
    set previous_root $root
    set latch_root ""
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} break
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend broken $chain
  } elseif {[regexp {(sync|stage)_meta} [$last getName]]} {
    incr end_misses
  }
  lappend lengths $length
  incr chained $length
}

verdict [expr {[llength $broken] == 0}] "16 chains from scan_in to scan_out $broken"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest flops"
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
verdict [expr {$lockup_misses == 0}] "a lockup latch at every change of clock root ($lockup_misses missing)"
verdict [expr {$end_misses == 0}] "no chain ends on a synchronizer's first stage ($end_misses do)"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && \
               [dict get $settings MAX_ROUTING_LAYER] eq "met4"}] \
  "signal routing met1 to met4 ([dict get $settings MIN_ROUTING_LAYER] to\
   [dict get $settings MAX_ROUTING_LAYER])"

puts "$misses misses"
exit [expr {$misses > 0}]
