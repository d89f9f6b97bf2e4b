# ----------------------------------------------------------------------------
# clock_report.tcl         Clock insertion delay and skew at ss
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db  $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Limits of the specification, in ns: insertion delay, then skew.
set limits {
  core_clk {4.0 0.6}
  rx_clk0  {{} 0.5}
  rx_clk1  {{} 0.5}
  rx_clk2  {{} 0.5}
  rx_clk3  {{} 0.5}
}

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------

# Sinks are the clock pins of flops, latches and SRAMs. Clock gates pass
# the clock on and are no sinks. Arrivals are late ones, with the derate.
set misses 0
puts [format "%-9s %-6s %6s %8s %8s %8s  %s" clock sinks kind first last skew verdict]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set arrivals {flop {} sram {}}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match *sdlclkp* $cell]} continue
    set kind [expr {[string match sky130_sram_* $cell] ? "sram" : "flop"}]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
  }
  set all [concat [dict get $arrivals flop] [dict get $arrivals sram]]
  if {[llength $all] == 0} {
    puts [format "%-9s no sinks found" $clock]
    incr misses
    continue
  }
  set first [tcl::mathfunc::min {*}$all]
  set last  [tcl::mathfunc::max {*}$all]
  set skew  [expr {$last - $first}]

  set verdict ok
  if {$insertion_limit ne "" && $last > $insertion_limit} {
    set verdict "insertion over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    set verdict "skew over $skew_limit"
  }
  if {$verdict ne "ok"} {
    incr misses
  }

  foreach kind {flop sram} {
    set values [dict get $arrivals $kind]
    if {[llength $values] == 0} continue
    puts [format "%-9s %6d %-6s %8.3f %8.3f %8s" $clock [llength $values] $kind \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] ""]
  }
  puts [format "%-9s %6d %-6s %8.3f %8.3f %8.3f  %s" $clock [llength $all] all \
    $first $last $skew $verdict]
}

exit [expr {$misses > 0}]
