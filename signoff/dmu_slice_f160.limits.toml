# Demura engine slice partition, 160 MHz speed grade (240 Hz panel): the
# specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 15,500 cells a slice; the ceiling is twice that
cells = 31000

# 3% static drop per rail, shared equally with the top level
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 160 MHz: a 240 Hz frame of 2,458 lines leaves 271 clocks a
# line, and the coefficient line takes 270 of them
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# The outline of the 137 MHz grade: 52% standard-cell utilization of the
# free core at RTL freeze; the faster grade keeps this area
[[goal]]
figure = "die_area_um2"
max = 1456000

# Power on the whole workload run at the 6.25 ns period: the 137 MHz
# grade's 25.0 mW scaled with the clock. The run's lines come every 387
# clocks, a 168 Hz frame at this clock, so the goal bounds the energy per
# clock at that load; power at 240 Hz, with a line every 271 clocks, is
# higher and is the project's own figure
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 29.2
