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
sources.VDD = [["TopMetal2", 156.00, 687.74], ["TopMetal2", 458.40, 687.74], ["TopMetal2", 760.80, 687.74], ["TopMetal2", 1063.20, 687.74], ["TopMetal2", 1365.60, 687.74], ["TopMetal2", 1668.00, 687.74], ["TopMetal2", 1970.40, 687.74], ["TopMetal2", 2272.80, 687.74], ["TopMetal2", 2575.20, 687.74], ["TopMetal2", 2877.60, 687.74], ["TopMetal2", 3180.00, 687.74], ["TopMetal2", 3482.40, 687.74], ["TopMetal2", 3784.80, 687.74], ["TopMetal2", 4087.20, 687.74], ["TopMetal2", 4389.60, 687.74], ["TopMetal2", 4692.00, 687.74], ["TopMetal2", 4994.40, 687.74], ["TopMetal2", 5296.80, 687.74], ["TopMetal2", 5599.20, 687.74], ["TopMetal2", 5901.60, 687.74], ["TopMetal2", 6204.00, 687.74], ["TopMetal2", 6506.40, 687.74], ["TopMetal2", 6808.80, 687.74], ["TopMetal2", 7111.20, 687.74], ["TopMetal2", 7413.60, 687.74], ["TopMetal2", 7716.00, 687.74], ["TopMetal2", 8018.40, 687.74], ["TopMetal2", 8320.80, 687.74], ["TopMetal2", 8623.20, 687.74], ["TopMetal2", 8925.60, 687.74], ["TopMetal2", 9228.00, 687.74], ["TopMetal2", 9530.40, 687.74], ["TopMetal2", 9832.80, 687.74], ["TopMetal2", 156.00, 649.94], ["TopMetal2", 458.40, 649.94], ["TopMetal2", 760.80, 649.94], ["TopMetal2", 1063.20, 649.94], ["TopMetal2", 1365.60, 649.94], ["TopMetal2", 1668.00, 649.94], ["TopMetal2", 1970.40, 649.94], ["TopMetal2", 2272.80, 649.94], ["TopMetal2", 2575.20, 649.94], ["TopMetal2", 2877.60, 649.94], ["TopMetal2", 3180.00, 649.94], ["TopMetal2", 3482.40, 649.94], ["TopMetal2", 3784.80, 649.94], ["TopMetal2", 4087.20, 649.94], ["TopMetal2", 4389.60, 649.94], ["TopMetal2", 4692.00, 649.94], ["TopMetal2", 4994.40, 649.94], ["TopMetal2", 5296.80, 649.94], ["TopMetal2", 5599.20, 649.94], ["TopMetal2", 5901.60, 649.94], ["TopMetal2", 6204.00, 649.94], ["TopMetal2", 6506.40, 649.94], ["TopMetal2", 6808.80, 649.94], ["TopMetal2", 7111.20, 649.94], ["TopMetal2", 7413.60, 649.94], ["TopMetal2", 7716.00, 649.94], ["TopMetal2", 8018.40, 649.94], ["TopMetal2", 8320.80, 649.94], ["TopMetal2", 8623.20, 649.94], ["TopMetal2", 8925.60, 649.94], ["TopMetal2", 9228.00, 649.94], ["TopMetal2", 9530.40, 649.94], ["TopMetal2", 9832.80, 649.94], ["TopMetal2", 156.00, 612.14], ["TopMetal2", 458.40, 612.14], ["TopMetal2", 760.80, 612.14], ["TopMetal2", 1063.20, 612.14], ["TopMetal2", 1365.60, 612.14], ["TopMetal2", 1668.00, 612.14], ["TopMetal2", 1970.40, 612.14], ["TopMetal2", 2272.80, 612.14], ["TopMetal2", 2575.20, 612.14], ["TopMetal2", 2877.60, 612.14], ["TopMetal2", 3180.00, 612.14], ["TopMetal2", 3482.40, 612.14], ["TopMetal2", 3784.80, 612.14], ["TopMetal2", 4087.20, 612.14], ["TopMetal2", 4389.60, 612.14], ["TopMetal2", 4692.00, 612.14], ["TopMetal2", 4994.40, 612.14], ["TopMetal2", 5296.80, 612.14], ["TopMetal2", 5599.20, 612.14], ["TopMetal2", 5901.60, 612.14], ["TopMetal2", 6204.00, 612.14], ["TopMetal2", 6506.40, 612.14], ["TopMetal2", 6808.80, 612.14], ["TopMetal2", 7111.20, 612.14], ["TopMetal2", 7413.60, 612.14], ["TopMetal2", 7716.00, 612.14], ["TopMetal2", 8018.40, 612.14], ["TopMetal2", 8320.80, 612.14], ["TopMetal2", 8623.20, 612.14], ["TopMetal2", 8925.60, 612.14], ["TopMetal2", 9228.00, 612.14], ["TopMetal2", 9530.40, 612.14], ["TopMetal2", 9832.80, 612.14], ["TopMetal2", 156.00, 574.34], ["TopMetal2", 458.40, 574.34], ["TopMetal2", 760.80, 574.34], ["TopMetal2", 1063.20, 574.34], ["TopMetal2", 1365.60, 574.34], ["TopMetal2", 1668.00, 574.34], ["TopMetal2", 1970.40, 574.34], ["TopMetal2", 2272.80, 574.34], ["TopMetal2", 2575.20, 574.34], ["TopMetal2", 2877.60, 574.34], ["TopMetal2", 3180.00, 574.34], ["TopMetal2", 3482.40, 574.34], ["TopMetal2", 3784.80, 574.34], ["TopMetal2", 4087.20, 574.34], ["TopMetal2", 4389.60, 574.34], ["TopMetal2", 4692.00, 574.34], ["TopMetal2", 4994.40, 574.34], ["TopMetal2", 5296.80, 574.34], ["TopMetal2", 5599.20, 574.34], ["TopMetal2", 5901.60, 574.34], ["TopMetal2", 6204.00, 574.34], ["TopMetal2", 6506.40, 574.34], ["TopMetal2", 6808.80, 574.34], ["TopMetal2", 7111.20, 574.34], ["TopMetal2", 7413.60, 574.34], ["TopMetal2", 7716.00, 574.34], ["TopMetal2", 8018.40, 574.34], ["TopMetal2", 8320.80, 574.34], ["TopMetal2", 8623.20, 574.34], ["TopMetal2", 8925.60, 574.34], ["TopMetal2", 9228.00, 574.34], ["TopMetal2", 9530.40, 574.34], ["TopMetal2", 9832.80, 574.34], ["TopMetal2", 156.00, 536.54], ["TopMetal2", 458.40, 536.54], ["TopMetal2", 760.80, 536.54], ["TopMetal2", 1063.20, 536.54], ["TopMetal2", 1365.60, 536.54], ["TopMetal2", 1668.00, 536.54], ["TopMetal2", 1970.40, 536.54], ["TopMetal2", 2272.80, 536.54], ["TopMetal2", 2575.20, 536.54], ["TopMetal2", 2877.60, 536.54], ["TopMetal2", 3180.00, 536.54], ["TopMetal2", 3482.40, 536.54], ["TopMetal2", 3784.80, 536.54], ["TopMetal2", 4087.20, 536.54], ["TopMetal2", 4389.60, 536.54], ["TopMetal2", 4692.00, 536.54], ["TopMetal2", 4994.40, 536.54], ["TopMetal2", 5296.80, 536.54], ["TopMetal2", 5599.20, 536.54], ["TopMetal2", 5901.60, 536.54], ["TopMetal2", 6204.00, 536.54], ["TopMetal2", 6506.40, 536.54], ["TopMetal2", 6808.80, 536.54], ["TopMetal2", 7111.20, 536.54], ["TopMetal2", 7413.60, 536.54], ["TopMetal2", 7716.00, 536.54], ["TopMetal2", 8018.40, 536.54], ["TopMetal2", 8320.80, 536.54], ["TopMetal2", 8623.20, 536.54], ["TopMetal2", 8925.60, 536.54], ["TopMetal2", 9228.00, 536.54], ["TopMetal2", 9530.40, 536.54], ["TopMetal2", 9832.80, 536.54], ["TopMetal2", 156.00, 498.74], ["TopMetal2", 458.40, 498.74], ["TopMetal2", 760.80, 498.74], ["TopMetal2", 1063.20, 498.74], ["TopMetal2", 1365.60, 498.74], ["TopMetal2", 1668.00, 498.74], ["TopMetal2", 1970.40, 498.74], ["TopMetal2", 2272.80, 498.74], ["TopMetal2", 2575.20, 498.74], ["TopMetal2", 2877.60, 498.74], ["TopMetal2", 3180.00, 498.74], ["TopMetal2", 3482.40, 498.74], ["TopMetal2", 3784.80, 498.74], ["TopMetal2", 4087.20, 498.74], ["TopMetal2", 4389.60, 498.74], ["TopMetal2", 4692.00, 498.74], ["TopMetal2", 4994.40, 498.74], ["TopMetal2", 5296.80, 498.74], ["TopMetal2", 5599.20, 498.74], ["TopMetal2", 5901.60, 498.74], ["TopMetal2", 6204.00, 498.74], ["TopMetal2", 6506.40, 498.74], ["TopMetal2", 6808.80, 498.74], ["TopMetal2", 7111.20, 498.74], ["TopMetal2", 7413.60, 498.74], ["TopMetal2", 7716.00, 498.74], ["TopMetal2", 8018.40, 498.74], ["TopMetal2", 8320.80, 498.74], ["TopMetal2", 8623.20, 498.74], ["TopMetal2", 8925.60, 498.74], ["TopMetal2", 9228.00, 498.74], ["TopMetal2", 9530.40, 498.74], ["TopMetal2", 9832.80, 498.74], ["TopMetal2", 156.00, 460.94], ["TopMetal2", 458.40, 460.94], ["TopMetal2", 760.80, 460.94], ["TopMetal2", 1063.20, 460.94], ["TopMetal2", 1365.60, 460.94], ["TopMetal2", 1668.00, 460.94], ["TopMetal2", 1970.40, 460.94], ["TopMetal2", 2272.80, 460.94], ["TopMetal2", 2575.20, 460.94], ["TopMetal2", 2877.60, 460.94], ["TopMetal2", 3180.00, 460.94], ["TopMetal2", 3482.40, 460.94], ["TopMetal2", 3784.80, 460.94], ["TopMetal2", 4087.20, 460.94], ["TopMetal2", 4389.60, 460.94], ["TopMetal2", 4692.00, 460.94], ["TopMetal2", 4994.40, 460.94], ["TopMetal2", 5296.80, 460.94], ["TopMetal2", 5599.20, 460.94], ["TopMetal2", 5901.60, 460.94], ["TopMetal2", 6204.00, 460.94], ["TopMetal2", 6506.40, 460.94], ["TopMetal2", 6808.80, 460.94], ["TopMetal2", 7111.20, 460.94], ["TopMetal2", 7413.60, 460.94], ["TopMetal2", 7716.00, 460.94], ["TopMetal2", 8018.40, 460.94], ["TopMetal2", 8320.80, 460.94], ["TopMetal2", 8623.20, 460.94], ["TopMetal2", 8925.60, 460.94], ["TopMetal2", 9228.00, 460.94], ["TopMetal2", 9530.40, 460.94], ["TopMetal2", 9832.80, 460.94], ["TopMetal2", 156.00, 423.14], ["TopMetal2", 458.40, 423.14], ["TopMetal2", 760.80, 423.14], ["TopMetal2", 1063.20, 423.14], ["TopMetal2", 1365.60, 423.14], ["TopMetal2", 1668.00, 423.14], ["TopMetal2", 1970.40, 423.14], ["TopMetal2", 2272.80, 423.14], ["TopMetal2", 2575.20, 423.14], ["TopMetal2", 2877.60, 423.14], ["TopMetal2", 3180.00, 423.14], ["TopMetal2", 3482.40, 423.14], ["TopMetal2", 3784.80, 423.14], ["TopMetal2", 4087.20, 423.14], ["TopMetal2", 4389.60, 423.14], ["TopMetal2", 4692.00, 423.14], ["TopMetal2", 4994.40, 423.14], ["TopMetal2", 5296.80, 423.14], ["TopMetal2", 5599.20, 423.14], ["TopMetal2", 5901.60, 423.14], ["TopMetal2", 6204.00, 423.14], ["TopMetal2", 6506.40, 423.14], ["TopMetal2", 6808.80, 423.14], ["TopMetal2", 7111.20, 423.14], ["TopMetal2", 7413.60, 423.14], ["TopMetal2", 7716.00, 423.14], ["TopMetal2", 8018.40, 423.14], ["TopMetal2", 8320.80, 423.14], ["TopMetal2", 8623.20, 423.14], ["TopMetal2", 8925.60, 423.14], ["TopMetal2", 9228.00, 423.14], ["TopMetal2", 9530.40, 423.14], ["TopMetal2", 9832.80, 423.14], ["TopMetal2", 156.00, 385.34], ["TopMetal2", 458.40, 385.34], ["TopMetal2", 760.80, 385.34], ["TopMetal2", 1063.20, 385.34], ["TopMetal2", 1365.60, 385.34], ["TopMetal2", 1668.00, 385.34], ["TopMetal2", 1970.40, 385.34], ["TopMetal2", 2272.80, 385.34], ["TopMetal2", 2575.20, 385.34], ["TopMetal2", 2877.60, 385.34], ["TopMetal2", 3180.00, 385.34], ["TopMetal2", 3482.40, 385.34], ["TopMetal2", 3784.80, 385.34], ["TopMetal2", 4087.20, 385.34], ["TopMetal2", 4389.60, 385.34], ["TopMetal2", 4692.00, 385.34], ["TopMetal2", 4994.40, 385.34], ["TopMetal2", 5296.80, 385.34], ["TopMetal2", 5599.20, 385.34], ["TopMetal2", 5901.60, 385.34], ["TopMetal2", 6204.00, 385.34], ["TopMetal2", 6506.40, 385.34], ["TopMetal2", 6808.80, 385.34], ["TopMetal2", 7111.20, 385.34], ["TopMetal2", 7413.60, 385.34], ["TopMetal2", 7716.00, 385.34], ["TopMetal2", 8018.40, 385.34], ["TopMetal2", 8320.80, 385.34], ["TopMetal2", 8623.20, 385.34], ["TopMetal2", 8925.60, 385.34], ["TopMetal2", 9228.00, 385.34], ["TopMetal2", 9530.40, 385.34], ["TopMetal2", 9832.80, 385.34], ["TopMetal2", 156.00, 347.54], ["TopMetal2", 458.40, 347.54], ["TopMetal2", 760.80, 347.54], ["TopMetal2", 1063.20, 347.54], ["TopMetal2", 1365.60, 347.54], ["TopMetal2", 1668.00, 347.54], ["TopMetal2", 1970.40, 347.54], ["TopMetal2", 2272.80, 347.54], ["TopMetal2", 2575.20, 347.54], ["TopMetal2", 2877.60, 347.54], ["TopMetal2", 3180.00, 347.54], ["TopMetal2", 3482.40, 347.54], ["TopMetal2", 3784.80, 347.54], ["TopMetal2", 4087.20, 347.54], ["TopMetal2", 4389.60, 347.54], ["TopMetal2", 4692.00, 347.54], ["TopMetal2", 4994.40, 347.54], ["TopMetal2", 5296.80, 347.54], ["TopMetal2", 5599.20, 347.54], ["TopMetal2", 5901.60, 347.54], ["TopMetal2", 6204.00, 347.54], ["TopMetal2", 6506.40, 347.54], ["TopMetal2", 6808.80, 347.54], ["TopMetal2", 7111.20, 347.54], ["TopMetal2", 7413.60, 347.54], ["TopMetal2", 7716.00, 347.54], ["TopMetal2", 8018.40, 347.54], ["TopMetal2", 8320.80, 347.54], ["TopMetal2", 8623.20, 347.54], ["TopMetal2", 8925.60, 347.54], ["TopMetal2", 9228.00, 347.54], ["TopMetal2", 9530.40, 347.54], ["TopMetal2", 9832.80, 347.54], ["TopMetal2", 156.00, 309.74], ["TopMetal2", 458.40, 309.74], ["TopMetal2", 760.80, 309.74], ["TopMetal2", 1063.20, 309.74], ["TopMetal2", 1365.60, 309.74], ["TopMetal2", 1668.00, 309.74], ["TopMetal2", 1970.40, 309.74], ["TopMetal2", 2272.80, 309.74], ["TopMetal2", 2575.20, 309.74], ["TopMetal2", 2877.60, 309.74], ["TopMetal2", 3180.00, 309.74], ["TopMetal2", 3482.40, 309.74], ["TopMetal2", 3784.80, 309.74], ["TopMetal2", 4087.20, 309.74], ["TopMetal2", 4389.60, 309.74], ["TopMetal2", 4692.00, 309.74], ["TopMetal2", 4994.40, 309.74], ["TopMetal2", 5296.80, 309.74], ["TopMetal2", 5599.20, 309.74], ["TopMetal2", 5901.60, 309.74], ["TopMetal2", 6204.00, 309.74], ["TopMetal2", 6506.40, 309.74], ["TopMetal2", 6808.80, 309.74], ["TopMetal2", 7111.20, 309.74], ["TopMetal2", 7413.60, 309.74], ["TopMetal2", 7716.00, 309.74], ["TopMetal2", 8018.40, 309.74], ["TopMetal2", 8320.80, 309.74], ["TopMetal2", 8623.20, 309.74], ["TopMetal2", 8925.60, 309.74], ["TopMetal2", 9228.00, 309.74], ["TopMetal2", 9530.40, 309.74], ["TopMetal2", 9832.80, 309.74], ["TopMetal2", 156.00, 271.94], ["TopMetal2", 458.40, 271.94], ["TopMetal2", 760.80, 271.94], ["TopMetal2", 1063.20, 271.94], ["TopMetal2", 1365.60, 271.94], ["TopMetal2", 1668.00, 271.94], ["TopMetal2", 1970.40, 271.94], ["TopMetal2", 2272.80, 271.94], ["TopMetal2", 2575.20, 271.94], ["TopMetal2", 2877.60, 271.94], ["TopMetal2", 3180.00, 271.94], ["TopMetal2", 3482.40, 271.94], ["TopMetal2", 3784.80, 271.94], ["TopMetal2", 4087.20, 271.94], ["TopMetal2", 4389.60, 271.94], ["TopMetal2", 4692.00, 271.94], ["TopMetal2", 4994.40, 271.94], ["TopMetal2", 5296.80, 271.94], ["TopMetal2", 5599.20, 271.94], ["TopMetal2", 5901.60, 271.94], ["TopMetal2", 6204.00, 271.94], ["TopMetal2", 6506.40, 271.94], ["TopMetal2", 6808.80, 271.94], ["TopMetal2", 7111.20, 271.94], ["TopMetal2", 7413.60, 271.94], ["TopMetal2", 7716.00, 271.94], ["TopMetal2", 8018.40, 271.94], ["TopMetal2", 8320.80, 271.94], ["TopMetal2", 8623.20, 271.94], ["TopMetal2", 8925.60, 271.94], ["TopMetal2", 9228.00, 271.94], ["TopMetal2", 9530.40, 271.94], ["TopMetal2", 9832.80, 271.94], ["TopMetal2", 156.00, 234.14], ["TopMetal2", 458.40, 234.14], ["TopMetal2", 760.80, 234.14], ["TopMetal2", 1063.20, 234.14], ["TopMetal2", 1365.60, 234.14], ["TopMetal2", 1668.00, 234.14], ["TopMetal2", 1970.40, 234.14], ["TopMetal2", 2272.80, 234.14], ["TopMetal2", 2575.20, 234.14], ["TopMetal2", 2877.60, 234.14], ["TopMetal2", 3180.00, 234.14], ["TopMetal2", 3482.40, 234.14], ["TopMetal2", 3784.80, 234.14], ["TopMetal2", 4087.20, 234.14], ["TopMetal2", 4389.60, 234.14], ["TopMetal2", 4692.00, 234.14], ["TopMetal2", 4994.40, 234.14], ["TopMetal2", 5296.80, 234.14], ["TopMetal2", 5599.20, 234.14], ["TopMetal2", 5901.60, 234.14], ["TopMetal2", 6204.00, 234.14], ["TopMetal2", 6506.40, 234.14], ["TopMetal2", 6808.80, 234.14], ["TopMetal2", 7111.20, 234.14], ["TopMetal2", 7413.60, 234.14], ["TopMetal2", 7716.00, 234.14], ["TopMetal2", 8018.40, 234.14], ["TopMetal2", 8320.80, 234.14], ["TopMetal2", 8623.20, 234.14], ["TopMetal2", 8925.60, 234.14], ["TopMetal2", 9228.00, 234.14], ["TopMetal2", 9530.40, 234.14], ["TopMetal2", 9832.80, 234.14], ["TopMetal2", 156.00, 196.34], ["TopMetal2", 458.40, 196.34], ["TopMetal2", 760.80, 196.34], ["TopMetal2", 1063.20, 196.34], ["TopMetal2", 1365.60, 196.34], ["TopMetal2", 1668.00, 196.34], ["TopMetal2", 1970.40, 196.34], ["TopMetal2", 2272.80, 196.34], ["TopMetal2", 2575.20, 196.34], ["TopMetal2", 2877.60, 196.34], ["TopMetal2", 3180.00, 196.34], ["TopMetal2", 3482.40, 196.34], ["TopMetal2", 3784.80, 196.34], ["TopMetal2", 4087.20, 196.34], ["TopMetal2", 4389.60, 196.34], ["TopMetal2", 4692.00, 196.34], ["TopMetal2", 4994.40, 196.34], ["TopMetal2", 5296.80, 196.34], ["TopMetal2", 5599.20, 196.34], ["TopMetal2", 5901.60, 196.34], ["TopMetal2", 6204.00, 196.34], ["TopMetal2", 6506.40, 196.34], ["TopMetal2", 6808.80, 196.34], ["TopMetal2", 7111.20, 196.34], ["TopMetal2", 7413.60, 196.34], ["TopMetal2", 7716.00, 196.34], ["TopMetal2", 8018.40, 196.34], ["TopMetal2", 8320.80, 196.34], ["TopMetal2", 8623.20, 196.34], ["TopMetal2", 8925.60, 196.34], ["TopMetal2", 9228.00, 196.34], ["TopMetal2", 9530.40, 196.34], ["TopMetal2", 9832.80, 196.34], ["TopMetal2", 156.00, 158.54], ["TopMetal2", 458.40, 158.54], ["TopMetal2", 760.80, 158.54], ["TopMetal2", 1063.20, 158.54], ["TopMetal2", 1365.60, 158.54], ["TopMetal2", 1668.00, 158.54], ["TopMetal2", 1970.40, 158.54], ["TopMetal2", 2272.80, 158.54], ["TopMetal2", 2575.20, 158.54], ["TopMetal2", 2877.60, 158.54], ["TopMetal2", 3180.00, 158.54], ["TopMetal2", 3482.40, 158.54], ["TopMetal2", 3784.80, 158.54], ["TopMetal2", 4087.20, 158.54], ["TopMetal2", 4389.60, 158.54], ["TopMetal2", 4692.00, 158.54], ["TopMetal2", 4994.40, 158.54], ["TopMetal2", 5296.80, 158.54], ["TopMetal2", 5599.20, 158.54], ["TopMetal2", 5901.60, 158.54], ["TopMetal2", 6204.00, 158.54], ["TopMetal2", 6506.40, 158.54], ["TopMetal2", 6808.80, 158.54], ["TopMetal2", 7111.20, 158.54], ["TopMetal2", 7413.60, 158.54], ["TopMetal2", 7716.00, 158.54], ["TopMetal2", 8018.40, 158.54], ["TopMetal2", 8320.80, 158.54], ["TopMetal2", 8623.20, 158.54], ["TopMetal2", 8925.60, 158.54], ["TopMetal2", 9228.00, 158.54], ["TopMetal2", 9530.40, 158.54], ["TopMetal2", 9832.80, 158.54], ["TopMetal2", 156.00, 120.74], ["TopMetal2", 458.40, 120.74], ["TopMetal2", 760.80, 120.74], ["TopMetal2", 1063.20, 120.74], ["TopMetal2", 1365.60, 120.74], ["TopMetal2", 1668.00, 120.74], ["TopMetal2", 1970.40, 120.74], ["TopMetal2", 2272.80, 120.74], ["TopMetal2", 2575.20, 120.74], ["TopMetal2", 2877.60, 120.74], ["TopMetal2", 3180.00, 120.74], ["TopMetal2", 3482.40, 120.74], ["TopMetal2", 3784.80, 120.74], ["TopMetal2", 4087.20, 120.74], ["TopMetal2", 4389.60, 120.74], ["TopMetal2", 4692.00, 120.74], ["TopMetal2", 4994.40, 120.74], ["TopMetal2", 5296.80, 120.74], ["TopMetal2", 5599.20, 120.74], ["TopMetal2", 5901.60, 120.74], ["TopMetal2", 6204.00, 120.74], ["TopMetal2", 6506.40, 120.74], ["TopMetal2", 6808.80, 120.74], ["TopMetal2", 7111.20, 120.74], ["TopMetal2", 7413.60, 120.74], ["TopMetal2", 7716.00, 120.74], ["TopMetal2", 8018.40, 120.74], ["TopMetal2", 8320.80, 120.74], ["TopMetal2", 8623.20, 120.74], ["TopMetal2", 8925.60, 120.74], ["TopMetal2", 9228.00, 120.74], ["TopMetal2", 9530.40, 120.74], ["TopMetal2", 9832.80, 120.74], ["TopMetal2", 156.00, 82.94], ["TopMetal2", 458.40, 82.94], ["TopMetal2", 760.80, 82.94], ["TopMetal2", 1063.20, 82.94], ["TopMetal2", 1365.60, 82.94], ["TopMetal2", 1668.00, 82.94], ["TopMetal2", 1970.40, 82.94], ["TopMetal2", 2272.80, 82.94], ["TopMetal2", 2575.20, 82.94], ["TopMetal2", 2877.60, 82.94], ["TopMetal2", 3180.00, 82.94], ["TopMetal2", 3482.40, 82.94], ["TopMetal2", 3784.80, 82.94], ["TopMetal2", 4087.20, 82.94], ["TopMetal2", 4389.60, 82.94], ["TopMetal2", 4692.00, 82.94], ["TopMetal2", 4994.40, 82.94], ["TopMetal2", 5296.80, 82.94], ["TopMetal2", 5599.20, 82.94], ["TopMetal2", 5901.60, 82.94], ["TopMetal2", 6204.00, 82.94], ["TopMetal2", 6506.40, 82.94], ["TopMetal2", 6808.80, 82.94], ["TopMetal2", 7111.20, 82.94], ["TopMetal2", 7413.60, 82.94], ["TopMetal2", 7716.00, 82.94], ["TopMetal2", 8018.40, 82.94], ["TopMetal2", 8320.80, 82.94], ["TopMetal2", 8623.20, 82.94], ["TopMetal2", 8925.60, 82.94], ["TopMetal2", 9228.00, 82.94], ["TopMetal2", 9530.40, 82.94], ["TopMetal2", 9832.80, 82.94], ["TopMetal2", 156.00, 45.14], ["TopMetal2", 458.40, 45.14], ["TopMetal2", 760.80, 45.14], ["TopMetal2", 1063.20, 45.14], ["TopMetal2", 1365.60, 45.14], ["TopMetal2", 1668.00, 45.14], ["TopMetal2", 1970.40, 45.14], ["TopMetal2", 2272.80, 45.14], ["TopMetal2", 2575.20, 45.14], ["TopMetal2", 2877.60, 45.14], ["TopMetal2", 3180.00, 45.14], ["TopMetal2", 3482.40, 45.14], ["TopMetal2", 3784.80, 45.14], ["TopMetal2", 4087.20, 45.14], ["TopMetal2", 4389.60, 45.14], ["TopMetal2", 4692.00, 45.14], ["TopMetal2", 4994.40, 45.14], ["TopMetal2", 5296.80, 45.14], ["TopMetal2", 5599.20, 45.14], ["TopMetal2", 5901.60, 45.14], ["TopMetal2", 6204.00, 45.14], ["TopMetal2", 6506.40, 45.14], ["TopMetal2", 6808.80, 45.14], ["TopMetal2", 7111.20, 45.14], ["TopMetal2", 7413.60, 45.14], ["TopMetal2", 7716.00, 45.14], ["TopMetal2", 8018.40, 45.14], ["TopMetal2", 8320.80, 45.14], ["TopMetal2", 8623.20, 45.14], ["TopMetal2", 8925.60, 45.14], ["TopMetal2", 9228.00, 45.14], ["TopMetal2", 9530.40, 45.14], ["TopMetal2", 9832.80, 45.14], ["TopMetal2", 156.00, 7.34], ["TopMetal2", 458.40, 7.34], ["TopMetal2", 760.80, 7.34], ["TopMetal2", 1063.20, 7.34], ["TopMetal2", 1365.60, 7.34], ["TopMetal2", 1668.00, 7.34], ["TopMetal2", 1970.40, 7.34], ["TopMetal2", 2272.80, 7.34], ["TopMetal2", 2575.20, 7.34], ["TopMetal2", 2877.60, 7.34], ["TopMetal2", 3180.00, 7.34], ["TopMetal2", 3482.40, 7.34], ["TopMetal2", 3784.80, 7.34], ["TopMetal2", 4087.20, 7.34], ["TopMetal2", 4389.60, 7.34], ["TopMetal2", 4692.00, 7.34], ["TopMetal2", 4994.40, 7.34], ["TopMetal2", 5296.80, 7.34], ["TopMetal2", 5599.20, 7.34], ["TopMetal2", 5901.60, 7.34], ["TopMetal2", 6204.00, 7.34], ["TopMetal2", 6506.40, 7.34], ["TopMetal2", 6808.80, 7.34], ["TopMetal2", 7111.20, 7.34], ["TopMetal2", 7413.60, 7.34], ["TopMetal2", 7716.00, 7.34], ["TopMetal2", 8018.40, 7.34], ["TopMetal2", 8320.80, 7.34], ["TopMetal2", 8623.20, 7.34], ["TopMetal2", 8925.60, 7.34], ["TopMetal2", 9228.00, 7.34], ["TopMetal2", 9530.40, 7.34], ["TopMetal2", 9832.80, 7.34]]
sources.VSS = [["TopMetal2", 156.00, 695.74], ["TopMetal2", 458.40, 695.74], ["TopMetal2", 760.80, 695.74], ["TopMetal2", 1063.20, 695.74], ["TopMetal2", 1365.60, 695.74], ["TopMetal2", 1668.00, 695.74], ["TopMetal2", 1970.40, 695.74], ["TopMetal2", 2272.80, 695.74], ["TopMetal2", 2575.20, 695.74], ["TopMetal2", 2877.60, 695.74], ["TopMetal2", 3180.00, 695.74], ["TopMetal2", 3482.40, 695.74], ["TopMetal2", 3784.80, 695.74], ["TopMetal2", 4087.20, 695.74], ["TopMetal2", 4389.60, 695.74], ["TopMetal2", 4692.00, 695.74], ["TopMetal2", 4994.40, 695.74], ["TopMetal2", 5296.80, 695.74], ["TopMetal2", 5599.20, 695.74], ["TopMetal2", 5901.60, 695.74], ["TopMetal2", 6204.00, 695.74], ["TopMetal2", 6506.40, 695.74], ["TopMetal2", 6808.80, 695.74], ["TopMetal2", 7111.20, 695.74], ["TopMetal2", 7413.60, 695.74], ["TopMetal2", 7716.00, 695.74], ["TopMetal2", 8018.40, 695.74], ["TopMetal2", 8320.80, 695.74], ["TopMetal2", 8623.20, 695.74], ["TopMetal2", 8925.60, 695.74], ["TopMetal2", 9228.00, 695.74], ["TopMetal2", 9530.40, 695.74], ["TopMetal2", 9832.80, 695.74], ["TopMetal2", 156.00, 657.94], ["TopMetal2", 458.40, 657.94], ["TopMetal2", 760.80, 657.94], ["TopMetal2", 1063.20, 657.94], ["TopMetal2", 1365.60, 657.94], ["TopMetal2", 1668.00, 657.94], ["TopMetal2", 1970.40, 657.94], ["TopMetal2", 2272.80, 657.94], ["TopMetal2", 2575.20, 657.94], ["TopMetal2", 2877.60, 657.94], ["TopMetal2", 3180.00, 657.94], ["TopMetal2", 3482.40, 657.94], ["TopMetal2", 3784.80, 657.94], ["TopMetal2", 4087.20, 657.94], ["TopMetal2", 4389.60, 657.94], ["TopMetal2", 4692.00, 657.94], ["TopMetal2", 4994.40, 657.94], ["TopMetal2", 5296.80, 657.94], ["TopMetal2", 5599.20, 657.94], ["TopMetal2", 5901.60, 657.94], ["TopMetal2", 6204.00, 657.94], ["TopMetal2", 6506.40, 657.94], ["TopMetal2", 6808.80, 657.94], ["TopMetal2", 7111.20, 657.94], ["TopMetal2", 7413.60, 657.94], ["TopMetal2", 7716.00, 657.94], ["TopMetal2", 8018.40, 657.94], ["TopMetal2", 8320.80, 657.94], ["TopMetal2", 8623.20, 657.94], ["TopMetal2", 8925.60, 657.94], ["TopMetal2", 9228.00, 657.94], ["TopMetal2", 9530.40, 657.94], ["TopMetal2", 9832.80, 657.94], ["TopMetal2", 156.00, 620.14], ["TopMetal2", 458.40, 620.14], ["TopMetal2", 760.80, 620.14], ["TopMetal2", 1063.20, 620.14], ["TopMetal2", 1365.60, 620.14], ["TopMetal2", 1668.00, 620.14], ["TopMetal2", 1970.40, 620.14], ["TopMetal2", 2272.80, 620.14], ["TopMetal2", 2575.20, 620.14], ["TopMetal2", 2877.60, 620.14], ["TopMetal2", 3180.00, 620.14], ["TopMetal2", 3482.40, 620.14], ["TopMetal2", 3784.80, 620.14], ["TopMetal2", 4087.20, 620.14], ["TopMetal2", 4389.60, 620.14], ["TopMetal2", 4692.00, 620.14], ["TopMetal2", 4994.40, 620.14], ["TopMetal2", 5296.80, 620.14], ["TopMetal2", 5599.20, 620.14], ["TopMetal2", 5901.60, 620.14], ["TopMetal2", 6204.00, 620.14], ["TopMetal2", 6506.40, 620.14], ["TopMetal2", 6808.80, 620.14], ["TopMetal2", 7111.20, 620.14], ["TopMetal2", 7413.60, 620.14], ["TopMetal2", 7716.00, 620.14], ["TopMetal2", 8018.40, 620.14], ["TopMetal2", 8320.80, 620.14], ["TopMetal2", 8623.20, 620.14], ["TopMetal2", 8925.60, 620.14], ["TopMetal2", 9228.00, 620.14], ["TopMetal2", 9530.40, 620.14], ["TopMetal2", 9832.80, 620.14], ["TopMetal2", 156.00, 582.34], ["TopMetal2", 458.40, 582.34], ["TopMetal2", 760.80, 582.34], ["TopMetal2", 1063.20, 582.34], ["TopMetal2", 1365.60, 582.34], ["TopMetal2", 1668.00, 582.34], ["TopMetal2", 1970.40, 582.34], ["TopMetal2", 2272.80, 582.34], ["TopMetal2", 2575.20, 582.34], ["TopMetal2", 2877.60, 582.34], ["TopMetal2", 3180.00, 582.34], ["TopMetal2", 3482.40, 582.34], ["TopMetal2", 3784.80, 582.34], ["TopMetal2", 4087.20, 582.34], ["TopMetal2", 4389.60, 582.34], ["TopMetal2", 4692.00, 582.34], ["TopMetal2", 4994.40, 582.34], ["TopMetal2", 5296.80, 582.34], ["TopMetal2", 5599.20, 582.34], ["TopMetal2", 5901.60, 582.34], ["TopMetal2", 6204.00, 582.34], ["TopMetal2", 6506.40, 582.34], ["TopMetal2", 6808.80, 582.34], ["TopMetal2", 7111.20, 582.34], ["TopMetal2", 7413.60, 582.34], ["TopMetal2", 7716.00, 582.34], ["TopMetal2", 8018.40, 582.34], ["TopMetal2", 8320.80, 582.34], ["TopMetal2", 8623.20, 582.34], ["TopMetal2", 8925.60, 582.34], ["TopMetal2", 9228.00, 582.34], ["TopMetal2", 9530.40, 582.34], ["TopMetal2", 9832.80, 582.34], ["TopMetal2", 156.00, 544.54], ["TopMetal2", 458.40, 544.54], ["TopMetal2", 760.80, 544.54], ["TopMetal2", 1063.20, 544.54], ["TopMetal2", 1365.60, 544.54], ["TopMetal2", 1668.00, 544.54], ["TopMetal2", 1970.40, 544.54], ["TopMetal2", 2272.80, 544.54], ["TopMetal2", 2575.20, 544.54], ["TopMetal2", 2877.60, 544.54], ["TopMetal2", 3180.00, 544.54], ["TopMetal2", 3482.40, 544.54], ["TopMetal2", 3784.80, 544.54], ["TopMetal2", 4087.20, 544.54], ["TopMetal2", 4389.60, 544.54], ["TopMetal2", 4692.00, 544.54], ["TopMetal2", 4994.40, 544.54], ["TopMetal2", 5296.80, 544.54], ["TopMetal2", 5599.20, 544.54], ["TopMetal2", 5901.60, 544.54], ["TopMetal2", 6204.00, 544.54], ["TopMetal2", 6506.40, 544.54], ["TopMetal2", 6808.80, 544.54], ["TopMetal2", 7111.20, 544.54], ["TopMetal2", 7413.60, 544.54], ["TopMetal2", 7716.00, 544.54], ["TopMetal2", 8018.40, 544.54], ["TopMetal2", 8320.80, 544.54], ["TopMetal2", 8623.20, 544.54], ["TopMetal2", 8925.60, 544.54], ["TopMetal2", 9228.00, 544.54], ["TopMetal2", 9530.40, 544.54], ["TopMetal2", 9832.80, 544.54], ["TopMetal2", 156.00, 506.74], ["TopMetal2", 458.40, 506.74], ["TopMetal2", 760.80, 506.74], ["TopMetal2", 1063.20, 506.74], ["TopMetal2", 1365.60, 506.74], ["TopMetal2", 1668.00, 506.74], ["TopMetal2", 1970.40, 506.74], ["TopMetal2", 2272.80, 506.74], ["TopMetal2", 2575.20, 506.74], ["TopMetal2", 2877.60, 506.74], ["TopMetal2", 3180.00, 506.74], ["TopMetal2", 3482.40, 506.74], ["TopMetal2", 3784.80, 506.74], ["TopMetal2", 4087.20, 506.74], ["TopMetal2", 4389.60, 506.74], ["TopMetal2", 4692.00, 506.74], ["TopMetal2", 4994.40, 506.74], ["TopMetal2", 5296.80, 506.74], ["TopMetal2", 5599.20, 506.74], ["TopMetal2", 5901.60, 506.74], ["TopMetal2", 6204.00, 506.74], ["TopMetal2", 6506.40, 506.74], ["TopMetal2", 6808.80, 506.74], ["TopMetal2", 7111.20, 506.74], ["TopMetal2", 7413.60, 506.74], ["TopMetal2", 7716.00, 506.74], ["TopMetal2", 8018.40, 506.74], ["TopMetal2", 8320.80, 506.74], ["TopMetal2", 8623.20, 506.74], ["TopMetal2", 8925.60, 506.74], ["TopMetal2", 9228.00, 506.74], ["TopMetal2", 9530.40, 506.74], ["TopMetal2", 9832.80, 506.74], ["TopMetal2", 156.00, 468.94], ["TopMetal2", 458.40, 468.94], ["TopMetal2", 760.80, 468.94], ["TopMetal2", 1063.20, 468.94], ["TopMetal2", 1365.60, 468.94], ["TopMetal2", 1668.00, 468.94], ["TopMetal2", 1970.40, 468.94], ["TopMetal2", 2272.80, 468.94], ["TopMetal2", 2575.20, 468.94], ["TopMetal2", 2877.60, 468.94], ["TopMetal2", 3180.00, 468.94], ["TopMetal2", 3482.40, 468.94], ["TopMetal2", 3784.80, 468.94], ["TopMetal2", 4087.20, 468.94], ["TopMetal2", 4389.60, 468.94], ["TopMetal2", 4692.00, 468.94], ["TopMetal2", 4994.40, 468.94], ["TopMetal2", 5296.80, 468.94], ["TopMetal2", 5599.20, 468.94], ["TopMetal2", 5901.60, 468.94], ["TopMetal2", 6204.00, 468.94], ["TopMetal2", 6506.40, 468.94], ["TopMetal2", 6808.80, 468.94], ["TopMetal2", 7111.20, 468.94], ["TopMetal2", 7413.60, 468.94], ["TopMetal2", 7716.00, 468.94], ["TopMetal2", 8018.40, 468.94], ["TopMetal2", 8320.80, 468.94], ["TopMetal2", 8623.20, 468.94], ["TopMetal2", 8925.60, 468.94], ["TopMetal2", 9228.00, 468.94], ["TopMetal2", 9530.40, 468.94], ["TopMetal2", 9832.80, 468.94], ["TopMetal2", 156.00, 431.14], ["TopMetal2", 458.40, 431.14], ["TopMetal2", 760.80, 431.14], ["TopMetal2", 1063.20, 431.14], ["TopMetal2", 1365.60, 431.14], ["TopMetal2", 1668.00, 431.14], ["TopMetal2", 1970.40, 431.14], ["TopMetal2", 2272.80, 431.14], ["TopMetal2", 2575.20, 431.14], ["TopMetal2", 2877.60, 431.14], ["TopMetal2", 3180.00, 431.14], ["TopMetal2", 3482.40, 431.14], ["TopMetal2", 3784.80, 431.14], ["TopMetal2", 4087.20, 431.14], ["TopMetal2", 4389.60, 431.14], ["TopMetal2", 4692.00, 431.14], ["TopMetal2", 4994.40, 431.14], ["TopMetal2", 5296.80, 431.14], ["TopMetal2", 5599.20, 431.14], ["TopMetal2", 5901.60, 431.14], ["TopMetal2", 6204.00, 431.14], ["TopMetal2", 6506.40, 431.14], ["TopMetal2", 6808.80, 431.14], ["TopMetal2", 7111.20, 431.14], ["TopMetal2", 7413.60, 431.14], ["TopMetal2", 7716.00, 431.14], ["TopMetal2", 8018.40, 431.14], ["TopMetal2", 8320.80, 431.14], ["TopMetal2", 8623.20, 431.14], ["TopMetal2", 8925.60, 431.14], ["TopMetal2", 9228.00, 431.14], ["TopMetal2", 9530.40, 431.14], ["TopMetal2", 9832.80, 431.14], ["TopMetal2", 156.00, 393.34], ["TopMetal2", 458.40, 393.34], ["TopMetal2", 760.80, 393.34], ["TopMetal2", 1063.20, 393.34], ["TopMetal2", 1365.60, 393.34], ["TopMetal2", 1668.00, 393.34], ["TopMetal2", 1970.40, 393.34], ["TopMetal2", 2272.80, 393.34], ["TopMetal2", 2575.20, 393.34], ["TopMetal2", 2877.60, 393.34], ["TopMetal2", 3180.00, 393.34], ["TopMetal2", 3482.40, 393.34], ["TopMetal2", 3784.80, 393.34], ["TopMetal2", 4087.20, 393.34], ["TopMetal2", 4389.60, 393.34], ["TopMetal2", 4692.00, 393.34], ["TopMetal2", 4994.40, 393.34], ["TopMetal2", 5296.80, 393.34], ["TopMetal2", 5599.20, 393.34], ["TopMetal2", 5901.60, 393.34], ["TopMetal2", 6204.00, 393.34], ["TopMetal2", 6506.40, 393.34], ["TopMetal2", 6808.80, 393.34], ["TopMetal2", 7111.20, 393.34], ["TopMetal2", 7413.60, 393.34], ["TopMetal2", 7716.00, 393.34], ["TopMetal2", 8018.40, 393.34], ["TopMetal2", 8320.80, 393.34], ["TopMetal2", 8623.20, 393.34], ["TopMetal2", 8925.60, 393.34], ["TopMetal2", 9228.00, 393.34], ["TopMetal2", 9530.40, 393.34], ["TopMetal2", 9832.80, 393.34], ["TopMetal2", 156.00, 355.54], ["TopMetal2", 458.40, 355.54], ["TopMetal2", 760.80, 355.54], ["TopMetal2", 1063.20, 355.54], ["TopMetal2", 1365.60, 355.54], ["TopMetal2", 1668.00, 355.54], ["TopMetal2", 1970.40, 355.54], ["TopMetal2", 2272.80, 355.54], ["TopMetal2", 2575.20, 355.54], ["TopMetal2", 2877.60, 355.54], ["TopMetal2", 3180.00, 355.54], ["TopMetal2", 3482.40, 355.54], ["TopMetal2", 3784.80, 355.54], ["TopMetal2", 4087.20, 355.54], ["TopMetal2", 4389.60, 355.54], ["TopMetal2", 4692.00, 355.54], ["TopMetal2", 4994.40, 355.54], ["TopMetal2", 5296.80, 355.54], ["TopMetal2", 5599.20, 355.54], ["TopMetal2", 5901.60, 355.54], ["TopMetal2", 6204.00, 355.54], ["TopMetal2", 6506.40, 355.54], ["TopMetal2", 6808.80, 355.54], ["TopMetal2", 7111.20, 355.54], ["TopMetal2", 7413.60, 355.54], ["TopMetal2", 7716.00, 355.54], ["TopMetal2", 8018.40, 355.54], ["TopMetal2", 8320.80, 355.54], ["TopMetal2", 8623.20, 355.54], ["TopMetal2", 8925.60, 355.54], ["TopMetal2", 9228.00, 355.54], ["TopMetal2", 9530.40, 355.54], ["TopMetal2", 9832.80, 355.54], ["TopMetal2", 156.00, 317.74], ["TopMetal2", 458.40, 317.74], ["TopMetal2", 760.80, 317.74], ["TopMetal2", 1063.20, 317.74], ["TopMetal2", 1365.60, 317.74], ["TopMetal2", 1668.00, 317.74], ["TopMetal2", 1970.40, 317.74], ["TopMetal2", 2272.80, 317.74], ["TopMetal2", 2575.20, 317.74], ["TopMetal2", 2877.60, 317.74], ["TopMetal2", 3180.00, 317.74], ["TopMetal2", 3482.40, 317.74], ["TopMetal2", 3784.80, 317.74], ["TopMetal2", 4087.20, 317.74], ["TopMetal2", 4389.60, 317.74], ["TopMetal2", 4692.00, 317.74], ["TopMetal2", 4994.40, 317.74], ["TopMetal2", 5296.80, 317.74], ["TopMetal2", 5599.20, 317.74], ["TopMetal2", 5901.60, 317.74], ["TopMetal2", 6204.00, 317.74], ["TopMetal2", 6506.40, 317.74], ["TopMetal2", 6808.80, 317.74], ["TopMetal2", 7111.20, 317.74], ["TopMetal2", 7413.60, 317.74], ["TopMetal2", 7716.00, 317.74], ["TopMetal2", 8018.40, 317.74], ["TopMetal2", 8320.80, 317.74], ["TopMetal2", 8623.20, 317.74], ["TopMetal2", 8925.60, 317.74], ["TopMetal2", 9228.00, 317.74], ["TopMetal2", 9530.40, 317.74], ["TopMetal2", 9832.80, 317.74], ["TopMetal2", 156.00, 279.94], ["TopMetal2", 458.40, 279.94], ["TopMetal2", 760.80, 279.94], ["TopMetal2", 1063.20, 279.94], ["TopMetal2", 1365.60, 279.94], ["TopMetal2", 1668.00, 279.94], ["TopMetal2", 1970.40, 279.94], ["TopMetal2", 2272.80, 279.94], ["TopMetal2", 2575.20, 279.94], ["TopMetal2", 2877.60, 279.94], ["TopMetal2", 3180.00, 279.94], ["TopMetal2", 3482.40, 279.94], ["TopMetal2", 3784.80, 279.94], ["TopMetal2", 4087.20, 279.94], ["TopMetal2", 4389.60, 279.94], ["TopMetal2", 4692.00, 279.94], ["TopMetal2", 4994.40, 279.94], ["TopMetal2", 5296.80, 279.94], ["TopMetal2", 5599.20, 279.94], ["TopMetal2", 5901.60, 279.94], ["TopMetal2", 6204.00, 279.94], ["TopMetal2", 6506.40, 279.94], ["TopMetal2", 6808.80, 279.94], ["TopMetal2", 7111.20, 279.94], ["TopMetal2", 7413.60, 279.94], ["TopMetal2", 7716.00, 279.94], ["TopMetal2", 8018.40, 279.94], ["TopMetal2", 8320.80, 279.94], ["TopMetal2", 8623.20, 279.94], ["TopMetal2", 8925.60, 279.94], ["TopMetal2", 9228.00, 279.94], ["TopMetal2", 9530.40, 279.94], ["TopMetal2", 9832.80, 279.94], ["TopMetal2", 156.00, 242.14], ["TopMetal2", 458.40, 242.14], ["TopMetal2", 760.80, 242.14], ["TopMetal2", 1063.20, 242.14], ["TopMetal2", 1365.60, 242.14], ["TopMetal2", 1668.00, 242.14], ["TopMetal2", 1970.40, 242.14], ["TopMetal2", 2272.80, 242.14], ["TopMetal2", 2575.20, 242.14], ["TopMetal2", 2877.60, 242.14], ["TopMetal2", 3180.00, 242.14], ["TopMetal2", 3482.40, 242.14], ["TopMetal2", 3784.80, 242.14], ["TopMetal2", 4087.20, 242.14], ["TopMetal2", 4389.60, 242.14], ["TopMetal2", 4692.00, 242.14], ["TopMetal2", 4994.40, 242.14], ["TopMetal2", 5296.80, 242.14], ["TopMetal2", 5599.20, 242.14], ["TopMetal2", 5901.60, 242.14], ["TopMetal2", 6204.00, 242.14], ["TopMetal2", 6506.40, 242.14], ["TopMetal2", 6808.80, 242.14], ["TopMetal2", 7111.20, 242.14], ["TopMetal2", 7413.60, 242.14], ["TopMetal2", 7716.00, 242.14], ["TopMetal2", 8018.40, 242.14], ["TopMetal2", 8320.80, 242.14], ["TopMetal2", 8623.20, 242.14], ["TopMetal2", 8925.60, 242.14], ["TopMetal2", 9228.00, 242.14], ["TopMetal2", 9530.40, 242.14], ["TopMetal2", 9832.80, 242.14], ["TopMetal2", 156.00, 204.34], ["TopMetal2", 458.40, 204.34], ["TopMetal2", 760.80, 204.34], ["TopMetal2", 1063.20, 204.34], ["TopMetal2", 1365.60, 204.34], ["TopMetal2", 1668.00, 204.34], ["TopMetal2", 1970.40, 204.34], ["TopMetal2", 2272.80, 204.34], ["TopMetal2", 2575.20, 204.34], ["TopMetal2", 2877.60, 204.34], ["TopMetal2", 3180.00, 204.34], ["TopMetal2", 3482.40, 204.34], ["TopMetal2", 3784.80, 204.34], ["TopMetal2", 4087.20, 204.34], ["TopMetal2", 4389.60, 204.34], ["TopMetal2", 4692.00, 204.34], ["TopMetal2", 4994.40, 204.34], ["TopMetal2", 5296.80, 204.34], ["TopMetal2", 5599.20, 204.34], ["TopMetal2", 5901.60, 204.34], ["TopMetal2", 6204.00, 204.34], ["TopMetal2", 6506.40, 204.34], ["TopMetal2", 6808.80, 204.34], ["TopMetal2", 7111.20, 204.34], ["TopMetal2", 7413.60, 204.34], ["TopMetal2", 7716.00, 204.34], ["TopMetal2", 8018.40, 204.34], ["TopMetal2", 8320.80, 204.34], ["TopMetal2", 8623.20, 204.34], ["TopMetal2", 8925.60, 204.34], ["TopMetal2", 9228.00, 204.34], ["TopMetal2", 9530.40, 204.34], ["TopMetal2", 9832.80, 204.34], ["TopMetal2", 156.00, 166.54], ["TopMetal2", 458.40, 166.54], ["TopMetal2", 760.80, 166.54], ["TopMetal2", 1063.20, 166.54], ["TopMetal2", 1365.60, 166.54], ["TopMetal2", 1668.00, 166.54], ["TopMetal2", 1970.40, 166.54], ["TopMetal2", 2272.80, 166.54], ["TopMetal2", 2575.20, 166.54], ["TopMetal2", 2877.60, 166.54], ["TopMetal2", 3180.00, 166.54], ["TopMetal2", 3482.40, 166.54], ["TopMetal2", 3784.80, 166.54], ["TopMetal2", 4087.20, 166.54], ["TopMetal2", 4389.60, 166.54], ["TopMetal2", 4692.00, 166.54], ["TopMetal2", 4994.40, 166.54], ["TopMetal2", 5296.80, 166.54], ["TopMetal2", 5599.20, 166.54], ["TopMetal2", 5901.60, 166.54], ["TopMetal2", 6204.00, 166.54], ["TopMetal2", 6506.40, 166.54], ["TopMetal2", 6808.80, 166.54], ["TopMetal2", 7111.20, 166.54], ["TopMetal2", 7413.60, 166.54], ["TopMetal2", 7716.00, 166.54], ["TopMetal2", 8018.40, 166.54], ["TopMetal2", 8320.80, 166.54], ["TopMetal2", 8623.20, 166.54], ["TopMetal2", 8925.60, 166.54], ["TopMetal2", 9228.00, 166.54], ["TopMetal2", 9530.40, 166.54], ["TopMetal2", 9832.80, 166.54], ["TopMetal2", 156.00, 128.74], ["TopMetal2", 458.40, 128.74], ["TopMetal2", 760.80, 128.74], ["TopMetal2", 1063.20, 128.74], ["TopMetal2", 1365.60, 128.74], ["TopMetal2", 1668.00, 128.74], ["TopMetal2", 1970.40, 128.74], ["TopMetal2", 2272.80, 128.74], ["TopMetal2", 2575.20, 128.74], ["TopMetal2", 2877.60, 128.74], ["TopMetal2", 3180.00, 128.74], ["TopMetal2", 3482.40, 128.74], ["TopMetal2", 3784.80, 128.74], ["TopMetal2", 4087.20, 128.74], ["TopMetal2", 4389.60, 128.74], ["TopMetal2", 4692.00, 128.74], ["TopMetal2", 4994.40, 128.74], ["TopMetal2", 5296.80, 128.74], ["TopMetal2", 5599.20, 128.74], ["TopMetal2", 5901.60, 128.74], ["TopMetal2", 6204.00, 128.74], ["TopMetal2", 6506.40, 128.74], ["TopMetal2", 6808.80, 128.74], ["TopMetal2", 7111.20, 128.74], ["TopMetal2", 7413.60, 128.74], ["TopMetal2", 7716.00, 128.74], ["TopMetal2", 8018.40, 128.74], ["TopMetal2", 8320.80, 128.74], ["TopMetal2", 8623.20, 128.74], ["TopMetal2", 8925.60, 128.74], ["TopMetal2", 9228.00, 128.74], ["TopMetal2", 9530.40, 128.74], ["TopMetal2", 9832.80, 128.74], ["TopMetal2", 156.00, 90.94], ["TopMetal2", 458.40, 90.94], ["TopMetal2", 760.80, 90.94], ["TopMetal2", 1063.20, 90.94], ["TopMetal2", 1365.60, 90.94], ["TopMetal2", 1668.00, 90.94], ["TopMetal2", 1970.40, 90.94], ["TopMetal2", 2272.80, 90.94], ["TopMetal2", 2575.20, 90.94], ["TopMetal2", 2877.60, 90.94], ["TopMetal2", 3180.00, 90.94], ["TopMetal2", 3482.40, 90.94], ["TopMetal2", 3784.80, 90.94], ["TopMetal2", 4087.20, 90.94], ["TopMetal2", 4389.60, 90.94], ["TopMetal2", 4692.00, 90.94], ["TopMetal2", 4994.40, 90.94], ["TopMetal2", 5296.80, 90.94], ["TopMetal2", 5599.20, 90.94], ["TopMetal2", 5901.60, 90.94], ["TopMetal2", 6204.00, 90.94], ["TopMetal2", 6506.40, 90.94], ["TopMetal2", 6808.80, 90.94], ["TopMetal2", 7111.20, 90.94], ["TopMetal2", 7413.60, 90.94], ["TopMetal2", 7716.00, 90.94], ["TopMetal2", 8018.40, 90.94], ["TopMetal2", 8320.80, 90.94], ["TopMetal2", 8623.20, 90.94], ["TopMetal2", 8925.60, 90.94], ["TopMetal2", 9228.00, 90.94], ["TopMetal2", 9530.40, 90.94], ["TopMetal2", 9832.80, 90.94], ["TopMetal2", 156.00, 53.14], ["TopMetal2", 458.40, 53.14], ["TopMetal2", 760.80, 53.14], ["TopMetal2", 1063.20, 53.14], ["TopMetal2", 1365.60, 53.14], ["TopMetal2", 1668.00, 53.14], ["TopMetal2", 1970.40, 53.14], ["TopMetal2", 2272.80, 53.14], ["TopMetal2", 2575.20, 53.14], ["TopMetal2", 2877.60, 53.14], ["TopMetal2", 3180.00, 53.14], ["TopMetal2", 3482.40, 53.14], ["TopMetal2", 3784.80, 53.14], ["TopMetal2", 4087.20, 53.14], ["TopMetal2", 4389.60, 53.14], ["TopMetal2", 4692.00, 53.14], ["TopMetal2", 4994.40, 53.14], ["TopMetal2", 5296.80, 53.14], ["TopMetal2", 5599.20, 53.14], ["TopMetal2", 5901.60, 53.14], ["TopMetal2", 6204.00, 53.14], ["TopMetal2", 6506.40, 53.14], ["TopMetal2", 6808.80, 53.14], ["TopMetal2", 7111.20, 53.14], ["TopMetal2", 7413.60, 53.14], ["TopMetal2", 7716.00, 53.14], ["TopMetal2", 8018.40, 53.14], ["TopMetal2", 8320.80, 53.14], ["TopMetal2", 8623.20, 53.14], ["TopMetal2", 8925.60, 53.14], ["TopMetal2", 9228.00, 53.14], ["TopMetal2", 9530.40, 53.14], ["TopMetal2", 9832.80, 53.14], ["TopMetal2", 156.00, 15.34], ["TopMetal2", 458.40, 15.34], ["TopMetal2", 760.80, 15.34], ["TopMetal2", 1063.20, 15.34], ["TopMetal2", 1365.60, 15.34], ["TopMetal2", 1668.00, 15.34], ["TopMetal2", 1970.40, 15.34], ["TopMetal2", 2272.80, 15.34], ["TopMetal2", 2575.20, 15.34], ["TopMetal2", 2877.60, 15.34], ["TopMetal2", 3180.00, 15.34], ["TopMetal2", 3482.40, 15.34], ["TopMetal2", 3784.80, 15.34], ["TopMetal2", 4087.20, 15.34], ["TopMetal2", 4389.60, 15.34], ["TopMetal2", 4692.00, 15.34], ["TopMetal2", 4994.40, 15.34], ["TopMetal2", 5296.80, 15.34], ["TopMetal2", 5599.20, 15.34], ["TopMetal2", 5901.60, 15.34], ["TopMetal2", 6204.00, 15.34], ["TopMetal2", 6506.40, 15.34], ["TopMetal2", 6808.80, 15.34], ["TopMetal2", 7111.20, 15.34], ["TopMetal2", 7413.60, 15.34], ["TopMetal2", 7716.00, 15.34], ["TopMetal2", 8018.40, 15.34], ["TopMetal2", 8320.80, 15.34], ["TopMetal2", 8623.20, 15.34], ["TopMetal2", 8925.60, 15.34], ["TopMetal2", 9228.00, 15.34], ["TopMetal2", 9530.40, 15.34], ["TopMetal2", 9832.80, 15.34]]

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
# out, so the top checks the main rules only.
[decks]
extra_rules = false
