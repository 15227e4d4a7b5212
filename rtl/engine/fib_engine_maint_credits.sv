// Write credits of the four banks' write buffers, with the peak use of each
module fib_engine_maint_credits (
  input  logic        gclk,
  input  logic        rst_n,
  input  logic [3:0]  take,
  input  logic [3:0]  write_retired,
  input  logic [3:0]  age_return,
  output logic [3:0]  credit_ok,
  output logic [19:0] peak,
  output logic        busy
);

  import fib_pkg::*;

  localparam logic [4:0] DEPTH = 5'(WB_DEPTH);

  logic [3:0][4:0] used;
  logic [3:0][4:0] used_peak;
  logic [3:0]      outstanding;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [4:0] returned;
    logic [4:0] used_next;

    assign returned = 5'(write_retired[b]) + 5'(age_return[b]);
    assign used_next = used[b] + 5'(take[b]) - returned;

    // credit_ok is registered because it gates the issue of every write
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        used[b] <= 5'd0;
        used_peak[b] <= 5'd0;
        credit_ok[b] <= 1'b1;
      end else begin
        used[b] <= used_next;
        credit_ok[b] <= (used_next != DEPTH);
        if (used[b] > used_peak[b]) begin
          used_peak[b] <= used[b];
        end
      end
    end

    assign outstanding[b] = (used[b] != 5'd0);
    assign peak[5*b +: 5] = used_peak[b];
  end

  assign busy = |outstanding;

endmodule
