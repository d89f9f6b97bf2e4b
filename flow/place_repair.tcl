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
set padded {}
foreach region [$block getRegions] {
  if {[lsearch -exact $::env(TSU_PAD_REGIONS) [$region getName]] >= 0} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend padded [$inst getName]
      }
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
    set x0 [$left xMax]
    set x1 [$east xMin]
    set y0 [$left yMin]
    set y1 [$left yMax]
    # Fixed cells in the gap (tap cells) split it into free spans.
    set fixed {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      lappend fixed [list [$box xMin] [$box xMax]]
    }
    set start $x0
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span fx0 fx1
      if {$fx0 > $start} {
        odb::dbBlockage_create $block $start $y0 $fx0 $y1
        incr gap_count
      }
      set start [expr {max($start, $fx1)}]
    }
    if {$x1 > $start} {
      odb::dbBlockage_create $block $start $y0 $x1 $y1
      incr gap_count
    }
  }
  utl::report "$gap_count placement blockages over the column gaps"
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
if {$::env(TSU_PAD_SITES) > 0 && [llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] \
    -left $::env(TSU_PAD_SITES) -right $::env(TSU_PAD_SITES)
  utl::report "[llength $padded] cells of $::env(TSU_PAD_REGIONS) legalized with $::env(TSU_PAD_SITES) sites each side"
}
detailed_placement
if {$::env(TSU_PAD_SITES) > 0 && [llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
estimate_parasitics -placement

utl::report "Placed setup after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
