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

# Supply feed
# The slice's supply pins are its TopMetal1 straps, but the top does not feed them along their
# length: a TopVia2 joins each strap only where one of the top's TopMetal2 straps of the same net
# crosses it (Top floorplan, Power grid). The lines below are written by flow/slice/power_sources.py
# from the routed slice's straps (make slice-sources).
[power]
sources.VDD = [["TopMetal1", 24.48, 29.24], ["TopMetal1", 24.48, 67.04], ["TopMetal1", 24.48, 104.84], ["TopMetal1", 24.48, 142.64], ["TopMetal1", 24.48, 180.44], ["TopMetal1", 24.48, 218.24], ["TopMetal1", 24.48, 256.04], ["TopMetal1", 24.48, 293.84], ["TopMetal1", 24.48, 331.64], ["TopMetal1", 24.48, 369.44], ["TopMetal1", 24.48, 407.24], ["TopMetal1", 24.48, 445.04], ["TopMetal1", 24.48, 482.84], ["TopMetal1", 24.48, 520.64], ["TopMetal1", 24.48, 558.44], ["TopMetal1", 100.08, 29.24], ["TopMetal1", 100.08, 67.04], ["TopMetal1", 100.08, 104.84], ["TopMetal1", 100.08, 142.64], ["TopMetal1", 100.08, 180.44], ["TopMetal1", 100.08, 218.24], ["TopMetal1", 100.08, 256.04], ["TopMetal1", 100.08, 293.84], ["TopMetal1", 100.08, 331.64], ["TopMetal1", 100.08, 369.44], ["TopMetal1", 100.08, 407.24], ["TopMetal1", 100.08, 445.04], ["TopMetal1", 100.08, 482.84], ["TopMetal1", 100.08, 520.64], ["TopMetal1", 100.08, 558.44], ["TopMetal1", 175.68, 29.24], ["TopMetal1", 175.68, 67.04], ["TopMetal1", 175.68, 104.84], ["TopMetal1", 175.68, 142.64], ["TopMetal1", 175.68, 180.44], ["TopMetal1", 175.68, 218.24], ["TopMetal1", 175.68, 256.04], ["TopMetal1", 175.68, 293.84], ["TopMetal1", 175.68, 331.64], ["TopMetal1", 175.68, 369.44], ["TopMetal1", 175.68, 407.24], ["TopMetal1", 175.68, 445.04], ["TopMetal1", 175.68, 482.84], ["TopMetal1", 175.68, 520.64], ["TopMetal1", 175.68, 558.44], ["TopMetal1", 251.28, 29.24], ["TopMetal1", 251.28, 67.04], ["TopMetal1", 251.28, 104.84], ["TopMetal1", 251.28, 142.64], ["TopMetal1", 251.28, 180.44], ["TopMetal1", 251.28, 218.24], ["TopMetal1", 251.28, 256.04], ["TopMetal1", 251.28, 293.84], ["TopMetal1", 251.28, 331.64], ["TopMetal1", 251.28, 369.44], ["TopMetal1", 251.28, 407.24], ["TopMetal1", 251.28, 445.04], ["TopMetal1", 251.28, 482.84], ["TopMetal1", 251.28, 520.64], ["TopMetal1", 251.28, 558.44], ["TopMetal1", 326.88, 29.24], ["TopMetal1", 326.88, 67.04], ["TopMetal1", 326.88, 104.84], ["TopMetal1", 326.88, 142.64], ["TopMetal1", 326.88, 180.44], ["TopMetal1", 326.88, 218.24], ["TopMetal1", 326.88, 256.04], ["TopMetal1", 326.88, 293.84], ["TopMetal1", 326.88, 331.64], ["TopMetal1", 326.88, 369.44], ["TopMetal1", 326.88, 407.24], ["TopMetal1", 326.88, 445.04], ["TopMetal1", 326.88, 482.84], ["TopMetal1", 326.88, 520.64], ["TopMetal1", 326.88, 558.44], ["TopMetal1", 402.48, 29.24], ["TopMetal1", 402.48, 67.04], ["TopMetal1", 402.48, 104.84], ["TopMetal1", 402.48, 142.64], ["TopMetal1", 402.48, 180.44], ["TopMetal1", 402.48, 218.24], ["TopMetal1", 402.48, 256.04], ["TopMetal1", 402.48, 293.84], ["TopMetal1", 402.48, 331.64], ["TopMetal1", 402.48, 369.44], ["TopMetal1", 402.48, 407.24], ["TopMetal1", 402.48, 445.04], ["TopMetal1", 402.48, 482.84], ["TopMetal1", 402.48, 520.64], ["TopMetal1", 402.48, 558.44], ["TopMetal1", 478.08, 29.24], ["TopMetal1", 478.08, 67.04], ["TopMetal1", 478.08, 104.84], ["TopMetal1", 478.08, 142.64], ["TopMetal1", 478.08, 180.44], ["TopMetal1", 478.08, 218.24], ["TopMetal1", 478.08, 256.04], ["TopMetal1", 478.08, 293.84], ["TopMetal1", 478.08, 331.64], ["TopMetal1", 478.08, 369.44], ["TopMetal1", 478.08, 407.24], ["TopMetal1", 478.08, 445.04], ["TopMetal1", 478.08, 482.84], ["TopMetal1", 478.08, 520.64], ["TopMetal1", 478.08, 558.44], ["TopMetal1", 553.68, 29.24], ["TopMetal1", 553.68, 67.04], ["TopMetal1", 553.68, 104.84], ["TopMetal1", 553.68, 142.64], ["TopMetal1", 553.68, 180.44], ["TopMetal1", 553.68, 218.24], ["TopMetal1", 553.68, 256.04], ["TopMetal1", 553.68, 293.84], ["TopMetal1", 553.68, 331.64], ["TopMetal1", 553.68, 369.44], ["TopMetal1", 553.68, 407.24], ["TopMetal1", 553.68, 445.04], ["TopMetal1", 553.68, 482.84], ["TopMetal1", 553.68, 520.64], ["TopMetal1", 553.68, 558.44], ["TopMetal1", 629.28, 29.24], ["TopMetal1", 629.28, 67.04], ["TopMetal1", 629.28, 104.84], ["TopMetal1", 629.28, 142.64], ["TopMetal1", 629.28, 180.44], ["TopMetal1", 629.28, 218.24], ["TopMetal1", 629.28, 256.04], ["TopMetal1", 629.28, 293.84], ["TopMetal1", 629.28, 331.64], ["TopMetal1", 629.28, 369.44], ["TopMetal1", 629.28, 407.24], ["TopMetal1", 629.28, 445.04], ["TopMetal1", 629.28, 482.84], ["TopMetal1", 629.28, 520.64], ["TopMetal1", 629.28, 558.44], ["TopMetal1", 704.88, 29.24], ["TopMetal1", 704.88, 67.04], ["TopMetal1", 704.88, 104.84], ["TopMetal1", 704.88, 142.64], ["TopMetal1", 704.88, 180.44], ["TopMetal1", 704.88, 218.24], ["TopMetal1", 704.88, 256.04], ["TopMetal1", 704.88, 293.84], ["TopMetal1", 704.88, 331.64], ["TopMetal1", 704.88, 369.44], ["TopMetal1", 704.88, 407.24], ["TopMetal1", 704.88, 445.04], ["TopMetal1", 704.88, 482.84], ["TopMetal1", 704.88, 520.64], ["TopMetal1", 704.88, 558.44], ["TopMetal1", 780.48, 29.24], ["TopMetal1", 780.48, 67.04], ["TopMetal1", 780.48, 104.84], ["TopMetal1", 780.48, 142.64], ["TopMetal1", 780.48, 180.44], ["TopMetal1", 780.48, 218.24], ["TopMetal1", 780.48, 256.04], ["TopMetal1", 780.48, 293.84], ["TopMetal1", 780.48, 331.64], ["TopMetal1", 780.48, 369.44], ["TopMetal1", 780.48, 407.24], ["TopMetal1", 780.48, 445.04], ["TopMetal1", 780.48, 482.84], ["TopMetal1", 780.48, 520.64], ["TopMetal1", 780.48, 558.44], ["TopMetal1", 856.08, 29.24], ["TopMetal1", 856.08, 67.04], ["TopMetal1", 856.08, 104.84], ["TopMetal1", 856.08, 142.64], ["TopMetal1", 856.08, 180.44], ["TopMetal1", 856.08, 218.24], ["TopMetal1", 856.08, 256.04], ["TopMetal1", 856.08, 293.84], ["TopMetal1", 856.08, 331.64], ["TopMetal1", 856.08, 369.44], ["TopMetal1", 856.08, 407.24], ["TopMetal1", 856.08, 445.04], ["TopMetal1", 856.08, 482.84], ["TopMetal1", 856.08, 520.64], ["TopMetal1", 856.08, 558.44], ["TopMetal1", 931.68, 29.24], ["TopMetal1", 931.68, 67.04], ["TopMetal1", 931.68, 104.84], ["TopMetal1", 931.68, 142.64], ["TopMetal1", 931.68, 180.44], ["TopMetal1", 931.68, 218.24], ["TopMetal1", 931.68, 256.04], ["TopMetal1", 931.68, 293.84], ["TopMetal1", 931.68, 331.64], ["TopMetal1", 931.68, 369.44], ["TopMetal1", 931.68, 407.24], ["TopMetal1", 931.68, 445.04], ["TopMetal1", 931.68, 482.84], ["TopMetal1", 931.68, 520.64], ["TopMetal1", 931.68, 558.44], ["TopMetal1", 1007.28, 29.24], ["TopMetal1", 1007.28, 67.04], ["TopMetal1", 1007.28, 104.84], ["TopMetal1", 1007.28, 142.64], ["TopMetal1", 1007.28, 180.44], ["TopMetal1", 1007.28, 218.24], ["TopMetal1", 1007.28, 256.04], ["TopMetal1", 1007.28, 293.84], ["TopMetal1", 1007.28, 331.64], ["TopMetal1", 1007.28, 369.44], ["TopMetal1", 1007.28, 407.24], ["TopMetal1", 1007.28, 445.04], ["TopMetal1", 1007.28, 482.84], ["TopMetal1", 1007.28, 520.64], ["TopMetal1", 1007.28, 558.44], ["TopMetal1", 1082.88, 29.24], ["TopMetal1", 1082.88, 67.04], ["TopMetal1", 1082.88, 104.84], ["TopMetal1", 1082.88, 142.64], ["TopMetal1", 1082.88, 180.44], ["TopMetal1", 1082.88, 218.24], ["TopMetal1", 1082.88, 256.04], ["TopMetal1", 1082.88, 293.84], ["TopMetal1", 1082.88, 331.64], ["TopMetal1", 1082.88, 369.44], ["TopMetal1", 1082.88, 407.24], ["TopMetal1", 1082.88, 445.04], ["TopMetal1", 1082.88, 482.84], ["TopMetal1", 1082.88, 520.64], ["TopMetal1", 1082.88, 558.44], ["TopMetal1", 1158.48, 29.24], ["TopMetal1", 1158.48, 67.04], ["TopMetal1", 1158.48, 104.84], ["TopMetal1", 1158.48, 142.64], ["TopMetal1", 1158.48, 180.44], ["TopMetal1", 1158.48, 218.24], ["TopMetal1", 1158.48, 256.04], ["TopMetal1", 1158.48, 293.84], ["TopMetal1", 1158.48, 331.64], ["TopMetal1", 1158.48, 369.44], ["TopMetal1", 1158.48, 407.24], ["TopMetal1", 1158.48, 445.04], ["TopMetal1", 1158.48, 482.84], ["TopMetal1", 1158.48, 520.64], ["TopMetal1", 1158.48, 558.44], ["TopMetal1", 1234.08, 29.24], ["TopMetal1", 1234.08, 67.04], ["TopMetal1", 1234.08, 104.84], ["TopMetal1", 1234.08, 142.64], ["TopMetal1", 1234.08, 180.44], ["TopMetal1", 1234.08, 218.24], ["TopMetal1", 1234.08, 256.04], ["TopMetal1", 1234.08, 293.84], ["TopMetal1", 1234.08, 331.64], ["TopMetal1", 1234.08, 369.44], ["TopMetal1", 1234.08, 407.24], ["TopMetal1", 1234.08, 445.04], ["TopMetal1", 1234.08, 482.84], ["TopMetal1", 1234.08, 520.64], ["TopMetal1", 1234.08, 558.44], ["TopMetal1", 1309.68, 29.24], ["TopMetal1", 1309.68, 67.04], ["TopMetal1", 1309.68, 104.84], ["TopMetal1", 1309.68, 142.64], ["TopMetal1", 1309.68, 180.44], ["TopMetal1", 1309.68, 218.24], ["TopMetal1", 1309.68, 256.04], ["TopMetal1", 1309.68, 293.84], ["TopMetal1", 1309.68, 331.64], ["TopMetal1", 1309.68, 369.44], ["TopMetal1", 1309.68, 407.24], ["TopMetal1", 1309.68, 445.04], ["TopMetal1", 1309.68, 482.84], ["TopMetal1", 1309.68, 520.64], ["TopMetal1", 1309.68, 558.44], ["TopMetal1", 1385.28, 29.24], ["TopMetal1", 1385.28, 67.04], ["TopMetal1", 1385.28, 104.84], ["TopMetal1", 1385.28, 142.64], ["TopMetal1", 1385.28, 180.44], ["TopMetal1", 1385.28, 218.24], ["TopMetal1", 1385.28, 256.04], ["TopMetal1", 1385.28, 293.84], ["TopMetal1", 1385.28, 331.64], ["TopMetal1", 1385.28, 369.44], ["TopMetal1", 1385.28, 407.24], ["TopMetal1", 1385.28, 445.04], ["TopMetal1", 1385.28, 482.84], ["TopMetal1", 1385.28, 520.64], ["TopMetal1", 1385.28, 558.44], ["TopMetal1", 1460.88, 29.24], ["TopMetal1", 1460.88, 67.04], ["TopMetal1", 1460.88, 104.84], ["TopMetal1", 1460.88, 142.64], ["TopMetal1", 1460.88, 180.44], ["TopMetal1", 1460.88, 218.24], ["TopMetal1", 1460.88, 256.04], ["TopMetal1", 1460.88, 293.84], ["TopMetal1", 1460.88, 331.64], ["TopMetal1", 1460.88, 369.44], ["TopMetal1", 1460.88, 407.24], ["TopMetal1", 1460.88, 445.04], ["TopMetal1", 1460.88, 482.84], ["TopMetal1", 1460.88, 520.64], ["TopMetal1", 1460.88, 558.44], ["TopMetal1", 1536.48, 29.24], ["TopMetal1", 1536.48, 67.04], ["TopMetal1", 1536.48, 104.84], ["TopMetal1", 1536.48, 142.64], ["TopMetal1", 1536.48, 180.44], ["TopMetal1", 1536.48, 218.24], ["TopMetal1", 1536.48, 256.04], ["TopMetal1", 1536.48, 293.84], ["TopMetal1", 1536.48, 331.64], ["TopMetal1", 1536.48, 369.44], ["TopMetal1", 1536.48, 407.24], ["TopMetal1", 1536.48, 445.04], ["TopMetal1", 1536.48, 482.84], ["TopMetal1", 1536.48, 520.64], ["TopMetal1", 1536.48, 558.44], ["TopMetal1", 1612.08, 29.24], ["TopMetal1", 1612.08, 67.04], ["TopMetal1", 1612.08, 104.84], ["TopMetal1", 1612.08, 142.64], ["TopMetal1", 1612.08, 180.44], ["TopMetal1", 1612.08, 218.24], ["TopMetal1", 1612.08, 256.04], ["TopMetal1", 1612.08, 293.84], ["TopMetal1", 1612.08, 331.64], ["TopMetal1", 1612.08, 369.44], ["TopMetal1", 1612.08, 407.24], ["TopMetal1", 1612.08, 445.04], ["TopMetal1", 1612.08, 482.84], ["TopMetal1", 1612.08, 520.64], ["TopMetal1", 1612.08, 558.44], ["TopMetal1", 1687.68, 29.24], ["TopMetal1", 1687.68, 67.04], ["TopMetal1", 1687.68, 104.84], ["TopMetal1", 1687.68, 142.64], ["TopMetal1", 1687.68, 180.44], ["TopMetal1", 1687.68, 218.24], ["TopMetal1", 1687.68, 256.04], ["TopMetal1", 1687.68, 293.84], ["TopMetal1", 1687.68, 331.64], ["TopMetal1", 1687.68, 369.44], ["TopMetal1", 1687.68, 407.24], ["TopMetal1", 1687.68, 445.04], ["TopMetal1", 1687.68, 482.84], ["TopMetal1", 1687.68, 520.64], ["TopMetal1", 1687.68, 558.44], ["TopMetal1", 1763.28, 29.24], ["TopMetal1", 1763.28, 67.04], ["TopMetal1", 1763.28, 104.84], ["TopMetal1", 1763.28, 142.64], ["TopMetal1", 1763.28, 180.44], ["TopMetal1", 1763.28, 218.24], ["TopMetal1", 1763.28, 256.04], ["TopMetal1", 1763.28, 293.84], ["TopMetal1", 1763.28, 331.64], ["TopMetal1", 1763.28, 369.44], ["TopMetal1", 1763.28, 407.24], ["TopMetal1", 1763.28, 445.04], ["TopMetal1", 1763.28, 482.84], ["TopMetal1", 1763.28, 520.64], ["TopMetal1", 1763.28, 558.44], ["TopMetal1", 1838.88, 29.24], ["TopMetal1", 1838.88, 67.04], ["TopMetal1", 1838.88, 104.84], ["TopMetal1", 1838.88, 142.64], ["TopMetal1", 1838.88, 180.44], ["TopMetal1", 1838.88, 218.24], ["TopMetal1", 1838.88, 256.04], ["TopMetal1", 1838.88, 293.84], ["TopMetal1", 1838.88, 331.64], ["TopMetal1", 1838.88, 369.44], ["TopMetal1", 1838.88, 407.24], ["TopMetal1", 1838.88, 445.04], ["TopMetal1", 1838.88, 482.84], ["TopMetal1", 1838.88, 520.64], ["TopMetal1", 1838.88, 558.44], ["TopMetal1", 1914.48, 29.24], ["TopMetal1", 1914.48, 67.04], ["TopMetal1", 1914.48, 104.84], ["TopMetal1", 1914.48, 142.64], ["TopMetal1", 1914.48, 180.44], ["TopMetal1", 1914.48, 218.24], ["TopMetal1", 1914.48, 256.04], ["TopMetal1", 1914.48, 293.84], ["TopMetal1", 1914.48, 331.64], ["TopMetal1", 1914.48, 369.44], ["TopMetal1", 1914.48, 407.24], ["TopMetal1", 1914.48, 445.04], ["TopMetal1", 1914.48, 482.84], ["TopMetal1", 1914.48, 520.64], ["TopMetal1", 1914.48, 558.44], ["TopMetal1", 1990.08, 29.24], ["TopMetal1", 1990.08, 67.04], ["TopMetal1", 1990.08, 104.84], ["TopMetal1", 1990.08, 142.64], ["TopMetal1", 1990.08, 180.44], ["TopMetal1", 1990.08, 218.24], ["TopMetal1", 1990.08, 256.04], ["TopMetal1", 1990.08, 293.84], ["TopMetal1", 1990.08, 331.64], ["TopMetal1", 1990.08, 369.44], ["TopMetal1", 1990.08, 407.24], ["TopMetal1", 1990.08, 445.04], ["TopMetal1", 1990.08, 482.84], ["TopMetal1", 1990.08, 520.64], ["TopMetal1", 1990.08, 558.44], ["TopMetal1", 2065.68, 29.24], ["TopMetal1", 2065.68, 67.04], ["TopMetal1", 2065.68, 104.84], ["TopMetal1", 2065.68, 142.64], ["TopMetal1", 2065.68, 180.44], ["TopMetal1", 2065.68, 218.24], ["TopMetal1", 2065.68, 256.04], ["TopMetal1", 2065.68, 293.84], ["TopMetal1", 2065.68, 331.64], ["TopMetal1", 2065.68, 369.44], ["TopMetal1", 2065.68, 407.24], ["TopMetal1", 2065.68, 445.04], ["TopMetal1", 2065.68, 482.84], ["TopMetal1", 2065.68, 520.64], ["TopMetal1", 2065.68, 558.44], ["TopMetal1", 2141.28, 29.24], ["TopMetal1", 2141.28, 67.04], ["TopMetal1", 2141.28, 104.84], ["TopMetal1", 2141.28, 142.64], ["TopMetal1", 2141.28, 180.44], ["TopMetal1", 2141.28, 218.24], ["TopMetal1", 2141.28, 256.04], ["TopMetal1", 2141.28, 293.84], ["TopMetal1", 2141.28, 331.64], ["TopMetal1", 2141.28, 369.44], ["TopMetal1", 2141.28, 407.24], ["TopMetal1", 2141.28, 445.04], ["TopMetal1", 2141.28, 482.84], ["TopMetal1", 2141.28, 520.64], ["TopMetal1", 2141.28, 558.44], ["TopMetal1", 2216.88, 29.24], ["TopMetal1", 2216.88, 67.04], ["TopMetal1", 2216.88, 104.84], ["TopMetal1", 2216.88, 142.64], ["TopMetal1", 2216.88, 180.44], ["TopMetal1", 2216.88, 218.24], ["TopMetal1", 2216.88, 256.04], ["TopMetal1", 2216.88, 293.84], ["TopMetal1", 2216.88, 331.64], ["TopMetal1", 2216.88, 369.44], ["TopMetal1", 2216.88, 407.24], ["TopMetal1", 2216.88, 445.04], ["TopMetal1", 2216.88, 482.84], ["TopMetal1", 2216.88, 520.64], ["TopMetal1", 2216.88, 558.44], ["TopMetal1", 2292.48, 29.24], ["TopMetal1", 2292.48, 67.04], ["TopMetal1", 2292.48, 104.84], ["TopMetal1", 2292.48, 142.64], ["TopMetal1", 2292.48, 180.44], ["TopMetal1", 2292.48, 218.24], ["TopMetal1", 2292.48, 256.04], ["TopMetal1", 2292.48, 293.84], ["TopMetal1", 2292.48, 331.64], ["TopMetal1", 2292.48, 369.44], ["TopMetal1", 2292.48, 407.24], ["TopMetal1", 2292.48, 445.04], ["TopMetal1", 2292.48, 482.84], ["TopMetal1", 2292.48, 520.64], ["TopMetal1", 2292.48, 558.44], ["TopMetal1", 2368.08, 29.24], ["TopMetal1", 2368.08, 67.04], ["TopMetal1", 2368.08, 104.84], ["TopMetal1", 2368.08, 142.64], ["TopMetal1", 2368.08, 180.44], ["TopMetal1", 2368.08, 218.24], ["TopMetal1", 2368.08, 256.04], ["TopMetal1", 2368.08, 293.84], ["TopMetal1", 2368.08, 331.64], ["TopMetal1", 2368.08, 369.44], ["TopMetal1", 2368.08, 407.24], ["TopMetal1", 2368.08, 445.04], ["TopMetal1", 2368.08, 482.84], ["TopMetal1", 2368.08, 520.64], ["TopMetal1", 2368.08, 558.44], ["TopMetal1", 2443.68, 29.24], ["TopMetal1", 2443.68, 67.04], ["TopMetal1", 2443.68, 104.84], ["TopMetal1", 2443.68, 142.64], ["TopMetal1", 2443.68, 180.44], ["TopMetal1", 2443.68, 218.24], ["TopMetal1", 2443.68, 256.04], ["TopMetal1", 2443.68, 293.84], ["TopMetal1", 2443.68, 331.64], ["TopMetal1", 2443.68, 369.44], ["TopMetal1", 2443.68, 407.24], ["TopMetal1", 2443.68, 445.04], ["TopMetal1", 2443.68, 482.84], ["TopMetal1", 2443.68, 520.64], ["TopMetal1", 2443.68, 558.44]]
sources.VSS = [["TopMetal1", 16.48, 37.24], ["TopMetal1", 16.48, 75.04], ["TopMetal1", 16.48, 112.84], ["TopMetal1", 16.48, 150.64], ["TopMetal1", 16.48, 188.44], ["TopMetal1", 16.48, 226.24], ["TopMetal1", 16.48, 264.04], ["TopMetal1", 16.48, 301.84], ["TopMetal1", 16.48, 339.64], ["TopMetal1", 16.48, 377.44], ["TopMetal1", 16.48, 415.24], ["TopMetal1", 16.48, 453.04], ["TopMetal1", 16.48, 490.84], ["TopMetal1", 16.48, 528.64], ["TopMetal1", 16.48, 566.44], ["TopMetal1", 92.08, 37.24], ["TopMetal1", 92.08, 75.04], ["TopMetal1", 92.08, 112.84], ["TopMetal1", 92.08, 150.64], ["TopMetal1", 92.08, 188.44], ["TopMetal1", 92.08, 226.24], ["TopMetal1", 92.08, 264.04], ["TopMetal1", 92.08, 301.84], ["TopMetal1", 92.08, 339.64], ["TopMetal1", 92.08, 377.44], ["TopMetal1", 92.08, 415.24], ["TopMetal1", 92.08, 453.04], ["TopMetal1", 92.08, 490.84], ["TopMetal1", 92.08, 528.64], ["TopMetal1", 92.08, 566.44], ["TopMetal1", 167.68, 37.24], ["TopMetal1", 167.68, 75.04], ["TopMetal1", 167.68, 112.84], ["TopMetal1", 167.68, 150.64], ["TopMetal1", 167.68, 188.44], ["TopMetal1", 167.68, 226.24], ["TopMetal1", 167.68, 264.04], ["TopMetal1", 167.68, 301.84], ["TopMetal1", 167.68, 339.64], ["TopMetal1", 167.68, 377.44], ["TopMetal1", 167.68, 415.24], ["TopMetal1", 167.68, 453.04], ["TopMetal1", 167.68, 490.84], ["TopMetal1", 167.68, 528.64], ["TopMetal1", 167.68, 566.44], ["TopMetal1", 243.28, 37.24], ["TopMetal1", 243.28, 75.04], ["TopMetal1", 243.28, 112.84], ["TopMetal1", 243.28, 150.64], ["TopMetal1", 243.28, 188.44], ["TopMetal1", 243.28, 226.24], ["TopMetal1", 243.28, 264.04], ["TopMetal1", 243.28, 301.84], ["TopMetal1", 243.28, 339.64], ["TopMetal1", 243.28, 377.44], ["TopMetal1", 243.28, 415.24], ["TopMetal1", 243.28, 453.04], ["TopMetal1", 243.28, 490.84], ["TopMetal1", 243.28, 528.64], ["TopMetal1", 243.28, 566.44], ["TopMetal1", 318.88, 37.24], ["TopMetal1", 318.88, 75.04], ["TopMetal1", 318.88, 112.84], ["TopMetal1", 318.88, 150.64], ["TopMetal1", 318.88, 188.44], ["TopMetal1", 318.88, 226.24], ["TopMetal1", 318.88, 264.04], ["TopMetal1", 318.88, 301.84], ["TopMetal1", 318.88, 339.64], ["TopMetal1", 318.88, 377.44], ["TopMetal1", 318.88, 415.24], ["TopMetal1", 318.88, 453.04], ["TopMetal1", 318.88, 490.84], ["TopMetal1", 318.88, 528.64], ["TopMetal1", 318.88, 566.44], ["TopMetal1", 394.48, 37.24], ["TopMetal1", 394.48, 75.04], ["TopMetal1", 394.48, 112.84], ["TopMetal1", 394.48, 150.64], ["TopMetal1", 394.48, 188.44], ["TopMetal1", 394.48, 226.24], ["TopMetal1", 394.48, 264.04], ["TopMetal1", 394.48, 301.84], ["TopMetal1", 394.48, 339.64], ["TopMetal1", 394.48, 377.44], ["TopMetal1", 394.48, 415.24], ["TopMetal1", 394.48, 453.04], ["TopMetal1", 394.48, 490.84], ["TopMetal1", 394.48, 528.64], ["TopMetal1", 394.48, 566.44], ["TopMetal1", 470.08, 37.24], ["TopMetal1", 470.08, 75.04], ["TopMetal1", 470.08, 112.84], ["TopMetal1", 470.08, 150.64], ["TopMetal1", 470.08, 188.44], ["TopMetal1", 470.08, 226.24], ["TopMetal1", 470.08, 264.04], ["TopMetal1", 470.08, 301.84], ["TopMetal1", 470.08, 339.64], ["TopMetal1", 470.08, 377.44], ["TopMetal1", 470.08, 415.24], ["TopMetal1", 470.08, 453.04], ["TopMetal1", 470.08, 490.84], ["TopMetal1", 470.08, 528.64], ["TopMetal1", 470.08, 566.44], ["TopMetal1", 545.68, 37.24], ["TopMetal1", 545.68, 75.04], ["TopMetal1", 545.68, 112.84], ["TopMetal1", 545.68, 150.64], ["TopMetal1", 545.68, 188.44], ["TopMetal1", 545.68, 226.24], ["TopMetal1", 545.68, 264.04], ["TopMetal1", 545.68, 301.84], ["TopMetal1", 545.68, 339.64], ["TopMetal1", 545.68, 377.44], ["TopMetal1", 545.68, 415.24], ["TopMetal1", 545.68, 453.04], ["TopMetal1", 545.68, 490.84], ["TopMetal1", 545.68, 528.64], ["TopMetal1", 545.68, 566.44], ["TopMetal1", 621.28, 37.24], ["TopMetal1", 621.28, 75.04], ["TopMetal1", 621.28, 112.84], ["TopMetal1", 621.28, 150.64], ["TopMetal1", 621.28, 188.44], ["TopMetal1", 621.28, 226.24], ["TopMetal1", 621.28, 264.04], ["TopMetal1", 621.28, 301.84], ["TopMetal1", 621.28, 339.64], ["TopMetal1", 621.28, 377.44], ["TopMetal1", 621.28, 415.24], ["TopMetal1", 621.28, 453.04], ["TopMetal1", 621.28, 490.84], ["TopMetal1", 621.28, 528.64], ["TopMetal1", 621.28, 566.44], ["TopMetal1", 696.88, 37.24], ["TopMetal1", 696.88, 75.04], ["TopMetal1", 696.88, 112.84], ["TopMetal1", 696.88, 150.64], ["TopMetal1", 696.88, 188.44], ["TopMetal1", 696.88, 226.24], ["TopMetal1", 696.88, 264.04], ["TopMetal1", 696.88, 301.84], ["TopMetal1", 696.88, 339.64], ["TopMetal1", 696.88, 377.44], ["TopMetal1", 696.88, 415.24], ["TopMetal1", 696.88, 453.04], ["TopMetal1", 696.88, 490.84], ["TopMetal1", 696.88, 528.64], ["TopMetal1", 696.88, 566.44], ["TopMetal1", 772.48, 37.24], ["TopMetal1", 772.48, 75.04], ["TopMetal1", 772.48, 112.84], ["TopMetal1", 772.48, 150.64], ["TopMetal1", 772.48, 188.44], ["TopMetal1", 772.48, 226.24], ["TopMetal1", 772.48, 264.04], ["TopMetal1", 772.48, 301.84], ["TopMetal1", 772.48, 339.64], ["TopMetal1", 772.48, 377.44], ["TopMetal1", 772.48, 415.24], ["TopMetal1", 772.48, 453.04], ["TopMetal1", 772.48, 490.84], ["TopMetal1", 772.48, 528.64], ["TopMetal1", 772.48, 566.44], ["TopMetal1", 848.08, 37.24], ["TopMetal1", 848.08, 75.04], ["TopMetal1", 848.08, 112.84], ["TopMetal1", 848.08, 150.64], ["TopMetal1", 848.08, 188.44], ["TopMetal1", 848.08, 226.24], ["TopMetal1", 848.08, 264.04], ["TopMetal1", 848.08, 301.84], ["TopMetal1", 848.08, 339.64], ["TopMetal1", 848.08, 377.44], ["TopMetal1", 848.08, 415.24], ["TopMetal1", 848.08, 453.04], ["TopMetal1", 848.08, 490.84], ["TopMetal1", 848.08, 528.64], ["TopMetal1", 848.08, 566.44], ["TopMetal1", 923.68, 37.24], ["TopMetal1", 923.68, 75.04], ["TopMetal1", 923.68, 112.84], ["TopMetal1", 923.68, 150.64], ["TopMetal1", 923.68, 188.44], ["TopMetal1", 923.68, 226.24], ["TopMetal1", 923.68, 264.04], ["TopMetal1", 923.68, 301.84], ["TopMetal1", 923.68, 339.64], ["TopMetal1", 923.68, 377.44], ["TopMetal1", 923.68, 415.24], ["TopMetal1", 923.68, 453.04], ["TopMetal1", 923.68, 490.84], ["TopMetal1", 923.68, 528.64], ["TopMetal1", 923.68, 566.44], ["TopMetal1", 999.28, 37.24], ["TopMetal1", 999.28, 75.04], ["TopMetal1", 999.28, 112.84], ["TopMetal1", 999.28, 150.64], ["TopMetal1", 999.28, 188.44], ["TopMetal1", 999.28, 226.24], ["TopMetal1", 999.28, 264.04], ["TopMetal1", 999.28, 301.84], ["TopMetal1", 999.28, 339.64], ["TopMetal1", 999.28, 377.44], ["TopMetal1", 999.28, 415.24], ["TopMetal1", 999.28, 453.04], ["TopMetal1", 999.28, 490.84], ["TopMetal1", 999.28, 528.64], ["TopMetal1", 999.28, 566.44], ["TopMetal1", 1074.88, 37.24], ["TopMetal1", 1074.88, 75.04], ["TopMetal1", 1074.88, 112.84], ["TopMetal1", 1074.88, 150.64], ["TopMetal1", 1074.88, 188.44], ["TopMetal1", 1074.88, 226.24], ["TopMetal1", 1074.88, 264.04], ["TopMetal1", 1074.88, 301.84], ["TopMetal1", 1074.88, 339.64], ["TopMetal1", 1074.88, 377.44], ["TopMetal1", 1074.88, 415.24], ["TopMetal1", 1074.88, 453.04], ["TopMetal1", 1074.88, 490.84], ["TopMetal1", 1074.88, 528.64], ["TopMetal1", 1074.88, 566.44], ["TopMetal1", 1150.48, 37.24], ["TopMetal1", 1150.48, 75.04], ["TopMetal1", 1150.48, 112.84], ["TopMetal1", 1150.48, 150.64], ["TopMetal1", 1150.48, 188.44], ["TopMetal1", 1150.48, 226.24], ["TopMetal1", 1150.48, 264.04], ["TopMetal1", 1150.48, 301.84], ["TopMetal1", 1150.48, 339.64], ["TopMetal1", 1150.48, 377.44], ["TopMetal1", 1150.48, 415.24], ["TopMetal1", 1150.48, 453.04], ["TopMetal1", 1150.48, 490.84], ["TopMetal1", 1150.48, 528.64], ["TopMetal1", 1150.48, 566.44], ["TopMetal1", 1226.08, 37.24], ["TopMetal1", 1226.08, 75.04], ["TopMetal1", 1226.08, 112.84], ["TopMetal1", 1226.08, 150.64], ["TopMetal1", 1226.08, 188.44], ["TopMetal1", 1226.08, 226.24], ["TopMetal1", 1226.08, 264.04], ["TopMetal1", 1226.08, 301.84], ["TopMetal1", 1226.08, 339.64], ["TopMetal1", 1226.08, 377.44], ["TopMetal1", 1226.08, 415.24], ["TopMetal1", 1226.08, 453.04], ["TopMetal1", 1226.08, 490.84], ["TopMetal1", 1226.08, 528.64], ["TopMetal1", 1226.08, 566.44], ["TopMetal1", 1301.68, 37.24], ["TopMetal1", 1301.68, 75.04], ["TopMetal1", 1301.68, 112.84], ["TopMetal1", 1301.68, 150.64], ["TopMetal1", 1301.68, 188.44], ["TopMetal1", 1301.68, 226.24], ["TopMetal1", 1301.68, 264.04], ["TopMetal1", 1301.68, 301.84], ["TopMetal1", 1301.68, 339.64], ["TopMetal1", 1301.68, 377.44], ["TopMetal1", 1301.68, 415.24], ["TopMetal1", 1301.68, 453.04], ["TopMetal1", 1301.68, 490.84], ["TopMetal1", 1301.68, 528.64], ["TopMetal1", 1301.68, 566.44], ["TopMetal1", 1377.28, 37.24], ["TopMetal1", 1377.28, 75.04], ["TopMetal1", 1377.28, 112.84], ["TopMetal1", 1377.28, 150.64], ["TopMetal1", 1377.28, 188.44], ["TopMetal1", 1377.28, 226.24], ["TopMetal1", 1377.28, 264.04], ["TopMetal1", 1377.28, 301.84], ["TopMetal1", 1377.28, 339.64], ["TopMetal1", 1377.28, 377.44], ["TopMetal1", 1377.28, 415.24], ["TopMetal1", 1377.28, 453.04], ["TopMetal1", 1377.28, 490.84], ["TopMetal1", 1377.28, 528.64], ["TopMetal1", 1377.28, 566.44], ["TopMetal1", 1452.88, 37.24], ["TopMetal1", 1452.88, 75.04], ["TopMetal1", 1452.88, 112.84], ["TopMetal1", 1452.88, 150.64], ["TopMetal1", 1452.88, 188.44], ["TopMetal1", 1452.88, 226.24], ["TopMetal1", 1452.88, 264.04], ["TopMetal1", 1452.88, 301.84], ["TopMetal1", 1452.88, 339.64], ["TopMetal1", 1452.88, 377.44], ["TopMetal1", 1452.88, 415.24], ["TopMetal1", 1452.88, 453.04], ["TopMetal1", 1452.88, 490.84], ["TopMetal1", 1452.88, 528.64], ["TopMetal1", 1452.88, 566.44], ["TopMetal1", 1528.48, 37.24], ["TopMetal1", 1528.48, 75.04], ["TopMetal1", 1528.48, 112.84], ["TopMetal1", 1528.48, 150.64], ["TopMetal1", 1528.48, 188.44], ["TopMetal1", 1528.48, 226.24], ["TopMetal1", 1528.48, 264.04], ["TopMetal1", 1528.48, 301.84], ["TopMetal1", 1528.48, 339.64], ["TopMetal1", 1528.48, 377.44], ["TopMetal1", 1528.48, 415.24], ["TopMetal1", 1528.48, 453.04], ["TopMetal1", 1528.48, 490.84], ["TopMetal1", 1528.48, 528.64], ["TopMetal1", 1528.48, 566.44], ["TopMetal1", 1604.08, 37.24], ["TopMetal1", 1604.08, 75.04], ["TopMetal1", 1604.08, 112.84], ["TopMetal1", 1604.08, 150.64], ["TopMetal1", 1604.08, 188.44], ["TopMetal1", 1604.08, 226.24], ["TopMetal1", 1604.08, 264.04], ["TopMetal1", 1604.08, 301.84], ["TopMetal1", 1604.08, 339.64], ["TopMetal1", 1604.08, 377.44], ["TopMetal1", 1604.08, 415.24], ["TopMetal1", 1604.08, 453.04], ["TopMetal1", 1604.08, 490.84], ["TopMetal1", 1604.08, 528.64], ["TopMetal1", 1604.08, 566.44], ["TopMetal1", 1679.68, 37.24], ["TopMetal1", 1679.68, 75.04], ["TopMetal1", 1679.68, 112.84], ["TopMetal1", 1679.68, 150.64], ["TopMetal1", 1679.68, 188.44], ["TopMetal1", 1679.68, 226.24], ["TopMetal1", 1679.68, 264.04], ["TopMetal1", 1679.68, 301.84], ["TopMetal1", 1679.68, 339.64], ["TopMetal1", 1679.68, 377.44], ["TopMetal1", 1679.68, 415.24], ["TopMetal1", 1679.68, 453.04], ["TopMetal1", 1679.68, 490.84], ["TopMetal1", 1679.68, 528.64], ["TopMetal1", 1679.68, 566.44], ["TopMetal1", 1755.28, 37.24], ["TopMetal1", 1755.28, 75.04], ["TopMetal1", 1755.28, 112.84], ["TopMetal1", 1755.28, 150.64], ["TopMetal1", 1755.28, 188.44], ["TopMetal1", 1755.28, 226.24], ["TopMetal1", 1755.28, 264.04], ["TopMetal1", 1755.28, 301.84], ["TopMetal1", 1755.28, 339.64], ["TopMetal1", 1755.28, 377.44], ["TopMetal1", 1755.28, 415.24], ["TopMetal1", 1755.28, 453.04], ["TopMetal1", 1755.28, 490.84], ["TopMetal1", 1755.28, 528.64], ["TopMetal1", 1755.28, 566.44], ["TopMetal1", 1830.88, 37.24], ["TopMetal1", 1830.88, 75.04], ["TopMetal1", 1830.88, 112.84], ["TopMetal1", 1830.88, 150.64], ["TopMetal1", 1830.88, 188.44], ["TopMetal1", 1830.88, 226.24], ["TopMetal1", 1830.88, 264.04], ["TopMetal1", 1830.88, 301.84], ["TopMetal1", 1830.88, 339.64], ["TopMetal1", 1830.88, 377.44], ["TopMetal1", 1830.88, 415.24], ["TopMetal1", 1830.88, 453.04], ["TopMetal1", 1830.88, 490.84], ["TopMetal1", 1830.88, 528.64], ["TopMetal1", 1830.88, 566.44], ["TopMetal1", 1906.48, 37.24], ["TopMetal1", 1906.48, 75.04], ["TopMetal1", 1906.48, 112.84], ["TopMetal1", 1906.48, 150.64], ["TopMetal1", 1906.48, 188.44], ["TopMetal1", 1906.48, 226.24], ["TopMetal1", 1906.48, 264.04], ["TopMetal1", 1906.48, 301.84], ["TopMetal1", 1906.48, 339.64], ["TopMetal1", 1906.48, 377.44], ["TopMetal1", 1906.48, 415.24], ["TopMetal1", 1906.48, 453.04], ["TopMetal1", 1906.48, 490.84], ["TopMetal1", 1906.48, 528.64], ["TopMetal1", 1906.48, 566.44], ["TopMetal1", 1982.08, 37.24], ["TopMetal1", 1982.08, 75.04], ["TopMetal1", 1982.08, 112.84], ["TopMetal1", 1982.08, 150.64], ["TopMetal1", 1982.08, 188.44], ["TopMetal1", 1982.08, 226.24], ["TopMetal1", 1982.08, 264.04], ["TopMetal1", 1982.08, 301.84], ["TopMetal1", 1982.08, 339.64], ["TopMetal1", 1982.08, 377.44], ["TopMetal1", 1982.08, 415.24], ["TopMetal1", 1982.08, 453.04], ["TopMetal1", 1982.08, 490.84], ["TopMetal1", 1982.08, 528.64], ["TopMetal1", 1982.08, 566.44], ["TopMetal1", 2057.68, 37.24], ["TopMetal1", 2057.68, 75.04], ["TopMetal1", 2057.68, 112.84], ["TopMetal1", 2057.68, 150.64], ["TopMetal1", 2057.68, 188.44], ["TopMetal1", 2057.68, 226.24], ["TopMetal1", 2057.68, 264.04], ["TopMetal1", 2057.68, 301.84], ["TopMetal1", 2057.68, 339.64], ["TopMetal1", 2057.68, 377.44], ["TopMetal1", 2057.68, 415.24], ["TopMetal1", 2057.68, 453.04], ["TopMetal1", 2057.68, 490.84], ["TopMetal1", 2057.68, 528.64], ["TopMetal1", 2057.68, 566.44], ["TopMetal1", 2133.28, 37.24], ["TopMetal1", 2133.28, 75.04], ["TopMetal1", 2133.28, 112.84], ["TopMetal1", 2133.28, 150.64], ["TopMetal1", 2133.28, 188.44], ["TopMetal1", 2133.28, 226.24], ["TopMetal1", 2133.28, 264.04], ["TopMetal1", 2133.28, 301.84], ["TopMetal1", 2133.28, 339.64], ["TopMetal1", 2133.28, 377.44], ["TopMetal1", 2133.28, 415.24], ["TopMetal1", 2133.28, 453.04], ["TopMetal1", 2133.28, 490.84], ["TopMetal1", 2133.28, 528.64], ["TopMetal1", 2133.28, 566.44], ["TopMetal1", 2208.88, 37.24], ["TopMetal1", 2208.88, 75.04], ["TopMetal1", 2208.88, 112.84], ["TopMetal1", 2208.88, 150.64], ["TopMetal1", 2208.88, 188.44], ["TopMetal1", 2208.88, 226.24], ["TopMetal1", 2208.88, 264.04], ["TopMetal1", 2208.88, 301.84], ["TopMetal1", 2208.88, 339.64], ["TopMetal1", 2208.88, 377.44], ["TopMetal1", 2208.88, 415.24], ["TopMetal1", 2208.88, 453.04], ["TopMetal1", 2208.88, 490.84], ["TopMetal1", 2208.88, 528.64], ["TopMetal1", 2208.88, 566.44], ["TopMetal1", 2284.48, 37.24], ["TopMetal1", 2284.48, 75.04], ["TopMetal1", 2284.48, 112.84], ["TopMetal1", 2284.48, 150.64], ["TopMetal1", 2284.48, 188.44], ["TopMetal1", 2284.48, 226.24], ["TopMetal1", 2284.48, 264.04], ["TopMetal1", 2284.48, 301.84], ["TopMetal1", 2284.48, 339.64], ["TopMetal1", 2284.48, 377.44], ["TopMetal1", 2284.48, 415.24], ["TopMetal1", 2284.48, 453.04], ["TopMetal1", 2284.48, 490.84], ["TopMetal1", 2284.48, 528.64], ["TopMetal1", 2284.48, 566.44], ["TopMetal1", 2360.08, 37.24], ["TopMetal1", 2360.08, 75.04], ["TopMetal1", 2360.08, 112.84], ["TopMetal1", 2360.08, 150.64], ["TopMetal1", 2360.08, 188.44], ["TopMetal1", 2360.08, 226.24], ["TopMetal1", 2360.08, 264.04], ["TopMetal1", 2360.08, 301.84], ["TopMetal1", 2360.08, 339.64], ["TopMetal1", 2360.08, 377.44], ["TopMetal1", 2360.08, 415.24], ["TopMetal1", 2360.08, 453.04], ["TopMetal1", 2360.08, 490.84], ["TopMetal1", 2360.08, 528.64], ["TopMetal1", 2360.08, 566.44], ["TopMetal1", 2435.68, 37.24], ["TopMetal1", 2435.68, 75.04], ["TopMetal1", 2435.68, 112.84], ["TopMetal1", 2435.68, 150.64], ["TopMetal1", 2435.68, 188.44], ["TopMetal1", 2435.68, 226.24], ["TopMetal1", 2435.68, 264.04], ["TopMetal1", 2435.68, 301.84], ["TopMetal1", 2435.68, 339.64], ["TopMetal1", 2435.68, 377.44], ["TopMetal1", 2435.68, 415.24], ["TopMetal1", 2435.68, 453.04], ["TopMetal1", 2435.68, 490.84], ["TopMetal1", 2435.68, 528.64], ["TopMetal1", 2435.68, 566.44]]
