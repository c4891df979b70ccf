# Starthroat-FSE limits of the 1.5 GHz speed grade, from the specification
# The same block, function, corners, outline and port budgets as the 1.35 GHz design; the clocks are
# faster by 1.5 / 1.35 and the macro power budgets grow with the access rate.
kind = "block"
kit = "asap7"

# ceiling on size: twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# macro power budgets for static IR drop: 4.0 and 3.0 mW at 1.35 GHz, times 1.5 / 1.35
[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram7_64x256 = 3.34

# crossings and asynchronous inputs, one core period
[timing]
max_delay_ns = 0.66667

# functional clocks: half and quarter are generated from core by two and four
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 2.66668
uncertainty_ns = [0.008, 0.080]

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

# port budgets against the mean clock arrival: the neighbours keep theirs at this grade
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

# sustained throughput: one pixel per core cycle, a 3680 x 3680 panel at 100 Hz, no underflow
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_underflow_count"
max = 0

# the outline of the 1.35 GHz design: 1.5:1, three lanes, about 345.5 x 230.3 um
[[goal]]
figure = "die_area_um2"
max = 80000
