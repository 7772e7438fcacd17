include = "signoff/prs_engine.limits.toml"
design = "designs/prs_engine.json"

# the ECO's build folder, and the engine's, whose synthesized netlist stays the
# reference because the ECO changes no function
[vars]
eco = "build/eco_engine"
engine = "build/prs_engine"

[files]
synth = "$engine/synth/prs_engine.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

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

# What the ECO leaves as it was: die and core, ports, pins and their order,
# the clock tree, and the cells and sites of registers, clock gates, clock and
# port buffers, taps and macros. The logic gates (synthesis names _N_) and
# the base flow's repair cells are swapped, remapped, resized or moved by the
# ECO.
[frozen]
start = "$eco/start/6_final_open.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_*", "hold*", "rebuffer*", "remap*", "load_slew*"]
reason = "the kit update swaps, remaps and resizes the logic, takes out load buffers that the wider cells leave without need, and moves it where the wider cells need room"

# Engine port budgets, from the cluster's side: every boundary path is register
# to register, with 300 ps inside for registered ports and 500 ps for phv_ready,
# which enables the output registers straight from the pin.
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
