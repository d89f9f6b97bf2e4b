# ----------------------------------------------------------------------------
# write_def.tcl            Database to DEF for other readers
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
