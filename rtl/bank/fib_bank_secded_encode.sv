// SEC-DED encoder: 27 data bits to the 34-bit stored word {parity, check[5:0], data}
module fib_bank_secded_encode (
  input  logic [26:0] data,
  output logic [33:0] word
);

  // Code positions 1, 2, 4, 8, 16 and 32 hold the check bits, the data fills the rest.
  function automatic logic [5:0] data_position(input int data_bit);
    if (data_bit < 1) begin
      return 6'(data_bit + 3);
    end else if (data_bit < 4) begin
      return 6'(data_bit + 4);
    end else if (data_bit < 11) begin
      return 6'(data_bit + 5);
    end else if (data_bit < 26) begin
      return 6'(data_bit + 6);
    end
    return 6'(data_bit + 7);
  endfunction

  // data bits covered by one check bit
  function automatic logic [26:0] coverage(input int check_bit);
    logic [26:0] mask;
    for (int data_bit = 0; data_bit < 27; data_bit++) begin
      mask[data_bit] = ((data_position(data_bit) >> check_bit) & 6'd1) == 6'd1;
    end
    return mask;
  endfunction

  localparam logic [26:0] COVERAGE0 = coverage(0);
  localparam logic [26:0] COVERAGE1 = coverage(1);
  localparam logic [26:0] COVERAGE2 = coverage(2);
  localparam logic [26:0] COVERAGE3 = coverage(3);
  localparam logic [26:0] COVERAGE4 = coverage(4);
  localparam logic [26:0] COVERAGE5 = coverage(5);

  logic [5:0] check;

  assign check = {^(data & COVERAGE5), ^(data & COVERAGE4), ^(data & COVERAGE3), ^(data & COVERAGE2), ^(data & COVERAGE1), ^(data & COVERAGE0)};

  assign word = {^{check, data}, check, data};

endmodule
