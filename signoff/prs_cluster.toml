# The bump feed points are generated from the floorplan (make cluster-bumps).
include = ["signoff/prs_cluster.limits.toml", "signoff/prs_cluster.bumps.toml"]
design = "designs/prs_cluster.json"
related_clocks = [["clk", "aclk"]]

# The clocks come from the chip's tree through a buffer like the data ports'.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "aclk"
driver = "BUFx2_ASAP7_75t_L"

# Ports that the locked budgets leave out. The resets are synchronous at the
# pins and take their clock's interface budget. Scan takes what the engines'
# scan budget leaves outside the cluster once the wires to the far engines
# are paid.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.945]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# In shift mode the interfaces keep their functional budgets.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "phv_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.945]
output_ns = [0.0, 0.945]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[files]
synth = "build/prs_cluster/synth/prs_cluster.v"
def = "build/prs_cluster/results/6_final.def"
gds = "build/prs_cluster/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_cluster.sdc"]

[[macro]]
name = "prs_engine"
lef = "build/prs_engine/views/prs_engine.lef"
gds = "build/prs_engine/results/6_final.gds"
lib = { slow = "build/prs_engine/views/prs_engine_slow.lib", typical = "build/prs_engine/views/prs_engine_typical.lib", fast = "build/prs_engine/views/prs_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv", "models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv", "models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "models/fakeram_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The table port answers OKAY (0b00) or SLVERR (0b10) and never EXOKAY or
# DECERR, so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
