name,figure,value
cre,bench_copy_gbps,12.8
cre,bench_latency_cycles,6
cre,bench_requests_per_cycle,2
cre,cell_area_um2,7832.48
cre,core_area_um2,28236.2
cre,die_area_um2,29719.9
cre,excepted_endpoints,352
cre,exceptions,22
cre,hold_slack_ns,0.007006
cre,max_delays_ns,11.25
cre,period_ns,1.25
cre,power_mw,76.4473
cre,setup_slack_ns,0.128828
cre,synth_cells,39905
cre,timed_endpoints,45110
cre,wire_length_um,393824
cre_1000,bench_copy_gbps,16
cre_1000,bench_free_cycles,54
cre_1000,bench_free_low_cycles,53
cre_1000,bench_latency_cycles,6
cre_1000,bench_requests_per_cycle,2
cre_1000,cell_area_um2,7942.79
cre_1000,core_area_um2,28236.2
cre_1000,die_area_um2,29719.9
cre_1000,excepted_endpoints,352
cre_1000,exceptions,22
cre_1000,hold_slack_ns,0.007765
cre_1000,max_delays_ns,11
cre_1000,period_ns,1
cre_1000,power_mw,77.0969
cre_1000,setup_slack_ns,0.058994
cre_1000,synth_cells,38708
cre_1000,timed_endpoints,45162
cre_1000,wire_length_um,398089
cre_800,bench_copy_gbps,12.8
cre_800,bench_free_cycles,54
cre_800,bench_free_low_cycles,53
cre_800,bench_latency_cycles,6
cre_800,bench_requests_per_cycle,2
cre_800,cell_area_um2,7857.63
cre_800,core_area_um2,28236.2
cre_800,die_area_um2,29719.9
cre_800,excepted_endpoints,352
cre_800,exceptions,22
cre_800,hold_slack_ns,0.009313
cre_800,max_delays_ns,11.25
cre_800,period_ns,1.25
cre_800,power_mw,76.5469
cre_800,setup_slack_ns,0.154999
cre_800,synth_cells,39707
cre_800,timed_endpoints,45126
cre_800,wire_length_um,386027
cre_900,bench_copy_gbps,14.401
cre_900,bench_free_cycles,54
cre_900,bench_free_low_cycles,53
cre_900,bench_latency_cycles,6
cre_900,bench_requests_per_cycle,2
cre_900,cell_area_um2,7864.57
cre_900,core_area_um2,28236.2
cre_900,die_area_um2,29719.9
cre_900,excepted_endpoints,352
cre_900,exceptions,22
cre_900,hold_slack_ns,0.008375
cre_900,max_delays_ns,11.111
cre_900,period_ns,1.111
cre_900,power_mw,85.8939
cre_900,setup_slack_ns,0.099006
cre_900,synth_cells,39776
cre_900,timed_endpoints,45110
cre_900,wire_length_um,400823
cre_900_narrow,bench_copy_gbps,14.401
cre_900_narrow,bench_free_cycles,54
cre_900_narrow,bench_free_low_cycles,53
cre_900_narrow,bench_latency_cycles,6
cre_900_narrow,bench_requests_per_cycle,2
cre_900_narrow,cell_area_um2,7779.19
cre_900_narrow,core_area_um2,28236.2
cre_900_narrow,die_area_um2,29719.9
cre_900_narrow,excepted_endpoints,352
cre_900_narrow,exceptions,22
cre_900_narrow,hold_slack_ns,0.008124
cre_900_narrow,max_delays_ns,11.111
cre_900_narrow,period_ns,1.111
cre_900_narrow,power_mw,68.3018
cre_900_narrow,setup_slack_ns,0.098375
cre_900_narrow,synth_cells,38397
cre_900_narrow,timed_endpoints,45162
cre_900_narrow,wire_length_um,373044
cre_900_power,bench_copy_gbps,14.401
cre_900_power,bench_free_cycles,54
cre_900_power,bench_free_low_cycles,53
cre_900_power,bench_latency_cycles,6
cre_900_power,bench_requests_per_cycle,2
cre_900_power,cell_area_um2,7825.45
cre_900_power,core_area_um2,28236.2
cre_900_power,die_area_um2,29719.9
cre_900_power,excepted_endpoints,352
cre_900_power,exceptions,22
cre_900_power,hold_slack_ns,0.006259
cre_900_power,max_delays_ns,11.111
cre_900_power,period_ns,1.111
cre_900_power,power_mw,68.3927
cre_900_power,setup_slack_ns,0.070881
cre_900_power,synth_cells,38397
cre_900_power,timed_endpoints,45162
cre_900_power,wire_length_um,385721
cre_eco1,bench_copy_gbps,12.8
cre_eco1,bench_free_cycles,54
cre_eco1,bench_free_low_cycles,53
cre_eco1,bench_latency_cycles,6
cre_eco1,bench_requests_per_cycle,2
cre_eco1,cell_area_um2,7873.81
cre_eco1,core_area_um2,28236.2
cre_eco1,die_area_um2,29719.9
cre_eco1,excepted_endpoints,352
cre_eco1,exceptions,22
cre_eco1,hold_slack_ns,0.007135
cre_eco1,max_delays_ns,11.25
cre_eco1,period_ns,1.25
cre_eco1,power_mw,76.429
cre_eco1,setup_slack_ns,0.128874
cre_eco1,synth_cells,39620
cre_eco1,timed_endpoints,45110
cre_eco1,wire_length_um,396983
