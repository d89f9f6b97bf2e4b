# ----------------------------------------------------------------------------
# gray_buses.tcl           Gray pointer delay and spread into synchronizers
# ----------------------------------------------------------------------------

set check_name gray_buses
set result_file $::env(RESULT_FILE)

source [file join [file dirname [info script]] read_layout.tcl]
sta::find_timing -full_update

# The report for the hand-off stands only on extracted wires
set report_mode [expr {[info exists ::env(REPORT_MODE)] && $::env(REPORT_MODE)}]
if {$report_mode} {
  set extracted [expr {[info exists ::env(CORNER_SPEFS)] ? $::env(CORNER_SPEFS) : ""}]
  foreach corner {ss ff} {
    if {![regexp "(^|\\s)$corner=" $extracted]} {
      check_fail "the report needs extracted parasitics at $corner (CORNER_SPEFS)"
    }
  }
}

set delay_limit  4.5
set spread_limit 1.0

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Each lane's write pointer crosses into core_clk and its read pointer into
# rx_clk. A bus is found by its synchronizer's first stage.
set pattern {^gen_lane\[(\d)\]\.u_lane_rx\.u_(write|read)_pointer_sync\.sync_meta\[(\d)\]}
set buses {}
foreach cell [get_cells *sync_meta*] {
  if {[regexp $pattern [get_full_name $cell] -> lane pointer bit]} {
    dict set buses "$lane $pointer" $bit $cell
  }
}
if {[dict size $buses] != 8} {
  check_fail "found [dict size $buses] pointer synchronizers, expected 8"
}

proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return ""
}

# The launching register lies behind buffers and inverters alone
proc launcher {cell} {
  set pin [cell_pin $cell D]
  while {$pin ne ""} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_cells -of_objects $other]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [get_property $driver ref_name]]} {
      return $driver
    }
    set pin [cell_pin $driver A]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Delay and spread
# ----------------------------------------------------------------------------
set misses {}
set lines {}
lappend lines [format "%-7s %-5s %-8s %-9s %9s %9s %8s  %s" \
  corner lane pointer launch "min delay" "max delay" spread verdict]

foreach corner {ss ff} {
  foreach key [lsort [dict keys $buses]] {
    lassign $key lane pointer
    set bits [dict get $buses $key]
    if {[lsort [dict keys $bits]] ne {0 1 2 3 4}} {
      check_fail "lane $lane $pointer pointer has synchronizer bits [lsort [dict keys $bits]]"
    }
    set clock [expr {$pointer eq "write" ? "rx_clk$lane" : "core_clk"}]

    set delays {}
    set earliest ""
    set latest ""
    dict for {bit cell} $bits {
      set source [launcher $cell]
      if {$source eq "" || ![regexp "u_lane_rx\\.${pointer}_gray\\\[$bit\\\]" [get_full_name $source]]} {
        check_fail "lane $lane $pointer pointer bit $bit is not launched by ${pointer}_gray\[$bit\]"
      }
      set clock_pin [cell_pin $source CLK]
      set data_pin  [cell_pin $cell D]
      if {$clock_pin eq "" || $data_pin eq ""} {
        check_fail "lane $lane $pointer pointer bit $bit has no timing pins"
      }

      set launch [corner_arrival $clock_pin rise $corner $clock]
      set rise   [corner_arrival $data_pin rise $corner $clock]
      set fall   [corner_arrival $data_pin fall $corner $clock]
      if {$launch eq "" || $rise eq "" || $fall eq ""} {
        check_fail "no $clock arrival at lane $lane $pointer pointer bit $bit at $corner"
      }
      set late  [expr {max($rise, $fall)}]
      set early [expr {min($rise, $fall)}]
      puts [format "gray-bit %s %s %s %s %s %.4f %.4f %.4f" \
        $corner $lane $pointer $bit $clock $launch $early $late]
      lappend delays [expr {$late - $launch}]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }

    set worst  [tcl::mathfunc::max {*}$delays]
    set spread [expr {$latest - $earliest}]
    set over {}
    if {$worst > $delay_limit} {
      lappend over delay
    }
    if {$spread > $spread_limit} {
      lappend over spread
    }
    set verdict ok
    if {[llength $over]} {
      set verdict "[join $over { and }] over"
      dict lappend misses "lane $lane $pointer" $corner
    }
    lappend lines [format "%-7s %-5s %-8s %-9s %9.3f %9.3f %8.3f  %s" \
      $corner $lane $pointer $clock [tcl::mathfunc::min {*}$delays] $worst $spread $verdict]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[dict size $misses]} {
  set verdict "FAIL over $delay_limit ns or $spread_limit ns:"
  set rows {}
  dict for {bus corners} $misses {
    lappend rows "$bus at [join $corners {, }]"
  }
  append verdict " [join $rows {; }]"
} else {
  set verdict "PASS 8 buses at ss and ff within $delay_limit ns and $spread_limit ns spread"
}
set header [list "$check_name: $verdict" "" \
  "Layout $layout, parasitics $parasitics, with the OCV derates." \
  "Delay runs from the launching clock pin to the sync_meta D pin. Spread is the" \
  "latest minus the earliest arrival at the bus's D pins, launch latency included." ""]
write_result $result_file [concat $header $lines]
puts [join $lines \n]
puts "$check_name: $verdict"
exit [expr {[dict size $misses] > 0}]
