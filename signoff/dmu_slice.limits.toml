# Demura engine slice partition: the specification's limits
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

# Core clock, 137 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 52% standard-cell utilization of the free core
# (2,200.32 x 661.50 um at 175 rows); a reshaped outline keeps this area
[[goal]]
figure = "die_area_um2"
max = 1456000

# Release 2.0: power on the whole workload run at the 7.30 ns period, at
# most 70% of release 1.1's 35.8 mW
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 25.0
