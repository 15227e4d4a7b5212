// Small stand-ins for the slice, its engine and a bank, with the port names that the check bench watches.
// A request from the engine crosses one top register each way and four bank registers, so the
// response reaches the engine's response register seven edges after the request register.

module standin_engine (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] req_mac_valid,
  output logic [7:0] req_trie_valid,
  input  logic [3:0] rsp_mac_valid,
  input  logic [7:0] rsp_trie_valid
);

  logic [3:0] frame;
  logic       b0_req_mac_valid;
  logic       b1_req_mac_valid;
  logic       b2_req_mac_valid;
  logic       b3_req_mac_valid;
  logic [1:0] b0_req_trie_valid;
  logic [1:0] b1_req_trie_valid;
  logic [1:0] b2_req_trie_valid;
  logic [1:0] b3_req_trie_valid;
  logic [1:0] b0_req_trie_write;
  logic [1:0] b1_req_trie_write;
  logic [1:0] b2_req_trie_write;
  logic [1:0] b3_req_trie_write;
  logic       b0_rsp_mac_valid;
  logic       b1_rsp_mac_valid;
  logic       b2_rsp_mac_valid;
  logic       b3_rsp_mac_valid;
  logic [1:0] b0_rsp_trie_valid;
  logic [1:0] b1_rsp_trie_valid;
  logic [1:0] b2_rsp_trie_valid;
  logic [1:0] b3_rsp_trie_valid;
  logic       lres_valid;
  logic       csr_ack;

  // request registers: a MAC read every third cycle, a trie read every eighth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 4'd0;
      req_mac_valid <= 4'h0;
      req_trie_valid <= 8'h00;
    end else begin
      frame <= frame + 4'd1;
      req_mac_valid <= {4{frame % 3 == 0}};
      req_trie_valid <= {8{frame[2:0] == 3'd5}};
    end
  end

  assign {b3_req_mac_valid, b2_req_mac_valid, b1_req_mac_valid, b0_req_mac_valid} = req_mac_valid;
  assign {b3_req_trie_valid, b2_req_trie_valid, b1_req_trie_valid, b0_req_trie_valid} = req_trie_valid;
  assign {b3_req_trie_write, b2_req_trie_write, b1_req_trie_write, b0_req_trie_write} = 8'h00;
  assign {b3_rsp_mac_valid, b2_rsp_mac_valid, b1_rsp_mac_valid, b0_rsp_mac_valid} = rsp_mac_valid;
  assign {b3_rsp_trie_valid, b2_rsp_trie_valid, b1_rsp_trie_valid, b0_rsp_trie_valid} = rsp_trie_valid;
  assign lres_valid = 1'b0;
  assign csr_ack = 1'b0;

endmodule

module standin_bank #(
  parameter int EXTRA_STAGE = 0,
  parameter int UNRESET_RETIRED = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_mac_valid,
  input  logic [1:0] req_trie_valid,
  output logic       rsp_mac_valid,
  output logic [1:0] rsp_trie_valid,
  output logic       rsp_write_retired
);

  logic [2:0] stage [5];

  // S2 to S4, and one more when the bank is a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        stage[index] <= 3'b000;
      end
    end else begin
      stage[0] <= {req_trie_valid, req_mac_valid};
      for (int index = 1; index < 5; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {rsp_trie_valid, rsp_mac_valid} <= 3'b000;
    end else begin
      {rsp_trie_valid, rsp_mac_valid} <= stage[EXTRA_STAGE ? 3 : 2];
    end
  end

  // The credit return toggles on its own state; without a reset it never leaves X.
  always_ff @(posedge clk) begin
    if (!rst_n && UNRESET_RETIRED == 0) begin
      rsp_write_retired <= 1'b0;
    end else begin
      rsp_write_retired <= rsp_write_retired ^ rsp_mac_valid;
    end
  end

endmodule

// The slice with the ports of fib_slice; a case picks the late or unreset bank by defparam.
module fib_slice #(
  parameter int LATE_BANK = 4,
  parameter int UNRESET_BANK = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         res_valid,
  output logic [191:0] res_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  logic [3:0] engine_req_mac;
  logic [7:0] engine_req_trie;
  logic [3:0] engine_rsp_mac;
  logic [7:0] engine_rsp_trie;
  logic [3:0] bank_req_mac;
  logic [7:0] bank_req_trie;
  logic [3:0] bank_rsp_mac;
  logic [7:0] bank_rsp_trie;
  logic [3:0] retired;
  logic [7:0] result_delay;

  standin_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_mac_valid (engine_req_mac),
    .req_trie_valid(engine_req_trie),
    .rsp_mac_valid (engine_rsp_mac),
    .rsp_trie_valid(engine_rsp_trie)
  );

  // crossbar stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_mac <= 4'h0;
      bank_req_trie <= 8'h00;
      engine_rsp_mac <= 4'h0;
      engine_rsp_trie <= 8'h00;
    end else begin
      bank_req_mac <= engine_req_mac;
      bank_req_trie <= engine_req_trie;
      engine_rsp_mac <= bank_rsp_mac;
      engine_rsp_trie <= bank_rsp_trie;
    end
  end

  standin_bank #(.EXTRA_STAGE(LATE_BANK == 0), .UNRESET_RETIRED(UNRESET_BANK == 0)) u_bank0 (
    .clk(clk), .rst_n(rst_n), .req_mac_valid(bank_req_mac[0]), .req_trie_valid(bank_req_trie[1:0]),
    .rsp_mac_valid(bank_rsp_mac[0]), .rsp_trie_valid(bank_rsp_trie[1:0]), .rsp_write_retired(retired[0]));
  standin_bank #(.EXTRA_STAGE(LATE_BANK == 1), .UNRESET_RETIRED(UNRESET_BANK == 1)) u_bank1 (
    .clk(clk), .rst_n(rst_n), .req_mac_valid(bank_req_mac[1]), .req_trie_valid(bank_req_trie[3:2]),
    .rsp_mac_valid(bank_rsp_mac[1]), .rsp_trie_valid(bank_rsp_trie[3:2]), .rsp_write_retired(retired[1]));
  standin_bank #(.EXTRA_STAGE(LATE_BANK == 2), .UNRESET_RETIRED(UNRESET_BANK == 2)) u_bank2 (
    .clk(clk), .rst_n(rst_n), .req_mac_valid(bank_req_mac[2]), .req_trie_valid(bank_req_trie[5:4]),
    .rsp_mac_valid(bank_rsp_mac[2]), .rsp_trie_valid(bank_rsp_trie[5:4]), .rsp_write_retired(retired[2]));
  standin_bank #(.EXTRA_STAGE(LATE_BANK == 3), .UNRESET_RETIRED(UNRESET_BANK == 3)) u_bank3 (
    .clk(clk), .rst_n(rst_n), .req_mac_valid(bank_req_mac[3]), .req_trie_valid(bank_req_trie[7:6]),
    .rsp_mac_valid(bank_rsp_mac[3]), .rsp_trie_valid(bank_rsp_trie[7:6]), .rsp_write_retired(retired[3]));

  // results a few cycles after each header, acknowledge at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_delay <= 8'h00;
    end else begin
      result_delay <= {result_delay[6:0], hdr_valid};
    end
  end

  assign res_valid = result_delay[7];
  assign res_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

endmodule
