dmu_sync.sv
dmu_clock_gate.sv
dmu_bank.sv
dmu_bank_ctrl.sv
dmu_pixel_in.sv
dmu_gather.sv
dmu_render_lane.sv
dmu_correct_lane.sv
dmu_code_out.sv
dmu_slice_regs.sv
dmu_slice.sv
