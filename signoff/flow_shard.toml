# Flow shard sign-off
include = "signoff/flow_shard.limits.toml"
design = "designs/flow_shard.json"

[files]
synth = "build/flow_shard/synth.v"
odb = "build/flow_shard/final.odb"
gds = "build/flow_shard/final.gds"

# Trimmed kit
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# SRAM macro, typical view only
[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# Modes from one constraint source
[[mode]]
name = "func"
sdc = ["constraints/flow_shard.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/flow_shard.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition budgets, against the mean clock arrival
[[timing.port]]
name = ["req_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rsp_*", "vic_*"]
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# Committed hand-off views, held to the ones that make views builds from the final database
[[rebuilt]]
committed = "views/flow_shard/flow_shard.lef"
built = "build/flow_shard/handoff/flow_shard.lef"

[[rebuilt]]
committed = "views/flow_shard/flow_shard_*.lib"
built = "build/flow_shard/handoff/flow_shard_*.lib"
