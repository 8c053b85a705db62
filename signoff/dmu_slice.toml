# Slice partition sign-off
include = "signoff/dmu_slice.limits.toml"
design = "designs/dmu_slice.json"

[files]
synth = "build/dmu_slice/synth/dmu_slice.v"
def = "build/dmu_slice/final/dmu_slice.def"
gds = "build/dmu_slice/final/dmu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_slice_shift.sdc"]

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

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
