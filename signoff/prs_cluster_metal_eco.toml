# Metal-only ECO of the cluster, on the kit update ECO's routed cluster, with
# the patched engine. The bump feed points are those of the base floorplan.
include = ["signoff/prs_cluster.limits.toml", "signoff/prs_cluster.bumps.toml"]
design = "$src/designs/prs_cluster.json"
related_clocks = [["clk", "aclk"]]

# the metal ECO's build folder, with the revised RTL synthesized as the
# reference, the kit update ECO's folder for the kit, the patched engine's,
# and the patched copies of the design and bench
[vars]
meco = "build/metal_cluster"
eco = "build/eco_cluster"
engine = "build/metal_engine"
src = "build/metal_eco/src"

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
synth = "$meco/synth/prs_cluster.v"
def = "$meco/results/6_final.def"
gds = "$meco/results/6_final.gds"

# updated kit: extraction rules with 8% more capacitance on M1 to M7, and cell
# LEFs without any xp cell, so that one left in the layout fails
[[corner]]
name = "SS"
role = "slow"
rcx = "$eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$eco/kit/rcx_patterns.rules"

[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "$eco/kit/asap7sc7p5t_28_L_1x_220121a.lef",
  "$eco/kit/asap7sc7p5t_28_R_1x_220121a.lef",
  "$eco/kit/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# A metal-only change: every cell of the kit-updated cluster stays in its
# place, and M6 and M7, which the patch's nets do not reach, are unchanged.
# Spares take new connections only.
[frozen]
start = "$meco/start/6_final_open.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "V5", "V6"]
reason = "the spec revision is wired onto spare gates on M2 to M5 and their vias alone"

[[mode]]
name = "func"
sdc = ["constraints/prs_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_cluster.sdc"]

# the patched engine, whose abstract is the kit update ECO's, judged by its own
# metal ECO run
[[macro]]
name = "prs_engine"
lef = "$engine/views/prs_engine.lef"
gds = "$engine/results/6_final.gds"
lib = { slow = "$engine/views/prs_engine_slow.lib", typical = "$engine/views/prs_engine_typical.lib", fast = "$engine/views/prs_engine_fast.lib" }
report = "build/signoff/prs_engine_metal_eco/report.json"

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
