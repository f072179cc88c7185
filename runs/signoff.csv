name,figure,value
ege_shard,bench_acc_lanes,4
ege_shard,bench_bus_latency,3
ege_shard,bench_grad_rows_per_cycle_one_shard,0.25
ege_shard,bench_lookup_latency,10
ege_shard,bench_lookup_rate,3.288
ege_shard,bench_peak_lookup_rate,4
ege_shard,cell_area_um2,3553.31
ege_shard,core_area_um2,22215.6
ege_shard,die_area_um2,22867.5
ege_shard,excepted_endpoints,0
ege_shard,exceptions,4
ege_shard,hold_slack_ns,0.005101
ege_shard,period_ns,1
ege_shard,power_mw,52.7299
ege_shard,setup_slack_ns,0.009872
ege_shard,synth_cells,23777
ege_shard,timed_endpoints,15862
ege_shard,wire_length_um,287571
