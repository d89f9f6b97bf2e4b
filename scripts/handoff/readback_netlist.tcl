# ----------------------------------------------------------------------------
# readback_netlist.tcl     Final netlist and parasitics read back
# ----------------------------------------------------------------------------

set check_name $::env(CHECK_NAME)

proc refuse {reason} {
  global check_name
  puts "$check_name: FAIL $reason"
  exit 1
}

# NAME=PATH words of an environment variable, as a dict
proc named_files {variable} {
  set files {}
  foreach word $::env($variable) {
    if {![regexp {^([^=]+)=(.+)$} $word -> name path]} {
      refuse "$variable holds '$word', not NAME=PATH"
    }
    if {![file exists $path]} {
      refuse "missing $path"
    }
    dict set files $name $path
  }
  return $files
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set cell_libs [named_files CELL_LIBS]
define_corners {*}[dict keys $cell_libs]
# The SRAMs have a typical view only, which serves every corner. Each
# corner reads it again, and the timer warns that the library exists.
dict for {corner library} $cell_libs {
  read_liberty -corner $corner $library
  foreach macro $::env(MACRO_LIBS) {
    read_liberty -corner $corner $macro
  }
}

read_verilog $::env(NETLIST_FILE)
link_design $::env(BLOCK)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports against the abstract's pins
# ----------------------------------------------------------------------------
set expected {}
set channel [open $::env(PIN_LIST)]
while {[gets $channel line] >= 0} {
  lassign $line name direction use
  if {$use eq "signal" || $::env(SUPPLY_PINS)} {
    dict set expected $name $direction
  }
}
close $channel

set found {}
foreach bterm [$block getBTerms] {
  dict set found [$bterm getName] [string tolower [$bterm getIoType]]
}
set missing {}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[dict get $found $name] ne $direction} {
    refuse "port $name is [dict get $found $name] in the netlist and $direction in the abstract"
  }
}
set extra {}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  refuse "ports not in the netlist: [lrange $missing 0 9]; not in the abstract: [lrange $extra 0 9]"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
if {$::env(SUPPLY_PINS)} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    refuse "$open supply pins of instances are not connected"
  }
  puts "$check_name: PASS [dict size $found] ports, [llength [$block getInsts]] instances,\
    every supply pin connected"
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics at each corner
# ----------------------------------------------------------------------------

# A driver without parasitics passes only where its pin has no load, such
# as an unused carry output or the free side of a tie cell.
set report [file join $::env(WORK_DIR) annotation.txt]
set figures {}
set spefs [named_files SPEF_FILES]
if {![dict size $spefs]} {
  refuse "no parasitics given"
}
dict for {corner spef} $spefs {
  if {![dict exists $cell_libs $corner]} {
    refuse "parasitics for $corner, which has no library"
  }
  read_spef -name $corner -corner $corner $spef
  report_parasitic_annotation -name $corner -report_unannotated > $report

  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    refuse "no annotation report for $corner"
  }
  if {$partial} {
    refuse "$partial drivers partly without parasitics at $corner"
  }
  set loaded 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      refuse "unannotated driver $name is no pin of the netlist"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  if {$loaded} {
    refuse "$loaded loaded nets without parasitics at $corner"
  }
  lappend figures "$corner [file tail $spef] ($unannotated unloaded drivers)"
}

puts "$check_name: PASS [dict size $found] ports, [llength [$block getInsts]] instances,\
  parasitics [join $figures {, }]"
