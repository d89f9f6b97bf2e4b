name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.44657e+06
tsu,core_area_um2,6.42951e+06
tsu,die_area_um2,6.48152e+06
tsu,excepted_endpoints,1369
tsu,exceptions,17
tsu,hold_slack_ns,-0.220678
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,313.144
tsu,setup_slack_ns,-0.638823
tsu,synth_cells,100914
tsu,timed_endpoints,80548
tsu,wire_length_um,1.05704e+07
