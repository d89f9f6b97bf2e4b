# ----------------------------------------------------------------------------
# readback_liberty.tcl     Hand-off Liberty view read back
# ----------------------------------------------------------------------------

set check_name $::env(CHECK_NAME)

proc refuse {reason} {
  global check_name
  puts "$check_name: FAIL $reason"
  exit 1
}

read_liberty $::env(LIBERTY_FILE)

set cell [get_lib_cells -quiet $::env(LIBRARY_NAME)/$::env(BLOCK)]
if {$cell eq ""} {
  refuse "no cell $::env(BLOCK) in library $::env(LIBRARY_NAME)"
}

# ----------------------------------------------------------------------------
# Ports against the abstract's signal pins
# ----------------------------------------------------------------------------
set expected {}
set channel [open $::env(PIN_LIST)]
while {[gets $channel line] >= 0} {
  lassign $line name direction use
  if {$use eq "signal"} {
    dict set expected $name $direction
  }
}
close $channel

set found {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set found [$member name] [get_property $member direction]
    }
    $members finish
  } else {
    dict set found [$port name] [get_property $port direction]
  }
}
$ports finish

if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} {
  refuse "[dict size $found] ports, against [dict size $expected] signal pins of the abstract"
}
dict for {name direction} $expected {
  if {[dict get $found $name] ne $direction} {
    refuse "port $name is [dict get $found $name], $direction in the abstract"
  }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
set roles {}
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    refuse "no $role arc"
  }
}

set counts [lmap {role count} $roles { string cat "$count $role" }]
puts "$check_name: PASS [dict size $found] ports, arcs: [join $counts {, }]"
