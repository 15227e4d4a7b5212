// Self-checking testbench of fib_engine_maint with four modelled banks
module fib_engine_maint_tb;

  import fib_pkg::*;

  // clocks and reset
  logic clk = 1'b0;
  logic gclk;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         lookup_enable;
  logic         learn_enable;
  logic         ev_valid;
  logic         ev_kind;
  logic [11:0]  ev_vlan;
  logic [47:0]  ev_mac;
  logic [5:0]   ev_port;
  logic         ev_full;
  logic         slot_maint;
  logic [3:0]   m_valid;
  logic [11:0]  m_op;
  logic [39:0]  m_index;
  logic [255:0] m_key;
  logic [135:0] m_data;
  logic [3:0]   mrsp_valid;
  logic [3:0]   mrsp_hit;
  logic [7:0]   mrsp_ecc;
  logic [107:0] mrsp_data;
  logic [255:0] mrsp_key;
  logic [3:0]   mrsp_hitbit;
  logic [3:0]   mrsp_aged;
  logic [3:0]   write_retired;
  logic         tq_valid;
  logic         tq_write;
  logic [2:0]   tq_lane;
  logic [7:0]   tq_node;
  logic [63:0]  tq_wdata;
  logic         tq_done;
  logic [63:0]  tq_rdata;
  logic         cnt_ecc_corrected;
  logic         cnt_trie_parity;
  logic         maint_busy;

  // the engine's root gate, opened by maint_busy and, as in fib_engine, by the reset
  fib_clock_gate u_gate (
    .clk        (clk),
    .enable     (maint_busy | ~rst_n),
    .test_enable(1'b0),
    .gclk       (gclk)
  );

  fib_engine_maint dut (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .lookup_enable    (lookup_enable),
    .learn_enable     (learn_enable),
    .ev_valid         (ev_valid),
    .ev_kind          (ev_kind),
    .ev_vlan          (ev_vlan),
    .ev_mac           (ev_mac),
    .ev_port          (ev_port),
    .ev_full          (ev_full),
    .slot_maint       (slot_maint),
    .m_valid          (m_valid),
    .m_op             (m_op),
    .m_index          (m_index),
    .m_key            (m_key),
    .m_data           (m_data),
    .mrsp_valid       (mrsp_valid),
    .mrsp_hit         (mrsp_hit),
    .mrsp_ecc         (mrsp_ecc),
    .mrsp_data        (mrsp_data),
    .mrsp_key         (mrsp_key),
    .mrsp_hitbit      (mrsp_hitbit),
    .mrsp_aged        (mrsp_aged),
    .write_retired    (write_retired),
    .tq_valid         (tq_valid),
    .tq_write         (tq_write),
    .tq_lane          (tq_lane),
    .tq_node          (tq_node),
    .tq_wdata         (tq_wdata),
    .tq_done          (tq_done),
    .tq_rdata         (tq_rdata),
    .cnt_ecc_corrected(cnt_ecc_corrected),
    .cnt_trie_parity  (cnt_trie_parity),
    .maint_busy       (maint_busy)
  );

  // RTL hash for the cross-check
  logic [59:0] probe_key;
  logic [39:0] probe_index;

  for (genvar w = 0; w < 4; w++) begin : gen_probe
    fib_hash #(.WAY(w)) u_hash (
      .key  (probe_key),
      .index(probe_index[10*w +: 10])
    );
  end

  // test case variables
  logic [59:0] k;
  logic [59:0] v [4];
  logic [59:0] x;
  logic [59:0] z2;
  int          held_way;
  logic [9:0]  a [4];
  logic [9:0]  b1;
  logic [9:0]  b2;
  logic [9:0]  b3;
  logic [9:0]  c2;
  logic [9:0]  c3;
  logic [31:0] data;
  logic [59:0] keys [64];
  logic [5:0]  ports [64];
  bit          taken;

  // gated clock edges
  int gclk_edges = 0;

  always @(posedge gclk) begin
    gclk_edges <= gclk_edges + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // register addresses less 0x100
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] AGE_PERIOD = 8'h01;
  localparam logic [7:0] SWEEP = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] MAC_CMD = 8'h08;
  localparam logic [7:0] MAC_DATA0 = 8'h09;
  localparam logic [7:0] MAC_DATA1 = 8'h0A;
  localparam logic [7:0] MAC_DATA2 = 8'h0B;
  localparam logic [7:0] MAC_DATA3 = 8'h0C;
  localparam logic [7:0] TRIE_CMD = 8'h10;
  localparam logic [7:0] TRIE_DATA0 = 8'h11;
  localparam logic [7:0] TRIE_DATA1 = 8'h12;
  localparam logic [7:0] LEARNED = 8'h20;
  localparam logic [7:0] MOVES = 8'h21;
  localparam logic [7:0] INSERT_FAILED = 8'h22;
  localparam logic [7:0] LEARN_DROPPED = 8'h23;
  localparam logic [7:0] AGED = 8'h24;
  localparam logic [7:0] ECC_CORRECTED = 8'h25;
  localparam logic [7:0] ECC_UNCORRECTABLE = 8'h26;
  localparam logic [7:0] STATION_MOVES = 8'h27;
  localparam logic [7:0] TRIE_PARITY = 8'h28;
  localparam logic [7:0] WB_PEAK = 8'h29;
  localparam logic [7:0] LQ_PEAK = 8'h2A;

  // ---------------------------------------------------------------------
  // hash and SEC-DED code
  // ---------------------------------------------------------------------

  function automatic logic [9:0] hash_of(input int way, input logic [59:0] key);
    for (int i = 0; i < 10; i++) begin
      hash_of[i] = ^(key & hash_row(way, i));
    end
  endfunction

  function automatic logic [39:0] hash_all(input logic [59:0] key);
    for (int w = 0; w < 4; w++) begin
      hash_all[10*w +: 10] = hash_of(w, key);
    end
  endfunction

  // code word position of data bit d: the positions from 3 that are not powers of two
  function automatic int data_position(input int d);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < d) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [33:0] encode(input logic [26:0] data);
    logic [5:0] check;
    logic       overall;
    check = 6'd0;
    for (int d = 0; d < 27; d++) begin
      if (data[d]) begin
        check = check ^ 6'(data_position(d));
      end
    end
    overall = (^data) ^ (^check);
    return {overall, check, data};
  endfunction

  // returns {uncorrectable, corrected, data}
  function automatic logic [28:0] decode(input logic [33:0] stored);
    logic [5:0]  syndrome;
    logic        parity;
    logic [26:0] data;
    data = stored[26:0];
    syndrome = stored[32:27];
    for (int d = 0; d < 27; d++) begin
      if (data[d]) begin
        syndrome = syndrome ^ 6'(data_position(d));
      end
    end
    parity = ^stored;
    if (syndrome == 6'd0 && !parity) begin
      return {2'b00, data};
    end
    if (parity) begin
      for (int d = 0; d < 27; d++) begin
        if (6'(data_position(d)) == syndrome) begin
          data[d] = ~data[d];
        end
      end
      return {2'b01, data};
    end
    return {2'b10, data};
  endfunction

  // ---------------------------------------------------------------------
  // bank models
  // ---------------------------------------------------------------------

  logic [63:0] key_mem [4][1024];
  logic [33:0] word_mem [4][1024];
  logic        hit_mem [4][1024];

  logic [3:0]   pipe_valid [8];
  logic [3:0]   pipe_hit [8];
  logic [7:0]   pipe_ecc [8];
  logic [107:0] pipe_data [8];
  logic [255:0] pipe_key [8];
  logic [3:0]   pipe_hitbit [8];
  logic [3:0]   pipe_aged [8];

  int  buffer_used [4];
  int  buffer_peak [4];
  int  retire_wait [4];
  bit  hold_retire = 1'b0;
  int  write_ops [4];
  int  age_ops = 0;
  int  age_removed = 0;
  int  last_age_cycle = 0;
  int  age_interval = 0;
  logic [11:0] age_expected = 12'd0;

  // the response register's output, eight cycles after the slot
  assign mrsp_valid = pipe_valid[7];
  assign mrsp_hit = pipe_hit[7];
  assign mrsp_ecc = pipe_ecc[7];
  assign mrsp_data = pipe_data[7];
  assign mrsp_key = pipe_key[7];
  assign mrsp_hitbit = pipe_hitbit[7];
  assign mrsp_aged = pipe_aged[7];

  // key word of the register MAC write in progress, which may overwrite anything
  logic [63:0] software_key = 64'd0;

  // A write by the engine that replaces a good entry of another key must come
  // after that entry has been copied to another of its candidate places.
  task automatic check_overwrite(input int b, input logic [9:0] index, input logic [63:0] key);
    logic [63:0] old_key;
    logic [28:0] decoded;
    int          copies;
    old_key = key_mem[b][index];
    decoded = decode(word_mem[b][index]);
    if (old_key[KEY_VALID] && !decoded[28] && old_key[59:0] != key[59:0] && key != 64'd0 && key != software_key) begin
      copies = 0;
      for (int w = 0; w < 4; w++) begin
        if (w != b && key_mem[w][hash_of(w, old_key[59:0])][KEY_VALID] && key_mem[w][hash_of(w, old_key[59:0])][59:0] == old_key[59:0]) begin
          copies++;
        end
      end
      if (copies == 0) begin
        fail($sformatf("bank %0d index %0d: key %h overwritten before it was copied", b, index, old_key[59:0]));
      end
    end
  endtask

  task automatic buffer_push(input int b);
    buffer_used[b]++;
    write_ops[b]++;
    if (buffer_used[b] > WB_DEPTH) begin
      fail($sformatf("bank %0d write buffer overflow", b));
    end
    if (buffer_used[b] > buffer_peak[b]) begin
      buffer_peak[b] = buffer_used[b];
    end
  endtask

  always @(posedge clk) begin
    logic [3:0]   new_valid;
    logic [3:0]   new_hit;
    logic [7:0]   new_ecc;
    logic [107:0] new_data;
    logic [255:0] new_key;
    logic [3:0]   new_hitbit;
    logic [3:0]   new_aged;
    logic [3:0]   retired;

    new_valid = 4'd0;
    new_hit = 4'd0;
    new_ecc = 8'd0;
    new_data = '0;
    new_key = '0;
    new_hitbit = 4'd0;
    new_aged = 4'd0;
    retired = 4'd0;

    if (rst_n && (m_valid != 4'd0) && !slot_maint) begin
      fail("bank operation outside the maintenance slot");
    end

    for (int b = 0; b < 4; b++) begin
      if (rst_n && slot_maint && m_valid[b]) begin
        logic [2:0]  op;
        logic [9:0]  index;
        logic [63:0] key;
        logic [33:0] data;
        logic [63:0] stored_key;
        logic [28:0] decoded;
        op = m_op[3*b +: 3];
        index = m_index[10*b +: 10];
        key = m_key[64*b +: 64];
        data = m_data[34*b +: 34];
        stored_key = key_mem[b][index];
        decoded = decode(word_mem[b][index]);
        new_valid[b] = 1'b1;
        new_hit[b] = stored_key[KEY_VALID] && (stored_key[59:0] == key[59:0]) && (op != OP_AGE);
        new_ecc[2*b +: 2] = stored_key[KEY_VALID] ? decoded[28:27] : 2'b00;
        new_data[27*b +: 27] = decoded[26:0];
        new_key[64*b +: 64] = stored_key;
        new_hitbit[b] = hit_mem[b][index];
        case (op)
          OP_READ_ENTRY: begin
          end
          OP_WRITE: begin
            check_overwrite(b, index, key);
            key_mem[b][index] = key;
            word_mem[b][index] = encode(data[26:0]);
            hit_mem[b][index] = 1'b1;
            buffer_push(b);
          end
          OP_WRITE_RAW: begin
            key_mem[b][index] = key;
            word_mem[b][index] = data;
            hit_mem[b][index] = 1'b1;
            buffer_push(b);
          end
          OP_AGE: begin
            if ({index, 2'(b)} != age_expected) begin
              fail($sformatf("age step at way %0d index %0d, expected way %0d index %0d", b, index, age_expected[1:0], age_expected[11:2]));
            end
            age_expected = age_expected + 12'd1;
            age_ops++;
            age_interval = cycle - last_age_cycle;
            last_age_cycle = cycle;
            if (!hit_mem[b][index] && stored_key[KEY_VALID] && !stored_key[KEY_STATIC]) begin
              key_mem[b][index][KEY_VALID] = 1'b0;
              new_aged[b] = 1'b1;
              age_removed++;
              buffer_push(b);
            end
            hit_mem[b][index] = 1'b0;
          end
          default: fail($sformatf("bank %0d operation %0d", b, op));
        endcase
      end

      // write-buffer drain a few cycles after each write
      if (!rst_n) begin
        buffer_used[b] = 0;
        retire_wait[b] = 2;
      end else if (buffer_used[b] > 0 && !hold_retire) begin
        if (retire_wait[b] == 0) begin
          retired[b] = 1'b1;
          buffer_used[b]--;
          retire_wait[b] = 1 + ($urandom % 3);
        end else begin
          retire_wait[b]--;
        end
      end
    end

    for (int s = 7; s > 0; s--) begin
      pipe_valid[s] <= rst_n ? pipe_valid[s-1] : 4'd0;
      pipe_hit[s] <= pipe_hit[s-1];
      pipe_ecc[s] <= pipe_ecc[s-1];
      pipe_data[s] <= pipe_data[s-1];
      pipe_key[s] <= pipe_key[s-1];
      pipe_hitbit[s] <= pipe_hitbit[s-1];
      pipe_aged[s] <= pipe_aged[s-1];
    end
    pipe_valid[0] <= new_valid;
    pipe_hit[0] <= new_hit;
    pipe_ecc[0] <= new_ecc;
    pipe_data[0] <= new_data;
    pipe_key[0] <= new_key;
    pipe_hitbit[0] <= new_hitbit;
    pipe_aged[0] <= new_aged;
    write_retired <= retired;
  end

  // frame counter: the maintenance slot is every third cycle
  logic [1:0] frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= (frame == 2'd2) ? 2'd0 : frame + 2'd1;
    end
  end

  assign slot_maint = rst_n && (frame == 2'd2);

  // trie lane model: done four cycles after the request
  logic [63:0] trie_mem [8][256];
  int          trie_timer = 0;
  bit          trie_wait_low = 1'b0;
  logic [11:0] trie_request;

  always @(posedge clk) begin
    tq_done <= 1'b0;
    if (trie_wait_low) begin
      if (!tq_valid) begin
        trie_wait_low = 1'b0;
      end
    end else if (tq_valid) begin
      if (trie_timer == 0) begin
        trie_request = {tq_write, tq_lane, tq_node};
      end else if (trie_request != {tq_write, tq_lane, tq_node}) begin
        fail("trie request changed before tq_done");
      end
      trie_timer++;
      if (trie_timer == 4) begin
        tq_done <= 1'b1;
        tq_rdata <= trie_mem[tq_lane][tq_node];
        if (tq_write) begin
          trie_mem[tq_lane][tq_node] = tq_wdata;
        end
        trie_timer = 0;
        trie_wait_low = 1'b1;
      end
    end
  end

  // acknowledge pulses
  bit csr_outstanding = 1'b0;

  always @(posedge clk) begin
    if (csr_ack && !csr_outstanding) begin
      fail("csr_ack without a request");
    end
  end

  // ---------------------------------------------------------------------
  // reference table and expected counters
  // ---------------------------------------------------------------------

  localparam int REF_SIZE = 512;

  logic [59:0] ref_key [REF_SIZE];
  logic [26:0] ref_data [REF_SIZE];
  bit          ref_static [REF_SIZE];
  bit          ref_used [REF_SIZE];

  int expect_learned = 0;
  int expect_moves = 0;
  int expect_failed = 0;
  int expect_dropped = 0;
  int expect_aged = 0;
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  int expect_station = 0;
  int expect_parity = 0;

  function automatic int ref_find(input logic [59:0] key);
    for (int i = 0; i < REF_SIZE; i++) begin
      if (ref_used[i] && ref_key[i] == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic ref_set(input logic [59:0] key, input logic [26:0] data, input bit is_static);
    int slot;
    slot = ref_find(key);
    if (slot < 0) begin
      for (int i = 0; i < REF_SIZE; i++) begin
        if (!ref_used[i]) begin
          slot = i;
          break;
        end
      end
    end
    ref_used[slot] = 1'b1;
    ref_key[slot] = key;
    ref_data[slot] = data;
    ref_static[slot] = is_static;
  endtask

  task automatic ref_remove(input logic [59:0] key);
    int slot;
    slot = ref_find(key);
    if (slot >= 0) begin
      ref_used[slot] = 1'b0;
    end
  endtask

  // the outcome of one learn event, as the specification states it
  task automatic ref_learn(input logic [59:0] key, input logic [5:0] port);
    int slot;
    slot = ref_find(key);
    if (slot < 0) begin
      ref_set(key, {21'd0, port}, 1'b0);
      expect_learned++;
    end else if (!ref_static[slot] && ref_data[slot][5:0] != port) begin
      ref_data[slot][5:0] = port;
      expect_station++;
    end
  endtask

  // every reference key once, in one of its candidate places, with its data;
  // no other valid entry
  task automatic check_table(input string name);
    int found;
    int valid_entries;
    int keys;
    logic [28:0] decoded;
    keys = 0;
    for (int i = 0; i < REF_SIZE; i++) begin
      if (ref_used[i]) begin
        keys++;
        found = 0;
        for (int w = 0; w < 4; w++) begin
          logic [9:0] index;
          index = hash_of(w, ref_key[i]);
          if (key_mem[w][index][KEY_VALID] && key_mem[w][index][59:0] == ref_key[i]) begin
            found++;
            decoded = decode(word_mem[w][index]);
            if (decoded[26:0] != ref_data[i] || decoded[28]) begin
              fail($sformatf("%s: key %h data %h, expected %h", name, ref_key[i], decoded[26:0], ref_data[i]));
            end
            if (key_mem[w][index][KEY_STATIC] != ref_static[i] || key_mem[w][index][63:62] != 2'b00) begin
              fail($sformatf("%s: key %h key word %h", name, ref_key[i], key_mem[w][index]));
            end
          end
        end
        if (found != 1) begin
          fail($sformatf("%s: key %h found %0d times", name, ref_key[i], found));
        end
      end
    end
    valid_entries = 0;
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 1024; j++) begin
        if (key_mem[w][j][KEY_VALID]) begin
          valid_entries++;
        end
      end
    end
    if (valid_entries != keys) begin
      fail($sformatf("%s: %0d valid entries, expected %0d", name, valid_entries, keys));
    end
  endtask

  // ---------------------------------------------------------------------
  // key construction: a key whose four candidate indexes are given
  // ---------------------------------------------------------------------

  logic [59:0] basis [40];
  bit          reserved [4][1024];

  // Gaussian elimination of the 40 hash rows: basis[j] changes index bit j alone
  task automatic build_basis();
    logic [59:0] rows [40];
    logic [39:0] transform [40];
    int          pivot [40];
    int          rank;
    logic [59:0] row_swap;
    logic [39:0] transform_swap;
    for (int r = 0; r < 40; r++) begin
      rows[r] = hash_row(r / 10, r % 10);
      transform[r] = 40'd1 << r;
    end
    rank = 0;
    for (int column = 0; column < 60 && rank < 40; column++) begin
      int found;
      found = -1;
      for (int r = rank; r < 40; r++) begin
        if (found < 0 && rows[r][column]) begin
          found = r;
        end
      end
      if (found >= 0) begin
        row_swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = row_swap;
        transform_swap = transform[found];
        transform[found] = transform[rank];
        transform[rank] = transform_swap;
        for (int r = 0; r < 40; r++) begin
          if (r != rank && rows[r][column]) begin
            rows[r] = rows[r] ^ rows[rank];
            transform[r] = transform[r] ^ transform[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end
    if (rank != 40) begin
      fail($sformatf("hash matrices have rank %0d", rank));
    end
    for (int j = 0; j < 40; j++) begin
      basis[j] = 60'd0;
      for (int r = 0; r < 40; r++) begin
        if (transform[r][j]) begin
          basis[j][pivot[r]] = 1'b1;
        end
      end
    end
  endtask

  function automatic logic [59:0] make_key(input logic [9:0] i0, input logic [9:0] i1, input logic [9:0] i2, input logic [9:0] i3);
    logic [59:0] key;
    logic [39:0] difference;
    key = {$urandom, $urandom};
    difference = hash_all(key) ^ {i3, i2, i1, i0};
    for (int j = 0; j < 40; j++) begin
      if (difference[j]) begin
        key = key ^ basis[j];
      end
    end
    return key;
  endfunction

  // an empty place not yet used by the case under construction (index 0 is kept free for aging)
  function automatic logic [9:0] fresh(input int way);
    logic [9:0] index;
    do begin
      index = 10'($urandom % 1023 + 1);
    end while (reserved[way][index] || key_mem[way][index][KEY_VALID]);
    reserved[way][index] = 1'b1;
    return index;
  endfunction

  task automatic clear_reserved();
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 1024; j++) begin
        reserved[w][j] = 1'b0;
      end
    end
  endtask

  function automatic logic [59:0] fresh_key();
    return make_key(fresh(0), fresh(1), fresh(2), fresh(3));
  endfunction

  // place an entry directly in a bank model and in the reference
  task automatic preload(input int way, input logic [59:0] key, input logic [5:0] port);
    logic [9:0] index;
    index = hash_of(way, key);
    if (key_mem[way][index][KEY_VALID]) begin
      fail($sformatf("preload of way %0d index %0d over a valid entry", way, index));
    end
    key_mem[way][index] = {4'b0001, key};
    word_mem[way][index] = encode({21'd0, port});
    hit_mem[way][index] = 1'b0;
    reserved[way][index] = 1'b1;
    ref_set(key, {21'd0, port}, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // stimulus
  // ---------------------------------------------------------------------

  task automatic csr(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_outstanding = 1'b1;
    @(negedge clk);
    csr_req = 1'b0;
    wait_cycles = 0;
    while (!csr_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("no acknowledge for address %h", addr));
        break;
      end
    end
    rdata = csr_rdata;
    @(negedge clk);
    if (csr_ack) begin
      fail("csr_ack longer than one cycle");
    end
    csr_outstanding = 1'b0;
  endtask

  task automatic csr_write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused_data;
    csr(1'b1, addr, wdata, unused_data);
  endtask

  task automatic csr_expect(input logic [7:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    csr(1'b0, addr, 32'd0, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", name, addr, data, value));
    end
  endtask

  task automatic check_counters(input string name);
    csr_expect(LEARNED, expect_learned, {name, " LEARNED"});
    csr_expect(MOVES, expect_moves, {name, " MOVES"});
    csr_expect(INSERT_FAILED, expect_failed, {name, " INSERT_FAILED"});
    csr_expect(LEARN_DROPPED, expect_dropped, {name, " LEARN_DROPPED"});
    csr_expect(AGED, expect_aged, {name, " AGED"});
    csr_expect(ECC_CORRECTED, expect_corrected, {name, " ECC_CORRECTED"});
    csr_expect(ECC_UNCORRECTABLE, expect_uncorrectable, {name, " ECC_UNCORRECTABLE"});
    csr_expect(STATION_MOVES, expect_station, {name, " STATION_MOVES"});
    csr_expect(TRIE_PARITY, expect_parity, {name, " TRIE_PARITY"});
  endtask

  // raw: the stored word at way and index; otherwise an insert by key (way and index unused)
  task automatic mac_write(input int way, input logic [9:0] index, input logic [63:0] key, input logic [33:0] word, input bit raw);
    csr_write_reg(MAC_DATA0, key[31:0]);
    csr_write_reg(MAC_DATA1, key[63:32]);
    csr_write_reg(MAC_DATA2, raw ? word[31:0] : {5'd0, word[26:0]});
    csr_write_reg(MAC_DATA3, {30'd0, word[33:32]});
    software_key = key;
    csr_write_reg(MAC_CMD, {1'b1, raw, 18'd0, 2'(way), index});
  endtask

  // way of the bank model that holds the key, or -1
  function automatic int way_of(input logic [59:0] key);
    for (int w = 0; w < 4; w++) begin
      if (key_mem[w][hash_of(w, key)][KEY_VALID] && key_mem[w][hash_of(w, key)][59:0] == key) begin
        return w;
      end
    end
    return -1;
  endfunction

  // a learn or scrub event; returns 1 when the engine took it
  task automatic send_event(input bit kind, input logic [59:0] key, input logic [5:0] port, output bit taken);
    @(negedge clk);
    taken = !ev_full;
    ev_valid = 1'b1;
    ev_kind = kind;
    ev_vlan = key[59:48];
    ev_mac = key[47:0];
    ev_port = port;
    @(negedge clk);
    ev_valid = 1'b0;
    // an invalidate refused at a full queue is not a dropped learn event
    if (!taken && !kind) begin
      expect_dropped++;
    end
  endtask

  // learn events in consecutive cycles, each taken or dropped as ev_full says
  task automatic learn_burst(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(negedge clk);
      ev_valid = 1'b1;
      ev_kind = 1'b0;
      ev_vlan = keys[i][59:48];
      ev_mac = keys[i][47:0];
      ev_port = ports[i];
      if (ev_full) begin
        expect_dropped++;
      end else begin
        ref_learn(keys[i], ports[i]);
      end
    end
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic learn(input logic [59:0] key, input logic [5:0] port);
    bit taken;
    send_event(1'b0, key, port, taken);
    if (taken) begin
      ref_learn(key, port);
    end else begin
      fail("learn event dropped");
    end
  endtask

  task automatic wait_idle(input string name);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = maint_busy ? 0 : quiet + 1;
      waited++;
      if (waited > 200000) begin
        fail({name, ": maint_busy never fell"});
        break;
      end
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    if ((^{m_valid, csr_ack, ev_full, tq_valid, lookup_enable, learn_enable, maint_busy}) === 1'bx) begin
      fail($sformatf("control output unknown in reset: %b %b %b %b %b %b %b", m_valid, csr_ack, ev_full, tq_valid, lookup_enable, learn_enable, maint_busy));
    end
    rst_n = 1'b1;
    expect_learned = 0;
    expect_moves = 0;
    expect_failed = 0;
    expect_dropped = 0;
    expect_aged = 0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_station = 0;
    expect_parity = 0;
    for (int b = 0; b < 4; b++) begin
      buffer_peak[b] = 0;
      for (int j = 0; j < 1024; j++) begin
        hit_mem[b][j] = 1'b0;
      end
    end
    age_expected = 12'd0;
  endtask

  task automatic run_sweep(input string name);
    logic [31:0] data;
    int          writes_before;
    writes_before = write_ops[0];
    csr_write_reg(SWEEP, 32'd1);
    csr_expect(SWEEP, 32'd1, {name, " SWEEP while running"});
    csr(1'b0, STATUS, 32'd0, data);
    if (!data[0]) begin
      fail({name, ": STATUS[0] clear while the sweep runs"});
    end
    wait_idle(name);
    csr_expect(SWEEP, 32'd0, {name, " SWEEP after the sweep"});
    if (write_ops[0] - writes_before != 1024) begin
      fail($sformatf("%s: sweep wrote %0d entries of way 0", name, write_ops[0] - writes_before));
    end
    for (int i = 0; i < REF_SIZE; i++) begin
      ref_used[i] = 1'b0;
    end
    check_table(name);
  endtask

  // watchdog
  initial begin
    #4000000;
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------
  // test cases
  // ---------------------------------------------------------------------


  initial begin
    rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 8'd0;
    csr_wdata = 32'd0;
    ev_valid = 1'b0;
    ev_kind = 1'b0;
    ev_vlan = 12'd0;
    ev_mac = 48'd0;
    ev_port = 6'd0;
    cnt_ecc_corrected = 1'b0;
    cnt_trie_parity = 1'b0;
    for (int b = 0; b < 4; b++) begin
      buffer_used[b] = 0;
      buffer_peak[b] = 0;
      retire_wait[b] = 2;
      write_ops[b] = 0;
      for (int j = 0; j < 1024; j++) begin
        key_mem[b][j] = {$urandom, $urandom};
        word_mem[b][j] = {$urandom, $urandom};
        hit_mem[b][j] = 1'b0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      pipe_valid[s] = 4'd0;
    end
    for (int i = 0; i < REF_SIZE; i++) begin
      ref_used[i] = 1'b0;
    end
    build_basis();
    clear_reserved();
    reset_core();

    // hash cross-check against the RTL hash
    for (int i = 0; i < 8; i++) begin
      k = {$urandom, $urandom};
      probe_key = k;
      #1;
      if (probe_index != hash_all(k)) begin
        fail("bench hash differs from fib_hash");
      end
      x = make_key(10'(i), 10'(i + 100), 10'(i + 200), 10'(i + 300));
      if (hash_all(x) != {10'(i + 300), 10'(i + 200), 10'(i + 100), 10'(i)}) begin
        fail("constructed key has the wrong indexes");
      end
    end

    // registers after reset, read-write registers, unlisted addresses
    csr_expect(CTRL, 32'd0, "reset CTRL");
    csr_expect(STATUS, 32'd0, "reset STATUS");
    csr_expect(WB_PEAK, 32'd0, "reset WB_PEAK");
    check_counters("reset");
    csr_write_reg(CTRL, 32'hFFFF_FFFB);
    csr_expect(CTRL, 32'd3, "CTRL");
    if (!lookup_enable || !learn_enable) begin
      fail("CTRL enables not driven");
    end
    csr_write_reg(AGE_PERIOD, 32'h1234_5678);
    csr_expect(AGE_PERIOD, 32'h1234_5678, "AGE_PERIOD");
    csr_write_reg(MAC_DATA0, 32'hA5A5_0001);
    csr_expect(MAC_DATA0, 32'hA5A5_0001, "MAC_DATA0");
    csr_write_reg(TRIE_DATA1, 32'h0BAD_F00D);
    csr_expect(TRIE_DATA1, 32'h0BAD_F00D, "TRIE_DATA1");
    csr_write_reg(8'h05, 32'hFFFF_FFFF);
    csr_expect(8'h05, 32'd0, "unlisted 0x105");
    csr_expect(8'hFF, 32'd0, "unlisted 0x1FF");
    csr_write_reg(AGE_PERIOD, 32'd0);

    // sweep of the random power-up contents
    run_sweep("power-up sweep");

    // trie accesses
    csr_write_reg(TRIE_DATA0, 32'h1111_2222);
    csr_write_reg(TRIE_DATA1, 32'h0003_4444);
    csr_write_reg(TRIE_CMD, 32'h8000_0000 | (32'd5 << 8) | 32'd77);
    if (trie_mem[5][77] != 64'h0003_4444_1111_2222) begin
      fail("trie write not done at its acknowledge");
    end
    trie_mem[2][9] = 64'h0001_2345_6789_ABCD;
    csr_write_reg(TRIE_CMD, (32'd2 << 8) | 32'd9);
    csr_expect(TRIE_DATA0, 32'h6789_ABCD, "trie read low");
    csr_expect(TRIE_DATA1, 32'h0001_2345, "trie read high");
    csr_expect(TRIE_CMD, (32'd2 << 8) | 32'd9, "TRIE_CMD");

    // new keys, one event per frame
    for (int i = 0; i < 20; i++) begin
      keys[i] = fresh_key();
      ports[i] = 6'($urandom);
      learn(keys[i], ports[i]);
      @(negedge clk);
    end
    wait_idle("new keys");
    check_table("new keys");
    check_counters("new keys");

    // duplicate events for one new key in consecutive frames
    k = fresh_key();
    learn(k, 6'd7);
    @(negedge clk);
    learn(k, 6'd7);
    @(negedge clk);
    learn(k, 6'd7);
    wait_idle("duplicates");
    check_table("duplicates");
    check_counters("duplicates");

    // station move, then the same port again
    learn(keys[3], ports[3] ^ 6'd1);
    wait_idle("station move");
    learn(keys[3], ports[3] ^ 6'd1);
    wait_idle("station move repeated");
    check_table("station move");
    check_counters("station move");

    // a static entry inserted by the register port is never changed by learning
    k = fresh_key();
    mac_write(0, 10'd0, {4'b0011, k}, {7'd0, 27'h155_5505}, 1'b0);
    ref_set(k, 27'h155_5505, 1'b1);
    held_way = way_of(k);
    learn(k, 6'd9);
    wait_idle("static");
    check_table("static");
    check_counters("static");

    // a register MAC write waits for the learn events queued before it
    z2 = fresh_key();
    x = fresh_key();
    csr_write_reg(MAC_DATA0, z2[31:0]);
    csr_write_reg(MAC_DATA1, {4'b0001, z2[59:32]});
    csr_write_reg(MAC_DATA2, 32'd2);
    csr_write_reg(MAC_DATA3, 32'd0);
    learn(x, 6'd4);
    learn(z2, 6'd1);
    software_key = {4'b0001, z2};
    csr_write_reg(MAC_CMD, {1'b1, 19'd0, 2'd0, hash_of(0, z2)});
    ref_set(z2, 27'd2, 1'b0);
    wait_idle("register write order");
    check_table("register write order");
    check_counters("register write order");

    // register MAC read with the flags
    hit_mem[held_way][hash_of(held_way, k)] = 1'b1;
    csr_write_reg(MAC_CMD, {20'd0, 2'(held_way), hash_of(held_way, k)});
    csr_expect(MAC_DATA0, k[31:0], "MAC read key low");
    csr_expect(MAC_DATA1, {4'b0011, k[59:32]}, "MAC read key high");
    csr_expect(MAC_DATA2, 32'h155_5505, "MAC read data");
    csr_expect(MAC_DATA3, 32'd4, "MAC read flags");

    // single-bit error: corrected on a maintenance read and on a register read
    k = fresh_key();
    mac_write(1, hash_of(1, k), {4'b0001, k}, encode({21'd0, 6'd12}) ^ (34'd1 << 4), 1'b1);
    ref_set(k, {21'd0, 6'd12}, 1'b0);
    learn(k, 6'd13);
    expect_corrected++;
    wait_idle("corrected");
    check_table("corrected");
    k = fresh_key();
    mac_write(3, hash_of(3, k), {4'b0001, k}, encode({21'd0, 6'd40}) ^ (34'd1 << 30), 1'b1);
    ref_set(k, {21'd0, 6'd40}, 1'b0);
    csr_write_reg(MAC_CMD, {20'd0, 2'd3, hash_of(3, k)});
    expect_corrected++;
    csr_expect(MAC_DATA2, 32'd40, "corrected register read data");
    csr_expect(MAC_DATA3, 32'd5, "corrected register read flags");
    hit_mem[3][hash_of(3, k)] = 1'b0;
    check_table("register write with error");

    // lookup-side counts, also while the gated clock is stopped
    wait_idle("counts");
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      cnt_ecc_corrected = 1'b1;
      cnt_trie_parity = (i != 1);
      @(negedge clk);
      cnt_ecc_corrected = 1'b0;
      cnt_trie_parity = 1'b0;
      repeat (5) @(negedge clk);
    end
    expect_corrected += 3;
    expect_parity += 2;
    check_counters("error counts");

    // an insert that finds no place: five keys with one candidate set
    clear_reserved();
    for (int w = 0; w < 4; w++) begin
      a[w] = fresh(w);
    end
    for (int i = 0; i < 4; i++) begin
      v[i] = make_key(a[0], a[1], a[2], a[3]);
      learn(v[i], 6'(i));
      wait_idle("same candidates");
    end
    k = make_key(a[0], a[1], a[2], a[3]);
    learn(k, 6'd20);
    ref_remove(k);
    expect_learned--;
    expect_failed++;
    wait_idle("insert failed");
    check_table("insert failed");
    check_counters("insert failed");

    // DR-7: a move path that comes back to its start. The first victim is
    // way 0 after a reset and a later victim is the lowest other way, so a
    // path search that does not skip visited entries picks the start again
    // and gives up, while a free place lies two moves away.
    reset_core();
    clear_reserved();
    for (int w = 0; w < 4; w++) begin
      a[w] = fresh(w);
    end
    b1 = fresh(1);
    b2 = fresh(2);
    b3 = fresh(3);
    c2 = fresh(2);
    c3 = fresh(3);
    k = make_key(a[0], a[1], a[2], a[3]);
    v[0] = make_key(a[0], b1, b2, b3);
    preload(0, v[0], 6'd1);
    for (int w = 1; w < 4; w++) begin
      v[w] = make_key(w == 0 ? a[0] : fresh(0), w == 1 ? a[1] : fresh(1), w == 2 ? a[2] : fresh(2), w == 3 ? a[3] : fresh(3));
      preload(w, v[w], 6'(w + 1));
    end
    x = make_key(a[0], b1, c2, c3);
    preload(1, x, 6'd10);
    preload(2, make_key(fresh(0), fresh(1), b2, fresh(3)), 6'd11);
    preload(3, make_key(fresh(0), fresh(1), fresh(2), b3), 6'd12);
    z2 = make_key(fresh(0), fresh(1), c2, fresh(3));
    preload(2, z2, 6'd13);
    preload(3, make_key(fresh(0), fresh(1), fresh(2), c3), 6'd14);
    check_table("revisit preload");
    learn(k, 6'd30);
    expect_moves += 3;
    wait_idle("revisit");
    check_table("revisit");
    check_counters("revisit");
    if (!(key_mem[0][a[0]][59:0] == k && key_mem[1][b1][59:0] == v[0] && key_mem[2][c2][59:0] == x)) begin
      fail("revisit: the move chain did not take the expected path");
    end

    // one cuckoo move: the four candidates are full, every victim has free places
    clear_reserved();
    for (int w = 0; w < 4; w++) begin
      a[w] = fresh(w);
    end
    for (int w = 0; w < 4; w++) begin
      v[w] = make_key(w == 0 ? a[0] : fresh(0), w == 1 ? a[1] : fresh(1), w == 2 ? a[2] : fresh(2), w == 3 ? a[3] : fresh(3));
      preload(w, v[w], 6'(w + 40));
    end
    k = make_key(a[0], a[1], a[2], a[3]);
    learn(k, 6'd44);
    expect_moves += 1;
    wait_idle("one move");
    check_table("one move");
    check_counters("one move");

    // four-deep chain with a register MAC write to the new key's place during it
    reset_core();
    clear_reserved();
    begin
      logic [59:0] chain_key [5];
      logic [9:0]  chain_index [5];
      logic [59:0] late_key;
      logic [9:0]  last_free;
      for (int w = 0; w < 4; w++) begin
        a[w] = fresh(w);
      end
      k = make_key(a[0], a[1], a[2], a[3]);
      for (int w = 1; w < 4; w++) begin
        preload(w, make_key(fresh(0), w == 1 ? a[1] : fresh(1), w == 2 ? a[2] : fresh(2), w == 3 ? a[3] : fresh(3)), 6'(w));
      end
      // victim j sits in way j mod 2 and moves to way (j + 1) mod 2
      chain_index[0] = a[0];
      for (int j = 1; j < 5; j++) begin
        chain_index[j] = fresh(j % 2);
      end
      for (int j = 0; j < 4; j++) begin
        logic [9:0] index [4];
        for (int w = 0; w < 4; w++) begin
          index[w] = 10'd0;
        end
        index[j % 2] = chain_index[j];
        index[(j + 1) % 2] = chain_index[j + 1];
        if (j < 3) begin
          index[2] = fresh(2);
          index[3] = fresh(3);
        end else begin
          // the last victim: way 1 full, way 2 free, way 3 full
          index[2] = fresh(2);
          index[3] = fresh(3);
          last_free = index[2];
        end
        chain_key[j] = make_key(index[0], index[1], index[2], index[3]);
        preload(j % 2, chain_key[j], 6'(20 + j));
        if (j < 3) begin
          preload(2, make_key(fresh(0), fresh(1), index[2], fresh(3)), 6'(30 + j));
        end
        preload(3, make_key(fresh(0), fresh(1), fresh(2), index[3]), 6'(34 + j));
      end
      // the fourth victim's place in way 0 must be full as well
      preload(0, make_key(chain_index[4], fresh(1), fresh(2), fresh(3)), 6'd38);
      check_table("chain preload");

      late_key = make_key(a[0], fresh(1), fresh(2), fresh(3));
      csr_write_reg(MAC_DATA0, late_key[31:0]);
      csr_write_reg(MAC_DATA1, {4'b0001, late_key[59:32]});
      csr_write_reg(MAC_DATA2, 32'd50);
      learn(k, 6'd45);
      expect_moves += 4;
      repeat (20) @(negedge clk);
      csr(1'b0, STATUS, 32'd0, data);
      if (!data[7]) begin
        fail("chain: no operation in flight when the register write was sent");
      end
      // an insert by key of a key whose way-0 candidate is the chain's first place: it runs after
      // the chain and takes its own lowest free way, so both keys stay
      software_key = {4'b0001, late_key};
      csr_write_reg(MAC_CMD, {1'b1, 31'd0});
      ref_set(late_key, 27'd50, 1'b0);
      wait_idle("chain");
      check_table("chain");
      check_counters("chain");
      for (int j = 0; j < 3; j++) begin
        if (key_mem[(j + 1) % 2][chain_index[j + 1]][59:0] != chain_key[j]) begin
          fail($sformatf("chain: victim %0d not in its new place", j));
        end
      end
      if (key_mem[2][last_free][59:0] != chain_key[3]) begin
        fail("chain: last victim not in the free place");
      end
    end

    // DR-9: a victim's other candidate with a double-bit error is never copied
    reset_core();
    clear_reserved();
    for (int w = 0; w < 4; w++) begin
      a[w] = fresh(w);
    end
    b1 = fresh(1);
    b2 = fresh(2);
    b3 = fresh(3);
    k = make_key(a[0], a[1], a[2], a[3]);
    v[0] = make_key(a[0], b1, b2, b3);
    preload(0, v[0], 6'd1);
    for (int w = 1; w < 4; w++) begin
      preload(w, make_key(fresh(0), w == 1 ? a[1] : fresh(1), w == 2 ? a[2] : fresh(2), w == 3 ? a[3] : fresh(3)), 6'(w + 1));
    end
    preload(2, make_key(fresh(0), fresh(1), b2, fresh(3)), 6'd5);
    preload(3, make_key(fresh(0), fresh(1), fresh(2), b3), 6'd6);
    x = make_key(fresh(0), b1, fresh(2), fresh(3));
    mac_write(1, b1, {4'b0001, x}, encode({21'd0, 6'd7}) ^ 34'h3, 1'b1);
    learn(k, 6'd8);
    expect_moves += 1;
    expect_uncorrectable++;
    wait_idle("double-bit victim");
    check_table("double-bit victim");
    check_counters("double-bit victim");

    // DR-9: a station-move target with a double-bit error is invalidated and learned anew
    x = fresh_key();
    mac_write(2, hash_of(2, x), {4'b0001, x}, encode({21'd33, 6'd7}) ^ 34'h300, 1'b1);
    learn(x, 6'd9);
    expect_uncorrectable++;
    wait_idle("double-bit move target");
    check_table("double-bit move target");

    // scrub event
    x = fresh_key();
    mac_write(3, hash_of(3, x), {4'b0001, x}, encode({21'd0, 6'd3}) ^ 34'h41, 1'b1);
    send_event(1'b1, x, 6'd0, taken);
    expect_uncorrectable++;
    wait_idle("scrub");
    check_table("scrub");
    check_counters("scrub");

    // credits exhausted and the learn queue full: retires held back
    reset_core();
    clear_reserved();
    hold_retire = 1'b1;
    for (int i = 0; i < 64; i++) begin
      keys[i] = fresh_key();
      ports[i] = 6'(i);
    end
    for (int i = 0; i < 16; i++) begin
      send_event(1'b0, keys[i], ports[i], taken);
      if (taken) begin
        ref_learn(keys[i], ports[i]);
      end
      @(negedge clk);
    end
    learn_burst(16, 48);
    repeat (200) @(negedge clk);
    if (buffer_used[0] != WB_DEPTH) begin
      fail($sformatf("credits: %0d writes outstanding in bank 0, expected %0d", buffer_used[0], WB_DEPTH));
    end
    // every event taken is queued, written, or the one insert waiting for a credit
    csr(1'b0, STATUS, 32'd0, data);
    if (int'(data[6:1]) != 64 - expect_dropped - WB_DEPTH - 1 || !data[7]) begin
      fail($sformatf("credits: STATUS %h with %0d events dropped", data, expect_dropped));
    end
    if (expect_dropped == 0) begin
      fail("credits: no event was dropped at a full queue");
    end
    hold_retire = 1'b0;
    wait_idle("credits");
    check_table("credits");
    check_counters("credits");
    csr_expect(LQ_PEAK, 32'd32, "LQ_PEAK");
    csr(1'b0, WB_PEAK, 32'd0, data);
    if (data[4:0] != 5'(WB_DEPTH)) begin
      fail($sformatf("WB_PEAK bank 0 reads %0d", data[4:0]));
    end
    for (int b = 1; b < 4; b++) begin
      if (data[8*b +: 5] > 5'(WB_DEPTH)) begin
        fail($sformatf("WB_PEAK bank %0d reads %0d", b, data[8*b +: 5]));
      end
    end

    // aging: the step period, then a whole pass with and without hit bits
    clear_reserved();
    for (int i = 0; i < 24; i++) begin
      keys[i] = fresh_key();
      learn(keys[i], 6'(i));
      wait_idle("aging setup");
    end
    for (int i = 0; i < 24; i++) begin
      for (int w = 0; w < 4; w++) begin
        logic [9:0] index;
        index = hash_of(w, keys[i]);
        if (key_mem[w][index][KEY_VALID] && key_mem[w][index][59:0] == keys[i]) begin
          hit_mem[w][index] = (i % 3 == 0);
        end
      end
    end
    // static entries stay without a hit bit
    k = fresh_key();
    mac_write(0, 10'd0, {4'b0011, k}, {7'd0, 27'd61}, 1'b0);
    ref_set(k, 27'd61, 1'b1);
    wait_idle("aging static");
    held_way = way_of(k);
    hit_mem[held_way][hash_of(held_way, k)] = 1'b0;
    begin
      int aged_first;
      aged_first = 0;
      for (int i = 0; i < REF_SIZE; i++) begin
        if (ref_used[i] && !ref_static[i]) begin
          for (int w = 0; w < 4; w++) begin
            logic [9:0] index;
            index = hash_of(w, ref_key[i]);
            if (key_mem[w][index][KEY_VALID] && key_mem[w][index][59:0] == ref_key[i] && !hit_mem[w][index]) begin
              ref_used[i] = 1'b0;
              aged_first++;
            end
          end
        end
      end
      expect_aged += aged_first;
      $display("aging: %0d of the entries have no hit bit", aged_first);
    end

    csr_write_reg(AGE_PERIOD, 32'd5);
    csr_write_reg(CTRL, 32'd6);
    while (age_ops < 4) begin
      @(negedge clk);
    end
    if (age_interval != 18) begin
      fail($sformatf("age steps %0d cycles apart, expected 18", age_interval));
    end
    csr_write_reg(AGE_PERIOD, 32'd0);
    while (age_ops < 4096) begin
      @(negedge clk);
    end
    csr_write_reg(CTRL, 32'd2);
    wait_idle("aging");
    check_table("aging");
    check_counters("aging");

    // a second pass removes the entries whose hit bit the first pass cleared
    for (int i = 0; i < REF_SIZE; i++) begin
      if (ref_used[i] && !ref_static[i]) begin
        ref_used[i] = 1'b0;
        expect_aged++;
      end
    end
    csr_write_reg(CTRL, 32'd6);
    while (age_ops < 8192) begin
      @(negedge clk);
    end
    csr_write_reg(CTRL, 32'd2);
    wait_idle("aging second pass");
    check_table("aging second pass");
    check_counters("aging second pass");

    // An age step due in every frame (AGE_PERIOD 0) must not hold the slot
    // for good: a one-move insert and a register MAC read behind it complete.
    // Every entry has its hit bit set and the case ends well within a pass.
    clear_reserved();
    for (int w = 0; w < 4; w++) begin
      a[w] = fresh(w);
    end
    for (int w = 0; w < 4; w++) begin
      v[w] = make_key(w == 0 ? a[0] : fresh(0), w == 1 ? a[1] : fresh(1), w == 2 ? a[2] : fresh(2), w == 3 ? a[3] : fresh(3));
      preload(w, v[w], 6'(w + 50));
      hit_mem[w][a[w]] = 1'b1;
    end
    k = make_key(a[0], a[1], a[2], a[3]);
    csr_write_reg(AGE_PERIOD, 32'd0);
    csr_write_reg(CTRL, 32'd6);
    repeat (30) @(negedge clk);
    learn(k, 6'd54);
    expect_moves += 1;
    begin
      int start_cycle;
      int ack_cycles;
      start_cycle = cycle;
      csr_write_reg(MAC_CMD, {20'd0, 2'd0, a[0]});
      ack_cycles = cycle - start_cycle;
      $display("age period 0: register MAC read behind a one-move insert acknowledged after %0d cycles", ack_cycles);
      if (ack_cycles > 512) begin
        fail($sformatf("age period 0: register MAC read acknowledged after %0d cycles", ack_cycles));
      end
    end
    csr_expect(MAC_DATA0, key_mem[0][a[0]][31:0], "age period 0 MAC read key low");
    csr_expect(MAC_DATA1, key_mem[0][a[0]][63:32], "age period 0 MAC read key high");
    csr_write_reg(CTRL, 32'd2);
    wait_idle("age period 0");
    check_table("age period 0");
    check_counters("age period 0");

    // core reset with events queued and writes outstanding, then the sweep
    hold_retire = 1'b1;
    clear_reserved();
    for (int i = 0; i < 40; i++) begin
      send_event(1'b0, fresh_key(), 6'(i), taken);
    end
    hold_retire = 1'b0;
    reset_core();
    csr_expect(STATUS, 32'd0, "STATUS after reset");
    check_counters("reset in traffic");
    wait_idle("reset in traffic");
    run_sweep("sweep after reset");

    // the gated clock stays stopped while nothing is pending
    begin
      int edges_before;
      edges_before = gclk_edges;
      repeat (50) @(negedge clk);
      if (gclk_edges != edges_before) begin
        fail($sformatf("gated clock ran %0d edges while idle", gclk_edges - edges_before));
      end
    end
    csr_expect(CTRL, 32'd0, "register read from the idle state");

    if (errors == 0) begin
      $display("cases done at cycle %0d, bank 0 peak write-buffer use %0d", cycle, buffer_peak[0]);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
