{
  "top": "scm",
  "files": [
    "rtl/scm_pkg.sv",
    "rtl/scm_sram_256x64.sv",
    "rtl/scm_sram_256x32.sv",
    "rtl/scm_sram_128x64.sv",
    "rtl/scm_clock_gate.sv",
    "rtl/scm_sync.sv",
    "rtl/scm_clamp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scm_tb",
    "files": ["tb/scm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/scm_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/scm_tx_on.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
