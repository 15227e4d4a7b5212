// fib_hash with key bit 0 left out of every index bit
module fib_hash #(
  parameter int WAY = 0
) (
  input  logic [59:0] key,
  output logic [9:0]  index
);

  import fib_pkg::*;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      index[bit_index] = ^(key & hash_row(WAY, bit_index) & ~60'd1);
    end
  end

endmodule
