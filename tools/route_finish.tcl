# ----------------------------------------------------------------------------
# route_finish.tcl         Route carried on to its end, then flow/route_open.tcl
# ----------------------------------------------------------------------------

# POST_DETAIL_ROUTE_TCL of the route stage (make include). laypnr's
# detailed_route ends a call when its count stops falling, which on this
# layout left 347 to 1,796 violations in three builds of run 026 and none
# in run 025. A further call goes on from the wires that are there: on
# one of those layouts finish_route and one more call took 442 violations,
# two open nets and 1,569 antenna nets to none in about five minutes. So
# the hook mends the markers with finish_route and, while some are left or
# a net is open, routes again, up to TSU_ROUTE_CALLS more calls. The
# count that the flow gate reads is then that of a final check of the
# whole layout (detailed_route -check_only), written to the stage's DRC
# report.
set tsu_calls [expr {[info exists ::env(TSU_ROUTE_CALLS)] ? $::env(TSU_ROUTE_CALLS) : 3}]
set tsu_limit [expr {[info exists ::env(TSU_ROUTE_CALL_LIMIT)] ? $::env(TSU_ROUTE_CALL_LIMIT) : 1200}]
# A call that starts from the same wires with the same seed makes the same
# choices, and on the layout of run 031 calls four and five each left about
# 1,010 markers; a new seed took the next call to 594. So once a call has
# gained less than a twentieth, the next one takes a new -or_seed.
set tsu_seed 0
set tsu_before -1
for {set tsu_call 0} {$tsu_call <= $tsu_calls} {incr tsu_call} {
  set tsu_left [finish_route]
  set tsu_open [expr {![design_is_routed]}]
  utl::report "route_finish: $tsu_left markers and [expr {$tsu_open ? {open nets} : {no open net}}] after call $tsu_call"
  if {$tsu_left == 0 && !$tsu_open} break
  if {$tsu_call == $tsu_calls} break
  if {$tsu_before >= 0 && $tsu_left > 0.95 * $tsu_before} {
    incr tsu_seed
  }
  set tsu_before $tsu_left
  detailed_route -droute_time_limit $tsu_limit -verbose 1 -or_seed $tsu_seed \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_call[expr {$tsu_call + 1}].rpt
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
source $::env(TSU_ROOT)/flow/route_open.tcl
