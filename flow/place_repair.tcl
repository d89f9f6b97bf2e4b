# ----------------------------------------------------------------------------
# place_repair.tcl         Setup repair on the legal placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Regions released
# ----------------------------------------------------------------------------

# The hub region has served global placement. Buffers of this repair, the
# clock tree and the routing repairs join no group, so the region is taken
# off before any of them is legalized.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::report "Placed setup before repair"
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

utl::report "Placed setup after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
