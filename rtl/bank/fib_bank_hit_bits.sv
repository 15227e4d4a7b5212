// Hit bits of the bank's 1,024 MAC entries. An update is registered and written to
// the array one cycle later, so the wide write enables start from flops. A lookup
// enters with its request, reads the array in the next cycle through registered
// one-hot row and column selects, and takes a pending update of its index in
// either cycle, which gives the bit as left by every earlier operation two cycles
// after the request.
module fib_bank_hit_bits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request_valid,
  input  logic [9:0] request_index,
  input  logic [9:0] lookup_index,
  output logic       lookup_bit,
  input  logic       update_enable,
  input  logic [9:0] update_index,
  input  logic       update_value,
  output logic       update_pending
);

  logic [1023:0] hit_bit;
  logic          pending_valid;
  logic [9:0]    pending_index;
  logic          pending_value;
  logic          read_valid;
  logic [9:0]    read_index;
  logic [31:0]   read_row;
  logic [31:0]   read_column;
  logic          stored_bit;
  logic          early_bit;

  // registered update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= update_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (update_enable) begin
      pending_index <= update_index;
      pending_value <= update_value;
    end
  end

  assign update_pending = pending_valid;

  // array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_bit <= '0;
    end else if (pending_valid) begin
      hit_bit[pending_index] <= pending_value;
    end
  end

  // read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_index <= request_index;
      read_row <= 32'd1 << request_index[9:5];
      read_column <= 32'd1 << request_index[4:0];
    end
  end

  logic [31:0] row_bits;

  always_comb begin
    row_bits = '0;
    for (int row = 0; row < 32; row++) begin
      row_bits = row_bits | ({32{read_row[row]}} & hit_bit[32 * row +: 32]);
    end
  end

  assign stored_bit = (row_bits & read_column) != 32'd0;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      early_bit <= (pending_valid && pending_index == read_index) ? pending_value : stored_bit;
    end
  end

  assign lookup_bit = (pending_valid && pending_index == lookup_index) ? pending_value : early_bit;

endmodule
