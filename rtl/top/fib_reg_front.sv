// Register port front end on reg_clk: four-phase handshake with software and with the register core.
// An accepted request is held in the address and data registers and raised as a request level
// to the core. When the core's synchronized acknowledge rises, the core's read data, which is
// stable while that acknowledge is high, is registered and reg_ack is raised. A new request is
// accepted only while the core's synchronized busy and acknowledge are both low, so a transfer
// cut by reg_rst_n never completes into the next one.
module fib_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // to and from the register core
  output logic        front_req,
  output logic        front_write,
  output logic [15:0] front_addr,
  output logic [31:0] front_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  logic rst_n;
  logic ack_sync;
  logic busy_sync;
  logic accept;
  logic complete;

  fib_reset_sync u_reset_sync (
    .clk   (reg_clk),
    .arst_n(reg_rst_n),
    .rst_n (rst_n)
  );

  fib_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(reg_clk),
    .d  ({core_busy, core_ack}),
    .q  ({busy_sync, ack_sync})
  );

  assign accept = reg_req && !reg_ack && !front_req && !busy_sync && !ack_sync;
  assign complete = front_req && ack_sync;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      front_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        front_req <= 1'b1;
      end else if (complete) begin
        front_req <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request held for the core
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      front_write <= reg_write;
      front_addr <= reg_addr;
      front_wdata <= reg_wdata;
    end
  end

  // read data, taken while the core holds it stable
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'h0;
    end else if (complete) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
