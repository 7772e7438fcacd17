include = "signoff/prs_engine.limits.toml"
design = "designs/prs_engine.json"

[files]
synth = "build/prs_engine/results/1_synth.v"
def = "build/prs_engine/results/6_final.def"
gds = "build/prs_engine/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
