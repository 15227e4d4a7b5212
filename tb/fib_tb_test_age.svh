// Aging run

  // one sweep: 4,096 steps, one every AGE_PERIOD + 1 frames
  static int age_period;
  static longint sweep_cycles;

  // stream of one header per frame; control sets the DA and the SA hits on the probe
  static logic [59:0] stream_da;
  static logic [59:0] rotation_key [32];
  static logic [5:0] rotation_port [32];
  static int rotation_count;
  static longint probe_sa_from;
  static longint probe_sa_to;
  static logic [59:0] probe_sa_key;
  static logic [5:0] probe_sa_port;
  static bit stream_stop;

  // launch cycle of a header sampled at the given edge
  static function automatic longint launch_of(input longint sent);
    if (latency_by_phase[sent % 3] < 0)
      return -1;
    return sent + latency_by_phase[sent % 3] - (latency_min() - 1);
  endfunction

  static task automatic aging_stream();
    logic [59:0] sa_key;
    logic [5:0] port;
    longint launch;
    int turn;
    turn = 0;
    while (!stream_stop) begin
      sa_key = rotation_key[turn % rotation_count];
      port = rotation_port[turn % rotation_count];
      launch = launch_of(cycle + 2);
      if (launch >= 0 && launch >= probe_sa_from && launch <= probe_sa_to) begin
        sa_key = probe_sa_key;
        port = probe_sa_port;
      end
      send_header(make_header(stream_da[47:0], sa_key[47:0], STATION_VLAN, port, L3_NONE, '0, random32()), 3);
      turn++;
    end
  endtask

  static task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // launch cycle of the first logged lookup of the key that missed, after a given cycle
  static function automatic longint first_miss(input logic [59:0] key, input longint after);
    foreach (result_log[i])
      if (header_da_key(result_log[i].header) == key && !result_log[i].result[RES_DA_HIT]
          && launch_of(longint'(result_log[i].sent)) > after)
        return launch_of(longint'(result_log[i].sent));
    return -1;
  endfunction

  static task automatic remove_from_model(input logic [59:0] key);
    int way;
    way = mac_find(key);
    if (way >= 0)
      mac_key[way][mac_index(way, key)] = '0;
  endtask

  // headers sent before the given cycle all checked
  static task automatic wait_checked(input longint target);
    wait_until(target);
    while (pending.size() > 0 && longint'(pending[0].sent) < target)
      @(negedge clk);
  endtask

  // rewrite the probe, let one age step clear its bit, then give it SA hits in every frame from the one
  // after the next step as predicted; the probe must stay, and its removal two steps later shows how far
  // the rewrite delayed the sweep, so which frame the first hit met
  static task automatic probe_round(input logic [59:0] probe, input int way, input int index, input longint visit,
                                    output longint removal_visit, output int slip);
    longint trial;
    longint due;
    longint removal;
    alternative_add(probe, 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
    mac_place(way, index, mac_key_word(probe, 1'b0), mac_data(6'd33, 0, 0, 0, 0, 0, 0));
    wait_checked(cycle + 150);
    alternatives_clear();
    trial = visit;
    while (trial < cycle + 60)
      trial += sweep_cycles;
    trial += sweep_cycles;
    due = trial + 2 * sweep_cycles;
    probe_sa_from = trial + 3;
    probe_sa_to = trial + 30;
    $display("probe rewritten: SA hits from launch cycle %0d, one frame after the age step due at %0d", probe_sa_from,
             trial);
    wait_until(due - 30);
    alternative_add(probe, 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
    wait_checked(due + 600);
    remove_from_model(probe);
    alternatives_clear();
    removal = first_miss(probe, probe_sa_to);
    if (removal < 0) begin
      fail("probe without SA hits not removed");
      removal_visit = due;
      slip = 0;
      return;
    end
    removal_visit = removal - 6;
    slip = int'((removal_visit - due) / 3);
    $display("probe removed by the lookup launched at cycle %0d; the sweep ran %0d frames behind the prediction",
             removal, slip);
    $display("FIGURE age_hit_offset_frames %0d", 1 - slip);
    if (slip > 1)
      $display("note: the first SA hit came before the age step, so the step-and-hit case was not reached");
  endtask

  static task automatic test_aging();
    logic [59:0] probe;
    logic [59:0] idle_key [3];
    logic [59:0] key;
    logic [59:0] mover;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    longint start;
    longint visit;
    longint removal;
    longint next_visit;
    int probe_way;
    int probe_index;
    int empty_slot;
    int moved;
    int slip;
    int unsigned aged_expected;
    int unsigned moves_before;
    int unsigned failed_before;
    int unsigned value;

    bench_power_up();
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    build_stations(6, 0, 0);
    for (int i = 0; i < 3; i++) begin
      idle_key[i] = fresh_key(STATION_VLAN);
      mac_insert(mac_key_word(idle_key[i], 1'b0), mac_data(6'(i), 0, 0, 0, 0, 0, 0));
    end
    probe_way = 1;
    probe = fresh_key(STATION_VLAN);
    while (mac_key[probe_way][mac_index(probe_way, probe)][KEY_VALID])
      probe = fresh_key(STATION_VLAN);
    probe_index = mac_index(probe_way, probe);
    mac_place(probe_way, probe_index, mac_key_word(probe, 1'b0), mac_data(6'd33, 0, 0, 0, 0, 0, 0));
    rotation_count = station_count;
    for (int s = 0; s < station_count; s++) begin
      rotation_key[s] = station_key[s];
      rotation_port[s] = station_data[s][DATA_PORT_LSB +: 6];
    end
    probe_sa_from = -1;
    probe_sa_to = -1;
    probe_sa_key = probe;
    probe_sa_port = 6'd33;
    stream_da = probe;
    stream_stop = 1'b0;
    aged_expected = 0;
    log_results = 1'b1;
    result_log.delete();

    if (!$value$plusargs("age_period=%d", age_period))
      age_period = 0;
    sweep_cycles = 3 * 4096 * (age_period + 1);
    reg_write32(REG_AGE_PERIOD, 32'(age_period));
    set_ctrl(1'b1, 1'b0, 1'b0);
    fork
      aging_stream();
      begin
        // first removal of the probe and of three idle entries, one to two sweeps after enable
        set_ctrl(1'b1, 1'b0, 1'b1);
        start = cycle;
        idle_cycles(200);
        for (int i = 0; i < 3; i++) begin
          stream_da = idle_key[i];
          idle_cycles(9);
        end
        stream_da = probe;
        wait_until(start + sweep_cycles - 60);
        alternative_add(probe, 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
        for (int i = 0; i < 3; i++)
          alternative_add(idle_key[i], 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
        wait_checked(start + 2 * sweep_cycles + 90);
        remove_from_model(probe);
        for (int i = 0; i < 3; i++)
          remove_from_model(idle_key[i]);
        alternatives_clear();
        aged_expected += 4;
        for (int i = 0; i < 3; i++) begin
          stream_da = idle_key[i];
          idle_cycles(9);
        end
        stream_da = probe;
        idle_cycles(200);
        removal = first_miss(probe, start);
        $display("probe removed by the lookup launched at cycle %0d, %0d cycles after aging was enabled", removal,
                 removal - start);
        if (removal < start + sweep_cycles - 60 || removal > start + 2 * sweep_cycles + 60)
          fail($sformatf("idle probe removed %0d cycles after aging was enabled, expected one to two sweeps of %0d",
                         removal - start, sweep_cycles));
        visit = removal - 6;

        // SA hits from the frame after the age step keep the entry
        probe_round(probe, probe_way, probe_index, visit, visit, slip);
        aged_expected++;

        // an entry moved into the probe's slot just ahead of its age step survives one full period
        // the probe's slot is the free slot, and the mover alone has it among its candidates
        universe_choose();
        universe_index[probe_way][1] = 10'(probe_index);
        universe_near(probe_way, empty_slot);
        mover = '0;
        for (int k = 0; k < universe_count; k++)
          if (tuple_slot(universe_tuple[k], probe_way) == empty_slot)
            mover = universe_key[k];
        for (int k = 0; k < universe_count; k++)
          if (universe_key[k] != mover) begin
            rotation_key[rotation_count] = universe_key[k];
            rotation_port[rotation_count] = 6'(k + 1);
            rotation_count++;
          end
        set_ctrl(1'b1, 1'b1, 1'b1);
        key = universe_make_key(4'b0000);
        read_counter(REG_MOVES, moves_before);
        read_counter(REG_INSERT_FAILED, failed_before);
        next_visit = visit;
        while (next_visit < cycle + 600)
          next_visit += sweep_cycles;
        wait_until(next_visit - 240);
        probe_sa_key = key;
        probe_sa_port = 6'd44;
        probe_sa_from = launch_of(cycle + 2) + 3;
        probe_sa_to = probe_sa_from;
        stream_da = mover;
        idle_cycles(300);
        rotation_key[rotation_count] = key;
        rotation_port[rotation_count] = 6'd44;
        rotation_count++;
        wait_until(next_visit + 90);

        // The bench does not count the chains that set the first victim's way, so only the outcome
        // is checked: the insert succeeds, every key stays in one of its candidates, and the free
        // slot, which is on the candidate set of the mover alone, now holds the mover.
        mac_read(probe_way, probe_index, key_word, data, flags);
        check_counter(REG_INSERT_FAILED, failed_before, "INSERT_FAILED after the insert next to the probe's slot");
        read_counter(REG_MOVES, value);
        if (value - moves_before < 1 || value - moves_before > 4)
          fail($sformatf("MOVES rose by %0d for an insert whose candidates were all taken", value - moves_before));
        if (key_word[59:0] != mover || !key_word[KEY_VALID])
          fail("the chain did not move the entry into the free slot");
        else if (flags[2])
          fail("the moved entry's hit bit is still set after the age step: the move landed after it");
        universe_read(moved);
        for (int k = 0; k < universe_count; k++)
          if (copies_of(universe_key[k]) != 1)
            fail($sformatf("key %0d of the moved set held %0d times among its candidates after the chain", k,
                           copies_of(universe_key[k])));
        if (copies_of(key) != 1)
          fail($sformatf("key inserted next to the probe's slot held %0d times among its candidates", copies_of(key)));
        // the register reads above hold the sweep back by a few frames
        wait_until(next_visit + sweep_cycles - 30);
        alternative_add(mover, 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
        wait_checked(next_visit + sweep_cycles + 450);
        remove_from_model(mover);
        stream_da = probe;
        idle_cycles(60);
        stream_stop = 1'b1;
      end
    join
    drain_results();
    log_results = 1'b0;
    removal = first_miss(mover, next_visit);
    $display("moved entry removed at launch cycle %0d, its age step after the move at %0d", removal, next_visit);
    if (removal < 0)
      fail("moved entry without SA hits never removed");
    else if (removal < next_visit + sweep_cycles - 30)
      fail("moved entry removed before a full aging period");
    aged_expected++;

    // table after aging: stations, static entries and the key set stay
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_maintenance_idle();
    universe_key[universe_count] = key;
    universe_tuple[universe_count] = 4'b0000;
    universe_slot[universe_count] = -1;
    universe_count++;
    universe_read(moved);
    for (int k = 0; k < universe_count; k++)
      if (universe_key[k] != mover && copies_of(universe_key[k]) != 1)
        fail($sformatf("active key %0d of the moved set held %0d times after aging", k, copies_of(universe_key[k])));
    if (copies_of(mover) != 0)
      fail("moved entry still held after aging");
    for (int s = 0; s < station_count; s++)
      for (int w = 0; w < 4; w++)
        if (mac_key[w][mac_index(w, station_key[s])][59:0] == station_key[s])
          mac_check(w, mac_index(w, station_key[s]), "station after aging");
    check_counter(REG_AGED, aged_expected, "AGED");
  endtask

  // A register write sets the entry's hit bit, and a MAC read returns it. Invalid entries are
  // written by raw writes into free slots: every row at columns 0, 1 and 31 and on a diagonal,
  // and every column of two rows, in every bank.
  static task automatic hit_bit_pattern();
    int indices [256];
    int count;
    int row_a;
    int row_b;
    logic [31:0] value;

    for (int w = 0; w < 4; w++) begin
      count = 0;
      row_a = random_below(32);
      row_b = (row_a + 1 + random_below(31)) % 32;
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 32; column++)
          if (column == 0 || column == 1 || column == 31 || column == (row + 7 * w) % 32
              || row == row_a || row == row_b)
            if (!mac_key[w][32 * row + column][KEY_VALID] && mac_defined[w][32 * row + column]) begin
              indices[count] = 32 * row + column;
              count++;
            end

      // writes first: the data registers keep their values between them
      for (int i = 0; i < count; i++)
        mac_place(w, indices[i], '0, '0);
      for (int i = 0; i < count; i++) begin
        reg_write32(REG_MAC_CMD, {20'd0, 2'(w), 10'(indices[i])});
        reg_read32(REG_MAC_DATA3, value);
        if (value[2] !== 1'b1)
          fail($sformatf("hit bit of way %0d index %0d (row %0d column %0d) clear after a register write", w,
                         indices[i], indices[i] / 32, indices[i] % 32));
      end
      for (int i = 0; i < 4; i++)
        shadow_valid[REG_MAC_DATA0 + 16'(i)] = 1'b0;
    end
  endtask

  // After a core reset every hit bit is clear and the age sweep starts again at way 0 of index 0.
  // Four entries at index 0 are removed by consecutive age steps, AGE_PERIOD + 1 frames apart.
  static task automatic age_step_timing(input int period);
    logic [59:0] keys [4];
    logic [60:0] solved;
    logic [59:0] sa_key;
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    longint step_cycles;
    longint enable_start;
    longint enable_done;
    longint removal [4];
    longint interval;
    longint stop;
    int turn;

    // entries, hit bits set by the writes
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_maintenance_idle();
    for (int w = 0; w < 4; w++) begin
      solved = '0;
      while (!solved[60] || mac_present(solved[59:0]))
        solved = solve_key(4'(1 << w), 10'd0, 10'd0, 10'd0, 10'd0, random_key(STATION_VLAN), 60'hFFFF_FFFF_FFFF);
      keys[w] = solved[59:0];
      mac_place(w, 0, mac_key_word(keys[w], 1'b0), mac_data(6'(20 + w), 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 9'd0));
      mac_read(w, 0, key_word, data, flags);
      if (!flags[2])
        fail($sformatf("hit bit of way %0d index 0 clear after a register write", w));
    end
    sa_key = fresh_key(STATION_VLAN);
    while (mac_index(0, sa_key) == 0 || mac_index(1, sa_key) == 0 || mac_index(2, sa_key) == 0
           || mac_index(3, sa_key) == 0)
      sa_key = fresh_key(STATION_VLAN);

    // core reset clears the hit bits and leaves the entries
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(8);
    for (int w = 0; w < 4; w++) begin
      mac_read(w, 0, key_word, data, flags);
      if (key_word !== mac_key_word(keys[w], 1'b0) || flags[2])
        fail($sformatf("way %0d index 0 after a core reset: key %h hit bit %b, expected the entry with a clear bit",
                       w, key_word, flags[2]));
    end

    // DA lookups of the four keys in turn, one per frame
    step_cycles = 3 * longint'(period + 1);
    reg_write32(REG_AGE_PERIOD, 32'(period));
    set_ctrl(1'b1, 1'b0, 1'b0);
    for (int w = 0; w < 4; w++)
      alternative_add(keys[w], 1'b0, '0, 64'h7FFF_FFFF_FFFF_FFFF);
    log_results = 1'b1;
    result_log.delete();
    stop = 64'h7FFF_FFFF_FFFF_FFFF;
    turn = 0;
    fork
      while (cycle < stop) begin
        send_header(make_header(keys[turn % 4][47:0], sa_key[47:0], STATION_VLAN, 6'd7, L3_NONE, '0, random32()), 3);
        turn++;
      end
      begin
        idle_cycles(120);
        enable_start = cycle;
        set_ctrl(1'b1, 1'b0, 1'b1);
        enable_done = cycle;
        stop = enable_start + 4 * step_cycles + 400;
      end
    join
    drain_results();
    set_ctrl(1'b1, 1'b0, 1'b0);
    log_results = 1'b0;

    // removals one step apart, the first one step after the enable
    for (int w = 0; w < 4; w++)
      removal[w] = first_miss(keys[w], enable_start);
    $display("AGE_PERIOD %0d: entries of index 0 removed at %0d, %0d, %0d, %0d cycles after the enable", period,
             removal[0] - enable_start, removal[1] - enable_start, removal[2] - enable_start,
             removal[3] - enable_start);
    for (int w = 0; w < 4; w++)
      if (removal[w] < 0)
        fail($sformatf("AGE_PERIOD %0d: entry of way %0d index 0 never removed", period, w));
    if (removal[0] >= 0 && (removal[0] < enable_start + step_cycles || removal[0] > enable_done + step_cycles + 120))
      fail($sformatf("AGE_PERIOD %0d: first age step %0d cycles after the enable, expected %0d", period,
                     removal[0] - enable_start, step_cycles));
    for (int w = 1; w < 4; w++) begin
      interval = removal[w] - removal[w - 1];
      if (removal[w] >= 0 && removal[w - 1] >= 0 && (interval < step_cycles - 12 || interval > step_cycles + 12))
        fail($sformatf("AGE_PERIOD %0d: age steps on ways %0d and %0d of index 0 %0d cycles apart, expected %0d",
                       period, w - 1, w, interval, step_cycles));
    end
    for (int w = 0; w < 4; w++)
      remove_from_model(keys[w]);
    alternatives_clear();
    check_counter(REG_AGED, 4, "AGED after four age steps");
    for (int w = 0; w < 4; w++) begin
      mac_read(w, 0, key_word, data, flags);
      if (key_word[KEY_VALID])
        fail($sformatf("aged entry of way %0d index 0 still valid", w));
    end
  endtask
