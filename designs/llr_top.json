{
  "top": "llr_top",
  "files": [
    "rtl/carrier/llr_carrier_pkg.sv",
    "rtl/common/llr_clk_gate.sv",
    "rtl/common/llr_sram_256x64.sv",
    "rtl/common/llr_sram_256x256.sv",
    "rtl/common/llr_sync.sv",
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
    "rtl/carrier/llr_write_side.sv",
    "rtl/top/llr_bank_ctrl.sv",
    "rtl/top/llr_combiner.sv",
    "rtl/top/llr_drain.sv",
    "rtl/top/llr_packer.sv",
    "rtl/top/llr_parser.sv",
    "rtl/top/llr_pipe.sv",
    "rtl/top/llr_port_slice.sv",
    "rtl/top/llr_queue.sv",
    "rtl/top/llr_reset_pipe.sv",
    "rtl/top/llr_skid.sv",
    "rtl/top/llr_staging.sv",
    "rtl/top/llr_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "llr_top_tb",
    "files": [
      "model/llr_model_pkg.sv",
      "tb/llr_stimulus_pkg.sv",
      "tb/llr_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=dr02",
      "+test=stall",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=race",
      "+test=tags",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode",
      "+test=protocol"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/llr_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "llr_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_top/config.mk",
    "sdc": [
      "constraints/llr_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
