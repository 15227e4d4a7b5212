// Bench of the project's own checks on fib_slice: unknown control outputs and the bank access latency
`timescale 1ps / 1ps

module fib_slice_check_tb;

  import fib_pkg::*;

  localparam int CLK_HALF = 444;
  localparam int REG_CLK_HALF = 4000;
  localparam int RESET_CYCLES = 48;
  localparam int IDLE_CYCLES = 200;
  localparam int RESULT_WAIT_CYCLES = 1500;
  localparam int ACK_WAIT_CYCLES = 200;
  localparam int QUEUE_DEPTH = 64;

  localparam logic [15:0] ADDR_TBL_CMD = 16'h0004;
  localparam logic [15:0] ADDR_TBL_DATA0 = 16'h0005;
  localparam logic [15:0] ADDR_TBL_DATA1 = 16'h0006;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_AGE_PERIOD = 16'h0101;
  localparam logic [15:0] ADDR_SWEEP = 16'h0102;
  localparam logic [15:0] ADDR_MAC_CMD = 16'h0108;
  localparam logic [15:0] ADDR_MAC_DATA0 = 16'h0109;
  localparam logic [15:0] ADDR_MAC_DATA1 = 16'h010A;
  localparam logic [15:0] ADDR_MAC_DATA2 = 16'h010B;
  localparam logic [15:0] ADDR_TRIE_CMD = 16'h0110;
  localparam logic [15:0] ADDR_TRIE_DATA0 = 16'h0111;
  localparam logic [15:0] ADDR_TRIE_DATA1 = 16'h0112;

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

  fib_slice dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // clock edges since time 0
  int edges;

  initial edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // unknown control outputs, sampled mid-cycle once each domain's reset has acted
  logic core_watch;
  logic reg_watch;
  int   x_samples;
  int   x_events;
  string first_x;

  task automatic watch(input string name, input logic [1:0] value);
    x_samples++;
    if ($isunknown(value)) begin
      x_events++;
      if (x_events == 1) begin
        first_x = $sformatf("%s = %b at %0t ps", name, value, $time);
      end
      if (x_events <= 20) begin
        $display("X_EVENT %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      watch("res_valid", {1'b0, res_valid});
      watch("u_engine.lres_valid", {1'b0, dut.u_engine.lres_valid});
      watch("u_engine.csr_ack", {1'b0, dut.u_engine.csr_ack});
      watch("u_engine.b0_req_mac_valid", {1'b0, dut.u_engine.b0_req_mac_valid});
      watch("u_engine.b1_req_mac_valid", {1'b0, dut.u_engine.b1_req_mac_valid});
      watch("u_engine.b2_req_mac_valid", {1'b0, dut.u_engine.b2_req_mac_valid});
      watch("u_engine.b3_req_mac_valid", {1'b0, dut.u_engine.b3_req_mac_valid});
      watch("u_engine.b0_req_trie_valid", dut.u_engine.b0_req_trie_valid);
      watch("u_engine.b1_req_trie_valid", dut.u_engine.b1_req_trie_valid);
      watch("u_engine.b2_req_trie_valid", dut.u_engine.b2_req_trie_valid);
      watch("u_engine.b3_req_trie_valid", dut.u_engine.b3_req_trie_valid);
      watch("u_bank0.rsp_mac_valid", {1'b0, dut.u_bank0.rsp_mac_valid});
      watch("u_bank1.rsp_mac_valid", {1'b0, dut.u_bank1.rsp_mac_valid});
      watch("u_bank2.rsp_mac_valid", {1'b0, dut.u_bank2.rsp_mac_valid});
      watch("u_bank3.rsp_mac_valid", {1'b0, dut.u_bank3.rsp_mac_valid});
      watch("u_bank0.rsp_trie_valid", dut.u_bank0.rsp_trie_valid);
      watch("u_bank1.rsp_trie_valid", dut.u_bank1.rsp_trie_valid);
      watch("u_bank2.rsp_trie_valid", dut.u_bank2.rsp_trie_valid);
      watch("u_bank3.rsp_trie_valid", dut.u_bank3.rsp_trie_valid);
      watch("u_bank0.rsp_write_retired", {1'b0, dut.u_bank0.rsp_write_retired});
      watch("u_bank1.rsp_write_retired", {1'b0, dut.u_bank1.rsp_write_retired});
      watch("u_bank2.rsp_write_retired", {1'b0, dut.u_bank2.rsp_write_retired});
      watch("u_bank3.rsp_write_retired", {1'b0, dut.u_bank3.rsp_write_retired});
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      watch("reg_ack", {1'b0, reg_ack});
    end
  end

  // Bank access at the engine's ports. A request seen mid-cycle left the engine's request
  // register at the last edge (edge 0); a response seen mid-cycle is registered by the
  // engine at the next edge. Channels: 0 MAC, 1 trie memory 0, 2 trie memory 1.
  int request_edge [4][3][QUEUE_DEPTH];
  int queue_head [4][3];
  int queue_tail [4][3];
  int latency_count [4][3];
  int latency_min [4][3];
  int latency_max [4][3];
  int latency_errors;

  task automatic push_request(input int bank, input int channel);
    request_edge[bank][channel][queue_tail[bank][channel] % QUEUE_DEPTH] = edges;
    queue_tail[bank][channel]++;
  endtask

  task automatic pop_response(input int bank, input int channel);
    int latency;
    if (queue_head[bank][channel] == queue_tail[bank][channel]) begin
      latency_errors++;
      $display("LATENCY_ERROR bank %0d channel %0d: response at edge %0d with no request", bank, channel, edges + 1);
    end else begin
      latency = edges + 1 - request_edge[bank][channel][queue_head[bank][channel] % QUEUE_DEPTH];
      queue_head[bank][channel]++;
      if (latency_count[bank][channel] == 0 || latency < latency_min[bank][channel]) begin
        latency_min[bank][channel] = latency;
      end
      if (latency_count[bank][channel] == 0 || latency > latency_max[bank][channel]) begin
        latency_max[bank][channel] = latency;
      end
      latency_count[bank][channel]++;
    end
  endtask

  task automatic sample_bank(input int bank, input logic req_mac, input logic [1:0] req_trie,
                             input logic [1:0] req_trie_write, input logic rsp_mac, input logic [1:0] rsp_trie);
    if (req_mac === 1'b1) begin
      push_request(bank, 0);
    end
    for (int memory = 0; memory < 2; memory++) begin
      if (req_trie[memory] === 1'b1 && req_trie_write[memory] === 1'b0) begin
        push_request(bank, memory + 1);
      end
    end
    if (rsp_mac === 1'b1) begin
      pop_response(bank, 0);
    end
    for (int memory = 0; memory < 2; memory++) begin
      if (rsp_trie[memory] === 1'b1) begin
        pop_response(bank, memory + 1);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      sample_bank(0, dut.u_engine.b0_req_mac_valid, dut.u_engine.b0_req_trie_valid, dut.u_engine.b0_req_trie_write,
                  dut.u_engine.b0_rsp_mac_valid, dut.u_engine.b0_rsp_trie_valid);
      sample_bank(1, dut.u_engine.b1_req_mac_valid, dut.u_engine.b1_req_trie_valid, dut.u_engine.b1_req_trie_write,
                  dut.u_engine.b1_rsp_mac_valid, dut.u_engine.b1_rsp_trie_valid);
      sample_bank(2, dut.u_engine.b2_req_mac_valid, dut.u_engine.b2_req_trie_valid, dut.u_engine.b2_req_trie_write,
                  dut.u_engine.b2_rsp_mac_valid, dut.u_engine.b2_rsp_trie_valid);
      sample_bank(3, dut.u_engine.b3_req_mac_valid, dut.u_engine.b3_req_trie_valid, dut.u_engine.b3_req_trie_write,
                  dut.u_engine.b3_rsp_mac_valid, dut.u_engine.b3_rsp_trie_valid);
    end
  end

  // results
  int results;

  always @(posedge clk) begin
    if (res_valid === 1'b1) begin
      results <= results + 1;
    end
  end

  // register port, one four-phase transfer; a missing acknowledge is counted, not waited for
  int ack_timeouts;

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_WAIT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      ack_timeouts++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_WAIT_CYCLES) begin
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

  function automatic logic [9:0] way_index(input int way, input logic [59:0] key);
    logic [9:0] index;
    for (int i = 0; i < 10; i++) begin
      index[i] = ^(key & hash_row(way, i));
    end
    return index;
  endfunction

  function automatic logic [255:0] header(input logic [47:0] da, input logic [47:0] sa, input logic [11:0] vlan,
                                          input logic [5:0] port, input logic [1:0] l3, input logic [63:0] ip,
                                          input logic [31:0] tag);
    return {44'h0, tag, ip, l3, port, vlan, sa, da};
  endfunction

  // stimulus
  localparam logic [11:0] VLAN = 12'h005;
  localparam logic [63:0] TRIE_NODE = (64'h1 << NODE_EXT_LSB) | (64'h1 << NODE_VALID);

  string check_name;
  int headers_sent;

  initial begin
    logic [31:0] read_data;
    logic [59:0] key;
    logic [47:0] da;
    logic [1:0] l3;

    if (!$value$plusargs("check=%s", check_name)) begin
      check_name = "xprop";
    end
    core_watch = 1'b0;
    reg_watch = 1'b0;
    x_samples = 0;
    x_events = 0;
    first_x = "";
    latency_errors = 0;
    ack_timeouts = 0;
    results = 0;
    headers_sent = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int channel = 0; channel < 3; channel++) begin
        queue_head[bank][channel] = 0;
        queue_tail[bank][channel] = 0;
        latency_count[bank][channel] = 0;
        latency_min[bank][channel] = 0;
        latency_max[bank][channel] = 0;
      end
    end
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

    // both resets longer than their minimum lengths
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_watch = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_watch = 1'b1;

    // no traffic
    repeat (IDLE_CYCLES) @(posedge clk);

    // clear the MAC table
    reg_write_word(ADDR_SWEEP, 32'h1);
    read_data = 32'h1;
    for (int poll = 0; poll < 100 && read_data[0] !== 1'b0; poll++) begin
      reg_read_word(ADDR_SWEEP, read_data);
    end

    // first-level entries for IPv4 and IPv6 address 0: level-0 node 0
    reg_write_word(ADDR_TBL_DATA0, 32'h1 << FL_NODE_VALID);
    reg_write_word(ADDR_TBL_DATA1, 32'h0);
    reg_write_word(ADDR_TBL_CMD, {1'b1, 5'h0, 2'd0, 13'h0, 11'd0});
    reg_write_word(ADDR_TBL_CMD, {1'b1, 5'h0, 2'd0, 13'h0, 11'd1024});

    // node 0 of every lane continues the walk on nibble 0, so an IPv6 walk visits all eight lanes
    for (int lane = 0; lane < TRIE_LANES; lane++) begin
      reg_write_word(ADDR_TRIE_DATA0, TRIE_NODE[31:0]);
      reg_write_word(ADDR_TRIE_DATA1, TRIE_NODE[63:32]);
      reg_write_word(ADDR_TRIE_CMD, {1'b1, 20'h0, 3'(lane), 8'h00});
    end

    // one routed station in each way, and a read back of the first
    for (int way = 0; way < BANKS; way++) begin
      da = 48'h0200_0000_1000 + 48'(way);
      key = {VLAN, da};
      reg_write_word(ADDR_MAC_DATA0, key[31:0]);
      reg_write_word(ADDR_MAC_DATA1, {2'b00, 1'b1, 1'b1, key[59:32]});
      reg_write_word(ADDR_MAC_DATA2, (32'h1 << DATA_ROUTER) | 32'd3);
      reg_write_word(ADDR_MAC_CMD, {1'b1, 1'b0, 18'h0, 2'(way), way_index(way, key)});
    end
    key = {VLAN, 48'h0200_0000_1000};
    reg_write_word(ADDR_MAC_CMD, {1'b0, 1'b0, 18'h0, 2'd0, way_index(0, key)});

    // lookups, learning and aging on
    reg_write_word(ADDR_AGE_PERIOD, 32'd2);
    reg_write_word(ADDR_CTRL, 32'h7);

    // IPv6 and IPv4 headers at their closest spacing, each with a new source
    for (int index = 0; index < 8; index++) begin
      l3 = index % 2 ? L3_IPV4 : L3_IPV6;
      @(negedge clk);
      hdr_valid = 1'b1;
      hdr_data = header(48'h0200_0000_1000 + 48'(index % 4), 48'h0400_0000_0000 + 48'(index), VLAN,
                        6'(index + 1), l3, 64'h0, 32'(index));
      headers_sent++;
      @(negedge clk);
      hdr_valid = 1'b0;
      repeat (l3 == L3_IPV6 ? 4 : 1) @(negedge clk);
    end

    for (int waited = 0; waited < RESULT_WAIT_CYCLES && results < headers_sent; waited++) begin
      @(posedge clk);
    end
    repeat (IDLE_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  // requests still waiting for a response, older than a bank access
  function automatic int stale_requests(input int bank, input int channel);
    int stale;
    stale = 0;
    for (int entry = queue_head[bank][channel]; entry < queue_tail[bank][channel]; entry++) begin
      if (edges - request_edge[bank][channel][entry % QUEUE_DEPTH] >= BANK_ACCESS_CYCLES) begin
        stale++;
      end
    end
    return stale;
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    $display("FIGURE results %0d of %0d headers, %0d register accesses without acknowledge",
             results, headers_sent, ack_timeouts);
    if (check_name == "xprop") begin
      $display("FIGURE x_samples %0d", x_samples);
      $display("FIGURE x_events %0d", x_events);
      if (x_events != 0) begin
        $display("FIRST_X %s", first_x);
        failed = 1;
      end
      if (x_samples == 0) begin
        failed = 1;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int channel = 0; channel < 3; channel++) begin
          $display("LATENCY bank %0d channel %0d responses %0d min %0d max %0d unanswered %0d", bank, channel,
                   latency_count[bank][channel], latency_min[bank][channel], latency_max[bank][channel],
                   stale_requests(bank, channel));
          if (latency_count[bank][channel] == 0 || latency_min[bank][channel] != BANK_ACCESS_CYCLES
              || latency_max[bank][channel] != BANK_ACCESS_CYCLES || stale_requests(bank, channel) != 0) begin
            failed = 1;
          end
        end
      end
      if (latency_errors != 0) begin
        failed = 1;
      end
    end
    $display("CHECK %s %s", check_name, failed ? "FAIL" : "PASS");
  endtask

  initial begin
    #(300_000_000);
    $display("CHECK %s FAIL time limit", check_name);
    $finish;
  end

endmodule
