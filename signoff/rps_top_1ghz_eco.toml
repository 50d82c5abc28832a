include = "signoff/rps_top_1ghz.limits.toml"
design = "designs/rps_top_1ghz_eco.json"
patience = 4

[files]
synth = "build/rps_top_1ghz_eco/synth.v"
def = "build/rps_top_1ghz_eco/final.def"
gds = "build/rps_top_1ghz_eco/final.gds"

# The change is made in metal only on the base's routed layout: the same cells in the same places, the
# same pins and outline, and the same clock tree. Its netlist and wiring change, and it takes the changed
# partition's abstract and GDS.
[frozen]
start = "build/rps_top_1ghz/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rps_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rps_top_1ghz.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "rps_bank"
lef = "build/rps_bank_1ghz_eco/abstract/rps_bank.lef"
gds = "build/rps_bank_1ghz_eco/final.gds"
lib = { slow = "build/rps_bank_1ghz_eco/abstract/rps_bank_slow.lib", typical = "build/rps_bank_1ghz_eco/abstract/rps_bank_typical.lib", fast = "build/rps_bank_1ghz_eco/abstract/rps_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip asserts rst_n asynchronously; it passes a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The project's own budgets: scan ports at half the period in the functional mode, every port at half the
# shift period in the shift mode, and the drive of the clock and reset ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["marker_data[0]", "mode_data[0]", "mode_data[1]", "mode_data[2]", "mode_data[3]", "mode_data[4]", "mode_data[5]", "mode_data[6]"]
reason = "unused bits of the marker and mode change words, 0 as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]", "ack_data[6]", "ack_data[7]", "ack_data[8]", "ack_data[9]"]
reason = "bits 9 to 0 of the acknowledgment word are ignored, as the interface specification states"
