{
  "top": "prach_lane",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/common/prach_bist_collar.sv",
    "rtl/common/prach_clock_gate.sv",
    "rtl/common/prach_sram_1p512x32.sv",
    "rtl/common/prach_sram_2p256x32.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_lane_tb",
    "files": [
      "tb/prach_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=clear",
      "+test=bist",
      "+test=overrun",
      "+test=resets",
      "+test=saturation",
      "+test=roots",
      "+test=ties",
      "+test=bunched",
      "+test=lost"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prach_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/prach_lane.sdc"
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
