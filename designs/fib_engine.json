{
  "top": "fib_engine",
  "files": [
    "rtl/fib_pkg.sv",
    "rtl/common/fib_rf_32x46.sv",
    "rtl/common/fib_clock_gate.sv",
    "rtl/engine/fib_hash.sv",
    "rtl/engine/fib_age_prescaler.sv",
    "rtl/engine/fib_learn_queue.sv",
    "rtl/engine/fib_engine_regs_counter.sv",
    "rtl/engine/fib_engine_regs.sv",
    "rtl/engine/fib_engine_maint_credits.sv",
    "rtl/engine/fib_engine_maint_seq.sv",
    "rtl/engine/fib_engine_maint.sv",
    "rtl/engine/fib_engine_addr.sv",
    "rtl/engine/fib_trie_decode.sv",
    "rtl/engine/fib_engine_lane.sv",
    "rtl/engine/fib_engine_mac.sv",
    "rtl/engine/fib_engine_sched.sv",
    "rtl/engine/fib_engine_result.sv",
    "rtl/engine/fib_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fib_engine_tb",
    "files": [
      "tb/engine/fib_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      ""
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/constraints/fib_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
