// Learning, cuckoo moves and ECC runs

  // lookups launched this many cycles after an SA-learned header see the key
  localparam int LEARN_VISIBLE_CYCLES = 27;

  // eight slots, two indices per way; every key of the set has all its candidates among them
  static logic [9:0] universe_index [4][2];
  static logic [59:0] universe_key [16];
  static logic [3:0] universe_tuple [16];
  static int universe_slot [16];
  static int universe_count;

  static function automatic int slot_way(input int slot);
    /*verilator no_inline_task*/
    return slot / 2;
  endfunction

  static function automatic int slot_index(input int slot);
    return universe_index[slot / 2][slot % 2];
  endfunction

  static function automatic int tuple_slot(input logic [3:0] tuple, input int way);
    /*verilator no_inline_task*/
    return 2 * way + tuple[way];
  endfunction

  // eight free slots
  static function automatic void universe_choose();
    for (int w = 0; w < 4; w++)
      for (int v = 0; v < 2; v++) begin
        universe_index[w][v] = 10'(random32());
        while (mac_key[w][universe_index[w][v]][KEY_VALID] || (v == 1 && universe_index[w][1] == universe_index[w][0]))
          universe_index[w][v] = 10'(random32());
      end
    universe_count = 0;
  endfunction

  // a key with the given slot in every way
  static function automatic logic [59:0] universe_make_key(input logic [3:0] tuple);
    logic [60:0] solved;
    for (int tries = 0; tries < 16; tries++) begin
      solved = solve_key(4'hF, universe_index[0][tuple[0]], universe_index[1][tuple[1]], universe_index[2][tuple[2]],
                         universe_index[3][tuple[3]], random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
      if (solved[60] && !mac_present(solved[59:0]))
        return solved[59:0];
    end
    model_error("no key solves the chosen slots");
    return '0;
  endfunction

  // shortest move chain from the new key's candidates to the empty slot, at most depth moves
  static function automatic int chain_depth(input logic [3:0] new_tuple, input int occupant [8], input logic [3:0] tuples [8],
                                     input int empty_slot, input int depth);
    int best;
    int path [5];
    best = 99;
    for (int w = 0; w < 4; w++) begin
      path[0] = tuple_slot(new_tuple, w);
      best = chain_search(path, 1, occupant, tuples, empty_slot, depth, best);
    end
    return best;
  endfunction

  static function automatic int chain_search(input int path [5], input int length, input int occupant [8],
                                      input logic [3:0] tuples [8], input int empty_slot, input int depth, input int best);
    int slot;
    int next;
    bit visited;
    int next_path [5];
    slot = path[length - 1];
    if (occupant[slot] < 0)
      return best;
    for (int w = 0; w < 4; w++) begin
      next = tuple_slot(tuples[occupant[slot]], w);
      visited = 1'b0;
      for (int i = 0; i < length; i++)
        if (path[i] == next)
          visited = 1'b1;
      if (visited)
        continue;
      if (next == empty_slot) begin
        if (length < best)
          best = length;
      end else if (length < depth) begin
        next_path = path;
        next_path[length] = next;
        best = chain_search(next_path, length + 1, occupant, tuples, empty_slot, depth, best);
      end
    end
    return best;
  endfunction

  // seven keys in eight slots, the new key's candidates all full, shortest chain exactly depth moves;
  // with single_entry only one key has the empty slot among its candidates
  static task automatic universe_build(input int depth, input logic [3:0] new_tuple, input int empty_way,
                                input bit single_entry, output int empty_slot);
    int entries;
    logic [3:0] tuples [8];
    int occupant [8];
    int placed;
    int tries;
    int slot;
    bit done;

    done = 1'b0;

    // four moves: the only way to the empty slot q3 runs p1, q0, q1, q2; the other p slots hold copies of the new key's slots
    if (depth == 4 && new_tuple == 4'b0000) begin
      empty_slot = 7;
      tuples = '{4'b0000, 4'b0000, 4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111, 4'b0000};
      occupant = '{0, 4, 3, 5, 1, 6, 2, -1};
      done = chain_depth(new_tuple, occupant, tuples, empty_slot, 4) == 4;
    end

    for (tries = 0; tries < 4000 && !done; tries++) begin
      empty_slot = tuple_slot(~new_tuple, empty_way >= 0 ? empty_way : random_below(4));
      for (int s = 0; s < 8; s++)
        occupant[s] = -1;
      placed = 0;
      for (int k = 0; k < 7; k++) begin
        tuples[k] = 4'(random32());
        slot = tuple_slot(tuples[k], random_below(4));
        for (int w = 0; w < 4 && (occupant[slot] >= 0 || slot == empty_slot); w++)
          slot = tuple_slot(tuples[k], w);
        if (occupant[slot] < 0 && slot != empty_slot) begin
          occupant[slot] = k;
          placed++;
        end
      end
      entries = 0;
      for (int k = 0; k < 7; k++)
        if (tuple_slot(tuples[k], slot_way(empty_slot)) == empty_slot)
          entries++;
      if (placed == 7 && chain_depth(new_tuple, occupant, tuples, empty_slot, 4) == depth && (!single_entry || entries == 1))
        done = 1'b1;
    end
    if (!done)
      model_error($sformatf("no key set with a shortest chain of %0d moves", depth));

    universe_fill(tuples, occupant);
  endtask

  // Seven keys and a free slot at the second index of empty_way (never way 0). Only the key in way 0
  // at the first index (the mover) has the free slot among its candidates, and every key at the
  // first index of another way has the mover's slot as its way-0 candidate. Whichever victim an
  // insert of a key with tuple 0000 takes first, the mover is at most one more move away.
  static task automatic universe_near(input int empty_way, output int empty_slot);
    logic [3:0] tuples [8];
    int occupant [8];
    empty_slot = tuple_slot(4'b1111, empty_way);
    for (int s = 0; s < 8; s++) begin
      tuples[s] = 4'(random32());
      tuples[s][slot_way(s)] = 1'(s % 2);
      tuples[s][empty_way] = 1'b0;
      if (s % 2 == 0)
        tuples[s][0] = 1'b0;
      occupant[s] = s == empty_slot ? -1 : s;
    end
    tuples[0][empty_way] = 1'b1;
    universe_fill(tuples, occupant);
  endtask

  // write the keys of a layout into their slots
  static task automatic universe_fill(input logic [3:0] tuples [8], input int occupant [8]);
    universe_count = 0;
    for (int s = 0; s < 8; s++)
      if (occupant[s] >= 0) begin
        universe_tuple[universe_count] = tuples[occupant[s]];
        universe_key[universe_count] = universe_make_key(tuples[occupant[s]]);
        universe_slot[universe_count] = s;
        mac_place(slot_way(s), slot_index(s), mac_key_word(universe_key[universe_count], 1'b0),
                  mac_data(6'(universe_count + 1), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
        universe_count++;
      end
  endtask

  // read the eight slots into the model; return each key's slot count
  static task automatic universe_read(output int moved);
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    logic [63:0] slot_key [8];
    logic [26:0] slot_data [8];
    logic [2:0] slot_flags [8];
    moved = 0;

    // all slots read before the model changes, so that lookups checked meanwhile see one state
    for (int s = 0; s < 8; s++)
      mac_read(slot_way(s), slot_index(s), slot_key[s], slot_data[s], slot_flags[s]);
    for (int s = 0; s < 8; s++) begin
      key_word = slot_key[s];
      data = slot_data[s];
      flags = slot_flags[s];
      mac_key[slot_way(s)][slot_index(s)] = key_word;
      mac_word[slot_way(s)][slot_index(s)] = ecc_encode(data);
      if (flags[1])
        mac_word[slot_way(s)][slot_index(s)] = ecc_encode(data) ^ 34'h3;
      for (int k = 0; k < universe_count; k++)
        if (key_word[KEY_VALID] && key_word[59:0] == universe_key[k] && universe_slot[k] != s) begin
          universe_slot[k] = s;
          moved++;
        end
    end
    floating_count = 0;
  endtask

  // slots holding the key among its candidates
  static function automatic int copies_of(input logic [59:0] key);
    int count;
    for (int w = 0; w < 4; w++)
      if (mac_key[w][mac_index(w, key)][KEY_VALID] && mac_key[w][mac_index(w, key)][59:0] == key)
        count++;
    return count;
  endfunction

  // every key of the set held exactly once, with its own data
  static task automatic universe_check(input string what, input int skip);
    logic [28:0] decoded;
    int way;
    for (int k = 0; k < universe_count; k++) begin
      if (k == skip)
        continue;
      if (copies_of(universe_key[k]) != 1) begin
        fail($sformatf("%s: key %0d (%h) held %0d times", what, k, universe_key[k], copies_of(universe_key[k])));
      end else begin
        way = mac_find(universe_key[k]);
        decoded = ecc_decode(mac_word[way][mac_index(way, universe_key[k])]);
        if (decoded[5:0] != 6'(k + 1) && k < 8)
          fail($sformatf("%s: key %0d moved with port %0d", what, k, decoded[5:0]));
      end
    end
  endtask

  static function automatic logic [255:0] learn_header(input logic [59:0] key, input logic [5:0] port);
    return make_header(48'h0200_0000_0000 | 48'(random32()), key[47:0], key[59:48], port, L3_NONE, '0, random32());
  endfunction

  static function automatic logic [255:0] lookup_header(input logic [59:0] key, input int sa_station);
    return make_header(key[47:0], station_key[sa_station][47:0], key[59:48],
                       station_data[sa_station][DATA_PORT_LSB +: 6], L3_NONE, '0, random32());
  endfunction

  static task automatic read_counter(input logic [15:0] address, output int unsigned value);
    logic [31:0] data;
    reg_read32(address, data);
    value = data;
  endtask

  // learn burst at full rate: returns headers accepted before the first drop
  static task automatic learn_burst(input int count, input bit one_group, output int absorbed);
    logic [59:0] key;
    logic [60:0] solved;
    int first_drop;
    drop_allowed = 1'b1;
    log_results = 1'b1;
    result_log.delete();
    for (int i = 0; i < count; i++) begin
      if (one_group) begin
        solved = solve_key(4'hF, {2'b00, 8'(random32())}, {2'b00, 8'(random32())}, {2'b00, 8'(random32())},
                           {2'b00, 8'(random32())}, random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
        key = solved[59:0];
        solved = solve_key(4'hF, {2'b00, 8'(random32())}, {2'b00, 8'(random32())}, {2'b00, 8'(random32())},
                           {2'b00, 8'(random32())}, {STATION_VLAN, 16'(random32()), random32()}, 60'hFFFF_FFFF_FFFF);
        send_header(make_header(solved[47:0], key[47:0], key[59:48], 6'(i), L3_NONE, '0, 32'(i)), 3);
      end else begin
        key = fresh_key(STATION_VLAN);
        send_header(make_header(48'h0200_0000_0000 | 48'(i), key[47:0], key[59:48], 6'(i), L3_NONE, '0, 32'(i)), 3);
      end
    end
    drain_results();
    first_drop = count;
    foreach (result_log[i])
      if (result_log[i].result[RES_LEARN_DROP] && i < first_drop)
        first_drop = i;
    absorbed = first_drop;
    log_results = 1'b0;
    drop_allowed = 1'b0;
  endtask

  static task automatic test_learning();
    int s0;
    logic [59:0] key;
    logic [59:0] other;
    longint learn_cycle;
    longint visible;
    bit seen;
    int moved;
    int empty_slot;
    int unsigned moves_before;
    int unsigned failed_before;
    int unsigned value;
    int copies;
    int absorbed;
    int absorbed_group;
    logic [31:0] peak;
    logic [31:0] peak_group;
    logic [31:0] lq_peak;
    int lost;
    logic [59:0] register_key;
    bit register_failed;
    int attempts;
    int wb_max;

    bench_power_up();
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    build_stations(6, 0, 0);
    s0 = 5;
    set_ctrl(1'b1, 1'b1, 1'b0);

    // a new SA, then DA lookups of it every frame until it hits
    key = fresh_key(STATION_VLAN);
    log_results = 1'b1;
    result_log.delete();
    send_header(learn_header(key, 6'd9), 3);
    for (int i = 0; i < 100; i++)
      send_header(lookup_header(key, s0), 3);
    drain_results();
    seen = 1'b0;
    visible = -1;
    learn_cycle = longint'(result_log[0].received);
    for (int i = 1; i < result_log.size(); i++)
      if (result_log[i].result[RES_DA_HIT]) begin
        if (!seen)
          visible = longint'(result_log[i].received) - learn_cycle;
        seen = 1'b1;
      end else if (seen) begin
        fail($sformatf("learned key missed again at DA lookup %0d", i));
      end
    log_results = 1'b0;
    if (!seen)
      fail("learned key never hit within 300 cycles");
    else if (visible > LEARN_VISIBLE_CYCLES)
      fail($sformatf("learned key first hit by the lookup launched %0d cycles after its header, bound %0d", visible,
                     LEARN_VISIBLE_CYCLES));
    $display("FIGURE learn_visible %0d", visible);
    check_counters_learning();

    // station move, and a static station that never moves
    send_header(learn_header(key, 6'd17), 3);
    send_header(learn_header(station_key[s0], 6'(station_data[s0][5:0] + 1)), 3);
    check_counters_learning();
    send_mixed(60, 3, 0);
    for (int s = 0; s < station_count; s++)
      if (station_static[s]) begin
        send_header(learn_header(station_key[s], 6'(station_data[s][5:0] ^ 6'h21)), 3);
        send_header(lookup_header(station_key[s], s0), 3);
      end
    send_header(lookup_header(key, s0), 3);
    check_counters_learning();
    for (int w = 0; w < 4; w++)
      mac_check(w, mac_index(w, key), "after station move");

    // frames whose SA is a group address
    group_sources(s0);

    // register inserts and deletes by key
    register_by_key(s0);

    // repeated new SA in consecutive frames leaves one copy
    for (int r = 0; r < 3; r++) begin
      key = fresh_key(STATION_VLAN);
      for (int i = 0; i < 4 + r; i++)
        send_header(learn_header(key, 6'd3), 3);
      check_counters_learning();
      copies = 0;
      for (int w = 0; w < 4; w++) begin
        mac_check(w, mac_index(w, key), "duplicate learn events");
        copies += mac_key[w][mac_index(w, key)][59:0] == key && mac_key[w][mac_index(w, key)][KEY_VALID];
      end
      if (copies != 1)
        fail($sformatf("key learned from %0d consecutive frames held %0d times", 4 + r, copies));
    end

    // Cuckoo chains: a key set in which every first victim is at most two moves from the free slot,
    // and one whose only path is four moves long. The first victim's way here follows the chains of
    // the earlier learning traffic, which the bench does not count, so the four-move insert is
    // repeated, at most four times, until the engine takes that path; an attempt that finds no place
    // must count in INSERT_FAILED and leave the set as it was. The victim order itself is checked
    // by the walk cases at the end.
    for (int depth = 1; depth <= 4; depth += 3) begin
      universe_choose();
      if (depth == 1)
        universe_near(1 + random_below(3), empty_slot);
      else
        universe_build(depth, 4'b0000, -1, 1'b0, empty_slot);
      key = universe_make_key(4'b0000);
      read_counter(REG_MOVES, moves_before);
      read_counter(REG_INSERT_FAILED, failed_before);
      universe_key[universe_count] = key;
      universe_tuple[universe_count] = 4'b0000;
      universe_slot[universe_count] = -1;
      universe_count++;
      attempts = 0;
      while (attempts < (depth == 1 ? 1 : 4) && copies_of(key) == 0) begin
        send_header(learn_header(key, 6'd40), 3);
        wait_maintenance_idle();
        attempts++;
        universe_read(moved);
        universe_check($sformatf("chain of %0d, attempt %0d", depth, attempts), universe_count - 1);
        read_counter(REG_INSERT_FAILED, value);
        if (value != failed_before + attempts - (copies_of(key) == 1 ? 1 : 0))
          fail($sformatf("chain of %0d: INSERT_FAILED rose by %0d after %0d attempts, key held %0d times", depth,
                         value - failed_before, attempts, copies_of(key)));
      end
      if (copies_of(key) != 1)
        fail($sformatf("key inserted by a chain of %0d moves held %0d times after %0d attempts", depth, copies_of(key),
                       attempts));
      else
        expect_learned++;
      check_counters_learning();
      read_counter(REG_MOVES, value);
      $display("chain of %0d: %0d attempts, %0d moves counted, %0d keys moved", depth, attempts, value - moves_before,
               moved - 1);
      if (value - moves_before < moved - 1 || value - moves_before < depth || value - moves_before > 4)
        fail($sformatf("MOVES rose by %0d for a chain whose shortest path is %0d moves", value - moves_before, depth));
    end

    // A register insert by key competes with a four-move chain for the one free slot, issued before,
    // during or after the chain. The two run one after the other, so exactly one finds no place.
    for (int delay = 0; delay < 6; delay++) begin
      universe_choose();
      universe_build(4, 4'b0000, -1, 1'b0, empty_slot);
      key = universe_make_key(4'b0000);
      register_key = universe_make_key(4'(1 << slot_way(empty_slot)));
      read_counter(REG_INSERT_FAILED, failed_before);
      mac_load(mac_key_word(register_key, 1'b0), mac_data(6'd50, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      fork
        send_header(learn_header(key, 6'd41), 3);
        begin
          idle_cycles(1 + 9 * delay);
          reg_write32(REG_MAC_CMD, MAC_INSERT);
        end
      join
      wait_maintenance_idle();
      mac_insert_failed(register_failed);
      universe_key[universe_count] = key;
      universe_tuple[universe_count] = 4'b0000;
      universe_slot[universe_count] = -1;
      universe_count++;
      universe_read(moved);
      read_counter(REG_INSERT_FAILED, value);
      if (register_failed)
        $display("register insert %0d cycles after the header: the learned key took the free slot", 1 + 9 * delay);
      else
        $display("register insert %0d cycles after the header: the register key took the free slot", 1 + 9 * delay);
      if (value != failed_before + 1)
        fail($sformatf("register insert against a chain: INSERT_FAILED rose by %0d, expected 1", value - failed_before));
      if (copies_of(register_key) + copies_of(key) != 1)
        fail($sformatf("register insert against a chain: register key held %0d times, learned key %0d times",
                       copies_of(register_key), copies_of(key)));
      if (register_failed != (copies_of(register_key) == 0))
        fail($sformatf("MAC_DATA3 bit 3 is %b with the register key held %0d times", register_failed,
                       copies_of(register_key)));
      universe_check("register insert against a chain", universe_count - 1);
      if (copies_of(key) == 1)
        expect_learned++;
      check_counters_learning();
    end

    // a full key set: every path returns to a slot already on it, so the insert fails
    universe_choose();
    universe_build(1, 4'b0000, -1, 1'b0, empty_slot);
    other = universe_make_key(4'(1 << slot_way(empty_slot)));
    mac_insert(mac_key_word(other, 1'b0), mac_data(6'(universe_count + 1), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    if (!mac_key[slot_way(empty_slot)][slot_index(empty_slot)][KEY_VALID])
      model_error("the insert by key of the last key did not fill the free slot");
    universe_key[universe_count] = other;
    universe_tuple[universe_count] = 4'(1 << slot_way(empty_slot));
    universe_slot[universe_count] = empty_slot;
    universe_count++;
    key = universe_make_key(4'b0000);
    read_counter(REG_INSERT_FAILED, failed_before);
    read_counter(REG_MOVES, moves_before);
    send_header(learn_header(key, 6'd42), 3);
    wait_maintenance_idle();
    universe_read(moved);
    universe_check("insert into a full key set", -1);
    if (copies_of(key) != 0)
      fail("key inserted into a full key set");
    check_counter(REG_INSERT_FAILED, failed_before + 1, "INSERT_FAILED after a full key set");
    read_counter(REG_MOVES, value);
    if (value - moves_before > 4)
      fail($sformatf("MOVES rose by %0d for one insert", value - moves_before));
    check_counters_learning();

    // learn bursts: spread keys, then keys and lookups all in SRAM group 0
    learn_burst(96, 1'b0, absorbed);
    check_counters_learning();
    reg_read32(REG_WB_PEAK, peak);
    reg_read32(REG_LQ_PEAK, lq_peak);
    $display("write-buffer peaks by bank after spread burst: %0d %0d %0d %0d", peak[4:0], peak[12:8], peak[20:16], peak[28:24]);
    $display("FIGURE lq_peak %0d", lq_peak);
    if (lq_peak > 32 || lq_peak == 0)
      fail($sformatf("LQ_PEAK %0d outside 1 to 32", lq_peak));
    if (learn_drops_seen == 0)
      fail("a burst of 96 new SAs at full rate dropped no learn event");

    core_reset_pulse(32);
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    set_ctrl(1'b1, 1'b1, 1'b0);
    learn_burst(96, 1'b1, absorbed_group);
    check_counters_learning();
    reg_read32(REG_WB_PEAK, peak_group);
    $display("write-buffer peaks by bank after one-group burst: %0d %0d %0d %0d", peak_group[4:0], peak_group[12:8],
             peak_group[20:16], peak_group[28:24]);
    wb_max = 0;
    for (int b = 0; b < 4; b++) begin
      if (int'(peak[8 * b +: 5]) > wb_max)
        wb_max = peak[8 * b +: 5];
      if (int'(peak_group[8 * b +: 5]) > wb_max)
        wb_max = peak_group[8 * b +: 5];
      if (peak_group[8 * b +: 5] > WB_DEPTH || peak[8 * b +: 5] > WB_DEPTH)
        fail($sformatf("bank %0d write-buffer peak above WB_DEPTH %0d", b, WB_DEPTH));
    end
    $display("FIGURE wb_peak %0d", wb_max);
    $display("FIGURE burst_absorbed %0d", absorbed < absorbed_group ? absorbed : absorbed_group);
    $display("FIGURE burst_absorbed_spread %0d", absorbed);
    $display("FIGURE burst_absorbed_one_group %0d", absorbed_group);
    if (wb_max == 0)
      fail("WB_PEAK shows no write-buffer use after two learn bursts");

    // invalidate sweep queued behind lookups of one SRAM group
    sweep_under_lookups();

    // age invalidates queued behind sweep writes
    age_behind_sweep();

    // a move into an entry that was on an earlier chain's path
    chain_after_earlier_path();

    // the victim order where the path of an earlier chain meets a later one
    victim_order();
  endtask

  // copies of a key in the table as read back, each checked for port and static bit
  static task automatic held_copies(input logic [59:0] key, input logic [5:0] port, input bit is_static, input string what,
                                    output int copies);
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    copies = 0;
    for (int w = 0; w < 4; w++) begin
      mac_read(w, mac_index(w, key), key_word, data, flags);
      if (key_word[KEY_VALID] && key_word[59:0] == key) begin
        copies++;
        if (key_word[KEY_STATIC] != is_static || data[DATA_PORT_LSB +: 6] != port)
          fail($sformatf("%s: way %0d holds the key with port %0d static %b, expected port %0d static %b", what, w,
                         data[DATA_PORT_LSB +: 6], key_word[KEY_STATIC], port, is_static));
      end
    end
  endtask

  // new SAs at full rate, so that learn events wait in the queue
  static task automatic learn_backlog(input int count);
    for (int i = 0; i < count; i++)
      send_header(learn_header(fresh_key(STATION_VLAN), 6'(i)), 3);
  endtask

  // Register inserts and deletes by key: a learned key rewritten, deleted, inserted into a full
  // candidate set with and without a place, and inserted while a learn event for it waits.
  static task automatic register_by_key(input int s0);
    logic [59:0] key;
    logic [60:0] solved;
    int way;
    int copies;
    int empty_slot;
    int moved;
    bit failed;
    int unsigned moves_before;
    int unsigned failed_before;
    int unsigned value;

    // K learned in way 2 with port 5: diagnostic writes fill its candidates in ways 0 and 1
    key = fresh_key(STATION_VLAN);
    while (mac_key[2][mac_index(2, key)][KEY_VALID])
      key = fresh_key(STATION_VLAN);
    for (int w = 0; w < 2; w++)
      if (!mac_key[w][mac_index(w, key)][KEY_VALID]) begin
        solved = '0;
        while (!solved[60] || mac_present(solved[59:0]))
          solved = solve_key(4'(1 << w), mac_index(w, key), mac_index(w, key), mac_index(w, key), mac_index(w, key),
                             random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
        mac_place(w, mac_index(w, key), mac_key_word(solved[59:0], 1'b0), mac_data(6'(30 + w), 8'd0, 1'b0, 1'b0, 1'b0,
                                                                                 1'b0, 9'd0));
      end
    send_header(learn_header(key, 6'd5), 3);
    check_counters_learning();
    held_copies(key, 6'd5, 1'b0, "key learned for the register insert", copies);
    if (copies != 1 || mac_find(key) != 2)
      fail($sformatf("key not learned once in way 2 (held %0d times, model way %0d)", copies, mac_find(key)));

    // a static entry for K with port 10 replaces the learned one
    mac_insert(mac_key_word(key, 1'b1), mac_data(6'd10, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    mac_insert_failed(failed);
    held_copies(key, 6'd10, 1'b1, "register insert of a learned key", copies);
    if (copies != 1)
      fail($sformatf("register insert of a learned key: held %0d times", copies));
    if (failed)
      fail("register insert of a learned key reports no place in MAC_DATA3");
    for (int i = 0; i < 3; i++)
      send_header(lookup_header(key, s0), 3);
    send_header(learn_header(key, 6'd5), 3);
    check_counters_learning();

    // delete: no way holds K and lookups miss
    mac_delete(key);
    held_copies(key, 6'd10, 1'b1, "register delete", copies);
    if (copies != 0)
      fail($sformatf("register delete: key still held %0d times", copies));
    mac_delete(key);
    mac_insert_failed(failed);
    if (failed)
      fail("register delete of a key not held sets MAC_DATA3 bit 3");
    log_results = 1'b1;
    result_log.delete();
    for (int i = 0; i < 3; i++)
      send_header(lookup_header(key, s0), 3);
    drain_results();
    log_results = 1'b0;
    foreach (result_log[i])
      if (result_log[i].result[RES_DA_HIT])
        fail("DA lookup hits a deleted key");

    // a copy with a double-bit error: an insert replaces it and counts it, a delete counts nothing
    for (int d = 0; d < 2; d++) begin
      key = fresh_key(STATION_VLAN);
      mac_insert(mac_key_word(key, 1'b0), mac_data(6'd11, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      way = mac_find(key);
      mac_write_raw(way, mac_index(way, key), mac_key[way][mac_index(way, key)],
                    ecc_encode(mac_data(6'd11, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0)) ^ 34'h0_0000_0101);
      if (d == 0)
        mac_insert(mac_key_word(key, 1'b0), mac_data(6'd12, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      else
        mac_delete(key);
      held_copies(key, 6'd12, 1'b0, d == 0 ? "register insert over a damaged copy" : "register delete of a damaged copy",
                  copies);
      if (copies != 1 - d)
        fail($sformatf("register %s of a key with a damaged copy: held %0d times", d == 0 ? "insert" : "delete", copies));
      check_counters_learning();
    end

    // a new key into a full candidate set: moves, no failure, every key once
    universe_choose();
    universe_near(1 + random_below(3), empty_slot);
    key = universe_make_key(4'b0000);
    read_counter(REG_MOVES, moves_before);
    read_counter(REG_INSERT_FAILED, failed_before);
    mac_load(mac_key_word(key, 1'b0), mac_data(6'(universe_count + 1), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    reg_write32(REG_MAC_CMD, MAC_INSERT);
    mac_insert_failed(failed);
    universe_key[universe_count] = key;
    universe_tuple[universe_count] = 4'b0000;
    universe_slot[universe_count] = -1;
    universe_count++;
    universe_read(moved);
    universe_check("register insert into a full candidate set", -1);
    if (failed)
      fail("register insert into a full candidate set reports no place");
    check_counter(REG_INSERT_FAILED, failed_before, "INSERT_FAILED after a register insert with moves");
    read_counter(REG_MOVES, value);
    $display("register insert into a full candidate set: %0d moves counted, %0d keys moved", value - moves_before,
             moved - 1);
    if (value - moves_before < 1 || value - moves_before > 4 || value - moves_before < moved - 1)
      fail($sformatf("MOVES rose by %0d for a register insert that moved %0d keys", value - moves_before, moved - 1));

    // one more key into the now full set: no place, counted and flagged, the set unchanged
    key = universe_make_key(4'b0000);
    mac_load(mac_key_word(key, 1'b0), mac_data(6'd60, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    reg_write32(REG_MAC_CMD, MAC_INSERT);
    mac_insert_failed(failed);
    universe_read(moved);
    universe_check("register insert with no place", -1);
    if (!failed)
      fail("register insert with no place not flagged in MAC_DATA3");
    if (copies_of(key) != 0)
      fail("register insert with no place left the key in the table");
    check_counter(REG_INSERT_FAILED, failed_before + 1, "INSERT_FAILED after a register insert with no place");
    check_counters_learning();

    // A learn event for K waits in the queue when the insert of K reaches the engine: the
    // insert runs later and wins.
    key = fresh_key(STATION_VLAN);
    mac_load(mac_key_word(key, 1'b0), mac_data(6'd10, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    learn_backlog(20);
    send_header(learn_header(key, 6'd7), 3);
    idle_cycles(24);
    mac_insert_commit(mac_key_word(key, 1'b0), mac_data(6'd10, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    check_counters_learning();
    held_copies(key, 6'd10, 1'b0, "register insert behind a queued learn event of the key", copies);
    if (copies != 1)
      fail($sformatf("register insert behind a learn event: key held %0d times", copies));

    // The insert of K waits behind queued events when a frame from K arrives: the learn runs later
    // and wins, as a station move. The model applied the learn when it checked the frame's result,
    // before the insert, so it is applied again here in the engine's order.
    key = fresh_key(STATION_VLAN);
    mac_load(mac_key_word(key, 1'b0), mac_data(6'd10, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    learn_backlog(20);
    fork
      mac_insert_commit(mac_key_word(key, 1'b0), mac_data(6'd10, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      begin
        idle_cycles(60);
        send_header(learn_header(key, 6'd7), 3);
      end
    join
    drain_results();
    expect_learned--;
    model_learn(key, 6'd7);
    check_counters_learning();
    held_copies(key, 6'd7, 1'b0, "learn event behind a register insert of the key", copies);
    if (copies != 1)
      fail($sformatf("learn event behind a register insert: key held %0d times", copies));
  endtask

  // Frames whose SA is a group address: broadcast with no entry, then a configured group address and
  // broadcast with entries of their own. None is learned or taken as a station move, and none sets a hit bit.
  static task automatic group_sources(input int s0);
    logic [59:0] broadcast;
    logic [59:0] group;
    logic [59:0] keys [2];
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    int way;

    broadcast = {STATION_VLAN, 48'hFFFF_FFFF_FFFF};
    group = {STATION_VLAN, 48'h0100_5E00_00FB};
    keys[0] = group;
    keys[1] = broadcast;

    // broadcast SA with no entry: nothing learned, later broadcasts flood
    log_results = 1'b1;
    result_log.delete();
    for (int i = 0; i < 3; i++)
      send_header(learn_header(broadcast, 6'(9 + i)), 3);
    check_counters_learning();
    for (int w = 0; w < 4; w++)
      mac_check(w, mac_index(w, broadcast), "broadcast SA with no entry");
    for (int i = 0; i < 3; i++)
      send_header(lookup_header(broadcast, s0), 3);
    drain_results();
    foreach (result_log[i])
      if (header_da_key(result_log[i].header) == broadcast && !result_log[i].result[RES_FLOOD])
        fail("broadcast DA not flooded after frames with a broadcast SA");

    // group entries, then a core reset that clears every hit bit and keeps the entries
    table_write_entry(TABLE_MULTICAST, 1, random64());
    table_write_entry(TABLE_MULTICAST, 2, random64());
    mac_insert(mac_key_word(group, 1'b0), mac_data(6'd12, 8'd1, 1'b1, 1'b0, 1'b0, 1'b0, 9'd0));
    mac_insert(mac_key_word(broadcast, 1'b0), mac_data(6'd13, 8'd2, 1'b1, 1'b0, 1'b0, 1'b0, 9'd0));
    wait_maintenance_idle();
    idle_cycles(64);
    core_reset_pulse(32);
    set_ctrl(1'b1, 1'b1, 1'b0);

    // the group addresses as SA on other ports: sa_hit, no move, no learn, no hit bit
    result_log.delete();
    for (int i = 0; i < 3; i++) begin
      send_header(learn_header(group, 6'(20 + i)), 3);
      send_header(learn_header(broadcast, 6'(24 + i)), 3);
    end
    for (int k = 0; k < 2; k++)
      send_header(lookup_header(keys[k], s0), 3);
    send_header(learn_header(station_key[s0], station_data[s0][DATA_PORT_LSB +: 6]), 3);
    check_counters_learning();
    foreach (result_log[i])
      if (mac_group(header_sa_key(result_log[i].header))
          && (result_log[i].result[RES_MOVE] || !result_log[i].result[RES_SA_HIT]))
        fail($sformatf("group SA %h: sa_hit %b move %b, expected a hit and no move", header_sa_key(result_log[i].header),
                       result_log[i].result[RES_SA_HIT], result_log[i].result[RES_MOVE]));
    log_results = 1'b0;
    check_counter(REG_STATION_MOVES, 0, "STATION_MOVES after group SAs");
    check_counter(REG_LEARNED, 0, "LEARNED after group SAs");
    for (int k = 0; k < 2; k++) begin
      way = mac_find(keys[k]);
      if (way < 0) begin
        fail($sformatf("group entry %h lost", keys[k]));
        continue;
      end
      mac_check(way, mac_index(way, keys[k]), "group entry after frames with its address as SA");
      mac_read(way, mac_index(way, keys[k]), key_word, data, flags);
      if (flags[2])
        fail($sformatf("hit bit of group entry %h set by frames with it as SA", keys[k]));
    end

    // an individual SA sets its hit bit
    way = mac_find(station_key[s0]);
    mac_read(way, mac_index(way, station_key[s0]), key_word, data, flags);
    if (!flags[2])
      fail("hit bit of a station clear after a frame with it as SA");
  endtask

  // single-bit errors corrected, double-bit errors never copied (victim and station-move target)
  static task automatic test_ecc();
    int s0;
    logic [59:0] key;
    logic [59:0] victim;
    logic [33:0] stored;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    int way;
    int index;
    int empty_slot;
    int moved;
    int flagged;
    int unsigned value;
    int unsigned failed_before;
    int unsigned uncorrectable_before;
    int unsigned uncorrectable_after;

    bench_power_up();
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    table_write_entry(TABLE_PREFIX, 1024, '0);
    build_stations(8, 2, 2);
    s0 = 0;
    set_ctrl(1'b1, 1'b1, 1'b0);

    // single-bit errors in data and check bits of stations other than s0
    flagged = 0;
    for (int s = 1; s < 6; s++) begin
      way = mac_find(station_key[s]);
      index = mac_index(way, station_key[s]);
      stored = ecc_encode(station_data[s]) ^ (34'd1 << (s * 7 % 34));
      mac_write_raw(way, index, mac_key[way][index], stored);
      mac_check(way, index, "single-bit error read");
      send_header(lookup_header(station_key[s], s0), 3);
      send_header(make_header(48'h0200_0000_0077, station_key[s][47:0], STATION_VLAN, station_data[s][5:0], L3_NONE,
                              '0, random32()), 3);
      flagged += 2;
    end
    send_mixed(120, 3, 0);
    check_counters_learning();
    read_counter(REG_ECC_CORRECTED, value);
    $display("ECC_CORRECTED %0d after %0d flagged lookups", value, flagged);
    if (value < flagged)
      fail($sformatf("ECC_CORRECTED %0d below the %0d corrected lookups", value, flagged));

    // double-bit error on a DA: a miss with the flag, nothing learned from a DA
    way = mac_find(station_key[6]);
    index = mac_index(way, station_key[6]);
    mac_write_raw(way, index, mac_key[way][index], ecc_encode(station_data[6]) ^ 34'h0000_0011);
    mac_check(way, index, "double-bit error read");
    for (int i = 0; i < 6; i++)
      send_header(lookup_header(station_key[6], s0), 3);
    check_counters_learning();
    if (expect_ecc_uncorrectable != 1)
      fail("bench: DA lookups of a damaged entry did not reach the model");

    // station-move target with a double-bit error: invalidated, counted, learned again clean
    key = station_key[7];
    way = mac_find(key);
    index = mac_index(way, key);
    mac_write_raw(way, index, mac_key[way][index], ecc_encode(station_data[7]) ^ 34'h2_0000_0001);
    send_header(make_header(48'h0200_0000_0078, key[47:0], STATION_VLAN, station_data[7][5:0] ^ 6'h3, L3_NONE, '0,
                            random32()), 3);
    check_counters_learning();
    check_counter(REG_ECC_UNCORRECTABLE, 2, "ECC_UNCORRECTABLE after a station-move target");
    for (int w = 0; w < 4; w++)
      mac_check(w, mac_index(w, key), "station-move target after a double-bit error");
    if (copies_of(key) != 1)
      fail("station-move target not learned again once");
    send_header(lookup_header(key, s0), 3);

    // a victim with a double-bit error must never be copied
    universe_choose();
    universe_build(1, 4'b0000, -1, 1'b1, empty_slot);
    victim = '0;
    for (int k = 0; k < universe_count; k++)
      if (universe_slot[k] % 2 == 0 && tuple_slot(universe_tuple[k], slot_way(empty_slot)) == empty_slot)
        victim = universe_key[k];
    if (victim == 0)
      model_error("no victim next to the empty slot");
    way = mac_find(victim);
    index = mac_index(way, victim);
    stored = mac_word[way][index] ^ 34'h0_0000_0300;
    mac_write_raw(way, index, mac_key[way][index], stored);
    read_counter(REG_INSERT_FAILED, failed_before);
    read_counter(REG_ECC_UNCORRECTABLE, uncorrectable_before);
    key = universe_make_key(4'b0000);
    send_header(learn_header(key, 6'd44), 3);
    wait_maintenance_idle();
    universe_read(moved);
    for (int w = 0; w < 4; w++) begin
      mac_read(w, mac_index(w, victim), key_word, data, flags);
      if (key_word[KEY_VALID] && key_word[59:0] == victim && !flags[1])
        fail($sformatf("victim with a double-bit error copied clean into way %0d", w));
    end
    read_counter(REG_ECC_UNCORRECTABLE, uncorrectable_after);
    mac_read(way, index, key_word, data, flags);
    if (!(key_word[KEY_VALID] && key_word[59:0] == victim) && uncorrectable_after != uncorrectable_before + 1)
      fail($sformatf("victim with a double-bit error removed, ECC_UNCORRECTABLE rose by %0d",
                     uncorrectable_after - uncorrectable_before));
    read_counter(REG_INSERT_FAILED, value);
    if (copies_of(key) != 1 && value != failed_before + 1)
      fail("insert past a damaged victim neither placed the key nor counted a failure");
    for (int k = 0; k < universe_count; k++)
      if (universe_key[k] != victim && copies_of(universe_key[k]) != 1)
        fail($sformatf("key %0d lost by an insert past a damaged victim", k));
    if (copies_of(key) == 1)
      expect_learned++;
    expect_ecc_uncorrectable += uncorrectable_after - uncorrectable_before;
    send_mixed(60, 3, 0);
    check_counters_learning();

    // single-bit and double-bit errors in every way
    ecc_every_way(s0);

    // station moves and damaged station-move targets in every way
    station_move_every_way();
  endtask

  // A station whose entry sits in way w with its other candidates free. A frame from another port
  // updates that entry in place. The same entry with a double-bit error is invalidated, counted, and
  // the key is learned again in the lowest free way, which is way 0.
  static task automatic station_move_every_way();
    logic [59:0] key;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    int unsigned moves_before;
    int unsigned learned_before;
    int unsigned value;
    int copies;
    int found;

    for (int w = 0; w < 4; w++) begin
      key = fresh_key(STATION_VLAN);
      while (mac_key[0][mac_index(0, key)][KEY_VALID] || mac_key[1][mac_index(1, key)][KEY_VALID]
             || mac_key[2][mac_index(2, key)][KEY_VALID] || mac_key[3][mac_index(3, key)][KEY_VALID])
        key = fresh_key(STATION_VLAN);
      mac_place(w, mac_index(w, key), mac_key_word(key, 1'b0), mac_data(6'd21, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));

      // clean entry: updated where it is
      read_counter(REG_STATION_MOVES, moves_before);
      read_counter(REG_LEARNED, learned_before);
      send_header(make_header(48'h0200_0000_007A, key[47:0], key[59:48], 6'd22, L3_NONE, '0, random32()), 3);
      check_counters_learning();
      copies = 0;
      found = -1;
      for (int v = 0; v < 4; v++) begin
        mac_read(v, mac_index(v, key), key_word, data, flags);
        if (key_word[KEY_VALID] && key_word[59:0] == key) begin
          copies++;
          found = v;
          if (data[DATA_PORT_LSB +: 6] != 6'd22)
            fail($sformatf("station move of an entry in way %0d: way %0d holds port %0d, expected 22", w, v,
                           data[DATA_PORT_LSB +: 6]));
        end
      end
      if (copies != 1 || found != w)
        fail($sformatf("station move of an entry in way %0d: key held %0d times, in way %0d", w, copies, found));
      read_counter(REG_STATION_MOVES, value);
      if (value != moves_before + 1)
        fail($sformatf("station move of an entry in way %0d: STATION_MOVES rose by %0d, expected 1", w,
                       value - moves_before));
      read_counter(REG_LEARNED, value);
      if (value != learned_before)
        fail($sformatf("station move of an entry in way %0d: LEARNED rose by %0d, expected 0", w,
                       value - learned_before));

      // the same entry with a double-bit error: invalidated, counted, learned again in way 0
      mac_write_raw(w, mac_index(w, key), mac_key_word(key, 1'b0),
                    ecc_encode(mac_data(6'd22, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0)) ^ 34'h0_0000_0410);
      read_counter(REG_STATION_MOVES, moves_before);
      read_counter(REG_LEARNED, learned_before);
      send_header(make_header(48'h0200_0000_007B, key[47:0], key[59:48], 6'd23, L3_NONE, '0, random32()), 3);
      check_counters_learning();
      copies = 0;
      found = -1;
      for (int v = 0; v < 4; v++) begin
        mac_read(v, mac_index(v, key), key_word, data, flags);
        if (key_word[KEY_VALID] && key_word[59:0] == key) begin
          copies++;
          found = v;
          if (data[DATA_PORT_LSB +: 6] != 6'd23 || flags[1:0] != 2'b00)
            fail($sformatf("damaged station-move target in way %0d: way %0d holds port %0d flags %b, expected a clean port 23",
                           w, v, data[DATA_PORT_LSB +: 6], flags[1:0]));
        end
      end
      if (copies != 1 || found != 0)
        fail($sformatf("damaged station-move target in way %0d: key held %0d times, in way %0d, expected once in way 0",
                       w, copies, found));
      read_counter(REG_STATION_MOVES, value);
      if (value != moves_before)
        fail($sformatf("damaged station-move target in way %0d: STATION_MOVES rose by %0d, expected 0", w,
                       value - moves_before));
      read_counter(REG_LEARNED, value);
      if (value != learned_before + 1)
        fail($sformatf("damaged station-move target in way %0d: LEARNED rose by %0d, expected 1", w,
                       value - learned_before));
    end
  endtask

  // a fresh key whose slot in the given way is free
  static function automatic logic [59:0] key_free_in_way(input int way);
    logic [59:0] key;
    key = fresh_key(STATION_VLAN);
    while (mac_key[way][mac_index(way, key)][KEY_VALID])
      key = fresh_key(STATION_VLAN);
    return key;
  endfunction

  // data bit whose flip changes a field of the result (the group only counts for multicast)
  static function automatic int visible_data_bit();
    int data_bit;
    data_bit = random_below(19);
    return data_bit < 6 ? data_bit : data_bit + 8;
  endfunction

  // Single-bit and double-bit errors in every way. ECC_CORRECTED is measured over lookups
  // alone, each of which matches exactly one damaged entry, so its rise is exact.
  static task automatic ecc_every_way(input int s0);
    logic [59:0] single_key [4];
    logic [26:0] single_data [4];
    logic [59:0] double_key [4];
    logic [26:0] data;
    logic [33:0] stored;
    int first_bit;
    int second_bit;
    int unsigned corrected_before;
    int unsigned corrected_after;
    int expected_rise;
    logic [31:0] value;
    logic [31:0] flags;

    // damaged entries read back through the register port, every stored bit flipped in turn
    for (int w = 0; w < 4; w++) begin
      single_key[w] = key_free_in_way(w);
      single_data[w] = mac_data(6'(random32()), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'(random32()));
      for (int b = 0; b < 34; b++) begin
        mac_write_raw(w, mac_index(w, single_key[w]), mac_key_word(single_key[w], 1'b0),
                      ecc_encode(single_data[w]) ^ (34'd1 << b));
        reg_write32(REG_MAC_CMD, {20'd0, 2'(w), mac_index(w, single_key[w])});
        reg_read32(REG_MAC_DATA2, value);
        reg_read32(REG_MAC_DATA3, flags);
        shadow_valid[REG_MAC_DATA2] = 1'b0;
        shadow_valid[REG_MAC_DATA3] = 1'b0;
        if (value[26:0] !== single_data[w] || flags[1:0] !== 2'b01)
          fail($sformatf("way %0d: error in stored bit %0d read as data %h flags %b, expected %h corrected", w, b,
                         value[26:0], flags[1:0], single_data[w]));
      end
      stored = ecc_encode(single_data[w]) ^ (34'd1 << visible_data_bit());
      mac_write_raw(w, mac_index(w, single_key[w]), mac_key_word(single_key[w], 1'b0), stored);
      mac_check(w, mac_index(w, single_key[w]), $sformatf("single-bit data error in way %0d", w));

      double_key[w] = key_free_in_way(w);
      data = mac_data(6'(random32()), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'(random32()));
      first_bit = random_below(34);
      second_bit = (first_bit + 1 + random_below(33)) % 34;
      stored = ecc_encode(data) ^ (34'd1 << first_bit) ^ (34'd1 << second_bit);
      mac_write_raw(w, mac_index(w, double_key[w]), mac_key_word(double_key[w], 1'b0), stored);
      mac_check(w, mac_index(w, double_key[w]), $sformatf("double-bit error in way %0d", w));
    end
    check_counters_learning();
    read_counter(REG_ECC_CORRECTED, corrected_before);

    // each damaged entry twice as DA and twice as SA on its own port
    expected_rise = 0;
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 2; i++) begin
        send_header(lookup_header(single_key[w], s0), 3);
        send_header(make_header(48'h0200_0000_0079, single_key[w][47:0], STATION_VLAN, single_data[w][5:0], L3_NONE,
                                '0, random32()), 3);
        expected_rise += 2;
      end

    // clean hits on both keys add nothing
    for (int i = 0; i < 8; i++)
      send_header(lookup_header(station_key[i % 2 == 0 ? s0 : station_count - 1 - i / 2], s0), 3);
    check_counters_learning();
    read_counter(REG_ECC_CORRECTED, corrected_after);
    $display("ECC_CORRECTED rose by %0d over %0d lookup responses with a corrected error",
             corrected_after - corrected_before, expected_rise);
    if (corrected_after - corrected_before != expected_rise)
      fail($sformatf("ECC_CORRECTED rose by %0d over lookups with %0d corrected responses",
                     corrected_after - corrected_before, expected_rise));

    // double-bit errors: each DA lookup misses and the entry is invalidated
    for (int w = 0; w < 4; w++)
      send_header(lookup_header(double_key[w], s0), 3);
    check_counters_learning();
    for (int w = 0; w < 4; w++) begin
      mac_check(w, mac_index(w, double_key[w]), $sformatf("double-bit error in way %0d after a lookup", w));
      mac_check(w, mac_index(w, single_key[w]), $sformatf("single-bit error in way %0d after lookups", w));
    end
  endtask

  // The invalidate sweep while lookups read SRAM group 3 of every bank at full rate, so that its
  // writes wait in the write buffers; entries written in group 3 right after it must all be held.
  static task automatic sweep_under_lookups();
    logic [60:0] solved;
    logic [59:0] group_key [8];
    logic [59:0] entry_key [12];
    logic [31:0] peak;
    bit stop;
    int turn;
    int way;

    for (int k = 0; k < 8; k++) begin
      solved = '0;
      while (!solved[60])
        solved = solve_key(4'hF, {2'b11, 8'(random32())}, {2'b11, 8'(random32())}, {2'b11, 8'(random32())},
                           {2'b11, 8'(random32())}, random_key(STATION_VLAN), 60'hFFFF_FFFF_FFFF);
      group_key[k] = solved[59:0];
    end
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_maintenance_idle();
    stop = 1'b0;
    turn = 0;
    fork
      while (!stop) begin
        send_header(make_header(group_key[turn % 8][47:0], group_key[(turn + 3) % 8][47:0], STATION_VLAN, 6'd5,
                                L3_NONE, '0, random32()), 3);
        turn++;
      end
      begin
        run_sweep();
        for (int k = 0; k < 12; k++) begin
          // the lower ways' candidates hold the entries just written, so the insert lands in way k % 4
          way = k % 4;
          solved = '0;
          while (!solved[60] || mac_present(solved[59:0]) || mac_empty_way(solved[59:0]) != way)
            solved = solve_key(4'hF, way > 0 ? mac_index(0, entry_key[k - way]) : {2'b11, 8'(random32())},
                               way > 1 ? mac_index(1, entry_key[k - way + 1]) : {2'b11, 8'(random32())},
                               way > 2 ? mac_index(2, entry_key[k - way + 2]) : {2'b11, 8'(random32())},
                               {2'b11, 8'(random32())}, random_key(STATION_VLAN), 60'hFFFF_FFFF_FFFF);
          entry_key[k] = solved[59:0];
          mac_insert(mac_key_word(entry_key[k], 1'b0), mac_data(6'(k), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'(k)));
        end
        stop = 1'b1;
      end
    join
    wait_maintenance_idle();
    reg_read32(REG_WB_PEAK, peak);
    $display("write-buffer peaks by bank after a sweep under lookups: %0d %0d %0d %0d", peak[4:0], peak[12:8],
             peak[20:16], peak[28:24]);
    for (int b = 0; b < 4; b++)
      if (peak[8 * b +: 5] > WB_DEPTH)
        fail($sformatf("bank %0d write-buffer peak above WB_DEPTH %0d", b, WB_DEPTH));

    // the entries and the rest of group 3 checked, then looked up
    for (int k = 0; k < 12; k++) begin
      way = k % 4;
      mac_check(way, mac_index(way, entry_key[k]), "entry written after a sweep under lookups");
    end
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 8; i++)
        mac_check(w, 768 + random_below(256), "group 3 after a sweep under lookups");
    for (int k = 0; k < 12; k++)
      send_header(make_header(entry_key[k][47:0], group_key[k % 8][47:0], STATION_VLAN, 6'd5, L3_NONE, '0,
                              random32()), 3);
    drain_results();
  endtask

  // Inserts by key whose every permitted walk finds a free entry within four moves, so each must
  // succeed, and each must take the walk of the specification's victim order. The first victim's
  // way starts at 0 after a core reset and steps at every insert that starts a chain: two one-move
  // inserts come first, so that the three-move chain starts in way 2 and the last insert in way 3.
  // That three-move chain fills entry E last. The last insert's walk then reaches a victim whose
  // other ways are two entries on its own path and E, so E is its only move. E was on the earlier
  // chain's path, not on this one.
  static logic [59:0] walk_key [48];
  static int walk_way [48];
  static int walk_count;
  static int walk_first;
  static int reserved_way [384];
  static int reserved_index [384];
  static int reserved_count;

  // a free entry of the way that no key of the case uses
  static function automatic int walk_fresh(input int way);
    int index;
    bit taken;
    taken = 1'b1;
    index = 0;
    while (taken) begin
      index = random_below(1024);
      taken = mac_key[way][index][KEY_VALID];
      for (int r = 0; r < reserved_count; r++)
        if (reserved_way[r] == way && reserved_index[r] == index)
          taken = 1'b1;
    end
    reserved_way[reserved_count] = way;
    reserved_index[reserved_count] = index;
    reserved_count++;
    return index;
  endfunction

  // a key that is not held, with the given index in each way (-1: a fresh free entry)
  static function automatic logic [59:0] walk_solve(input int index [4]);
    int target [4];
    logic [60:0] solved;
    for (int w = 0; w < 4; w++)
      target[w] = index[w] >= 0 ? index[w] : walk_fresh(w);
    solved = '0;
    for (int tries = 0; tries < 16 && (!solved[60] || mac_present(solved[59:0])); tries++)
      solved = solve_key(4'hF, 10'(target[0]), 10'(target[1]), 10'(target[2]), 10'(target[3]),
                         random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
    if (!solved[60] || mac_present(solved[59:0]))
      model_error("no key solves the indexes of the walk layout");
    return solved[59:0];
  endfunction

  // such a key written into the given way, with its number as port
  static task automatic walk_add(input int way, input int index [4]);
    logic [59:0] key;
    key = walk_solve(index);
    walk_key[walk_count] = key;
    walk_way[walk_count] = way;
    walk_count++;
    mac_place(way, mac_index(way, key), mac_key_word(key, 1'b0),
              mac_data(6'(walk_count), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
  endtask

  // an entry whose other three candidates are free
  static task automatic walk_add_free(input int way, input int index);
    int indexes [4];
    indexes = '{-1, -1, -1, -1};
    indexes[way] = index;
    walk_add(way, indexes);
  endtask

  // Every walk of the specification from the current key: a free candidate ends it; else one
  // candidate not on the path is moved, at most four in all.
  static function automatic bit walk_always_places(input logic [59:0] key, input int own_way, input int path_way [5],
                                                   input int path_index [5], input int depth);
    int index;
    bit on_path;
    bit any;
    logic [28:0] decoded;
    int next_way [5];
    int next_index [5];
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      decoded = ecc_decode(mac_word[w][index]);
      if (w != own_way && (!mac_key[w][index][KEY_VALID] || decoded[28]))
        return 1'b1;
    end
    if (depth == 4)
      return 1'b0;
    any = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (w == own_way)
        continue;
      index = mac_index(w, key);
      on_path = 1'b0;
      for (int i = 0; i < depth; i++)
        if (path_way[i] == w && path_index[i] == index)
          on_path = 1'b1;
      if (on_path)
        continue;
      any = 1'b1;
      next_way = path_way;
      next_index = path_index;
      next_way[depth] = w;
      next_index[depth] = index;
      if (!walk_always_places(mac_key[w][index][59:0], w, next_way, next_index, depth + 1))
        return 1'b0;
    end
    return any;
  endfunction

  // The walk of the specification's victim order on the model: the first victim in way walk_first,
  // then each victim into its lowest free other way, else into its lowest other way not on the
  // path. Places 0 to moves - 1 hold the victims, place moves the free entry; -1: no place.
  static function automatic int walk_plan(input logic [59:0] key, output int path_way [5], output int path_index [5]);
    logic [59:0] mover;
    logic [28:0] decoded;
    int own_way;
    int way;
    int index;
    bit on_path;
    mover = key;
    own_way = -1;
    for (int depth = 0; depth <= 4; depth++) begin

      // lowest free candidate
      way = -1;
      for (int w = 3; w >= 0; w--) begin
        index = mac_index(w, mover);
        decoded = ecc_decode(mac_word[w][index]);
        if (w != own_way && (!mac_key[w][index][KEY_VALID] || decoded[28]))
          way = w;
      end
      if (way >= 0) begin
        path_way[depth] = way;
        path_index[depth] = mac_index(way, mover);
        return depth;
      end
      if (depth == 4)
        return -1;

      // next victim
      if (depth == 0)
        way = walk_first;
      else
        for (int w = 3; w >= 0; w--) begin
          index = mac_index(w, mover);
          on_path = 1'b0;
          for (int i = 0; i < depth; i++)
            if (path_way[i] == w && path_index[i] == index)
              on_path = 1'b1;
          if (w != own_way && !on_path)
            way = w;
        end
      if (way < 0)
        return -1;
      path_way[depth] = way;
      path_index[depth] = mac_index(way, mover);
      mover = mac_key[way][path_index[depth]][59:0];
      own_way = way;
    end
    return -1;
  endfunction

  // every candidate of the case's keys read into the model; returns how many keys changed way
  static task automatic walk_read(output int moved);
    int slot_way [192];
    int slot_index [192];
    logic [63:0] slot_key [192];
    logic [26:0] slot_data [192];
    logic [2:0] slot_flags [192];
    int count;
    int index;
    bit known;
    int found;

    count = 0;
    for (int k = 0; k < walk_count; k++)
      for (int w = 0; w < 4; w++) begin
        index = mac_index(w, walk_key[k]);
        known = 1'b0;
        for (int s = 0; s < count; s++)
          if (slot_way[s] == w && slot_index[s] == index)
            known = 1'b1;
        if (!known) begin
          slot_way[count] = w;
          slot_index[count] = index;
          count++;
        end
      end
    for (int s = 0; s < count; s++)
      mac_read(slot_way[s], slot_index[s], slot_key[s], slot_data[s], slot_flags[s]);
    for (int s = 0; s < count; s++) begin
      mac_key[slot_way[s]][slot_index[s]] = slot_key[s];
      mac_word[slot_way[s]][slot_index[s]] = ecc_encode(slot_data[s]) ^ (slot_flags[s][1] ? 34'h3 : 34'h0);
    end

    moved = 0;
    for (int k = 0; k < walk_count; k++) begin
      found = -1;
      for (int w = 0; w < 4; w++)
        if (mac_key[w][mac_index(w, walk_key[k])] == mac_key_word(walk_key[k], 1'b0))
          found = w;
      if (walk_way[k] >= 0 && found != walk_way[k])
        moved++;
      walk_way[k] = found;
    end
  endtask

  // Insert by key, then every key of the case held once with its own data, where the victim order
  // puts it. A key set in which the order's walk finds no place must fail and stay as it was.
  static task automatic walk_insert(input logic [59:0] key, input string what);
    int path_way [5];
    int path_index [5];
    int plan_way [5];
    int plan_index [5];
    int expected_way [48];
    int planned;
    int unsigned failed_before;
    int unsigned moves_before;
    int unsigned value;
    bit failed;
    int moved;
    logic [28:0] decoded;

    planned = walk_plan(key, plan_way, plan_index);
    if (planned >= 0 && !walk_always_places(key, -1, path_way, path_index, 0))
      model_error($sformatf("%s: a walk of the layout finds no place", what));

    // each victim moves one place along the path, the new key takes the first
    for (int k = 0; k < walk_count; k++) begin
      expected_way[k] = walk_way[k];
      for (int i = 0; i < planned; i++)
        if (walk_way[k] == plan_way[i] && mac_index(plan_way[i], walk_key[k]) == plan_index[i])
          expected_way[k] = plan_way[i + 1];
    end
    expected_way[walk_count] = planned >= 0 ? plan_way[0] : -1;
    if (planned != 0)
      walk_first = (walk_first + 1) % 4;

    read_counter(REG_INSERT_FAILED, failed_before);
    read_counter(REG_MOVES, moves_before);
    walk_key[walk_count] = key;
    walk_way[walk_count] = -1;
    walk_count++;
    mac_load(mac_key_word(key, 1'b0), mac_data(6'(walk_count), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
    reg_write32(REG_MAC_CMD, MAC_INSERT);
    mac_insert_failed(failed);
    walk_read(moved);
    read_counter(REG_MOVES, value);
    $display("%s: %0d moves counted, %0d keys moved", what, value - moves_before, moved);
    if (failed != (planned < 0))
      fail($sformatf("%s: MAC_DATA3 bit 3 is %b, the victim order's walk %s", what, failed,
                     planned < 0 ? "finds no place" : "reaches a free entry"));
    check_counter(REG_INSERT_FAILED, failed_before + (planned < 0 ? 1 : 0), $sformatf("INSERT_FAILED after %s", what));
    if (value - moves_before != moved)
      fail($sformatf("%s: MOVES rose by %0d with %0d keys moved", what, value - moves_before, moved));
    if (planned >= 0 && value - moves_before != planned)
      fail($sformatf("%s: MOVES rose by %0d, the victim order's walk makes %0d moves", what, value - moves_before,
                     planned));
    for (int k = 0; k < walk_count; k++)
      if (expected_way[k] < 0) begin
        if (copies_of(walk_key[k]) != 0)
          fail($sformatf("%s: key %0d (%h) held %0d times after an insert that found no place", what, k, walk_key[k],
                         copies_of(walk_key[k])));
      end else if (copies_of(walk_key[k]) != 1) begin
        fail($sformatf("%s: key %0d (%h) held %0d times", what, k, walk_key[k], copies_of(walk_key[k])));
      end else if (walk_way[k] != expected_way[k]) begin
        fail($sformatf("%s: key %0d (%h) in way %0d index %0d, the victim order puts it in way %0d index %0d", what, k,
                       walk_key[k], walk_way[k], mac_index(walk_way[k], walk_key[k]), expected_way[k],
                       mac_index(expected_way[k], walk_key[k])));
      end else begin
        decoded = ecc_decode(mac_word[walk_way[k]][mac_index(walk_way[k], walk_key[k])]);
        if (decoded[26:0] != mac_data(6'(k + 1), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0) || decoded[28:27] != 2'b00)
          fail($sformatf("%s: key %0d held with data %h flags %b", what, k, decoded[26:0], decoded[28:27]));
      end
  endtask

  static task automatic chain_after_earlier_path();
    int k [4];
    int a [4];
    int b [4];
    int c [4];
    int last_filled;
    int last_free;

    wait_maintenance_idle();
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(8);
    walk_count = 0;
    walk_first = 0;
    reserved_count = 0;

    // two inserts of one move
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 4; w++) begin
        k[w] = walk_fresh(w);
        walk_add_free(w, k[w]);
      end
      walk_insert(walk_solve(k), $sformatf("insert %0d of one move", r + 1));
    end

    // three moves: the victim in way 2, then ways 0 and 1, into E in way 2
    for (int w = 0; w < 4; w++)
      k[w] = walk_fresh(w);
    a[0] = walk_fresh(0);
    a[1] = walk_fresh(1);
    a[2] = k[2];
    a[3] = walk_fresh(3);
    b[0] = a[0];
    b[1] = walk_fresh(1);
    b[2] = k[2];
    b[3] = walk_fresh(3);
    last_filled = walk_fresh(2);
    last_free = walk_fresh(3);
    c[0] = walk_fresh(0);
    c[1] = b[1];
    c[2] = last_filled;
    c[3] = last_free;
    walk_add(2, a);
    walk_add(0, b);
    walk_add(1, c);
    walk_add_free(0, c[0]);
    walk_add_free(0, k[0]);
    walk_add_free(1, k[1]);
    walk_add_free(3, k[3]);
    walk_add_free(1, a[1]);
    walk_add_free(3, a[3]);
    walk_add_free(3, b[3]);
    walk_insert(walk_solve(k), "insert of three moves");

    // the victim in way 3, then ways 0 and 1; the third victim's ways 0 and 3 are on the path
    for (int w = 0; w < 4; w++)
      k[w] = walk_fresh(w);
    a[0] = walk_fresh(0);
    a[1] = walk_fresh(1);
    a[2] = walk_fresh(2);
    a[3] = k[3];
    b[0] = a[0];
    b[1] = walk_fresh(1);
    b[2] = walk_fresh(2);
    b[3] = k[3];
    c[0] = a[0];
    c[1] = b[1];
    c[2] = last_filled;
    c[3] = k[3];
    walk_add(3, a);
    walk_add(0, b);
    walk_add(1, c);
    walk_add_free(0, k[0]);
    walk_add_free(1, k[1]);
    walk_add_free(2, k[2]);
    walk_add_free(1, a[1]);
    walk_add_free(2, a[2]);
    walk_add_free(2, b[2]);
    walk_insert(walk_solve(k), "insert past the last entry of an earlier chain");
  endtask

  // The victim order where it decides between two permitted walks. Insert A leaves its last place
  // (the second move's target) at entry I of way 2. Insert B starts in way 1; its second victim's
  // candidate in way 1 is B's own place, so its lowest way not on the path is way 2, at the same
  // entry I, and the entry there moves on to way 3. A place of an earlier insert is not on the path.
  // Then a full key set fails and still steps the first victim's way, an insert into a free way
  // does not, and a one-move insert must start in way 3.
  static task automatic victim_order();
    int ka [4];
    int kb [4];
    int a [4];
    int b [4];
    int c [4];
    int e [4];
    int closed [4][2];
    int pick [4];
    int tuple;

    walk_count = 0;
    if (walk_first != 0)
      model_error($sformatf("victim order: the first victim's way is %0d, expected 0 after four chains", walk_first));

    // A: first victim in way 0, second in way 1, whose lowest free way is 2 at I
    for (int w = 0; w < 4; w++)
      ka[w] = walk_fresh(w);
    a[0] = ka[0];
    a[1] = walk_fresh(1);
    a[2] = walk_fresh(2);
    a[3] = walk_fresh(3);
    e[0] = walk_fresh(0);
    e[1] = a[1];
    e[2] = walk_fresh(2);
    e[3] = walk_fresh(3);
    walk_add(0, a);
    walk_add(1, e);
    walk_add_free(0, e[0]);
    walk_add_free(2, a[2]);
    walk_add_free(3, a[3]);
    walk_add_free(1, ka[1]);
    walk_add_free(2, ka[2]);
    walk_add_free(3, ka[3]);
    walk_insert(walk_solve(ka), "victim order, insert A of two moves into way 2");

    // B: first victim in way 1, second in way 0 with ways 1 (on the path), 2 (at I) and 3 held
    for (int w = 0; w < 4; w++)
      kb[w] = walk_fresh(w);
    b[0] = walk_fresh(0);
    b[1] = kb[1];
    b[2] = walk_fresh(2);
    b[3] = walk_fresh(3);
    c[0] = b[0];
    c[1] = kb[1];
    c[2] = e[2];
    c[3] = walk_fresh(3);
    walk_add(1, b);
    walk_add(0, c);
    walk_add_free(3, c[3]);
    walk_add_free(2, b[2]);
    walk_add_free(3, b[3]);
    walk_add_free(0, kb[0]);
    walk_add_free(2, kb[2]);
    walk_add_free(3, kb[3]);
    walk_insert(walk_solve(kb), "victim order, insert B through I of way 2");

    // a full key set: eight entries, two in each way, holding keys whose candidates are all among them;
    // this part and the two after it read back only their own keys
    walk_count = 0;
    for (int w = 0; w < 4; w++)
      for (int v = 0; v < 2; v++)
        closed[w][v] = walk_fresh(w);
    for (int w = 0; w < 4; w++)
      for (int v = 0; v < 2; v++) begin
        tuple = random_below(16);
        for (int x = 0; x < 4; x++)
          pick[x] = closed[x][x == w ? v : (tuple >> x) & 1];
        walk_add(w, pick);
      end
    for (int x = 0; x < 4; x++)
      pick[x] = closed[x][random_below(2)];
    walk_insert(walk_solve(pick), "victim order, insert into a full key set");

    // free ways 2 and 3: no chain
    walk_count = 0;
    pick[0] = walk_fresh(0);
    pick[1] = walk_fresh(1);
    pick[2] = -1;
    pick[3] = -1;
    walk_add_free(0, pick[0]);
    walk_add_free(1, pick[1]);
    walk_insert(walk_solve(pick), "victim order, insert into free way 2");

    // one move, starting in way 3
    walk_count = 0;
    for (int w = 0; w < 4; w++) begin
      pick[w] = walk_fresh(w);
      walk_add_free(w, pick[w]);
    end
    walk_insert(walk_solve(pick), "victim order, insert of one move after a failed insert");
  endtask
