// Scan shift cases: three chains as stitched (the last one inverting), and the same with one flop's scan enable tied low;
// one chain through a clock gate and buffers, and the same with the gate's test enable tied low;
// the three chains with one link cut, two links of one chain swapped, and two chains crossed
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

module scan_case_clock_tree (clk, scan_en, scan_in, scan_out, enable, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input enable;
  input d;
  wire c0, c1, c2, c3, gated, g0, g1, g2, g3;
  wire q0, q1, q2;

  // f1's clock comes through a gate and eight buffers, f0's and f2's straight from the port
  BUFx4_ASAP7_75t_R cb0 (.A(clk), .Y(c0));
  BUFx4_ASAP7_75t_R cb1 (.A(c0), .Y(c1));
  BUFx4_ASAP7_75t_R cb2 (.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_R cb3 (.A(c2), .Y(c3));
  ICGx1_ASAP7_75t_R gate (.CLK(c3), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx4_ASAP7_75t_R gb0 (.A(gated), .Y(g0));
  BUFx4_ASAP7_75t_R gb1 (.A(g0), .Y(g1));
  BUFx4_ASAP7_75t_R gb2 (.A(g1), .Y(g2));
  BUFx4_ASAP7_75t_R gb3 (.A(g2), .Y(g3));

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(g3), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  INVx1_ASAP7_75t_R i0 (.A(q2), .Y(scan_out[0]));
endmodule

module scan_case_gate_closed (clk, scan_en, scan_in, scan_out, enable, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input enable;
  input d;
  wire c0, c1, c2, c3, gated, g0, g1, g2, g3;
  wire q0, q1, q2;

  // the gate's test enable tied low, so f1 gets no clock while shifting
  BUFx4_ASAP7_75t_R cb0 (.A(clk), .Y(c0));
  BUFx4_ASAP7_75t_R cb1 (.A(c0), .Y(c1));
  BUFx4_ASAP7_75t_R cb2 (.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_R cb3 (.A(c2), .Y(c3));
  ICGx1_ASAP7_75t_R gate (.CLK(c3), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx4_ASAP7_75t_R gb0 (.A(gated), .Y(g0));
  BUFx4_ASAP7_75t_R gb1 (.A(g0), .Y(g1));
  BUFx4_ASAP7_75t_R gb2 (.A(g1), .Y(g2));
  BUFx4_ASAP7_75t_R gb3 (.A(g2), .Y(g3));

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(g3), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  INVx1_ASAP7_75t_R i0 (.A(q2), .Y(scan_out[0]));
endmodule

module scan_case_link_cut (clk, scan_en, scan_in, scan_out, d);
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
  SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(1'b0), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
endmodule

module scan_case_links_swapped (clk, scan_en, scan_in, scan_out, d);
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
  SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q3), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q2), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
endmodule

module scan_case_chains_crossed (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;
  wire q0, q1, q2, q3, q4;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[2]), .QN(q1));
  BUFx2_ASAP7_75t_R b0 (.A(q1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_SL f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_R i0 (.A(q4), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(d), .SE(scan_en), .SI(q0), .QN(scan_out[2]));
endmodule
