# ----------------------------------------------------------------------------
# timing_model.tcl         Liberty view of the routed block, one corner
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name tsu $::env(LIBERTY_FILE)
