# ----------------------------------------------------------------------------
# clock_tree.tcl           Clock insertion delay and skew at three corners
# ----------------------------------------------------------------------------

set check_name clock_tree
set result_file $::env(RESULT_FILE)

source [file join [file dirname [info script]] read_layout.tcl]

# Tree figures are taken without the OCV derates, because the insertion
# budget of the floorplan comes straight from the Liberty.
unset_timing_derate
sta::find_timing -full_update

# Limits in ns: insertion delay, then skew
set limits {
  core_clk {4.0 0.6}
  rx_clk0  {{} 0.5}
  rx_clk1  {{} 0.5}
  rx_clk2  {{} 0.5}
  rx_clk3  {{} 0.5}
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every flop clock pin and both clock pins of every SRAM. Clock gates pass
# the clock on, and the lockup latches of the chains act only in shift.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    incr macro_count
  }
}
if {$macro_count != 14} {
  check_fail "found $macro_count SRAM macros, expected 14"
}

set sinks {}
dict for {clock limit} $limits {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    check_fail "no clock $clock in $::env(SDC_FILE)"
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *__sdlclkp* $cell] || [string match *__dl* $cell]} continue
    set kind [expr {[string match sky130_sram_* $cell] ? "sram" : "flop"}]
    dict lappend sinks $clock [list $pin $kind]
  }
  if {![dict exists $sinks $clock]} {
    check_fail "$clock reaches no flop"
  }
}

set sram_pins 0
foreach entry [dict get $sinks core_clk] {
  if {[lindex $entry 1] eq "sram"} {
    incr sram_pins
  }
}
if {$sram_pins != 2 * $macro_count} {
  check_fail "core_clk reaches $sram_pins SRAM clock pins, expected [expr {2 * $macro_count}]"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
set misses {}
set lines {}
set details {}
lappend lines [format "%-7s %-9s %6s %5s %8s %8s %7s %8s %8s  %s" \
  corner clock sinks srams first last skew "max ins" "max skew" verdict]

foreach corner {ss tt ff} {
  dict for {clock limit} $limits {
    lassign $limit insertion_limit skew_limit
    set first ""
    set last ""
    set srams 0
    foreach entry [dict get $sinks $clock] {
      lassign $entry pin kind
      set arrival [corner_arrival $pin rise $corner $clock]
      if {$arrival eq ""} {
        check_fail "$clock does not reach [get_full_name $pin] at $corner"
      }
      if {$kind eq "sram"} {
        incr srams
      }
      if {$first eq "" || $arrival < [lindex $first 0]} {
        set first [list $arrival [get_full_name $pin]]
      }
      if {$last eq "" || $arrival > [lindex $last 0]} {
        set last [list $arrival [get_full_name $pin]]
      }
    }
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]

    set verdict ok
    if {$insertion_limit ne "" && [lindex $last 0] > $insertion_limit} {
      set verdict FAIL
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
    }
    if {$verdict ne "ok"} {
      dict lappend misses $clock $corner
    }
    lappend lines [format "%-7s %-9s %6d %5d %8.3f %8.3f %7.3f %8s %8.1f  %s" \
      $corner $clock [llength [dict get $sinks $clock]] $srams [lindex $first 0] \
      [lindex $last 0] $skew $insertion_limit $skew_limit $verdict]
    lappend details "$corner $clock first [lindex $first 1], last [lindex $last 1]"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[dict size $misses]} {
  set verdict "FAIL over the limits:"
  set rows {}
  dict for {clock corners} $misses {
    lappend rows "$clock at [join $corners {, }]"
  }
  append verdict " [join $rows {; }]"
} else {
  set verdict "PASS insertion and skew within limits at ss, tt and ff"
}
set header [list "$check_name: $verdict" "" \
  "Layout $layout, parasitics $parasitics, rising edge, no OCV derate." ""]
write_result $result_file [concat $header $lines [list ""] $details]
puts [join $lines \n]
puts "$check_name: $verdict"
exit [expr {[dict size $misses] > 0}]
