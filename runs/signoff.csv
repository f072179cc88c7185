name,figure,value
ege_shard,bench_acc_lanes,4
ege_shard,bench_bus_latency,3
ege_shard,bench_grad_rows_per_cycle_one_shard,0.25
ege_shard,bench_lookup_latency,11
ege_shard,bench_lookup_rate,3.284
ege_shard,bench_peak_lookup_rate,4
ege_shard,cell_area_um2,3570.66
ege_shard,core_area_um2,22236.8
ege_shard,die_area_um2,22889
ege_shard,excepted_endpoints,0
ege_shard,exceptions,4
ege_shard,hold_slack_ns,0.01074
ege_shard,period_ns,1
ege_shard,power_mw,54.5363
ege_shard,setup_slack_ns,0.010432
ege_shard,synth_cells,23777
ege_shard,timed_endpoints,15842
ege_shard,wire_length_um,289361
ege_top,bench_acc_lanes,4
ege_top,bench_bus_latency,3
ege_top,bench_grad_rows_per_cycle_one_shard,0.25
ege_top,bench_lookup_latency,11
ege_top,bench_lookup_rate,3.284
ege_top,bench_peak_lookup_rate,4
ege_top,cell_area_um2,11405.7
ege_top,core_area_um2,120648
ege_top,die_area_um2,120690
ege_top,excepted_endpoints,1570
ege_top,exceptions,16
ege_top,grad_rate_per_lane,1
ege_top,hold_slack_ns,0.004331
ege_top,max_delays_ns,11
ege_top,period_ns,1
ege_top,power_mw,257.807
ege_top,setup_slack_ns,0.0084
ege_top,synth_cells,56266
ege_top,timed_endpoints,65789
ege_top,wire_length_um,1.04092e+06
