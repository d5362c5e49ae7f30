# Shard constraints with a wide setup uncertainty

source constraints/flow_shard.sdc

# Widen the setup uncertainty from 27 to 150 ps, which leaves the shard's worst paths with negative slack.
set_clock_uncertainty -setup 150 [get_clocks clk]
