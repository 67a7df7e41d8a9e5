{
  "top": "pmr_tap",
  "files": [
    "rtl/pmr_tap.sv",
    "rtl/tap_*.sv",
    "rtl/pmr_reset_sync.sv",
    "rtl/kit/ihp/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pmr_tb",
    "files": [
      "rtl/pmr_top.sv",
      "rtl/axi_regs.sv",
      "rtl/bin_accumulator.sv",
      "rtl/out_merge.sv",
      "rtl/pitch_est.sv",
      "rtl/pitch_sine_table.sv",
      "rtl/pmr_cfg_bus.sv",
      "rtl/track_loop.sv",
      "tb/pmr_tb.sv"
    ],
    "instance": "dut.u_tap0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=edges",
      "+test=profile",
      "+test=overlength",
      "+test=registers",
      "+test=tracking",
      "+test=protocol",
      "+test=readout_lead",
      "+test=spacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pmr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pmr_tap/config.mk",
    "sdc": [
      "constraints/pmr_tap.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
