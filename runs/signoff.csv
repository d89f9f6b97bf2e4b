name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.24903e+06
tsu,core_area_um2,6.44659e+06
tsu,die_area_um2,6.49867e+06
tsu,excepted_endpoints,1433
tsu,exceptions,17
tsu,hold_slack_ns,0.081801
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,317.675
tsu,setup_slack_ns,-0.570542
tsu,synth_cells,89661
tsu,timed_endpoints,80728
tsu,wire_length_um,8.37651e+06
