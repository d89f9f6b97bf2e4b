# ----------------------------------------------------------------------------
# floorplan.tcl            Outline of the TSU from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cell and macro area of the netlist
# ----------------------------------------------------------------------------

# Every flop is swapped to its scan twin after the floorplan, so the start
# area counts each flop at the size of that twin.
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sky130_fd_sc_hd__df([rxs])tp_(\d+)$} [$master getName] -> kind size]} {
    set twin [$db findMaster sky130_fd_sc_hd__sdf${kind}tp_$size]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr flop_count
  }
}
set scan_area [expr {$cell_area + $scan_extra}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The core holds the macros plus the scan netlist at the target utilization.
# TSU_GROWTH is 1 at the first cut and rises only in recorded steps.
set utilization $::env(TSU_UTILIZATION)
set aspect      $::env(TSU_ASPECT)
set growth      $::env(TSU_GROWTH)
set core_area   [expr {($macro_area + $scan_area / $utilization) * $growth}]

foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core sits two rows and ten sites inside the die, clear of the pins. A
# growth that would take the die past the area limit is held at the limit,
# since the outline must never exceed it.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
while 1 {
  set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set die_width   [expr {$core_width + 2 * $margin_x}]
  set die_height  [expr {$core_height + 2 * $margin_y}]
  set die_area    [expr {$die_width * $die_height}]
  if {$die_area <= $::env(TSU_MAX_AREA_UM2) || $growth <= 1.0} break
  set growth    [expr {$growth - 0.001}]
  set core_area [expr {($macro_area + $scan_area / $utilization) * $growth}]
}

if {$die_area > $::env(TSU_MAX_AREA_UM2)} {
  utl::error FLW 1 [format "outline %.0f x %.0f um is %.2f mm2, over the %.2f mm2 limit" \
    $die_width $die_height [expr {$die_area / 1e6}] [expr {$::env(TSU_MAX_AREA_UM2) / 1e6}]]
}

utl::report [format "Cells %.0f um2 with %d flops as scan flops (+%.0f um2), macros %.0f um2" \
  $scan_area $flop_count $scan_extra $macro_area]
utl::report [format "Core %.2f x %.2f um at utilization %.3f, growth %.3f; die %.3f mm2" \
  $core_width $core_height [expr {$scan_area / ($core_width * $core_height - $macro_area)}] \
  $growth [expr {$die_area / 1e6}]]

# The stock floorplan step initializes the die from these right after this
# hook.
set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
