name,figure,value
sack,bench_latency_cycles,8
sack,bench_range_rate_mrps,850.3
sack,bench_steady_end_ns,4468.3
sack,bench_steady_start_ns,352.3
sack,cell_area_um2,5057.29
sack,core_area_um2,20666.4
sack,die_area_um2,21952.7
sack,excepted_endpoints,461
sack,exceptions,17
sack,hold_slack_ns,0.010779
sack,max_delays_ns,1.176
sack,period_ns,1.176
sack,power_mw,152.396
sack,setup_slack_ns,0.016666
sack,synth_cells,33585
sack,timed_endpoints,19567
sack,wire_length_um,524422
