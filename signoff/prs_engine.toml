include = "signoff/prs_engine.limits.toml"
design = "designs/prs_engine.json"

# the engine's build folder; -D engine=FOLDER judges another build of it
[vars]
engine = "build/prs_engine"

[files]
synth = "$engine/synth/prs_engine.v"
def = "$engine/results/6_final.def"
gds = "$engine/results/6_final.gds"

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
