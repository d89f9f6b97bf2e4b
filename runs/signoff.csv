name,figure,value
tsu,bench_activity_end_ns,68454
tsu,bench_focal_cycles,8.935
tsu,bench_latency_cycles,17
tsu,cell_area_um2,1.3239e+06
tsu,core_area_um2,6.44762e+06
tsu,die_area_um2,6.4997e+06
tsu,excepted_endpoints,1501
tsu,exceptions,17
tsu,hold_slack_ns,-0.034968
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,324.656
tsu,setup_slack_ns,-0.099682
tsu,synth_cells,92432
tsu,timed_endpoints,83979
tsu,wire_length_um,9.24637e+06
