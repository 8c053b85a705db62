dmu_reset_sync.sv
dmu_apb_bridge.sv
dmu_regs.sv
dmu_coef_load.sv
dmu_line_timing.sv
dmu_pixel_dist.sv
dmu_top.sv
