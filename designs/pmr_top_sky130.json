{
  "top": "pmr_top",
  "files": [
    "rtl/*.sv",
    "rtl/kit/sky130/*.sv"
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
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pmr_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": []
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
