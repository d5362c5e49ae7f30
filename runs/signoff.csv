name,figure,value
flow_engine,bench_lookup_latency_cycles,9
flow_engine,bench_lookups_per_kcycle,1876
flow_engine,cell_area_um2,7143.47
flow_engine,core_area_um2,111794
flow_engine,die_area_um2,112510
flow_engine,excepted_endpoints,512
flow_engine,exceptions,6
flow_engine,hold_slack_ns,0.009643
flow_engine,max_delays_ns,0.909
flow_engine,period_ns,0.909
flow_engine,power_mw,424.232
flow_engine,setup_slack_ns,0.019935
flow_engine,synth_cells,31065
flow_engine,timed_endpoints,33170
flow_engine,wire_length_um,546382
flow_shard,bench_lookup_latency_cycles,9
flow_shard,bench_lookups_per_kcycle,1876
flow_shard,cell_area_um2,1110.79
flow_shard,core_area_um2,7874.34
flow_shard,die_area_um2,8050.99
flow_shard,excepted_endpoints,0
flow_shard,exceptions,2
flow_shard,hold_slack_ns,0.017063
flow_shard,period_ns,0.909
flow_shard,power_mw,50.1722
flow_shard,setup_slack_ns,0.118495
flow_shard,synth_cells,6487
flow_shard,timed_endpoints,7176
flow_shard,wire_length_um,65961.8
