// Reference model of the slice's tables and of its result
package fib_tb_model_pkg;

  import fib_pkg::*;
  import fib_tb_pkg::*;

  localparam int TABLE_PREFIX = 0;
  localparam int TABLE_NEXT_HOP = 1;
  localparam int TABLE_MULTICAST = 2;
  localparam int TABLE_TRIE = 3;
  localparam int ALTERNATIVES = 1024;

  // MAC table
  logic [63:0] mac_key [4][1024];
  logic [33:0] mac_word [4][1024];
  bit mac_defined [4][1024];

  // LPM and result tables
  logic [38:0] prefix_table [2048];
  bit prefix_defined [2048];
  logic [63:0] trie_table [8][256];
  bit trie_defined [8][256];
  logic [63:0] next_hop_table [1024];
  bit next_hop_defined [1024];
  logic [63:0] multicast_table [256];
  bit multicast_defined [256];

  // one table entry whose old content lookups may still see
  int old_table = -1;
  int old_index;
  logic [63:0] old_value;
  bit old_defined;

  // MAC states that lookups may still see while learning or aging is in flight
  logic [59:0] alternative_key [ALTERNATIVES];
  bit alternative_present [ALTERNATIVES];
  logic [33:0] alternative_word [ALTERNATIVES];
  longint alternative_until [ALTERNATIVES];
  int alternative_count;

  // a learn reaches lookups sent within this many cycles of its header's result, or never
  localparam longint LEARN_WINDOW = 2000;
  longint model_now;

  // keys whose place is not known until the table is read back
  logic [59:0] floating_key [ALTERNATIVES];
  logic [5:0] floating_port [ALTERNATIVES];
  int floating_count;

  // Invalidates of double-bit errors take learn-queue places, and one that finds the queue full is
  // not kept: the entry stays with its error until a later lookup queues its invalidate again, or
  // a learn event or insert at its candidates takes it as free. The bench cannot see when the queue
  // is full, so while invalidate_may_be_lost is set each such invalidate stays open: lookups may see
  // the entry either way, and model_invalidate_settle decides it from the entry as read back.
  localparam int LEARN_QUEUE_PLACES = 32;
  bit invalidate_may_be_lost;
  logic [59:0] open_key [ALTERNATIVES];
  int open_way [ALTERNATIVES];
  logic [63:0] open_key_word [ALTERNATIVES];
  logic [33:0] open_word [ALTERNATIVES];
  int open_count;

  // expected counters
  int unsigned expect_learned;
  int unsigned expect_station_moves;
  int unsigned expect_learn_dropped;
  int unsigned expect_ecc_uncorrectable;
  int unsigned expect_invalidates_lost;

  // walk printed for a failing result
  bit lpm_trace;

  // errors found in the bench's own use of the model
  int model_errors;

  function automatic void model_error(input string text);
    model_errors++;
    $display("BENCH FAIL model: %s", text);
  endfunction

  // reset of the whole model to unknown contents
  function automatic void model_power_up();
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 1024; i++)
        mac_defined[w][i] = 1'b0;
    for (int i = 0; i < 2048; i++)
      prefix_defined[i] = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < 256; i++)
        trie_defined[lane][i] = 1'b0;
    for (int i = 0; i < 1024; i++)
      next_hop_defined[i] = 1'b0;
    for (int i = 0; i < 256; i++)
      multicast_defined[i] = 1'b0;
    old_table = -1;
    alternative_count = 0;
    floating_count = 0;
    invalidate_may_be_lost = 1'b0;
    open_count = 0;
    model_counters_clear();
  endfunction

  function automatic void model_counters_clear();
    expect_learned = 0;
    expect_station_moves = 0;
    expect_learn_dropped = 0;
    expect_ecc_uncorrectable = 0;
    expect_invalidates_lost = 0;
  endfunction

  // invalidate sweep
  function automatic void model_sweep();
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 1024; i++) begin
        mac_key[w][i] = '0;
        mac_word[w][i] = '0;
        mac_defined[w][i] = 1'b1;
      end
  endfunction

  function automatic void model_mac_write(input int way, input int index, input logic [63:0] key_word,
                                          input logic [33:0] word);
    mac_key[way][index] = key_word;
    mac_word[way][index] = word;
    mac_defined[way][index] = 1'b1;
  endfunction

  // way holding the key, or -1; every candidate must be known
  function automatic int mac_find(input logic [59:0] key);
    int found;
    int index;
    found = -1;
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      if (!mac_defined[w][index])
        model_error($sformatf("lookup of key %h reaches unwritten MAC entry way %0d index %0d", key, w, index));
      else if (mac_key[w][index][KEY_VALID] && mac_key[w][index][59:0] == key) begin
        if (found >= 0)
          model_error($sformatf("key %h held in ways %0d and %0d", key, found, w));
        found = w;
      end
    end
    return found;
  endfunction

  // I/G bit of the MAC: a group address is never learned
  function automatic bit mac_group(input logic [59:0] key);
    return key[KEY_MAC_LSB + 40];
  endfunction

  function automatic bit mac_present(input logic [59:0] key);
    return mac_find(key) >= 0;
  endfunction

  function automatic logic [33:0] mac_stored(input logic [59:0] key);
    int way;
    way = mac_find(key);
    if (way < 0)
      return '0;
    return mac_word[way][mac_index(way, key)];
  endfunction

  function automatic bit mac_is_static(input logic [59:0] key);
    int way;
    way = mac_find(key);
    if (way < 0)
      return 1'b0;
    return mac_key[way][mac_index(way, key)][KEY_STATIC];
  endfunction

  // alternatives
  function automatic void alternative_add(input logic [59:0] key, input bit present, input logic [33:0] word,
                                          input longint expires);
    int kept;
    for (int a = 0; a < alternative_count; a++)
      if (alternative_key[a] == key && alternative_present[a] == present && (!present || alternative_word[a] == word)) begin
        if (expires > alternative_until[a])
          alternative_until[a] = expires;
        return;
      end
    if (alternative_count == ALTERNATIVES) begin
      kept = 0;
      for (int a = 0; a < alternative_count; a++)
        if (alternative_until[a] >= model_now) begin
          alternative_key[kept] = alternative_key[a];
          alternative_present[kept] = alternative_present[a];
          alternative_word[kept] = alternative_word[a];
          alternative_until[kept] = alternative_until[a];
          kept++;
        end
      alternative_count = kept;
    end
    if (alternative_count == ALTERNATIVES) begin
      model_error("too many MAC states in flight");
      return;
    end
    alternative_key[alternative_count] = key;
    alternative_present[alternative_count] = present;
    alternative_word[alternative_count] = word;
    alternative_until[alternative_count] = expires;
    alternative_count++;
  endfunction

  // the current state of a key becomes an alternative before a change
  function automatic void alternative_keep(input logic [59:0] key);
    alternative_add(key, mac_present(key), mac_stored(key), model_now + LEARN_WINDOW);
  endfunction

  function automatic void alternatives_clear();
    alternative_count = 0;
  endfunction

  function automatic int floating_find(input logic [59:0] key);
    for (int f = 0; f < floating_count; f++)
      if (floating_key[f] == key)
        return f;
    return -1;
  endfunction

  // a lookup that meets a double-bit error in a matching entry has it invalidated
  function automatic void model_drop_damaged(input logic [59:0] key);
    int way;
    logic [28:0] decoded;
    way = mac_find(key);
    if (way < 0)
      return;
    decoded = ecc_decode(mac_word[way][mac_index(way, key)]);
    if (!decoded[28])
      return;
    if (invalidate_may_be_lost) begin
      if (open_count == ALTERNATIVES) begin
        model_error("too many open invalidates");
        return;
      end
      open_key[open_count] = key;
      open_way[open_count] = way;
      open_key_word[open_count] = mac_key[way][mac_index(way, key)];
      open_word[open_count] = mac_word[way][mac_index(way, key)];
      open_count++;
      alternative_add(key, 1'b1, mac_word[way][mac_index(way, key)], 64'h7FFF_FFFF_FFFF_FFFF);
    end else begin
      alternative_keep(key);
    end
    mac_key[way][mac_index(way, key)] = '0;
    expect_ecc_uncorrectable++;
  endfunction

  // An open invalidate decided by a read of its entry: with the entry still held, the invalidate
  // found the queue full and was lost, and the entry keeps its error; else it was invalidated.
  function automatic void model_invalidate_settle(input int open, input bit held);
    int index;
    index = mac_index(open_way[open], open_key[open]);
    if (!held)
      return;
    mac_key[open_way[open]][index] = open_key_word[open];
    mac_word[open_way[open]][index] = open_word[open];
    expect_ecc_uncorrectable--;
    expect_invalidates_lost++;
  endfunction

  function automatic void model_invalidates_closed();
    open_count = 0;
  endfunction

  // LQ_PEAK after a run of events: an event lost at a full queue shows that every place was taken
  function automatic bit lq_peak_possible(input int unsigned peak, input int unsigned events_lost,
                                          input int unsigned events_queued);
    if (events_lost > 0)
      return peak == LEARN_QUEUE_PLACES;
    return peak <= LEARN_QUEUE_PLACES && (events_queued == 0 || peak >= 1);
  endfunction

  // lowest empty candidate way, or -1
  function automatic int mac_empty_way(input logic [59:0] key);
    int index;
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      if (!mac_defined[w][index])
        model_error($sformatf("insert of key %h reaches unwritten MAC entry way %0d index %0d", key, w, index));
      else if (!mac_key[w][index][KEY_VALID])
        return w;
    end
    return -1;
  endfunction

  // one learn event as described under Learning; a move chain leaves the key floating
  function automatic void model_learn(input logic [59:0] key, input logic [5:0] port);
    int way;
    int index;
    logic [28:0] decoded;
    logic [26:0] data;

    if (floating_find(key) >= 0) begin
      floating_port[floating_find(key)] = port;
      return;
    end
    alternative_keep(key);

    // a matching entry with an uncorrectable error is dropped first
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      if (mac_defined[w][index] && mac_key[w][index][KEY_VALID] && mac_key[w][index][59:0] == key) begin
        decoded = ecc_decode(mac_word[w][index]);
        if (decoded[28]) begin
          mac_key[w][index] = '0;
          expect_ecc_uncorrectable++;
        end
      end
    end

    way = mac_find(key);
    if (way >= 0) begin
      index = mac_index(way, key);
      decoded = ecc_decode(mac_word[way][index]);
      data = decoded[26:0];
      if (!mac_key[way][index][KEY_STATIC] && data[DATA_PORT_LSB +: 6] != port) begin
        data[DATA_PORT_LSB +: 6] = port;
        mac_word[way][index] = ecc_encode(data);
        expect_station_moves++;
      end
      return;
    end

    way = mac_empty_way(key);
    if (way >= 0) begin
      model_mac_write(way, mac_index(way, key), mac_key_word(key, 1'b0), ecc_encode(mac_data(port, 0, 0, 0, 0, 0, 0)));
      expect_learned++;
      return;
    end

    if (floating_count == ALTERNATIVES) begin
      model_error("too many keys waiting for a move chain");
      return;
    end
    floating_key[floating_count] = key;
    floating_port[floating_count] = port;
    floating_count++;
  endfunction

  // Register insert by key: the lowest copy without a double-bit error is replaced and every other
  // copy invalidated; with none, the lowest free way (invalid, or with a double-bit error) takes it.
  // Returns the way, or -1 when a move chain is needed.
  function automatic int model_register_insert(input logic [63:0] key_word, input logic [33:0] word);
    logic [59:0] key;
    int target;
    int index;
    logic [28:0] decoded;
    bit copy;
    bit bad;
    key = key_word[59:0];
    target = -1;
    for (int w = 0; w < 4 && target < 0; w++) begin
      index = mac_index(w, key);
      decoded = ecc_decode(mac_word[w][index]);
      if (!mac_defined[w][index])
        model_error($sformatf("register insert of key %h reaches unwritten MAC entry way %0d index %0d", key, w, index));
      else if (mac_key[w][index][KEY_VALID] && mac_key[w][index][59:0] == key && !decoded[28])
        target = w;
    end
    if (target < 0)
      for (int w = 0; w < 4 && target < 0; w++) begin
        index = mac_index(w, key);
        decoded = ecc_decode(mac_word[w][index]);
        if (!mac_key[w][index][KEY_VALID] || decoded[28])
          target = w;
      end
    if (target < 0)
      return -1;
    alternative_keep(key);
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      decoded = ecc_decode(mac_word[w][index]);
      copy = mac_key[w][index][KEY_VALID] && mac_key[w][index][59:0] == key;
      bad = mac_key[w][index][KEY_VALID] && decoded[28];
      if (bad && (copy || w == target))
        expect_ecc_uncorrectable++;
      if (w == target)
        model_mac_write(w, index, {2'b00, key_word[KEY_STATIC], 1'b1, key}, word);
      else if (copy)
        model_mac_write(w, index, '0, '0);
    end
    return target;
  endfunction

  // register delete by key: every copy invalidated
  function automatic void model_register_delete(input logic [59:0] key);
    int index;
    alternative_keep(key);
    for (int w = 0; w < 4; w++) begin
      index = mac_index(w, key);
      if (mac_key[w][index][KEY_VALID] && mac_key[w][index][59:0] == key)
        model_mac_write(w, index, '0, '0);
    end
  endfunction

  // entry of a table, with the old content when asked for
  function automatic logic [63:0] table_read(input int table_id, input int index, input bit use_old,
                                             input string what);
    logic [63:0] value;
    bit defined;
    case (table_id)
      TABLE_PREFIX: begin
        value = 64'(prefix_table[index]);
        defined = prefix_defined[index];
      end
      TABLE_NEXT_HOP: begin
        value = next_hop_table[index];
        defined = next_hop_defined[index];
      end
      TABLE_MULTICAST: begin
        value = multicast_table[index];
        defined = multicast_defined[index];
      end
      default: begin
        value = trie_table[index / 256][index % 256];
        defined = trie_defined[index / 256][index % 256];
      end
    endcase
    if (use_old && old_table == table_id && old_index == index) begin
      value = old_value;
      defined = old_defined;
    end
    if (!defined)
      model_error($sformatf("%s reaches unwritten table %0d entry %0d", what, table_id, index));
    return value;
  endfunction

  function automatic void table_write(input int table_id, input int index, input logic [63:0] value);
    case (table_id)
      TABLE_PREFIX: begin
        prefix_table[index] = value[38:0];
        prefix_defined[index] = 1'b1;
      end
      TABLE_NEXT_HOP: begin
        next_hop_table[index] = value;
        next_hop_defined[index] = 1'b1;
      end
      TABLE_MULTICAST: begin
        multicast_table[index] = value;
        multicast_defined[index] = 1'b1;
      end
      default: begin
        trie_table[index / 256][index % 256] = value;
        trie_defined[index / 256][index % 256] = 1'b1;
      end
    endcase
  endfunction

  // a write whose old content stays possible until the bench says otherwise
  function automatic void table_write_in_flight(input int table_id, input int index, input logic [63:0] value);
    old_table = table_id;
    old_index = index;
    old_value = table_read(table_id, index, 1'b0, "table write");
    old_defined = 1'b1;
    table_write(table_id, index, value);
  endfunction

  function automatic void table_write_settled();
    old_table = -1;
  endfunction

  // longest-prefix match: {parity errors 4, matched 1, length 7, next-hop index 10}
  function automatic logic [21:0] lpm_lookup(input logic [63:0] ip_field, input bit is_ipv6, input bit use_old);
    logic [63:0] ip;
    logic [38:0] first;
    logic [63:0] node;
    logic [3:0] nibble;
    logic [14:0] internal;
    logic [15:0] external;
    bit matched;
    int length;
    int next_hop;
    int node_index;
    int levels;
    int parity_errors;
    int position;

    ip = ip_field;
    if (!is_ipv6)
      ip[31:0] = '0;
    node = table_read(TABLE_PREFIX, {is_ipv6, ip[63:54]}, use_old, "first level");
    first = node[38:0];
    matched = first[FL_NH_VALID];
    length = first[FL_LEN_LSB +: 4];
    next_hop = first[FL_NH_LSB +: 10];
    parity_errors = 0;
    levels = is_ipv6 ? 14 : 6;
    node_index = first[FL_NODE_LSB +: 8];

    if (first[FL_NODE_VALID])
      for (int level = 0; level < levels; level++) begin
        node = table_read(TABLE_TRIE, (level % 8) * 256 + node_index, use_old,
                          $sformatf("trie walk of %h level %0d", ip, level));
        if (!node[NODE_VALID])
          break;
        if (^node[50:0]) begin
          parity_errors++;
          break;
        end
        nibble = trie_nibble(ip, level);
        internal = node[NODE_INT_LSB +: 15];
        external = node[NODE_EXT_LSB +: 16];
        if (lpm_trace)
          $display("  walk level %0d lane %0d node %0d nibble %h internal %h external %h child %0d result %0d", level,
                   level % 8, node_index, nibble, internal, external, node[NODE_CHILD_LSB +: 8], node[NODE_RESULT_LSB +: 10]);
        for (int j = 3; j >= 0; j--) begin
          position = internal_bit(j, nibble);
          if (internal[position]) begin
            matched = 1'b1;
            length = 10 + 4 * level + j;
            next_hop = (int'(node[NODE_RESULT_LSB +: 10]) + popcount16(16'(internal) & 16'((1 << position) - 1))) % 1024;
            break;
          end
        end
        if (!external[nibble])
          break;
        node_index = (int'(node[NODE_CHILD_LSB +: 8]) + popcount16(external & 16'((1 << nibble) - 1))) % 256;
      end
    return {4'(parity_errors), matched, 7'(length), 10'(next_hop)};
  endfunction

  // result of one header for one MAC state of its DA and SA
  function automatic logic [191:0] expected_result(input logic [255:0] header, input bit lookup_enable,
                                                   input bit da_present, input logic [33:0] da_word,
                                                   input bit sa_present, input logic [33:0] sa_word,
                                                   input bit learn_drop, input bit use_old);
    logic [191:0] result;
    logic [28:0] da_decoded;
    logic [28:0] sa_decoded;
    logic [26:0] da_data;
    bit da_hit;
    bit sa_hit;
    logic [5:0] port;
    logic [1:0] l3;
    logic [21:0] lpm;
    logic [63:0] next_hop;

    result = '0;
    result[RES_TAG_LSB +: 32] = header[HDR_TAG_LSB +: 32];
    if (!lookup_enable)
      return result;

    port = header[HDR_PORT_LSB +: 6];
    l3 = header[HDR_L3_LSB +: 2];
    da_decoded = ecc_decode(da_word);
    sa_decoded = ecc_decode(sa_word);
    da_data = da_decoded[26:0];
    da_hit = da_present && !da_decoded[28];
    sa_hit = sa_present && !sa_decoded[28];

    result[RES_DA_HIT] = da_hit;
    result[RES_MCAST] = da_hit && da_data[DATA_MCAST];
    result[RES_FLOOD] = !da_hit;
    result[RES_SA_HIT] = sa_hit;
    result[RES_MOVE] = sa_hit && !header[HDR_SA_LSB + 40] && sa_decoded[DATA_PORT_LSB +: 6] != port;
    result[RES_LEARN_DROP] = learn_drop;
    result[RES_L3_VALID] = da_hit && da_data[DATA_ROUTER] && (l3 == L3_IPV4 || l3 == L3_IPV6);
    result[RES_ECC_CORR] = (da_hit && da_decoded[27]) || (sa_hit && sa_decoded[27]);
    result[RES_ECC_UNCORR] = (da_present && da_decoded[28]) || (sa_present && sa_decoded[28]);
    if (da_hit) begin
      result[RES_DROP] = da_data[DATA_DROP];
      result[RES_CPU] = da_data[DATA_CPU];
      result[RES_CLASS_LSB +: 9] = da_data[DATA_CLASS_LSB +: 9];
    end

    if (result[RES_L3_VALID]) begin
      lpm = lpm_lookup(header[HDR_IP_LSB +: 64], l3 == L3_IPV6, use_old);
      if (lpm[17]) begin
        next_hop = table_read(TABLE_NEXT_HOP, lpm[9:0], use_old, "next hop");
        result[RES_LPM_HIT] = 1'b1;
        result[RES_LEN_LSB +: 7] = lpm[16:10];
        result[RES_NEXTHOP_LSB +: 64] = next_hop;
        result[RES_PORTMAP_LSB +: 64] = 64'd1 << next_hop[5:0];
      end
    end else if (result[RES_FLOOD]) begin
      result[RES_PORTMAP_LSB +: 64] = ~(64'd1 << port);
    end else if (result[RES_MCAST]) begin
      result[RES_PORTMAP_LSB +: 64] = table_read(TABLE_MULTICAST, da_data[DATA_GROUP_LSB +: 8], use_old, "multicast")
                                      & ~(64'd1 << port);
    end else begin
      result[RES_PORTMAP_LSB +: 64] = (64'd1 << da_data[DATA_PORT_LSB +: 6]) & ~(64'd1 << port);
    end
    return result;
  endfunction

  // trie parity errors that a routed header meets
  function automatic int expected_parity_errors(input logic [255:0] header, input bit lookup_enable,
                                                input bit da_present, input logic [33:0] da_word);
    logic [28:0] da_decoded;
    logic [1:0] l3;
    logic [21:0] lpm;
    da_decoded = ecc_decode(da_word);
    l3 = header[HDR_L3_LSB +: 2];
    if (!lookup_enable || !da_present || da_decoded[28] || !da_decoded[DATA_ROUTER] || !(l3 == L3_IPV4 || l3 == L3_IPV6))
      return 0;
    lpm = lpm_lookup(header[HDR_IP_LSB +: 64], l3 == L3_IPV6, 1'b0);
    return lpm[21:18];
  endfunction

endpackage
