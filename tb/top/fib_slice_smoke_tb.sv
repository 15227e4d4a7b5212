// Smoke bench of fib_slice: reset, register and table access, one lookup and the reset release edge
`timescale 1ps / 1ps

module fib_slice_smoke_tb;

  localparam int CLK_HALF = 444;
  localparam int REG_CLK_HALF = 4000;
  localparam int TIMEOUT_CYCLES = 2000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0001;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0004;
  localparam logic [15:0] ADDR_TBL_DATA0 = 16'h0005;
  localparam logic [15:0] ADDR_TBL_DATA1 = 16'h0006;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_SWEEP = 16'h0102;

  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic [255:0] hdr_data;
  logic         res_valid;
  logic [191:0] res_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  int  errors;
  int  results;
  int  cycle;
  int  expected_latency;
  logic [31:0] last_tag;
  int  last_result_cycle;
  logic [31:0] read_data;

  fib_slice dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // engine latency at the partition ports
  int lookup_cycle;
  int engine_latency;

  always @(posedge clk) begin
    if (dut.lkp_valid === 1'b1) begin
      lookup_cycle <= cycle;
    end
    if (dut.lres_valid === 1'b1) begin
      engine_latency <= cycle - lookup_cycle;
    end
  end

  // result monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (res_valid === 1'b1) begin
      results <= results + 1;
      last_tag <= res_data[31:0];
      last_result_cycle <= cycle;
    end
  end

  task automatic check(input string what, input logic [191:0] got, input logic [191:0] expected);
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, expected);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // register port, one four-phase transfer
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("FAIL register access to %h not acknowledged", addr);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // top table write and read back through TBL_CMD
  task automatic table_round_trip(input string what, input logic [1:0] table_id, input logic [10:0] index,
                                  input logic [63:0] entry, input logic [63:0] stored_mask);
    logic [31:0] low;
    logic [31:0] high;
    reg_write_word(ADDR_TBL_DATA0, entry[31:0]);
    reg_write_word(ADDR_TBL_DATA1, entry[63:32]);
    reg_write_word(ADDR_TBL_CMD, {1'b1, 5'h0, table_id, 13'h0, index});
    reg_write_word(ADDR_TBL_DATA0, 32'h0);
    reg_write_word(ADDR_TBL_DATA1, 32'h0);
    reg_write_word(ADDR_TBL_CMD, {1'b0, 5'h0, table_id, 13'h0, index});
    reg_read_word(ADDR_TBL_DATA0, low);
    reg_read_word(ADDR_TBL_DATA1, high);
    check(what, {128'h0, high, low}, {128'h0, entry & stored_mask});
  endtask

  function automatic logic [255:0] header(input logic [47:0] da, input logic [47:0] sa, input logic [11:0] vlan,
                                          input logic [5:0] port, input logic [1:0] l3, input logic [63:0] ip,
                                          input logic [31:0] tag);
    return {44'h0, tag, ip, l3, port, vlan, sa, da};
  endfunction

  task automatic send_header(input logic [255:0] data);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = data;
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (results < count && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    logic [255:0] data;
    logic [63:0] port_map;
    int sent_cycle;
    int latency;
    int results_before;
    logic [31:0] tag;

    errors = 0;
    results = 0;
    cycle = 0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // reset at the specified minimum lengths
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    check("res_valid low after reset", {191'h0, res_valid}, 192'h0);
    check("reg_ack low after reset", {191'h0, reg_ack}, 192'h0);

    // top registers
    reg_read_word(ADDR_ID, read_data);
    check("ID", {160'h0, read_data}, {160'h0, 32'h4642_0001});
    reg_write_word(ADDR_SCRATCH, 32'hA5C3_0F96);
    reg_read_word(ADDR_SCRATCH, read_data);
    check("SCRATCH", {160'h0, read_data}, {160'h0, 32'hA5C3_0F96});
    reg_read_word(16'h0002, read_data);
    check("unlisted address reads 0", {160'h0, read_data}, 192'h0);

    // top tables
    table_round_trip("prefix entry", 2'd0, 11'h2C0, 64'hFFFF_FF7F_0012_3456, 64'h0000_007F_FFFF_FFFF);
    table_round_trip("next-hop entry", 2'd1, 11'h205, 64'h0123_4567_89AB_CDEF, {64{1'b1}});
    table_round_trip("multicast entry", 2'd2, 11'h017, 64'hF0F0_0000_1111_8888, {64{1'b1}});

    // engine registers: clear the MAC table, then enable lookups
    reg_write_word(ADDR_SWEEP, 32'h1);
    read_data = 32'h1;
    for (int poll = 0; poll < 200 && read_data[0] === 1'b1; poll++) begin
      reg_read_word(ADDR_SWEEP, read_data);
    end
    check("sweep finished", {191'h0, read_data[0]}, 192'h0);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_read_word(ADDR_CTRL, read_data);
    check("CTRL", {160'h0, read_data}, {160'h0, 32'h1});

    // one IPv4 header into an empty MAC table: DA miss, so the packet is flooded
    tag = 32'hCAFE_1234;
    data = header(48'h0200_0000_0001, 48'h0200_0000_0002, 12'h00A, 6'd9, 2'd1, {32'hB000_0001, 32'h0}, tag);
    results_before = results;
    sent_cycle = cycle;
    send_header(data);
    wait_results(results_before + 1);
    check("one result", 192'(results), 192'(results_before + 1));
    check("result tag", {160'h0, last_tag}, {160'h0, tag});
    port_map = ~(64'h1 << 9);
    check("flood flag", {191'h0, res_data[34]}, 192'h1);
    check("port map floods all but the ingress port", {128'h0, res_data[127:64]}, {128'h0, port_map});
    check("next hop", {128'h0, res_data[191:128]}, 192'h0);
    latency = last_result_cycle - sent_cycle - 1;
    $display("     header to result %0d cycles, engine %0d cycles", latency, engine_latency);
    check("engine latency", 192'(engine_latency), 192'(dut.ENGINE_LATENCY));
    if (latency < 1 + dut.LAUNCH_TO_RESULT || latency > 3 + dut.LAUNCH_TO_RESULT) begin
      errors++;
      $display("FAIL header to result %0d cycles, outside 1 to 3 + LAUNCH_TO_RESULT (%0d)", latency, dut.LAUNCH_TO_RESULT);
    end

    // core reset alone: a header at the fourth edge after release is dropped, one at the fifth
    // is taken and, with lookups disabled again, returns its tag and nothing else
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    results_before = results;
    repeat (3) @(posedge clk);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = header(48'h1, 48'h2, 12'h1, 6'd3, 2'd0, 64'h0, 32'h0000_0004);
    @(negedge clk);
    hdr_data = header(48'h1, 48'h2, 12'h1, 6'd3, 2'd0, 64'h0, 32'h0000_0005);
    @(negedge clk);
    hdr_valid = 1'b0;
    wait_results(results_before + 1);
    repeat (10) @(posedge clk);
    check("one result after the core reset", 192'(results), 192'(results_before + 1));
    check("result after the core reset", res_data, {160'h0, 32'h0000_0005});

    if (errors == 0) begin
      $display("PASS fib_slice smoke bench");
    end else begin
      $display("FAIL fib_slice smoke bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL fib_slice smoke bench: time limit");
    $finish;
  end

endmodule
