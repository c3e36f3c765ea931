kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "grant*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "add_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_switches_per_cycle"
min = 1.5

[[goal]]
figure = "bench_switch_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 46400
