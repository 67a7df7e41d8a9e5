{
  "top": "pmr_top",
  "files": [
    "rtl/*.sv",
    "rtl/kit/ihp/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmr_tb",
    "files": [
      "tb/pmr_tb.sv"
    ],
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "pmr_tap"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pmr_top.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
