// fib_slice stand-in whose bank 2 credit return has no reset
module fib_slice (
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

  standin_slice #(.UNRESET_BANK(2)) u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack)
  );

  assign res_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
