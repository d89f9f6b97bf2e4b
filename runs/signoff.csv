name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.26903e+06
tsu,core_area_um2,6.44659e+06
tsu,die_area_um2,6.49867e+06
tsu,excepted_endpoints,1477
tsu,exceptions,17
tsu,hold_slack_ns,0.03098
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,323.175
tsu,setup_slack_ns,-0.298544
tsu,synth_cells,89661
tsu,timed_endpoints,81542
tsu,wire_length_um,8.73093e+06
