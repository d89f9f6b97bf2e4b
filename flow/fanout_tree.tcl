# ----------------------------------------------------------------------------
# fanout_tree.tcl          Buffer trees of the scan enable and the core reset
# ----------------------------------------------------------------------------

# Left to the repair, the scan enable (about 18,200 pins) became a chain up
# to 35 buffers deep, whose last nets reached 4.0 ns of slew at ss (run
# 024), and the core reset a chain of about 45 buffers (9.4 ns in run 023),
# which missed recovery into the far banks. Before the repair after global
# placement, this script takes each listed net's buffers and inverter
# pairs away and builds a tree of its own: the sinks are split in halves
# of equal count across the longer side of their spread until a group
# has at most TSU_TREE_FANOUT pins and spans at most TSU_TREE_SPAN um, and
# each group gets a buffer (buf_4) at its centre. The buffers are grouped
# the same way level by level, at most TSU_TREE_NODE_FANOUT a group and
# without the span limit, under buf_8, until at most TSU_TREE_NODE_FANOUT
# remain for the root. A buffer joins the fence that holds
# most of its loads, so that legalization leaves it beside them. The
# repair may resize the core reset's buffers afterwards; it does not see
# long chains.
#
# The scan enable is held by case analysis in both modes, so no path
# through its tree is timed, and the placed repair's area recovery took
# its buffers away as unneeded: in run 032, 1,539 tree buffers after this
# script became 816 after the placed repair and 611 after the clock tree,
# node buffers drove up to 337 pins over 2.9 mm of wire, and 7,640 of the
# 8,282 pins over the slew limit at ss were scan-enable pins at up to
# 4.3 ns. Its buffers and inverter are therefore marked to be left alone
# (dont_touch), which keeps the repairs off the nets between them too. In
# run 033 the node levels, grouped without a span, drove nets across the
# die, and 2,186 scan-enable pins and 258 of the tree's own pins missed the
# slew limit at ss. The scan enable's node levels are therefore held to
# TSU_TREE_NODE_SPAN, with repeaters where the buffers of a level lie
# further apart and on the way from the port. The core reset's tree is
# timed and keeps its node levels unbounded, with fewer levels.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set ::tsu_tree_fanout $::env(TSU_TREE_FANOUT)
set ::tsu_tree_node   $::env(TSU_TREE_NODE_FANOUT)
set ::tsu_tree_span   [expr {$::env(TSU_TREE_SPAN) * $dbu}]
set ::tsu_tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tsu_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Buffers and inverters on the way from a root, with the parity of the
# inverters passed; returns the sink pins as {iterm parity} and fills
# ::tsu_tree_cells with the cells that the tree replaces.
proc tree_sinks {net parity} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|inv)_\d+$} $master -> kind] && ![$inst isFixed]} {
      set out [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      set next [$out getNet]
      lappend ::tsu_tree_cells $inst
      if {$next ne "NULL"} {
        lappend sinks {*}[tree_sinks $next [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
      }
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

# Splits {x y object} items into groups of at most $limit items and, when
# $span is above 0, at most $span dbu across.
proc tree_split {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && max($width, $height) > $span}]
  if {([llength $items] <= $limit && !$wide) || [llength $items] < 2} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 $middle-1] $limit $span] \
                 [tree_split [lrange $sorted $middle end] $limit $span]]
}

# The fence that holds most of the instances of a list, or NULL
proc tree_group {insts} {
  array set count {}
  foreach inst $insts {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      incr count($group)
    }
  }
  set best NULL
  set most 0
  foreach {group number} [array get count] {
    if {2 * $number > [llength $insts] && $number > $most} {
      set best $group
      set most $number
    }
  }
  return $best
}

# Centre and larger side of the spread of {x y object} items
proc tree_centre {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 0]
    incr sy [lindex $item 1]
  }
  list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

proc tree_spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# The point $step dbu from x y on the way to tx ty, or tx ty if nearer
proc tree_step {x y tx ty step} {
  set distance [expr {hypot($tx - $x, $ty - $y)}]
  if {$distance <= $step} {
    return [list $tx $ty]
  }
  set share [expr {$step / $distance}]
  list [expr {round($x + $share * ($tx - $x))}] [expr {round($y + $share * ($ty - $y))}]
}

