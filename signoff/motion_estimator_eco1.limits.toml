# motion_estimator_eco1: the specification's limits, the same as the frozen macro's

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 1.5              # the macro's share of the 3% per rail; the chip's grid takes the rest

[routing]
top_layer = "M7"               # M8 and M9 carry the chip grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "axil_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["pyr_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["south_*", "north_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# port budgets, scan shift
[[timing.port]]
name = ["pyr_*", "vec_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["south_*", "north_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# drivers of the clock, reset and test pins
[[timing.port]]
name = ["clk", "axil_clk", "reset_n", "scan_enable", "test_mode"]
driver = "BUFx8_ASAP7_75t_L"

# throughput
[[goal]]
figure = "bench_max_tile_cycles"
max = 6500

[[goal]]
figure = "bench_max_frame_cycles"
max = 384000

# outline, fixed at RTL freeze: 3:1, long edges west and east, 52% utilization
# of the frozen RTL's placed cells and the nine SRAMs (136.8 um x 410.4 um)
[[goal]]
figure = "die_area_um2"
max = 56150

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 2.98
max = 3.02
