// H3 hash of a 60-bit MAC key to a 10-bit entry index of one way
module fib_hash #(
  parameter int WAY = 0
) (
  input  logic [59:0] key,
  output logic [9:0]  index
);

  import fib_pkg::*;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      index[bit_index] = ^(key & hash_row(WAY, bit_index));
    end
  end

endmodule
