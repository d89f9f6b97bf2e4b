# ----------------------------------------------------------------------------
# synth.tcl                Synthesis of the TSU with gatesyn
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, because the first Liberty sets the units.
read_liberty $::env(SYNTH_SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set design_json $::env(DESIGN_JSON)
set channel [open $design_json]
set text [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list
set root [file dirname [file normalize $design_json]]
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $root $name]
}
read_rtl -top $top {*}$sources

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# Every RTL register keeps its own flop, in its own polarity, so that the
# sign-off check of registers against the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, but each cell is then put into
# a module and named by its path, which gives the cell count of each unit
# and lets the layout find a unit's cells by name.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
