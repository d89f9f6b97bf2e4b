# ----------------------------------------------------------------------------
# picture.tcl              Layout picture from a DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $srams/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $srams/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF_FILE)

# Cells and macros only, or with the signal wires. The supply grid would
# cover them either way.
set options {
  {Instances/Physical/*}  false
  {Misc/Instances/Names}  false
}
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  lappend options {Nets/Power} false {Nets/Ground} false
} else {
  lappend options {Nets/*} false {Shape Types/Routing/*} false
}
set arguments {}
foreach {option value} $options {
  lappend arguments -display_option [list $option $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$arguments $::env(IMAGE_FILE)
