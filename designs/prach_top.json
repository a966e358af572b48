{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_top_tb",
    "files": [
      "tb/prach_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_mid",
      "+test=mbist_stall",
      "+test=mbist_queue",
      "+test=aligned",
      "+test=backpressure",
      "+test=resets",
      "+test=regs",
      "+test=tracking",
      "+test=preamble",
      "+test=bunched"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prach_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "prach_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/prach_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
