# ----------------------------------------------------------------------------
# extract.tcl              Parasitics of the routed block, one corner
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

# The router's own extraction keeps no parasitics on a layout with shorts.
# A hook may adjust the command for that, as the final report's does.
if {[info exists ::env(EXTRACT_HOOK)] && $::env(EXTRACT_HOOK) ne ""} {
  source $::env(EXTRACT_HOOK)
}

extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
