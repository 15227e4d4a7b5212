// Reset runs: core reset, register-port reset, both together

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;

  // rst_n falls at a random point of a cycle
  static task automatic core_reset_assert();
    @(negedge clk);
    #(real'(random_below(400)) / 1000.0 * period_ns);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    pending.delete();
    accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // rst_n rises at a falling clk edge after the given number of cycles
  static task automatic core_reset_release(input int cycles);
    @(posedge clk);
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    after_core_reset();
  endtask

  static task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  // first edge after release rejected, fifth accepted; the release negedge is the current time
  static task automatic check_header_acceptance();
    logic [255:0] header;
    header = make_header(48'h1, 48'h2, STATION_VLAN, 6'd1, L3_NONE, '0, 32'hDEAD_0001);
    hdr_data <= header;
    hdr_valid <= 1'b1;
    @(negedge clk);
    hdr_valid <= 1'b0;
    idle_cycles(2);
    send_header(make_header(48'h1, 48'h2, STATION_VLAN, 6'd1, L3_NONE, '0, 32'hDEAD_0005), 3);
    if (pending.size() != 1 || longint'(pending[0].sent) != accept_from)
      fail("header at the fifth edge after reset was not queued as expected");
    drain_results();
  endtask

  // core registers and counters back at their reset values
  static task automatic check_core_cleared();
    reg_check(REG_SCRATCH, 0, "SCRATCH after core reset");
    reg_check(REG_CTRL, 0, "CTRL after core reset");
    reg_check(REG_AGE_PERIOD, 0, "AGE_PERIOD after core reset");
    reg_check(REG_TBL_DATA0, 0, "TBL_DATA0 after core reset");
    reg_check(REG_MAC_DATA2, 0, "MAC_DATA2 after core reset");
    for (logic [15:0] address = REG_LEARNED; address <= REG_LQ_PEAK; address++)
      reg_check(address, 0, "counter after core reset");
    reg_check(REG_STATUS, 0, "STATUS after core reset");
  endtask

  // sweep, stations back, lookups checked
  static task automatic restart_after_core_reset();
    run_sweep();
    rewrite_stations();
    set_ctrl(1'b1, 1'b1, 1'b0);
    send_mixed(150, 0, 2);
    check_counters_learning();
  endtask

  static task automatic test_core_reset();
    logic [31:0] data;
    int empty_slot;
    int moved;
    logic [59:0] key;
    int copies;

    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b1, 1'b0);

    // reset in mid-traffic, with learning going on
    fork
      send_mixed(800, 0, 20);
      begin
        idle_cycles(700 + random_below(300));
        core_reset_assert();
        traffic_abort = 1'b1;
      end
    join
    traffic_abort = 1'b0;
    core_reset_release(CORE_RESET_CYCLES);
    check_header_acceptance();
    check_core_cleared();
    restart_after_core_reset();

    // reset in mid-chain: a victim may sit in two ways, the new key may be missing
    universe_choose();
    universe_build(4, 4'b0000, -1, 1'b0, empty_slot);
    key = universe_make_key(4'b0000);
    send_header(learn_header(key, 6'd45), 3);
    idle_cycles(int'(latency_min()) + random_below(24));
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    check_header_acceptance();
    universe_read(moved);
    for (int k = 0; k < universe_count; k++) begin
      copies = copies_of(universe_key[k]);
      if (copies < 1 || copies > 2)
        fail($sformatf("key %0d of a chain cut by reset held %0d times", k, copies));
    end
    if (copies_of(key) > 1)
      fail("new key of a chain cut by reset held twice");
    restart_after_core_reset();
    for (int s = 0; s < 8; s++)
      mac_check(slot_way(s), slot_index(s), "chain slots after the second sweep");

    // a register access held across rst_n, and one taken just before it
    core_reset_assert();
    reg_start(1'b1, REG_SCRATCH, 32'h5A5A_1234);
    core_reset_release(CORE_RESET_CYCLES);
    fork
      check_header_acceptance();
      reg_finish(REG_SCRATCH, REG_BOUND, data);
    join
    reg_check(REG_SCRATCH, 32'h5A5A_1234, "SCRATCH written across a core reset");
    for (int k = 0; k < 8; k++) begin
      reg_write32(REG_SCRATCH, 32'hC0DE_0000 | k);
      reg_start(1'b0, REG_SCRATCH, '0);
      repeat (k)
        @(posedge reg_clk);
      core_reset_assert();
      core_reset_release(CORE_RESET_CYCLES);
      reg_finish(REG_SCRATCH, REG_BOUND + k, data);
      if (data !== (32'hC0DE_0000 | k) && data !== 32'd0)
        fail($sformatf("read cut by a core reset %0d reg_clk cycles in returned %h", k, data));
      reg_check(REG_ID, ID_VALUE, "ID after a cut read");
    end

    // reset while the design is idle
    setup_after_reset_for_idle();
    idle_cycles(3000);
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(2);
    check_core_cleared();
    restart_after_core_reset();
    send_mixed(200, 0, 0);

    // hit bits cleared by the reset, and age steps with AGE_PERIOD above 511
    age_step_timing(600);
  endtask

  static task automatic setup_after_reset_for_idle();
    run_sweep();
    rewrite_stations();
    set_ctrl(1'b1, 1'b1, 1'b0);
    send_mixed(60, 0, 0);
    drain_results();
  endtask

  // reg_rst_n at its minimum length in cycle k of a transfer, then an access in the first reg_clk cycle
  static task automatic register_reset_cut(input int k, input int kind);
    logic [31:0] data;
    logic [31:0] cut_value;
    logic [15:0] first_address;
    reg_write32(REG_SCRATCH, 32'h0BAD_0000 | k);
    cut_value = 32'h600D_0000 | (k << 4) | kind;
    case (kind)
      0: reg_start(1'b1, REG_SCRATCH, cut_value);
      1: reg_start(1'b0, REG_SCRATCH, '0);
      default: reg_start(1'b0, REG_TBL_CMD, {6'd0, 2'(TABLE_PREFIX), 24'd0});
    endcase
    repeat (k)
      @(posedge reg_clk);
    #(real'(random_below(7000)) / 1000.0);
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    reg_transfer_open = 1'b0;
    @(posedge reg_clk);
    repeat (REG_RESET_CYCLES)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    #0.001;
    first_address = kind == 1 ? REG_SCRATCH : REG_ID;
    reg_write <= kind == 1;
    reg_addr <= first_address;
    reg_wdata <= 32'h7777_0000 | k;
    reg_req <= 1'b1;
    reg_transfer_open = 1'b1;
    reg_finish(first_address, REG_BOUND + CMD_BOUND, data);
    if (kind != 1 && data !== ID_VALUE)
      fail($sformatf("read of ID after a transfer cut in reg_clk cycle %0d returned %h", k, data));
    reg_read32(REG_SCRATCH, data);
    if (kind == 0 && data !== (32'h0BAD_0000 | k) && data !== cut_value)
      fail($sformatf("SCRATCH after a write cut in reg_clk cycle %0d reads %h", k, data));
    if (kind == 1 && data !== (32'h7777_0000 | k))
      fail($sformatf("write after a read cut in reg_clk cycle %0d was lost: SCRATCH %h", k, data));
    if (kind == 2 && data !== (32'h0BAD_0000 | k))
      fail($sformatf("SCRATCH changed by a cut table read: %h", data));
    shadow_valid[REG_TBL_DATA0] = 1'b0;
    shadow_valid[REG_TBL_DATA1] = 1'b0;
  endtask

  static task automatic test_reg_reset();
    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b0, 1'b0);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < (kind == 2 ? 14 : 10); k++)
        register_reset_cut(k, kind);

    // the core domain and its tables carry on
    send_mixed(300, 0, 0);
    table_check(TABLE_NEXT_HOP, 3, "next hop after register-port resets");
    reg_check(REG_CTRL, 32'd1, "CTRL after register-port resets");
  endtask

  // both resets together from a busy state
  static task automatic test_both_reset();
    logic [31:0] data;
    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b1, 1'b0);
    for (int round = 0; round < 3; round++) begin
        fork
        send_mixed(300, 0, 15);
        begin
          idle_cycles(200 + random_below(600));
          reg_start(1'b1, REG_SCRATCH, random32());
          repeat (random_below(8))
            @(posedge reg_clk);
          #(real'(random_below(8000)) / 1000.0);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          reg_req <= 1'b0;
          reg_transfer_open = 1'b0;
          monitor_on = 1'b0;
          pending.delete();
          accept_from = 64'h7FFF_FFFF_FFFF_FFFF;
          traffic_abort = 1'b1;
        end
      join
      traffic_abort = 1'b0;
      fork
        begin
          @(posedge reg_clk);
          repeat (REG_RESET_CYCLES)
            @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          #0.001;
          reg_write <= 1'b0;
          reg_addr <= REG_SCRATCH;
          reg_req <= 1'b1;
          reg_transfer_open = 1'b1;
          reg_finish(REG_SCRATCH, REG_BOUND + CMD_BOUND, data);
          if (data !== 32'd0)
            fail($sformatf("SCRATCH after both resets reads %h", data));
        end
        begin
          core_reset_release(CORE_RESET_CYCLES);
          check_header_acceptance();
        end
      join
      check_core_cleared();
      restart_after_core_reset();
    end
  endtask
