# ----------------------------------------------------------------------------
# netlist.tcl              Final netlists with and without supplies
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

# Fill, tap and decap cells have no signal pin and stay out of the logical
# netlist. Antenna diodes do have one and stay in, because the parasitics
# name their pins.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "left out of the logical netlist: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST_FILE)
