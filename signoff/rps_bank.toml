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

# Partition budgets: each port has 590 ps outside the partition for the spine's register and wire, and the
# rest of the cycle inside (the plan, section Spine).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
