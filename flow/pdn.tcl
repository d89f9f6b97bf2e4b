# ----------------------------------------------------------------------------
# pdn.tcl                  Power grid of the TSU block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met4 straps stop at the macro halos, since the banks block 98% of met4.
# met5 straps cross everything and leave the die on the west and east
# edges, where the chip grid feeds them.
#
# The met4 straps stand 108.8 um apart. Each pair and its via stacks down
# to the rails takes met2 to met4 tracks, and the hub column needs more
# vertical tracks than it has: at 54.4 um the global route overflowed on
# 150,648 tracks and at 108.8 um on 133,750 (run 020). With 308 mW in
# 1.24 mm2 of cells (run 019), a row draws about 0.7 uW per um, and a met1
# rail (0.26 ohm per um), which serves two rows, drops about 0.5 mV
# between straps 108.8 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 108.80 -offset 13.60
add_pdn_stripe -grid core -layer met5 -width 3.20 -pitch 54.40 -offset 27.20 -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------

# The SRAMs bring their own met3 and met4 rings on vccd1 and vssd1. The met5
# straps reach them by via4 wherever they cross the ring's met4 sides. The
# grid's keep-out stays 1 um inside the row cut, which is snapped to sites.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keep_x [expr {$halo_x - 1.0}]
set keep_y [expr {$halo_y - 1.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo [list $keep_x $keep_y $keep_x $keep_y] -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
