# ----------------------------------------------------------------------------
# readback_lef.tcl         Abstract read back with the technology LEF
# ----------------------------------------------------------------------------

set check_name readback-lef

proc refuse {reason} {
  global check_name
  puts "$check_name: FAIL $reason"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  refuse "no macro $::env(BLOCK) in [file tail $::env(LEF_FILE)]"
}
if {![$master isBlock]} {
  refuse "$::env(BLOCK) is not of class BLOCK"
}

set dbu    [[ord::get_db] getDbuPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
set routing_layers {met1 met2 met3 met4 met5}

# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------
proc edge_of {box width height} {
  set edges {}
  if {[$box xMin] == 0}       { lappend edges west }
  if {[$box xMax] == $width}  { lappend edges east }
  if {[$box yMin] == 0}       { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

set rows {}
set pin_boxes {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use  [$mterm getSigType]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      foreach edge [edge_of $shape $width $height] {
        if {$edge ni $edges} {
          lappend edges $edge
        }
      }
      dict lappend pin_boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {![llength $layers]} {
    refuse "pin $name has no shape"
  }

  if {$use in {POWER GROUND}} {
    if {$layers ne "met5"} {
      refuse "supply pin $name lies on $layers, not on met5 alone"
    }
    if {"west" ni $edges || "east" ni $edges} {
      refuse "supply pin $name does not reach both the west and the east edge"
    }
    lappend supplies $name
  } else {
    if {[llength $layers] != 1 || [lindex $layers 0] ni {met1 met2 met3 met4}} {
      refuse "signal pin $name lies on $layers"
    }
    if {[llength $edges] != 1} {
      refuse "signal pin $name touches the edges {$edges}"
    }
  }
  lappend rows [list $name [string tolower [$mterm getIoType]] [string tolower $use] \
    [join $edges +] [join $layers +]]
}

if {[lsort $supplies] ne {VGND VPWR}} {
  refuse "supply pins are {$supplies}, not VPWR and VGND"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set blocked {}
set overlaps 0
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  dict incr blocked $layer
  if {![dict exists $pin_boxes $layer]} continue
  foreach pin [dict get $pin_boxes $layer] {
    lassign $pin x1 y1 x2 y2
    if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
      incr overlaps
    }
  }
}
foreach layer {met1 met2 met3 met4 met5} {
  if {![dict exists $blocked $layer]} {
    refuse "no obstruction on $layer"
  }
}
if {$overlaps} {
  refuse "$overlaps obstruction rectangles cover pin shapes of their layer"
}

# ----------------------------------------------------------------------------
# Pin list for the other read-backs
# ----------------------------------------------------------------------------
set channel [open $::env(PIN_LIST) w]
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row " "]
}
close $channel

set counts {}
foreach row $rows {
  lassign $row name direction use edge layer
  if {$use eq "signal"} {
    dict incr counts "$edge $layer"
  }
}
dict for {key count} $counts {
  puts [format "pins %-6s %-5s %4d" {*}$key $count]
}

set size [format "%.2f x %.2f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
puts "$check_name: PASS [llength $rows] pins, $size, obstructions on [lsort [dict keys $blocked]]"
