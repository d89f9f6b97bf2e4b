# ----------------------------------------------------------------------------
# pins.tcl                 Pin regions of the TSU by edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

set banks {}
set tables {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getBBox]
  }
  if {[regexp {^gen_line\\?\[(\d+)\\?\]\.u_coef_table\.u_sram\.u_macro$} [$inst getName] -> line]} {
    dict set tables $line [$inst getBBox]
  }
}

# ----------------------------------------------------------------------------
# West: one band of the edge per lane, lane 0 south
# ----------------------------------------------------------------------------
set band [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
  set low  [expr {$lane * $band + 20}]
  set high [expr {($lane + 1) * $band - 20}]
  set names [list rx_clk$lane lane${lane}_marker lane${lane}_valid]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names lane${lane}_data\[$bit\]
  }
  set_io_pin_constraint -region left:$low-$high -pin_names $names
}

# ----------------------------------------------------------------------------
# East: output streams between the tables, line 0 south
# ----------------------------------------------------------------------------
set hub_bottom [expr {double([[dict get $tables 0] yMax]) / $dbu + 10}]
set hub_top    [expr {double([[dict get $tables 1] yMin]) / $dbu - 10}]
set hub_middle [expr {($hub_bottom + $hub_top) / 2}]

foreach line {0 1} low [list $hub_bottom $hub_middle] high [list $hub_middle $hub_top] {
  set names [list fp_valid\[$line\] fp_last\[$line\] fp_ready\[$line\]]
  for {set bit [expr {256 * $line}]} {$bit < 256 * ($line + 1)} {incr bit} {
    lappend names fp_data\[$bit\]
  }
  set_io_pin_constraint -region right:$low-$high -pin_names $names
}

# ----------------------------------------------------------------------------
# North: core clock, resets, register port and scan
# ----------------------------------------------------------------------------

# core_clk enters above the gap between bank columns 2 and 3, where the
# clock trunk runs down to channel B. scan_clk enters beside it, because
# in shift mode it takes the same trunk.
set trunk_x [expr {([[dict get $banks 1] xMax] + [[dict get $banks 2] xMin]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer met2 -location [list $trunk_x $die_height] \
  -force_to_die_boundary
place_pin -pin_name scan_clk -layer met2 -location [list [expr {$trunk_x + 4.6}] $die_height] \
  -force_to_die_boundary

set names {}
foreach port [get_ports {core_rst_n rx_rst* cfg_* scan_en scan_in* scan_out* test_mode}] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region top:* -pin_names $names
