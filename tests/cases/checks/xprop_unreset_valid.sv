// the credit return of bank 2 of the stand-in slice has no reset
module xprop_unreset_valid;
  defparam fib_slice_check_tb.dut.UNRESET_BANK = 2;
endmodule
