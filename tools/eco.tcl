# ----------------------------------------------------------------------------
# eco.tcl                  Repair of the routed database by laypnr
# ----------------------------------------------------------------------------

# The ECO stage of the make include (target eco). flow/eco.tcl loads the
# routed database and reports before and after; laypnr's own
# repair_routed_timing repairs slew, capacitance, setup, hold and
# antennas on parasitics extracted with the kit's worst-case rules and cut
# resistances (flow/extraction.tcl), routes the changed nets again and
# extracts again after each round, and takes back a round that costs more
# than it gains, in design-rule violations, antennas or open nets
# included. Its margins come from flow/config.mk.
source $::env(TSU_ROOT)/flow/eco.tcl

foreach name {HOLD_MARGIN SETUP_MARGIN ROUNDS ROUTE_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
}

eco_load
eco_report before
remove_fillers
set_extraction_rules_file $::env(RCX_RULES)
repair_routed_timing -rounds $::env(ROUNDS) -more_rounds \
  -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::env(ROUTE_ARGS)
eco_finish
eco_report after
