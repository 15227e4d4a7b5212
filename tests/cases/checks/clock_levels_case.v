// Clock levels cases: one engine port, its crossbar stages and one bank, clocked straight from clk
// or with the bank's clock four buffers late
module case_engine (clk, b0_req_mac_valid, b0_rsp_mac_valid);
  input clk;
  output b0_req_mac_valid;
  input b0_rsp_mac_valid;
  wire request_n;

  DFFHQNx1_ASAP7_75t_R request_reg (.CLK(clk), .D(request_n), .QN(request_n));
  INVx1_ASAP7_75t_R request_out (.A(request_n), .Y(b0_req_mac_valid));
  DFFHQNx1_ASAP7_75t_R response_reg (.CLK(clk), .D(b0_rsp_mac_valid), .QN());
endmodule

module case_bank (clk, req_mac_valid, rsp_mac_valid);
  input clk;
  input req_mac_valid;
  output rsp_mac_valid;
  wire stage_n;

  DFFHQNx1_ASAP7_75t_R input_reg (.CLK(clk), .D(req_mac_valid), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clk), .D(stage_n), .QN(rsp_mac_valid));
endmodule

module clock_case_good (clk);
  input clk;
  wire engine_request, bank_request, bank_response, engine_response;

  case_engine u_engine (.clk(clk), .b0_req_mac_valid(engine_request), .b0_rsp_mac_valid(engine_response));
  DFFHQNx1_ASAP7_75t_R xbar_request (.CLK(clk), .D(engine_request), .QN(bank_request));
  case_bank u_bank0 (.clk(clk), .req_mac_valid(bank_request), .rsp_mac_valid(bank_response));
  DFFHQNx1_ASAP7_75t_R xbar_response (.CLK(clk), .D(bank_response), .QN(engine_response));
endmodule

module clock_case_late_bank (clk);
  input clk;
  wire engine_request, bank_request, bank_response, engine_response;
  wire [3:0] late_clk;

  case_engine u_engine (.clk(clk), .b0_req_mac_valid(engine_request), .b0_rsp_mac_valid(engine_response));
  DFFHQNx1_ASAP7_75t_R xbar_request (.CLK(clk), .D(engine_request), .QN(bank_request));
  BUFx2_ASAP7_75t_R late0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R late1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R late2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R late3 (.A(late_clk[2]), .Y(late_clk[3]));
  case_bank u_bank0 (.clk(late_clk[3]), .req_mac_valid(bank_request), .rsp_mac_valid(bank_response));
  DFFHQNx1_ASAP7_75t_R xbar_response (.CLK(clk), .D(bank_response), .QN(engine_response));
endmodule
