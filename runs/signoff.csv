name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.38896e+06
tsu,core_area_um2,6.44762e+06
tsu,die_area_um2,6.4997e+06
tsu,excepted_endpoints,1399
tsu,exceptions,17
tsu,hold_slack_ns,-0.10023
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,308.243
tsu,setup_slack_ns,-0.346517
tsu,synth_cells,98007
tsu,timed_endpoints,80209
tsu,wire_length_um,9.61955e+06
