# ----------------------------------------------------------------------------
# abstract.tcl             LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)

# Every layer that the block uses is blocked over the whole die, met5 too,
# so the top reaches the block only at its pins. The met5 straps are the
# supply pins, where the top's grid feeds the block.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
