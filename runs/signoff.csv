name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.36642e+06
tsu,core_area_um2,6.44762e+06
tsu,die_area_um2,6.4997e+06
tsu,excepted_endpoints,1365
tsu,exceptions,17
tsu,hold_slack_ns,-0.06235
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,308.136
tsu,setup_slack_ns,-0.012061
tsu,synth_cells,99614
tsu,timed_endpoints,81738
tsu,wire_length_um,8.84261e+06
