// SEC-DED decoder: corrects a single-bit error in the 34-bit stored word and flags a double-bit error
module fib_bank_secded_decode (
  input  logic [33:0] word,
  output logic [26:0] data,
  output logic        corrected,
  output logic        uncorrectable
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

  logic [26:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic        parity_error;

  assign stored_data = word[26:0];
  assign stored_check = word[32:27];
  assign parity_error = ^word;

  assign syndrome = stored_check ^ {^(stored_data & COVERAGE5), ^(stored_data & COVERAGE4), ^(stored_data & COVERAGE3),
                                     ^(stored_data & COVERAGE2), ^(stored_data & COVERAGE1), ^(stored_data & COVERAGE0)};

  // flip the data bit that the syndrome names
  always_comb begin
    for (int data_bit = 0; data_bit < 27; data_bit++) begin
      data[data_bit] = stored_data[data_bit] ^ (parity_error && syndrome == data_position(data_bit));
    end
  end

  // A syndrome of 0 with a parity error is an error in the parity bit itself.
  // A syndrome past 33 can only come from three or more errors.
  assign corrected = parity_error && syndrome <= 6'd33;
  assign uncorrectable = (!parity_error && syndrome != 6'd0) || (parity_error && syndrome > 6'd33);

endmodule
