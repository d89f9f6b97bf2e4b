# ----------------------------------------------------------------------------
# layout_netlist.tcl       Simulation netlist of a layout DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

foreach name {DEF_FILE NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DEF_FILE)]} {
  puts "layout_netlist: no layout $::env(DEF_FILE)"
  exit 1
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $srams/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $srams/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF_FILE)

# Taps, fill and decaps have no signal pins and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
