name,figure,value
sack,bench_latency_cycles,8
sack,bench_range_rate_mrps,850.3
sack,bench_steady_end_ns,4468.3
sack,bench_steady_start_ns,352.3
sack,cell_area_um2,5147.28
sack,core_area_um2,20849.8
sack,die_area_um2,22143.4
sack,excepted_endpoints,465
sack,exceptions,17
sack,hold_slack_ns,0.010095
sack,max_delays_ns,1.176
sack,period_ns,1.176
sack,power_mw,119.052
sack,setup_slack_ns,0.182794
sack,synth_cells,34756
sack,timed_endpoints,20539
sack,wire_length_um,507042
sack_1ghz,bench_latency_cycles,8
sack_1ghz,bench_range_rate_mrps,1000
sack_1ghz,bench_steady_end_ns,3814.6
sack_1ghz,bench_steady_start_ns,314.6
sack_1ghz,cell_area_um2,5147.28
sack_1ghz,core_area_um2,20849.8
sack_1ghz,die_area_um2,22143.4
sack_1ghz,excepted_endpoints,465
sack_1ghz,exceptions,17
sack_1ghz,hold_slack_ns,0.010095
sack_1ghz,max_delays_ns,1
sack_1ghz,period_ns,1
sack_1ghz,power_mw,140.252
sack_1ghz,setup_slack_ns,0.006794
sack_1ghz,synth_cells,34756
sack_1ghz,timed_endpoints,20539
sack_1ghz,wire_length_um,507042
sack_768,bench_latency_cycles,8
sack_768,bench_range_rate_mrps,850.3
sack_768,bench_steady_end_ns,4468.3
sack_768,bench_steady_start_ns,352.3
sack_768,cell_area_um2,4437.45
sack_768,core_area_um2,17370
sack_768,die_area_um2,18552.5
sack_768,excepted_endpoints,461
sack_768,exceptions,17
sack_768,hold_slack_ns,0.010231
sack_768,max_delays_ns,1.176
sack_768,period_ns,1.176
sack_768,power_mw,101.142
sack_768,setup_slack_ns,0.029364
sack_768,synth_cells,30353
sack_768,timed_endpoints,18293
sack_768,wire_length_um,405323
sack_dsack,bench_latency_cycles,8
sack_dsack,bench_range_rate_mrps,850.3
sack_dsack,bench_steady_end_ns,4468.3
sack_dsack,bench_steady_start_ns,352.3
sack_dsack,cell_area_um2,5186.85
sack_dsack,core_area_um2,20849.8
sack_dsack,die_area_um2,22143.4
sack_dsack,eco_instances,372
sack_dsack,excepted_endpoints,469
sack_dsack,exceptions,17
sack_dsack,hold_slack_ns,0.010132
sack_dsack,max_delays_ns,1.176
sack_dsack,period_ns,1.176
sack_dsack,power_mw,119.137
sack_dsack,setup_slack_ns,0.145882
sack_dsack,synth_cells,33976
sack_dsack,timed_endpoints,20551
sack_dsack,wire_length_um,510722
sack_limit3,bench_latency_cycles,8
sack_limit3,bench_range_rate_mrps,850.3
sack_limit3,bench_steady_end_ns,4468.3
sack_limit3,bench_steady_start_ns,352.3
sack_limit3,cell_area_um2,5147.28
sack_limit3,cells_changed,2
sack_limit3,core_area_um2,20849.8
sack_limit3,die_area_um2,22143.4
sack_limit3,excepted_endpoints,469
sack_limit3,exceptions,17
sack_limit3,hold_slack_ns,0.006617
sack_limit3,max_delays_ns,1.176
sack_limit3,period_ns,1.176
sack_limit3,power_mw,119.054
sack_limit3,setup_slack_ns,0.18279
sack_limit3,synth_cells,34307
sack_limit3,timed_endpoints,20541
sack_limit3,wire_length_um,507584
