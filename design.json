{
  "top": "orxeq",
  "files": [
    "rtl/orxeq.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_obs", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_kal", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_obs_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_kal_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "orxeq_tb",
    "files": ["tb/orxeq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kalman.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_eq_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
