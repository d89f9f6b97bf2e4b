name,figure,value
tsu,bench_activity_end_ns,67539
tsu,bench_focal_cycles,8.396
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.32871e+06
tsu,core_area_um2,6.44659e+06
tsu,die_area_um2,6.49867e+06
tsu,excepted_endpoints,1499
tsu,exceptions,17
tsu,hold_slack_ns,0.114214
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,324.568
tsu,setup_slack_ns,0.08789
tsu,synth_cells,91573
tsu,timed_endpoints,84209
tsu,wire_length_um,8.88789e+06
