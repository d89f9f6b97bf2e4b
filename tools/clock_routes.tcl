# ----------------------------------------------------------------------------
# clock_routes.tcl         Length bounds of the core_clk trunk and spines
# ----------------------------------------------------------------------------

# Hook of the global and detailed route stages (make include), sourced
# after the stage's own hook from flow/. The taps of core_clk are balanced
# on placement estimates, which hold only if the long nets of the trunk,
# the spines and the delay chains are routed about as short as estimated.
# In run 025 one spine net in the crowded west strip took 4,742 um of wire
# and its taps came 0.65 ns later than balanced. laypnr's set_net_routing
# -max_length routes such nets first and keeps them within the bound: one
# and a half times the half perimeter of their pins, plus 100 um.
if {[info exists ::env(TSU_STAGE_HOOK)] && $::env(TSU_STAGE_HOOK) ne ""} {
  source $::env(TSU_STAGE_HOOK)
}

set tsu_block [ord::get_db_block]
set tsu_dbu   [$tsu_block getDefUnits]
set tsu_bounded 0
set tsu_root  [$tsu_block findInst u_core_clk_mux.u_mux]
foreach tsu_net [$tsu_block getNets] {
  set tsu_driver ""
  foreach tsu_iterm [$tsu_net getITerms] {
    if {[$tsu_iterm isOutputSignal]} {
      set tsu_driver [$tsu_iterm getInst]
    }
  }
  if {$tsu_driver eq ""} continue
  if {$tsu_driver ne $tsu_root && ![regexp {^clock_(trunk|spine|tap|delay)} [$tsu_driver getName]]} continue
  set tsu_xs {}
  set tsu_ys {}
  foreach tsu_iterm [$tsu_net getITerms] {
    lassign [$tsu_iterm getAvgXY] - x y
    lappend tsu_xs $x
    lappend tsu_ys $y
  }
  set tsu_span [expr {double([tcl::mathfunc::max {*}$tsu_xs] - [tcl::mathfunc::min {*}$tsu_xs] \
                      + [tcl::mathfunc::max {*}$tsu_ys] - [tcl::mathfunc::min {*}$tsu_ys]) / $tsu_dbu}]
  if {$tsu_span < 200} continue
  set_net_routing -max_length [expr {round(1.5 * $tsu_span + 100)}] [get_nets [$tsu_net getName]]
  incr tsu_bounded
}
utl::report "clock_routes: $tsu_bounded core_clk nets bounded in length"
