{
  "top": "scm_tx",
  "files": [
    "rtl/scm_pkg.sv",
    "rtl/scm_clock_gate.sv",
    "rtl/scm_sram_256x32.sv",
    "rtl/scm_sram_128x64.sv",
    "rtl/scm_complex_mac.sv",
    "rtl/scm_interpolator.sv",
    "rtl/scm_root_array.sv",
    "rtl/scm_side.sv",
    "rtl/scm_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "tx_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "scm_tb",
    "files": [
      "rtl/scm_sram_256x64.sv",
      "rtl/scm_sync.sv",
      "rtl/scm_clamp.sv",
      "rtl/scm_reset_sync.sv",
      "rtl/scm_step_decode.sv",
      "rtl/scm_tag_line.sv",
      "rtl/scm_schedule.sv",
      "rtl/scm_interp.sv",
      "rtl/scm_regs.sv",
      "rtl/scm_power_ctrl.sv",
      "rtl/scm_gain_port.sv",
      "rtl/scm_gain_banks.sv",
      "rtl/scm_tx_clamps.sv",
      "rtl/scm_corner_turn.sv",
      "rtl/scm_packer.sv",
      "rtl/scm_ring_node.sv",
      "rtl/scm_ring_bridge.sv",
      "rtl/scm.sv",
      "tb/scm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tx_off",
      "+test=identity",
      "+test=conflicts",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=power",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=backpressure +seed=2",
      "+test=ring +seed=2"
    ],
    "instance": "dut.u_tx"
  },
  "spec": "doc/plan.rst",
  "model": "model/scm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scm_tx_tx_on.sdc"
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
