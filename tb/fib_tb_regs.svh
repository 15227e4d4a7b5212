// Register port tasks of the slice testbench

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;
  localparam logic [15:0] REG_TBL_CMD = 16'h0004;
  localparam logic [15:0] REG_TBL_DATA0 = 16'h0005;
  localparam logic [15:0] REG_TBL_DATA1 = 16'h0006;
  localparam logic [15:0] REG_CTRL = 16'h0100;
  localparam logic [15:0] REG_AGE_PERIOD = 16'h0101;
  localparam logic [15:0] REG_SWEEP = 16'h0102;
  localparam logic [15:0] REG_STATUS = 16'h0103;
  localparam logic [15:0] REG_MAC_CMD = 16'h0108;
  localparam logic [15:0] REG_MAC_DATA0 = 16'h0109;
  localparam logic [15:0] REG_MAC_DATA1 = 16'h010A;
  localparam logic [15:0] REG_MAC_DATA2 = 16'h010B;
  localparam logic [15:0] REG_MAC_DATA3 = 16'h010C;
  localparam logic [15:0] REG_TRIE_CMD = 16'h0110;
  localparam logic [15:0] REG_TRIE_DATA0 = 16'h0111;
  localparam logic [15:0] REG_TRIE_DATA1 = 16'h0112;
  localparam logic [15:0] REG_LEARNED = 16'h0120;
  localparam logic [15:0] REG_MOVES = 16'h0121;
  localparam logic [15:0] REG_INSERT_FAILED = 16'h0122;
  localparam logic [15:0] REG_LEARN_DROPPED = 16'h0123;
  localparam logic [15:0] REG_AGED = 16'h0124;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0125;
  localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h0126;
  localparam logic [15:0] REG_STATION_MOVES = 16'h0127;
  localparam logic [15:0] REG_TRIE_PARITY = 16'h0128;
  localparam logic [15:0] REG_WB_PEAK = 16'h0129;
  localparam logic [15:0] REG_LQ_PEAK = 16'h012A;
  localparam logic [31:0] ID_VALUE = 32'h46420001;

  // acknowledge bounds in reg_clk cycles
  localparam int REG_BOUND = 16;
  localparam int CMD_BOUND = 64;

  static function automatic int bound_of(input logic [15:0] address);
    /*verilator no_inline_task*/
    if (address == REG_TBL_CMD || address == REG_MAC_CMD || address == REG_TRIE_CMD)
      return CMD_BOUND;
    return REG_BOUND;
  endfunction

  // core registers after a core reset
  static function automatic void shadow_reset();
    for (int i = 0; i < 512; i++) begin
      shadow[i] = '0;
      shadow_valid[i] = 1'b1;
    end
  endfunction

  // request phase only; the acknowledge is collected by reg_finish
  static task automatic reg_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before a request to %h", reg_ack, address));
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    reg_transfer_open = 1'b1;
  endtask

  // wait for the acknowledge within bound cycles, then close the handshake
  static task automatic reg_finish(input logic [15:0] address, input int bound, output logic [31:0] read_data);
    int count;
    count = 0;
    read_data = '0;
    while (reg_ack !== 1'b1 && count < bound + 400) begin
      @(posedge reg_clk);
      count++;
    end
    reg_last_cycles = count;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %h after %0d reg_clk cycles", address, count));
      @(negedge reg_clk);
      reg_req <= 1'b0;
      reg_transfer_open = 1'b0;
      return;
    end
    if (count > bound)
      fail($sformatf("register %h acknowledged after %0d reg_clk cycles, bound %0d", address, count, bound));
    @(negedge reg_clk);
    if (reg_ack !== 1'b1)
      fail($sformatf("reg_ack for register %h fell while reg_req was high", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < 40) begin
      @(posedge reg_clk);
      count++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack for register %h stays high after reg_req fell", address));
    reg_transfer_open = 1'b0;
  endtask

  static task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_start(write, address, data);
    reg_finish(address, bound_of(address), read_data);
  endtask

  static task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address < 512) begin
      shadow[address] = data;
      shadow_valid[address] = 1'b1;
    end
  endtask

  static task automatic reg_read32(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // write only when the register does not already hold the value
  static task automatic reg_write_data(input logic [15:0] address, input logic [31:0] data);
    if (!shadow_valid[address] || shadow[address] != data)
      reg_write32(address, data);
  endtask

  static task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s) read %h, expected %h", address, what, value, expected));
  endtask

  static task automatic set_ctrl(input bit lookup, input bit learn, input bit age);
    reg_write32(REG_CTRL, {29'd0, age, learn, lookup});
    ctrl_lookup = lookup;
    ctrl_learn = learn;
  endtask

  // MAC table: MAC_CMD [31] write, [30] raw, [29] delete, [11:10] way, [9:0] index
  localparam logic [31:0] MAC_INSERT = 32'h8000_0000;
  localparam logic [31:0] MAC_DELETE = 32'hA000_0000;
  localparam logic [31:0] MAC_RAW = 32'hC000_0000;

  // insert by key: replaces every copy, else the lowest free way; returns MAC_DATA3 bit 3 (no place found)
  static task automatic mac_insert(input logic [63:0] key_word, input logic [26:0] data);
    mac_load(key_word, data);
    mac_insert_commit(key_word, data);
  endtask

  // data registers first, so that the command alone can be timed
  static task automatic mac_load(input logic [63:0] key_word, input logic [26:0] data);
    reg_write_data(REG_MAC_DATA0, key_word[31:0]);
    reg_write_data(REG_MAC_DATA1, key_word[63:32]);
    reg_write_data(REG_MAC_DATA2, {5'd0, data});
  endtask

  // the model's place for the key must be known: a present copy or a free candidate
  static task automatic mac_insert_commit(input logic [63:0] key_word, input logic [26:0] data);
    reg_write32(REG_MAC_CMD, MAC_INSERT);
    if (model_register_insert(key_word, ecc_encode(data)) < 0)
      model_error($sformatf("register insert of key %h needs a move chain that the model does not predict",
                            key_word[59:0]));
  endtask

  static task automatic mac_delete(input logic [59:0] key);
    reg_write_data(REG_MAC_DATA0, key[31:0]);
    reg_write_data(REG_MAC_DATA1, {4'd0, key[59:32]});
    reg_write32(REG_MAC_CMD, MAC_DELETE);
    model_register_delete(key);
  endtask

  // MAC_DATA3 bit 3 after a command by key
  static task automatic mac_insert_failed(output bit failed);
    logic [31:0] value;
    reg_read32(REG_MAC_DATA3, value);
    shadow[REG_MAC_DATA3] = value;
    shadow_valid[REG_MAC_DATA3] = 1'b1;
    failed = value[3];
  endtask

  // Diagnostic write of one way and index, with fresh check bits: it checks no other way, so
  // the bench uses it to build a layout of keys that inserts by key would not choose.
  static task automatic mac_place(input int way, input int index, input logic [63:0] key_word, input logic [26:0] data);
    mac_write_raw(way, index, key_word, ecc_encode(data));
  endtask

  static task automatic mac_write_raw(input int way, input int index, input logic [63:0] key_word, input logic [33:0] stored);
    reg_write_data(REG_MAC_DATA0, key_word[31:0]);
    reg_write_data(REG_MAC_DATA1, key_word[63:32]);
    reg_write_data(REG_MAC_DATA2, stored[31:0]);
    reg_write_data(REG_MAC_DATA3, {30'd0, stored[33:32]});
    reg_write32(REG_MAC_CMD, MAC_RAW | {20'd0, 2'(way), 10'(index)});
    model_mac_write(way, index, key_word, stored);
  endtask

  // flags: [0] corrected, [1] uncorrectable, [2] hit bit
  static task automatic mac_read(input int way, input int index, output logic [63:0] key_word, output logic [26:0] data,
                          output logic [2:0] flags);
    logic [31:0] words [4];
    reg_write32(REG_MAC_CMD, {20'd0, 2'(way), 10'(index)});
    for (int i = 0; i < 4; i++) begin
      reg_read32(REG_MAC_DATA0 + 16'(i), words[i]);
      shadow[REG_MAC_DATA0 + 16'(i)] = words[i];
      shadow_valid[REG_MAC_DATA0 + 16'(i)] = 1'b1;
    end
    key_word = {words[1], words[0]};
    data = words[2][26:0];
    flags = words[3][2:0];
  endtask

  // read an entry and compare it with the model
  static task automatic mac_check(input int way, input int index, input string what);
    logic [63:0] key_word;
    logic [26:0] data;
    logic [2:0] flags;
    logic [28:0] decoded;
    mac_read(way, index, key_word, data, flags);
    decoded = ecc_decode(mac_word[way][index]);
    if (key_word !== mac_key[way][index])
      fail($sformatf("%s: MAC way %0d index %0d key %h, model %h", what, way, index, key_word, mac_key[way][index]));
    else if (key_word[KEY_VALID] && (data !== decoded[26:0] || flags[1:0] !== {decoded[28], decoded[27]}))
      fail($sformatf("%s: MAC way %0d index %0d data %h flags %b, model %h flags %b", what, way, index, data,
                     flags[1:0], decoded[26:0], {decoded[28], decoded[27]}));
  endtask

  // trie, prefix, next-hop and multicast tables
  static task automatic trie_write(input int lane, input int node, input logic [63:0] value);
    reg_write_data(REG_TRIE_DATA0, value[31:0]);
    reg_write_data(REG_TRIE_DATA1, value[63:32]);
    reg_write32(REG_TRIE_CMD, {1'b1, 20'd0, 3'(lane), 8'(node)});
    table_write(TABLE_TRIE, lane * 256 + node, value);
  endtask

  static task automatic trie_read(input int lane, input int node, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write32(REG_TRIE_CMD, {21'd0, 3'(lane), 8'(node)});
    reg_read32(REG_TRIE_DATA0, low);
    reg_read32(REG_TRIE_DATA1, high);
    shadow[REG_TRIE_DATA0] = low;
    shadow[REG_TRIE_DATA1] = high;
    value = {high, low};
  endtask

  static task automatic table_write_entry(input int table_id, input int index, input logic [63:0] value);
    reg_write_data(REG_TBL_DATA0, value[31:0]);
    reg_write_data(REG_TBL_DATA1, table_id == TABLE_PREFIX ? {25'd0, value[38:32]} : value[63:32]);
    reg_write32(REG_TBL_CMD, {1'b1, 5'd0, 2'(table_id), 13'd0, 11'(index)});
    table_write(table_id, index, table_id == TABLE_PREFIX ? {25'd0, value[38:0]} : value);
  endtask

  static task automatic table_read_entry(input int table_id, input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write32(REG_TBL_CMD, {6'd0, 2'(table_id), 13'd0, 11'(index)});
    reg_read32(REG_TBL_DATA0, low);
    reg_read32(REG_TBL_DATA1, high);
    shadow[REG_TBL_DATA0] = low;
    shadow[REG_TBL_DATA1] = high;
    value = {high, low};
  endtask

  static task automatic table_check(input int table_id, input int index, input string what);
    logic [63:0] value;
    logic [63:0] expected;
    expected = table_read(table_id, index, 1'b0, what);
    if (table_id == TABLE_TRIE)
      trie_read(index / 256, index % 256, value);
    else
      table_read_entry(table_id, index, value);
    if (value !== expected)
      fail($sformatf("%s: table %0d entry %0d read %h, model %h", what, table_id, index, value, expected));
  endtask

  // invalidate sweep, polled to its end
  static task automatic run_sweep();
    logic [31:0] value;
    longint start;
    start = cycle;
    reg_write32(REG_SWEEP, 32'd1);
    value = 32'd1;
    while (value[0] === 1'b1 && cycle - start < 40000)
      reg_read32(REG_SWEEP, value);
    if (value[0] !== 1'b0)
      fail("invalidate sweep does not end");
    model_sweep();
  endtask

  // learning and maintenance idle: queue empty, nothing in flight
  static task automatic wait_maintenance_idle();
    logic [31:0] value;
    longint start;
    drain_results();
    start = cycle;
    value = 32'hFFFF_FFFF;
    while ((value[7:1] !== 7'd0) && cycle - start < 20000)
      reg_read32(REG_STATUS, value);
    if (value[7:1] !== 7'd0)
      fail($sformatf("learn queue and maintenance do not go idle, STATUS %h", value));
    reg_read32(REG_STATUS, value);
    if (value[7:1] !== 7'd0)
      fail($sformatf("STATUS %h after idle", value));
    alternatives_clear();
  endtask

  static task automatic check_counter(input logic [15:0] address, input int unsigned expected, input string name);
    reg_check(address, expected, name);
  endtask
