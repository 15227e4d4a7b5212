// Self-checking top-level testbench of fib_slice
`timescale 1ns / 1ps

module fib_slice_tb;

  import fib_pkg::*;
  import fib_tb_pkg::*;
  import fib_tb_model_pkg::*;

  // run settings
  real period_ns;
  real reg_phase_ns;
  string test_name;
  int unsigned seed;
  longint watchdog_cycles;

  // ports
  logic clk;
  logic rst_n;
  logic hdr_valid;
  logic [255:0] hdr_data;
  logic res_valid;
  logic [191:0] res_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  fib_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data (hdr_data),
    .res_valid(res_valid),
    .res_data (res_data),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // failures
  int errors;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL t=%0.1f ns: %s", $realtime, text);
  endfunction

  // bench random numbers, independent of the simulator's generator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // clocks
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    clk = 1'b0;
    wait (clk_high_ps > 0);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (clk_high_ps > 0);
    #(reg_phase_ns);
    forever begin
      #4ns;
      reg_clk = 1'b1;
      #4ns;
      reg_clk = 1'b0;
    end
  end

  // core cycle count: the value read at a falling edge is the number of the last rising edge
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    wait (clk_high_ps > 0);
    while (cycle < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // expected results in header order
  typedef struct packed {
    logic [255:0] header;
    logic [63:0] sent;
    logic lookup_enable;
    logic learn_enable;
    logic drop_allowed;
    logic [31:0] serial;
  } pending_t;

  pending_t pending [$];

  typedef struct packed {
    logic [191:0] result;
    logic [255:0] header;
    logic [63:0] sent;
    logic [63:0] received;
  } logged_t;

  logged_t result_log [$];

  // bench view of CTRL and of traffic rules
  bit ctrl_lookup;
  bit ctrl_learn;
  bit drop_allowed;
  bit monitor_on;
  longint accept_from;
  bit log_results;
  int unsigned serial_count;
  longint last_header_cycle = -100;
  bit last_header_ipv6;
  int unsigned results_checked;
  int unsigned learn_drops_seen;
  int unsigned parity_errors_seen;
  longint result_timeout;

  // latency from hdr_valid by arrival phase, and the launch grid
  longint latency_by_phase [3];
  longint launch_residue;

  function automatic void latency_clear();
    for (int p = 0; p < 3; p++)
      latency_by_phase[p] = -1;
    launch_residue = -1;
  endfunction

  function automatic longint latency_min();
    longint value;
    value = -1;
    for (int p = 0; p < 3; p++)
      if (latency_by_phase[p] >= 0 && (value < 0 || latency_by_phase[p] < value))
        value = latency_by_phase[p];
    return value;
  endfunction

  // MAC states a lookup of the key may see
  function automatic int key_states(input logic [59:0] key, input longint sent, output bit present [32],
                                    output logic [33:0] word [32]);
    int count;
    int f;
    count = 1;
    present[0] = mac_present(key);
    word[0] = mac_stored(key);
    for (int a = alternative_count - 1; a >= 0 && count < 30; a--)
      if (alternative_key[a] == key && sent < alternative_until[a]) begin
        present[count] = alternative_present[a];
        word[count] = alternative_word[a];
        count++;
      end
    f = floating_find(key);
    if (f >= 0 && count < 31) begin
      present[count] = 1'b1;
      word[count] = ecc_encode(mac_data(floating_port[f], 0, 0, 0, 0, 0, 0));
      present[count + 1] = 1'b0;
      word[count + 1] = '0;
      count += 2;
    end
    return count;
  endfunction

  // check one result against every state the model allows
  function automatic void check_result(input pending_t entry, input logic [191:0] result);
    bit da_present [32];
    logic [33:0] da_word [32];
    bit sa_present [32];
    logic [33:0] sa_word [32];
    int da_count;
    int sa_count;
    logic [191:0] expected;
    logic [191:0] first_expected;
    logic [59:0] sa_key;
    logic [28:0] sa_decoded;
    bit matched;
    bit needed;
    bit sa_hit;
    int old_choices;
    int drop_choices;
    int matched_sa;
    int matched_da;
    logic [28:0] da_decoded;
    bit matched_drop;
    bit matched_old;

    model_now = cycle;
    da_count = key_states(header_da_key(entry.header), longint'(entry.sent), da_present, da_word);
    sa_key = header_sa_key(entry.header);
    sa_count = key_states(sa_key, longint'(entry.sent), sa_present, sa_word);
    old_choices = old_table >= 0 ? 2 : 1;
    matched = 1'b0;
    first_expected = '0;

    for (int d = 0; d < da_count && !matched; d++)
      for (int s = 0; s < sa_count && !matched; s++)
        for (int o = 0; o < old_choices && !matched; o++) begin
          sa_decoded = ecc_decode(sa_word[s]);
          sa_hit = sa_present[s] && !sa_decoded[28];
          needed = entry.lookup_enable && entry.learn_enable && !mac_group(sa_key)
                   && (!sa_hit || (sa_decoded[DATA_PORT_LSB +: 6] != entry.header[HDR_PORT_LSB +: 6] && !mac_is_static(sa_key)));
          drop_choices = needed && entry.drop_allowed ? 2 : 1;
          for (int l = 0; l < drop_choices && !matched; l++) begin
            expected = expected_result(entry.header, entry.lookup_enable, da_present[d], da_word[d],
                                       sa_present[s], sa_word[s], l == 1, o == 1);
            if (d == 0 && s == 0 && o == 0 && l == 0)
              first_expected = expected;
            if (expected === result) begin
              matched = 1'b1;
              matched_da = d;
              matched_sa = s;
              matched_drop = l == 1;
              matched_old = o == 1;
            end
          end
        end

    if (!matched) begin
      fail($sformatf("result %0d of header sent at cycle %0d (arrival phase %0d) does not match the model", entry.serial,
                     entry.sent, entry.sent % 3));
      $display("  header   da=%h sa=%h vlan=%h port=%0d l3=%0d ip=%h tag=%h", entry.header[47:0], entry.header[95:48],
               entry.header[107:96], entry.header[113:108], entry.header[115:114], entry.header[179:116],
               entry.header[211:180]);
      $display("  expected %s", result_text(first_expected));
      $display("  got      %s", result_text(result));
      if (result[RES_L3_VALID]) begin
        lpm_trace = 1'b1;
        void'(lpm_lookup(entry.header[HDR_IP_LSB +: 64], entry.header[HDR_L3_LSB +: 2] == L3_IPV6, 1'b0));
        lpm_trace = 1'b0;
      end
      return;
    end

    // learning as the slice saw it
    sa_decoded = ecc_decode(sa_word[matched_sa]);
    sa_hit = sa_present[matched_sa] && !sa_decoded[28];
    needed = entry.lookup_enable && entry.learn_enable && !mac_group(sa_key)
             && (!sa_hit || (sa_decoded[DATA_PORT_LSB +: 6] != entry.header[HDR_PORT_LSB +: 6] && !mac_is_static(sa_key)));
    da_decoded = ecc_decode(da_word[matched_da]);
    if (entry.lookup_enable && da_present[matched_da] && da_decoded[28])
      model_drop_damaged(header_da_key(entry.header));
    if (entry.lookup_enable && sa_present[matched_sa] && sa_decoded[28] && !needed)
      model_drop_damaged(sa_key);
    if (needed) begin
      if (matched_drop) begin
        expect_learn_dropped++;
        learn_drops_seen++;
      end else begin
        model_learn(sa_key, entry.header[HDR_PORT_LSB +: 6]);
      end
    end
    if (!matched_old)
      parity_errors_seen += expected_parity_errors(entry.header, entry.lookup_enable, da_present[0], da_word[0]);
  endfunction

  // result monitor
  always @(negedge clk) begin
    pending_t entry;
    longint latency;
    longint phase;
    logged_t logged;
    if (monitor_on) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid is unknown");
      if (res_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("result with no header outstanding: %s", result_text(res_data)));
        end else begin
          entry = pending.pop_front();
          latency = cycle - longint'(entry.sent);
          phase = longint'(entry.sent) % 3;
          if (latency_by_phase[phase] < 0)
            latency_by_phase[phase] = latency;
          else if (latency_by_phase[phase] != latency)
            fail($sformatf("result %0d latency %0d, earlier headers at the same frame phase took %0d",
                           entry.serial, latency, latency_by_phase[phase]));
          if (launch_residue < 0)
            launch_residue = cycle % 3;
          else if (cycle % 3 != launch_residue)
            fail($sformatf("result %0d leaves off the frame grid of earlier results", entry.serial));
          if (latency_min() >= 0 && latency - latency_min() > 2)
            fail($sformatf("result %0d latency %0d exceeds the shortest by more than 2", entry.serial, latency));
          check_result(entry, res_data);
          results_checked++;
          if (log_results) begin
            logged.result = res_data;
            logged.header = entry.header;
            logged.sent = entry.sent;
            logged.received = 64'(cycle);
            result_log.push_back(logged);
          end
        end
      end
      if (pending.size() > 0 && cycle - longint'(pending[0].sent) > result_timeout) begin
        entry = pending.pop_front();
        fail($sformatf("no result for header %0d (tag %h) sent at cycle %0d", entry.serial,
                       entry.header[HDR_TAG_LSB +: 32], entry.sent));
      end
    end
  end

  // register port monitor and the bench's copy of written registers
  bit reg_monitor_on;
  bit reg_transfer_open;
  int reg_last_cycles;
  logic [31:0] shadow [512];
  bit shadow_valid [512];

  // an acknowledge must belong to an open transfer
  always @(posedge reg_clk) begin
    if (reg_monitor_on && reg_rst_n === 1'b1) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      else if (reg_ack === 1'b1 && !reg_transfer_open)
        fail("reg_ack high with no transfer open");
    end
  end

  // bench procedures as class methods, so that each is compiled once
  class bench;
`include "fib_tb_regs.svh"
`include "fib_tb_setup.svh"
`include "fib_tb_test_traffic.svh"
`include "fib_tb_test_learn.svh"
`include "fib_tb_test_age.svh"
`include "fib_tb_test_reset.svh"
`include "fib_tb_test_buffer.svh"
`include "fib_tb_test_order.svh"
  endclass

  bench runner;

  // run selection
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'd1099511628211 + 64'd7;
    if (random_state == 0)
      random_state = 1;
    void'(random64());
    reg_phase_ns = real'(random_below(8000)) / 1000.0;

    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    watchdog_cycles = 400000;
    result_timeout = 600;
    latency_clear();
    model_power_up();
    $display("run %s seed %0d period %0.4f ns reg_clk phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);

    runner = new();
    case (test_name)
      "workload": runner.test_workload();
      "learning": runner.test_learning();
      "aging": runner.test_aging();
      "tables": runner.test_tables();
      "ecc": runner.test_ecc();
      "core_reset": runner.test_core_reset();
      "reg_reset": runner.test_reg_reset();
      "both_reset": runner.test_both_reset();
      "phases": runner.test_phases();
      "random": runner.test_random();
      "sweep_order": runner.test_sweep_order();
      "ecc_burst": runner.test_ecc_burst();
      "order": begin
        runner.test_sweep_order();
        runner.test_ecc_burst();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runner.drain_results();
    if (pending.size() != 0)
      fail($sformatf("%0d results missing at the end", pending.size()));
    if (model_errors != 0)
      fail($sformatf("%0d bench model errors", model_errors));
    $display("run %s: %0d results checked, %0d errors, %0d cycles", test_name, results_checked, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
