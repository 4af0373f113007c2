{
  "top": "cme",
  "files": [
    "rtl/cme_pkg.sv",
    "rtl/cme_clock_gate.sv",
    "rtl/cme_reset_sync.sv",
    "rtl/cme_sram_64x256.sv",
    "rtl/cme_sram_256x64.sv",
    "rtl/cme_clocks.sv",
    "rtl/cme_job.sv",
    "rtl/cme_regs.sv",
    "rtl/cme_reader.sv",
    "rtl/cme_gate.sv",
    "rtl/cme_prefetch_pair.sv",
    "rtl/cme_unpacker.sv",
    "rtl/cme_scorer.sv",
    "rtl/cme_token_queue.sv",
    "rtl/cme_merge_node.sv",
    "rtl/cme_merge_tree.sv",
    "rtl/cme_filter.sv",
    "rtl/cme_packer.sv",
    "rtl/cme.sv"
  ],
  "inc": [],
  "defines": {
    "CME_RUNS": "8"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cme_tb",
    "files": [
      "tb/cme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": {
      "CME_RUNS": "8"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=mixes",
      "+test=cases",
      "+test=score",
      "+test=returns",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tree_records_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
