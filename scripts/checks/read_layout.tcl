# ----------------------------------------------------------------------------
# read_layout.tcl          Layout DEF and timing views at three corners
# ----------------------------------------------------------------------------

# Sourced by the timing checks, which set check_name and result_file first

# A check that cannot go on writes its reason as the result and stops
proc check_fail {reason} {
  global check_name result_file
  file mkdir [file dirname $result_file]
  set channel [open $result_file w]
  puts $channel "$check_name: FAIL\n$reason"
  close $channel
  puts "$check_name: FAIL"
  exit 1
}

foreach name {DEF_FILE SDC_FILE FLOW_HOME PDK_ROOT SRAM_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
foreach path [concat $::env(DEF_FILE) $::env(SDC_FILE) $::env(SRAM_LIBS)] {
  if {![file exists $path]} {
    check_fail "missing $path"
  }
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The SRAMs have a typical view only, which serves every corner
set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
  foreach sram $::env(SRAM_LIBS) {
    read_liberty -corner $corner $sram
  }
}

read_def $::env(DEF_FILE)
set layout [file tail $::env(DEF_FILE)]
if {[info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) ne ""} {
  append layout " ($::env(LAYOUT_STAGE))"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# CORNER_SPEFS gives one extraction per corner (CORNER=PATH words), SPEF_FILE
# one that serves all three, and without either the wires are estimated.
if {[info exists ::env(CORNER_SPEFS)] && $::env(CORNER_SPEFS) ne ""} {
  set parasitics {}
  foreach word $::env(CORNER_SPEFS) {
    if {![regexp {^([^=]+)=(.+)$} $word -> corner spef] || ![dict exists $corners $corner]} {
      check_fail "CORNER_SPEFS holds '$word', not CORNER=PATH for one of [dict keys $corners]"
    }
    if {![file exists $spef]} {
      check_fail "missing $spef"
    }
    read_spef -corner $corner $spef
    lappend parasitics "$corner [file tail $spef]"
  }
  set parasitics "extracted, [join $parasitics {, }]"
} elseif {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    check_fail "missing $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest arrival of one edge of a clock at a pin in one corner, in ns, or
# an empty string where that clock does not reach the pin. The caller runs
# sta::find_timing first, since the path iterator does not.
proc corner_arrival {pin edge corner clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $edge max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ (\S+) \S+ (\S+)} [$path tag] -> path_corner path_clock] || \
          $path_corner ne $corner || $path_clock ne $clock} continue
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $iterator finish
  }
  return $latest
}

proc write_result {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}
