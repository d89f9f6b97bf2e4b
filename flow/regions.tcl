# ----------------------------------------------------------------------------
# regions.tcl              Placement fences of the hub and the lanes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# ----------------------------------------------------------------------------
# Hub outline by query
# ----------------------------------------------------------------------------
set bank_east 0
set bank_west [microns [$core xMax]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_bank\\?\[\d+\\?\]\.u_bank\.u_sram\.u_macro$} $name]} {
    set box [$inst getBBox]
    set bank_east [expr {max($bank_east, [microns [$box xMax]])}]
    set bank_west [expr {min($bank_west, [microns [$box xMin]])}]
  }
  if {[regexp {^gen_line\\?\[(\d+)\\?\]\.u_coef_table\.u_sram\.u_macro$} $name -> line]} {
    set table_box($line) [$inst getBBox]
  }
}
set hub_south [microns [$table_box(0) yMax]]
set hub_north [microns [$table_box(1) yMin]]

# The read-port registers of banks 5 and 8 sit beside their port-1 address
# pins on the east edge of column 3, and the stream ports need buffers at
# the east edge, so both strips stay outside the region.
set bank_strip 40.0
set port_strip 10.0
set hub_west [expr {$bank_east + $bank_strip}]
set hub_east [expr {[microns [$core xMax]] - $port_strip}]

# ----------------------------------------------------------------------------
# Members and areas
# ----------------------------------------------------------------------------

# The arbiter with its replay queues holds the state of the one-cycle
# accept loop, and the crossbar takes the read data of every bank. Each
# assembly takes the crossbar's output and drives its line's stream ports.
set patterns {
  hub       {u_arbiter.* u_read_xbar.*}
  assembly0 {gen_line?0?.u_assembly.*}
  assembly1 {gen_line?1?.u_assembly.*}
}
foreach {name globs} $patterns {
  set area($name) 0.0
}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach {name globs} $patterns {
    foreach glob $globs {
      if {![string match $glob $inst_name]} continue
      set master [$inst getMaster]
      set area($name) [expr {$area($name) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# The placer keeps every other cell out of a region, whatever its type, so
# each region is sized for its members alone. The hub region is centred on
# channel B at TSU_HUB_DENSITY, and the assembly of line 0 lies south of it
# and that of line 1 north, at TSU_ASSEMBLY_DENSITY.
set width [expr {$hub_east - $hub_west}]
set hub_height [expr {$area(hub) / $::env(TSU_HUB_DENSITY) / $width}]
set assembly_height(0) [expr {$area(assembly0) / $::env(TSU_ASSEMBLY_DENSITY) / $width}]
set assembly_height(1) [expr {$area(assembly1) / $::env(TSU_ASSEMBLY_DENSITY) / $width}]
set need [expr {$hub_height + $assembly_height(0) + $assembly_height(1)}]
if {$need > $hub_north - $hub_south} {
  utl::error FLW 20 [format "hub regions need %.0f um of height, the hub has %.0f" \
    $need [expr {$hub_north - $hub_south}]]
}
set middle [expr {($hub_south + $hub_north) / 2}]
set hub_y0 [expr {$middle - $hub_height / 2}]
set hub_y1 [expr {$middle + $hub_height / 2}]
set boxes(hub)       [list $hub_y0 $hub_y1]
set boxes(assembly0) [list [expr {$hub_y0 - $assembly_height(0)}] $hub_y0]
set boxes(assembly1) [list $hub_y1 [expr {$hub_y1 + $assembly_height(1)}]]

# Each fence is one region with its group, whose members are the instances
# that match one of the globs. The box is x0 y0 x1 y1 in um.
proc fence {name box globs} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach glob $globs {
      if {![string match $glob $inst_name]} continue
      set master [$inst getMaster]
      $group addInst $inst
      incr count
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
  utl::report [format "Region %-9s %.0f x %.0f um at (%.0f, %.0f): %d cells, %.0f um2" \
    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $count $cell_area]
}

foreach {name globs} $patterns {
  lassign $boxes($name) y0 y1
  fence $name [list $hub_west $y0 $hub_east $y1] $globs
}

# ----------------------------------------------------------------------------
# Lane bands
# ----------------------------------------------------------------------------

# Each lane's receiver fills the west strip at TSU_LANE_DENSITY, centred in
# the quarter of the west edge that holds its pins (lane 0 south).
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set die_height [microns [[$block getDieArea] yMax]]
set quarter [expr {$die_height / 4}]
set strip_width [expr {$bank_west - $core_x0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_area 0.0
  foreach inst [$block getInsts] {
    if {![string match "gen_lane?${lane}?.*" [string map {\\ {}} [$inst getName]]]} continue
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {min($quarter, $lane_area / $::env(TSU_LANE_DENSITY) / $strip_width)}]
  set centre [expr {($lane + 0.5) * $quarter}]
  set y0 [expr {max($core_y0, $centre - $height / 2)}]
  set y1 [expr {min($core_y1, $centre + $height / 2)}]
  fence lane$lane [list $core_x0 $y0 $bank_west $y1] [list gen_lane?${lane}?.*]
}
