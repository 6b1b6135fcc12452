kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.0172

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.430]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.490]
against = "mean"

[[timing.port]]
name = ["apb_p*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0
fakeram7_64x28 = 0.6

[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "die_area_um2"
max = 18110
