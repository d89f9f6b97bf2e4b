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
# (dont_touch); the repairs may still buffer the nets between them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set ::tsu_tree_fanout $::env(TSU_TREE_FANOUT)
set ::tsu_tree_node   $::env(TSU_TREE_NODE_FANOUT)
set ::tsu_tree_span   [expr {$::env(TSU_TREE_SPAN) * $dbu}]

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

# Builds the tree of the {x y {iterm inst}} items below driver_net
proc build_subtree {name items driver_net} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
  set node_master [$db findMaster sky130_fd_sc_hd__buf_8]
  set level 0
  set span $::tsu_tree_span
  set count 0
  set limit $::tsu_tree_fanout
  while {[llength $items] > $limit} {
    set next {}
    foreach group [tree_split $items $limit $span] {
      set master [expr {$level == 0 ? $leaf_master : $node_master}]
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$count]
      set net [odb::dbNet_create $block ${name}_tree_${level}_${count}_net]
      [$buffer findITerm X] connect $net
      set loads {}
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item x y pair
        lassign $pair iterm inst
        $iterm connect $net
        lappend loads $inst
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend ::tsu_tree_made $buffer
      set fence [tree_group $loads]
      if {$fence ne "NULL"} {
        $fence addInst $buffer
      }
      lappend next [list $cx $cy [list [$buffer findITerm A] $buffer]]
      incr count
    }
    set items $next
    set span 0
    set limit $::tsu_tree_node
    incr level
  }
  foreach item $items {
    [lindex $item 2 0] connect $driver_net
  }
  return [list $count $level]
}

# Replaces the buffers and inverters below root_net by trees: one for the
# sinks that see the root's polarity, and one below a single inverter for
# those that see its complement, such as logic that takes the scan enable
# inverted.
proc build_tree {name root_net} {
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
    lassign [build_subtree ${name}_n $odd $inverted] count level
    incr buffers $count
    lappend levels $level
    lappend even [list $cx $cy [list [$inverter findITerm A] $inverter]]
  }
  lassign [build_subtree $name $even $root_net] count level
  incr buffers $count
  lappend levels $level
  utl::report [format "%s: %d sinks (%d inverted), %d cells taken away, %d buffers on %s levels" \
    $name [llength $sinks] [llength $odd] [llength $::tsu_tree_cells] $buffers [join $levels /]]
}

# The scan enable port, and the core reset as the reset synchronizer's
# bypass mux gives it
set ::tsu_tree_made {}
build_tree scan_en [$block findNet scan_en]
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
