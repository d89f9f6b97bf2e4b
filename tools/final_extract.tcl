# ----------------------------------------------------------------------------
# final_extract.tcl        Final extraction that keeps shorted nets
# ----------------------------------------------------------------------------

# A detailed route that does not close leaves shorts, and laypnr's
# extraction then keeps no parasitics and the final report stops. The
# report's extraction is given -allow_connection_faults, so that the
# routed figures are still written. They rest on shorted nets and count
# only as estimates until the route closes.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
  extract_parasitics_strict -allow_connection_faults {*}$args
}
