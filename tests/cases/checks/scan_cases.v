// Scan shift cases: three chains as stitched (the last one inverting), and the same with one flop's scan enable tied low
module scan_case_good (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;
  wire q0, q1, q2, q3, q4;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
endmodule

module scan_case_enable_tied (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;
  wire q0, q1, q2, q3, q4;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(d), .SE(1'b0), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
endmodule
