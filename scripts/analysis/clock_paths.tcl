# ----------------------------------------------------------------------------
# clock_paths.tcl          Clock arrival of a unit's flops, tree cell by cell
# ----------------------------------------------------------------------------

# Reads a routed database, extracts its wires with the platform's rules
# and writes, for every flop whose name matches PATTERN, the late rising
# arrival at its clock pin at ss and the chain of clock cells above it:
# each cell with the arrival at its input, its place in um and the wire
# length of the net that it drives. Run it in the router's own shell, which
# reads the database:
#   DATABASE=5_route.odb SDC_FILE=5_route.sdc SLOW_LIBS="..." FLOW_HOME=...
#   PATTERN='gen_lane\[3\]*' RESULT_FILE=out.txt
foreach name {DATABASE SDC_FILE SLOW_LIBS FLOW_HOME PATTERN RESULT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_paths: $name is not set"
    exit 1
  }
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db  $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set spef [file rootname $::env(RESULT_FILE)].spef
write_spef $spef
read_spef $spef

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  expr {$value eq "" ? "-" : [format %.3f $value]}
}
proc wire_um {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000}
}

set block [ord::get_db_block]
set out [open $::env(RESULT_FILE) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(PATTERN) $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  set chain {}
  while {$net ne "NULL" && [llength $chain] < 16} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK A0}} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    lassign [$driver getLocation] x y
    lappend chain [format "%s %s @%.0f,%.0f wire %d" [$driver getName] \
      [arrival [$driver getName]/[[$input getMTerm] getName]] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [wire_um $net]]
    set net [$input getNet]
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %.0f %.0f %s :: %s" [arrival $name/CLK] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] $name [join $chain " < "]]
  incr count
}
close $out
if {$count == 0} {
  puts "clock_paths: no flop matches $::env(PATTERN)"
  exit 1
}
puts "clock_paths: $count flops written to $::env(RESULT_FILE)"
