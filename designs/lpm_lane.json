{
  "top": "lpm_lane",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x34.sv",
    "rtl/lpm_masked_popcount.sv",
    "rtl/lpm_level_stage.sv",
    "rtl/lpm_dpt_stage.sv",
    "rtl/lpm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "rtl/lpm_reset_sync.sv",
      "rtl/lpm_bank_arbiter.sv",
      "rtl/lpm_return_buffer.sv",
      "rtl/lpm_leaf_bank.sv",
      "rtl/lpm_leaf_barrier.sv",
      "rtl/lpm_leaf.sv",
      "rtl/lpm_ingress.sv",
      "rtl/lpm_egress.sv",
      "rtl/lpm_axi_regs.sv",
      "rtl/lpm_update_engine.sv",
      "rtl/lpm_counters.sv",
      "rtl/sabzevar_lpm.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=updates +seed=1",
      "+test=updates +seed=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=registers",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lpm_lane.func.sdc"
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
