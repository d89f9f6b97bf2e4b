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
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} $name -> bank]} {
    set box [$inst getBBox]
    set bank_box($bank) $box
    set bank_inst($bank) $inst
    set bank_east [expr {max($bank_east, [microns [$box xMax]])}]
    set bank_west [expr {min($bank_west, [microns [$box xMin]])}]
  }
  if {[regexp {^gen_line\\?\[(\d+)\\?\]\.u_coef_table\.u_sram\.u_macro$} $name -> line]} {
    set table_box($line) [$inst getBBox]
  }
}
set hub_south [microns [$table_box(0) yMax]]
set hub_north [microns [$table_box(1) yMin]]

# The 40 um strip east of column 3 carries the vertical wires between the
# channels' mouths and the hub column (at 10 um the first global route
# overflowed by 48% more, run 023), and the stream ports need buffers at
# the east edge, so both strips stay outside the region.
set bank_strip 40.0
set port_strip 10.0
set hub_west [expr {$bank_east + $bank_strip}]
set hub_east [expr {[microns [$core xMax]] - $port_strip}]

# ----------------------------------------------------------------------------
# Members and areas
# ----------------------------------------------------------------------------

# The arbiter holds the state of the one-cycle accept loop and the offer
# broadcast registers, and the crossbar the results' way into the X
# registers. The address maps and the accumulators' U registers start that loop (the U
# register's frames and banks decide next_ready and next_count, which set
# the arbiter's rooms), so they join the hub too. Each
# assembly takes its line's copy of the crossbar's X register, whose selects
# feed it, and drives its line's stream ports. An instance belongs to the
# first region whose pattern it matches, so the assemblies come first.
set line_registers {valid read slot channel data late}
set patterns {}
foreach line {0 1} {
  set globs [list gen_line?${line}?.u_assembly.*]
  foreach register $line_registers {
    lappend globs "u_read_xbar.line_${register}?${line}?*"
  }
  lappend patterns assembly$line $globs
}
set hub_globs {u_arbiter.* u_read_xbar.* gen_line?*?.u_addr_map.* gen_line?*?.u_delay_accum.u_*}
set ctrl_globs {gen_line?*?.u_line_ctrl.* u_regs.* u_cfg_port.*}
if {$::env(TSU_CTRL_SITE) eq "hub"} {
  lappend hub_globs {*}$ctrl_globs
}
lappend patterns hub $hub_globs

# The flow sources this script inside a procedure, so the patterns that
# region_of reads are kept in a global variable.
set ::tsu_region_patterns $patterns
proc region_of {inst_name} {
  foreach {name globs} $::tsu_region_patterns {
    foreach glob $globs {
      if {[string match $glob $inst_name]} {
        return $name
      }
    }
  }
  return ""
}

# Synthesis leaves at the top level the logic that it moved across module
# borders (the stream multiplexers, the crossbar's selects and parts of the
# arbiter's accept logic), about 6,400 cells with names of the form _N_.
# Unfenced, they could sit only in the narrow strips beside the regions,
# which were the tightest gcells of the global route (run 018). Each one
# joins the region that holds most of the cells it shares nets with, when
# these outnumber its neighbours outside every region; a second pass takes
# in those whose neighbours joined in the first.
array unset ::tsu_owner
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  set name [region_of $inst_name]
  if {$name ne ""} {
    set ::tsu_owner($inst_name) $name
  }
}
set adopted 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![regexp {^_\d+_$} $inst_name] || [info exists ::tsu_owner($inst_name)]} continue
    array unset votes
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set terms [$net getITerms]
      if {[llength $terms] > 32} continue
      foreach other $terms {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set other_name [string map {\\ {}} [$neighbour getName]]
        if {[info exists ::tsu_owner($other_name)]} {
          incr votes($::tsu_owner($other_name))
        } elseif {![regexp {^_\d+_$} $other_name]} {
          incr outside
        }
      }
    }
    set best ""
    set most 0
    foreach {name count} [array get votes] {
      if {$count > $most} {
        set best $name
        set most $count
      }
    }
    if {$best ne "" && $most > $outside} {
      set ::tsu_owner($inst_name) $best
      incr adopted
    }
  }
}
utl::report "$adopted top-level cells join a region of the hub column"

