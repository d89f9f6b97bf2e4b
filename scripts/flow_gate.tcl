# ----------------------------------------------------------------------------
# flow_gate.tcl            Final layout figures for the flow gate
# ----------------------------------------------------------------------------

foreach name {DEF_FILE LEF_FILES SDC_FILE SPEF_FILE SLOW_LIBS FAST_LIBS GATE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_gate: $name is not set"
    exit 1
  }
}

foreach path [concat $::env(DEF_FILE) $::env(LEF_FILES) $::env(SDC_FILE) $::env(SPEF_FILE) \
                $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  if {![file readable $path]} {
    puts "flow_gate: missing $path"
    exit 1
  }
}

set gate_dir $::env(GATE_DIR)
file mkdir $gate_dir
set figures {}

proc figure {name args} {
  global figures
  lappend figures "$name [join $args { }]"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must lie inside the die, on the manufacturing grid, placed and
# clear of every other macro.
set die [$block getDieArea]
set grid 1
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set outside {}
set off_grid {}
set unplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || \
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid [$inst getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && \
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlapping "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}

figure macros [llength $macros]
figure macros-outside [llength $outside] {*}[lrange $outside 0 2]
figure macros-off-grid [llength $off_grid] {*}[lrange $off_grid 0 2]
figure macros-unplaced [llength $unplaced] {*}[lrange $unplaced 0 2]
figure macros-overlapping [llength $overlapping] {*}[lrange $overlapping 0 2]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Supply terminals are looked up once per master, because the block holds
# about two million terminals. A power pin must sit on a power net and a
# ground pin on a ground net.
set supply_pins 0
set open_supply {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists supply_terms($master_name)]} {
    set supply_terms($master_name) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_terms($master_name) [$mterm getName] [$mterm getSigType]
      }
    }
  }
  foreach {term type} $supply_terms($master_name) {
    incr supply_pins
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || \
        [[$iterm getNet] getSigType] ne $type} {
      lappend open_supply "[$inst getName]/$term"
    }
  }
}
figure supply-pins $supply_pins
figure supply-unconnected [llength $open_supply] {*}[lrange $open_supply 0 2]

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
figure signal-nets $signal_nets
figure nets-unrouted [llength $unrouted] {*}[lrange $unrouted 0 2]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The constraints and parasitics are those of the flow's final report, so
# that the slacks here are the report's, split by corner.
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

check_setup -verbose > $gate_dir/check_setup.log

foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    figure $check $corner [format %.4f [sta::worst_slack -$min_max -corner $corner]] \
      [format %.4f [sta::total_negative_slack -$min_max -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set channel [open $gate_dir/layout.txt w]
puts $channel [join $figures \n]
close $channel
puts "flow_gate: figures written to $gate_dir/layout.txt"
