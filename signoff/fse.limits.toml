# Starthroat-FSE limits, from the specification
kind = "block"
kit = "asap7"

# ceiling on size: twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# macro power budgets for static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

# crossings and asynchronous inputs, one core period
[timing]
max_delay_ns = 0.7407

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.48148
uncertainty_ns = [0.008, 0.0444]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 2.96296
uncertainty_ns = [0.008, 0.0889]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets against the mean clock arrival
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 1.33]
output_ns = [0.0, 1.33]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput: one pixel per core cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# outline at 62% utilization and 1.5:1, three lanes: about 345.5 x 230.3 um
[[goal]]
figure = "die_area_um2"
max = 80000
