# Slice partition sign-off, 137 MHz grade
include = "signoff/dmu_slice.limits.toml"
design = "designs/dmu_slice.json"

[files]
synth = "build/dmu_slice/synth/dmu_slice.v"
def = "build/dmu_slice/final/dmu_slice.def"
gds = "build/dmu_slice/final/dmu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmu_slice_func.sdc"]
vars = { CLK_PERIOD = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/dmu_slice_shift.sdc"]
vars = { CLK_PERIOD = "7.30" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Budgets from the top's timing, derived in the floorplan description
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Inputs of the interface that the slice does not read
[[allow]]
what = "unread_input"
names = ["ctl_line_base[0]"]
reason = "every coefficient slot starts at an even ring address (270 n mod 1024), and reads take the ring by word pairs, so bit 0 of the base is always 0 and nothing reads it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no reset synchronizer for test_mode to bypass; the top's synchronizers take it, and the slice port keeps the interface of both levels alike"

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The project's own DRC rule: the kit's recommended space beside wide TopMetal2 lines (TM2.bR), which
# the kit's deck as installed does not mark (signoff/rules/wide_metal.drc). The slice draws no
# TopMetal2; the rule runs at every level.
[decks]
own = ["signoff/rules/wide_metal.drc"]

# Supply feed
# The slice's supply pins are its TopMetal1 straps, but the top does not feed them along their
# length: a TopVia2 joins each strap only where one of the top's TopMetal2 straps of the same net
# crosses it (Top floorplan, Power grid). The lines below are written by flow/slice/power_sources.py
# from the routed slice's straps (make slice-sources).
[power]
sources.VDD = [["TopMetal1", 24.48, 26.31], ["TopMetal1", 24.48, 64.11], ["TopMetal1", 24.48, 101.91], ["TopMetal1", 24.48, 139.71], ["TopMetal1", 24.48, 177.51], ["TopMetal1", 24.48, 215.31], ["TopMetal1", 24.48, 253.11], ["TopMetal1", 24.48, 290.91], ["TopMetal1", 24.48, 328.71], ["TopMetal1", 24.48, 366.51], ["TopMetal1", 24.48, 404.31], ["TopMetal1", 24.48, 442.11], ["TopMetal1", 24.48, 479.91], ["TopMetal1", 24.48, 517.71], ["TopMetal1", 24.48, 555.51], ["TopMetal1", 100.08, 26.31], ["TopMetal1", 100.08, 64.11], ["TopMetal1", 100.08, 101.91], ["TopMetal1", 100.08, 139.71], ["TopMetal1", 100.08, 177.51], ["TopMetal1", 100.08, 215.31], ["TopMetal1", 100.08, 253.11], ["TopMetal1", 100.08, 290.91], ["TopMetal1", 100.08, 328.71], ["TopMetal1", 100.08, 366.51], ["TopMetal1", 100.08, 404.31], ["TopMetal1", 100.08, 442.11], ["TopMetal1", 100.08, 479.91], ["TopMetal1", 100.08, 517.71], ["TopMetal1", 100.08, 555.51], ["TopMetal1", 175.68, 26.31], ["TopMetal1", 175.68, 64.11], ["TopMetal1", 175.68, 101.91], ["TopMetal1", 175.68, 139.71], ["TopMetal1", 175.68, 177.51], ["TopMetal1", 175.68, 215.31], ["TopMetal1", 175.68, 253.11], ["TopMetal1", 175.68, 290.91], ["TopMetal1", 175.68, 328.71], ["TopMetal1", 175.68, 366.51], ["TopMetal1", 175.68, 404.31], ["TopMetal1", 175.68, 442.11], ["TopMetal1", 175.68, 479.91], ["TopMetal1", 175.68, 517.71], ["TopMetal1", 175.68, 555.51], ["TopMetal1", 251.28, 26.31], ["TopMetal1", 251.28, 64.11], ["TopMetal1", 251.28, 101.91], ["TopMetal1", 251.28, 139.71], ["TopMetal1", 251.28, 177.51], ["TopMetal1", 251.28, 215.31], ["TopMetal1", 251.28, 253.11], ["TopMetal1", 251.28, 290.91], ["TopMetal1", 251.28, 328.71], ["TopMetal1", 251.28, 366.51], ["TopMetal1", 251.28, 404.31], ["TopMetal1", 251.28, 442.11], ["TopMetal1", 251.28, 479.91], ["TopMetal1", 251.28, 517.71], ["TopMetal1", 251.28, 555.51], ["TopMetal1", 326.88, 26.31], ["TopMetal1", 326.88, 64.11], ["TopMetal1", 326.88, 101.91], ["TopMetal1", 326.88, 139.71], ["TopMetal1", 326.88, 177.51], ["TopMetal1", 326.88, 215.31], ["TopMetal1", 326.88, 253.11], ["TopMetal1", 326.88, 290.91], ["TopMetal1", 326.88, 328.71], ["TopMetal1", 326.88, 366.51], ["TopMetal1", 326.88, 404.31], ["TopMetal1", 326.88, 442.11], ["TopMetal1", 326.88, 479.91], ["TopMetal1", 326.88, 517.71], ["TopMetal1", 326.88, 555.51], ["TopMetal1", 402.48, 26.31], ["TopMetal1", 402.48, 64.11], ["TopMetal1", 402.48, 101.91], ["TopMetal1", 402.48, 139.71], ["TopMetal1", 402.48, 177.51], ["TopMetal1", 402.48, 215.31], ["TopMetal1", 402.48, 253.11], ["TopMetal1", 402.48, 290.91], ["TopMetal1", 402.48, 328.71], ["TopMetal1", 402.48, 366.51], ["TopMetal1", 402.48, 404.31], ["TopMetal1", 402.48, 442.11], ["TopMetal1", 402.48, 479.91], ["TopMetal1", 402.48, 517.71], ["TopMetal1", 402.48, 555.51], ["TopMetal1", 478.08, 26.31], ["TopMetal1", 478.08, 64.11], ["TopMetal1", 478.08, 101.91], ["TopMetal1", 478.08, 139.71], ["TopMetal1", 478.08, 177.51], ["TopMetal1", 478.08, 215.31], ["TopMetal1", 478.08, 253.11], ["TopMetal1", 478.08, 290.91], ["TopMetal1", 478.08, 328.71], ["TopMetal1", 478.08, 366.51], ["TopMetal1", 478.08, 404.31], ["TopMetal1", 478.08, 442.11], ["TopMetal1", 478.08, 479.91], ["TopMetal1", 478.08, 517.71], ["TopMetal1", 478.08, 555.51], ["TopMetal1", 553.68, 26.31], ["TopMetal1", 553.68, 64.11], ["TopMetal1", 553.68, 101.91], ["TopMetal1", 553.68, 139.71], ["TopMetal1", 553.68, 177.51], ["TopMetal1", 553.68, 215.31], ["TopMetal1", 553.68, 253.11], ["TopMetal1", 553.68, 290.91], ["TopMetal1", 553.68, 328.71], ["TopMetal1", 553.68, 366.51], ["TopMetal1", 553.68, 404.31], ["TopMetal1", 553.68, 442.11], ["TopMetal1", 553.68, 479.91], ["TopMetal1", 553.68, 517.71], ["TopMetal1", 553.68, 555.51], ["TopMetal1", 629.28, 26.31], ["TopMetal1", 629.28, 64.11], ["TopMetal1", 629.28, 101.91], ["TopMetal1", 629.28, 139.71], ["TopMetal1", 629.28, 177.51], ["TopMetal1", 629.28, 215.31], ["TopMetal1", 629.28, 253.11], ["TopMetal1", 629.28, 290.91], ["TopMetal1", 629.28, 328.71], ["TopMetal1", 629.28, 366.51], ["TopMetal1", 629.28, 404.31], ["TopMetal1", 629.28, 442.11], ["TopMetal1", 629.28, 479.91], ["TopMetal1", 629.28, 517.71], ["TopMetal1", 629.28, 555.51], ["TopMetal1", 704.88, 26.31], ["TopMetal1", 704.88, 64.11], ["TopMetal1", 704.88, 101.91], ["TopMetal1", 704.88, 139.71], ["TopMetal1", 704.88, 177.51], ["TopMetal1", 704.88, 215.31], ["TopMetal1", 704.88, 253.11], ["TopMetal1", 704.88, 290.91], ["TopMetal1", 704.88, 328.71], ["TopMetal1", 704.88, 366.51], ["TopMetal1", 704.88, 404.31], ["TopMetal1", 704.88, 442.11], ["TopMetal1", 704.88, 479.91], ["TopMetal1", 704.88, 517.71], ["TopMetal1", 704.88, 555.51], ["TopMetal1", 780.48, 26.31], ["TopMetal1", 780.48, 64.11], ["TopMetal1", 780.48, 101.91], ["TopMetal1", 780.48, 139.71], ["TopMetal1", 780.48, 177.51], ["TopMetal1", 780.48, 215.31], ["TopMetal1", 780.48, 253.11], ["TopMetal1", 780.48, 290.91], ["TopMetal1", 780.48, 328.71], ["TopMetal1", 780.48, 366.51], ["TopMetal1", 780.48, 404.31], ["TopMetal1", 780.48, 442.11], ["TopMetal1", 780.48, 479.91], ["TopMetal1", 780.48, 517.71], ["TopMetal1", 780.48, 555.51], ["TopMetal1", 856.08, 26.31], ["TopMetal1", 856.08, 64.11], ["TopMetal1", 856.08, 101.91], ["TopMetal1", 856.08, 139.71], ["TopMetal1", 856.08, 177.51], ["TopMetal1", 856.08, 215.31], ["TopMetal1", 856.08, 253.11], ["TopMetal1", 856.08, 290.91], ["TopMetal1", 856.08, 328.71], ["TopMetal1", 856.08, 366.51], ["TopMetal1", 856.08, 404.31], ["TopMetal1", 856.08, 442.11], ["TopMetal1", 856.08, 479.91], ["TopMetal1", 856.08, 517.71], ["TopMetal1", 856.08, 555.51], ["TopMetal1", 931.68, 26.31], ["TopMetal1", 931.68, 64.11], ["TopMetal1", 931.68, 101.91], ["TopMetal1", 931.68, 139.71], ["TopMetal1", 931.68, 177.51], ["TopMetal1", 931.68, 215.31], ["TopMetal1", 931.68, 253.11], ["TopMetal1", 931.68, 290.91], ["TopMetal1", 931.68, 328.71], ["TopMetal1", 931.68, 366.51], ["TopMetal1", 931.68, 404.31], ["TopMetal1", 931.68, 442.11], ["TopMetal1", 931.68, 479.91], ["TopMetal1", 931.68, 517.71], ["TopMetal1", 931.68, 555.51], ["TopMetal1", 1007.28, 26.31], ["TopMetal1", 1007.28, 64.11], ["TopMetal1", 1007.28, 101.91], ["TopMetal1", 1007.28, 139.71], ["TopMetal1", 1007.28, 177.51], ["TopMetal1", 1007.28, 215.31], ["TopMetal1", 1007.28, 253.11], ["TopMetal1", 1007.28, 290.91], ["TopMetal1", 1007.28, 328.71], ["TopMetal1", 1007.28, 366.51], ["TopMetal1", 1007.28, 404.31], ["TopMetal1", 1007.28, 442.11], ["TopMetal1", 1007.28, 479.91], ["TopMetal1", 1007.28, 517.71], ["TopMetal1", 1007.28, 555.51], ["TopMetal1", 1082.88, 26.31], ["TopMetal1", 1082.88, 64.11], ["TopMetal1", 1082.88, 101.91], ["TopMetal1", 1082.88, 139.71], ["TopMetal1", 1082.88, 177.51], ["TopMetal1", 1082.88, 215.31], ["TopMetal1", 1082.88, 253.11], ["TopMetal1", 1082.88, 290.91], ["TopMetal1", 1082.88, 328.71], ["TopMetal1", 1082.88, 366.51], ["TopMetal1", 1082.88, 404.31], ["TopMetal1", 1082.88, 442.11], ["TopMetal1", 1082.88, 479.91], ["TopMetal1", 1082.88, 517.71], ["TopMetal1", 1082.88, 555.51], ["TopMetal1", 1158.48, 26.31], ["TopMetal1", 1158.48, 64.11], ["TopMetal1", 1158.48, 101.91], ["TopMetal1", 1158.48, 139.71], ["TopMetal1", 1158.48, 177.51], ["TopMetal1", 1158.48, 215.31], ["TopMetal1", 1158.48, 253.11], ["TopMetal1", 1158.48, 290.91], ["TopMetal1", 1158.48, 328.71], ["TopMetal1", 1158.48, 366.51], ["TopMetal1", 1158.48, 404.31], ["TopMetal1", 1158.48, 442.11], ["TopMetal1", 1158.48, 479.91], ["TopMetal1", 1158.48, 517.71], ["TopMetal1", 1158.48, 555.51], ["TopMetal1", 1234.08, 26.31], ["TopMetal1", 1234.08, 64.11], ["TopMetal1", 1234.08, 101.91], ["TopMetal1", 1234.08, 139.71], ["TopMetal1", 1234.08, 177.51], ["TopMetal1", 1234.08, 215.31], ["TopMetal1", 1234.08, 253.11], ["TopMetal1", 1234.08, 290.91], ["TopMetal1", 1234.08, 328.71], ["TopMetal1", 1234.08, 366.51], ["TopMetal1", 1234.08, 404.31], ["TopMetal1", 1234.08, 442.11], ["TopMetal1", 1234.08, 479.91], ["TopMetal1", 1234.08, 517.71], ["TopMetal1", 1234.08, 555.51], ["TopMetal1", 1309.68, 26.31], ["TopMetal1", 1309.68, 64.11], ["TopMetal1", 1309.68, 101.91], ["TopMetal1", 1309.68, 139.71], ["TopMetal1", 1309.68, 177.51], ["TopMetal1", 1309.68, 215.31], ["TopMetal1", 1309.68, 253.11], ["TopMetal1", 1309.68, 290.91], ["TopMetal1", 1309.68, 328.71], ["TopMetal1", 1309.68, 366.51], ["TopMetal1", 1309.68, 404.31], ["TopMetal1", 1309.68, 442.11], ["TopMetal1", 1309.68, 479.91], ["TopMetal1", 1309.68, 517.71], ["TopMetal1", 1309.68, 555.51], ["TopMetal1", 1385.28, 26.31], ["TopMetal1", 1385.28, 64.11], ["TopMetal1", 1385.28, 101.91], ["TopMetal1", 1385.28, 139.71], ["TopMetal1", 1385.28, 177.51], ["TopMetal1", 1385.28, 215.31], ["TopMetal1", 1385.28, 253.11], ["TopMetal1", 1385.28, 290.91], ["TopMetal1", 1385.28, 328.71], ["TopMetal1", 1385.28, 366.51], ["TopMetal1", 1385.28, 404.31], ["TopMetal1", 1385.28, 442.11], ["TopMetal1", 1385.28, 479.91], ["TopMetal1", 1385.28, 517.71], ["TopMetal1", 1385.28, 555.51], ["TopMetal1", 1460.88, 26.31], ["TopMetal1", 1460.88, 64.11], ["TopMetal1", 1460.88, 101.91], ["TopMetal1", 1460.88, 139.71], ["TopMetal1", 1460.88, 177.51], ["TopMetal1", 1460.88, 215.31], ["TopMetal1", 1460.88, 253.11], ["TopMetal1", 1460.88, 290.91], ["TopMetal1", 1460.88, 328.71], ["TopMetal1", 1460.88, 366.51], ["TopMetal1", 1460.88, 404.31], ["TopMetal1", 1460.88, 442.11], ["TopMetal1", 1460.88, 479.91], ["TopMetal1", 1460.88, 517.71], ["TopMetal1", 1460.88, 555.51], ["TopMetal1", 1536.48, 26.31], ["TopMetal1", 1536.48, 64.11], ["TopMetal1", 1536.48, 101.91], ["TopMetal1", 1536.48, 139.71], ["TopMetal1", 1536.48, 177.51], ["TopMetal1", 1536.48, 215.31], ["TopMetal1", 1536.48, 253.11], ["TopMetal1", 1536.48, 290.91], ["TopMetal1", 1536.48, 328.71], ["TopMetal1", 1536.48, 366.51], ["TopMetal1", 1536.48, 404.31], ["TopMetal1", 1536.48, 442.11], ["TopMetal1", 1536.48, 479.91], ["TopMetal1", 1536.48, 517.71], ["TopMetal1", 1536.48, 555.51], ["TopMetal1", 1612.08, 26.31], ["TopMetal1", 1612.08, 64.11], ["TopMetal1", 1612.08, 101.91], ["TopMetal1", 1612.08, 139.71], ["TopMetal1", 1612.08, 177.51], ["TopMetal1", 1612.08, 215.31], ["TopMetal1", 1612.08, 253.11], ["TopMetal1", 1612.08, 290.91], ["TopMetal1", 1612.08, 328.71], ["TopMetal1", 1612.08, 366.51], ["TopMetal1", 1612.08, 404.31], ["TopMetal1", 1612.08, 442.11], ["TopMetal1", 1612.08, 479.91], ["TopMetal1", 1612.08, 517.71], ["TopMetal1", 1612.08, 555.51], ["TopMetal1", 1687.68, 26.31], ["TopMetal1", 1687.68, 64.11], ["TopMetal1", 1687.68, 101.91], ["TopMetal1", 1687.68, 139.71], ["TopMetal1", 1687.68, 177.51], ["TopMetal1", 1687.68, 215.31], ["TopMetal1", 1687.68, 253.11], ["TopMetal1", 1687.68, 290.91], ["TopMetal1", 1687.68, 328.71], ["TopMetal1", 1687.68, 366.51], ["TopMetal1", 1687.68, 404.31], ["TopMetal1", 1687.68, 442.11], ["TopMetal1", 1687.68, 479.91], ["TopMetal1", 1687.68, 517.71], ["TopMetal1", 1687.68, 555.51], ["TopMetal1", 1763.28, 26.31], ["TopMetal1", 1763.28, 64.11], ["TopMetal1", 1763.28, 101.91], ["TopMetal1", 1763.28, 139.71], ["TopMetal1", 1763.28, 177.51], ["TopMetal1", 1763.28, 215.31], ["TopMetal1", 1763.28, 253.11], ["TopMetal1", 1763.28, 290.91], ["TopMetal1", 1763.28, 328.71], ["TopMetal1", 1763.28, 366.51], ["TopMetal1", 1763.28, 404.31], ["TopMetal1", 1763.28, 442.11], ["TopMetal1", 1763.28, 479.91], ["TopMetal1", 1763.28, 517.71], ["TopMetal1", 1763.28, 555.51], ["TopMetal1", 1838.88, 26.31], ["TopMetal1", 1838.88, 64.11], ["TopMetal1", 1838.88, 101.91], ["TopMetal1", 1838.88, 139.71], ["TopMetal1", 1838.88, 177.51], ["TopMetal1", 1838.88, 215.31], ["TopMetal1", 1838.88, 253.11], ["TopMetal1", 1838.88, 290.91], ["TopMetal1", 1838.88, 328.71], ["TopMetal1", 1838.88, 366.51], ["TopMetal1", 1838.88, 404.31], ["TopMetal1", 1838.88, 442.11], ["TopMetal1", 1838.88, 479.91], ["TopMetal1", 1838.88, 517.71], ["TopMetal1", 1838.88, 555.51], ["TopMetal1", 1914.48, 26.31], ["TopMetal1", 1914.48, 64.11], ["TopMetal1", 1914.48, 101.91], ["TopMetal1", 1914.48, 139.71], ["TopMetal1", 1914.48, 177.51], ["TopMetal1", 1914.48, 215.31], ["TopMetal1", 1914.48, 253.11], ["TopMetal1", 1914.48, 290.91], ["TopMetal1", 1914.48, 328.71], ["TopMetal1", 1914.48, 366.51], ["TopMetal1", 1914.48, 404.31], ["TopMetal1", 1914.48, 442.11], ["TopMetal1", 1914.48, 479.91], ["TopMetal1", 1914.48, 517.71], ["TopMetal1", 1914.48, 555.51], ["TopMetal1", 1990.08, 26.31], ["TopMetal1", 1990.08, 64.11], ["TopMetal1", 1990.08, 101.91], ["TopMetal1", 1990.08, 139.71], ["TopMetal1", 1990.08, 177.51], ["TopMetal1", 1990.08, 215.31], ["TopMetal1", 1990.08, 253.11], ["TopMetal1", 1990.08, 290.91], ["TopMetal1", 1990.08, 328.71], ["TopMetal1", 1990.08, 366.51], ["TopMetal1", 1990.08, 404.31], ["TopMetal1", 1990.08, 442.11], ["TopMetal1", 1990.08, 479.91], ["TopMetal1", 1990.08, 517.71], ["TopMetal1", 1990.08, 555.51], ["TopMetal1", 2065.68, 26.31], ["TopMetal1", 2065.68, 64.11], ["TopMetal1", 2065.68, 101.91], ["TopMetal1", 2065.68, 139.71], ["TopMetal1", 2065.68, 177.51], ["TopMetal1", 2065.68, 215.31], ["TopMetal1", 2065.68, 253.11], ["TopMetal1", 2065.68, 290.91], ["TopMetal1", 2065.68, 328.71], ["TopMetal1", 2065.68, 366.51], ["TopMetal1", 2065.68, 404.31], ["TopMetal1", 2065.68, 442.11], ["TopMetal1", 2065.68, 479.91], ["TopMetal1", 2065.68, 517.71], ["TopMetal1", 2065.68, 555.51], ["TopMetal1", 2141.28, 26.31], ["TopMetal1", 2141.28, 64.11], ["TopMetal1", 2141.28, 101.91], ["TopMetal1", 2141.28, 139.71], ["TopMetal1", 2141.28, 177.51], ["TopMetal1", 2141.28, 215.31], ["TopMetal1", 2141.28, 253.11], ["TopMetal1", 2141.28, 290.91], ["TopMetal1", 2141.28, 328.71], ["TopMetal1", 2141.28, 366.51], ["TopMetal1", 2141.28, 404.31], ["TopMetal1", 2141.28, 442.11], ["TopMetal1", 2141.28, 479.91], ["TopMetal1", 2141.28, 517.71], ["TopMetal1", 2141.28, 555.51], ["TopMetal1", 2216.88, 26.31], ["TopMetal1", 2216.88, 64.11], ["TopMetal1", 2216.88, 101.91], ["TopMetal1", 2216.88, 139.71], ["TopMetal1", 2216.88, 177.51], ["TopMetal1", 2216.88, 215.31], ["TopMetal1", 2216.88, 253.11], ["TopMetal1", 2216.88, 290.91], ["TopMetal1", 2216.88, 328.71], ["TopMetal1", 2216.88, 366.51], ["TopMetal1", 2216.88, 404.31], ["TopMetal1", 2216.88, 442.11], ["TopMetal1", 2216.88, 479.91], ["TopMetal1", 2216.88, 517.71], ["TopMetal1", 2216.88, 555.51], ["TopMetal1", 2292.48, 26.31], ["TopMetal1", 2292.48, 64.11], ["TopMetal1", 2292.48, 101.91], ["TopMetal1", 2292.48, 139.71], ["TopMetal1", 2292.48, 177.51], ["TopMetal1", 2292.48, 215.31], ["TopMetal1", 2292.48, 253.11], ["TopMetal1", 2292.48, 290.91], ["TopMetal1", 2292.48, 328.71], ["TopMetal1", 2292.48, 366.51], ["TopMetal1", 2292.48, 404.31], ["TopMetal1", 2292.48, 442.11], ["TopMetal1", 2292.48, 479.91], ["TopMetal1", 2292.48, 517.71], ["TopMetal1", 2292.48, 555.51], ["TopMetal1", 2368.08, 26.31], ["TopMetal1", 2368.08, 64.11], ["TopMetal1", 2368.08, 101.91], ["TopMetal1", 2368.08, 139.71], ["TopMetal1", 2368.08, 177.51], ["TopMetal1", 2368.08, 215.31], ["TopMetal1", 2368.08, 253.11], ["TopMetal1", 2368.08, 290.91], ["TopMetal1", 2368.08, 328.71], ["TopMetal1", 2368.08, 366.51], ["TopMetal1", 2368.08, 404.31], ["TopMetal1", 2368.08, 442.11], ["TopMetal1", 2368.08, 479.91], ["TopMetal1", 2368.08, 517.71], ["TopMetal1", 2368.08, 555.51], ["TopMetal1", 2443.68, 26.31], ["TopMetal1", 2443.68, 64.11], ["TopMetal1", 2443.68, 101.91], ["TopMetal1", 2443.68, 139.71], ["TopMetal1", 2443.68, 177.51], ["TopMetal1", 2443.68, 215.31], ["TopMetal1", 2443.68, 253.11], ["TopMetal1", 2443.68, 290.91], ["TopMetal1", 2443.68, 328.71], ["TopMetal1", 2443.68, 366.51], ["TopMetal1", 2443.68, 404.31], ["TopMetal1", 2443.68, 442.11], ["TopMetal1", 2443.68, 479.91], ["TopMetal1", 2443.68, 517.71], ["TopMetal1", 2443.68, 555.51]]
sources.VSS = [["TopMetal1", 16.48, 37.31], ["TopMetal1", 16.48, 75.11], ["TopMetal1", 16.48, 112.91], ["TopMetal1", 16.48, 150.71], ["TopMetal1", 16.48, 188.51], ["TopMetal1", 16.48, 226.31], ["TopMetal1", 16.48, 264.11], ["TopMetal1", 16.48, 301.91], ["TopMetal1", 16.48, 339.71], ["TopMetal1", 16.48, 377.51], ["TopMetal1", 16.48, 415.31], ["TopMetal1", 16.48, 453.11], ["TopMetal1", 16.48, 490.91], ["TopMetal1", 16.48, 528.71], ["TopMetal1", 16.48, 566.51], ["TopMetal1", 92.08, 37.31], ["TopMetal1", 92.08, 75.11], ["TopMetal1", 92.08, 112.91], ["TopMetal1", 92.08, 150.71], ["TopMetal1", 92.08, 188.51], ["TopMetal1", 92.08, 226.31], ["TopMetal1", 92.08, 264.11], ["TopMetal1", 92.08, 301.91], ["TopMetal1", 92.08, 339.71], ["TopMetal1", 92.08, 377.51], ["TopMetal1", 92.08, 415.31], ["TopMetal1", 92.08, 453.11], ["TopMetal1", 92.08, 490.91], ["TopMetal1", 92.08, 528.71], ["TopMetal1", 92.08, 566.51], ["TopMetal1", 167.68, 37.31], ["TopMetal1", 167.68, 75.11], ["TopMetal1", 167.68, 112.91], ["TopMetal1", 167.68, 150.71], ["TopMetal1", 167.68, 188.51], ["TopMetal1", 167.68, 226.31], ["TopMetal1", 167.68, 264.11], ["TopMetal1", 167.68, 301.91], ["TopMetal1", 167.68, 339.71], ["TopMetal1", 167.68, 377.51], ["TopMetal1", 167.68, 415.31], ["TopMetal1", 167.68, 453.11], ["TopMetal1", 167.68, 490.91], ["TopMetal1", 167.68, 528.71], ["TopMetal1", 167.68, 566.51], ["TopMetal1", 243.28, 37.31], ["TopMetal1", 243.28, 75.11], ["TopMetal1", 243.28, 112.91], ["TopMetal1", 243.28, 150.71], ["TopMetal1", 243.28, 188.51], ["TopMetal1", 243.28, 226.31], ["TopMetal1", 243.28, 264.11], ["TopMetal1", 243.28, 301.91], ["TopMetal1", 243.28, 339.71], ["TopMetal1", 243.28, 377.51], ["TopMetal1", 243.28, 415.31], ["TopMetal1", 243.28, 453.11], ["TopMetal1", 243.28, 490.91], ["TopMetal1", 243.28, 528.71], ["TopMetal1", 243.28, 566.51], ["TopMetal1", 318.88, 37.31], ["TopMetal1", 318.88, 75.11], ["TopMetal1", 318.88, 112.91], ["TopMetal1", 318.88, 150.71], ["TopMetal1", 318.88, 188.51], ["TopMetal1", 318.88, 226.31], ["TopMetal1", 318.88, 264.11], ["TopMetal1", 318.88, 301.91], ["TopMetal1", 318.88, 339.71], ["TopMetal1", 318.88, 377.51], ["TopMetal1", 318.88, 415.31], ["TopMetal1", 318.88, 453.11], ["TopMetal1", 318.88, 490.91], ["TopMetal1", 318.88, 528.71], ["TopMetal1", 318.88, 566.51], ["TopMetal1", 394.48, 37.31], ["TopMetal1", 394.48, 75.11], ["TopMetal1", 394.48, 112.91], ["TopMetal1", 394.48, 150.71], ["TopMetal1", 394.48, 188.51], ["TopMetal1", 394.48, 226.31], ["TopMetal1", 394.48, 264.11], ["TopMetal1", 394.48, 301.91], ["TopMetal1", 394.48, 339.71], ["TopMetal1", 394.48, 377.51], ["TopMetal1", 394.48, 415.31], ["TopMetal1", 394.48, 453.11], ["TopMetal1", 394.48, 490.91], ["TopMetal1", 394.48, 528.71], ["TopMetal1", 394.48, 566.51], ["TopMetal1", 470.08, 37.31], ["TopMetal1", 470.08, 75.11], ["TopMetal1", 470.08, 112.91], ["TopMetal1", 470.08, 150.71], ["TopMetal1", 470.08, 188.51], ["TopMetal1", 470.08, 226.31], ["TopMetal1", 470.08, 264.11], ["TopMetal1", 470.08, 301.91], ["TopMetal1", 470.08, 339.71], ["TopMetal1", 470.08, 377.51], ["TopMetal1", 470.08, 415.31], ["TopMetal1", 470.08, 453.11], ["TopMetal1", 470.08, 490.91], ["TopMetal1", 470.08, 528.71], ["TopMetal1", 470.08, 566.51], ["TopMetal1", 545.68, 37.31], ["TopMetal1", 545.68, 75.11], ["TopMetal1", 545.68, 112.91], ["TopMetal1", 545.68, 150.71], ["TopMetal1", 545.68, 188.51], ["TopMetal1", 545.68, 226.31], ["TopMetal1", 545.68, 264.11], ["TopMetal1", 545.68, 301.91], ["TopMetal1", 545.68, 339.71], ["TopMetal1", 545.68, 377.51], ["TopMetal1", 545.68, 415.31], ["TopMetal1", 545.68, 453.11], ["TopMetal1", 545.68, 490.91], ["TopMetal1", 545.68, 528.71], ["TopMetal1", 545.68, 566.51], ["TopMetal1", 621.28, 37.31], ["TopMetal1", 621.28, 75.11], ["TopMetal1", 621.28, 112.91], ["TopMetal1", 621.28, 150.71], ["TopMetal1", 621.28, 188.51], ["TopMetal1", 621.28, 226.31], ["TopMetal1", 621.28, 264.11], ["TopMetal1", 621.28, 301.91], ["TopMetal1", 621.28, 339.71], ["TopMetal1", 621.28, 377.51], ["TopMetal1", 621.28, 415.31], ["TopMetal1", 621.28, 453.11], ["TopMetal1", 621.28, 490.91], ["TopMetal1", 621.28, 528.71], ["TopMetal1", 621.28, 566.51], ["TopMetal1", 696.88, 37.31], ["TopMetal1", 696.88, 75.11], ["TopMetal1", 696.88, 112.91], ["TopMetal1", 696.88, 150.71], ["TopMetal1", 696.88, 188.51], ["TopMetal1", 696.88, 226.31], ["TopMetal1", 696.88, 264.11], ["TopMetal1", 696.88, 301.91], ["TopMetal1", 696.88, 339.71], ["TopMetal1", 696.88, 377.51], ["TopMetal1", 696.88, 415.31], ["TopMetal1", 696.88, 453.11], ["TopMetal1", 696.88, 490.91], ["TopMetal1", 696.88, 528.71], ["TopMetal1", 696.88, 566.51], ["TopMetal1", 772.48, 37.31], ["TopMetal1", 772.48, 75.11], ["TopMetal1", 772.48, 112.91], ["TopMetal1", 772.48, 150.71], ["TopMetal1", 772.48, 188.51], ["TopMetal1", 772.48, 226.31], ["TopMetal1", 772.48, 264.11], ["TopMetal1", 772.48, 301.91], ["TopMetal1", 772.48, 339.71], ["TopMetal1", 772.48, 377.51], ["TopMetal1", 772.48, 415.31], ["TopMetal1", 772.48, 453.11], ["TopMetal1", 772.48, 490.91], ["TopMetal1", 772.48, 528.71], ["TopMetal1", 772.48, 566.51], ["TopMetal1", 848.08, 37.31], ["TopMetal1", 848.08, 75.11], ["TopMetal1", 848.08, 112.91], ["TopMetal1", 848.08, 150.71], ["TopMetal1", 848.08, 188.51], ["TopMetal1", 848.08, 226.31], ["TopMetal1", 848.08, 264.11], ["TopMetal1", 848.08, 301.91], ["TopMetal1", 848.08, 339.71], ["TopMetal1", 848.08, 377.51], ["TopMetal1", 848.08, 415.31], ["TopMetal1", 848.08, 453.11], ["TopMetal1", 848.08, 490.91], ["TopMetal1", 848.08, 528.71], ["TopMetal1", 848.08, 566.51], ["TopMetal1", 923.68, 37.31], ["TopMetal1", 923.68, 75.11], ["TopMetal1", 923.68, 112.91], ["TopMetal1", 923.68, 150.71], ["TopMetal1", 923.68, 188.51], ["TopMetal1", 923.68, 226.31], ["TopMetal1", 923.68, 264.11], ["TopMetal1", 923.68, 301.91], ["TopMetal1", 923.68, 339.71], ["TopMetal1", 923.68, 377.51], ["TopMetal1", 923.68, 415.31], ["TopMetal1", 923.68, 453.11], ["TopMetal1", 923.68, 490.91], ["TopMetal1", 923.68, 528.71], ["TopMetal1", 923.68, 566.51], ["TopMetal1", 999.28, 37.31], ["TopMetal1", 999.28, 75.11], ["TopMetal1", 999.28, 112.91], ["TopMetal1", 999.28, 150.71], ["TopMetal1", 999.28, 188.51], ["TopMetal1", 999.28, 226.31], ["TopMetal1", 999.28, 264.11], ["TopMetal1", 999.28, 301.91], ["TopMetal1", 999.28, 339.71], ["TopMetal1", 999.28, 377.51], ["TopMetal1", 999.28, 415.31], ["TopMetal1", 999.28, 453.11], ["TopMetal1", 999.28, 490.91], ["TopMetal1", 999.28, 528.71], ["TopMetal1", 999.28, 566.51], ["TopMetal1", 1074.88, 37.31], ["TopMetal1", 1074.88, 75.11], ["TopMetal1", 1074.88, 112.91], ["TopMetal1", 1074.88, 150.71], ["TopMetal1", 1074.88, 188.51], ["TopMetal1", 1074.88, 226.31], ["TopMetal1", 1074.88, 264.11], ["TopMetal1", 1074.88, 301.91], ["TopMetal1", 1074.88, 339.71], ["TopMetal1", 1074.88, 377.51], ["TopMetal1", 1074.88, 415.31], ["TopMetal1", 1074.88, 453.11], ["TopMetal1", 1074.88, 490.91], ["TopMetal1", 1074.88, 528.71], ["TopMetal1", 1074.88, 566.51], ["TopMetal1", 1150.48, 37.31], ["TopMetal1", 1150.48, 75.11], ["TopMetal1", 1150.48, 112.91], ["TopMetal1", 1150.48, 150.71], ["TopMetal1", 1150.48, 188.51], ["TopMetal1", 1150.48, 226.31], ["TopMetal1", 1150.48, 264.11], ["TopMetal1", 1150.48, 301.91], ["TopMetal1", 1150.48, 339.71], ["TopMetal1", 1150.48, 377.51], ["TopMetal1", 1150.48, 415.31], ["TopMetal1", 1150.48, 453.11], ["TopMetal1", 1150.48, 490.91], ["TopMetal1", 1150.48, 528.71], ["TopMetal1", 1150.48, 566.51], ["TopMetal1", 1226.08, 37.31], ["TopMetal1", 1226.08, 75.11], ["TopMetal1", 1226.08, 112.91], ["TopMetal1", 1226.08, 150.71], ["TopMetal1", 1226.08, 188.51], ["TopMetal1", 1226.08, 226.31], ["TopMetal1", 1226.08, 264.11], ["TopMetal1", 1226.08, 301.91], ["TopMetal1", 1226.08, 339.71], ["TopMetal1", 1226.08, 377.51], ["TopMetal1", 1226.08, 415.31], ["TopMetal1", 1226.08, 453.11], ["TopMetal1", 1226.08, 490.91], ["TopMetal1", 1226.08, 528.71], ["TopMetal1", 1226.08, 566.51], ["TopMetal1", 1301.68, 37.31], ["TopMetal1", 1301.68, 75.11], ["TopMetal1", 1301.68, 112.91], ["TopMetal1", 1301.68, 150.71], ["TopMetal1", 1301.68, 188.51], ["TopMetal1", 1301.68, 226.31], ["TopMetal1", 1301.68, 264.11], ["TopMetal1", 1301.68, 301.91], ["TopMetal1", 1301.68, 339.71], ["TopMetal1", 1301.68, 377.51], ["TopMetal1", 1301.68, 415.31], ["TopMetal1", 1301.68, 453.11], ["TopMetal1", 1301.68, 490.91], ["TopMetal1", 1301.68, 528.71], ["TopMetal1", 1301.68, 566.51], ["TopMetal1", 1377.28, 37.31], ["TopMetal1", 1377.28, 75.11], ["TopMetal1", 1377.28, 112.91], ["TopMetal1", 1377.28, 150.71], ["TopMetal1", 1377.28, 188.51], ["TopMetal1", 1377.28, 226.31], ["TopMetal1", 1377.28, 264.11], ["TopMetal1", 1377.28, 301.91], ["TopMetal1", 1377.28, 339.71], ["TopMetal1", 1377.28, 377.51], ["TopMetal1", 1377.28, 415.31], ["TopMetal1", 1377.28, 453.11], ["TopMetal1", 1377.28, 490.91], ["TopMetal1", 1377.28, 528.71], ["TopMetal1", 1377.28, 566.51], ["TopMetal1", 1452.88, 37.31], ["TopMetal1", 1452.88, 75.11], ["TopMetal1", 1452.88, 112.91], ["TopMetal1", 1452.88, 150.71], ["TopMetal1", 1452.88, 188.51], ["TopMetal1", 1452.88, 226.31], ["TopMetal1", 1452.88, 264.11], ["TopMetal1", 1452.88, 301.91], ["TopMetal1", 1452.88, 339.71], ["TopMetal1", 1452.88, 377.51], ["TopMetal1", 1452.88, 415.31], ["TopMetal1", 1452.88, 453.11], ["TopMetal1", 1452.88, 490.91], ["TopMetal1", 1452.88, 528.71], ["TopMetal1", 1452.88, 566.51], ["TopMetal1", 1528.48, 37.31], ["TopMetal1", 1528.48, 75.11], ["TopMetal1", 1528.48, 112.91], ["TopMetal1", 1528.48, 150.71], ["TopMetal1", 1528.48, 188.51], ["TopMetal1", 1528.48, 226.31], ["TopMetal1", 1528.48, 264.11], ["TopMetal1", 1528.48, 301.91], ["TopMetal1", 1528.48, 339.71], ["TopMetal1", 1528.48, 377.51], ["TopMetal1", 1528.48, 415.31], ["TopMetal1", 1528.48, 453.11], ["TopMetal1", 1528.48, 490.91], ["TopMetal1", 1528.48, 528.71], ["TopMetal1", 1528.48, 566.51], ["TopMetal1", 1604.08, 37.31], ["TopMetal1", 1604.08, 75.11], ["TopMetal1", 1604.08, 112.91], ["TopMetal1", 1604.08, 150.71], ["TopMetal1", 1604.08, 188.51], ["TopMetal1", 1604.08, 226.31], ["TopMetal1", 1604.08, 264.11], ["TopMetal1", 1604.08, 301.91], ["TopMetal1", 1604.08, 339.71], ["TopMetal1", 1604.08, 377.51], ["TopMetal1", 1604.08, 415.31], ["TopMetal1", 1604.08, 453.11], ["TopMetal1", 1604.08, 490.91], ["TopMetal1", 1604.08, 528.71], ["TopMetal1", 1604.08, 566.51], ["TopMetal1", 1679.68, 37.31], ["TopMetal1", 1679.68, 75.11], ["TopMetal1", 1679.68, 112.91], ["TopMetal1", 1679.68, 150.71], ["TopMetal1", 1679.68, 188.51], ["TopMetal1", 1679.68, 226.31], ["TopMetal1", 1679.68, 264.11], ["TopMetal1", 1679.68, 301.91], ["TopMetal1", 1679.68, 339.71], ["TopMetal1", 1679.68, 377.51], ["TopMetal1", 1679.68, 415.31], ["TopMetal1", 1679.68, 453.11], ["TopMetal1", 1679.68, 490.91], ["TopMetal1", 1679.68, 528.71], ["TopMetal1", 1679.68, 566.51], ["TopMetal1", 1755.28, 37.31], ["TopMetal1", 1755.28, 75.11], ["TopMetal1", 1755.28, 112.91], ["TopMetal1", 1755.28, 150.71], ["TopMetal1", 1755.28, 188.51], ["TopMetal1", 1755.28, 226.31], ["TopMetal1", 1755.28, 264.11], ["TopMetal1", 1755.28, 301.91], ["TopMetal1", 1755.28, 339.71], ["TopMetal1", 1755.28, 377.51], ["TopMetal1", 1755.28, 415.31], ["TopMetal1", 1755.28, 453.11], ["TopMetal1", 1755.28, 490.91], ["TopMetal1", 1755.28, 528.71], ["TopMetal1", 1755.28, 566.51], ["TopMetal1", 1830.88, 37.31], ["TopMetal1", 1830.88, 75.11], ["TopMetal1", 1830.88, 112.91], ["TopMetal1", 1830.88, 150.71], ["TopMetal1", 1830.88, 188.51], ["TopMetal1", 1830.88, 226.31], ["TopMetal1", 1830.88, 264.11], ["TopMetal1", 1830.88, 301.91], ["TopMetal1", 1830.88, 339.71], ["TopMetal1", 1830.88, 377.51], ["TopMetal1", 1830.88, 415.31], ["TopMetal1", 1830.88, 453.11], ["TopMetal1", 1830.88, 490.91], ["TopMetal1", 1830.88, 528.71], ["TopMetal1", 1830.88, 566.51], ["TopMetal1", 1906.48, 37.31], ["TopMetal1", 1906.48, 75.11], ["TopMetal1", 1906.48, 112.91], ["TopMetal1", 1906.48, 150.71], ["TopMetal1", 1906.48, 188.51], ["TopMetal1", 1906.48, 226.31], ["TopMetal1", 1906.48, 264.11], ["TopMetal1", 1906.48, 301.91], ["TopMetal1", 1906.48, 339.71], ["TopMetal1", 1906.48, 377.51], ["TopMetal1", 1906.48, 415.31], ["TopMetal1", 1906.48, 453.11], ["TopMetal1", 1906.48, 490.91], ["TopMetal1", 1906.48, 528.71], ["TopMetal1", 1906.48, 566.51], ["TopMetal1", 1982.08, 37.31], ["TopMetal1", 1982.08, 75.11], ["TopMetal1", 1982.08, 112.91], ["TopMetal1", 1982.08, 150.71], ["TopMetal1", 1982.08, 188.51], ["TopMetal1", 1982.08, 226.31], ["TopMetal1", 1982.08, 264.11], ["TopMetal1", 1982.08, 301.91], ["TopMetal1", 1982.08, 339.71], ["TopMetal1", 1982.08, 377.51], ["TopMetal1", 1982.08, 415.31], ["TopMetal1", 1982.08, 453.11], ["TopMetal1", 1982.08, 490.91], ["TopMetal1", 1982.08, 528.71], ["TopMetal1", 1982.08, 566.51], ["TopMetal1", 2057.68, 37.31], ["TopMetal1", 2057.68, 75.11], ["TopMetal1", 2057.68, 112.91], ["TopMetal1", 2057.68, 150.71], ["TopMetal1", 2057.68, 188.51], ["TopMetal1", 2057.68, 226.31], ["TopMetal1", 2057.68, 264.11], ["TopMetal1", 2057.68, 301.91], ["TopMetal1", 2057.68, 339.71], ["TopMetal1", 2057.68, 377.51], ["TopMetal1", 2057.68, 415.31], ["TopMetal1", 2057.68, 453.11], ["TopMetal1", 2057.68, 490.91], ["TopMetal1", 2057.68, 528.71], ["TopMetal1", 2057.68, 566.51], ["TopMetal1", 2133.28, 37.31], ["TopMetal1", 2133.28, 75.11], ["TopMetal1", 2133.28, 112.91], ["TopMetal1", 2133.28, 150.71], ["TopMetal1", 2133.28, 188.51], ["TopMetal1", 2133.28, 226.31], ["TopMetal1", 2133.28, 264.11], ["TopMetal1", 2133.28, 301.91], ["TopMetal1", 2133.28, 339.71], ["TopMetal1", 2133.28, 377.51], ["TopMetal1", 2133.28, 415.31], ["TopMetal1", 2133.28, 453.11], ["TopMetal1", 2133.28, 490.91], ["TopMetal1", 2133.28, 528.71], ["TopMetal1", 2133.28, 566.51], ["TopMetal1", 2208.88, 37.31], ["TopMetal1", 2208.88, 75.11], ["TopMetal1", 2208.88, 112.91], ["TopMetal1", 2208.88, 150.71], ["TopMetal1", 2208.88, 188.51], ["TopMetal1", 2208.88, 226.31], ["TopMetal1", 2208.88, 264.11], ["TopMetal1", 2208.88, 301.91], ["TopMetal1", 2208.88, 339.71], ["TopMetal1", 2208.88, 377.51], ["TopMetal1", 2208.88, 415.31], ["TopMetal1", 2208.88, 453.11], ["TopMetal1", 2208.88, 490.91], ["TopMetal1", 2208.88, 528.71], ["TopMetal1", 2208.88, 566.51], ["TopMetal1", 2284.48, 37.31], ["TopMetal1", 2284.48, 75.11], ["TopMetal1", 2284.48, 112.91], ["TopMetal1", 2284.48, 150.71], ["TopMetal1", 2284.48, 188.51], ["TopMetal1", 2284.48, 226.31], ["TopMetal1", 2284.48, 264.11], ["TopMetal1", 2284.48, 301.91], ["TopMetal1", 2284.48, 339.71], ["TopMetal1", 2284.48, 377.51], ["TopMetal1", 2284.48, 415.31], ["TopMetal1", 2284.48, 453.11], ["TopMetal1", 2284.48, 490.91], ["TopMetal1", 2284.48, 528.71], ["TopMetal1", 2284.48, 566.51], ["TopMetal1", 2360.08, 37.31], ["TopMetal1", 2360.08, 75.11], ["TopMetal1", 2360.08, 112.91], ["TopMetal1", 2360.08, 150.71], ["TopMetal1", 2360.08, 188.51], ["TopMetal1", 2360.08, 226.31], ["TopMetal1", 2360.08, 264.11], ["TopMetal1", 2360.08, 301.91], ["TopMetal1", 2360.08, 339.71], ["TopMetal1", 2360.08, 377.51], ["TopMetal1", 2360.08, 415.31], ["TopMetal1", 2360.08, 453.11], ["TopMetal1", 2360.08, 490.91], ["TopMetal1", 2360.08, 528.71], ["TopMetal1", 2360.08, 566.51], ["TopMetal1", 2435.68, 37.31], ["TopMetal1", 2435.68, 75.11], ["TopMetal1", 2435.68, 112.91], ["TopMetal1", 2435.68, 150.71], ["TopMetal1", 2435.68, 188.51], ["TopMetal1", 2435.68, 226.31], ["TopMetal1", 2435.68, 264.11], ["TopMetal1", 2435.68, 301.91], ["TopMetal1", 2435.68, 339.71], ["TopMetal1", 2435.68, 377.51], ["TopMetal1", 2435.68, 415.31], ["TopMetal1", 2435.68, 453.11], ["TopMetal1", 2435.68, 490.91], ["TopMetal1", 2435.68, 528.71], ["TopMetal1", 2435.68, 566.51]]
