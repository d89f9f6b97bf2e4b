name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.36272e+06
tsu,core_area_um2,6.44762e+06
tsu,die_area_um2,6.4997e+06
tsu,excepted_endpoints,1375
tsu,exceptions,17
tsu,hold_slack_ns,-0.128995
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,308.377
tsu,setup_slack_ns,-0.411731
tsu,synth_cells,99614
tsu,timed_endpoints,81017
tsu,wire_length_um,9.185e+06
