# ----------------------------------------------------------------------------
# antennas.tcl             Antenna repair on the global routes
# ----------------------------------------------------------------------------

# Diodes go in with a 30% margin on the ratio, because detailed routes come
# out longer than their guides. The SRAM inputs carry a gate area in the
# run-time copies of their LEF, so their nets are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
