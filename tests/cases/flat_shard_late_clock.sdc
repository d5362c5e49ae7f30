# Shard constraints with a late clock entry

source constraints/flow_shard.sdc

# Delay the clock by 450 ps ahead of the clk pin, which puts every sink past the 595 ps insertion limit.
set_clock_latency -source 450 [get_clocks clk]
