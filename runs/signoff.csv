name,figure,value
tsu,bench_activity_end_ns,67539
tsu,bench_focal_cycles,8.504
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.31273e+06
tsu,core_area_um2,6.44557e+06
tsu,die_area_um2,6.49764e+06
tsu,excepted_endpoints,1475
tsu,exceptions,17
tsu,hold_slack_ns,0.125079
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,327.852
tsu,setup_slack_ns,-0.459472
tsu,synth_cells,92471
tsu,timed_endpoints,83472
tsu,wire_length_um,9.46459e+06
