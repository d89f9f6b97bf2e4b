name,figure,value
tsu,bench_focal_cycles,8.205
tsu,bench_latency_cycles,16
tsu,cell_area_um2,1.31464e+06
tsu,core_area_um2,6.41858e+06
tsu,die_area_um2,6.47055e+06
tsu,excepted_endpoints,1405
tsu,exceptions,17
tsu,hold_slack_ns,-0.202749
tsu,max_delays_ns,4.5
tsu,period_ns,9.523
tsu,power_mw,315.402
tsu,setup_slack_ns,-0.893124
tsu,synth_cells,95706
tsu,timed_endpoints,79624
tsu,wire_length_um,9.19929e+06
