name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.54858e+06
tsu,core_area_um2,6.29399e+06
tsu,die_area_um2,6.34545e+06
tsu,excepted_endpoints,1367
tsu,exceptions,17
tsu,hold_slack_ns,-1.40283
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,322.34
tsu,setup_slack_ns,-0.520628
tsu,synth_cells,101640
tsu,timed_endpoints,80379
tsu,wire_length_um,1.28426e+07
