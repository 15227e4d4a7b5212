// Start-up, table contents and traffic of the slice testbench

  // header driver: the header is sampled at the next rising edge
  static task automatic send_header(input logic [255:0] header, input int gap);
    pending_t entry;
    @(negedge clk);
    hdr_data <= header;
    hdr_valid <= 1'b1;
    entry.header = header;
    entry.sent = 64'(cycle + 1);

    // parser spacing contract
    if (longint'(cycle + 1) - last_header_cycle < (last_header_ipv6 ? 6 : 3))
      fail($sformatf("bench sent a header %0d cycles after the last one", longint'(cycle + 1) - last_header_cycle));
    last_header_cycle = longint'(cycle + 1);
    last_header_ipv6 = header[HDR_L3_LSB +: 2] == L3_IPV6;
    entry.lookup_enable = ctrl_lookup;
    entry.learn_enable = ctrl_learn;
    entry.drop_allowed = drop_allowed;
    entry.serial = serial_count;
    serial_count++;
    if (rst_n === 1'b1 && cycle + 1 >= accept_from)
      pending.push_back(entry);
    @(negedge clk);
    hdr_valid <= 1'b0;
    hdr_data <= {8{random32()}};
    repeat (gap - 2)
      @(negedge clk);
  endtask

  static task automatic idle_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  static task automatic drain_results();
    longint start;
    start = cycle;
    while (pending.size() > 0 && cycle - start < result_timeout + 20)
      @(negedge clk);
    idle_cycles(4);
  endtask


  localparam logic [11:0] STATION_VLAN = 12'h00A;
  localparam logic [11:0] OTHER_VLAN = 12'h014;
  localparam int NEXT_HOPS = 32;

  // stations written through the register port
  localparam int STATION_UNICAST = 0;
  localparam int STATION_MULTICAST = 1;
  localparam int STATION_ROUTER = 2;

  static int station_count;
  static logic [59:0] station_key [64];
  static logic [26:0] station_data [64];
  static bit station_static [64];
  static int station_kind [64];

  // route chains through the trie
  static int route_count;
  static bit route_ipv6 [16];
  static int route_depth [16];
  static logic [3:0] route_nibble [16][14];
  static int lane_next [8];
  static int region_count;
  static bit region_ipv6 [32];
  static logic [9:0] region_top [32];
  static int region_route [32];

  // both resets from power-up, then the register port is checked
  static task automatic bench_power_up();
    monitor_on = 1'b0;
    reg_monitor_on = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    idle_cycles(48);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    after_core_reset();
    reg_monitor_on = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID");
  endtask

  // bench state after the core leaves reset
  static task automatic after_core_reset();
    pending.delete();
    latency_clear();
    model_counters_clear();
    shadow_reset();
    alternatives_clear();
    floating_count = 0;
    ctrl_lookup = 1'b0;
    ctrl_learn = 1'b0;
    accept_from = cycle + 5;
    monitor_on = 1'b1;
  endtask

  static function automatic logic [59:0] random_key(input logic [11:0] vlan);
    return {vlan, 16'(random32()), random32()};
  endfunction

  // MAC bits a key solver may change: all but the I/G bit
  localparam logic [59:0] INDIVIDUAL_COLUMNS = 60'hFEFF_FFFF_FFFF;

  // random individual (I/G 0) or group (I/G 1) address
  static function automatic logic [59:0] random_station(input logic [11:0] vlan, input bit group);
    logic [59:0] key;
    key = random_key(vlan);
    key[KEY_MAC_LSB + 40] = group;
    return key;
  endfunction

  // an individual address that is not in the table; stations send frames, so they are never group addresses
  static function automatic logic [59:0] fresh_key(input logic [11:0] vlan);
    return fresh_address(vlan, 1'b0);
  endfunction

  static function automatic logic [59:0] fresh_address(input logic [11:0] vlan, input bit group);
    logic [59:0] key;
    key = random_station(vlan, group);
    while (mac_present(key) || floating_find(key) >= 0)
      key = random_station(vlan, group);
    return key;
  endfunction

  // write a station by key
  static task automatic add_station(input logic [59:0] key, input logic [26:0] data, input bit is_static, input int kind);
    mac_insert(mac_key_word(key, is_static), data);
    station_key[station_count] = key;
    station_data[station_count] = data;
    station_static[station_count] = is_static;
    station_kind[station_count] = kind;
    station_count++;
  endtask

  // unicast, multicast and router stations of one VLAN
  static task automatic build_stations(input int unicast, input int multicast, input int router);
    logic [26:0] data;
    for (int i = 0; i < unicast; i++) begin
      data = mac_data(6'(random32()), 8'd0, 1'b0, 1'b0, i % 5 == 3, i % 4 == 1, 9'(random32()));
      add_station(fresh_key(STATION_VLAN), data, i % 6 == 5, STATION_UNICAST);
    end
    for (int i = 0; i < multicast; i++) begin
      data = mac_data(6'(random32()), 8'(1 + i), 1'b1, 1'b0, 1'b0, i == 1, 9'(random32()));
      add_station(fresh_address(STATION_VLAN, 1'b1), data, 1'b0, STATION_MULTICAST);
      table_write_entry(TABLE_MULTICAST, 1 + i, random64());
    end
    for (int i = 0; i < router; i++) begin
      data = mac_data(6'(random32()), 8'd0, 1'b0, 1'b1, 1'b0, i == 2, 9'(random32()));
      add_station(fresh_key(STATION_VLAN), data, i == 1, STATION_ROUTER);
    end
  endtask

  // stations again after a sweep
  static task automatic rewrite_stations();
    for (int s = 0; s < station_count; s++)
      mac_insert(mac_key_word(station_key[s], station_static[s]), station_data[s]);
  endtask

  static function automatic int station_of_kind(input int kind);
    int candidates [64];
    int count;
    count = 0;
    for (int i = 0; i < station_count; i++)
      if (station_kind[i] == kind) begin
        candidates[count] = i;
        count++;
      end
    if (count == 0)
      return -1;
    return candidates[random_below(count)];
  endfunction

  // trie node with random internal prefixes; j = 3 left out at the last level
  static function automatic logic [63:0] random_node(input logic [15:0] external, input int child, input bit last_level);
    logic [14:0] internal;
    int base;
    internal = 15'(random32() & random32());
    if (last_level)
      internal[14:7] = '0;
    base = random_below(NEXT_HOPS - popcount16(16'(internal)));
    return trie_node(internal, external, 8'(child), 10'(base), 1'b1);
  endfunction

  // one chain of nodes along a random address path
  static task automatic build_route(input bit is_ipv6, input logic [9:0] top, input int depth, input bit broken);
    int index [14];
    int levels;
    logic [15:0] external;
    logic [63:0] node;
    int route;

    route = route_count;
    route_count++;
    route_ipv6[route] = is_ipv6;
    route_depth[route] = depth;
    levels = is_ipv6 ? 14 : 6;
    for (int level = 0; level < depth; level++) begin
      route_nibble[route][level] = 4'(random32());
      index[level] = lane_next[level % 8];
      lane_next[level % 8]++;
    end

    for (int level = 0; level < depth; level++) begin
      external = '0;
      if (level < depth - 1)
        external[route_nibble[route][level]] = 1'b1;
      node = random_node(external, level < depth - 1 ? index[level + 1] : 0, level == levels - 1);
      if (broken && level == depth - 1) begin
        node[NODE_VALID] = 1'b0;
        node[NODE_PARITY] = ^node[49:0];
      end
      trie_write(level % 8, index[level], node);
    end

    table_write_entry(TABLE_PREFIX, {is_ipv6, top},
                      64'(prefix_entry(10'(random_below(NEXT_HOPS)), random_below(4) != 0, 4'(random_below(11)),
                                       8'(index[0]), 1'b1)));
    region_ipv6[region_count] = is_ipv6;
    region_top[region_count] = top;
    region_route[region_count] = route;
    region_count++;
  endtask

  // first-level entry with no trie below it
  static task automatic build_region(input bit is_ipv6, input logic [9:0] top, input bit next_hop_valid);
    table_write_entry(TABLE_PREFIX, {is_ipv6, top},
                      64'(prefix_entry(10'(random_below(NEXT_HOPS)), next_hop_valid, 4'(random_below(11)),
                                       8'(random32()), 1'b0)));
    region_ipv6[region_count] = is_ipv6;
    region_top[region_count] = top;
    region_route[region_count] = -1;
    region_count++;
  endtask

  // next hops, IPv4 and IPv6 regions and their trie chains
  static task automatic build_routes(input int ipv4_routes, input int ipv6_routes);
    for (int lane = 0; lane < 8; lane++)
      lane_next[lane] = 16 + random_below(64);
    for (int i = 0; i < NEXT_HOPS; i++)
      table_write_entry(TABLE_NEXT_HOP, i, {random32(), random32()});
    for (int r = 0; r < ipv4_routes; r++)
      build_route(1'b0, 10'(64 * r + 1 + random_below(60)), 6, r == 2);
    for (int r = 0; r < ipv6_routes; r++)
      build_route(1'b1, 10'(128 * r + 3 + random_below(120)), r == 1 ? 9 : 14, 1'b0);
    build_region(1'b0, 10'h3F0, 1'b1);
    build_region(1'b0, 10'h3F1, 1'b0);
    build_region(1'b1, 10'h3F2, 1'b1);
  endtask

  // address in a region: along the route down to a random level, then random
  static function automatic logic [63:0] region_address(input int region);
    logic [67:0] extended;
    int route;
    int follow;
    extended = {random64(), 4'd0};
    extended[67:58] = region_top[region];
    route = region_route[region];
    if (route >= 0) begin
      follow = random_below(route_depth[route] + 2);
      for (int level = 0; level < route_depth[route] && level < follow; level++)
        extended[54 - 4 * level +: 4] = route_nibble[route][level];
    end
    return extended[67:4];
  endfunction

  static function automatic int region_of(input bit is_ipv6);
    int pick;
    pick = random_below(region_count);
    for (int i = 0; i < region_count; i++)
      if (region_ipv6[(pick + i) % region_count] == is_ipv6)
        return (pick + i) % region_count;
    return 0;
  endfunction

  // everything a mixed workload needs: sweep, stations, routes, the catch-all prefix entry
  static task automatic setup_tables();
    run_sweep();
    table_write_entry(TABLE_PREFIX, 0, '0);
    table_write_entry(TABLE_PREFIX, 1024, '0);
    build_stations(10, 3, 3);
    build_routes(4, 3);
  endtask

  // mixed header: l3 choice 0 any, 1 IPv4, 2 IPv6, 3 none; new_sa_percent of SAs are unknown keys
  static function automatic logic [255:0] mixed_header(input int l3_choice, input int new_sa_percent);
    int da_station;
    int sa_station;
    int choice;
    logic [59:0] da_key;
    logic [59:0] sa_key;
    logic [1:0] l3;
    logic [63:0] ip;
    logic [5:0] port;

    choice = random_below(100);
    if (choice < 30)
      da_station = station_of_kind(STATION_UNICAST);
    else if (choice < 45)
      da_station = station_of_kind(STATION_MULTICAST);
    else if (choice < 80)
      da_station = station_of_kind(STATION_ROUTER);
    else
      da_station = -1;
    if (da_station >= 0)
      da_key = station_key[da_station];
    else if (choice < 90)
      da_key = random_key(STATION_VLAN);
    else
      da_key = {OTHER_VLAN, station_key[station_of_kind(STATION_UNICAST)][47:0]};

    if (random_below(100) < new_sa_percent || da_key[59:48] != STATION_VLAN) begin
      sa_key = {da_key[59:48], 16'(random32()), random32()};
      port = 6'(random32());
    end else begin
      sa_station = station_of_kind(STATION_UNICAST);
      sa_key = station_key[sa_station];
      port = station_data[sa_station][DATA_PORT_LSB +: 6];
    end

    l3 = l3_choice == 0 ? 2'(random32()) : 2'(l3_choice);
    if (region_count == 0)
      l3 = l3_choice == 3 ? 2'd3 : L3_NONE;
    if (l3 == L3_IPV4 || l3 == L3_IPV6)
      ip = region_address(region_of(l3 == L3_IPV6));
    else
      ip = '0;
    return make_header(da_key[47:0], sa_key[47:0], da_key[59:48], port, l3, ip, random32());
  endfunction

  // headers back to back: IPv4 every three cycles, IPv6 every six
  static bit traffic_abort;

  static task automatic send_mixed(input int count, input int l3_choice, input int new_sa_percent);
    logic [255:0] header;
    for (int i = 0; i < count && !traffic_abort; i++) begin
      header = mixed_header(l3_choice, new_sa_percent);
      send_header(header, header[HDR_L3_LSB +: 2] == L3_IPV6 ? 6 : 3);
    end
  endtask
