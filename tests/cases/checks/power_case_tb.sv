// Workload of the idle power cases: random data for 400 cycles, then 400 idle cycles
`timescale 1ns / 1ps

module power_case_tb;

  logic clk;
  logic valid;
  logic data;
  logic out;

  power_case dut (.clk(clk), .valid(valid), .data(data), .out(out));

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  initial begin
    valid = 1'b1;
    data = 1'b0;
    repeat (20) @(negedge clk);
    $display("FIGURE full_start_ns %0.1f", $realtime);
    repeat (400) begin
      @(negedge clk);
      data = $urandom % 2;
    end
    $display("FIGURE full_end_ns %0.1f", $realtime);
    valid = 1'b0;
    repeat (20) @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (400) @(negedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    repeat (5) @(negedge clk);
    $finish;
  end

endmodule
