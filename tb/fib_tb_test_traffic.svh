// Traffic runs: workload, phases, tables, random

  // cycles per result over logged results of one L3 type
  static function automatic real cycles_per_result(input logic [1:0] l3);
    longint first;
    longint last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (result_log[i])
      if (result_log[i].header[HDR_L3_LSB +: 2] == l3) begin
        if (first < 0)
          first = longint'(result_log[i].received);
        last = longint'(result_log[i].received);
        count++;
      end
    if (count < 2)
      return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  static task automatic check_counters_learning();
    wait_maintenance_idle();
    check_counter(REG_LEARNED, expect_learned, "LEARNED");
    check_counter(REG_STATION_MOVES, expect_station_moves, "STATION_MOVES");
    check_counter(REG_LEARN_DROPPED, expect_learn_dropped, "LEARN_DROPPED");
    check_counter(REG_ECC_UNCORRECTABLE, expect_ecc_uncorrectable, "ECC_UNCORRECTABLE");
  endtask

  static task automatic print_launch_to_result();
    for (int p = 0; p < 3; p++)
      $display("latency from hdr_valid at arrival phase %0d: %0d cycles", p, latency_by_phase[p]);
    if (latency_by_phase[0] < 0 || latency_by_phase[1] < 0 || latency_by_phase[2] < 0)
      fail("not every arrival phase was seen");
    else if (latency_by_phase[0] + latency_by_phase[1] + latency_by_phase[2] != 3 * latency_min() + 3)
      fail("the three arrival phases do not wait 0, 1 and 2 cycles for launch");
    $display("FIGURE launch_to_result %0d", latency_min() - 1);
  endtask

  // sustained load, then an idle window with aging for the power figures
  static task automatic test_workload();
    real v4_rate;
    real v6_rate;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    logic [31:0] value;

    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b1, 1'b0);

    // every arrival phase once
    for (int i = 0; i < 12; i++) begin
      send_header(mixed_header(L3_IPV4, 0), 4);
    end
    drain_results();

    // back-to-back IPv4, then IPv6
    log_results = 1'b1;
    result_log.delete();
    full_start = $realtime;
    send_mixed(1500, L3_IPV4, 3);
    send_mixed(700, L3_IPV6, 3);
    drain_results();
    full_end = $realtime;
    log_results = 1'b0;
    v4_rate = cycles_per_result(L3_IPV4);
    v6_rate = cycles_per_result(L3_IPV6);
    $display("FIGURE v4_cycles_per_lookup %0.3f", v4_rate);
    $display("FIGURE v6_cycles_per_lookup %0.3f", v6_rate);
    if (v4_rate > 3.0 || v4_rate == 0.0)
      fail($sformatf("IPv4 lookup rate %0.3f cycles, goal 3.0", v4_rate));
    if (v6_rate > 6.0 || v6_rate == 0.0)
      fail($sformatf("IPv6 lookup rate %0.3f cycles, goal 6.0", v6_rate));
    print_launch_to_result();
    $display("FIGURE cycles %0d", longint'((full_end - full_start) / period_ns));

    // idle: clocks running, no headers, aging at a normal rate
    reg_write32(REG_AGE_PERIOD, 32'd255);
    set_ctrl(1'b1, 1'b1, 1'b1);
    idle_start = $realtime;
    idle_cycles(12000);
    idle_end = $realtime;
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    set_ctrl(1'b1, 1'b1, 1'b0);
    check_counters_learning();
    check_counter(REG_AGED, 0, "AGED");
    check_counter(REG_INSERT_FAILED, 0, "INSERT_FAILED");
    reg_read32(REG_LQ_PEAK, value);
    $display("learn queue peak in the workload %0d", value);
  endtask

  // full rate at each arrival phase against the frame
  static task automatic test_phases();
    logic [255:0] header;
    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b0, 1'b0);
    for (int phase = 0; phase < 3; phase++) begin
      idle_cycles(phase + 1);
      send_mixed(300, L3_IPV4, 0);
      idle_cycles(1);
      send_mixed(120, 0, 0);
    end
    drain_results();
    print_launch_to_result();

    // spacing of 3, 4 and 5 cycles moves the phase on every header
    for (int i = 0; i < 240; i++) begin
      header = mixed_header(0, 0);
      send_header(header, (header[HDR_L3_LSB +: 2] == L3_IPV6 ? 6 : 3) + (i % 3) + (i % 7 == 0 ? 3 : 0));
    end
    drain_results();

    // frame phase after periods in which only age steps wake the engine
    phases_after_age_wakes();

    set_ctrl(1'b0, 1'b0, 1'b0);
    send_mixed(60, 0, 0);
  endtask

  // one header whose hdr_valid edge falls at the given arrival phase, spaced as the parser would
  static task automatic send_at_phase(input int phase);
    logic [255:0] header;
    while ((cycle + 2) % 3 != phase || longint'(cycle + 2) - last_header_cycle < (last_header_ipv6 ? 6 : 3))
      @(negedge clk);
    header = mixed_header(0, 0);
    send_header(header, header[HDR_L3_LSB +: 2] == L3_IPV6 ? 6 : 3);
  endtask

  // trie writes to every lane at a node that no route uses, read back, and one reachable node changed
  static task automatic trie_writes_in_traffic(input int index);
    logic [63:0] node;
    int route;
    int lane;
    int reachable;
    for (int l = 0; l < 8; l++) begin
      node = random_node(16'(random32()), random_below(256), 1'b0);
      trie_write(l, index, node);
      table_check(TABLE_TRIE, l * 256 + index, "trie read-back after engine wakes");
    end
    route = random_below(route_count);
    lane = random_below(route_depth[route] < 8 ? route_depth[route] : 8);
    reachable = -1;
    for (int i = 0; i < 240; i++)
      if (trie_defined[lane][i] && trie_table[lane][i][NODE_VALID] && (reachable < 0 || random_below(3) == 0))
        reachable = i;
    node = trie_table[lane][reachable];
    node[NODE_INT_LSB +: 15] = 15'(random32()) & 15'h007F;
    node[NODE_RESULT_LSB +: 10] = 10'(random_below(NEXT_HOPS - popcount16(16'(node[14:0]))));
    node[NODE_PARITY] = ^node[49:0];
    table_write_in_flight(TABLE_TRIE, lane * 256 + reachable, node);
    trie_write(lane, reachable, node);
    settle_table_write(serial_count);
  endtask

  // Age steps at a short AGE_PERIOD wake the engine while no lookup is in flight. Headers that follow
  // such a period, at each arrival phase, must keep the latency of their phase and match the model,
  // and trie writes among them must keep to the lanes' free cycles.
  static task automatic phases_after_age_wakes();
    int periods [4];
    int witness_way;
    int witness_index;
    int position;
    int way;
    longint aging_from;
    longint steps;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;

    // the station entry that the sweep reaches first among those that are never an SA, so that no
    // lookup sets its hit bit again; no age step has run in this run yet
    position = 4096;
    for (int s = 0; s < station_count; s++) begin
      way = mac_find(station_key[s]);
      if (station_kind[s] != STATION_UNICAST && way >= 0 && 4 * int'(mac_index(way, station_key[s])) + way < position)
      begin
        position = 4 * int'(mac_index(way, station_key[s])) + way;
        witness_way = way;
        witness_index = mac_index(way, station_key[s]);
      end
    end
    mac_read(witness_way, witness_index, key_word, data, flags);
    if (!flags[2])
      fail($sformatf("hit bit of way %0d index %0d clear before aging", witness_way, witness_index));

    periods = '{3, 4, 5, 7};
    steps = 0;
    foreach (periods[p]) begin
      reg_write32(REG_AGE_PERIOD, 32'(periods[p]));
      set_ctrl(1'b1, 1'b0, 1'b1);
      aging_from = cycle;
      $display("lookups after age steps alone, AGE_PERIOD %0d, from cycle %0d", periods[p], cycle);

      // single headers after idle periods, each arrival phase
      for (int phase = 0; phase < 3; phase++) begin
        idle_cycles(150 + random_below(40));
        send_at_phase(phase);
      end

      // a trie write while lookups are idle, then headers at each phase
      idle_cycles(150 + random_below(40));
      trie_write(p, 253, random_node(16'(random32()), random_below(256), 1'b0));
      table_check(TABLE_TRIE, p * 256 + 253, "trie read-back after age wakes");
      for (int phase = 0; phase < 3; phase++)
        send_at_phase((phase + p) % 3);

      // full rate after an idle period, with trie writes among the lookups
      idle_cycles(150 + random_below(40));
      send_at_phase(p % 3);
      fork
        send_mixed(300, 0, 0);
        begin
          idle_cycles(20 + random_below(40));
          trie_writes_in_traffic(252);
        end
      join
      drain_results();
      steps += (longint'(cycle) - aging_from) / longint'(3 * (periods[p] + 1)) - 1;
    end

    // age steps reach the witness, then aging stops
    while (steps <= longint'(position)) begin
      idle_cycles(3 * (periods[3] + 1));
      steps++;
    end
    set_ctrl(1'b1, 1'b0, 1'b0);
    mac_read(witness_way, witness_index, key_word, data, flags);
    if (flags[2])
      fail($sformatf("hit bit of way %0d index %0d still set after about %0d age steps", witness_way, witness_index,
                     steps));
    check_counter(REG_AGED, 0, "AGED after less than one sweep");
  endtask

  // serial number of the next header; results up to it are checked once this returns
  static task automatic settle_table_write(input int unsigned serial);
    while (pending.size() > 0 && pending[0].serial < serial)
      @(negedge clk);
    table_write_settled();
  endtask

  static task automatic background_traffic(input int count);
    send_mixed(count, 0, 0);
  endtask

  // register writes and reads of every table, many under full-rate traffic
  static task automatic test_tables();
    logic [63:0] value;
    logic [63:0] node;
    logic [31:0] data;
    int route;
    int lane;
    int index;
    int parity_before;
    logic [15:0] unlisted [12];

    bench_power_up();
    reg_check(REG_SCRATCH, 0, "SCRATCH after reset");
    unlisted = '{16'h0002, 16'h0003, 16'h0007, 16'h00FF, 16'h0104, 16'h0107, 16'h010D, 16'h0113, 16'h012B,
                 16'h0200, 16'h8001, 16'hFFFF};
    foreach (unlisted[i]) begin
      reg_write32(unlisted[i], random32() | 32'h1);
      reg_check(unlisted[i], 0, "unlisted address");
    end
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_write32(REG_ID, 32'h12345678);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 4; i++) begin
      data = random32();
      reg_write32(REG_SCRATCH, data);
      reg_check(REG_SCRATCH, data, "SCRATCH");
    end
    reg_write32(REG_AGE_PERIOD, 32'hA5C3_0F1E);
    reg_check(REG_AGE_PERIOD, 32'hA5C3_0F1E, "AGE_PERIOD");
    reg_write32(REG_AGE_PERIOD, 32'd0);

    setup_tables();
    set_ctrl(1'b1, 1'b0, 1'b0);
    reg_check(REG_CTRL, 32'd1, "CTRL");

    // trie writes to every lane while traffic runs at full rate
    fork
      background_traffic(2200);
      begin
        idle_cycles(60);
        for (int l = 0; l < 16; l++) begin
          lane = l % 8;
          index = 240 + l / 8;
          node = random_node(16'(random32()), random_below(256), 1'b0);
          trie_write(lane, index, node);
          $display("trie write lane %0d acknowledged after %0d reg_clk cycles", lane, reg_last_cycles);
          table_check(TABLE_TRIE, lane * 256 + index, "trie read-back under traffic");
        end

        // a reachable node changes: lookups after the acknowledge see it
        for (int r = 0; r < 3; r++) begin
          route = r == 0 ? 0 : route_count - r;
          lane = random_below(route_depth[route] < 8 ? route_depth[route] : 8);
          for (int i = 0; i < 256; i++)
            if (trie_defined[lane][i] && trie_table[lane][i][NODE_VALID] && i < 240 && random_below(4) == 0)
              index = i;
          node = trie_table[lane][index];
          node[NODE_INT_LSB +: 15] = 15'(random32()) & 15'h007F;
          node[NODE_RESULT_LSB +: 10] = 10'(random_below(NEXT_HOPS - popcount16(16'(node[14:0]))));
          node[NODE_PARITY] = ^node[49:0];
          table_write_in_flight(TABLE_TRIE, lane * 256 + index, node);
          trie_write(lane, index, node);
          settle_table_write(serial_count);
        end

        // prefix, next-hop and multicast entries under traffic
        for (int i = 0; i < 4; i++) begin
          index = random_below(NEXT_HOPS);
          value = random64();
          table_write_in_flight(TABLE_NEXT_HOP, index, value);
          table_write_entry(TABLE_NEXT_HOP, index, value);
          settle_table_write(serial_count);
          table_check(TABLE_NEXT_HOP, index, "next-hop read-back");
          index = 1 + random_below(3);
          value = random64();
          table_write_in_flight(TABLE_MULTICAST, index, value);
          table_write_entry(TABLE_MULTICAST, index, value);
          settle_table_write(serial_count);
          table_check(TABLE_MULTICAST, index, "multicast read-back");
        end
        index = {region_ipv6[0], region_top[0]};
        value = table_read(TABLE_PREFIX, index, 1'b0, "prefix");
        value[FL_LEN_LSB +: 4] = 4'(random_below(11));
        value[FL_NH_LSB +: 10] = 10'(random_below(NEXT_HOPS));
        value[FL_NH_VALID] = 1'b1;
        table_write_in_flight(TABLE_PREFIX, index, value);
        table_write_entry(TABLE_PREFIX, index, value);
        settle_table_write(serial_count);
        for (int i = 0; i < 2048; i++)
          if (prefix_defined[i])
            table_check(TABLE_PREFIX, i, "prefix read-back");
      end
    join
    drain_results();

    // a node with bad parity ends the walk and is counted
    reg_read32(REG_TRIE_PARITY, data);
    parity_before = data;
    route = 0;
    for (int r = 0; r < route_count; r++)
      if (route_depth[r] >= 4 && !route_ipv6[r])
        route = r;
    index = -1;
    for (int i = 0; i < region_count; i++)
      if (region_route[i] == route)
        index = i;
    value = table_read(TABLE_PREFIX, {region_ipv6[index], region_top[index]}, 1'b0, "prefix");
    node = table_read(TABLE_TRIE, value[FL_NODE_LSB +: 8], 1'b0, "level 0");
    node = table_read(TABLE_TRIE, 256 + int'(node[NODE_CHILD_LSB +: 8]), 1'b0, "level 1");
    lane = 2;
    data = node[NODE_CHILD_LSB +: 8];
    node = table_read(TABLE_TRIE, 512 + int'(data), 1'b0, "level 2");
    value = node;
    node[NODE_PARITY] = ~node[NODE_PARITY];
    trie_write(lane, data, node);
    parity_errors_seen = 0;
    for (int i = 0; i < 60; i++)
      send_header(make_header(station_key[station_of_kind(STATION_ROUTER)][47:0], 48'h0000_5E00_0001, STATION_VLAN,
                              6'd1, L3_IPV4, region_address(index), random32()), 3);
    drain_results();
    if (parity_errors_seen == 0)
      fail("no header reached the node with bad parity");
    check_counter(REG_TRIE_PARITY, parity_before + parity_errors_seen, "TRIE_PARITY");
    trie_write(lane, data, value);
    send_mixed(100, 0, 0);

    // hit bits set by register writes, every column and every row of each bank
    drain_results();
    hit_bit_pattern();
    send_mixed(60, 0, 0);

    // child index from the external bitmap, at every level of lanes 0 to 7
    child_fan_out();
  endtask

  // Node rows of the fan-out, above every route chain and below the nodes written under traffic
  localparam int FAN_CHILD = 192;
  localparam int FAN_TOP = 208;
  localparam logic [9:0] FAN_REGION = 10'h3E0;

  // An IPv6 region whose nodes at levels 0 to 7 have all sixteen child bits set. Below each, child
  // + n of the next level is a leaf with one prefix of length 10 + 4 (L + 1) for every nibble n but
  // 15, which leads on to the next full node; level 8 has a leaf for all sixteen. The walk for nibble
  // n at level L goes to child + popcount(external below bit n) = child + n, so the prefix length
  // names the level and the next hop names the leaf.
  static task automatic child_fan_out();
    logic [67:0] extended;
    logic [63:0] ip;
    logic [191:0] result;
    int router;
    int level;
    int nibble;
    int expected_length [$];
    int expected_hop [$];

    for (int l = 0; l < 8; l++) begin
      trie_write(l, l == 0 ? FAN_TOP : FAN_CHILD + 15, trie_node(15'd0, 16'hFFFF, 8'(FAN_CHILD), 10'd0, 1'b1));
      for (int n = 0; n < 16; n++)
        if (n != 15 || l == 7)
          trie_write((l + 1) % 8, FAN_CHILD + n, trie_node(15'h0001, 16'd0, 8'd0, 10'(n + 16 * (l % 2)), 1'b1));
    end
    table_write_entry(TABLE_PREFIX, {1'b1, FAN_REGION}, 64'(prefix_entry(10'd0, 1'b0, 4'd0, 8'(FAN_TOP), 1'b1)));

    router = station_of_kind(STATION_ROUTER);
    log_results = 1'b1;
    result_log.delete();
    for (int l = 0; l < 8; l++)
      for (int n = 0; n < 16; n++)
        if (n != 15 || l == 7) begin
          extended = {random64(), 4'd0};
          extended[67:58] = FAN_REGION;
          for (int k = 0; k < l; k++)
            extended[54 - 4 * k +: 4] = 4'hF;
          extended[54 - 4 * l +: 4] = 4'(n);
          ip = extended[67:4];
          send_header(make_header(station_key[router][47:0], 48'h0000_5E00_0001, station_key[router][59:48], 6'd1,
                                  L3_IPV6, ip, random32()), 6);
          expected_length.push_back(14 + 4 * l);
          expected_hop.push_back(n + 16 * (l % 2));
        end
    drain_results();
    log_results = 1'b0;

    if (result_log.size() != expected_length.size())
      fail($sformatf("fan-out: %0d results for %0d lookups", result_log.size(), expected_length.size()));
    foreach (result_log[i])
      if (i < expected_length.size()) begin
        result = result_log[i].result;
        level = (expected_length[i] - 14) / 4;
        nibble = expected_hop[i] - 16 * (level % 2);
        if (!result[RES_LPM_HIT] || int'(result[RES_LEN_LSB +: 7]) != expected_length[i]
            || result[RES_NEXTHOP_LSB +: 64] !== next_hop_table[expected_hop[i]])
          fail($sformatf("fan-out: nibble %0d at level %0d (lane %0d) gave lpm_hit %b length %0d next hop %h, expected length %0d and entry %0d (%h)",
                         nibble, level, level, result[RES_LPM_HIT], result[RES_LEN_LSB +: 7],
                         result[RES_NEXTHOP_LSB +: 64], expected_length[i], expected_hop[i],
                         next_hop_table[expected_hop[i]]));
      end
  endtask

  // seeded mix of traffic, learning, station moves and register accesses
  static task automatic test_random();
    logic [59:0] learned [$];
    logic [255:0] header;
    logic [59:0] key;
    logic [31:0] data;
    int gap;
    int count;

    bench_power_up();
    setup_tables();
    set_ctrl(1'b1, 1'b1, 1'b0);
    drop_allowed = 1'b1;

    for (int round = 0; round < 4; round++) begin
      count = 250 + random_below(150);
      fork
        for (int i = 0; i < count; i++) begin
          header = mixed_header(0, 8);
          if (random_below(100) < 8 && learned.size() > 0) begin
            key = learned[random_below(learned.size())];
            header[HDR_DA_LSB +: 48] = key[47:0];
            header[HDR_VLAN_LSB +: 12] = key[59:48];
          end
          if (random_below(100) < 4) begin
            key = station_key[station_of_kind(STATION_UNICAST)];
            header[HDR_SA_LSB +: 48] = key[47:0];
            header[HDR_VLAN_LSB +: 12] = key[59:48];
            header[HDR_PORT_LSB +: 6] = 6'(random32());
          end
          if (header[HDR_SA_LSB +: 48] != 0 && !mac_present(header_sa_key(header)))
            learned.push_back(header_sa_key(header));
          gap = header[HDR_L3_LSB +: 2] == L3_IPV6 ? 6 : 3;
          gap += random_below(4) == 0 ? random_below(5) : 0;
          send_header(header, gap);
        end
        for (int i = 0; i < 6; i++) begin
          case (random_below(4))
            0: begin
              data = random32();
              reg_write32(REG_SCRATCH, data);
              reg_check(REG_SCRATCH, data, "SCRATCH under traffic");
            end
            1: table_check(TABLE_NEXT_HOP, random_below(NEXT_HOPS), "next-hop read under traffic");
            2: reg_check(REG_ID, ID_VALUE, "ID under traffic");
            default: table_check(TABLE_TRIE, route_count > 0 ? lane_next[0] - 1 : 0, "trie read under traffic");
          endcase
        end
      join
      check_counters_learning();
      while (learned.size() > 24)
        void'(learned.pop_front());
    end
    drop_allowed = 1'b0;
    $display("random run: %0d learn events dropped at a full queue", learn_drops_seen);
    check_counter(REG_INSERT_FAILED, 0, "INSERT_FAILED");
    for (int s = 0; s < station_count; s++)
      for (int w = 0; w < 4; w++)
        if (mac_key[w][mac_index(w, station_key[s])][59:0] == station_key[s])
          mac_check(w, mac_index(w, station_key[s]), "station after random traffic");
  endtask
