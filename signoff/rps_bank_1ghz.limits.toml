# Speed grade at 1 GHz: the same partition and outline with the clock period at 1.000 ns. Macro power at
# the full lookup rate scales with the clock (x 1.0667). Everything else is the 937.5 MHz grade's.
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power.macro_mw]
fakeram_256x64 = 4.27
fakeregfile_128x64 = 3.2
fakeregfile_32x46 = 1.07

# The outline is the 937.5 MHz grade's: the speed grade drops into the same place in the top.
[[goal]]
figure = "die_area_um2"
min = 8500
max = 9250
