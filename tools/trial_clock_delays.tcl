# ----------------------------------------------------------------------------
# trial_clock_delays.tcl   Driver of the clock delay trial of run 027
# ----------------------------------------------------------------------------

# Not part of the flow. Run in laypnr with the ECO stage's environment and
# TARGET (ns, no OCV derate): scripts/analysis/clock_delays.tcl makes the
# delay cells ahead of late taps faster, and follow_edits routes the
# changed pins again and extracts; the tree and the slack are reported.
source $::env(TSU_ROOT)/scripts/analysis/clock_delays.tcl

eco_load
remove_fillers
follow_edits
eco_clock_delays $::env(TARGET)
utl::report "clock_delays: [follow_edits -detailed -route_args {-verbose 1} -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
eco_extract clock_delays
unset_timing_derate
set sinks {}
foreach tap [[ord::get_db_block] getInsts] {
  if {[string match clock_tap_* [$tap getName]]} { lappend sinks {*}[eco_sinks_below [[$tap findITerm X] getNet]] }
}
set arrivals [lmap pin $sinks {set a [get_property $pin arrival_max_rise]; if {$a eq ""} continue; set a}]
utl::report [format "clock_delays: %d sinks below taps, %.3f to %.3f ns" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
utl::report [format "clock_delays: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
