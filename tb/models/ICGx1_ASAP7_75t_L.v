// behavioural model of the kit clock gate ICGx1_ASAP7_75t_L, for the project's own simulations:
// the same function as ICGx1_ASAP7_75t_R, whose model it takes
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
