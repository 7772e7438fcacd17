include = "signoff/prs_engine.limits.toml"
design = "$src/designs/prs_engine.json"

# The metal-only ECO's build folder, on the kit update ECO's routed engine; the
# reference is the revised RTL, synthesized as the base was, and the design
# and bench are the patched copies.
[vars]
meco = "build/metal_engine"
eco = "build/eco_engine"
src = "build/metal_eco/src"

[files]
synth = "$meco/synth/prs_engine.v"
def = "$meco/results/6_final.def"
gds = "$meco/results/6_final.gds"

# the kit update's extraction rules and cell LEFs, as after the kit update ECO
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

# A metal-only change: every cell of the kit-updated engine stays in its
# place, and M6, which the patch's nets do not reach, is unchanged. Spares
# take new connections only.
[frozen]
start = "$meco/start/6_final_open.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "V5"]
reason = "the spec revision is wired onto spare gates on M1 to M5 and their vias alone"

[[timing.port]]
name = "phv_ready"
input_ns = [0.02, 0.443]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.02, 0.443]
output_ns = [0.0, 0.443]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.02, 0.643]
output_ns = [0.0, 0.643]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/prs_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
