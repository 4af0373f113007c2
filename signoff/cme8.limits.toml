kind = "block"
kit = "asap7"
cells = 228000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 1.5 mW per memory for the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5 }

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# read request and return, west edge
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# write stream and block descriptors, east edge
[[timing.port]]
name = ["wr_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# job queue, north edge
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# register interface and its phase, north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# scan ports are idle in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# clock and asynchronous resets
[[timing.port]]
name = ["core_clk", "core_rst_n", "reg_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# every port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# records and pass markers leaving the merge tree per 1000 cycles of the sustained workload
[[goal]]
figure = "bench_tree_records_per_kcycle"
min = 1000
