name,figure,value
prach,bench_cycles,54151
prach,bench_occasion_cycles,12746
prach,bench_pass_cycles,6193
prach,bench_traffic_end_ns,46495.8
prach,bench_traffic_start_ns,12.272
prach,cell_area_um2,10755.4
prach,core_area_um2,33946.9
prach,die_area_um2,36279.7
prach,excepted_endpoints,0
prach,exceptions,2
prach,hold_slack_ns,0.009304
prach,period_ns,0.909
prach,power_mw,42.712
prach,setup_slack_ns,0.114909
prach,synth_cells,60320
prach,timed_endpoints,53316
prach,wire_length_um,394307
prach_eco1,bench_cycles,54151
prach_eco1,bench_occasion_cycles,12746
prach_eco1,bench_pass_cycles,6193
prach_eco1,bench_traffic_end_ns,46495.8
prach_eco1,bench_traffic_start_ns,12.272
prach_eco1,cell_area_um2,10630.3
prach_eco1,core_area_um2,33946.9
prach_eco1,die_area_um2,36279.7
prach_eco1,excepted_endpoints,0
prach_eco1,exceptions,2
prach_eco1,hold_slack_ns,0.008903
prach_eco1,period_ns,0.909
prach_eco1,power_mw,42.2702
prach_eco1,setup_slack_ns,0.131445
prach_eco1,synth_cells,60742
prach_eco1,timed_endpoints,53220
prach_eco1,wire_length_um,383393
prach_eco2,bench_cycles,54151
prach_eco2,bench_occasion_cycles,12746
prach_eco2,bench_pass_cycles,6193
prach_eco2,bench_traffic_end_ns,46495.8
prach_eco2,bench_traffic_start_ns,12.272
prach_eco2,cell_area_um2,10737.1
prach_eco2,core_area_um2,33946.9
prach_eco2,die_area_um2,36279.7
prach_eco2,excepted_endpoints,0
prach_eco2,exceptions,2
prach_eco2,hold_slack_ns,0.009709
prach_eco2,period_ns,0.909
prach_eco2,power_mw,42.7767
prach_eco2,setup_slack_ns,0.130369
prach_eco2,synth_cells,60610
prach_eco2,timed_endpoints,53316
prach_eco2,wire_length_um,393132
prach_fast,bench_cycles,54151
prach_fast,bench_occasion_cycles,12746
prach_fast,bench_pass_cycles,6193
prach_fast,bench_traffic_end_ns,40920.4
prach_fast,bench_traffic_start_ns,10.8
prach_fast,cell_area_um2,10755.4
prach_fast,core_area_um2,33946.9
prach_fast,die_area_um2,36279.7
prach_fast,excepted_endpoints,0
prach_fast,exceptions,2
prach_fast,hold_slack_ns,0.009304
prach_fast,period_ns,0.8
prach_fast,power_mw,48.3551
prach_fast,setup_slack_ns,0.005909
prach_fast,synth_cells,60320
prach_fast,timed_endpoints,53316
prach_fast,wire_length_um,394307
prach_fast_eco1,bench_cycles,54151
prach_fast_eco1,bench_occasion_cycles,12746
prach_fast_eco1,bench_pass_cycles,6193
prach_fast_eco1,bench_traffic_end_ns,40920.4
prach_fast_eco1,bench_traffic_start_ns,10.8
prach_fast_eco1,cell_area_um2,10630.3
prach_fast_eco1,core_area_um2,33946.9
prach_fast_eco1,die_area_um2,36279.7
prach_fast_eco1,excepted_endpoints,0
prach_fast_eco1,exceptions,2
prach_fast_eco1,hold_slack_ns,0.008903
prach_fast_eco1,period_ns,0.8
prach_fast_eco1,power_mw,47.8564
prach_fast_eco1,setup_slack_ns,0.022445
prach_fast_eco1,synth_cells,60742
prach_fast_eco1,timed_endpoints,53220
prach_fast_eco1,wire_length_um,383393
prach_fast_eco2,bench_cycles,54151
prach_fast_eco2,bench_occasion_cycles,12746
prach_fast_eco2,bench_pass_cycles,6193
prach_fast_eco2,bench_traffic_end_ns,40920.4
prach_fast_eco2,bench_traffic_start_ns,10.8
prach_fast_eco2,cell_area_um2,10737.1
prach_fast_eco2,core_area_um2,33946.9
prach_fast_eco2,die_area_um2,36279.7
prach_fast_eco2,excepted_endpoints,0
prach_fast_eco2,exceptions,2
prach_fast_eco2,hold_slack_ns,0.009709
prach_fast_eco2,period_ns,0.8
prach_fast_eco2,power_mw,48.4161
prach_fast_eco2,setup_slack_ns,0.021369
prach_fast_eco2,synth_cells,60610
prach_fast_eco2,timed_endpoints,53316
prach_fast_eco2,wire_length_um,393132
