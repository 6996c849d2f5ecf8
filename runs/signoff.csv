name,figure,value
sack,bench_latency_cycles,8
sack,bench_range_rate_mrps,850.3
sack,bench_steady_end_ns,4468.3
sack,bench_steady_start_ns,352.3
sack,cell_area_um2,5196.21
sack,core_area_um2,20666.4
sack,die_area_um2,21952.7
sack,excepted_endpoints,461
sack,exceptions,17
sack,hold_slack_ns,0.01024
sack,max_delays_ns,1.176
sack,period_ns,1.176
sack,power_mw,153.092
sack,setup_slack_ns,0.049653
sack,synth_cells,33585
sack,timed_endpoints,19719
sack,wire_length_um,513775
sack_dsack,bench_latency_cycles,8
sack_dsack,bench_range_rate_mrps,850.3
sack_dsack,bench_steady_end_ns,4468.3
sack_dsack,bench_steady_start_ns,352.3
sack_dsack,cell_area_um2,5234.96
sack_dsack,core_area_um2,20666.4
sack_dsack,die_area_um2,21952.7
sack_dsack,eco_instances,358
sack_dsack,excepted_endpoints,465
sack_dsack,exceptions,17
sack_dsack,hold_slack_ns,0.010886
sack_dsack,max_delays_ns,1.176
sack_dsack,period_ns,1.176
sack_dsack,power_mw,153.176
sack_dsack,setup_slack_ns,0.029623
sack_dsack,synth_cells,34284
sack_dsack,timed_endpoints,19731
sack_dsack,wire_length_um,517166
sack_limit3,bench_latency_cycles,8
sack_limit3,bench_range_rate_mrps,850.3
sack_limit3,bench_steady_end_ns,4468.3
sack_limit3,bench_steady_start_ns,352.3
sack_limit3,cell_area_um2,5196.21
sack_limit3,cells_changed,2
sack_limit3,core_area_um2,20666.4
sack_limit3,die_area_um2,21952.7
sack_limit3,excepted_endpoints,465
sack_limit3,exceptions,17
sack_limit3,hold_slack_ns,0.010359
sack_limit3,max_delays_ns,1.176
sack_limit3,period_ns,1.176
sack_limit3,power_mw,153.094
sack_limit3,setup_slack_ns,0.049205
sack_limit3,synth_cells,33237
sack_limit3,timed_endpoints,19721
sack_limit3,wire_length_um,514276
