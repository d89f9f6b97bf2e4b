# ----------------------------------------------------------------------------
# final_extract.tcl        Final extraction that keeps shorted nets
# ----------------------------------------------------------------------------

# A detailed route that does not close leaves shorts, and laypnr's
# extraction then keeps no parasitics and the final report stops. The
# report's extraction is given -allow_connection_faults, so that the
# routed figures are still written. They rest on shorted nets and count
# only as estimates until the route closes.
#
# The report extracts with the kit's worst-case rules (RCX_RULES from the
# make include) and the cut resistances of flow/extraction.tcl, as the ECO
# stage does.
source $::env(TSU_ROOT)/flow/extraction.tcl
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
  tsu_cut_resistance $::env(CUT_LEF)
  extract_parasitics_strict -allow_connection_faults {*}$args
}
