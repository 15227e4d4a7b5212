// 32-bit saturating event counter of the engine register block
module fib_engine_regs_counter #(
  parameter int INC_W = 1
) (
  input  logic             gclk,
  input  logic             rst_n,
  input  logic [INC_W-1:0] increment,
  output logic [31:0]      value
);

  logic [8:0]  low_sum;
  logic [23:0] high_next;
  logic        overflow;

  // carry select at bit 8 keeps the carry chain short
  assign low_sum = {1'b0, value[7:0]} + 9'(increment);
  assign high_next = low_sum[8] ? value[31:8] + 24'd1 : value[31:8];

  // An increment below 8 can only overflow from the top eight values.
  assign overflow = (&value[31:3]) & ((4'(value[2:0]) + 4'(increment)) > 4'd7);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (overflow) begin
      value <= 32'hFFFF_FFFF;
    end else begin
      value <= {high_next, low_sum[7:0]};
    end
  end

endmodule
