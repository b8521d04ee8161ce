# Coverage engine top of the compact derivative: the 1.125 GHz engine with
# its 16 SRAMs and eight cov_lane partitions in 85% of the released die.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# shading cluster side, both streams
[[timing.port]]
name = ["tri_*", "cov_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "pclk", "presetn"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, balanced workload
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 4000

[[goal]]
figure = "bench_region_drain_cycles"
max = 256

# 85% of the released die, 1.6:1 with the long edge south, whole rows
[[goal]]
figure = "die_area_um2"
max = 120070

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# the top's own cells, 92.4% of the release's
[[goal]]
figure = "cell_area_um2"
max = 11500
