name,figure,value
prach,bench_cycles,54151
prach,bench_occasion_cycles,12746
prach,bench_pass_cycles,6193
prach,bench_traffic_end_ns,46495.8
prach,bench_traffic_start_ns,12.272
prach,cell_area_um2,10524.7
prach,core_area_um2,33946.9
prach,die_area_um2,36279.7
prach,excepted_endpoints,0
prach,exceptions,2
prach,hold_slack_ns,0.008915
prach,period_ns,0.909
prach,power_mw,41.9937
prach,setup_slack_ns,0.043344
prach,synth_cells,60093
prach,timed_endpoints,52938
prach,wire_length_um,387815
