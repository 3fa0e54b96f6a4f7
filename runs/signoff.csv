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
