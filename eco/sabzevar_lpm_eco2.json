{
  "top": "sabzevar_lpm",
  "files": [
    "build/eco2/rtl/lpm_pkg.sv",
    "build/eco2/rtl/lpm_clock_gate.sv",
    "build/eco2/rtl/lpm_reset_sync.sv",
    "build/eco2/rtl/lpm_sram_256x128.sv",
    "build/eco2/rtl/lpm_sram_256x34.sv",
    "build/eco2/rtl/lpm_masked_popcount.sv",
    "build/eco2/rtl/lpm_level_stage.sv",
    "build/eco2/rtl/lpm_dpt_stage.sv",
    "build/eco2/rtl/lpm_lane.sv",
    "build/eco2/rtl/lpm_bank_arbiter.sv",
    "build/eco2/rtl/lpm_return_buffer.sv",
    "build/eco2/rtl/lpm_leaf_bank.sv",
    "build/eco2/rtl/lpm_leaf_barrier.sv",
    "build/eco2/rtl/lpm_leaf.sv",
    "build/eco2/rtl/lpm_ingress.sv",
    "build/eco2/rtl/lpm_egress.sv",
    "build/eco2/rtl/lpm_axi_regs.sv",
    "build/eco2/rtl/lpm_update_engine.sv",
    "build/eco2/rtl/lpm_counters.sv",
    "build/eco2/rtl/sabzevar_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "build/eco2/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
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
  "model": "build/eco2/model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "lpm_lane",
    "lpm_leaf"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sabzevar_lpm.func.sdc"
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
