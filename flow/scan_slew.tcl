# ----------------------------------------------------------------------------
# scan_slew.tcl            Scan and test nets opened to the slew repair
# ----------------------------------------------------------------------------

# The flow's timing holds scan_en, test_mode and the scan inputs constant
# by case analysis, and a net held constant shows no slew, while the
# sign-off judges the slew of every pin. On the first layout of run 034
# the sign-off found 1,984 scan-enable pins over 0.75 ns at ss, behind leaf
# buffers that the tree stage's clock-gate copies had loaded with up to 34
# pins, and more on the scan inputs' and test mode's nets, where the flow
# saw none. These procedures lift that case analysis in mode func and free
# the scan-enable tree's kept cells, so that a repair sees and buffers
# those nets, and then set both back.
set ::tsu_scan_ports {scan_en test_mode scan_in*}

proc tsu_scan_nets_open {} {
  set_mode func
  unset_case_analysis [get_ports $::tsu_scan_ports]
  set ::tsu_scan_kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::tsu_scan_kept [$inst getName]
    }
  }
  utl::report [format "scan nets: %d pins over the slew limit, %d kept cells freed" \
    [sta::max_slew_violation_count] [llength $::tsu_scan_kept]]
}

proc tsu_scan_nets_close {} {
  set block [ord::get_db_block]
  foreach name $::tsu_scan_kept {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set_mode func
  set_case_analysis 0 [get_ports $::tsu_scan_ports]
}
