name,figure,value
srlu,bench_cycles,3355
srlu,bench_hit_latency_cycles,7
srlu,bench_hit_warps_per_cycle,1
srlu,bench_return_gbps,136.5
srlu,bench_return_latency_cycles,3
srlu,bench_sustained_from_ns,949.7
srlu,bench_sustained_to_ns,2824.8
srlu,cell_area_um2,30634.8
srlu,core_area_um2,92728.8
srlu,die_area_um2,94319.8
srlu,hold_slack_ns,0.010271
srlu,period_ns,0.9375
srlu,power_mw,170.407
srlu,setup_slack_ns,0.026893
srlu,synth_cells,136920
srlu,wire_length_um,2.45854e+06
