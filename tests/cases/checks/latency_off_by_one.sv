// bank 3 of the stand-in slice answers one cycle late
module latency_off_by_one;
  defparam fib_slice_check_tb.dut.LATE_BANK = 3;
endmodule
