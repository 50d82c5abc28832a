include = "signoff/rps_bank.limits.toml"
design = "designs/rps_bank_eco.json"

[files]
synth = "build/rps_bank_eco/synth.v"
def = "build/rps_bank_eco/final.def"
gds = "build/rps_bank_eco/final.gds"

# The change is made in metal only on the base's routed layout: the same cells in the same places, the
# same pins and outline, and the same clock tree. Its netlist and wiring change.
[frozen]
start = "build/rps_bank/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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

# Partition budgets: the outside's share of each port group in the functional mode, as the partition's
# constraints give it (integration notes, section Partition budgets). Hold is bounded by the fast corner's
# figure, which is the higher one. The first entry holds every port to the loosest of them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.59]
output_ns = [0.0, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [-0.035, 0.675]

[[timing.port]]
name = "rsp_release*"
modes = ["func"]
input_ns = [-0.030, 0.66]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_ns = [-0.025, 0.615]

[[timing.port]]
name = "rsp_data*"
modes = ["func"]
output_ns = [-0.025, 0.615]

[[timing.port]]
name = "slot_req"
modes = ["func"]
output_ns = [-0.020, 0.625]

[[timing.port]]
name = "load_index*"
modes = ["func"]
input_ns = [0.005, 0.765]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.030, 0.635]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [-0.025, 0.62]

[[timing.port]]
name = "marker_ready"
modes = ["func"]
input_ns = [-0.015, 0.625]

[[timing.port]]
name = "marker_valid"
modes = ["func"]
output_ns = [-0.030, 0.775]

[[timing.port]]
name = "marker_data*"
modes = ["func"]
output_ns = [-0.030, 0.775]

[[timing.port]]
name = "ack_valid"
modes = ["func"]
input_ns = [-0.020, 0.69]

[[timing.port]]
name = "ack_data*"
modes = ["func"]
input_ns = [-0.020, 0.69]

[[timing.port]]
name = "ack_ready"
modes = ["func"]
output_ns = [0.000, 0.845]

[[timing.port]]
name = "mode_ready"
modes = ["func"]
input_ns = [-0.015, 0.645]

[[timing.port]]
name = "mode_valid"
modes = ["func"]
output_ns = [-0.030, 0.74]

[[timing.port]]
name = "mode_data*"
modes = ["func"]
output_ns = [-0.030, 0.74]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.015, 0.59]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.015, 0.865]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.015, 7.5]
output_ns = [-0.015, 7.5]

# The epoch test's fault, which the migration run must catch on the changed sources
[[fault]]
patch = "tests/cases/flip_epoch_bit3.patch"
build = "make eco_sources ECO=1"
fails = "bench:run/test=migration"
