# ----------------------------------------------------------------------------
# tapcell.tcl              Row cuts and well taps around the macros
# ----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance       14 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y
