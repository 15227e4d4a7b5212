// Aging prescaler on the ungated clock: one age step request every AGE_PERIOD + 1 frames
module fib_age_prescaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_maint,
  input  logic        age_enable,
  input  logic [31:0] age_period,
  input  logic        age_taken,
  output logic        age_request
);

  logic [31:0] frames;
  logic        expiry;

  assign expiry = age_enable & slot_maint & (frames >= age_period);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 32'd0;
    end else if (!age_enable) begin
      frames <= 32'd0;
    end else if (slot_maint) begin
      if (expiry) begin
        frames <= 32'd0;
      end else begin
        frames <= frames + 32'd1;
      end
    end
  end

  // A step that is still waiting when the next one expires absorbs it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_request <= 1'b0;
    end else if (!age_enable) begin
      age_request <= 1'b0;
    end else if (expiry) begin
      age_request <= 1'b1;
    end else if (age_taken) begin
      age_request <= 1'b0;
    end
  end

endmodule
