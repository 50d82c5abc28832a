# Speed grade at 1 GHz: the clock period at 1.000 ns. The blocks around this one keep their share of the
# cycle, so each port budget is the 937.5 MHz grade's times 0.9375, rounded up to the next picosecond.
# Everything else is the 937.5 MHz grade's.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.399]
output_ns = [0.0, 0.399]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "marker_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mode_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fabric_load*"
modes = ["func"]
input_ns = [0.0, 0.549]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.9

[[goal]]
figure = "bench_bank_lookups_per_cycle"
min = 0.9

[[goal]]
figure = "bench_latency_max_cycles"
max = 11

[[goal]]
figure = "latency_spread"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0
