========= ===== ====== ===== ======== =======================================================================================
run       mode  corner check slack ns worst path
========= ===== ====== ===== ======== =======================================================================================
slice 160 func  fast   setup +1.111   ``ctl_avail[8]`` to ``u_bank_ctrl.avail_q[8]$_DFF_PN0_``
slice 160 func  fast   hold  +0.080   ``u_slice_regs.shadow_map_q[8]$_DFF_PN0_`` to ``u_slice_regs.recips_q[114]$_DFF_PN0_``
slice 160 func  slow   setup +0.142   ``u_slice_regs.anchors_q[72]$_DFF_PN0_`` to ``g_lane[3].u_correct.recip_q[6]$_DFF_P_``
slice 160 func  slow   hold  +0.266   ``u_bank_ctrl.g_bank[3].first_data_q[51]$_DFF_P_`` to ``g_bank[3].u_bank.u_sram``
slice 160 func  typ    setup +0.895   ``ctl_avail[8]`` to ``u_bank_ctrl.avail_q[8]$_DFF_PN0_``
slice 160 func  typ    hold  +0.162   ``u_bank_ctrl.g_bank[2].first_data_q[4]$_DFF_P_`` to ``g_bank[2].u_bank.u_sram``
slice 160 shift fast   setup +9.484   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 160 shift fast   hold  +0.080   ``u_slice_regs.shadow_map_q[8]$_DFF_PN0_`` to ``u_slice_regs.recips_q[114]$_DFF_PN0_``
slice 160 shift slow   setup +9.013   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 160 shift slow   hold  +0.266   ``u_bank_ctrl.g_bank[3].first_data_q[51]$_DFF_P_`` to ``g_bank[3].u_bank.u_sram``
slice 160 shift typ    setup +9.318   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 160 shift typ    hold  +0.162   ``u_bank_ctrl.g_bank[2].first_data_q[4]$_DFF_P_`` to ``g_bank[2].u_bank.u_sram``
slice 137 func  fast   setup +1.484   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 func  fast   hold  +0.080   ``u_slice_regs.shadow_map_q[8]$_DFF_PN0_`` to ``u_slice_regs.recips_q[114]$_DFF_PN0_``
slice 137 func  slow   setup +1.013   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 func  slow   hold  +0.266   ``u_bank_ctrl.g_bank[3].first_data_q[51]$_DFF_P_`` to ``g_bank[3].u_bank.u_sram``
slice 137 func  typ    setup +1.318   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 func  typ    hold  +0.162   ``u_bank_ctrl.g_bank[2].first_data_q[4]$_DFF_P_`` to ``g_bank[2].u_bank.u_sram``
slice 137 shift fast   setup +9.484   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 shift fast   hold  +0.080   ``u_slice_regs.shadow_map_q[8]$_DFF_PN0_`` to ``u_slice_regs.recips_q[114]$_DFF_PN0_``
slice 137 shift slow   setup +9.013   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 shift slow   hold  +0.266   ``u_bank_ctrl.g_bank[3].first_data_q[51]$_DFF_P_`` to ``g_bank[3].u_bank.u_sram``
slice 137 shift typ    setup +9.318   ``u_pixel_in.pixels_q[47]$_DFF_P_`` to ``scan_out[1]``
slice 137 shift typ    hold  +0.162   ``u_bank_ctrl.g_bank[2].first_data_q[4]$_DFF_P_`` to ``g_bank[2].u_bank.u_sram``
top 160   func  fast   setup +1.696   ``coef_frame_start`` to ``u_coef_load.pin_mark$_DFF_PN0_``
top 160   func  fast   hold  +0.089   ``u_regs.map_q[12]$_DFF_PN0_`` to ``u_regs.weight_q[63]$_DFF_PN1_``
top 160   func  slow   setup +0.111   ``u_coef_load.skid_valid$_DFF_PN0_`` to ``u_coef_load.input_data[80]$_DFFE_PP_``
top 160   func  slow   hold  +0.336   ``u_pixel_dist.data_3[123]$_DFF_P_`` to ``u_pixel_dist.g_section[2].valid_3$_DFF_PN0_``
top 160   func  typ    setup +1.181   ``coef_frame_start`` to ``u_coef_load.pin_mark$_DFF_PN0_``
top 160   func  typ    hold  +0.185   ``u_regs.map_q[12]$_DFF_PN0_`` to ``u_regs.weight_q[63]$_DFF_PN1_``
top 160   shift fast   setup +5.591   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 160   shift fast   hold  +0.062   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
top 160   shift slow   setup +4.513   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 160   shift slow   hold  +0.236   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
top 160   shift typ    setup +5.213   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 160   shift typ    hold  +0.119   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
top 137   func  fast   setup +2.746   ``coef_frame_start`` to ``u_coef_load.pin_mark$_DFF_PN0_``
top 137   func  fast   hold  +0.089   ``u_regs.map_q[12]$_DFF_PN0_`` to ``u_regs.weight_q[63]$_DFF_PN1_``
top 137   func  slow   setup +1.161   ``u_coef_load.skid_valid$_DFF_PN0_`` to ``u_coef_load.input_data[80]$_DFFE_PP_``
top 137   func  slow   hold  +0.336   ``u_pixel_dist.data_3[123]$_DFF_P_`` to ``u_pixel_dist.g_section[2].valid_3$_DFF_PN0_``
top 137   func  typ    setup +2.231   ``coef_frame_start`` to ``u_coef_load.pin_mark$_DFF_PN0_``
top 137   func  typ    hold  +0.185   ``u_regs.map_q[12]$_DFF_PN0_`` to ``u_regs.weight_q[63]$_DFF_PN1_``
top 137   shift fast   setup +6.641   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 137   shift fast   hold  +0.062   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
top 137   shift slow   setup +5.562   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 137   shift slow   hold  +0.236   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
top 137   shift typ    setup +6.263   ``u_apb_bridge.read_data[6]$_DFFE_PP_`` to ``u_apb_bridge.rdata_q[6]$_DFFE_PN0P_``
top 137   shift typ    hold  +0.119   ``presetn`` to ``u_apb_reset.u_sync.meta_q$_DFF_PN0_``
========= ===== ====== ===== ======== =======================================================================================
