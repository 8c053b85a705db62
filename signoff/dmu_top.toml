# Top level sign-off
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

[[mode]]
name = "shift"
sdc = ["constraints/dmu_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmu_slice"
lef = "$slice_views/dmu_slice.lef"
gds = "build/dmu_slice/final/dmu_slice.gds"
lib = { slow = "$slice_views/dmu_slice_slow.lib", fast = "$slice_views/dmu_slice_fast.lib", typical = "$slice_views/dmu_slice_typ.lib" }

# Derived budget of the ready output, with the coefficient bus
[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# Test ports, inactive in functional mode and timed like the pixel inputs and the codes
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
