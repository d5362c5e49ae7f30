# Flow-table lookup engine, top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the 16,000-instance estimate
cells = 32000

# The top's share of the 2% static IR-drop budget per rail
[limits]
ir_drop_pct = 1.5

# Top signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core and host clocks are asynchronous: no crossing bound beyond one core period
[timing]
max_delay_ns = 0.909

# Scan shift at 100 MHz, both clocks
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

# Host DMA clock, 500 MHz
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan ports: 30% of the clock period each side
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Ingress pipes and the core reset, west edge
[[timing.port]]
name = ["ing0_*", "ing1_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Lookup results, east edge
[[timing.port]]
name = ["res0_*", "res1_*"]
modes = ["func"]
output_ns = [0.0, 0.410]
load_ff = 4.0

# Host DMA and the host reset, north edge
[[timing.port]]
name = ["dma_*", "host_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock pins
[[timing.port]]
name = ["clk", "host_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Functional ports during scan shift: 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained lookup rate on uniformly hashed keys, two offered per cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1800

# Lookup latency, ingress port to result port, without contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

# Outline of two rows of four shards at 52% utilization, 12 um channels and the spine, 2:1, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 112600
