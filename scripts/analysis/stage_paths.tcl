# ----------------------------------------------------------------------------
# stage_paths.tcl          Setup of the offer broadcast and queue stage
# ----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db  $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Stage B: the hub's offer broadcast registers into each bank's offer
# register. Stage Q: the bank's offer register and queue into its
# read-port register.
foreach bank {0 2 3 5 6 8 9 11} {
  set offer_regs [get_cells "gen_bank\\\[$bank\\\].u_bank.offer_*"]
  set read_regs  [get_cells "gen_bank\\\[$bank\\\].u_bank.read_*"]
  set broadcast  [get_cells "u_arbiter.bus_*"]
  foreach {stage from to} [list B $broadcast $offer_regs Q [get_cells "gen_bank\\\[$bank\\\].u_bank.*"] $read_regs] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "stage %s bank %2d: no path" $stage $bank]
      continue
    }
    puts [format "stage %s bank %2d: slack %7.3f ns  %s -> %s" $stage $bank \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
