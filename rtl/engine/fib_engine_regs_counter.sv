// 32-bit saturating event counter of the engine register block
module fib_engine_regs_counter #(
  parameter int INC_W = 1
) (
  input  logic             gclk,
  input  logic             rst_n,
  input  logic [INC_W-1:0] increment,
  output logic [31:0]      value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + 33'(increment);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (sum[32]) begin
      value <= 32'hFFFF_FFFF;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