foreach {name globs} $patterns {
  set area($name) 0.0
}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {![info exists ::tsu_owner($inst_name)]} continue
  set name $::tsu_owner($inst_name)
  set master [$inst getMaster]
  set area($name) [expr {$area($name) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# The placer keeps every other cell out of a region, whatever its type, so
# each region is sized for its members alone. A region is a list of boxes,
# each x0 y0 x1 y1 in um.
#
# TSU_ASSEMBLY_SITE column: the hub region is centred on channel B at
# TSU_HUB_DENSITY, and the assembly of line 0 lies south of it and that of
# line 1 north, all three across the hub column, at TSU_ASSEMBLY_DENSITY.
#
# TSU_ASSEMBLY_SITE corner: each assembly takes the strip west of its
# table, the strip between its table and the core edge, and the rest of
# its area at TSU_ASSEMBLY_DENSITY from the end of the hub column, so that
# the hub region keeps the whole column between them.
#
# TSU_ASSEMBLY_SITE mouth: each assembly takes the east TSU_MOUTH_LENGTH um
# of its line's read channel (A for line 0, C for line 1), where the
# results of the west banks enter the hub, and the rest of its area from
# the end of the hub column.
set width [expr {$hub_east - $hub_west}]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set table_clear 5.0
set site $::env(TSU_ASSEMBLY_SITE)

if {$site eq "column"} {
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
  set boxes(hub)       [list [list $hub_west $hub_y0 $hub_east $hub_y1]]
  set boxes(assembly0) [list [list $hub_west [expr {$hub_y0 - $assembly_height(0)}] $hub_east $hub_y0]]
  set boxes(assembly1) [list [list $hub_west $hub_y1 $hub_east [expr {$hub_y1 + $assembly_height(1)}]]]
} elseif {$site eq "corner"} {
  foreach line {0 1} {
    set tx0 [expr {[microns [$table_box($line) xMin]] - $table_clear}]
    set ty0 [expr {[microns [$table_box($line) yMin]] - $table_clear}]
    set ty1 [expr {[microns [$table_box($line) yMax]] + $table_clear}]
    if {$line == 0} {
      set side  [list $hub_west $core_y0 $tx0 $hub_south]
      set outer [list $tx0 $core_y0 $hub_east $ty0]
    } else {
      set side  [list $hub_west $hub_north $tx0 $core_y1]
      set outer [list $tx0 $ty1 $hub_east $core_y1]
    }
    set boxes(assembly$line) {}
    set room 0.0
    foreach box [list $side $outer] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < 20.0 || $y1 - $y0 < 20.0} continue
      lappend boxes(assembly$line) $box
      set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set rest [expr {$area(assembly$line) / $::env(TSU_ASSEMBLY_DENSITY) - $room}]
    set end_height($line) [expr {max(0.0, $rest / $width)}]
  }
  set hub_y0 [expr {$hub_south + $end_height(0)}]
  set hub_y1 [expr {$hub_north - $end_height(1)}]
  if {$end_height(0) > 0.0} {
    lappend boxes(assembly0) [list $hub_west $hub_south $hub_east $hub_y0]
  }
  if {$end_height(1) > 0.0} {
    lappend boxes(assembly1) [list $hub_west $hub_y1 $hub_east $hub_north]
  }
  set boxes(hub) [list [list $hub_west $hub_y0 $hub_east $hub_y1]]
  utl::report [format "Hub region at %.2f of its area" \
    [expr {$area(hub) / ($width * ($hub_y1 - $hub_y0))}]]
} elseif {$site eq "mouth"} {
  # Channel A lies between banks 2 and 5 and channel C between banks 8 and
  # 11, the east banks of rows 1 to 4.
  set channel(0) [list [microns [$bank_box(2) yMax]] [microns [$bank_box(5) yMin]]]
  set channel(1) [list [microns [$bank_box(8) yMax]] [microns [$bank_box(11) yMin]]]
  set length $::env(TSU_MOUTH_LENGTH)
  foreach line {0 1} {
    lassign $channel($line) cy0 cy1
    set cy0 [expr {$cy0 + $table_clear}]
    set cy1 [expr {$cy1 - $table_clear}]
    set mouth [list [expr {$bank_east - $length}] $cy0 $bank_east $cy1]
    set boxes(assembly$line) [list $mouth]
    set rest [expr {$area(assembly$line) / $::env(TSU_ASSEMBLY_DENSITY) - $length * ($cy1 - $cy0)}]
    set end_height($line) [expr {max(0.0, $rest / $width)}]
  }
  set hub_y0 [expr {$hub_south + $end_height(0)}]
  set hub_y1 [expr {$hub_north - $end_height(1)}]
  if {$end_height(0) > 0.0} {
    lappend boxes(assembly0) [list $hub_west $hub_south $hub_east $hub_y0]
  }
  if {$end_height(1) > 0.0} {
    lappend boxes(assembly1) [list $hub_west $hub_y1 $hub_east $hub_north]
  }
  set boxes(hub) [list [list $hub_west $hub_y0 $hub_east $hub_y1]]
  utl::report [format "Hub region at %.2f of its area" \
    [expr {$area(hub) / ($width * ($hub_y1 - $hub_y0))}]]
} else {
  utl::error FLW 21 "TSU_ASSEMBLY_SITE is $site, not column, corner or mouth"
}

# Each fence is one region with its group. The regions of the hub column
# take the instances assigned to them above, and the others those that
# match one of the globs.
proc fence {name boxes globs} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  set shape {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend shape [format "%.0f x %.0f um at (%.0f, %.0f)" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[info exists ::tsu_owner($inst_name)]} {
      if {$::tsu_owner($inst_name) ne $name} continue
      set globs_here {*}
    } else {
      set globs_here $globs
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach glob $globs_here {
      if {![string match $glob $inst_name]} continue
      set master [$inst getMaster]
      $group addInst $inst
      incr count
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
  utl::report [format "Region %-9s %s: %d cells, %.0f um2" $name [join $shape ", "] \
    $count $cell_area]
}

# A fence of listed instances
proc fence_insts {name boxes insts} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  set shape {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend shape [format "%.0f x %.0f um at (%.0f, %.0f)" \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    $group addInst $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  utl::report [format "Region %-12s %s: %d cells, %.0f um2" $name [join $shape ", "] \
    [llength $insts] $cell_area]
}

foreach {name globs} $patterns {
  fence $name $boxes($name) $globs
}

# ----------------------------------------------------------------------------
# Bank port fences
# ----------------------------------------------------------------------------

# Unfenced, each bank's port logic followed the write broadcast, whose
# bits reach all twelve banks, to the middle of the die: in run 022 the
# write-port and read-address registers of the banks in rows 1 and 4 sat in
# channel B and the column gaps, the south and north strips held no cell,
# and every write data, write row and read row net of those banks ran up
# or down a 30 um gap past a whole bank row to its pins. With
# TSU_BANK_FENCE 1, each bank's logic is held beside its own pins. A strip
# along the macro's port-0 edge, in its write channel, takes the write
# port, the lane select, the replay queue with its offer register and the
# read-port registers (port 1's address pins but two sit on the port-0
# half of the macro's side edge and on its port-0 edge). Its height is the
# largest bank's port-0 cell area at TSU_BANK_DENSITY over the macro's
# width. A strip TSU_RESULT_STRIP um high along the port-1 edge, in its
# read channel, takes the capture register with its half select, whose
# data pins lie on that edge, and the result's tag. The strips start
# beyond the macro halo, which the flow does not export to this stage:
# TSU_BANK_CLEAR repeats it.
set macro_halo_y $::env(TSU_BANK_CLEAR)
set ::tsu_strip_inset 0.0
if {$::env(TSU_BANK_FENCE)} {
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set write_strip 0.0
  foreach bank [lsort -integer [array names bank_box]] {
    set macro $bank_inst($bank)

    # The capture register, its half select and the result's tag are
    # named. The cells in front of the capture register are those on a net
    # of the macro's read data and the gates that they feed, up to three
    # levels, such as the register's load select. The rest of the bank,
    # the chip-select gates and ties too, is port-0 side. In the first
    # placement of revision 1 the load select stood on the port-0 side,
    # and the read data crossed the macro twice (-2.80 ns at ss).
    set read_insts {}
    set write_insts {}
    set read_nets {}
    foreach iterm [$macro getITerms] {
      if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend read_nets [$iterm getNet]
      }
    }
    array unset near_read
    set level $read_nets
    for {set depth 0} {$depth < 3 && [llength $level] > 0} {incr depth} {
      set next {}
      foreach net $level {
        foreach other [$net getITerms] {
          if {![$other isInputSignal]} continue
          set other_inst [$other getInst]
          set other_master [[$other_inst getMaster] getName]
          if {[info exists near_read([$other_inst getName])]} continue
          if {[[$other_inst getMaster] isBlock]} continue
          set near_read([$other_inst getName]) 1
          if {[regexp {__(s?e?df|dl|sdl)} $other_master]} continue
          foreach output [$other_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set level $next
    }
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      set prefix "gen_bank\[$bank\].u_bank."
      if {[string first $prefix $inst_name] != 0} continue
      if {[[$inst getMaster] isBlock]} continue
      set local [string range $inst_name [string length $prefix] end]
      if {$::env(TSU_TAG_SITE) eq "write" && [string match result_* $local]} {
        lappend write_insts $inst
      } elseif {[string match result* $local] || [string match data_half* $local] || \
          [string match data_valid* $local] || [info exists near_read([$inst getName])]} {
        lappend read_insts $inst
      } else {
        lappend write_insts $inst
      }
    }
    set bank_read($bank)  $read_insts
    set bank_write($bank) $write_insts
    set write_area 0.0
    foreach inst $write_insts {
      set master [$inst getMaster]
      set write_area [expr {$write_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set macro_width [expr {[microns [$bank_box($bank) xMax]] - [microns [$bank_box($bank) xMin]]}]
    set write_strip [expr {max($write_strip, $write_area / $::env(TSU_BANK_DENSITY) / $macro_width)}]
  }
  set write_strip [expr {ceil($write_strip / $row_height) * $row_height}]
  set read_strip  $::env(TSU_RESULT_STRIP)
  set ::tsu_strip_inset [expr {max($write_strip, $read_strip)}]
  utl::report [format "Bank port-0 strips %.2f um high at density %.2f" $write_strip \
    $::env(TSU_BANK_DENSITY)]

  foreach bank [lsort -integer [array names bank_box]] {
    set box $bank_box($bank)
    set mx0 [microns [$box xMin]]
    set mx1 [microns [$box xMax]]
    set my0 [microns [$box yMin]]
    set my1 [microns [$box yMax]]
    # Port 0 faces south in R0 and MY, north in MX and R180
    set orient [$bank_inst($bank) getOrient]
    set south [expr {$orient eq "R0" || $orient eq "MY"}]
    if {$south} {
      set write_box [list $mx0 [expr {$my0 - $macro_halo_y - $write_strip}] $mx1 [expr {$my0 - $macro_halo_y}]]
      set read_box  [list $mx0 [expr {$my1 + $macro_halo_y}] $mx1 [expr {$my1 + $macro_halo_y + $read_strip}]]
    } else {
      set write_box [list $mx0 [expr {$my1 + $macro_halo_y}] $mx1 [expr {$my1 + $macro_halo_y + $write_strip}]]
      set read_box  [list $mx0 [expr {$my0 - $macro_halo_y - $read_strip}] $mx1 [expr {$my0 - $macro_halo_y}]]
    }
    fence_insts bank${bank}_write [list $write_box] $bank_write($bank)
    fence_insts bank${bank}_read [list $read_box] $bank_read($bank)
  }
}

# ----------------------------------------------------------------------------
# Line controllers and register file
# ----------------------------------------------------------------------------

# Both line controllers, the register file and the register port share
# about 480 nets among them. Unfenced, they filled whatever room the hub
# column's regions left: the gaps between the accumulators and the
# assemblies in run 024, and the mouth of channel B once the assemblies
# took those gaps, where the results enter the hub column. With
# TSU_CTRL_SITE hub they join the hub region; with channel they are
# fenced in the east end of channel B, between the read strips of banks 5
# and 8, at TSU_CTRL_DENSITY, starting TSU_CTRL_CLEAR um west of the bank
# grid's east edge; with none they are not fenced.
if {$::env(TSU_CTRL_SITE) eq "channel"} {
  set ctrl_area 0.0
  set ctrl_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    set member 0
    foreach glob $ctrl_globs {
      if {[string match $glob $inst_name]} {
        set member 1
        break
      }
    }
    if {!$member} continue
    lappend ctrl_insts $inst
    set master [$inst getMaster]
    set ctrl_area [expr {$ctrl_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cy0 [expr {[microns [$bank_box(5) yMax]] + $macro_halo_y + $::env(TSU_RESULT_STRIP)}]
  set cy1 [expr {[microns [$bank_box(8) yMin]] - $macro_halo_y - $::env(TSU_RESULT_STRIP)}]
  set cx1 [expr {$bank_east - $::env(TSU_CTRL_CLEAR)}]
  set cx0 [expr {$cx1 - $ctrl_area / $::env(TSU_CTRL_DENSITY) / ($cy1 - $cy0)}]
  fence_insts ctrl [list [list $cx0 $cy0 $cx1 $cy1]] $ctrl_insts
} elseif {$::env(TSU_CTRL_SITE) ni {hub none}} {
  utl::error FLW 24 "TSU_CTRL_SITE is $::env(TSU_CTRL_SITE), not hub, channel or none"
}

# ----------------------------------------------------------------------------
# Delay accumulator fences
# ----------------------------------------------------------------------------

# With TSU_ACCUM_FENCE 1, each line's delay accumulators are held in the
# strip west of its table and either in the end of the hub column next to
# that table (TSU_ACCUM_SITE column) or in the east part of channel A (line
# 0) or C (line 1), between the banks' port strips (channel). Unfenced, the placer can split one accumulator across a bank row
# when the channel fills.
if {$::env(TSU_ACCUM_FENCE)} {
  set accum_channel(0) [list [microns [$bank_box(2) yMax]] [microns [$bank_box(5) yMin]]]
  set accum_channel(1) [list [microns [$bank_box(8) yMax]] [microns [$bank_box(11) yMin]]]
  foreach line {0 1} {
    lassign $accum_channel($line) cy0 cy1
    set tx0 [expr {[microns [$table_box($line) xMin]] - $table_clear}]
    set inset [expr {$table_clear + $::tsu_strip_inset}]
    if {$line == 0} {
      set table_strip [list $hub_west $core_y0 $tx0 $hub_south]
    } else {
      set table_strip [list $hub_west $hub_north $tx0 $core_y1]
    }
    lassign $table_strip sx0 sy0 sx1 sy1
    set room [expr {($sx1 - $sx0) * ($sy1 - $sy0)}]
    set accum_globs [list gen_line?${line}?.u_delay_accum.*]

    # With TSU_ACCUM_OUTER 1 the strip between the table and the core edge
    # joins the fence, with the table's own port logic, which has its pins
    # there, so that less of the hub column goes to the accumulators.
    set outer_boxes {}
    if {$::env(TSU_ACCUM_OUTER)} {
      if {$line == 0} {
        set outer [list $tx0 $core_y0 $hub_east [expr {[microns [$table_box(0) yMin]] - $table_clear}]]
      } else {
        set outer [list $tx0 [expr {[microns [$table_box(1) yMax]] + $table_clear}] $hub_east $core_y1]
      }
      lassign $outer ox0 oy0 ox1 oy1
      if {$oy1 - $oy0 >= 10.0} {
        lappend outer_boxes $outer
        set room [expr {$room + ($ox1 - $ox0) * ($oy1 - $oy0)}]
        lappend accum_globs gen_line?${line}?.u_coef_table.*
      }
    }

    # Beyond the strip beside the table, the accumulators take as much as
    # they need at TSU_ACCUM_DENSITY either from the end of the hub column
    # next to their table (column) or from the bank grid's east edge
    # westwards in their channel (channel). The U registers are in the hub
    # already.
    set accum_area 0.0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set inst_name [string map {\\ {}} [$inst getName]]
      set member 0
      foreach glob $accum_globs {
        if {[string match $glob $inst_name]} {
          set member 1
          break
        }
      }
      if {!$member || [[$inst getMaster] isBlock]} continue
      set master [$inst getMaster]
      set accum_area [expr {$accum_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set rest [expr {max(0.0, $accum_area / $::env(TSU_ACCUM_DENSITY) - $room)}]
    if {$::env(TSU_ACCUM_SITE) eq "column"} {
      if {$site ne "column"} {
        utl::error FLW 23 "TSU_ACCUM_SITE column needs TSU_ASSEMBLY_SITE column"
      }

      # TSU_ACCUM_CHANNEL_SHARE of the rest goes to the east end of the
      # line's channel, beside the column's end, so that the column keeps
      # more room for the assemblies and the hub.
      set channel_boxes {}
      set share $::env(TSU_ACCUM_CHANNEL_SHARE)
      if {$share > 0.0} {
        set channel_height [expr {$cy1 - $cy0 - 2 * $inset}]
        set channel_west [expr {max($bank_west, $bank_east - $share * $rest / $channel_height)}]
        lappend channel_boxes [list $channel_west [expr {$cy0 + $inset}] $bank_east [expr {$cy1 - $inset}]]
        set rest [expr {(1.0 - $share) * $rest}]
      }
      set height [expr {$rest / $width}]
      if {$line == 0} {
        set end_box [list $hub_west $hub_south $hub_east [expr {$hub_south + $height}]]
        set limit [lindex [lindex $boxes(assembly0) 0] 1]
        set fits [expr {$hub_south + $height <= $limit}]
      } else {
        set end_box [list $hub_west [expr {$hub_north - $height}] $hub_east $hub_north]
        set limit [lindex [lindex $boxes(assembly1) 0] 3]
        set fits [expr {$hub_north - $height >= $limit}]
      }
      if {!$fits} {
        utl::error FLW 22 [format "accumulators of line %d need %.0f um of the hub column's end" \
          $line $height]
      }
      set accum_boxes [concat [list $table_strip $end_box] $outer_boxes $channel_boxes]
    } else {
      set height [expr {$cy1 - $cy0 - 2 * $inset}]
      set accum_west [expr {max($bank_west, $bank_east - $rest / $height)}]
      set accum_boxes [list [list $accum_west [expr {$cy0 + $inset}] $bank_east \
        [expr {$cy1 - $inset}]] $table_strip {*}$outer_boxes]
    }
    fence accum$line $accum_boxes $accum_globs
  }
}

# ----------------------------------------------------------------------------
# Lane heads
# ----------------------------------------------------------------------------

# With TSU_LANE_HEADS 1, each lane's head registers, with the logic in
# front of them up to TSU_HEAD_DEPTH cells back, join the write fence
# beside the deskew. The read pointer and the buffer's read multiplexer
# stay in the lane's band, so that every path between band and deskew
# crosses the strip once. In run 034 the deskew's one-cycle release ran
# from one lane's head_valid or lane_up to the deskew and back to the heads
# of the others, 9.8 ns of data path and 0.9 ns short at ss. With the read
# pointers beside the deskew as well, the pointer's way to the multiplexer
# and back was 1.9 ns short at the global route.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}

proc lane_logic {name} {
  regexp {^(gen_lane\[\d\]\.u_lane_rx\._\d+_|_\d+_)$} $name
}

if {$::env(TSU_WRITE_FENCE) && $::env(TSU_LANE_HEADS)} {
  array unset read_mux
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match {gen_lane?*?.u_lane_rx.buffer*} [string map {\\ {}} [$inst getName]]]} {
      lappend frontier $inst
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set cell [$load getInst]
          set cell_name [string map {\\ {}} [$cell getName]]
          if {[is_register $cell] || ![lane_logic $cell_name] || [info exists read_mux($cell_name)]} continue
          set read_mux($cell_name) 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }

  set heads 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_lane\[\d\]\.u_lane_rx\.head_} $inst_name]} continue
    set ::tsu_owner($inst_name) write
    incr heads
    set frontier [list $inst]
    for {set depth 1} {$depth <= $::env(TSU_HEAD_DEPTH)} {incr depth} {
      set next {}
      foreach cell $frontier {
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B SET_B}} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set source_name [string map {\\ {}} [$source getName]]
            if {[is_register $source] || ![lane_logic $source_name]} continue
            if {$depth > 1 && [info exists read_mux($source_name)]} continue
            if {![info exists ::tsu_owner($source_name)] || $::tsu_owner($source_name) ne "write"} {
              set ::tsu_owner($source_name) write
              incr heads
            }
            lappend next $source
          }
        }
      }
      set frontier $next
    }
  }
  utl::report "$heads lane head registers and cells join the write fence"

  # Synthesis leaves part of the deskew's release logic at the top level.
  # Unfenced, global placement put those cells over the banks beside the
  # write fence, and legalization then carried them into channels A and C,
  # 500 um away (run 034). Each one whose nets join mostly the write
  # fence's cells joins the fence too.
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[info exists ::tsu_owner($inst_name)]} continue
    if {[string match "u_deskew.*" $inst_name] || [string match "u_write_swizzle.*" $inst_name]} {
      set ::tsu_owner($inst_name) write
    }
  }
  set adopted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      if {![regexp {^_\d+_$} $inst_name] || [info exists ::tsu_owner($inst_name)]} continue
      array unset votes
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] > 32} continue
        foreach other $terms {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set other_name [string map {\\ {}} [$neighbour getName]]
          if {[info exists ::tsu_owner($other_name)]} {
            incr votes($::tsu_owner($other_name))
          } elseif {![regexp {^_\d+_$} $other_name]} {
            incr outside
          }
        }
      }
      if {![info exists votes(write)]} continue
      set best write
      foreach {name count} [array get votes] {
        if {$count > $votes($best)} {
          set best $name
        }
      }
      if {$best eq "write" && $votes(write) > $outside} {
        set ::tsu_owner($inst_name) write
        incr adopted
      }
    }
  }
  utl::report "$adopted top-level cells join the write fence"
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
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string match "gen_lane?${lane}?.*" $inst_name]} continue
    if {[info exists ::tsu_owner($inst_name)] && $::tsu_owner($inst_name) ne "lane$lane"} continue
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {min($quarter, $lane_area / $::env(TSU_LANE_DENSITY) / $strip_width)}]
  set centre [expr {($lane + 0.5) * $quarter}]
  set y0 [expr {max($core_y0, $centre - $height / 2)}]
  set y1 [expr {min($core_y1, $centre + $height / 2)}]
  fence lane$lane [list [list $core_x0 $y0 $bank_west $y1]] [list gen_lane?${lane}?.*]
  set lane_y0($lane) $y0
  set lane_y1($lane) $y1
}

