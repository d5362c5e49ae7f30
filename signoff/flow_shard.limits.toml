# Flow-table shard partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: twice the 6,487 cells of the shard's first synthesis at four sub-tables, which corrects the
# 22,000-instance estimate
cells = 13000

# The shard's share of the 2% static IR-drop budget per rail
[limits]
ir_drop_pct = 0.5

# Shards route and strap on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM macro at full access rate, for power and IR
[power]
macro_mw.fakeram7_128x64 = 3.0

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Outline at 52% utilization after routing, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 8060
