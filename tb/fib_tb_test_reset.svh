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

  // AGE_PERIOD with every bit away from its reset value, written while aging is off so that
  // nothing else changes; check_core_cleared after the next core reset then shows that the
  // reset clears each bit (interface specification, register map: reset value 0)
  static task automatic age_period_away_from_reset();
    reg_write32(REG_AGE_PERIOD, 32'hFFFF_FFFF);
    reg_check(REG_AGE_PERIOD, 32'hFFFF_FFFF, "AGE_PERIOD before a core reset");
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
    age_period_away_from_reset();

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

    // register, trie and table accesses held across rst_n at each point of the handshake
    held_accesses();

    // reset while the design is idle
    setup_after_reset_for_idle();
    age_period_away_from_reset();
    idle_cycles(3000);
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(2);
    check_core_cleared();
    restart_after_core_reset();
    send_mixed(200, 0, 0);

    // hit bits cleared by the reset, and age steps with AGE_PERIOD above 511
    age_step_timing(600);

    // the first age step with AGE_PERIOD above 2^20
    age_step_long_period();
  endtask

  localparam logic [31:0] AGE_PERIOD_LONG = 32'h0010_0001;

  // After a core reset the sweep starts at way 0 of index 0 with every hit bit clear, so the entry
  // there is removed by the first age step, AGE_PERIOD + 1 frames after aging is enabled. With a
  // period above 2^20 frames the whole count of the prescaler is used. The engine is idle meanwhile.
  static task automatic age_step_long_period();
    logic [60:0] solved;
    logic [59:0] key;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    longint step_cycles;
    longint enable_start;
    longint enable_done;

    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_maintenance_idle();
    solved = '0;
    while (!solved[60] || mac_present(solved[59:0]))
      solved = solve_key(4'b0001, 10'd0, 10'd0, 10'd0, 10'd0, random_key(STATION_VLAN), 60'hFFFF_FFFF_FFFF);
    key = solved[59:0];
    mac_place(0, 0, mac_key_word(key, 1'b0), mac_data(6'd24, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(8);

    step_cycles = 3 * (longint'(AGE_PERIOD_LONG) + 1);
    watchdog_cycles = cycle + step_cycles + 100000;
    reg_write32(REG_AGE_PERIOD, AGE_PERIOD_LONG);
    set_ctrl(1'b1, 1'b0, 1'b0);
    enable_start = cycle;
    set_ctrl(1'b1, 1'b0, 1'b1);
    enable_done = cycle;

    // still held shortly before the step is due
    wait_until(enable_start + step_cycles - 3000);
    mac_read(0, 0, key_word, data, flags);
    if (key_word !== mac_key_word(key, 1'b0))
      fail($sformatf("AGE_PERIOD %h: way 0 index 0 holds key word %h %0d cycles after the enable, before its age step",
                     AGE_PERIOD_LONG, key_word, cycle - enable_start));
    check_counter(REG_AGED, 0, "AGED before the first age step with a long AGE_PERIOD");

    // removed once the step is due
    wait_until(enable_done + step_cycles + 600);
    mac_read(0, 0, key_word, data, flags);
    if (key_word[KEY_VALID])
      fail($sformatf("AGE_PERIOD %h: way 0 index 0 still valid %0d cycles after the enable, the first age step was due after %0d",
                     AGE_PERIOD_LONG, cycle - enable_start, step_cycles));
    check_counter(REG_AGED, 1, "AGED after the first age step with a long AGE_PERIOD");
    set_ctrl(1'b1, 1'b0, 1'b0);
    remove_from_model(key);
  endtask

  // register accesses held across a core reset
  localparam int HELD_WRITE = 0;
  localparam int HELD_READ = 1;
  localparam int HELD_TRIE = 2;
  localparam int HELD_TABLE = 3;

  // outcome of a held access: run after the reset, or acknowledged by the core before it
  localparam int OUTCOME_RERUN = 0;
  localparam int OUTCOME_KEPT = 1;

  static int held_route_region;
  static int held_lane;
  static int held_node;
  static int held_next_hop;
  static int held_next_hop_region;
  static longint release_cycle;
  static realtime release_time;
  static int held_outcomes [4][2];
  static realtime held_longest [4];

  // IPv4 region with a route of at least three levels, and the level-2 node on its path
  static task automatic held_targets();
    int route;
    logic [63:0] entry;
    logic [63:0] node;
    held_route_region = -1;
    held_next_hop_region = -1;
    for (int i = 0; i < region_count; i++) begin
      route = region_route[i];
      if (held_route_region < 0 && route >= 0 && !region_ipv6[i] && route_depth[route] == 6 && route != 2)
        held_route_region = i;
      entry = table_read(TABLE_PREFIX, {region_ipv6[i], region_top[i]}, 1'b0, "prefix");
      if (held_next_hop_region < 0 && route < 0 && !region_ipv6[i] && entry[FL_NH_VALID])
        held_next_hop_region = i;
    end
    if (held_route_region < 0 || held_next_hop_region < 0) begin
      fail("no IPv4 route or first-level next hop for the held-access cases");
      held_route_region = 0;
      held_next_hop_region = 0;
    end
    route = region_route[held_route_region];
    entry = table_read(TABLE_PREFIX, {1'b0, region_top[held_route_region]}, 1'b0, "prefix");
    node = table_read(TABLE_TRIE, int'(entry[FL_NODE_LSB +: 8]), 1'b0, "level 0");
    node = table_read(TABLE_TRIE, 256 + int'(node[NODE_CHILD_LSB +: 8]), 1'b0, "level 1");
    held_lane = 2;
    held_node = int'(node[NODE_CHILD_LSB +: 8]);
    entry = table_read(TABLE_PREFIX, {1'b0, region_top[held_next_hop_region]}, 1'b0, "prefix");
    held_next_hop = int'(entry[FL_NH_LSB +: 10]);
  endtask

  // address down the whole route of a region
  static function automatic logic [63:0] route_address(input int region);
    logic [67:0] extended;
    int route;
    extended = {random64(), 4'd0};
    extended[67:58] = region_top[region];
    route = region_route[region];
    for (int level = 0; level < route_depth[route]; level++)
      extended[54 - 4 * level +: 4] = route_nibble[route][level];
    return extended[67:4];
  endfunction

  // lookups through the held target, checked against the model
  static task automatic held_lookups(input int kind);
    int da_station;
    int sa_station;
    logic [63:0] ip;
    set_ctrl(1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 12; i++) begin
      da_station = station_of_kind(STATION_ROUTER);
      sa_station = station_of_kind(STATION_UNICAST);
      ip = kind == HELD_TRIE ? route_address(held_route_region) : region_address(held_next_hop_region);
      send_header(make_header(station_key[da_station][47:0], station_key[sa_station][47:0], STATION_VLAN,
                              station_data[sa_station][DATA_PORT_LSB +: 6], L3_IPV4, ip, random32()), 3);
    end
    drain_results();
  endtask

  static task automatic wait_reg_ack(input longint limit, output longint ack_cycle, output realtime ack_time);
    longint start;
    start = cycle;
    while (reg_ack !== 1'b1 && cycle - start < limit)
      @(negedge clk);
    ack_cycle = reg_ack === 1'b1 ? longint'(cycle) : -1;
    ack_time = $realtime;
  endtask

  static task automatic held_reset();
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    release_cycle = cycle;
    release_time = $realtime;
  endtask

  // One access of the given kind with rst_n asserted `offset` clk cycles after reg_req rises or, during a
  // reset, with reg_req rising `offset` cycles (plus the wait for a reg_clk edge) after rst_n falls.
  // The access must be acknowledged after the reset and leave either its effect as run after the reset
  // or, when the core acknowledged it before the reset, its effect as run before it.
  static task automatic held_access(input int kind, input bit during_reset, input int offset);
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] read_entry;
    longint ack_cycle;
    realtime ack_time;
    longint request_cycle;
    longint limit;
    int outcome;
    string what;
    string point;

    // data registers and the command
    previous = 32'h0BAD_0000 | 32'(offset & 16'hFFFF);
    value = 32'h600D_0000 | (32'(kind) << 12) | 32'(offset & 16'h0FFF);
    case (kind)
      HELD_WRITE: begin
        reg_write32(REG_SCRATCH, previous);
        address = REG_SCRATCH;
        write = 1'b1;
        data = value;
        what = "register write";
      end
      HELD_READ: begin
        reg_write32(REG_SCRATCH, previous);
        reg_check(REG_ID, ID_VALUE, "ID before a held read");
        address = REG_SCRATCH;
        write = 1'b0;
        data = '0;
        what = "register read";
      end
      HELD_TRIE: begin
        old_entry = table_read(TABLE_TRIE, held_lane * 256 + held_node, 1'b0, "held node");
        new_entry = old_entry;
        while (new_entry == old_entry) begin
          new_entry[NODE_INT_LSB +: 15] = 15'(random32()) & 15'h007F;
          new_entry[NODE_RESULT_LSB +: 10] = 10'(random_below(NEXT_HOPS - popcount16(16'(new_entry[14:0]))));
          new_entry[NODE_PARITY] = ^new_entry[49:0];
        end
        reg_write_data(REG_TRIE_DATA0, new_entry[31:0]);
        reg_write_data(REG_TRIE_DATA1, new_entry[63:32]);
        address = REG_TRIE_CMD;
        write = 1'b1;
        data = {1'b1, 20'd0, 3'(held_lane), 8'(held_node)};
        what = "TRIE_CMD write";
      end
      default: begin
        old_entry = table_read(TABLE_NEXT_HOP, held_next_hop, 1'b0, "held next hop");
        new_entry = random64();
        while (new_entry == old_entry || new_entry == '0)
          new_entry = random64();
        reg_write_data(REG_TBL_DATA0, new_entry[31:0]);
        reg_write_data(REG_TBL_DATA1, new_entry[63:32]);
        address = REG_TBL_CMD;
        write = 1'b1;
        data = {1'b1, 5'd0, 2'(TABLE_NEXT_HOP), 13'd0, 11'(held_next_hop)};
        what = "TBL_CMD write";
      end
    endcase

    // request and reset
    if (during_reset)
      point = $sformatf("raised %0d cycles into the reset", offset);
    else
      point = $sformatf("reset %0d cycles after the request", offset);
    limit = 64'(CORE_RESET_CYCLES + 100 + offset + 10 * bound_of(address));
    release_cycle = -1;
    if (!during_reset) begin
      reg_start(write, address, data);
      request_cycle = cycle;
      fork
        begin
          idle_cycles(offset);
          held_reset();
        end
        wait_reg_ack(limit, ack_cycle, ack_time);
      join
    end else begin
      fork
        held_reset();
        begin
          idle_cycles(offset);
          reg_start(write, address, data);
          request_cycle = cycle;
          wait_reg_ack(limit, ack_cycle, ack_time);
        end
      join
      if (request_cycle < release_cycle)
        $display("%s: reg_req rose %0d clk cycles before rst_n rose", what, release_cycle - request_cycle);
      else
        $display("%s: reg_req rose %0d clk cycles after rst_n rose", what, request_cycle - release_cycle);
    end

    // a hang is reported, then cleared by both resets so that the run goes on
    if (ack_cycle < 0) begin
      fail($sformatf("%s held across a core reset (%s): no acknowledge %0d cycles after the release", what, point,
                     cycle - release_cycle));
      @(negedge reg_clk);
      reg_req <= 1'b0;
      reg_transfer_open = 1'b0;
      reg_rst_n = 1'b0;
      repeat (REG_RESET_CYCLES + 1)
        @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      core_reset_pulse(CORE_RESET_CYCLES);
      return;
    end
    // nothing is acknowledged while the core is in reset
    if (during_reset && ack_time < release_time)
      fail($sformatf("%s held across a core reset (%s): reg_ack rose %0.1f ns before rst_n", what, point,
                     release_time - ack_time));

    // the access's own bound, counted in reg_clk periods from the release
    if (ack_time - release_time > held_longest[kind])
      held_longest[kind] = ack_time - release_time;
    if (ack_time > release_time && ack_time - release_time > 8.0 * real'(bound_of(address)))
      fail($sformatf("%s held across a core reset (%s): acknowledged %0.1f ns after the release", what, point,
                     ack_time - release_time));
    reg_finish(address, 1000, value);

    // effect: as run after the reset (data registers cleared) or as run before it
    case (kind)
      HELD_WRITE: begin
        reg_read32(REG_SCRATCH, value);
        outcome = value === data ? OUTCOME_RERUN : value === 32'd0 ? OUTCOME_KEPT : -1;
      end
      HELD_READ: begin
        outcome = value === 32'd0 ? OUTCOME_RERUN : value === previous ? OUTCOME_KEPT : -1;
        reg_check(REG_SCRATCH, 32'd0, "SCRATCH after a read held across a core reset");
      end
      HELD_TRIE: begin
        trie_read(held_lane, held_node, read_entry);
        value = read_entry[31:0];
        outcome = read_entry === 64'd0 ? OUTCOME_RERUN : read_entry === new_entry ? OUTCOME_KEPT : -1;
      end
      default: begin
        table_read_entry(TABLE_NEXT_HOP, held_next_hop, read_entry);
        value = read_entry[31:0];
        outcome = read_entry === 64'd0 ? OUTCOME_RERUN : read_entry === new_entry ? OUTCOME_KEPT : -1;
      end
    endcase
    if (outcome < 0 || (during_reset && outcome != OUTCOME_RERUN))
      fail($sformatf("%s held across a core reset (%s) left %h", what, point,
                     kind >= HELD_TRIE ? read_entry : 64'(value)));
    else if (!during_reset)
      held_outcomes[kind][outcome]++;

    // lookups see the entry as read back, then the entry is restored
    if (kind == HELD_TRIE || kind == HELD_TABLE) begin
      table_write(kind == HELD_TRIE ? TABLE_TRIE : TABLE_NEXT_HOP,
                  kind == HELD_TRIE ? held_lane * 256 + held_node : held_next_hop, read_entry);
      held_lookups(kind);
      if (kind == HELD_TRIE)
        trie_write(held_lane, held_node, old_entry);
      else
        table_write_entry(TABLE_NEXT_HOP, held_next_hop, old_entry);
    end
    reg_check(REG_ID, ID_VALUE, "ID after an access held across a core reset");
  endtask

  // clk cycles from reg_req rising to reg_ack rising, with no reset; the commands write the entry unchanged
  static task automatic held_latency(input int kind, output int latency);
    logic [31:0] data;
    logic [63:0] entry;
    logic [15:0] address;
    longint start;
    longint ack_cycle;
    realtime ack_time;
    case (kind)
      HELD_WRITE: begin
        address = REG_SCRATCH;
        data = 32'h1357_9BDF;
      end
      HELD_READ: begin
        address = REG_SCRATCH;
        data = '0;
      end
      HELD_TRIE: begin
        entry = table_read(TABLE_TRIE, held_lane * 256 + held_node, 1'b0, "held node");
        reg_write_data(REG_TRIE_DATA0, entry[31:0]);
        reg_write_data(REG_TRIE_DATA1, entry[63:32]);
        address = REG_TRIE_CMD;
        data = {1'b1, 20'd0, 3'(held_lane), 8'(held_node)};
      end
      default: begin
        entry = table_read(TABLE_NEXT_HOP, held_next_hop, 1'b0, "held next hop");
        reg_write_data(REG_TBL_DATA0, entry[31:0]);
        reg_write_data(REG_TBL_DATA1, entry[63:32]);
        address = REG_TBL_CMD;
        data = {1'b1, 5'd0, 2'(TABLE_NEXT_HOP), 13'd0, 11'(held_next_hop)};
      end
    endcase
    reg_start(kind != HELD_READ, address, data);
    start = cycle;
    wait_reg_ack(2000, ack_cycle, ack_time);
    reg_finish(address, bound_of(address), data);
    latency = int'(ack_cycle - start);
  endtask

  // every kind of access, with rst_n at its minimum length at each point of the handshake
  static task automatic held_accesses();
    int latency;
    string names [4];
    names = '{"register write", "register read", "TRIE_CMD write", "TBL_CMD write"};
    held_targets();
    for (int kind = 0; kind < 4; kind++) begin
      held_outcomes[kind] = '{0, 0};
      held_longest[kind] = 0.0;
      held_latency(kind, latency);
      $display("%s: acknowledged %0d clk cycles after reg_req rises", names[kind], latency);

      // reg_req rises while rst_n is held, one reg_clk cycle apart
      for (int offset = 0; offset < CORE_RESET_CYCLES; offset += 9)
        held_access(kind, 1'b1, offset);

      // reset after the request rises, up to just before reg_ack rises
      for (int offset = 0; offset < latency; offset += 2)
        held_access(kind, 1'b0, offset);
      held_access(kind, 1'b0, latency - 1);
      $display("%s held across a core reset: %0d run after the reset, %0d acknowledged before it", names[kind],
               held_outcomes[kind][OUTCOME_RERUN], held_outcomes[kind][OUTCOME_KEPT]);
      $display("%s held across a core reset: reg_ack at most %0.1f ns after rst_n rose", names[kind],
               held_longest[kind]);
      if (held_outcomes[kind][OUTCOME_RERUN] == 0 || held_outcomes[kind][OUTCOME_KEPT] == 0)
        fail($sformatf("%s: the resets did not fall on both sides of the core's acknowledge", names[kind]));
    end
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
      age_period_away_from_reset();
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
