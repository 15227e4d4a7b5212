// Register MAC accesses against a running invalidate sweep, and invalidates of double-bit errors
// at a full learn queue

  // sweep length in reg_clk cycles, from the first sweep of the run
  static int sweep_reg_cycles;

  // places of the case's damaged entries, which keys chosen later must not reach
  static int place_way [192];
  static int place_index [192];
  static logic [59:0] place_key [192];
  static int place_count;

  // SA of lookups that must neither hit nor learn: a locally administered individual address
  localparam logic [47:0] PROBE_SA = 48'h0200_0000_00AA;

  static function automatic bit place_used(input int way, input int index);
    for (int p = 0; p < place_count; p++)
      if (place_way[p] == way && place_index[p] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // a key of the VLAN that is not held, with the given index in one way; with all_free, none of its
  // candidates is valid in the model or a place of the case
  static function automatic logic [59:0] key_at(input int way, input int index, input logic [11:0] vlan,
                                                input bit all_free);
    logic [60:0] solved;
    bit fits;
    int candidate;
    fits = 1'b0;
    solved = '0;
    for (int tries = 0; tries < 64 && !fits; tries++) begin
      solved = solve_key(4'(1 << way), 10'(index), 10'(index), 10'(index), 10'(index), random_station(vlan, 1'b0),
                         INDIVIDUAL_COLUMNS);
      fits = solved[60] && !mac_present(solved[59:0]) && floating_find(solved[59:0]) < 0;
      if (fits && all_free)
        for (int w = 0; w < 4; w++) begin
          candidate = mac_index(w, solved[59:0]);
          if (mac_key[w][candidate][KEY_VALID] || place_used(w, candidate))
            fits = 1'b0;
        end
    end
    if (!fits)
      model_error($sformatf("no key of VLAN %h solves way %0d index %0d", vlan, way, index));
    return solved[59:0];
  endfunction

  // an index from low to low + span - 1 whose entry in the way is invalid in the model
  static function automatic int free_index(input int way, input int low, input int span);
    int index;
    index = low + random_below(span);
    for (int tries = 0; tries < 64 && (mac_key[way][index][KEY_VALID] || place_used(way, index)); tries++)
      index = low + random_below(span);
    return index;
  endfunction

  // a key of the VLAN none of whose candidates is valid in the model or a place of the case
  static function automatic logic [59:0] free_key(input logic [11:0] vlan);
    int index;
    index = random_below(1024);
    while (mac_key[0][index][KEY_VALID] || place_used(0, index))
      index = random_below(1024);
    return key_at(0, index, vlan, 1'b1);
  endfunction

  // the sweep from power-up, timed to its end as SWEEP shows it
  static task automatic run_sweep_timed();
    longint start;
    start = cycle;
    run_sweep();
    sweep_reg_cycles = int'(real'(cycle - start) * period_ns / 8.0) + 1;
    $display("invalidate sweep: SWEEP read 0 %0d clk cycles after its start, %0d reg_clk cycles", cycle - start,
             sweep_reg_cycles);
  endtask

  static task automatic wait_sweep_end(input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    value = 32'd1;
    while (value[0] === 1'b1 && cycle - start < 40000)
      reg_read32(REG_SWEEP, value);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: invalidate sweep does not end", what));
  endtask

  // A MAC_CMD write while the sweep runs. The access waits for the sweep, so its bound is the
  // sweep's length and the command's own. SWEEP is read right after the acknowledge: the access is
  // done, so the sweep must have ended before it.
  static task automatic mac_command_in_sweep(input logic [31:0] command, input longint started, input string what);
    logic [31:0] unused;
    logic [31:0] value;
    longint issued;
    int waited;

    // the case needs the sweep still running when the command is written
    reg_read32(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("%s: the sweep ended %0d clk cycles after its start, before MAC_CMD was written", what,
                     cycle - started));
    issued = cycle;
    reg_start(1'b1, REG_MAC_CMD, command);
    reg_finish(REG_MAC_CMD, sweep_reg_cycles + CMD_BOUND, unused);
    shadow[REG_MAC_CMD] = command;
    shadow_valid[REG_MAC_CMD] = 1'b1;
    waited = reg_last_cycles;
    reg_read32(REG_SWEEP, value);
    $display("%s: MAC_CMD %h written %0d clk cycles after the sweep start, acknowledged after %0d reg_clk cycles, SWEEP then %0d",
             what, command, issued - started, waited, value[0]);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: MAC_CMD %h acknowledged %0d reg_clk cycles after reg_req rose, while SWEEP still reads 1",
                     what, command, waited));
    wait_sweep_end(what);
  endtask

  // sweep start, then the data registers and the command a set time later
  static task automatic sweep_then_command(input int delay, input logic [31:0] data [4], input bit with_data3,
                                           input logic [31:0] command, input string what);
    longint started;
    started = cycle;
    reg_write32(REG_SWEEP, 32'd1);
    idle_cycles(delay);
    reg_write32(REG_MAC_DATA0, data[0]);
    reg_write32(REG_MAC_DATA1, data[1]);
    reg_write32(REG_MAC_DATA2, data[2]);
    if (with_data3)
      reg_write32(REG_MAC_DATA3, data[3]);
    mac_command_in_sweep(command, started, what);
    model_sweep();
  endtask

  // one lookup of the key, checked by the model, and its DA hit and port map seen in the result
  static task automatic lookup_key(input logic [59:0] key, input bit hit, input logic [5:0] port, input string what);
    logic [191:0] result;
    log_results = 1'b1;
    result_log.delete();
    send_header(make_header(key[47:0], PROBE_SA, key[59:48], 6'd1, L3_NONE, '0, random32()), 3);
    drain_results();
    log_results = 1'b0;
    if (result_log.size() != 1) begin
      fail($sformatf("%s: %0d results for one lookup", what, result_log.size()));
      return;
    end
    result = result_log[0].result;
    if (result[RES_DA_HIT] !== hit)
      fail($sformatf("%s: a header whose DA is the key reports da_hit %b, expected %b", what, result[RES_DA_HIT], hit));
    else if (hit && result[RES_PORTMAP_LSB +: 64] !== 64'd1 << port)
      fail($sformatf("%s: the DA hit has port map %h, expected port %0d", what, result[RES_PORTMAP_LSB +: 64], port));
  endtask

  // Register MAC accesses written 100 to 400 cycles after the sweep start: inserts by key at
  // indexes that the sweep has passed and at indexes ahead of it, reads of entries ahead of it,
  // raw writes and a delete. Each is acknowledged after the sweep has ended, so an insert or write
  // survives the sweep, and a read returns the entry as the sweep left it.
  static task automatic test_sweep_order();
    logic [59:0] key;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [33:0] stored;
    logic [31:0] words [4];
    logic [11:0] vlan;
    int index;
    int way;
    int delay;
    bit ahead;
    string place;
    string what;

    bench_power_up();
    run_sweep_timed();
    table_write_entry(TABLE_PREFIX, 0, '0);
    table_write_entry(TABLE_PREFIX, 1024, '0);
    set_ctrl(1'b1, 1'b0, 1'b0);
    place_count = 0;

    // inserts by key; the key's other candidates are free, so the insert takes way 0
    for (int t = 0; t < 7; t++) begin
      delay = 100 + 50 * t;
      ahead = t % 2 == 0;
      index = ahead ? free_index(0, 512, 512) : free_index(0, 0, 16);
      vlan = 12'(1 + random_below(4094));
      key = key_at(0, index, vlan, 1'b1);
      key_word = mac_key_word(key, 1'b0);
      data = mac_data(6'd5, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'(t));
      place = ahead ? "ahead of the sweep" : "swept";
      what = $sformatf("insert %0d during the sweep (way 0 index %0d, %s)", t, index, place);
      words = '{key_word[31:0], key_word[63:32], {5'd0, data}, 32'd0};
      sweep_then_command(delay, words, 1'b0, MAC_INSERT, what);
      if (model_register_insert(key_word, ecc_encode(data)) != 0)
        model_error($sformatf("%s: the model does not put the key in way 0", what));
      mac_check(0, index, what);
      lookup_key(key, 1'b1, 6'd5, what);
    end

    // reads of valid entries ahead of the sweep return them invalid, as the sweep leaves them
    for (int t = 0; t < 3; t++) begin
      delay = 120 + 130 * t;
      way = t + 1;
      index = free_index(way, 600, 424);
      key = key_at(way, index, STATION_VLAN, 1'b0);
      mac_place(way, index, mac_key_word(key, 1'b0), mac_data(6'd9, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      mac_check(way, index, "entry written before the sweep");
      what = $sformatf("read %0d during the sweep (way %0d index %0d, ahead of the sweep)", t, way, index);
      // data registers hold other words, so that a read that loads nothing shows
      words[0] = random32();
      words[1] = random32() | 32'h1000_0000;
      words[2] = random32();
      words[3] = 32'd0;
      sweep_then_command(delay, words, 1'b0, {20'd0, 2'(way), 10'(index)}, what);
      for (int i = 0; i < 4; i++) begin
        reg_read32(REG_MAC_DATA0 + 16'(i), words[i]);
        shadow[REG_MAC_DATA0 + 16'(i)] = words[i];
        shadow_valid[REG_MAC_DATA0 + 16'(i)] = 1'b1;
      end
      if ({words[1], words[0]} !== mac_key[way][index])
        fail($sformatf("%s: key word %h, expected %h as the sweep leaves the entry", what, {words[1], words[0]},
                       mac_key[way][index]));
      mac_check(way, index, what);
    end

    // raw writes ahead of the sweep
    for (int t = 0; t < 2; t++) begin
      delay = 180 + 170 * t;
      way = 3 - t;
      index = free_index(way, 700, 324);
      key = key_at(way, index, STATION_VLAN, 1'b1);
      key_word = mac_key_word(key, 1'b0);
      stored = ecc_encode(mac_data(6'd5, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      what = $sformatf("raw write %0d during the sweep (way %0d index %0d, ahead of the sweep)", t, way, index);
      words = '{key_word[31:0], key_word[63:32], stored[31:0], {30'd0, stored[33:32]}};
      sweep_then_command(delay, words, 1'b1, MAC_RAW | {20'd0, 2'(way), 10'(index)}, what);
      model_mac_write(way, index, key_word, stored);
      mac_check(way, index, what);
      lookup_key(key, 1'b1, 6'd5, what);
    end

    // a delete of a key ahead of the sweep: acknowledged after it, the key gone
    index = free_index(0, 800, 224);
    key = key_at(0, index, STATION_VLAN, 1'b1);
    mac_insert(mac_key_word(key, 1'b0), mac_data(6'd5, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    lookup_key(key, 1'b1, 6'd5, "key before a delete during the sweep");
    what = $sformatf("delete during the sweep (way 0 index %0d, ahead of the sweep)", index);
    words = '{key[31:0], {4'd0, key[59:32]}, 32'd0, 32'd0};
    sweep_then_command(250, words, 1'b0, MAC_DELETE, what);
    model_register_delete(key);
    for (int w = 0; w < 4; w++)
      mac_check(w, mac_index(w, key), what);
    lookup_key(key, 1'b0, 6'd0, what);
    check_counters_learning();
  endtask

  // mac_check on values already read
  static task automatic mac_compare(input int way, input int index, input logic [63:0] key_word, input logic [26:0] data,
                                    input logic [2:0] flags, input string what);
    logic [28:0] decoded;
    decoded = ecc_decode(mac_word[way][index]);
    if (key_word !== mac_key[way][index])
      fail($sformatf("%s: MAC way %0d index %0d key %h, model %h", what, way, index, key_word, mac_key[way][index]));
    else if (key_word[KEY_VALID] && (data !== decoded[26:0] || flags[1:0] !== {decoded[28], decoded[27]}))
      fail($sformatf("%s: MAC way %0d index %0d data %h flags %b, model %h flags %b", what, way, index, data,
                     flags[1:0], decoded[26:0], {decoded[28], decoded[27]}));
  endtask

  // entries of the VLAN, each at its own index in way n % 4, with two bits of the stored word flipped
  static task automatic damaged_entries(input int count, input logic [11:0] vlan, output int first);
    logic [59:0] key;
    logic [26:0] data;
    int way;
    int index;
    int first_bit;
    int second_bit;
    first = place_count;
    for (int n = 0; n < count; n++) begin
      way = n % 4;
      index = random_below(1024);
      while (mac_key[way][index][KEY_VALID] || place_used(way, index))
        index = random_below(1024);
      key = key_at(way, index, vlan, 1'b0);
      data = mac_data(6'(random32()), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'(random32()));
      first_bit = random_below(34);
      second_bit = (first_bit + 1 + random_below(33)) % 34;
      mac_write_raw(way, index, mac_key_word(key, 1'b0), ecc_encode(data) ^ (34'd1 << first_bit) ^ (34'd1 << second_bit));
      place_way[place_count] = way;
      place_index[place_count] = index;
      place_key[place_count] = key;
      place_count++;
    end
  endtask

  // Open invalidates decided from the table: each entry read once. Returns how many are still held.
  static task automatic settle_invalidates(input string what, output int held_count);
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    int index;
    bit held;
    held_count = 0;
    for (int o = 0; o < open_count; o++) begin
      index = mac_index(open_way[o], open_key[o]);
      mac_read(open_way[o], index, key_word, data, flags);
      held = key_word[KEY_VALID] && key_word[59:0] == open_key[o];
      model_invalidate_settle(o, held);
      mac_compare(open_way[o], index, key_word, data, flags, what);
      if (held) begin
        held_count++;
        if (!flags[1])
          fail($sformatf("%s: entry still held in way %0d index %0d reads without its double-bit error", what, open_way[o],
                         index));
      end
    end
    model_invalidates_closed();
  endtask

  // damaged entries looked up once each, one header every gap cycles, with the given SA and ingress port
  static task automatic damaged_burst(input int first, input int count, input logic [47:0] sa, input logic [5:0] port,
                                      input int gap);
    for (int p = first; p < first + count; p++)
      send_header(make_header(place_key[p][47:0], sa, place_key[p][59:48], port, L3_NONE, '0, random32()), gap);
  endtask

  // results of the damaged entries' lookups: each a DA miss with ecc_uncorrectable, none a learn drop
  static task automatic check_damaged_results(input string what);
    foreach (result_log[i])
      for (int p = 0; p < place_count; p++)
        if (header_da_key(result_log[i].header) == place_key[p]) begin
          if (result_log[i].result[RES_DA_HIT] || !result_log[i].result[RES_ECC_UNCORR])
            fail($sformatf("%s: lookup of damaged entry %0d reports da_hit %b ecc_uncorrectable %b, expected a miss with the flag",
                           what, p, result_log[i].result[RES_DA_HIT], result_log[i].result[RES_ECC_UNCORR]));
          if (result_log[i].result[RES_LEARN_DROP])
            fail($sformatf("%s: lookup of damaged entry %0d reports learn_drop", what, p));
        end
  endtask

  // A burst of lookups of entries with double-bit errors, one every 3 cycles with learning off.
  // Each queues an invalidate, which takes a learn-queue place; one that finds the queue full is
  // lost and is not a dropped learn event. A second, slower round invalidates the entries left.
  // Then with learning on, new SAs behind such a burst are dropped and counted, and the
  // invalidates lost with them are not.
  static task automatic test_ecc_burst();
    int first;
    int held;
    int held_learn;
    int drops;
    int learned_keys;
    logic [31:0] peak;
    logic [59:0] station;
    logic [59:0] learn_key [4];
    logic [5:0] learn_port [4];

    bench_power_up();
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    table_write_entry(TABLE_PREFIX, 1024, '0);
    set_ctrl(1'b1, 1'b0, 1'b0);
    place_count = 0;

    // 64 damaged entries, 16 in each way
    damaged_entries(64, STATION_VLAN, first);
    for (int p = 0; p < 4; p++)
      mac_check(place_way[p], place_index[p], "damaged entry as written");

    // first round at full rate, then 2,000 idle cycles
    invalidate_may_be_lost = 1'b1;
    log_results = 1'b1;
    result_log.delete();
    damaged_burst(first, 64, PROBE_SA, 6'd1, 3);
    idle_cycles(2000);
    drain_results();
    log_results = 1'b0;
    invalidate_may_be_lost = 1'b0;
    if (result_log.size() != 64)
      fail($sformatf("first round: %0d results for 64 headers", result_log.size()));
    if (open_count != 64)
      model_error($sformatf("first round: %0d of 64 lookups reached the model's invalidates", open_count));
    check_damaged_results("first round");
    wait_maintenance_idle();
    settle_invalidates("after the first round", held);
    reg_read32(REG_LQ_PEAK, peak);
    $display("first round: %0d of 64 entries invalidated, %0d invalidates lost at a full queue, LQ_PEAK %0d", 64 - held,
             held, peak);
    if (held == 0)
      fail("first round: every invalidate found a place, so the burst never filled the learn queue");
    if (!lq_peak_possible(peak, expect_invalidates_lost, 64))
      fail($sformatf("first round: LQ_PEAK %0d with %0d invalidates lost at a full queue of %0d places", peak,
                     expect_invalidates_lost, LEARN_QUEUE_PLACES));
    check_counter(REG_LEARN_DROPPED, 0, "LEARN_DROPPED after invalidates with learning off");
    check_counter(REG_ECC_UNCORRECTABLE, 64 - held, "ECC_UNCORRECTABLE after the first round, the entries read invalid");
    check_counters_learning();

    // second round, paced, for the entries still held
    for (int p = first; p < first + 64; p++)
      if (mac_key[place_way[p]][place_index[p]][KEY_VALID])
        send_header(make_header(place_key[p][47:0], PROBE_SA, place_key[p][59:48], 6'd1, L3_NONE, '0, random32()), 30);
    check_counters_learning();
    for (int p = first; p < first + 64; p++)
      mac_check(place_way[p], place_index[p], "after the second round");
    check_counter(REG_ECC_UNCORRECTABLE, 64, "ECC_UNCORRECTABLE after both rounds");
    check_counter(REG_LEARN_DROPPED, 0, "LEARN_DROPPED after both rounds");

    // with learning on: a station as SA of the burst, which learns nothing, then four new SAs
    set_ctrl(1'b1, 1'b1, 1'b0);
    station = free_key(STATION_VLAN);
    mac_insert(mac_key_word(station, 1'b0), mac_data(6'd7, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    damaged_entries(60, STATION_VLAN, first);
    for (int i = 0; i < 4; i++) begin
      learn_key[i] = free_key(STATION_VLAN);
      learn_port[i] = 6'(9 + i);
    end
    invalidate_may_be_lost = 1'b1;
    drop_allowed = 1'b1;
    log_results = 1'b1;
    result_log.delete();
    damaged_burst(first, 60, station[47:0], 6'd7, 3);
    for (int i = 0; i < 4; i++)
      send_header(make_header(station[47:0], learn_key[i][47:0], STATION_VLAN, learn_port[i], L3_NONE, '0, random32()), 3);
    idle_cycles(2000);
    drain_results();
    log_results = 1'b0;
    drop_allowed = 1'b0;
    invalidate_may_be_lost = 1'b0;
    check_damaged_results("burst with learning on");
    drops = 0;
    foreach (result_log[i])
      if (header_sa_key(result_log[i].header) != station && result_log[i].result[RES_LEARN_DROP])
        drops++;
    wait_maintenance_idle();
    settle_invalidates("after the burst with learning on", held_learn);
    $display("burst with learning on: %0d of 4 new SAs dropped, %0d of 60 invalidates lost at a full queue", drops,
             held_learn);
    if (drops == 0)
      fail("burst with learning on: no new SA behind the burst found the learn queue full");
    if (held_learn == 0)
      fail("burst with learning on: every invalidate found a place, so the burst never filled the learn queue");
    if (expect_learn_dropped != drops)
      model_error($sformatf("%0d learn drops in the results, %0d in the model", drops, expect_learn_dropped));
    check_counter(REG_LEARN_DROPPED, drops, "LEARN_DROPPED after new SAs behind a burst of invalidates");
    reg_read32(REG_LQ_PEAK, peak);
    if (!lq_peak_possible(peak, drops + held_learn, 64))
      fail($sformatf("burst with learning on: LQ_PEAK %0d after events lost at a full queue", peak));
    check_counters_learning();
    learned_keys = 0;
    for (int i = 0; i < 4; i++) begin
      if (mac_present(learn_key[i]))
        learned_keys++;
      for (int w = 0; w < 4; w++)
        mac_check(w, mac_index(w, learn_key[i]), $sformatf("new SA %0d behind the burst", i));
    end
    if (learned_keys + drops != 4)
      fail($sformatf("burst with learning on: %0d new SAs learned and %0d dropped, of 4", learned_keys, drops));
    for (int p = first; p < first + 60; p++)
      mac_check(place_way[p], place_index[p], "damaged entry after the burst with learning on");
  endtask
