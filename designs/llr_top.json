{
  "top": "llr_top",
  "files": [
    "build/eco/src/rtl/carrier/llr_carrier_pkg.sv",
    "build/eco/src/rtl/common/llr_clk_gate.sv",
    "build/eco/src/rtl/common/llr_sram_256x64.sv",
    "build/eco/src/rtl/common/llr_sram_256x256.sv",
    "build/eco/src/rtl/common/llr_sync.sv",
    "build/eco/src/rtl/carrier/llr_adder.sv",
    "build/eco/src/rtl/carrier/llr_carrier.sv",
    "build/eco/src/rtl/carrier/llr_correlator.sv",
    "build/eco/src/rtl/carrier/llr_csa_tree.sv",
    "build/eco/src/rtl/carrier/llr_lane.sv",
    "build/eco/src/rtl/carrier/llr_leading_zeros.sv",
    "build/eco/src/rtl/carrier/llr_moments.sv",
    "build/eco/src/rtl/carrier/llr_multiplier.sv",
    "build/eco/src/rtl/carrier/llr_read_seq.sv",
    "build/eco/src/rtl/carrier/llr_root_divider.sv",
    "build/eco/src/rtl/carrier/llr_solver.sv",
    "build/eco/src/rtl/carrier/llr_square_rows.sv",
    "build/eco/src/rtl/carrier/llr_sym_queue.sv",
    "build/eco/src/rtl/carrier/llr_write_side.sv",
    "build/eco/src/rtl/top/llr_bank_ctrl.sv",
    "build/eco/src/rtl/top/llr_combiner.sv",
    "build/eco/src/rtl/top/llr_drain.sv",
    "build/eco/src/rtl/top/llr_packer.sv",
    "build/eco/src/rtl/top/llr_parser.sv",
    "build/eco/src/rtl/top/llr_pipe.sv",
    "build/eco/src/rtl/top/llr_port_slice.sv",
    "build/eco/src/rtl/top/llr_queue.sv",
    "build/eco/src/rtl/top/llr_reset_pipe.sv",
    "build/eco/src/rtl/top/llr_skid.sv",
    "build/eco/src/rtl/top/llr_staging.sv",
    "build/eco/src/rtl/top/llr_top.sv"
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
      "build/eco/src/model/llr_model_pkg.sv",
      "build/eco/src/tb/llr_stimulus_pkg.sv",
      "build/eco/src/tb/llr_top_tb.sv"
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
  "model": "build/eco/src/model/llr_model_pkg.sv",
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