# A point on a macro moved to the nearest point 5 um clear of its edge,
# so that legalization does not carry the buffer far away
proc tree_free {x y} {
  foreach box $::tsu_tree_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set clear [expr {5 * [[ord::get_db_block] getDefUnits]}]
    set moves [list [list [expr {$x0 - $clear}] $y [expr {$x - $x0}]] \
                    [list [expr {$x1 + $clear}] $y [expr {$x1 - $x}]] \
                    [list $x [expr {$y0 - $clear}] [expr {$y - $y0}]] \
                    [list $x [expr {$y1 + $clear}] [expr {$y1 - $y}]]]
    return [lrange [lindex [lsort -integer -index 2 $moves] 0] 0 1]
  }
  list $x $y
}

# The fence whose region holds a point, or NULL
proc tree_fence_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# A leaf buffer joins the fence of most of its loads. A node buffer joins
# the fence in which it stands, if any, because its loads are buffers that
# may stand in a fence far away, into which legalization would carry it.
proc tree_buffer {name master x y net group {node 0}} {
  set block [ord::get_db_block]
  lassign [tree_free $x $y] x y
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm X] connect $net
  set loads {}
  foreach item $group {
    lassign [lindex $item 2] iterm inst
    $iterm connect $net
    lappend loads $inst
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::tsu_tree_made $buffer
  set fence [expr {$node ? [tree_fence_at $x $y] : [tree_group $loads]}]
  if {$fence ne "NULL"} {
    $fence addInst $buffer
  }
  list $x $y [list [$buffer findITerm A] $buffer]
}

# Repeaters from an item towards x y, span dbu apart, until the last one
# lies within span of x y; returns that repeater as an item, or the item
proc tree_lead {name item x y span} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set repeats 0
  while {hypot([lindex $item 0] - $x, [lindex $item 1] - $y) > $span} {
    if {$repeats == 40} {
      utl::error FLW 48 "$name: a lead of the tree does not converge"
    }
    lassign [tree_step [lindex $item 0] [lindex $item 1] $x $y $span] lx ly
    set lead ${name}_tree_lead_$::tsu_tree_leads
    set net [odb::dbNet_create [ord::get_db_block] ${lead}_net]
    set item [tree_buffer $lead $master $lx $ly $net [list $item] 1]
    incr ::tsu_tree_leads
    incr repeats
  }
  return $item
}

# Builds the tree of the {x y {iterm inst}} items below driver_net. With
# node_span above 0, every node level is held to node_span dbu as well:
# where no two buffers of a level lie that close, they are grouped at the
# least span that pairs some of them, with repeaters node_span apart on
# the way to each group's centre, and repeaters lead from driver_xy to the
# last level.
proc build_subtree {name items driver_net {node_span 0} {driver_xy {}}} {
  set db    [ord::get_db]
  set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
  set node_master [$db findMaster sky130_fd_sc_hd__buf_8]
  set level 0
  set span $::tsu_tree_span
  set count 0
  set limit $::tsu_tree_fanout
  set ::tsu_tree_leads 0
  while {[llength $items] > $limit || \
         ($level > 0 && $node_span > 0 && [tree_spread $items] > $node_span)} {
    set groups [tree_split $items $limit $span]
    if {$level > 0 && $node_span > 0 && [llength $groups] == [llength $items]} {
      set wide $span
      while {[llength $groups] == [llength $items]} {
        set wide [expr {2 * $wide}]
        set groups [tree_split $items $limit $wide]
      }
      set groups [lmap group $groups {
        lassign [tree_centre $group] cx cy
        lmap item $group {tree_lead $name $item $cx $cy $node_span}
      }]
    }
    set next {}
    foreach group $groups {
      set master [expr {$level == 0 ? $leaf_master : $node_master}]
      set net [odb::dbNet_create [ord::get_db_block] ${name}_tree_${level}_${count}_net]
      lassign [tree_centre $group] cx cy
      lappend next [tree_buffer ${name}_tree_${level}_$count $master $cx $cy $net $group \
                      [expr {$level > 0 && $node_span > 0}]]
      incr count
    }
    set items $next
    set span $node_span
    set limit $::tsu_tree_node
    incr level
  }
  if {$node_span > 0 && $driver_xy ne {}} {
    lassign [tree_centre $items] cx cy
    if {hypot([lindex $driver_xy 0] - $cx, [lindex $driver_xy 1] - $cy) > $node_span} {
      set net [odb::dbNet_create [ord::get_db_block] ${name}_tree_${level}_${count}_net]
      set root [tree_buffer ${name}_tree_${level}_$count $node_master $cx $cy $net $items 1]
      incr count
      set items [list [tree_lead $name $root {*}$driver_xy $node_span]]
    }
  }
  set count [expr {$count + $::tsu_tree_leads}]
  foreach item $items {
    [lindex $item 2 0] connect $driver_net
  }
  return [list $count $level]
}

