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

# Cells and macros only: the grid would cover them.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/* false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE_FILE)
