name,figure,value
flow_shard,bench_lookup_latency_cycles,9
flow_shard,bench_lookups_per_kcycle,1876
flow_shard,cell_area_um2,1164.85
flow_shard,core_area_um2,7874.34
flow_shard,die_area_um2,8050.99
flow_shard,excepted_endpoints,0
flow_shard,exceptions,2
flow_shard,hold_slack_ns,0.013412
flow_shard,period_ns,0.909
flow_shard,power_mw,50.2535
flow_shard,setup_slack_ns,0.065114
flow_shard,synth_cells,6487
flow_shard,timed_endpoints,6996
flow_shard,wire_length_um,66596.4
