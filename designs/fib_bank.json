{
  "top": "fib_bank",
  "files": [
    "rtl/fib_pkg.sv",
    "rtl/common/fib_sram_256x64.sv",
    "rtl/common/fib_sram_256x34.sv",
    "rtl/common/fib_clock_gate.sv",
    "rtl/bank/fib_bank_secded_encode.sv",
    "rtl/bank/fib_bank_secded_decode.sv",
    "rtl/bank/fib_bank_write_buffer.sv",
    "rtl/bank/fib_bank_hit_bits.sv",
    "rtl/bank/fib_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fib_bank_tb",
    "files": ["tb/bank/fib_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [""]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/bank/config.mk", "sdc": ["flow/constraints/fib_bank_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
