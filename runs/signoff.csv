name,figure,value
srlu,bench_cycles,4729
srlu,bench_hit_latency_cycles,8
srlu,bench_hit_warps_per_cycle,1
srlu,bench_return_gbps,136.5
srlu,bench_return_latency_cycles,3
srlu,bench_sustained_from_ns,886.9
srlu,bench_sustained_to_ns,2761.9
srlu,cell_area_um2,29347.4
srlu,core_area_um2,92728.8
srlu,die_area_um2,94319.8
srlu,excepted_endpoints,220
srlu,exceptions,9
srlu,hold_slack_ns,0.004954
srlu,max_delays_ns,0.9375
srlu,period_ns,0.9375
srlu,power_mw,167.235
srlu,setup_slack_ns,0.033668
srlu,synth_cells,140884
srlu,timed_endpoints,181874
srlu,wire_length_um,2.42005e+06
