# Flow engine sign-off
include = ["signoff/flow_engine.limits.toml", "signoff/flow_engine.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow_engine/synth/synth.v"
odb = "build/flow_engine/final.odb"
gds = "build/flow_engine/final.gds"

# Trimmed kit
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# SRAM macro inside each shard, typical view only
[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# Hardened shard partition
[[macro]]
name = "flow_shard"
lef = "build/flow_shard/views/flow_shard.lef"
gds = "build/flow_shard/final.gds"
lib = { slow = "build/flow_shard/views/flow_shard_slow.lib", typical = "build/flow_shard/views/flow_shard_typical.lib", fast = "build/flow_shard/views/flow_shard_fast.lib" }
report = "build/signoff/flow_shard/report.json"

# Modes from one constraint source
[[mode]]
name = "func"
sdc = ["constraints/flow_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/flow_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# Crossings between the core and host clocks
# host_rst_n is a synchronous input of the host domain, timed against host_clk, so it is no crossing of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_in_fifo.read_gray", "u_host.u_in_fifo.read_pointer[3]", "u_host.u_in_fifo.write_gray",
        "u_host.u_in_fifo.write_pointer[3]", "u_host.u_out_fifo.read_gray", "u_host.u_out_fifo.read_pointer[3]",
        "u_host.u_out_fifo.write_gray", "u_host.u_out_fifo.write_pointer[3]", "u_host.u_link.core_up",
        "u_host.u_link.host_idle", "u_host.u_link.host_up", "u_host.u_link.host_reset"]
reason = "Gray-coded FIFO pointers and the link handshake bits, each through the two-flop sync_bit wrapper"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_out_fifo.g_word[*].word"]
to = ["u_host.u_out_fifo.read_data"]
reason = "an outbound FIFO word is read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_in_fifo.g_word[*].word"]
to = ["u_host.u_in_fifo.read_data"]
reason = "an inbound FIFO word is read only behind the synchronized write pointer"
