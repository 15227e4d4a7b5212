// Functions of the table formats for the slice testbench
package fib_tb_pkg;

  import fib_pkg::*;

  // MAC hash of one way
  function automatic logic [9:0] mac_index(input int way, input logic [59:0] key);
    /*verilator no_inline_task*/
    logic [9:0] index;
    for (int i = 0; i < 10; i++)
      index[i] = ^(key & hash_row(way, i));
    return index;
  endfunction

  // SEC-DED position of data bit d in the 33-bit code word
  function automatic int ecc_position(input int data_bit);
    /*verilator no_inline_task*/
    int position;
    int count;
    count = -1;
    position = 0;
    while (count < data_bit) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  function automatic logic [5:0] ecc_checks(input logic [26:0] data);
    /*verilator no_inline_task*/
    logic [5:0] checks;
    checks = '0;
    for (int d = 0; d < 27; d++)
      for (int i = 0; i < 6; i++)
        if (((ecc_position(d) >> i) & 1) == 1)
          checks[i] ^= data[d];
    return checks;
  endfunction

  function automatic logic [33:0] ecc_encode(input logic [26:0] data);
    /*verilator no_inline_task*/
    logic [5:0] checks;
    checks = ecc_checks(data);
    return {^{data, checks}, checks, data};
  endfunction

  // decode a stored word: corrected data, single-bit and double-bit flags
  function automatic logic [28:0] ecc_decode(input logic [33:0] stored);
    /*verilator no_inline_task*/
    logic [26:0] data;
    logic [5:0] syndrome;
    logic overall;
    logic corrected;
    logic uncorrectable;

    data = stored[26:0];
    syndrome = ecc_checks(data) ^ stored[32:27];
    overall = ^stored;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (overall) begin
      corrected = 1'b1;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
        if (syndrome > 33) begin
          corrected = 1'b0;
          uncorrectable = 1'b1;
        end else begin
          for (int d = 0; d < 27; d++)
            if (ecc_position(d) == int'(syndrome))
              data[d] = ~data[d];
        end
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    return {uncorrectable, corrected, data};
  endfunction

  // trie node with its even parity bit
  function automatic logic [63:0] trie_node(input logic [14:0] internal, input logic [15:0] external,
                                            input logic [7:0] child, input logic [9:0] result,
                                            input logic valid);
    /*verilator no_inline_task*/
    logic [63:0] node;
    node = '0;
    node[14:0] = internal;
    node[30:15] = external;
    node[38:31] = child;
    node[48:39] = result;
    node[49] = valid;
    node[50] = ^node[49:0];
    return node;
  endfunction

  function automatic int popcount16(input logic [15:0] value);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += value[i];
    return count;
  endfunction

  // address nibble of trie level L (bits below bit 0 read as 0)
  function automatic logic [3:0] trie_nibble(input logic [63:0] ip, input int level);
    /*verilator no_inline_task*/
    logic [67:0] extended;
    extended = {ip, 4'b0};
    return 4'((extended >> (54 - 4 * level)) & 68'hF);
  endfunction

  // a key whose index in each way of way_mask is the one given; free bits from seed
  function automatic logic [60:0] solve_key(input logic [3:0] way_mask, input logic [9:0] index0,
                                            input logic [9:0] index1, input logic [9:0] index2,
                                            input logic [9:0] index3, input logic [59:0] seed,
                                            input logic [59:0] free_columns);
    /*verilator no_inline_task*/
    logic [60:0] rows [40];
    int pivot_column [40];
    logic [9:0] targets [4];
    logic [59:0] delta;
    int count;
    int rank;
    logic [60:0] swap;
    logic [9:0] seed_index;

    targets[0] = index0;
    targets[1] = index1;
    targets[2] = index2;
    targets[3] = index3;

    // equations on the change to the seed
    count = 0;
    for (int w = 0; w < 4; w++)
      if (way_mask[w]) begin
        seed_index = mac_index(w, seed);
        for (int i = 0; i < 10; i++) begin
          rows[count] = {targets[w][i] ^ seed_index[i], hash_row(w, i)};
          count++;
        end
      end

    // elimination over GF(2)
    rank = 0;
    for (int column = 0; column < 60 && rank < count; column++) begin
      if (!free_columns[column])
        continue;
      for (int r = rank; r < count; r++)
        if (rows[r][column]) begin
          swap = rows[r];
          rows[r] = rows[rank];
          rows[rank] = swap;
          break;
        end
      if (rows[rank][column]) begin
        for (int r = 0; r < count; r++)
          if (r != rank && rows[r][column])
            rows[r] ^= rows[rank];
        pivot_column[rank] = column;
        rank++;
      end
    end

    for (int r = rank; r < count; r++)
      if (rows[r][60])
        return {1'b0, seed};

    delta = '0;
    for (int r = 0; r < rank; r++)
      delta[pivot_column[r]] = rows[r][60];
    return {1'b1, seed ^ delta};
  endfunction

  // header word
  function automatic logic [255:0] make_header(input logic [47:0] da, input logic [47:0] sa,
                                               input logic [11:0] vlan, input logic [5:0] port,
                                               input logic [1:0] l3, input logic [63:0] ip,
                                               input logic [31:0] tag);
    /*verilator no_inline_task*/
    logic [255:0] header;
    header = '0;
    header[HDR_DA_LSB +: 48] = da;
    header[HDR_SA_LSB +: 48] = sa;
    header[HDR_VLAN_LSB +: 12] = vlan;
    header[HDR_PORT_LSB +: 6] = port;
    header[HDR_L3_LSB +: 2] = l3;
    header[HDR_IP_LSB +: 64] = ip;
    header[HDR_TAG_LSB +: 32] = tag;
    return header;
  endfunction

  // MAC key word of a valid entry
  function automatic logic [63:0] mac_key_word(input logic [59:0] key, input logic is_static);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word = '0;
    word[59:0] = key;
    word[KEY_VALID] = 1'b1;
    word[KEY_STATIC] = is_static;
    return word;
  endfunction

  function automatic logic [26:0] mac_data(input logic [5:0] port, input logic [7:0] group,
                                           input logic mcast, input logic router, input logic drop,
                                           input logic cpu, input logic [8:0] class_id);
    /*verilator no_inline_task*/
    logic [26:0] data;
    data = '0;
    data[DATA_PORT_LSB +: 6] = port;
    data[DATA_GROUP_LSB +: 8] = group;
    data[DATA_MCAST] = mcast;
    data[DATA_ROUTER] = router;
    data[DATA_DROP] = drop;
    data[DATA_CPU] = cpu;
    data[DATA_CLASS_LSB +: 9] = class_id;
    return data;
  endfunction

  // first-level prefix entry
  function automatic logic [38:0] prefix_entry(input logic [9:0] next_hop, input logic next_hop_valid,
                                               input logic [3:0] length, input logic [7:0] node,
                                               input logic node_valid);
    /*verilator no_inline_task*/
    logic [38:0] entry;
    entry = '0;
    entry[FL_NH_LSB +: 10] = next_hop;
    entry[FL_NH_VALID] = next_hop_valid;
    entry[FL_LEN_LSB +: 4] = length;
    entry[FL_NODE_LSB +: 8] = node;
    entry[FL_NODE_VALID] = node_valid;
    return entry;
  endfunction

  // bit of the internal bitmap for a prefix of j more bits
  function automatic int internal_bit(input int j, input logic [3:0] nibble);
    /*verilator no_inline_task*/
    return (1 << j) - 1 + (int'(nibble) >> (4 - j));
  endfunction

  // printable fields of a result
  function automatic string result_text(input logic [191:0] result);
    /*verilator no_inline_task*/
    return $sformatf("tag=%h da_hit=%b mcast=%b flood=%b sa_hit=%b move=%b learn_drop=%b l3_valid=%b lpm_hit=%b len=%0d ecc_c=%b ecc_u=%b drop=%b cpu=%b class=%0d rsv=%h port_map=%h next_hop=%h",
                     result[31:0], result[RES_DA_HIT], result[RES_MCAST], result[RES_FLOOD],
                     result[RES_SA_HIT], result[RES_MOVE], result[RES_LEARN_DROP],
                     result[RES_L3_VALID], result[RES_LPM_HIT], result[RES_LEN_LSB +: 7],
                     result[RES_ECC_CORR], result[RES_ECC_UNCORR], result[RES_DROP], result[RES_CPU],
                     result[RES_CLASS_LSB +: 9], result[63:60], result[127:64], result[191:128]);
  endfunction

  // key of the header's DA or SA
  function automatic logic [59:0] header_da_key(input logic [255:0] header);
    /*verilator no_inline_task*/
    return {header[HDR_VLAN_LSB +: 12], header[HDR_DA_LSB +: 48]};
  endfunction

  function automatic logic [59:0] header_sa_key(input logic [255:0] header);
    /*verilator no_inline_task*/
    return {header[HDR_VLAN_LSB +: 12], header[HDR_SA_LSB +: 48]};
  endfunction

endpackage
