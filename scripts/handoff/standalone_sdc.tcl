# ----------------------------------------------------------------------------
# standalone_sdc.tcl       One mode's constraints, expanded on the netlist
# ----------------------------------------------------------------------------

# NAME=PATH words of an environment variable, as a dict
proc named_files {variable} {
  set files {}
  foreach word $::env($variable) {
    if {![regexp {^([^=]+)=(.+)$} $word -> name path]} {
      error "$variable holds '$word', not NAME=PATH"
    }
    dict set files $name $path
  }
  return $files
}

# ----------------------------------------------------------------------------
# Final netlist at every corner
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at each corner, so all
# three corners and their parasitics are loaded before the constraints.
set cell_libs [named_files CELL_LIBS]
define_corners {*}[dict keys $cell_libs]
dict for {corner library} $cell_libs {
  read_liberty -corner $corner $library
  foreach macro $::env(MACRO_LIBS) {
    read_liberty -corner $corner $macro
  }
}

read_verilog $::env(NETLIST_FILE)
link_design $::env(BLOCK)

dict for {corner spef} [named_files SPEF_FILES] {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Constraints, written back with every value resolved
# ----------------------------------------------------------------------------
set clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
write_sdc -no_timestamp -digits 4 $::env(SDC_FILE)