# ----------------------------------------------------------------------------
# Write path
# ----------------------------------------------------------------------------

# With TSU_WRITE_FENCE 1, the deskew and the write swizzle, with the write
# broadcast registers, are held at the west edge between the bands of
# lanes 1 and 2 and in the west end of channel B, at TSU_WRITE_DENSITY.
# Unfenced, the placer drew them to the centre of the twelve banks' port-0
# strips: in run 024 the broadcast registers stood in gap 1 and channels A
# to C around x = 700 um, so that the lanes' words ran along channel A to
# them and the broadcast climbed gap 1 and crossed the bank rows above the
# macros (about 12,500 tracks over in the gaps and over the banks at the
# first global route). From the west end of channel B the broadcast takes
# the west strip to channels A and C. With TSU_WRITE_LENGTH above 0 the
# channel B part is that long instead, so that the broadcast can take gap 1
# as well as the west strip: with the fence at the strip alone, 369 nets
# crossed the strip at the height of lane 1 against 256 tracks (trial z of
# run 025).
if {$::env(TSU_WRITE_FENCE)} {
  set write_area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[info exists ::tsu_owner($inst_name)]} {
      if {$::tsu_owner($inst_name) ne "write"} continue
    } elseif {![string match "u_deskew.*" $inst_name] && ![string match "u_write_swizzle.*" $inst_name]} {
      continue
    }
    set master [$inst getMaster]
    set write_area [expr {$write_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  # The gap between the lane bands, and channel B between the read strips
  # of banks 3 and 6 (rows 2 and 3 of column 1)
  set gap_y0 $lane_y1(1)
  set gap_y1 $lane_y0(2)
  set channel_y0 [expr {[microns [$bank_box(3) yMax]] + $macro_halo_y + $::env(TSU_RESULT_STRIP)}]
  set channel_y1 [expr {[microns [$bank_box(6) yMin]] - $macro_halo_y - $::env(TSU_RESULT_STRIP)}]
  set room [expr {$write_area / $::env(TSU_WRITE_DENSITY)}]
  set write_boxes {}
  if {$gap_y1 - $gap_y0 >= 10.0} {
    lappend write_boxes [list $core_x0 $gap_y0 $bank_west $gap_y1]
    set room [expr {$room - ($bank_west - $core_x0) * ($gap_y1 - $gap_y0)}]
  }
  if {$::env(TSU_WRITE_LENGTH) > 0} {
    set length $::env(TSU_WRITE_LENGTH)
    lappend write_boxes [list $bank_west $channel_y0 [expr {$bank_west + $length}] $channel_y1]
  } elseif {$room > 0.0} {
    set length [expr {$room / ($channel_y1 - $channel_y0)}]
    lappend write_boxes [list $bank_west $channel_y0 [expr {$bank_west + $length}] $channel_y1]
  }
  fence write $write_boxes [list u_deskew.* u_write_swizzle.*]
}
