{
  "top": "llr_carrier",
  "files": [
    "rtl/carrier/llr_carrier_pkg.sv",
    "rtl/common/llr_clk_gate.sv",
    "rtl/common/llr_sram_256x64.sv",
    "rtl/carrier/llr_adder.sv",
    "rtl/carrier/llr_carrier.sv",
    "rtl/carrier/llr_correlator.sv",
    "rtl/carrier/llr_csa_tree.sv",
    "rtl/carrier/llr_lane.sv",
    "rtl/carrier/llr_leading_zeros.sv",
    "rtl/carrier/llr_moments.sv",
    "rtl/carrier/llr_multiplier.sv",
    "rtl/carrier/llr_read_seq.sv",
    "rtl/carrier/llr_root_divider.sv",
    "rtl/carrier/llr_solver.sv",
    "rtl/carrier/llr_square_rows.sv",
    "rtl/carrier/llr_sym_queue.sv",
    "rtl/carrier/llr_write_side.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llr_carrier_tb",
    "files": [
      "model/llr_model_pkg.sv",
      "tb/llr_stimulus_pkg.sv",
      "tb/llr_carrier_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=dr01",
      "+test=credit +stages=0",
      "+test=credit +stages=3 +seed=2",
      "+test=grant_delay",
      "+test=errors",
      "+test=codes",
      "+test=reset",
      "+test=reset +stages=3 +seed=2",
      "+test=random +seed=1",
      "+test=random +stages=3 +seed=2",
      "+test=random +stages=1 +seed=3"
    ],
    "seconds": 8
  },
  "spec": "doc/specification.rst",
  "model": "model/llr_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_carrier/config.mk",
    "sdc": [
      "constraints/llr_carrier/flow.sdc"
    ]
  },
  "goal": {
    "figure": "window_time",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
