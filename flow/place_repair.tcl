# ----------------------------------------------------------------------------
# place_repair.tcl         Setup repair on the legal placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Regions released
# ----------------------------------------------------------------------------

# The hub region has served global placement. Buffers of this repair, the
# clock tree and the routing repairs join no group, so the region is taken
# off before any of them is legalized. The members of the regions named in
# TSU_PAD_REGIONS are kept for the padding below.
# An entry of TSU_PAD_REGIONS is a region's name, padded with TSU_PAD_SITES
# sites, or NAME:SITES with a count of its own.
set pad_sites [dict create]
foreach entry $::env(TSU_PAD_REGIONS) {
  lassign [split $entry :] name sites
  if {$sites eq ""} {
    set sites $::env(TSU_PAD_SITES)
  }
  if {![string is integer -strict $sites] || $sites < 0} {
    utl::error FLW 25 "TSU_PAD_REGIONS entry $entry has no site count of 0 or more"
  }
  dict set pad_sites $name $sites
}
set padded [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![dict exists $pad_sites $name] || [dict get $pad_sites $name] == 0} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict lappend padded [dict get $pad_sites $name] [$inst getName]
    }
  }
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::report "Placed setup before repair"
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Column gaps
# ----------------------------------------------------------------------------

# The 30 um gaps between bank columns carry the wires between the channels
# and hold the port-1 address pins of the banks on either side. Cells that
# no fence holds, the offer decode that synthesis shares among the banks
# and the buffers of the repairs, stood in them: in the layout of revision
# 3 with the accumulators' channel share (run 030) about 190 stood in gap 1
# beside banks 3 and 4, where the detailed route left about 3,000 of its
# 5,859 markers, met2 and met3 shorts at the macros' pins. With
# TSU_GAP_BLOCKAGE 1, placement blockages cover each gap over the height of
# its bank row, except the tap cells' columns, and the legalization below
# moves those cells into the channels. They are made here, after global
# placement, so that they leave its result as it was.
# A blockage over a box, in database units, split around the fixed cells
# inside it (tap cells), since a fixed cell under a blockage fails the
# legalizer's check. Returns the number of blockages made.
proc tsu_block {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend fixed [list [$box xMin] [$box xMax]]
  }
  set count 0
  set start $x0
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span fx0 fx1
    if {$fx0 > $start} {
      odb::dbBlockage_create $block $start $y0 $fx0 $y1
      incr count
    }
    set start [expr {max($start, $fx1)}]
  }
  if {$x1 > $start} {
    odb::dbBlockage_create $block $start $y0 $x1 $y1
    incr count
  }
  return $count
}

if {$::env(TSU_GAP_BLOCKAGE)} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[regexp {^gen_bank\\?\[\d+\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName]]} {
      lappend banks [$inst getBBox]
    }
  }
  set gap_count 0
  foreach left $banks {
    set east {}
    foreach right $banks {
      if {[$right yMin] != [$left yMin] || [$right xMin] <= [$left xMax]} continue
      if {$east eq "" || [$right xMin] < [$east xMin]} {
        set east $right
      }
    }
    if {$east eq ""} continue
    incr gap_count [tsu_block [$left xMax] [$left yMin] [$east xMin] [$left yMax]]
  }
  utl::report "$gap_count placement blockages over the column gaps"
}

# ----------------------------------------------------------------------------
# Table corners
# ----------------------------------------------------------------------------

# Each table's accumulators fill the strip west of it, the end of the hub
# column beside it and, with TSU_ACCUM_CHANNEL_SHARE, the east end of their
# channel, at about full density once repaired. The wires between the
# strip and the rest all pass the table's corner that faces the hub
# column's west side, and with the gaps and assemblies mended the route of
# revision 3 stopped at about 1,000 markers there, all within 100 um of
# line 1's table corner (run 031). With TSU_TABLE_CORNER above 0, a
# blockage of that side in um, centred on the corner of the table's halo
# and outside the halo (TSU_BANK_CLEAR repeats it), moves those cells away so that the wires have the
# corner's tracks and pins to themselves.
if {$::env(TSU_TABLE_CORNER) > 0} {
  set dbu [$block getDefUnits]
  set half [expr {round($::env(TSU_TABLE_CORNER) * $dbu / 2)}]
  set halo [expr {round($::env(TSU_BANK_CLEAR) * $dbu)}]
  set corner_count 0
  foreach inst [$block getInsts] {
    if {![regexp {^gen_line\\?\[(\d)\\?\]\.u_coef_table\.u_sram\.u_macro$} [$inst getName] -> line]} continue
    set box [$inst getBBox]
    set cx [expr {[$box xMin] - $halo}]
    if {$line == 0} {
      # North-west corner of the south table
      set cy [expr {[$box yMax] + $halo}]
      incr corner_count [tsu_block [expr {$cx - $half}] [expr {$cy - $half}] $cx [expr {$cy + $half}]]
      incr corner_count [tsu_block $cx $cy [expr {$cx + $half}] [expr {$cy + $half}]]
    } else {
      # South-west corner of the north table
      set cy [expr {[$box yMin] - $halo}]
      incr corner_count [tsu_block [expr {$cx - $half}] [expr {$cy - $half}] $cx [expr {$cy + $half}]]
      incr corner_count [tsu_block $cx [expr {$cy - $half}] [expr {$cx + $half}] $cy]
    }
  }
  utl::report "$corner_count placement blockages at the tables' corners"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Global placement packs each region's cells at the design's target
# density (PLACE_DENSITY), whatever the region's own: the assemblies,
# fenced at TSU_ASSEMBLY_DENSITY, stood at about 0.69 in the middle of
# their regions and left the edges nearly empty, and the detailed routes
# of revision 3 (run 030) left most of their other markers there, on met1
# and met2 among the cells' pins. The members of the regions in
# TSU_PAD_REGIONS are legalized with TSU_PAD_SITES free sites on each side,
# which spreads them towards the density that their regions were sized
# for, and the padding is taken off again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The repair may have rebuilt some of them away.
dict for {sites names} $padded {
  set names [lmap name $names {
    expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
  }]
  dict set padded $sites $names
  if {[llength $names] == 0} continue
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  utl::report "[llength $names] cells legalized with $sites sites each side"
}
detailed_placement
dict for {sites names} $padded {
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
  }
}
estimate_parasitics -placement

utl::report "Placed setup after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
