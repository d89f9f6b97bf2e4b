# ----------------------------------------------------------------------------
# macro_place.tcl          Bank grid and coefficient tables of the TSU
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Flattened names keep the escapes of the hierarchy, as in gen_bank\[3\].
set banks {}
set tables {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
  if {[regexp {^gen_line\\?\[(\d+)\\?\]\.u_coef_table\.u_sram\.u_macro$} [$inst getName] -> line]} {
    dict set tables $line $inst
  }
}
if {[dict size $banks] != 12 || ![dict exists $tables 0]} {
  utl::error FLW 10 "found [dict size $banks] banks and [dict size $tables] tables"
}

set bank_master  [[dict get $banks 0] getMaster]
set table_master [[dict get $tables 0] getMaster]
set bank_width   [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height  [expr {double([$bank_master getHeight]) / $dbu}]
set table_width  [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Region widths and heights
# ----------------------------------------------------------------------------

# Column gaps carry the vertical buses and the clock trunk. The west strip
# holds the lane receivers, deskew and write swizzle at TSU_WEST_FILL and
# is at least 90 um wide. The east column takes the rest of the width, because its hub
# holds the arbiter, the crossbar and both assemblies, which came out at
# three times their planned cells. The tables keep a gap on their port-0
# side and room for the port-1 address pins on their east edge.
set gap         30.0
set east_clear  20.0
set west_least  90.0
set west_fill   $::env(TSU_WEST_FILL)
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set west_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(gen_lane\\?\[\d\\?\]|u_deskew|u_write_swizzle)\.} [$inst getName]]} continue
  set master [$inst getMaster]
  set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set west_width [expr {max($west_least, ceil($west_area / $west_fill / $core_height))}]
set east_width [expr {$core_width - 3 * $bank_width - 2 * $gap - $west_width}]

# Port 0 of rows 1 and 2 faces channel A and that of rows 3 and 4 channel
# C, so the write broadcast reaches two channels, both a bank row from
# channel B. Port 1 faces the south strip (row 1), channel B (rows 2 and 3)
# and the north strip (row 4). The height left by the banks is shared out
# in proportion to the least height of each channel, south first. The
# south and north strips carry three banks' results with their tags (81
# bits) beside 8 um capture strips, channel B six banks' (162 bits), and
# channels A and C two port-0 strips with the replay queues (about 41 um
# each), the write broadcast (148 bits) and the offer broadcast (100).
set channel_least $::env(TSU_CHANNEL_LEAST)
set spare [expr {$core_height - 4 * $bank_height}]
set least_sum [tcl::mathop::+ {*}$channel_least]
set channels [lmap least $channel_least {expr {$spare * $least / $least_sum}}]

utl::report [format "West strip %.1f um, east column %.1f um, channels %s um" \
  $west_width $east_width [join [lmap height $channels {format %.1f $height}] ", "]]

# The east column must hold a table with its gap and clearance. A smaller
# outline stops here with the growth that would fit.
set least_width  [expr {3 * $bank_width + 2 * $gap + $west_width + $gap + $table_width + $east_clear}]
set least_height [expr {4 * $bank_height + $least_sum}]
if {$least_width > $core_width || $least_height > $core_height} {
  set need [expr {$::env(TSU_GROWTH) * max(pow($least_width / $core_width, 2), \
    pow($least_height / $core_height, 2))}]
  utl::error FLW 11 [format "the outline cannot hold the region plan; TSU_GROWTH %.3f fits" $need]
}

# SRAM top edges sit 1.5 um above a multiple of 6.9 um, where columns of
# these SRAMs have routed clean before.
proc snap_top {y height} {
  set top [expr {$y + $height}]
  set top [expr {round(($top - 1.5) / 6.9) * 6.9 + 1.5}]
  return [expr {round(($top - $height) * 200) / 200.0}]
}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# Bank B sits in row B / 3 (south first) and column B mod 3 (west first).
# Rows 1 and 3 are mirrored about x. With TSU_MIDDLE_MIRROR 1, column 2 is
# mirrored about y as well, so that its side pins face the gaps; with 0 it
# stands like columns 1 and 3, so that in every bank the write port's pins
# lie in its west half and the read port's address at its east end, and the
# write broadcast from the west and the offers from the east reach their
# ends of every strip without crossing (in column 2 mirrored, both ran the
# whole strip, and its stretch of channel A overflowed on about 4,200
# tracks in trial z of run 025).
set row_orient {MX R0 MX R0}
set row_y {}
set nominal $core_y0
for {set row 0} {$row < 4} {incr row} {
  set nominal [expr {$nominal + [lindex $channels $row]}]
  lappend row_y [snap_top $nominal $bank_height]
  set nominal [expr {$nominal + $bank_height}]
}

dict for {bank inst} $banks {
  set row    [expr {$bank / 3}]
  set column [expr {$bank % 3}]
  set orient [lindex $row_orient $row]
  if {$column == 1 && $::env(TSU_MIDDLE_MIRROR)} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  set x [expr {$core_x0 + $west_width + $column * ($bank_width + $gap)}]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Coefficient tables
# ----------------------------------------------------------------------------

# T0 sits level with bank row 1 and T1 level with row 4, each with port 1
# towards the hub between them.
set table_x [expr {$core_x1 - $east_clear - $table_width}]
set table_place [list \
  R0 [snap_top [lindex $row_y 0] $table_height] \
  MX [snap_top [expr {[lindex $row_y 3] + $bank_height - $table_height}] $table_height]]

dict for {line inst} $tables {
  lassign [lrange $table_place [expr {2 * $line}] [expr {2 * $line + 1}]] orient y
  place_macro -macro_name [$inst getName] -location [list $table_x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
