// Scan shift bench: a random pattern through every chain of scan_shift_dut, checked at each chain's end
`timescale 1ns / 1ps

module fib_scan_shift_tb;

  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD = 5.0;

  int chains;
  int cycles;
  string chain_file;
  logic [31:0] chain_table [2 * MAX_CHAINS];
  int length [MAX_CHAINS];
  logic inverted [MAX_CHAINS];

  logic clk;
  logic scan_en;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;
  logic pattern [MAX_CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [MAX_CHAINS];
  int edges;
  int compared [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int first_mismatch [MAX_CHAINS];

  scan_shift_dut dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // drive the next bit and check the chain ends, mid-cycle
  always @(negedge clk) begin
    if (edges < cycles) begin
      for (int chain = 0; chain < chains; chain++) begin
        if (edges >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
  end

  initial begin
    int failed;
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("chain_file=%s", chain_file)) begin
      $display("CHECK scan FAIL: +chains, +cycles and +chain_file are needed");
      $finish;
    end
    $readmemh(chain_file, chain_table, 0, 2 * chains - 1);
    for (int chain = 0; chain < chains; chain++) begin
      length[chain] = chain_table[2 * chain];
      inverted[chain] = chain_table[2 * chain + 1][0];
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      pattern[chain][0] = 1'b0;
    end
    scan_en = 1'b1;
    scan_in = '0;

    wait (edges == cycles);
    @(negedge clk);
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d first %0d", chain,
               length[chain], inverted[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (compared[chain] < 64 || mismatches[chain] != 0) begin
        failed = 1;
      end
    end
    $display("CHECK scan %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
