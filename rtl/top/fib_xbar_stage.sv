// Crossbar register stage of one bank: one request stage and one response stage. The valid
// registers are the first stage that receives a request and stay on the ungated clock; the
// payload registers sit behind the stage's root clock gate, open while a valid comes in.
module fib_xbar_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the engine
  input  logic        in_req_mac_valid,
  input  logic [2:0]  in_req_mac_op,
  input  logic [9:0]  in_req_mac_index,
  input  logic [63:0] in_req_mac_key,
  input  logic [33:0] in_req_mac_data,
  input  logic [1:0]  in_req_trie_valid,
  input  logic [1:0]  in_req_trie_write,
  input  logic [7:0]  in_req_trie_addr0,
  input  logic [7:0]  in_req_trie_addr1,
  input  logic [63:0] in_req_trie_wdata,

  // request to the bank
  output logic        out_req_mac_valid,
  output logic [2:0]  out_req_mac_op,
  output logic [9:0]  out_req_mac_index,
  output logic [63:0] out_req_mac_key,
  output logic [33:0] out_req_mac_data,
  output logic [1:0]  out_req_trie_valid,
  output logic [1:0]  out_req_trie_write,
  output logic [7:0]  out_req_trie_addr0,
  output logic [7:0]  out_req_trie_addr1,
  output logic [63:0] out_req_trie_wdata,

  // response from the bank
  input  logic        in_rsp_mac_valid,
  input  logic        in_rsp_mac_hit,
  input  logic [1:0]  in_rsp_mac_ecc,
  input  logic [26:0] in_rsp_mac_data,
  input  logic [63:0] in_rsp_mac_key,
  input  logic        in_rsp_mac_hitbit,
  input  logic        in_rsp_mac_aged,
  input  logic        in_rsp_write_retired,
  input  logic [1:0]  in_rsp_trie_valid,
  input  logic [63:0] in_rsp_trie_node0,
  input  logic [63:0] in_rsp_trie_node1,

  // response to the engine
  output logic        out_rsp_mac_valid,
  output logic        out_rsp_mac_hit,
  output logic [1:0]  out_rsp_mac_ecc,
  output logic [26:0] out_rsp_mac_data,
  output logic [63:0] out_rsp_mac_key,
  output logic        out_rsp_mac_hitbit,
  output logic        out_rsp_mac_aged,
  output logic        out_rsp_write_retired,
  output logic [1:0]  out_rsp_trie_valid,
  output logic [63:0] out_rsp_trie_node0,
  output logic [63:0] out_rsp_trie_node1
);

  logic trie_write_any;
  logic clock_enable;
  logic gclk;

  // region clock gate: a payload register loads only with its valid
  assign clock_enable = in_req_mac_valid || (|in_req_trie_valid) || in_rsp_mac_valid || (|in_rsp_trie_valid);

  fib_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // request valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_req_mac_valid <= 1'b0;
      out_req_trie_valid <= 2'b00;
    end else begin
      out_req_mac_valid <= in_req_mac_valid;
      out_req_trie_valid <= in_req_trie_valid;
    end
  end

  // request payload, loaded only with its valid
  always_ff @(posedge gclk) begin
    if (in_req_mac_valid) begin
      out_req_mac_op <= in_req_mac_op;
      out_req_mac_index <= in_req_mac_index;
      out_req_mac_key <= in_req_mac_key;
      out_req_mac_data <= in_req_mac_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_req_trie_valid[0]) begin
      out_req_trie_write[0] <= in_req_trie_write[0];
      out_req_trie_addr0 <= in_req_trie_addr0;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_req_trie_valid[1]) begin
      out_req_trie_write[1] <= in_req_trie_write[1];
      out_req_trie_addr1 <= in_req_trie_addr1;
    end
  end

  assign trie_write_any = |(in_req_trie_valid & in_req_trie_write);

  always_ff @(posedge gclk) begin
    if (trie_write_any) begin
      out_req_trie_wdata <= in_req_trie_wdata;
    end
  end

  // response valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rsp_mac_valid <= 1'b0;
      out_rsp_write_retired <= 1'b0;
      out_rsp_trie_valid <= 2'b00;
    end else begin
      out_rsp_mac_valid <= in_rsp_mac_valid;
      out_rsp_write_retired <= in_rsp_write_retired;
      out_rsp_trie_valid <= in_rsp_trie_valid;
    end
  end

  // response payload, loaded only with its valid
  always_ff @(posedge gclk) begin
    if (in_rsp_mac_valid) begin
      out_rsp_mac_hit <= in_rsp_mac_hit;
      out_rsp_mac_ecc <= in_rsp_mac_ecc;
      out_rsp_mac_data <= in_rsp_mac_data;
      out_rsp_mac_key <= in_rsp_mac_key;
      out_rsp_mac_hitbit <= in_rsp_mac_hitbit;
      out_rsp_mac_aged <= in_rsp_mac_aged;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_rsp_trie_valid[0]) begin
      out_rsp_trie_node0 <= in_rsp_trie_node0;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_rsp_trie_valid[1]) begin
      out_rsp_trie_node1 <= in_rsp_trie_node1;
    end
  end

endmodule
