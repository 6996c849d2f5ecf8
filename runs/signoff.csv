name,figure,value
sack,bench_latency_cycles,8
sack,bench_range_rate_mrps,850.3
sack,bench_steady_end_ns,4468.3
sack,bench_steady_start_ns,352.3
sack,cell_area_um2,5058.79
sack,core_area_um2,20666.4
sack,die_area_um2,21952.7
sack,excepted_endpoints,461
sack,exceptions,17
sack,hold_slack_ns,0.009855
sack,max_delays_ns,1.176
sack,period_ns,1.176
sack,power_mw,152.439
sack,setup_slack_ns,0.018994
sack,synth_cells,33585
sack,timed_endpoints,19585
sack,wire_length_um,510995
sack_dsack,bench_latency_cycles,8
sack_dsack,bench_range_rate_mrps,850.3
sack_dsack,bench_steady_end_ns,4468.3
sack_dsack,bench_steady_start_ns,352.3
sack_dsack,cell_area_um2,5097.66
sack_dsack,core_area_um2,20666.4
sack_dsack,die_area_um2,21952.7
sack_dsack,eco_instances,360
sack_dsack,excepted_endpoints,465
sack_dsack,exceptions,17
sack_dsack,hold_slack_ns,0.010262
sack_dsack,max_delays_ns,1.176
sack_dsack,period_ns,1.176
sack_dsack,power_mw,152.527
sack_dsack,setup_slack_ns,0.010848
sack_dsack,synth_cells,34284
sack_dsack,timed_endpoints,19597
sack_dsack,wire_length_um,514396
