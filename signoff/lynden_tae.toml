include = "signoff/lynden_tae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lynden_tae.v"
def = "build/flow/12_final.def"
gds = "build/flow/lynden_tae.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lynden_tae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lynden_tae.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"