# Replaces the buffers and inverters below root_net by trees: one for the
# sinks that see the root's polarity, and one below a single inverter for
# those that see its complement, such as logic that takes the scan enable
# inverted.
proc build_tree {name root_net {node_span 0}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ::tsu_tree_cells {}
  set sinks [tree_sinks $root_net 0]
  foreach cell $::tsu_tree_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      if {$net ne $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
  }
  set even {}
  set odd {}
  foreach sink $sinks {
    lassign $sink iterm parity
    set inst [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lassign [$inst getLocation] x y
    if {$parity} {
      lappend odd [list $x $y [list $iterm $inst]]
    } else {
      lappend even [list $x $y [list $iterm $inst]]
    }
  }
  set buffers 0
  set levels {}
  if {[llength $odd] > 0} {
    set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_4] ${name}_tree_inv]
    set inverted [odb::dbNet_create $block ${name}_tree_inv_net]
    [$inverter findITerm Y] connect $inverted
    set sx 0
    set sy 0
    foreach item $odd {
      incr sx [lindex $item 0]
      incr sy [lindex $item 1]
    }
    set cx [expr {$sx / [llength $odd]}]
    set cy [expr {$sy / [llength $odd]}]
    $inverter setLocation $cx $cy
    $inverter setPlacementStatus PLACED
    lappend ::tsu_tree_made $inverter
    lassign [build_subtree ${name}_n $odd $inverted $node_span [list $cx $cy]] count level
    incr buffers $count
    lappend levels $level
    lappend even [list $cx $cy [list [$inverter findITerm A] $inverter]]
  }
  set driver_xy {}
  foreach bterm [$root_net getBTerms] {
    set box [$bterm getBBox]
    set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [lrange [$iterm getAvgXY] 1 2]
    }
  }
  lassign [build_subtree $name $even $root_net $node_span $driver_xy] count level
  incr buffers $count
  lappend levels $level
  utl::report [format "%s: %d sinks (%d inverted), %d cells taken away, %d buffers on %s levels" \
    $name [llength $sinks] [llength $odd] [llength $::tsu_tree_cells] $buffers [join $levels /]]
}

# The scan enable port, and the core reset as the reset synchronizer's
# bypass mux gives it
set ::tsu_tree_made {}
build_tree scan_en [$block findNet scan_en] [expr {$::env(TSU_TREE_NODE_SPAN) * $dbu}]
set scan_enable_tree $::tsu_tree_made
set reset_mux [$block findInst u_core_rst_sync.u_bypass]
if {$reset_mux eq "NULL"} {
  utl::error FLW 31 "no core reset synchronizer output u_core_rst_sync.u_bypass"
}
build_tree core_reset [[$reset_mux findITerm X] getNet]
global_connect

# Marked once every pin of the tree is connected, supplies included
foreach cell $scan_enable_tree {
  $cell setDoNotTouch 1
}
utl::report "scan_en: [llength $scan_enable_tree] tree cells kept (dont_touch)"
