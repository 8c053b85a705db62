{
  "top": "dmu_slice",
  "files": [
    "rtl/dmu_sync.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_bank.sv",
    "rtl/dmu_bank_ctrl.sv",
    "rtl/dmu_pixel_in.sv",
    "rtl/dmu_gather.sv",
    "rtl/dmu_render_lane.sv",
    "rtl/dmu_correct_lane.sv",
    "rtl/dmu_code_out.sv",
    "rtl/dmu_slice_regs.sv",
    "rtl/dmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmu_tb",
    "files": [
      "rtl/dmu_reset_sync.sv",
      "rtl/dmu_apb_bridge.sv",
      "rtl/dmu_regs.sv",
      "rtl/dmu_coef_load.sv",
      "rtl/dmu_line_timing.sv",
      "rtl/dmu_pixel_dist.sv",
      "rtl/dmu_top.sv",
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=skew",
      "+test=commit",
      "+test=resync",
      "+test=apb_reset",
      "+test=presetn",
      "+test=cutline +then=halo_drop",
      "+test=core_reset",
      "+test=underrun",
      "+test=backtoback",
      "+test=shortline +then=halo_skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/dmu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
