# ----------------------------------------------------------------------------
# regions.tcl              Hub regions of arbiter, crossbar and assemblies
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_bank\\?\[\d+\\?\]\.u_bank\.u_sram\.u_macro$} $name]} {
    set bank_east [expr {max($bank_east, [microns [[$inst getBBox] xMax]])}]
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
  set members($name) {}
  set area($name) 0.0
}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach {name globs} $patterns {
    foreach glob $globs {
      if {![string match $glob $inst_name]} continue
      set master [$inst getMaster]
      lappend members($name) $inst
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
# and that of line 1 north, at TSU_ASSEMBLY_DENSITY. Strips along the tables
# stay free for the line controllers and address maps.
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

foreach {name globs} $patterns {
  lassign $boxes($name) y0 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($hub_west * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($hub_east * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  utl::report [format "Region %-9s %.0f x %.0f um at (%.0f, %.0f): %d cells, %.0f um2" \
    $name $width [expr {$y1 - $y0}] $hub_west $y0 [llength $members($name)] $area($name)]
}
