name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.30191e+06
tsu,core_area_um2,6.41858e+06
tsu,die_area_um2,6.47055e+06
tsu,excepted_endpoints,1371
tsu,exceptions,17
tsu,hold_slack_ns,-0.147656
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,298.731
tsu,setup_slack_ns,-0.277346
tsu,synth_cells,95706
tsu,timed_endpoints,79417
tsu,wire_length_um,8.52517e+06
