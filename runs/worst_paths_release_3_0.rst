========= ===== ====== ===== ======== =======================================================================================
run       mode  corner check slack ns worst path
========= ===== ====== ===== ======== =======================================================================================
slice 160 func  fast   setup +1.128   ``cfg_data[17]`` to ``u_slice_regs.data_q[17]$_DFF_P_``
slice 160 func  fast   hold  +0.103   ``u_bank_ctrl.g_bank[1].first_data_q[23]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 160 func  slow   setup +0.090   ``u_slice_regs.anchors_q[109]$_DFF_PN0_`` to ``g_lane[0].u_correct.recip_q[0]$_DFF_P_``
slice 160 func  slow   hold  +0.212   ``u_bank_ctrl.g_bank[0].first_data_q[47]$_DFF_P_`` to ``g_bank[0].u_bank.u_sram``
slice 160 func  typ    setup +0.923   ``pix_data[34]`` to ``u_pixel_in.pixels_q[34]$_DFF_P_``
slice 160 func  typ    hold  +0.154   ``u_bank_ctrl.g_bank[1].first_data_q[56]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 160 shift fast   setup +9.398   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 160 shift fast   hold  +0.103   ``u_bank_ctrl.g_bank[1].first_data_q[23]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 160 shift slow   setup +8.774   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 160 shift slow   hold  +0.212   ``u_bank_ctrl.g_bank[0].first_data_q[47]$_DFF_P_`` to ``g_bank[0].u_bank.u_sram``
slice 160 shift typ    setup +9.172   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 160 shift typ    hold  +0.154   ``u_bank_ctrl.g_bank[1].first_data_q[56]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 137 func  fast   setup +1.398   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 func  fast   hold  +0.103   ``u_bank_ctrl.g_bank[1].first_data_q[23]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 137 func  slow   setup +0.774   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 func  slow   hold  +0.212   ``u_bank_ctrl.g_bank[0].first_data_q[47]$_DFF_P_`` to ``g_bank[0].u_bank.u_sram``
slice 137 func  typ    setup +1.172   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 func  typ    hold  +0.154   ``u_bank_ctrl.g_bank[1].first_data_q[56]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 137 shift fast   setup +9.398   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 shift fast   hold  +0.103   ``u_bank_ctrl.g_bank[1].first_data_q[23]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
slice 137 shift slow   setup +8.774   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 shift slow   hold  +0.212   ``u_bank_ctrl.g_bank[0].first_data_q[47]$_DFF_P_`` to ``g_bank[0].u_bank.u_sram``
slice 137 shift typ    setup +9.172   ``u_bank_ctrl.coef_data_q[7]$_DFF_P_`` to ``scan_out[3]``
slice 137 shift typ    hold  +0.154   ``u_bank_ctrl.g_bank[1].first_data_q[56]$_DFF_P_`` to ``g_bank[1].u_bank.u_sram``
top 160   func  fast   setup +2.008   ``coef_valid`` to ``u_coef_load.pin_valid$_DFF_PN0_``
top 160   func  fast   hold  +0.086   ``u_pixel_dist.slice_base[10]$_DFF_PN0_`` to ``u_coef_load.input_data[127]$_DFFE_PP_``
top 160   func  slow   setup +0.380   ``u_line_timing.gate_open$_DFFE_PN0P_`` to ``u_line_timing.status[7]$_DFF_PN0_``
top 160   func  slow   hold  +0.266   ``u_pixel_dist.data_2[168]$_DFF_P_`` to ``u_pixel_dist.data_1[176]$_DFF_P_``
top 160   func  typ    setup +1.636   ``coef_valid`` to ``u_coef_load.pin_valid$_DFF_PN0_``
top 160   func  typ    hold  +0.180   ``u_pixel_dist.data_2[168]$_DFF_P_`` to ``u_pixel_dist.data_1[176]$_DFF_P_``
top 160   shift fast   setup +5.548   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 160   shift fast   hold  +0.065   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
top 160   shift slow   setup +4.321   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 160   shift slow   hold  +0.247   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
top 160   shift typ    setup +5.115   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 160   shift typ    hold  +0.126   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
top 137   func  fast   setup +3.058   ``coef_valid`` to ``u_coef_load.pin_valid$_DFF_PN0_``
top 137   func  fast   hold  +0.086   ``u_pixel_dist.slice_base[10]$_DFF_PN0_`` to ``u_coef_load.input_data[127]$_DFFE_PP_``
top 137   func  slow   setup +1.430   ``u_line_timing.gate_open$_DFFE_PN0P_`` to ``u_line_timing.status[7]$_DFF_PN0_``
top 137   func  slow   hold  +0.266   ``u_pixel_dist.data_2[168]$_DFF_P_`` to ``u_pixel_dist.data_1[176]$_DFF_P_``
top 137   func  typ    setup +2.686   ``coef_valid`` to ``u_coef_load.pin_valid$_DFF_PN0_``
top 137   func  typ    hold  +0.180   ``u_pixel_dist.data_2[168]$_DFF_P_`` to ``u_pixel_dist.data_1[176]$_DFF_P_``
top 137   shift fast   setup +6.598   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 137   shift fast   hold  +0.065   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
top 137   shift slow   setup +5.371   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 137   shift slow   hold  +0.247   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
top 137   shift typ    setup +6.165   ``u_apb_bridge.read_data[17]$_DFFE_PN0P_`` to ``u_apb_bridge.rdata_q[17]$_DFFE_PN0P_``
top 137   shift typ    hold  +0.126   ``presetn`` to ``u_apb_reset.u_sync.q$_DFF_PN0_``
========= ===== ====== ===== ======== =======================================================================================
