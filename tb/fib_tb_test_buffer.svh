// Write-buffer depth case of the learning run

  // Writes leave the buffer in the next cycle that does not read their group, so a write alone
  // never finds the buffer deeper than one entry. Only an age invalidate, which enters at S5
  // while an SA lookup is at S2, can queue behind a waiting write. Here every lookup reads
  // SRAM group 0 of bank 0, the sweep writes group 0 just ahead of the age steps, and the
  // aged entries are valid with clear hit bits, so bank 0 holds a sweep write and an age
  // invalidate together.
  localparam int AGED_FIRST = 48;
  localparam int AGED_COUNT = 48;

  static task automatic age_behind_sweep();
    logic [59:0] aged_key [AGED_COUNT];
    logic [60:0] solved;
    logic [59:0] sa_key;
    logic [31:0] peak;
    logic [31:0] value;
    int unsigned aged;
    int turn;
    int misses;
    int seen;
    longint start;
    bit stop;
    bit first_aged;
    bit missed [AGED_COUNT];

    // entries of way 0 in group 0, learned into an empty table
    set_ctrl(1'b1, 1'b1, 1'b0);
    wait_maintenance_idle();
    run_sweep();
    for (int k = 0; k < AGED_COUNT; k++) begin
      solved = '0;
      while (!solved[60] || mac_present(solved[59:0]))
        solved = solve_key(4'b0001, 10'(AGED_FIRST + k), 10'd0, 10'd0, 10'd0,
                           random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
      aged_key[k] = solved[59:0];
      send_header(learn_header(aged_key[k], 6'(k)), 18);
    end
    set_ctrl(1'b1, 1'b0, 1'b0);
    wait_maintenance_idle();
    for (int k = 0; k < AGED_COUNT; k++)
      if (mac_key[0][AGED_FIRST + k] != mac_key_word(aged_key[k], 1'b0))
        model_error($sformatf("learned key %0d not modelled in way 0 index %0d", k, AGED_FIRST + k));

    // the core reset clears every hit bit and restarts the age sweep at index 0
    core_reset_pulse(CORE_RESET_CYCLES);
    idle_cycles(8);

    // SA key of group 0 that is not in the table, so that no lookup sets a hit bit
    solved = '0;
    while (!solved[60] || mac_present(solved[59:0]))
      solved = solve_key(4'b0001, 10'(AGED_FIRST + AGED_COUNT + random_below(100)), 10'd0, 10'd0, 10'd0,
                         random_station(STATION_VLAN, 1'b0), INDIVIDUAL_COLUMNS);
    sa_key = solved[59:0];

    // each entry may be seen until its age step or the sweep removes it
    for (int k = 0; k < AGED_COUNT; k++) begin
      alternative_add(aged_key[k], 1'b1, mac_stored(aged_key[k]), 64'h7FFF_FFFF_FFFF_FFFF);
      remove_from_model(aged_key[k]);
    end

    // Aging starts at index 0 with AGE_PERIOD 0. Once the first entry has been aged, the sweep
    // is started from index 0. It alternates with the age steps and overtakes them further on
    // in group 0, so that each age step of bank 0 in between follows a sweep write of group 0.
    set_ctrl(1'b1, 1'b0, 1'b0);
    log_results = 1'b1;
    result_log.delete();
    stop = 1'b0;
    first_aged = 1'b0;
    turn = 0;
    fork
      while (!stop) begin
        send_header(make_header(aged_key[first_aged ? turn % AGED_COUNT : 0][47:0], sa_key[47:0], STATION_VLAN, 6'd1,
                                L3_NONE, '0, random32()), 3);
        turn++;
      end
      begin
        idle_cycles(30);
        set_ctrl(1'b1, 1'b0, 1'b1);
        start = cycle;
        seen = 0;
        while (!first_aged && cycle - start < 12 * (AGED_FIRST + 20) + 600) begin
          @(negedge clk);
          for (; seen < result_log.size(); seen++)
            if (!result_log[seen].result[RES_DA_HIT])
              first_aged = 1'b1;
        end
        if (!first_aged)
          fail("the first entry was not aged");
        run_sweep();
        set_ctrl(1'b1, 1'b0, 1'b0);
        idle_cycles(30);
        stop = 1'b1;
      end
    join
    drain_results();
    log_results = 1'b0;
    alternatives_clear();

    // once a lookup has missed an entry, no later lookup may hit it
    misses = 0;
    for (int k = 0; k < AGED_COUNT; k++)
      missed[k] = 1'b0;
    foreach (result_log[i])
      for (int k = 0; k < AGED_COUNT; k++)
        if (header_da_key(result_log[i].header) == aged_key[k]) begin
          if (!result_log[i].result[RES_DA_HIT]) begin
            if (!missed[k])
              misses++;
            missed[k] = 1'b1;
          end else if (missed[k]) begin
            fail($sformatf("entry %0d of way 0 index %0d hit again after a lookup had missed it", k, AGED_FIRST + k));
          end
        end
    if (misses != AGED_COUNT)
      fail($sformatf("%0d of %0d entries removed by aging or the sweep", misses, AGED_COUNT));

    // some entries aged, each counted once, and the table empty
    reg_read32(REG_AGED, value);
    aged = value;
    $display("age steps behind sweep writes: AGED %0d of %0d entries, the rest removed by the sweep", aged, AGED_COUNT);
    if (aged == 0 || aged > AGED_COUNT)
      fail($sformatf("AGED %0d after the age steps met the sweep, expected 1 to %0d", aged, AGED_COUNT));
    for (int i = 0; i < 4; i++)
      mac_check(0, AGED_FIRST + random_below(AGED_COUNT), "aged or swept entry");

    // bank 0 held a sweep write and an age invalidate at once
    reg_read32(REG_WB_PEAK, peak);
    $display("write-buffer peaks by bank with age steps behind sweep writes: %0d %0d %0d %0d", peak[4:0], peak[12:8],
             peak[20:16], peak[28:24]);
    $display("FIGURE wb_peak_age_sweep %0d", peak[4:0]);
    for (int b = 0; b < 4; b++)
      if (peak[8 * b +: 5] > WB_DEPTH)
        fail($sformatf("bank %0d write-buffer peak above WB_DEPTH %0d", b, WB_DEPTH));
    if (peak[4:0] < 2)
      fail($sformatf("bank 0 write-buffer peak %0d with an age invalidate behind a sweep write", peak[4:0]));
  endtask
