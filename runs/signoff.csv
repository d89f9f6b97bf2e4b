name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.2638e+06
tsu,core_area_um2,6.44659e+06
tsu,die_area_um2,6.49867e+06
tsu,excepted_endpoints,1459
tsu,exceptions,17
tsu,hold_slack_ns,0.051529
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,322.048
tsu,setup_slack_ns,-0.019333
tsu,synth_cells,89661
tsu,timed_endpoints,81533
tsu,wire_length_um,8.65798e+06
