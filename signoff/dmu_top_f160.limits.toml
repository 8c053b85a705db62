# Demura engine top level, 160 MHz speed grade (240 Hz panel): the
# specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 9,000 cells outside the slices; the ceiling is twice that
cells = 18000

# 3% static drop per rail, shared equally with the slices
[limits]
ir_drop_pct = 1.5

# Signals up to TopMetal1, TopMetal2 for power only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 160 MHz: a 240 Hz frame of 2,458 lines leaves 271 clocks a
# line, and the coefficient line takes 270 of them
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Pixel streams from the frame buffer: the specification's input delay,
# which the faster clock leaves as it is
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Coefficient bus from the decompressor
[[timing.port]]
name = "coef_data*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "coef_valid"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "coef_frame_start"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# Codes and strobes to the source-driver latches
[[timing.port]]
name = "code_*"
modes = ["func"]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

# APB3, 9 ns each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained throughput from the workload run, in clocks as in the 137 MHz
# grade
[[goal]]
figure = "bench_code_clocks"
max = 135

[[goal]]
figure = "bench_coef_clocks"
max = 270

# The outline of the 137 MHz grade: four slices at their 52% outline in one
# row with channels of at most 30 um, under the spine
[[goal]]
figure = "die_area_um2"
max = 7450000

# Power on the whole workload run at the 6.25 ns period, the slices
# included: the 137 MHz grade's 126.0 mW scaled with the clock. The run's
# lines come every 387 clocks, a 168 Hz frame at this clock, so the goal
# bounds the energy per clock at that load; power at 240 Hz, with a line
# every 271 clocks, is higher and is the project's own figure
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 147.0
