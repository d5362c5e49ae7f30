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

# Fixed DMA record formats
# Record fields that no record kind uses are driven 0, and response bits above the backend field are not read, as
# the interface description's host traffic tables give them.
[[allow]]
what = "constant_output"
names = [
  "dma_out_data[63]", "dma_out_data[94]", "dma_out_data[95]", "dma_out_data[96]", "dma_out_data[97]",
  "dma_out_data[98]", "dma_out_data[99]", "dma_out_data[100]", "dma_out_data[101]", "dma_out_data[102]",
  "dma_out_data[103]", "dma_out_data[104]", "dma_out_data[105]", "dma_out_data[106]", "dma_out_data[107]",
  "dma_out_data[108]", "dma_out_data[109]", "dma_out_data[110]", "dma_out_data[111]", "dma_out_data[112]",
  "dma_out_data[113]", "dma_out_data[114]", "dma_out_data[115]", "dma_out_data[116]", "dma_out_data[117]",
  "dma_out_data[118]", "dma_out_data[119]", "dma_out_data[120]", "dma_out_data[121]", "dma_out_data[122]",
  "dma_out_data[123]", "dma_out_data[127]"
]
reason = "bits 63, 94 to 123 and 127 of a record to the host belong to no field of any record kind and are 0"

[[allow]]
what = "unread_input"
names = [
  "dma_in_data[25]", "dma_in_data[26]", "dma_in_data[27]", "dma_in_data[28]", "dma_in_data[29]", "dma_in_data[30]",
  "dma_in_data[31]", "dma_in_data[32]", "dma_in_data[33]", "dma_in_data[34]", "dma_in_data[35]", "dma_in_data[36]",
  "dma_in_data[37]", "dma_in_data[38]", "dma_in_data[39]", "dma_in_data[40]", "dma_in_data[41]", "dma_in_data[42]",
  "dma_in_data[43]", "dma_in_data[44]", "dma_in_data[45]", "dma_in_data[46]", "dma_in_data[47]", "dma_in_data[48]",
  "dma_in_data[49]", "dma_in_data[50]", "dma_in_data[51]", "dma_in_data[52]", "dma_in_data[53]", "dma_in_data[54]",
  "dma_in_data[55]", "dma_in_data[56]", "dma_in_data[57]", "dma_in_data[58]", "dma_in_data[59]", "dma_in_data[60]",
  "dma_in_data[61]", "dma_in_data[62]", "dma_in_data[63]", "dma_in_data[64]", "dma_in_data[65]", "dma_in_data[66]",
  "dma_in_data[67]", "dma_in_data[68]", "dma_in_data[69]", "dma_in_data[70]", "dma_in_data[71]", "dma_in_data[72]",
  "dma_in_data[73]", "dma_in_data[74]", "dma_in_data[75]", "dma_in_data[76]", "dma_in_data[77]", "dma_in_data[78]",
  "dma_in_data[79]", "dma_in_data[80]", "dma_in_data[81]", "dma_in_data[82]", "dma_in_data[83]", "dma_in_data[84]",
  "dma_in_data[85]", "dma_in_data[86]", "dma_in_data[87]", "dma_in_data[88]", "dma_in_data[89]", "dma_in_data[90]",
  "dma_in_data[91]", "dma_in_data[92]", "dma_in_data[93]", "dma_in_data[94]", "dma_in_data[95]", "dma_in_data[96]",
  "dma_in_data[97]", "dma_in_data[98]", "dma_in_data[99]", "dma_in_data[100]", "dma_in_data[101]",
  "dma_in_data[102]", "dma_in_data[103]", "dma_in_data[104]", "dma_in_data[105]", "dma_in_data[106]",
  "dma_in_data[107]", "dma_in_data[108]", "dma_in_data[109]", "dma_in_data[110]", "dma_in_data[111]",
  "dma_in_data[112]", "dma_in_data[113]", "dma_in_data[114]", "dma_in_data[115]", "dma_in_data[116]",
  "dma_in_data[117]", "dma_in_data[118]", "dma_in_data[119]", "dma_in_data[120]", "dma_in_data[121]",
  "dma_in_data[122]", "dma_in_data[123]", "dma_in_data[124]", "dma_in_data[125]", "dma_in_data[126]",
  "dma_in_data[127]"
]
reason = "a read response uses bits 0 to 24 of the 128-bit DMA word; the rest carry no field"

# Committed hand-off views, held to the ones that make views builds from the final database
[[rebuilt]]
committed = "views/flow_engine/flow_engine.lef"
built = "build/flow_engine/handoff/flow_engine.lef"

[[rebuilt]]
committed = "views/flow_engine/flow_engine_*.lib"
built = "build/flow_engine/handoff/flow_engine_*.lib"
