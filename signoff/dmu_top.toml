# Top level sign-off, 137 MHz grade
include = "signoff/dmu_top.limits.toml"
design = "designs/dmu_top.json"
patience = 3

[vars]
slice_views = "build/dmu_slice/final"

[files]
synth = "build/dmu_top/synth/dmu_top.v"
def = "build/dmu_top/final/dmu_top.def"
gds = "build/dmu_top/final/dmu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmu_top_func.sdc"]
vars = { CLK_PERIOD = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/dmu_top_shift.sdc"]
vars = { CLK_PERIOD = "7.30" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmu_slice"
lef = "$slice_views/dmu_slice.lef"
gds = "build/dmu_slice/final/dmu_slice.gds"
lib = { slow = "$slice_views/dmu_slice_slow.lib", fast = "$slice_views/dmu_slice_fast.lib", typical = "$slice_views/dmu_slice_typ.lib" }
# The slice's sign-off run of the same grade, for its verdict and its power on this grade's workload
report = "build/signoff/slice_full/report.json"

# Static drop fed from points that model the chip's rails: one every 302.4 um along the centre line of
# each TopMetal2 strap, as the flow writes them after the grid (top floorplan description, Power grid)
[power]
sources.VDD = [["TopMetal2", 156.00, 687.81], ["TopMetal2", 458.40, 687.81], ["TopMetal2", 760.80, 687.81], ["TopMetal2", 1063.20, 687.81], ["TopMetal2", 1365.60, 687.81], ["TopMetal2", 1668.00, 687.81], ["TopMetal2", 1970.40, 687.81], ["TopMetal2", 2272.80, 687.81], ["TopMetal2", 2575.20, 687.81], ["TopMetal2", 2877.60, 687.81], ["TopMetal2", 3180.00, 687.81], ["TopMetal2", 3482.40, 687.81], ["TopMetal2", 3784.80, 687.81], ["TopMetal2", 4087.20, 687.81], ["TopMetal2", 4389.60, 687.81], ["TopMetal2", 4692.00, 687.81], ["TopMetal2", 4994.40, 687.81], ["TopMetal2", 5296.80, 687.81], ["TopMetal2", 5599.20, 687.81], ["TopMetal2", 5901.60, 687.81], ["TopMetal2", 6204.00, 687.81], ["TopMetal2", 6506.40, 687.81], ["TopMetal2", 6808.80, 687.81], ["TopMetal2", 7111.20, 687.81], ["TopMetal2", 7413.60, 687.81], ["TopMetal2", 7716.00, 687.81], ["TopMetal2", 8018.40, 687.81], ["TopMetal2", 8320.80, 687.81], ["TopMetal2", 8623.20, 687.81], ["TopMetal2", 8925.60, 687.81], ["TopMetal2", 9228.00, 687.81], ["TopMetal2", 9530.40, 687.81], ["TopMetal2", 9832.80, 687.81], ["TopMetal2", 156.00, 650.01], ["TopMetal2", 458.40, 650.01], ["TopMetal2", 760.80, 650.01], ["TopMetal2", 1063.20, 650.01], ["TopMetal2", 1365.60, 650.01], ["TopMetal2", 1668.00, 650.01], ["TopMetal2", 1970.40, 650.01], ["TopMetal2", 2272.80, 650.01], ["TopMetal2", 2575.20, 650.01], ["TopMetal2", 2877.60, 650.01], ["TopMetal2", 3180.00, 650.01], ["TopMetal2", 3482.40, 650.01], ["TopMetal2", 3784.80, 650.01], ["TopMetal2", 4087.20, 650.01], ["TopMetal2", 4389.60, 650.01], ["TopMetal2", 4692.00, 650.01], ["TopMetal2", 4994.40, 650.01], ["TopMetal2", 5296.80, 650.01], ["TopMetal2", 5599.20, 650.01], ["TopMetal2", 5901.60, 650.01], ["TopMetal2", 6204.00, 650.01], ["TopMetal2", 6506.40, 650.01], ["TopMetal2", 6808.80, 650.01], ["TopMetal2", 7111.20, 650.01], ["TopMetal2", 7413.60, 650.01], ["TopMetal2", 7716.00, 650.01], ["TopMetal2", 8018.40, 650.01], ["TopMetal2", 8320.80, 650.01], ["TopMetal2", 8623.20, 650.01], ["TopMetal2", 8925.60, 650.01], ["TopMetal2", 9228.00, 650.01], ["TopMetal2", 9530.40, 650.01], ["TopMetal2", 9832.80, 650.01], ["TopMetal2", 156.00, 612.21], ["TopMetal2", 458.40, 612.21], ["TopMetal2", 760.80, 612.21], ["TopMetal2", 1063.20, 612.21], ["TopMetal2", 1365.60, 612.21], ["TopMetal2", 1668.00, 612.21], ["TopMetal2", 1970.40, 612.21], ["TopMetal2", 2272.80, 612.21], ["TopMetal2", 2575.20, 612.21], ["TopMetal2", 2877.60, 612.21], ["TopMetal2", 3180.00, 612.21], ["TopMetal2", 3482.40, 612.21], ["TopMetal2", 3784.80, 612.21], ["TopMetal2", 4087.20, 612.21], ["TopMetal2", 4389.60, 612.21], ["TopMetal2", 4692.00, 612.21], ["TopMetal2", 4994.40, 612.21], ["TopMetal2", 5296.80, 612.21], ["TopMetal2", 5599.20, 612.21], ["TopMetal2", 5901.60, 612.21], ["TopMetal2", 6204.00, 612.21], ["TopMetal2", 6506.40, 612.21], ["TopMetal2", 6808.80, 612.21], ["TopMetal2", 7111.20, 612.21], ["TopMetal2", 7413.60, 612.21], ["TopMetal2", 7716.00, 612.21], ["TopMetal2", 8018.40, 612.21], ["TopMetal2", 8320.80, 612.21], ["TopMetal2", 8623.20, 612.21], ["TopMetal2", 8925.60, 612.21], ["TopMetal2", 9228.00, 612.21], ["TopMetal2", 9530.40, 612.21], ["TopMetal2", 9832.80, 612.21], ["TopMetal2", 156.00, 574.41], ["TopMetal2", 458.40, 574.41], ["TopMetal2", 760.80, 574.41], ["TopMetal2", 1063.20, 574.41], ["TopMetal2", 1365.60, 574.41], ["TopMetal2", 1668.00, 574.41], ["TopMetal2", 1970.40, 574.41], ["TopMetal2", 2272.80, 574.41], ["TopMetal2", 2575.20, 574.41], ["TopMetal2", 2877.60, 574.41], ["TopMetal2", 3180.00, 574.41], ["TopMetal2", 3482.40, 574.41], ["TopMetal2", 3784.80, 574.41], ["TopMetal2", 4087.20, 574.41], ["TopMetal2", 4389.60, 574.41], ["TopMetal2", 4692.00, 574.41], ["TopMetal2", 4994.40, 574.41], ["TopMetal2", 5296.80, 574.41], ["TopMetal2", 5599.20, 574.41], ["TopMetal2", 5901.60, 574.41], ["TopMetal2", 6204.00, 574.41], ["TopMetal2", 6506.40, 574.41], ["TopMetal2", 6808.80, 574.41], ["TopMetal2", 7111.20, 574.41], ["TopMetal2", 7413.60, 574.41], ["TopMetal2", 7716.00, 574.41], ["TopMetal2", 8018.40, 574.41], ["TopMetal2", 8320.80, 574.41], ["TopMetal2", 8623.20, 574.41], ["TopMetal2", 8925.60, 574.41], ["TopMetal2", 9228.00, 574.41], ["TopMetal2", 9530.40, 574.41], ["TopMetal2", 9832.80, 574.41], ["TopMetal2", 156.00, 536.61], ["TopMetal2", 458.40, 536.61], ["TopMetal2", 760.80, 536.61], ["TopMetal2", 1063.20, 536.61], ["TopMetal2", 1365.60, 536.61], ["TopMetal2", 1668.00, 536.61], ["TopMetal2", 1970.40, 536.61], ["TopMetal2", 2272.80, 536.61], ["TopMetal2", 2575.20, 536.61], ["TopMetal2", 2877.60, 536.61], ["TopMetal2", 3180.00, 536.61], ["TopMetal2", 3482.40, 536.61], ["TopMetal2", 3784.80, 536.61], ["TopMetal2", 4087.20, 536.61], ["TopMetal2", 4389.60, 536.61], ["TopMetal2", 4692.00, 536.61], ["TopMetal2", 4994.40, 536.61], ["TopMetal2", 5296.80, 536.61], ["TopMetal2", 5599.20, 536.61], ["TopMetal2", 5901.60, 536.61], ["TopMetal2", 6204.00, 536.61], ["TopMetal2", 6506.40, 536.61], ["TopMetal2", 6808.80, 536.61], ["TopMetal2", 7111.20, 536.61], ["TopMetal2", 7413.60, 536.61], ["TopMetal2", 7716.00, 536.61], ["TopMetal2", 8018.40, 536.61], ["TopMetal2", 8320.80, 536.61], ["TopMetal2", 8623.20, 536.61], ["TopMetal2", 8925.60, 536.61], ["TopMetal2", 9228.00, 536.61], ["TopMetal2", 9530.40, 536.61], ["TopMetal2", 9832.80, 536.61], ["TopMetal2", 156.00, 498.81], ["TopMetal2", 458.40, 498.81], ["TopMetal2", 760.80, 498.81], ["TopMetal2", 1063.20, 498.81], ["TopMetal2", 1365.60, 498.81], ["TopMetal2", 1668.00, 498.81], ["TopMetal2", 1970.40, 498.81], ["TopMetal2", 2272.80, 498.81], ["TopMetal2", 2575.20, 498.81], ["TopMetal2", 2877.60, 498.81], ["TopMetal2", 3180.00, 498.81], ["TopMetal2", 3482.40, 498.81], ["TopMetal2", 3784.80, 498.81], ["TopMetal2", 4087.20, 498.81], ["TopMetal2", 4389.60, 498.81], ["TopMetal2", 4692.00, 498.81], ["TopMetal2", 4994.40, 498.81], ["TopMetal2", 5296.80, 498.81], ["TopMetal2", 5599.20, 498.81], ["TopMetal2", 5901.60, 498.81], ["TopMetal2", 6204.00, 498.81], ["TopMetal2", 6506.40, 498.81], ["TopMetal2", 6808.80, 498.81], ["TopMetal2", 7111.20, 498.81], ["TopMetal2", 7413.60, 498.81], ["TopMetal2", 7716.00, 498.81], ["TopMetal2", 8018.40, 498.81], ["TopMetal2", 8320.80, 498.81], ["TopMetal2", 8623.20, 498.81], ["TopMetal2", 8925.60, 498.81], ["TopMetal2", 9228.00, 498.81], ["TopMetal2", 9530.40, 498.81], ["TopMetal2", 9832.80, 498.81], ["TopMetal2", 156.00, 461.01], ["TopMetal2", 458.40, 461.01], ["TopMetal2", 760.80, 461.01], ["TopMetal2", 1063.20, 461.01], ["TopMetal2", 1365.60, 461.01], ["TopMetal2", 1668.00, 461.01], ["TopMetal2", 1970.40, 461.01], ["TopMetal2", 2272.80, 461.01], ["TopMetal2", 2575.20, 461.01], ["TopMetal2", 2877.60, 461.01], ["TopMetal2", 3180.00, 461.01], ["TopMetal2", 3482.40, 461.01], ["TopMetal2", 3784.80, 461.01], ["TopMetal2", 4087.20, 461.01], ["TopMetal2", 4389.60, 461.01], ["TopMetal2", 4692.00, 461.01], ["TopMetal2", 4994.40, 461.01], ["TopMetal2", 5296.80, 461.01], ["TopMetal2", 5599.20, 461.01], ["TopMetal2", 5901.60, 461.01], ["TopMetal2", 6204.00, 461.01], ["TopMetal2", 6506.40, 461.01], ["TopMetal2", 6808.80, 461.01], ["TopMetal2", 7111.20, 461.01], ["TopMetal2", 7413.60, 461.01], ["TopMetal2", 7716.00, 461.01], ["TopMetal2", 8018.40, 461.01], ["TopMetal2", 8320.80, 461.01], ["TopMetal2", 8623.20, 461.01], ["TopMetal2", 8925.60, 461.01], ["TopMetal2", 9228.00, 461.01], ["TopMetal2", 9530.40, 461.01], ["TopMetal2", 9832.80, 461.01], ["TopMetal2", 156.00, 423.21], ["TopMetal2", 458.40, 423.21], ["TopMetal2", 760.80, 423.21], ["TopMetal2", 1063.20, 423.21], ["TopMetal2", 1365.60, 423.21], ["TopMetal2", 1668.00, 423.21], ["TopMetal2", 1970.40, 423.21], ["TopMetal2", 2272.80, 423.21], ["TopMetal2", 2575.20, 423.21], ["TopMetal2", 2877.60, 423.21], ["TopMetal2", 3180.00, 423.21], ["TopMetal2", 3482.40, 423.21], ["TopMetal2", 3784.80, 423.21], ["TopMetal2", 4087.20, 423.21], ["TopMetal2", 4389.60, 423.21], ["TopMetal2", 4692.00, 423.21], ["TopMetal2", 4994.40, 423.21], ["TopMetal2", 5296.80, 423.21], ["TopMetal2", 5599.20, 423.21], ["TopMetal2", 5901.60, 423.21], ["TopMetal2", 6204.00, 423.21], ["TopMetal2", 6506.40, 423.21], ["TopMetal2", 6808.80, 423.21], ["TopMetal2", 7111.20, 423.21], ["TopMetal2", 7413.60, 423.21], ["TopMetal2", 7716.00, 423.21], ["TopMetal2", 8018.40, 423.21], ["TopMetal2", 8320.80, 423.21], ["TopMetal2", 8623.20, 423.21], ["TopMetal2", 8925.60, 423.21], ["TopMetal2", 9228.00, 423.21], ["TopMetal2", 9530.40, 423.21], ["TopMetal2", 9832.80, 423.21], ["TopMetal2", 156.00, 385.41], ["TopMetal2", 458.40, 385.41], ["TopMetal2", 760.80, 385.41], ["TopMetal2", 1063.20, 385.41], ["TopMetal2", 1365.60, 385.41], ["TopMetal2", 1668.00, 385.41], ["TopMetal2", 1970.40, 385.41], ["TopMetal2", 2272.80, 385.41], ["TopMetal2", 2575.20, 385.41], ["TopMetal2", 2877.60, 385.41], ["TopMetal2", 3180.00, 385.41], ["TopMetal2", 3482.40, 385.41], ["TopMetal2", 3784.80, 385.41], ["TopMetal2", 4087.20, 385.41], ["TopMetal2", 4389.60, 385.41], ["TopMetal2", 4692.00, 385.41], ["TopMetal2", 4994.40, 385.41], ["TopMetal2", 5296.80, 385.41], ["TopMetal2", 5599.20, 385.41], ["TopMetal2", 5901.60, 385.41], ["TopMetal2", 6204.00, 385.41], ["TopMetal2", 6506.40, 385.41], ["TopMetal2", 6808.80, 385.41], ["TopMetal2", 7111.20, 385.41], ["TopMetal2", 7413.60, 385.41], ["TopMetal2", 7716.00, 385.41], ["TopMetal2", 8018.40, 385.41], ["TopMetal2", 8320.80, 385.41], ["TopMetal2", 8623.20, 385.41], ["TopMetal2", 8925.60, 385.41], ["TopMetal2", 9228.00, 385.41], ["TopMetal2", 9530.40, 385.41], ["TopMetal2", 9832.80, 385.41], ["TopMetal2", 156.00, 347.61], ["TopMetal2", 458.40, 347.61], ["TopMetal2", 760.80, 347.61], ["TopMetal2", 1063.20, 347.61], ["TopMetal2", 1365.60, 347.61], ["TopMetal2", 1668.00, 347.61], ["TopMetal2", 1970.40, 347.61], ["TopMetal2", 2272.80, 347.61], ["TopMetal2", 2575.20, 347.61], ["TopMetal2", 2877.60, 347.61], ["TopMetal2", 3180.00, 347.61], ["TopMetal2", 3482.40, 347.61], ["TopMetal2", 3784.80, 347.61], ["TopMetal2", 4087.20, 347.61], ["TopMetal2", 4389.60, 347.61], ["TopMetal2", 4692.00, 347.61], ["TopMetal2", 4994.40, 347.61], ["TopMetal2", 5296.80, 347.61], ["TopMetal2", 5599.20, 347.61], ["TopMetal2", 5901.60, 347.61], ["TopMetal2", 6204.00, 347.61], ["TopMetal2", 6506.40, 347.61], ["TopMetal2", 6808.80, 347.61], ["TopMetal2", 7111.20, 347.61], ["TopMetal2", 7413.60, 347.61], ["TopMetal2", 7716.00, 347.61], ["TopMetal2", 8018.40, 347.61], ["TopMetal2", 8320.80, 347.61], ["TopMetal2", 8623.20, 347.61], ["TopMetal2", 8925.60, 347.61], ["TopMetal2", 9228.00, 347.61], ["TopMetal2", 9530.40, 347.61], ["TopMetal2", 9832.80, 347.61], ["TopMetal2", 156.00, 309.81], ["TopMetal2", 458.40, 309.81], ["TopMetal2", 760.80, 309.81], ["TopMetal2", 1063.20, 309.81], ["TopMetal2", 1365.60, 309.81], ["TopMetal2", 1668.00, 309.81], ["TopMetal2", 1970.40, 309.81], ["TopMetal2", 2272.80, 309.81], ["TopMetal2", 2575.20, 309.81], ["TopMetal2", 2877.60, 309.81], ["TopMetal2", 3180.00, 309.81], ["TopMetal2", 3482.40, 309.81], ["TopMetal2", 3784.80, 309.81], ["TopMetal2", 4087.20, 309.81], ["TopMetal2", 4389.60, 309.81], ["TopMetal2", 4692.00, 309.81], ["TopMetal2", 4994.40, 309.81], ["TopMetal2", 5296.80, 309.81], ["TopMetal2", 5599.20, 309.81], ["TopMetal2", 5901.60, 309.81], ["TopMetal2", 6204.00, 309.81], ["TopMetal2", 6506.40, 309.81], ["TopMetal2", 6808.80, 309.81], ["TopMetal2", 7111.20, 309.81], ["TopMetal2", 7413.60, 309.81], ["TopMetal2", 7716.00, 309.81], ["TopMetal2", 8018.40, 309.81], ["TopMetal2", 8320.80, 309.81], ["TopMetal2", 8623.20, 309.81], ["TopMetal2", 8925.60, 309.81], ["TopMetal2", 9228.00, 309.81], ["TopMetal2", 9530.40, 309.81], ["TopMetal2", 9832.80, 309.81], ["TopMetal2", 156.00, 272.01], ["TopMetal2", 458.40, 272.01], ["TopMetal2", 760.80, 272.01], ["TopMetal2", 1063.20, 272.01], ["TopMetal2", 1365.60, 272.01], ["TopMetal2", 1668.00, 272.01], ["TopMetal2", 1970.40, 272.01], ["TopMetal2", 2272.80, 272.01], ["TopMetal2", 2575.20, 272.01], ["TopMetal2", 2877.60, 272.01], ["TopMetal2", 3180.00, 272.01], ["TopMetal2", 3482.40, 272.01], ["TopMetal2", 3784.80, 272.01], ["TopMetal2", 4087.20, 272.01], ["TopMetal2", 4389.60, 272.01], ["TopMetal2", 4692.00, 272.01], ["TopMetal2", 4994.40, 272.01], ["TopMetal2", 5296.80, 272.01], ["TopMetal2", 5599.20, 272.01], ["TopMetal2", 5901.60, 272.01], ["TopMetal2", 6204.00, 272.01], ["TopMetal2", 6506.40, 272.01], ["TopMetal2", 6808.80, 272.01], ["TopMetal2", 7111.20, 272.01], ["TopMetal2", 7413.60, 272.01], ["TopMetal2", 7716.00, 272.01], ["TopMetal2", 8018.40, 272.01], ["TopMetal2", 8320.80, 272.01], ["TopMetal2", 8623.20, 272.01], ["TopMetal2", 8925.60, 272.01], ["TopMetal2", 9228.00, 272.01], ["TopMetal2", 9530.40, 272.01], ["TopMetal2", 9832.80, 272.01], ["TopMetal2", 156.00, 234.21], ["TopMetal2", 458.40, 234.21], ["TopMetal2", 760.80, 234.21], ["TopMetal2", 1063.20, 234.21], ["TopMetal2", 1365.60, 234.21], ["TopMetal2", 1668.00, 234.21], ["TopMetal2", 1970.40, 234.21], ["TopMetal2", 2272.80, 234.21], ["TopMetal2", 2575.20, 234.21], ["TopMetal2", 2877.60, 234.21], ["TopMetal2", 3180.00, 234.21], ["TopMetal2", 3482.40, 234.21], ["TopMetal2", 3784.80, 234.21], ["TopMetal2", 4087.20, 234.21], ["TopMetal2", 4389.60, 234.21], ["TopMetal2", 4692.00, 234.21], ["TopMetal2", 4994.40, 234.21], ["TopMetal2", 5296.80, 234.21], ["TopMetal2", 5599.20, 234.21], ["TopMetal2", 5901.60, 234.21], ["TopMetal2", 6204.00, 234.21], ["TopMetal2", 6506.40, 234.21], ["TopMetal2", 6808.80, 234.21], ["TopMetal2", 7111.20, 234.21], ["TopMetal2", 7413.60, 234.21], ["TopMetal2", 7716.00, 234.21], ["TopMetal2", 8018.40, 234.21], ["TopMetal2", 8320.80, 234.21], ["TopMetal2", 8623.20, 234.21], ["TopMetal2", 8925.60, 234.21], ["TopMetal2", 9228.00, 234.21], ["TopMetal2", 9530.40, 234.21], ["TopMetal2", 9832.80, 234.21], ["TopMetal2", 156.00, 196.41], ["TopMetal2", 458.40, 196.41], ["TopMetal2", 760.80, 196.41], ["TopMetal2", 1063.20, 196.41], ["TopMetal2", 1365.60, 196.41], ["TopMetal2", 1668.00, 196.41], ["TopMetal2", 1970.40, 196.41], ["TopMetal2", 2272.80, 196.41], ["TopMetal2", 2575.20, 196.41], ["TopMetal2", 2877.60, 196.41], ["TopMetal2", 3180.00, 196.41], ["TopMetal2", 3482.40, 196.41], ["TopMetal2", 3784.80, 196.41], ["TopMetal2", 4087.20, 196.41], ["TopMetal2", 4389.60, 196.41], ["TopMetal2", 4692.00, 196.41], ["TopMetal2", 4994.40, 196.41], ["TopMetal2", 5296.80, 196.41], ["TopMetal2", 5599.20, 196.41], ["TopMetal2", 5901.60, 196.41], ["TopMetal2", 6204.00, 196.41], ["TopMetal2", 6506.40, 196.41], ["TopMetal2", 6808.80, 196.41], ["TopMetal2", 7111.20, 196.41], ["TopMetal2", 7413.60, 196.41], ["TopMetal2", 7716.00, 196.41], ["TopMetal2", 8018.40, 196.41], ["TopMetal2", 8320.80, 196.41], ["TopMetal2", 8623.20, 196.41], ["TopMetal2", 8925.60, 196.41], ["TopMetal2", 9228.00, 196.41], ["TopMetal2", 9530.40, 196.41], ["TopMetal2", 9832.80, 196.41], ["TopMetal2", 156.00, 158.61], ["TopMetal2", 458.40, 158.61], ["TopMetal2", 760.80, 158.61], ["TopMetal2", 1063.20, 158.61], ["TopMetal2", 1365.60, 158.61], ["TopMetal2", 1668.00, 158.61], ["TopMetal2", 1970.40, 158.61], ["TopMetal2", 2272.80, 158.61], ["TopMetal2", 2575.20, 158.61], ["TopMetal2", 2877.60, 158.61], ["TopMetal2", 3180.00, 158.61], ["TopMetal2", 3482.40, 158.61], ["TopMetal2", 3784.80, 158.61], ["TopMetal2", 4087.20, 158.61], ["TopMetal2", 4389.60, 158.61], ["TopMetal2", 4692.00, 158.61], ["TopMetal2", 4994.40, 158.61], ["TopMetal2", 5296.80, 158.61], ["TopMetal2", 5599.20, 158.61], ["TopMetal2", 5901.60, 158.61], ["TopMetal2", 6204.00, 158.61], ["TopMetal2", 6506.40, 158.61], ["TopMetal2", 6808.80, 158.61], ["TopMetal2", 7111.20, 158.61], ["TopMetal2", 7413.60, 158.61], ["TopMetal2", 7716.00, 158.61], ["TopMetal2", 8018.40, 158.61], ["TopMetal2", 8320.80, 158.61], ["TopMetal2", 8623.20, 158.61], ["TopMetal2", 8925.60, 158.61], ["TopMetal2", 9228.00, 158.61], ["TopMetal2", 9530.40, 158.61], ["TopMetal2", 9832.80, 158.61], ["TopMetal2", 156.00, 120.81], ["TopMetal2", 458.40, 120.81], ["TopMetal2", 760.80, 120.81], ["TopMetal2", 1063.20, 120.81], ["TopMetal2", 1365.60, 120.81], ["TopMetal2", 1668.00, 120.81], ["TopMetal2", 1970.40, 120.81], ["TopMetal2", 2272.80, 120.81], ["TopMetal2", 2575.20, 120.81], ["TopMetal2", 2877.60, 120.81], ["TopMetal2", 3180.00, 120.81], ["TopMetal2", 3482.40, 120.81], ["TopMetal2", 3784.80, 120.81], ["TopMetal2", 4087.20, 120.81], ["TopMetal2", 4389.60, 120.81], ["TopMetal2", 4692.00, 120.81], ["TopMetal2", 4994.40, 120.81], ["TopMetal2", 5296.80, 120.81], ["TopMetal2", 5599.20, 120.81], ["TopMetal2", 5901.60, 120.81], ["TopMetal2", 6204.00, 120.81], ["TopMetal2", 6506.40, 120.81], ["TopMetal2", 6808.80, 120.81], ["TopMetal2", 7111.20, 120.81], ["TopMetal2", 7413.60, 120.81], ["TopMetal2", 7716.00, 120.81], ["TopMetal2", 8018.40, 120.81], ["TopMetal2", 8320.80, 120.81], ["TopMetal2", 8623.20, 120.81], ["TopMetal2", 8925.60, 120.81], ["TopMetal2", 9228.00, 120.81], ["TopMetal2", 9530.40, 120.81], ["TopMetal2", 9832.80, 120.81], ["TopMetal2", 156.00, 83.01], ["TopMetal2", 458.40, 83.01], ["TopMetal2", 760.80, 83.01], ["TopMetal2", 1063.20, 83.01], ["TopMetal2", 1365.60, 83.01], ["TopMetal2", 1668.00, 83.01], ["TopMetal2", 1970.40, 83.01], ["TopMetal2", 2272.80, 83.01], ["TopMetal2", 2575.20, 83.01], ["TopMetal2", 2877.60, 83.01], ["TopMetal2", 3180.00, 83.01], ["TopMetal2", 3482.40, 83.01], ["TopMetal2", 3784.80, 83.01], ["TopMetal2", 4087.20, 83.01], ["TopMetal2", 4389.60, 83.01], ["TopMetal2", 4692.00, 83.01], ["TopMetal2", 4994.40, 83.01], ["TopMetal2", 5296.80, 83.01], ["TopMetal2", 5599.20, 83.01], ["TopMetal2", 5901.60, 83.01], ["TopMetal2", 6204.00, 83.01], ["TopMetal2", 6506.40, 83.01], ["TopMetal2", 6808.80, 83.01], ["TopMetal2", 7111.20, 83.01], ["TopMetal2", 7413.60, 83.01], ["TopMetal2", 7716.00, 83.01], ["TopMetal2", 8018.40, 83.01], ["TopMetal2", 8320.80, 83.01], ["TopMetal2", 8623.20, 83.01], ["TopMetal2", 8925.60, 83.01], ["TopMetal2", 9228.00, 83.01], ["TopMetal2", 9530.40, 83.01], ["TopMetal2", 9832.80, 83.01], ["TopMetal2", 156.00, 45.21], ["TopMetal2", 458.40, 45.21], ["TopMetal2", 760.80, 45.21], ["TopMetal2", 1063.20, 45.21], ["TopMetal2", 1365.60, 45.21], ["TopMetal2", 1668.00, 45.21], ["TopMetal2", 1970.40, 45.21], ["TopMetal2", 2272.80, 45.21], ["TopMetal2", 2575.20, 45.21], ["TopMetal2", 2877.60, 45.21], ["TopMetal2", 3180.00, 45.21], ["TopMetal2", 3482.40, 45.21], ["TopMetal2", 3784.80, 45.21], ["TopMetal2", 4087.20, 45.21], ["TopMetal2", 4389.60, 45.21], ["TopMetal2", 4692.00, 45.21], ["TopMetal2", 4994.40, 45.21], ["TopMetal2", 5296.80, 45.21], ["TopMetal2", 5599.20, 45.21], ["TopMetal2", 5901.60, 45.21], ["TopMetal2", 6204.00, 45.21], ["TopMetal2", 6506.40, 45.21], ["TopMetal2", 6808.80, 45.21], ["TopMetal2", 7111.20, 45.21], ["TopMetal2", 7413.60, 45.21], ["TopMetal2", 7716.00, 45.21], ["TopMetal2", 8018.40, 45.21], ["TopMetal2", 8320.80, 45.21], ["TopMetal2", 8623.20, 45.21], ["TopMetal2", 8925.60, 45.21], ["TopMetal2", 9228.00, 45.21], ["TopMetal2", 9530.40, 45.21], ["TopMetal2", 9832.80, 45.21], ["TopMetal2", 156.00, 7.41], ["TopMetal2", 458.40, 7.41], ["TopMetal2", 760.80, 7.41], ["TopMetal2", 1063.20, 7.41], ["TopMetal2", 1365.60, 7.41], ["TopMetal2", 1668.00, 7.41], ["TopMetal2", 1970.40, 7.41], ["TopMetal2", 2272.80, 7.41], ["TopMetal2", 2575.20, 7.41], ["TopMetal2", 2877.60, 7.41], ["TopMetal2", 3180.00, 7.41], ["TopMetal2", 3482.40, 7.41], ["TopMetal2", 3784.80, 7.41], ["TopMetal2", 4087.20, 7.41], ["TopMetal2", 4389.60, 7.41], ["TopMetal2", 4692.00, 7.41], ["TopMetal2", 4994.40, 7.41], ["TopMetal2", 5296.80, 7.41], ["TopMetal2", 5599.20, 7.41], ["TopMetal2", 5901.60, 7.41], ["TopMetal2", 6204.00, 7.41], ["TopMetal2", 6506.40, 7.41], ["TopMetal2", 6808.80, 7.41], ["TopMetal2", 7111.20, 7.41], ["TopMetal2", 7413.60, 7.41], ["TopMetal2", 7716.00, 7.41], ["TopMetal2", 8018.40, 7.41], ["TopMetal2", 8320.80, 7.41], ["TopMetal2", 8623.20, 7.41], ["TopMetal2", 8925.60, 7.41], ["TopMetal2", 9228.00, 7.41], ["TopMetal2", 9530.40, 7.41], ["TopMetal2", 9832.80, 7.41]]
sources.VSS = [["TopMetal2", 156.00, 698.81], ["TopMetal2", 458.40, 698.81], ["TopMetal2", 760.80, 698.81], ["TopMetal2", 1063.20, 698.81], ["TopMetal2", 1365.60, 698.81], ["TopMetal2", 1668.00, 698.81], ["TopMetal2", 1970.40, 698.81], ["TopMetal2", 2272.80, 698.81], ["TopMetal2", 2575.20, 698.81], ["TopMetal2", 2877.60, 698.81], ["TopMetal2", 3180.00, 698.81], ["TopMetal2", 3482.40, 698.81], ["TopMetal2", 3784.80, 698.81], ["TopMetal2", 4087.20, 698.81], ["TopMetal2", 4389.60, 698.81], ["TopMetal2", 4692.00, 698.81], ["TopMetal2", 4994.40, 698.81], ["TopMetal2", 5296.80, 698.81], ["TopMetal2", 5599.20, 698.81], ["TopMetal2", 5901.60, 698.81], ["TopMetal2", 6204.00, 698.81], ["TopMetal2", 6506.40, 698.81], ["TopMetal2", 6808.80, 698.81], ["TopMetal2", 7111.20, 698.81], ["TopMetal2", 7413.60, 698.81], ["TopMetal2", 7716.00, 698.81], ["TopMetal2", 8018.40, 698.81], ["TopMetal2", 8320.80, 698.81], ["TopMetal2", 8623.20, 698.81], ["TopMetal2", 8925.60, 698.81], ["TopMetal2", 9228.00, 698.81], ["TopMetal2", 9530.40, 698.81], ["TopMetal2", 9832.80, 698.81], ["TopMetal2", 156.00, 661.01], ["TopMetal2", 458.40, 661.01], ["TopMetal2", 760.80, 661.01], ["TopMetal2", 1063.20, 661.01], ["TopMetal2", 1365.60, 661.01], ["TopMetal2", 1668.00, 661.01], ["TopMetal2", 1970.40, 661.01], ["TopMetal2", 2272.80, 661.01], ["TopMetal2", 2575.20, 661.01], ["TopMetal2", 2877.60, 661.01], ["TopMetal2", 3180.00, 661.01], ["TopMetal2", 3482.40, 661.01], ["TopMetal2", 3784.80, 661.01], ["TopMetal2", 4087.20, 661.01], ["TopMetal2", 4389.60, 661.01], ["TopMetal2", 4692.00, 661.01], ["TopMetal2", 4994.40, 661.01], ["TopMetal2", 5296.80, 661.01], ["TopMetal2", 5599.20, 661.01], ["TopMetal2", 5901.60, 661.01], ["TopMetal2", 6204.00, 661.01], ["TopMetal2", 6506.40, 661.01], ["TopMetal2", 6808.80, 661.01], ["TopMetal2", 7111.20, 661.01], ["TopMetal2", 7413.60, 661.01], ["TopMetal2", 7716.00, 661.01], ["TopMetal2", 8018.40, 661.01], ["TopMetal2", 8320.80, 661.01], ["TopMetal2", 8623.20, 661.01], ["TopMetal2", 8925.60, 661.01], ["TopMetal2", 9228.00, 661.01], ["TopMetal2", 9530.40, 661.01], ["TopMetal2", 9832.80, 661.01], ["TopMetal2", 156.00, 623.21], ["TopMetal2", 458.40, 623.21], ["TopMetal2", 760.80, 623.21], ["TopMetal2", 1063.20, 623.21], ["TopMetal2", 1365.60, 623.21], ["TopMetal2", 1668.00, 623.21], ["TopMetal2", 1970.40, 623.21], ["TopMetal2", 2272.80, 623.21], ["TopMetal2", 2575.20, 623.21], ["TopMetal2", 2877.60, 623.21], ["TopMetal2", 3180.00, 623.21], ["TopMetal2", 3482.40, 623.21], ["TopMetal2", 3784.80, 623.21], ["TopMetal2", 4087.20, 623.21], ["TopMetal2", 4389.60, 623.21], ["TopMetal2", 4692.00, 623.21], ["TopMetal2", 4994.40, 623.21], ["TopMetal2", 5296.80, 623.21], ["TopMetal2", 5599.20, 623.21], ["TopMetal2", 5901.60, 623.21], ["TopMetal2", 6204.00, 623.21], ["TopMetal2", 6506.40, 623.21], ["TopMetal2", 6808.80, 623.21], ["TopMetal2", 7111.20, 623.21], ["TopMetal2", 7413.60, 623.21], ["TopMetal2", 7716.00, 623.21], ["TopMetal2", 8018.40, 623.21], ["TopMetal2", 8320.80, 623.21], ["TopMetal2", 8623.20, 623.21], ["TopMetal2", 8925.60, 623.21], ["TopMetal2", 9228.00, 623.21], ["TopMetal2", 9530.40, 623.21], ["TopMetal2", 9832.80, 623.21], ["TopMetal2", 156.00, 585.41], ["TopMetal2", 458.40, 585.41], ["TopMetal2", 760.80, 585.41], ["TopMetal2", 1063.20, 585.41], ["TopMetal2", 1365.60, 585.41], ["TopMetal2", 1668.00, 585.41], ["TopMetal2", 1970.40, 585.41], ["TopMetal2", 2272.80, 585.41], ["TopMetal2", 2575.20, 585.41], ["TopMetal2", 2877.60, 585.41], ["TopMetal2", 3180.00, 585.41], ["TopMetal2", 3482.40, 585.41], ["TopMetal2", 3784.80, 585.41], ["TopMetal2", 4087.20, 585.41], ["TopMetal2", 4389.60, 585.41], ["TopMetal2", 4692.00, 585.41], ["TopMetal2", 4994.40, 585.41], ["TopMetal2", 5296.80, 585.41], ["TopMetal2", 5599.20, 585.41], ["TopMetal2", 5901.60, 585.41], ["TopMetal2", 6204.00, 585.41], ["TopMetal2", 6506.40, 585.41], ["TopMetal2", 6808.80, 585.41], ["TopMetal2", 7111.20, 585.41], ["TopMetal2", 7413.60, 585.41], ["TopMetal2", 7716.00, 585.41], ["TopMetal2", 8018.40, 585.41], ["TopMetal2", 8320.80, 585.41], ["TopMetal2", 8623.20, 585.41], ["TopMetal2", 8925.60, 585.41], ["TopMetal2", 9228.00, 585.41], ["TopMetal2", 9530.40, 585.41], ["TopMetal2", 9832.80, 585.41], ["TopMetal2", 156.00, 547.61], ["TopMetal2", 458.40, 547.61], ["TopMetal2", 760.80, 547.61], ["TopMetal2", 1063.20, 547.61], ["TopMetal2", 1365.60, 547.61], ["TopMetal2", 1668.00, 547.61], ["TopMetal2", 1970.40, 547.61], ["TopMetal2", 2272.80, 547.61], ["TopMetal2", 2575.20, 547.61], ["TopMetal2", 2877.60, 547.61], ["TopMetal2", 3180.00, 547.61], ["TopMetal2", 3482.40, 547.61], ["TopMetal2", 3784.80, 547.61], ["TopMetal2", 4087.20, 547.61], ["TopMetal2", 4389.60, 547.61], ["TopMetal2", 4692.00, 547.61], ["TopMetal2", 4994.40, 547.61], ["TopMetal2", 5296.80, 547.61], ["TopMetal2", 5599.20, 547.61], ["TopMetal2", 5901.60, 547.61], ["TopMetal2", 6204.00, 547.61], ["TopMetal2", 6506.40, 547.61], ["TopMetal2", 6808.80, 547.61], ["TopMetal2", 7111.20, 547.61], ["TopMetal2", 7413.60, 547.61], ["TopMetal2", 7716.00, 547.61], ["TopMetal2", 8018.40, 547.61], ["TopMetal2", 8320.80, 547.61], ["TopMetal2", 8623.20, 547.61], ["TopMetal2", 8925.60, 547.61], ["TopMetal2", 9228.00, 547.61], ["TopMetal2", 9530.40, 547.61], ["TopMetal2", 9832.80, 547.61], ["TopMetal2", 156.00, 509.81], ["TopMetal2", 458.40, 509.81], ["TopMetal2", 760.80, 509.81], ["TopMetal2", 1063.20, 509.81], ["TopMetal2", 1365.60, 509.81], ["TopMetal2", 1668.00, 509.81], ["TopMetal2", 1970.40, 509.81], ["TopMetal2", 2272.80, 509.81], ["TopMetal2", 2575.20, 509.81], ["TopMetal2", 2877.60, 509.81], ["TopMetal2", 3180.00, 509.81], ["TopMetal2", 3482.40, 509.81], ["TopMetal2", 3784.80, 509.81], ["TopMetal2", 4087.20, 509.81], ["TopMetal2", 4389.60, 509.81], ["TopMetal2", 4692.00, 509.81], ["TopMetal2", 4994.40, 509.81], ["TopMetal2", 5296.80, 509.81], ["TopMetal2", 5599.20, 509.81], ["TopMetal2", 5901.60, 509.81], ["TopMetal2", 6204.00, 509.81], ["TopMetal2", 6506.40, 509.81], ["TopMetal2", 6808.80, 509.81], ["TopMetal2", 7111.20, 509.81], ["TopMetal2", 7413.60, 509.81], ["TopMetal2", 7716.00, 509.81], ["TopMetal2", 8018.40, 509.81], ["TopMetal2", 8320.80, 509.81], ["TopMetal2", 8623.20, 509.81], ["TopMetal2", 8925.60, 509.81], ["TopMetal2", 9228.00, 509.81], ["TopMetal2", 9530.40, 509.81], ["TopMetal2", 9832.80, 509.81], ["TopMetal2", 156.00, 472.01], ["TopMetal2", 458.40, 472.01], ["TopMetal2", 760.80, 472.01], ["TopMetal2", 1063.20, 472.01], ["TopMetal2", 1365.60, 472.01], ["TopMetal2", 1668.00, 472.01], ["TopMetal2", 1970.40, 472.01], ["TopMetal2", 2272.80, 472.01], ["TopMetal2", 2575.20, 472.01], ["TopMetal2", 2877.60, 472.01], ["TopMetal2", 3180.00, 472.01], ["TopMetal2", 3482.40, 472.01], ["TopMetal2", 3784.80, 472.01], ["TopMetal2", 4087.20, 472.01], ["TopMetal2", 4389.60, 472.01], ["TopMetal2", 4692.00, 472.01], ["TopMetal2", 4994.40, 472.01], ["TopMetal2", 5296.80, 472.01], ["TopMetal2", 5599.20, 472.01], ["TopMetal2", 5901.60, 472.01], ["TopMetal2", 6204.00, 472.01], ["TopMetal2", 6506.40, 472.01], ["TopMetal2", 6808.80, 472.01], ["TopMetal2", 7111.20, 472.01], ["TopMetal2", 7413.60, 472.01], ["TopMetal2", 7716.00, 472.01], ["TopMetal2", 8018.40, 472.01], ["TopMetal2", 8320.80, 472.01], ["TopMetal2", 8623.20, 472.01], ["TopMetal2", 8925.60, 472.01], ["TopMetal2", 9228.00, 472.01], ["TopMetal2", 9530.40, 472.01], ["TopMetal2", 9832.80, 472.01], ["TopMetal2", 156.00, 434.21], ["TopMetal2", 458.40, 434.21], ["TopMetal2", 760.80, 434.21], ["TopMetal2", 1063.20, 434.21], ["TopMetal2", 1365.60, 434.21], ["TopMetal2", 1668.00, 434.21], ["TopMetal2", 1970.40, 434.21], ["TopMetal2", 2272.80, 434.21], ["TopMetal2", 2575.20, 434.21], ["TopMetal2", 2877.60, 434.21], ["TopMetal2", 3180.00, 434.21], ["TopMetal2", 3482.40, 434.21], ["TopMetal2", 3784.80, 434.21], ["TopMetal2", 4087.20, 434.21], ["TopMetal2", 4389.60, 434.21], ["TopMetal2", 4692.00, 434.21], ["TopMetal2", 4994.40, 434.21], ["TopMetal2", 5296.80, 434.21], ["TopMetal2", 5599.20, 434.21], ["TopMetal2", 5901.60, 434.21], ["TopMetal2", 6204.00, 434.21], ["TopMetal2", 6506.40, 434.21], ["TopMetal2", 6808.80, 434.21], ["TopMetal2", 7111.20, 434.21], ["TopMetal2", 7413.60, 434.21], ["TopMetal2", 7716.00, 434.21], ["TopMetal2", 8018.40, 434.21], ["TopMetal2", 8320.80, 434.21], ["TopMetal2", 8623.20, 434.21], ["TopMetal2", 8925.60, 434.21], ["TopMetal2", 9228.00, 434.21], ["TopMetal2", 9530.40, 434.21], ["TopMetal2", 9832.80, 434.21], ["TopMetal2", 156.00, 396.41], ["TopMetal2", 458.40, 396.41], ["TopMetal2", 760.80, 396.41], ["TopMetal2", 1063.20, 396.41], ["TopMetal2", 1365.60, 396.41], ["TopMetal2", 1668.00, 396.41], ["TopMetal2", 1970.40, 396.41], ["TopMetal2", 2272.80, 396.41], ["TopMetal2", 2575.20, 396.41], ["TopMetal2", 2877.60, 396.41], ["TopMetal2", 3180.00, 396.41], ["TopMetal2", 3482.40, 396.41], ["TopMetal2", 3784.80, 396.41], ["TopMetal2", 4087.20, 396.41], ["TopMetal2", 4389.60, 396.41], ["TopMetal2", 4692.00, 396.41], ["TopMetal2", 4994.40, 396.41], ["TopMetal2", 5296.80, 396.41], ["TopMetal2", 5599.20, 396.41], ["TopMetal2", 5901.60, 396.41], ["TopMetal2", 6204.00, 396.41], ["TopMetal2", 6506.40, 396.41], ["TopMetal2", 6808.80, 396.41], ["TopMetal2", 7111.20, 396.41], ["TopMetal2", 7413.60, 396.41], ["TopMetal2", 7716.00, 396.41], ["TopMetal2", 8018.40, 396.41], ["TopMetal2", 8320.80, 396.41], ["TopMetal2", 8623.20, 396.41], ["TopMetal2", 8925.60, 396.41], ["TopMetal2", 9228.00, 396.41], ["TopMetal2", 9530.40, 396.41], ["TopMetal2", 9832.80, 396.41], ["TopMetal2", 156.00, 358.61], ["TopMetal2", 458.40, 358.61], ["TopMetal2", 760.80, 358.61], ["TopMetal2", 1063.20, 358.61], ["TopMetal2", 1365.60, 358.61], ["TopMetal2", 1668.00, 358.61], ["TopMetal2", 1970.40, 358.61], ["TopMetal2", 2272.80, 358.61], ["TopMetal2", 2575.20, 358.61], ["TopMetal2", 2877.60, 358.61], ["TopMetal2", 3180.00, 358.61], ["TopMetal2", 3482.40, 358.61], ["TopMetal2", 3784.80, 358.61], ["TopMetal2", 4087.20, 358.61], ["TopMetal2", 4389.60, 358.61], ["TopMetal2", 4692.00, 358.61], ["TopMetal2", 4994.40, 358.61], ["TopMetal2", 5296.80, 358.61], ["TopMetal2", 5599.20, 358.61], ["TopMetal2", 5901.60, 358.61], ["TopMetal2", 6204.00, 358.61], ["TopMetal2", 6506.40, 358.61], ["TopMetal2", 6808.80, 358.61], ["TopMetal2", 7111.20, 358.61], ["TopMetal2", 7413.60, 358.61], ["TopMetal2", 7716.00, 358.61], ["TopMetal2", 8018.40, 358.61], ["TopMetal2", 8320.80, 358.61], ["TopMetal2", 8623.20, 358.61], ["TopMetal2", 8925.60, 358.61], ["TopMetal2", 9228.00, 358.61], ["TopMetal2", 9530.40, 358.61], ["TopMetal2", 9832.80, 358.61], ["TopMetal2", 156.00, 320.81], ["TopMetal2", 458.40, 320.81], ["TopMetal2", 760.80, 320.81], ["TopMetal2", 1063.20, 320.81], ["TopMetal2", 1365.60, 320.81], ["TopMetal2", 1668.00, 320.81], ["TopMetal2", 1970.40, 320.81], ["TopMetal2", 2272.80, 320.81], ["TopMetal2", 2575.20, 320.81], ["TopMetal2", 2877.60, 320.81], ["TopMetal2", 3180.00, 320.81], ["TopMetal2", 3482.40, 320.81], ["TopMetal2", 3784.80, 320.81], ["TopMetal2", 4087.20, 320.81], ["TopMetal2", 4389.60, 320.81], ["TopMetal2", 4692.00, 320.81], ["TopMetal2", 4994.40, 320.81], ["TopMetal2", 5296.80, 320.81], ["TopMetal2", 5599.20, 320.81], ["TopMetal2", 5901.60, 320.81], ["TopMetal2", 6204.00, 320.81], ["TopMetal2", 6506.40, 320.81], ["TopMetal2", 6808.80, 320.81], ["TopMetal2", 7111.20, 320.81], ["TopMetal2", 7413.60, 320.81], ["TopMetal2", 7716.00, 320.81], ["TopMetal2", 8018.40, 320.81], ["TopMetal2", 8320.80, 320.81], ["TopMetal2", 8623.20, 320.81], ["TopMetal2", 8925.60, 320.81], ["TopMetal2", 9228.00, 320.81], ["TopMetal2", 9530.40, 320.81], ["TopMetal2", 9832.80, 320.81], ["TopMetal2", 156.00, 283.01], ["TopMetal2", 458.40, 283.01], ["TopMetal2", 760.80, 283.01], ["TopMetal2", 1063.20, 283.01], ["TopMetal2", 1365.60, 283.01], ["TopMetal2", 1668.00, 283.01], ["TopMetal2", 1970.40, 283.01], ["TopMetal2", 2272.80, 283.01], ["TopMetal2", 2575.20, 283.01], ["TopMetal2", 2877.60, 283.01], ["TopMetal2", 3180.00, 283.01], ["TopMetal2", 3482.40, 283.01], ["TopMetal2", 3784.80, 283.01], ["TopMetal2", 4087.20, 283.01], ["TopMetal2", 4389.60, 283.01], ["TopMetal2", 4692.00, 283.01], ["TopMetal2", 4994.40, 283.01], ["TopMetal2", 5296.80, 283.01], ["TopMetal2", 5599.20, 283.01], ["TopMetal2", 5901.60, 283.01], ["TopMetal2", 6204.00, 283.01], ["TopMetal2", 6506.40, 283.01], ["TopMetal2", 6808.80, 283.01], ["TopMetal2", 7111.20, 283.01], ["TopMetal2", 7413.60, 283.01], ["TopMetal2", 7716.00, 283.01], ["TopMetal2", 8018.40, 283.01], ["TopMetal2", 8320.80, 283.01], ["TopMetal2", 8623.20, 283.01], ["TopMetal2", 8925.60, 283.01], ["TopMetal2", 9228.00, 283.01], ["TopMetal2", 9530.40, 283.01], ["TopMetal2", 9832.80, 283.01], ["TopMetal2", 156.00, 245.21], ["TopMetal2", 458.40, 245.21], ["TopMetal2", 760.80, 245.21], ["TopMetal2", 1063.20, 245.21], ["TopMetal2", 1365.60, 245.21], ["TopMetal2", 1668.00, 245.21], ["TopMetal2", 1970.40, 245.21], ["TopMetal2", 2272.80, 245.21], ["TopMetal2", 2575.20, 245.21], ["TopMetal2", 2877.60, 245.21], ["TopMetal2", 3180.00, 245.21], ["TopMetal2", 3482.40, 245.21], ["TopMetal2", 3784.80, 245.21], ["TopMetal2", 4087.20, 245.21], ["TopMetal2", 4389.60, 245.21], ["TopMetal2", 4692.00, 245.21], ["TopMetal2", 4994.40, 245.21], ["TopMetal2", 5296.80, 245.21], ["TopMetal2", 5599.20, 245.21], ["TopMetal2", 5901.60, 245.21], ["TopMetal2", 6204.00, 245.21], ["TopMetal2", 6506.40, 245.21], ["TopMetal2", 6808.80, 245.21], ["TopMetal2", 7111.20, 245.21], ["TopMetal2", 7413.60, 245.21], ["TopMetal2", 7716.00, 245.21], ["TopMetal2", 8018.40, 245.21], ["TopMetal2", 8320.80, 245.21], ["TopMetal2", 8623.20, 245.21], ["TopMetal2", 8925.60, 245.21], ["TopMetal2", 9228.00, 245.21], ["TopMetal2", 9530.40, 245.21], ["TopMetal2", 9832.80, 245.21], ["TopMetal2", 156.00, 207.41], ["TopMetal2", 458.40, 207.41], ["TopMetal2", 760.80, 207.41], ["TopMetal2", 1063.20, 207.41], ["TopMetal2", 1365.60, 207.41], ["TopMetal2", 1668.00, 207.41], ["TopMetal2", 1970.40, 207.41], ["TopMetal2", 2272.80, 207.41], ["TopMetal2", 2575.20, 207.41], ["TopMetal2", 2877.60, 207.41], ["TopMetal2", 3180.00, 207.41], ["TopMetal2", 3482.40, 207.41], ["TopMetal2", 3784.80, 207.41], ["TopMetal2", 4087.20, 207.41], ["TopMetal2", 4389.60, 207.41], ["TopMetal2", 4692.00, 207.41], ["TopMetal2", 4994.40, 207.41], ["TopMetal2", 5296.80, 207.41], ["TopMetal2", 5599.20, 207.41], ["TopMetal2", 5901.60, 207.41], ["TopMetal2", 6204.00, 207.41], ["TopMetal2", 6506.40, 207.41], ["TopMetal2", 6808.80, 207.41], ["TopMetal2", 7111.20, 207.41], ["TopMetal2", 7413.60, 207.41], ["TopMetal2", 7716.00, 207.41], ["TopMetal2", 8018.40, 207.41], ["TopMetal2", 8320.80, 207.41], ["TopMetal2", 8623.20, 207.41], ["TopMetal2", 8925.60, 207.41], ["TopMetal2", 9228.00, 207.41], ["TopMetal2", 9530.40, 207.41], ["TopMetal2", 9832.80, 207.41], ["TopMetal2", 156.00, 169.61], ["TopMetal2", 458.40, 169.61], ["TopMetal2", 760.80, 169.61], ["TopMetal2", 1063.20, 169.61], ["TopMetal2", 1365.60, 169.61], ["TopMetal2", 1668.00, 169.61], ["TopMetal2", 1970.40, 169.61], ["TopMetal2", 2272.80, 169.61], ["TopMetal2", 2575.20, 169.61], ["TopMetal2", 2877.60, 169.61], ["TopMetal2", 3180.00, 169.61], ["TopMetal2", 3482.40, 169.61], ["TopMetal2", 3784.80, 169.61], ["TopMetal2", 4087.20, 169.61], ["TopMetal2", 4389.60, 169.61], ["TopMetal2", 4692.00, 169.61], ["TopMetal2", 4994.40, 169.61], ["TopMetal2", 5296.80, 169.61], ["TopMetal2", 5599.20, 169.61], ["TopMetal2", 5901.60, 169.61], ["TopMetal2", 6204.00, 169.61], ["TopMetal2", 6506.40, 169.61], ["TopMetal2", 6808.80, 169.61], ["TopMetal2", 7111.20, 169.61], ["TopMetal2", 7413.60, 169.61], ["TopMetal2", 7716.00, 169.61], ["TopMetal2", 8018.40, 169.61], ["TopMetal2", 8320.80, 169.61], ["TopMetal2", 8623.20, 169.61], ["TopMetal2", 8925.60, 169.61], ["TopMetal2", 9228.00, 169.61], ["TopMetal2", 9530.40, 169.61], ["TopMetal2", 9832.80, 169.61], ["TopMetal2", 156.00, 131.81], ["TopMetal2", 458.40, 131.81], ["TopMetal2", 760.80, 131.81], ["TopMetal2", 1063.20, 131.81], ["TopMetal2", 1365.60, 131.81], ["TopMetal2", 1668.00, 131.81], ["TopMetal2", 1970.40, 131.81], ["TopMetal2", 2272.80, 131.81], ["TopMetal2", 2575.20, 131.81], ["TopMetal2", 2877.60, 131.81], ["TopMetal2", 3180.00, 131.81], ["TopMetal2", 3482.40, 131.81], ["TopMetal2", 3784.80, 131.81], ["TopMetal2", 4087.20, 131.81], ["TopMetal2", 4389.60, 131.81], ["TopMetal2", 4692.00, 131.81], ["TopMetal2", 4994.40, 131.81], ["TopMetal2", 5296.80, 131.81], ["TopMetal2", 5599.20, 131.81], ["TopMetal2", 5901.60, 131.81], ["TopMetal2", 6204.00, 131.81], ["TopMetal2", 6506.40, 131.81], ["TopMetal2", 6808.80, 131.81], ["TopMetal2", 7111.20, 131.81], ["TopMetal2", 7413.60, 131.81], ["TopMetal2", 7716.00, 131.81], ["TopMetal2", 8018.40, 131.81], ["TopMetal2", 8320.80, 131.81], ["TopMetal2", 8623.20, 131.81], ["TopMetal2", 8925.60, 131.81], ["TopMetal2", 9228.00, 131.81], ["TopMetal2", 9530.40, 131.81], ["TopMetal2", 9832.80, 131.81], ["TopMetal2", 156.00, 94.01], ["TopMetal2", 458.40, 94.01], ["TopMetal2", 760.80, 94.01], ["TopMetal2", 1063.20, 94.01], ["TopMetal2", 1365.60, 94.01], ["TopMetal2", 1668.00, 94.01], ["TopMetal2", 1970.40, 94.01], ["TopMetal2", 2272.80, 94.01], ["TopMetal2", 2575.20, 94.01], ["TopMetal2", 2877.60, 94.01], ["TopMetal2", 3180.00, 94.01], ["TopMetal2", 3482.40, 94.01], ["TopMetal2", 3784.80, 94.01], ["TopMetal2", 4087.20, 94.01], ["TopMetal2", 4389.60, 94.01], ["TopMetal2", 4692.00, 94.01], ["TopMetal2", 4994.40, 94.01], ["TopMetal2", 5296.80, 94.01], ["TopMetal2", 5599.20, 94.01], ["TopMetal2", 5901.60, 94.01], ["TopMetal2", 6204.00, 94.01], ["TopMetal2", 6506.40, 94.01], ["TopMetal2", 6808.80, 94.01], ["TopMetal2", 7111.20, 94.01], ["TopMetal2", 7413.60, 94.01], ["TopMetal2", 7716.00, 94.01], ["TopMetal2", 8018.40, 94.01], ["TopMetal2", 8320.80, 94.01], ["TopMetal2", 8623.20, 94.01], ["TopMetal2", 8925.60, 94.01], ["TopMetal2", 9228.00, 94.01], ["TopMetal2", 9530.40, 94.01], ["TopMetal2", 9832.80, 94.01], ["TopMetal2", 156.00, 56.21], ["TopMetal2", 458.40, 56.21], ["TopMetal2", 760.80, 56.21], ["TopMetal2", 1063.20, 56.21], ["TopMetal2", 1365.60, 56.21], ["TopMetal2", 1668.00, 56.21], ["TopMetal2", 1970.40, 56.21], ["TopMetal2", 2272.80, 56.21], ["TopMetal2", 2575.20, 56.21], ["TopMetal2", 2877.60, 56.21], ["TopMetal2", 3180.00, 56.21], ["TopMetal2", 3482.40, 56.21], ["TopMetal2", 3784.80, 56.21], ["TopMetal2", 4087.20, 56.21], ["TopMetal2", 4389.60, 56.21], ["TopMetal2", 4692.00, 56.21], ["TopMetal2", 4994.40, 56.21], ["TopMetal2", 5296.80, 56.21], ["TopMetal2", 5599.20, 56.21], ["TopMetal2", 5901.60, 56.21], ["TopMetal2", 6204.00, 56.21], ["TopMetal2", 6506.40, 56.21], ["TopMetal2", 6808.80, 56.21], ["TopMetal2", 7111.20, 56.21], ["TopMetal2", 7413.60, 56.21], ["TopMetal2", 7716.00, 56.21], ["TopMetal2", 8018.40, 56.21], ["TopMetal2", 8320.80, 56.21], ["TopMetal2", 8623.20, 56.21], ["TopMetal2", 8925.60, 56.21], ["TopMetal2", 9228.00, 56.21], ["TopMetal2", 9530.40, 56.21], ["TopMetal2", 9832.80, 56.21], ["TopMetal2", 156.00, 18.41], ["TopMetal2", 458.40, 18.41], ["TopMetal2", 760.80, 18.41], ["TopMetal2", 1063.20, 18.41], ["TopMetal2", 1365.60, 18.41], ["TopMetal2", 1668.00, 18.41], ["TopMetal2", 1970.40, 18.41], ["TopMetal2", 2272.80, 18.41], ["TopMetal2", 2575.20, 18.41], ["TopMetal2", 2877.60, 18.41], ["TopMetal2", 3180.00, 18.41], ["TopMetal2", 3482.40, 18.41], ["TopMetal2", 3784.80, 18.41], ["TopMetal2", 4087.20, 18.41], ["TopMetal2", 4389.60, 18.41], ["TopMetal2", 4692.00, 18.41], ["TopMetal2", 4994.40, 18.41], ["TopMetal2", 5296.80, 18.41], ["TopMetal2", 5599.20, 18.41], ["TopMetal2", 5901.60, 18.41], ["TopMetal2", 6204.00, 18.41], ["TopMetal2", 6506.40, 18.41], ["TopMetal2", 6808.80, 18.41], ["TopMetal2", 7111.20, 18.41], ["TopMetal2", 7413.60, 18.41], ["TopMetal2", 7716.00, 18.41], ["TopMetal2", 8018.40, 18.41], ["TopMetal2", 8320.80, 18.41], ["TopMetal2", 8623.20, 18.41], ["TopMetal2", 8925.60, 18.41], ["TopMetal2", 9228.00, 18.41], ["TopMetal2", 9530.40, 18.41], ["TopMetal2", 9832.80, 18.41]]

# APB inputs that the bridge does not read: bits 1:0 of the byte address are ignored (interface
# description, Top-level ports), and an access starts on apb_sel alone, since APB3 always follows the
# setup phase with the access phase that apb_enable marks
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "APB byte-address bits are ignored by the interface; the bridge starts an access on apb_sel alone"

# Derived budget of the ready output, with the coefficient bus
[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# Test ports, inactive in functional mode and timed like the pixel inputs and the codes; the pclk
# chain like the APB ports
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks and asynchronous resets, bounded by set_max_delay in the constraints
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Shift mode: functional ports keep their budgets, the tester drives the rest
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["shift"]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# APB bridge: the four-phase handshake and the core reset seen by the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_ready"]
reason = "request, acknowledge and the core's ready state each pass a two-stage synchronizer"

# Address, write data and direction are held from the request until the clk side has seen it fall
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "held unchanged, through presetn too, from the request until the clk side has seen the request low; read only after the synchronized request"

# Read data is written at the strobe alone and has no reset, so it holds until the next access
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data"]
to = ["u_apb_bridge.rdata_q"]
reason = "written only at the access strobe, before the acknowledge rises, and without reset, so rst_n leaves it alone; it holds until the clk side serves the next request, which the bridge raises only after answering; captured only after the synchronized acknowledge, and only while the synchronized core view is still high"

# The core reset also clears the bridge's pclk-side synchronizer of the core's ready state
[[crossing]]
scheme = "reset"
from = ["west_release"]
reason = "the clk side's reset clears the synchronizer of its ready state at once; a pclk flop reset by presetn alone resamples it, and the ready state stays low until the clk side has re-armed, so the clear's release finds its input low"

# Raw resets: every section's reset is its synchronized release ANDed with the pin, so assertion is
# asynchronous and release is timed on the section's own clock
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "assertion is asynchronous by design; release comes from the two-stage synchronizer of the same domain, which holds the AND low until two clocks after the pin"

# The kit's extra DRC rules ran for over two hours on the whole strip without finishing. The slices'
# own sign-off runs them on every slice cell and wire, and a release of over 10,000 cells leaves them
# out, so the top checks the main rules only. The project's own rule adds the kit's recommended
# space beside wide TopMetal2 lines (TM2.bR), which the kit's deck as installed does not mark
# (signoff/rules/wide_metal.drc).
[decks]
extra_rules = false
own = ["signoff/rules/wide_metal.drc"]
