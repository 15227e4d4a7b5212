{
  "top": "fib_slice",
  "files": [
    "rtl/fib_pkg.sv",
    "rtl/common/fib_clock_gate.sv",
    "rtl/common/fib_reset_sync.sv",
    "rtl/common/fib_rf_32x46.sv",
    "rtl/common/fib_sram_2048x39.sv",
    "rtl/common/fib_sram_256x34.sv",
    "rtl/common/fib_sram_256x64.sv",
    "rtl/common/fib_sync.sv",
    "rtl/bank/fib_bank_hit_bits.sv",
    "rtl/bank/fib_bank_secded_decode.sv",
    "rtl/bank/fib_bank_secded_encode.sv",
    "rtl/bank/fib_bank_write_buffer.sv",
    "rtl/bank/fib_bank.sv",
    "rtl/engine/fib_age_prescaler.sv",
    "rtl/engine/fib_engine_addr.sv",
    "rtl/engine/fib_engine_lane.sv",
    "rtl/engine/fib_engine_mac.sv",
    "rtl/engine/fib_engine_maint.sv",
    "rtl/engine/fib_engine_maint_credits.sv",
    "rtl/engine/fib_engine_maint_seq.sv",
    "rtl/engine/fib_engine_regs.sv",
    "rtl/engine/fib_engine_regs_counter.sv",
    "rtl/engine/fib_engine_result.sv",
    "rtl/engine/fib_engine_sched.sv",
    "rtl/engine/fib_hash.sv",
    "rtl/engine/fib_learn_queue.sv",
    "rtl/engine/fib_trie_decode.sv",
    "rtl/engine/fib_engine.sv",
    "rtl/top/fib_ingress.sv",
    "rtl/top/fib_reg_core.sv",
    "rtl/top/fib_reg_front.sv",
    "rtl/top/fib_reset_dist.sv",
    "rtl/top/fib_result.sv",
    "rtl/top/fib_tag_fifo.sv",
    "rtl/top/fib_xbar_stage.sv",
    "rtl/top/fib_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fib_slice_tb",
    "files": [
      "tb/fib_tb_pkg.sv",
      "tb/fib_tb_model_pkg.sv",
      "tb/fib_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=learning",
      "+test=aging",
      "+test=aging +age_period=1",
      "+test=tables",
      "+test=ecc",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=phases",
      "+test=random +seed=1",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fib_bank",
    "fib_engine",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/constraints/fib_slice_func.sdc"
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
