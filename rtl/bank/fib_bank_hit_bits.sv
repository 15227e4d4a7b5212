// Hit bits of the bank's 1,024 MAC entries. An update is registered and written to
// the array one cycle later, so the wide write enables start from flops. A lookup
// reads the array one stage early and takes a pending update of its index in
// either cycle, which gives the bit as left by every earlier operation.
module fib_bank_hit_bits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       early_enable,
  input  logic [9:0] early_index,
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

  // early read, then the lookup's own cycle
  always_ff @(posedge clk) begin
    if (early_enable) begin
      early_bit <= (pending_valid && pending_index == early_index) ? pending_value : hit_bit[early_index];
    end
  end

  assign lookup_bit = (pending_valid && pending_index == lookup_index) ? pending_value : early_bit;

endmodule
