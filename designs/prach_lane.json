{
  "top": "prach_lane",
  "files": ["rtl/prach_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "prach_top_tb",
    "files": ["rtl/top/*.sv", "tb/prach_top_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/prach_model/__init__.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/Makefile.flow", "sdc": ["constraints/prach_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
