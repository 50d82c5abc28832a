include = "signoff/rps_bank.limits.toml"
design = "designs/rps_bank.json"

[files]
synth = "build/rps_bank/synth.v"
def = "build/rps_bank/final.def"
gds = "build/rps_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rps_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rps_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
