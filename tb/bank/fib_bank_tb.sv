// Self-checking testbench of the bank partition, against a reference model of its
// table, hit bits, write buffer and trie memories
`timescale 1ns / 1ps

module fib_bank_tb;

  import fib_pkg::*;

  // a request sampled at one rising edge is answered from the third after it
  localparam int LATENCY = 3;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int RESET_CYCLES = 32;

  // run settings
  real period_ns;
  string test_name;
  int unsigned seed;

  // ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        req_mac_valid;
  logic [2:0]  req_mac_op;
  logic [9:0]  req_mac_index;
  logic [63:0] req_mac_key;
  logic [33:0] req_mac_data;
  logic [1:0]  req_trie_valid;
  logic [1:0]  req_trie_write;
  logic [7:0]  req_trie_addr0;
  logic [7:0]  req_trie_addr1;
  logic [63:0] req_trie_wdata;
  logic        rsp_mac_valid;
  logic        rsp_mac_hit;
  logic [1:0]  rsp_mac_ecc;
  logic [26:0] rsp_mac_data;
  logic [63:0] rsp_mac_key;
  logic        rsp_mac_hitbit;
  logic        rsp_mac_aged;
  logic        rsp_write_retired;
  logic [1:0]  rsp_trie_valid;
  logic [63:0] rsp_trie_node0;
  logic [63:0] rsp_trie_node1;

  fib_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_mac_valid    (req_mac_valid),
    .req_mac_op       (req_mac_op),
    .req_mac_index    (req_mac_index),
    .req_mac_key      (req_mac_key),
    .req_mac_data     (req_mac_data),
    .req_trie_valid   (req_trie_valid),
    .req_trie_write   (req_trie_write),
    .req_trie_addr0   (req_trie_addr0),
    .req_trie_addr1   (req_trie_addr1),
    .req_trie_wdata   (req_trie_wdata),
    .rsp_mac_valid    (rsp_mac_valid),
    .rsp_mac_hit      (rsp_mac_hit),
    .rsp_mac_ecc      (rsp_mac_ecc),
    .rsp_mac_data     (rsp_mac_data),
    .rsp_mac_key      (rsp_mac_key),
    .rsp_mac_hitbit   (rsp_mac_hitbit),
    .rsp_mac_aged     (rsp_mac_aged),
    .rsp_write_retired(rsp_write_retired),
    .rsp_trie_valid   (rsp_trie_valid),
    .rsp_trie_node0   (rsp_trie_node0),
    .rsp_trie_node1   (rsp_trie_node1)
  );

  // failures
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // bench random numbers, independent of the simulator's generator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // clock
  int clk_high_ps = 0;
  int clk_low_ps = 0;

  initial begin
    clk = 1'b0;
    wait (clk_high_ps > 0);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // watchdog
  int edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  initial begin
    wait (clk_high_ps > 0);
    while (edges < WATCHDOG_CYCLES)
      @(negedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, edges));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEC-DED reference, written from the code definition: Hamming positions 1 to 33
  // with the check bits at the powers of two, and an overall parity bit

  function automatic logic [5:0] check_bits(input logic [26:0] data);
    logic [33:1] code;
    logic [5:0]  check;
    int          data_bit;
    code = '0;
    check = '0;
    data_bit = 0;
    for (int position = 1; position <= 33; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[data_bit];
        data_bit++;
      end
    end
    for (int position = 1; position <= 33; position++) begin
      for (int i = 0; i < 6; i++) begin
        if (((position >> i) & 1) == 1)
          check[i] ^= code[position];
      end
    end
    return check;
  endfunction

  function automatic logic [33:0] secded_encode(input logic [26:0] data);
    logic [5:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // {uncorrectable, corrected, data}
  function automatic logic [28:0] secded_decode(input logic [33:0] word);
    logic [5:0]  syndrome;
    logic        parity_error;
    logic [26:0] data;
    int          data_bit;
    syndrome = check_bits(word[26:0]) ^ word[32:27];
    parity_error = ^word;
    data = word[26:0];
    if (parity_error && syndrome != 0) begin
      data_bit = 0;
      for (int position = 1; position <= 33; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (syndrome == 6'(position))
            data[data_bit] = ~data[data_bit];
          data_bit++;
        end
      end
    end
    if (!parity_error && syndrome == 0)
      return {2'b00, data};
    if (parity_error && syndrome <= 33)
      return {2'b01, data};
    return {2'b10, data};
  endfunction

  // Reference model. The view is the table as a read issued now sees it (buffered
  // entries over the SRAMs); the stored words are the SRAM contents. An entry is
  // unknown before it is first written, and where a reset leaves it open.
  logic [63:0] view_key [1024];
  logic [33:0] view_word [1024];
  logic        view_known [1024];
  logic [63:0] stored_key [1024];
  logic [33:0] stored_word [1024];
  logic        stored_known [1024];
  logic        model_hit [1024];
  logic [63:0] model_node0 [256];
  logic [63:0] model_node1 [256];

  // write buffer, oldest first
  logic [9:0]  buffer_index [$];
  logic [63:0] buffer_key [$];
  logic [33:0] buffer_word [$];
  int          buffer_peak = 0;
  logic        retire_expected = 1'b0;

  // requests by the cycle of issue, modulo 8
  logic        exp_valid [8];
  logic [2:0]  exp_op [8];
  logic [9:0]  exp_index [8];
  logic        exp_known [8];
  logic        exp_hit [8];
  logic [1:0]  exp_ecc [8];
  logic        exp_check_data [8];
  logic [26:0] exp_data [8];
  logic [63:0] exp_key [8];
  logic [33:0] exp_word [8];
  logic        exp_hitbit [8];
  logic        exp_aged [8];
  logic        exp_age_candidate [8];
  logic [63:0] exp_write_key [8];
  logic [33:0] exp_write_word [8];
  logic [1:0]  exp_trie_valid [8];
  logic [63:0] exp_node0 [8];
  logic [63:0] exp_node1 [8];

  // engine-side accounting
  int credits = WB_DEPTH;
  int writes_entered = 0;
  int ages_invalidated = 0;
  int retired = 0;
  int responses_checked = 0;
  int bypass_reads = 0;
  int trie_checked = 0;
  int ecc_corrected_seen = 0;
  int ecc_uncorrectable_seen = 0;
  int aged_seen = 0;
  int age_cancelled_seen = 0;

  // output checks start once the first reset has acted
  logic checks_armed = 1'b0;

  // Key and data are defined from the first reading response after a reset, and
  // then hold the last reading response's values. The last ones expected by the
  // model are kept where the model knows them (an entry of unknown content, or an
  // uncorrectable word, leaves them free), the last ones seen in any case.
  logic        hold_armed = 1'b0;
  logic [63:0] last_key;
  logic [26:0] last_data;
  logic [63:0] last_read_key;
  logic [26:0] last_read_data;
  logic        last_read_key_known = 1'b0;
  logic        last_read_data_known = 1'b0;
  logic [2:0]  last_read_op;
  logic [9:0]  last_read_index;
  int          held_responses = 0;
  int          held_idle = 0;

  // request for the coming cycle, set before each tick
  logic        next_mac_valid;
  logic [2:0]  next_mac_op;
  logic [9:0]  next_mac_index;
  logic [63:0] next_mac_key;
  logic [33:0] next_mac_data;
  logic [1:0]  next_trie_valid;
  logic [1:0]  next_trie_write;
  logic [7:0]  next_trie_addr0;
  logic [7:0]  next_trie_addr1;
  logic [63:0] next_trie_wdata;

  function automatic logic op_is_write(input logic [2:0] op);
    return op == OP_WRITE || op == OP_WRITE_RAW;
  endfunction

  function automatic logic op_is_read(input logic [2:0] op);
    return op == OP_READ_DA || op == OP_READ_SA || op == OP_READ_ENTRY || op == OP_AGE;
  endfunction

  // newest buffered entry of an index, or -1
  function automatic int buffered_slot(input logic [9:0] index);
    int found;
    found = -1;
    foreach (buffer_index[i]) begin
      if (buffer_index[i] == index)
        found = i;
    end
    return found;
  endfunction

  // An age step is decided at the bank's compare stage. Its invalidate enters the
  // buffer at the response edge, three edges after the request, so reads issued
  // from then on see it.
  function automatic logic resolve_age(input int issue_cycle);
    logic [2:0] slot;
    logic [2:0] slot1;
    logic [2:0] slot2;
    logic       cancel;
    logic [9:0] index;
    slot = 3'(issue_cycle);
    slot1 = 3'(issue_cycle + 1);
    slot2 = 3'(issue_cycle + 2);
    if (issue_cycle < 0 || !exp_valid[slot] || exp_op[slot] != OP_AGE)
      return 1'b0;
    index = exp_index[slot];
    cancel = (exp_valid[slot1] && exp_op[slot1] == OP_READ_SA && exp_index[slot1] == index)
          || (exp_valid[slot2] && exp_op[slot2] == OP_READ_SA && exp_index[slot2] == index)
          || (exp_valid[slot1] && op_is_write(exp_op[slot1]) && exp_index[slot1] == index)
          || (exp_valid[slot2] && op_is_write(exp_op[slot2]));
    if (!exp_known[slot])
      fail($sformatf("bench aged entry %0d of unknown content", index));
    exp_aged[slot] = exp_age_candidate[slot] && !cancel;
    if (exp_age_candidate[slot] && cancel)
      age_cancelled_seen++;
    if (exp_aged[slot]) begin
      buffer_index.push_back(index);
      buffer_key.push_back(exp_key[slot] & ~(64'd1 << KEY_VALID));
      buffer_word.push_back(exp_word[slot]);
      view_key[index] = exp_key[slot] & ~(64'd1 << KEY_VALID);
      view_word[index] = exp_word[slot];
      view_known[index] = 1'b1;
      ages_invalidated++;
    end
    return exp_aged[slot];
  endfunction

  // One rising edge of the write buffer. The oldest entry drains at an SRAM edge
  // whose request in S2 does not read its group; the write sampled at the previous
  // edge and the age invalidate decided in the previous cycle enter at this edge.
  task automatic model_edge();
    logic [2:0] previous;
    logic       write_enters;
    logic       age_enters;
    previous = 3'(cycle - 1);
    retire_expected = 1'b0;
    if (buffer_index.size() > 0) begin
      if (!(cycle >= 1 && exp_valid[previous] && op_is_read(exp_op[previous])
            && exp_index[previous][9:8] == buffer_index[0][9:8])) begin
        stored_key[buffer_index[0]] = buffer_key[0];
        stored_word[buffer_index[0]] = buffer_word[0];
        stored_known[buffer_index[0]] = 1'b1;
        void'(buffer_index.pop_front());
        void'(buffer_key.pop_front());
        void'(buffer_word.pop_front());
        retire_expected = 1'b1;
      end
    end
    write_enters = cycle >= 1 && exp_valid[previous] && op_is_write(exp_op[previous]);
    if (write_enters) begin
      buffer_index.push_back(exp_index[previous]);
      buffer_key.push_back(exp_write_key[previous]);
      buffer_word.push_back(exp_write_word[previous]);
      writes_entered++;
    end
    age_enters = resolve_age(cycle - LATENCY);
    if (write_enters && age_enters)
      fail("two buffer entries in one cycle in the model");
    if (buffer_index.size() > buffer_peak)
      buffer_peak = buffer_index.size();
    if (buffer_index.size() > WB_DEPTH)
      fail($sformatf("model buffer holds %0d entries: the bench broke the credit rule", buffer_index.size()));
  endtask

  task automatic check_response(input int issue_cycle);
    logic [2:0] slot;
    slot = 3'(issue_cycle);
    if (issue_cycle < 0 || !exp_valid[slot]) begin
      if (rsp_mac_valid !== 1'b0)
        fail($sformatf("rsp_mac_valid %b with no request three cycles before", rsp_mac_valid));
    end else begin
      responses_checked++;
      if (rsp_mac_valid !== 1'b1) begin
        fail($sformatf("no response for op %0d index %0d issued at %0d", exp_op[slot], exp_index[slot], issue_cycle));
      end else begin
        if (exp_known[slot] && rsp_mac_hit !== exp_hit[slot])
          fail($sformatf("op %0d index %0d: hit %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_hit, exp_hit[slot]));
        if (exp_known[slot] && rsp_mac_ecc !== exp_ecc[slot])
          fail($sformatf("op %0d index %0d: ecc %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_ecc, exp_ecc[slot]));
        if (rsp_mac_hitbit !== exp_hitbit[slot])
          fail($sformatf("op %0d index %0d: hit bit %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_hitbit, exp_hitbit[slot]));
        if (rsp_mac_aged !== exp_aged[slot])
          fail($sformatf("op %0d index %0d: aged %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_aged, exp_aged[slot]));
        if (op_is_read(exp_op[slot]) && exp_known[slot] && rsp_mac_key !== exp_key[slot])
          fail($sformatf("op %0d index %0d: key %h, expected %h", exp_op[slot], exp_index[slot], rsp_mac_key, exp_key[slot]));
        if (op_is_read(exp_op[slot]) && exp_check_data[slot] && rsp_mac_data !== exp_data[slot])
          fail($sformatf("op %0d index %0d: data %h, expected %h", exp_op[slot], exp_index[slot], rsp_mac_data, exp_data[slot]));
        if (rsp_mac_ecc[0] === 1'b1)
          ecc_corrected_seen++;
        if (rsp_mac_ecc[1] === 1'b1)
          ecc_uncorrectable_seen++;
        if (rsp_mac_aged === 1'b1)
          aged_seen++;
        // an age step that invalidates nothing returns its credit with the response
        if (exp_op[slot] == OP_AGE && rsp_mac_aged === 1'b0)
          credits++;
      end
    end

    if (issue_cycle < 0) begin
      if (rsp_trie_valid !== 2'b00)
        fail("trie response with no request");
    end else begin
      if (rsp_trie_valid !== exp_trie_valid[slot])
        fail($sformatf("trie valid %b, expected %b", rsp_trie_valid, exp_trie_valid[slot]));
      if (exp_trie_valid[slot][0] && rsp_trie_node0 !== exp_node0[slot])
        fail($sformatf("trie node0 %h, expected %h", rsp_trie_node0, exp_node0[slot]));
      if (exp_trie_valid[slot][1] && rsp_trie_node1 !== exp_node1[slot])
        fail($sformatf("trie node1 %h, expected %h", rsp_trie_node1, exp_node1[slot]));
      if (exp_trie_valid[slot] != 2'b00)
        trie_checked++;
    end
  endtask

  // a cycle in which key and data must hold, for messages
  function automatic string held_cycle(input logic responding, input logic [2:0] slot);
    if (responding)
      return $sformatf("response of op %0d index %0d", exp_op[slot], exp_index[slot]);
    return "no response";
  endfunction

  // outputs registered at the last rising edge
  task automatic check_outputs();
    logic [2:0] slot;
    logic       reading_response;
    logic       responding;
    if (!checks_armed)
      return;

    if (rsp_write_retired !== retire_expected)
      fail($sformatf("rsp_write_retired %b, expected %b", rsp_write_retired, retire_expected));
    if (rsp_write_retired === 1'b1) begin
      retired++;
      credits++;
      if (credits > WB_DEPTH)
        fail("more writes retired than issued");
    end

    check_response(cycle - LATENCY - 1);

    // response flags are 0 in a cycle without a response
    if (rsp_mac_valid !== 1'b1 && {rsp_mac_hit, rsp_mac_ecc, rsp_mac_hitbit, rsp_mac_aged} !== 5'd0)
      fail($sformatf("flags hit %b ecc %b hitbit %b aged %b without a response", rsp_mac_hit, rsp_mac_ecc, rsp_mac_hitbit, rsp_mac_aged));

    // key and data change only with the response of a reading operation, and
    // otherwise show the last reading response's key and data
    slot = 3'(cycle - LATENCY - 1);
    reading_response = cycle - LATENCY - 1 >= 0 && exp_valid[slot] && op_is_read(exp_op[slot]);
    if (reading_response) begin
      last_read_key = exp_key[slot];
      last_read_data = exp_data[slot];
      last_read_key_known = exp_known[slot];
      last_read_data_known = exp_check_data[slot];
      last_read_op = exp_op[slot];
      last_read_index = exp_index[slot];
      hold_armed = 1'b1;
    end else if (hold_armed) begin
      responding = cycle - LATENCY - 1 >= 0 && exp_valid[slot];
      if (rsp_mac_key !== last_key || rsp_mac_data !== last_data)
        fail($sformatf("rsp_mac_key or rsp_mac_data changed without a reading response (%s)", held_cycle(responding, slot)));
      if (last_read_key_known && rsp_mac_key !== last_read_key)
        fail($sformatf("%s: key %h, expected %h of the last reading response (op %0d index %0d)",
                       held_cycle(responding, slot), rsp_mac_key, last_read_key, last_read_op, last_read_index));
      if (last_read_data_known && rsp_mac_data !== last_read_data)
        fail($sformatf("%s: data %h, expected %h of the last reading response (op %0d index %0d)",
                       held_cycle(responding, slot), rsp_mac_data, last_read_data, last_read_op, last_read_index));
      if (responding)
        held_responses++;
      else
        held_idle++;
    end
    last_key = rsp_mac_key;
    last_data = rsp_mac_data;

    if (scan_out !== 8'h00)
      fail("scan_out is not 0");
  endtask

  // model the request of this cycle and drive it
  task automatic issue();
    logic [2:0]  slot;
    logic [9:0]  index;
    logic [63:0] key;
    logic [28:0] decoded;
    slot = 3'(cycle);
    index = next_mac_index;
    key = view_key[index];
    decoded = secded_decode(view_word[index]);
    exp_valid[slot] = next_mac_valid;
    exp_op[slot] = next_mac_op;
    exp_index[slot] = index;
    exp_known[slot] = view_known[index];
    exp_hit[slot] = 1'b0;
    exp_ecc[slot] = 2'b00;
    exp_check_data[slot] = 1'b0;
    exp_data[slot] = decoded[26:0];
    exp_aged[slot] = 1'b0;
    exp_age_candidate[slot] = 1'b0;
    exp_hitbit[slot] = model_hit[index];
    exp_key[slot] = key;
    exp_word[slot] = view_word[index];
    exp_write_key[slot] = next_mac_key;
    exp_write_word[slot] = (next_mac_op == OP_WRITE) ? secded_encode(next_mac_data[26:0]) : next_mac_data;

    if (next_mac_valid && op_is_read(next_mac_op)) begin
      // an uncorrectable word leaves the data free
      exp_check_data[slot] = view_known[index] && !decoded[28];
      if (key[KEY_VALID])
        exp_ecc[slot] = decoded[28:27];
      if (next_mac_op != OP_AGE)
        exp_hit[slot] = key[KEY_VALID] && key[59:0] == next_mac_key[59:0];
      if (next_mac_op == OP_READ_SA && !view_known[index])
        fail($sformatf("bench sent an SA read to entry %0d of unknown content", index));
      if (next_mac_op == OP_READ_SA && exp_hit[slot])
        model_hit[index] = 1'b1;
      if (buffered_slot(index) >= 0)
        bypass_reads++;
      if (next_mac_op == OP_AGE) begin
        if (credits == 0)
          fail("bench issued an age step without a credit");
        credits--;
        exp_age_candidate[slot] = !model_hit[index] && key[KEY_VALID] && !key[KEY_STATIC];
        model_hit[index] = 1'b0;
      end
    end
    if (next_mac_valid && op_is_write(next_mac_op)) begin
      if (credits == 0)
        fail("bench issued a write without a credit");
      credits--;
      view_key[index] = exp_write_key[slot];
      view_word[index] = exp_write_word[slot];
      view_known[index] = 1'b1;
      model_hit[index] = 1'b1;
    end

    exp_trie_valid[slot] = next_trie_valid & ~next_trie_write;
    exp_node0[slot] = model_node0[next_trie_addr0];
    exp_node1[slot] = model_node1[next_trie_addr1];
    if (next_trie_valid[0] && next_trie_write[0])
      model_node0[next_trie_addr0] = next_trie_wdata;
    if (next_trie_valid[1] && next_trie_write[1])
      model_node1[next_trie_addr1] = next_trie_wdata;

    req_mac_valid = next_mac_valid;
    req_mac_op = next_mac_op;
    req_mac_index = next_mac_index;
    req_mac_key = next_mac_key;
    req_mac_data = next_mac_data;
    req_trie_valid = next_trie_valid;
    req_trie_write = next_trie_write;
    req_trie_addr0 = next_trie_addr0;
    req_trie_addr1 = next_trie_addr1;
    req_trie_wdata = next_trie_wdata;
  endtask

  // Fields that the operation does not use carry random values, so that the bank
  // is seen to ignore them.
  task automatic clear_next();
    next_mac_valid = 1'b0;
    next_mac_op = 3'(random32());
    next_mac_index = 10'(random32());
    next_mac_key = random64();
    next_mac_data = 34'(random64());
    next_trie_valid = 2'b00;
    next_trie_write = 2'(random32());
    next_trie_addr0 = 8'(random32());
    next_trie_addr1 = 8'(random32());
    next_trie_wdata = random64();
  endtask

  // One cycle. A request driven after a falling edge is sampled at the next rising
  // edge, and its response, registered three rising edges later, is checked at the
  // falling edge after that.
  task automatic tick();
    check_outputs();
    model_edge();
    issue();
    clear_next();
    @(negedge clk);
    cycle++;
  endtask

  task automatic mac(input logic [2:0] op, input logic [9:0] index, input logic [63:0] key, input logic [33:0] data);
    next_mac_valid = 1'b1;
    next_mac_op = op;
    next_mac_index = index;
    next_mac_key = key;
    next_mac_data = data;
    tick();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      tick();
  endtask

  // A read of an entry with its own key. An entry of unknown content gets a random
  // key, and READ_ENTRY instead of an SA read, whose hit bit would be unknown.
  task automatic read_entry(input logic [2:0] op, input logic [9:0] index);
    logic [63:0] key;
    key = view_key[index];
    if (!view_known[index]) begin
      key = random64();
      if (op == OP_READ_SA)
        op = OP_READ_ENTRY;
    end
    key[63:60] = 4'(random32());
    mac(op, index, key, 34'(random64()));
  endtask

  task automatic write_entry(input logic [9:0] index, input logic [63:0] key, input logic [26:0] data);
    mac(OP_WRITE, index, key, {7'(random32()), data});
  endtask

  // wait until every write has drained and every credit is back
  task automatic settle();
    int waited;
    waited = 0;
    idle(LATENCY + 2);
    while ((credits != WB_DEPTH || buffer_index.size() != 0) && waited < 200) begin
      tick();
      waited++;
    end
    if (credits != WB_DEPTH)
      fail($sformatf("credits %0d after settling, expected %0d", credits, WB_DEPTH));
  endtask

  function automatic logic [63:0] make_key(input logic valid, input logic is_static);
    logic [63:0] key;
    key = random64();
    key[63:62] = 2'b00;
    key[KEY_VALID] = valid;
    key[KEY_STATIC] = is_static;
    return key;
  endfunction

  function automatic logic [26:0] make_data();
    return 27'(random32());
  endfunction

  // Reset from the falling edge before edge E0 for the given number of cycles. The
  // bank acts on the reset from edge E1. A write still in the buffer is discarded,
  // but the oldest one may be written at E1, so its entry becomes unknown. Only
  // reads are sent while the reset is low, and none of them may be answered.
  task automatic reset_bank(input int cycles);
    int uncertain;
    check_outputs();
    if (checks_armed)
      model_edge();
    uncertain = buffer_index.size() > 0 ? int'(buffer_index[0]) : -1;
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (i == 1)
        check_outputs();
      if (i >= 2 && (rsp_mac_valid !== 1'b0 || rsp_trie_valid !== 2'b00 || rsp_write_retired !== 1'b0
                     || {rsp_mac_hit, rsp_mac_ecc, rsp_mac_hitbit, rsp_mac_aged} !== 5'd0))
        fail($sformatf("bank output set %0d cycles into the reset", i));
      if (i >= 2 && scan_out !== 8'h00)
        fail("scan_out is not 0 in reset");
      clear_next();
      req_mac_valid = random32() % 4 != 0;
      req_mac_op = 3'(1 + random_below(3));
      req_mac_index = next_mac_index;
      req_mac_key = next_mac_key;
      req_trie_valid = 2'(random32());
      req_trie_write = 2'b00;
      req_trie_addr0 = next_trie_addr0;
      req_trie_addr1 = next_trie_addr1;
      @(negedge clk);
      cycle++;
    end

    // the model after the reset
    buffer_index.delete();
    buffer_key.delete();
    buffer_word.delete();
    if (uncertain >= 0)
      stored_known[uncertain] = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      view_key[i] = stored_key[i];
      view_word[i] = stored_word[i];
      view_known[i] = stored_known[i];
      model_hit[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      exp_valid[i] = 1'b0;
      exp_trie_valid[i] = 2'b00;
    end
    credits = WB_DEPTH;
    retire_expected = 1'b0;
    // key and data are undefined until the first reading response after the reset
    hold_armed = 1'b0;
    checks_armed = 1'b1;

    // a request at the first rising edge with rst_n high is still ignored
    rst_n = 1'b1;
    clear_next();
    req_mac_valid = 1'b1;
    req_mac_op = OP_WRITE;
    req_trie_valid = 2'b11;
    req_trie_write = 2'b11;
    @(negedge clk);
    cycle++;
    if (uncertain >= 0)
      $display("reset at cycle %0d left entry %0d unknown", cycle, uncertain);
  endtask

  // table contents: every entry and trie node written before any read
  task automatic fill_tables();
    logic [63:0] key;
    for (int i = 0; i < 1024; i++) begin
      key = make_key(random32() % 4 != 0, 1'b0);
      if (credits == 0)
        settle();
      write_entry(10'(i), key, make_data());
    end
    for (int i = 0; i < 256; i++) begin
      next_trie_valid = 2'b11;
      next_trie_write = 2'b11;
      next_trie_addr0 = 8'(i);
      next_trie_addr1 = 8'(255 - i);
      next_trie_wdata = random64();
      tick();
    end
    settle();
  endtask

  // A valid, non-static entry with a clear hit bit in each given index: a write
  // sets the bit and an age step clears it without an invalidate.
  task automatic prepare_ageable(input logic [9:0] indices [$]);
    foreach (indices[i]) begin
      if (credits == 0)
        settle();
      write_entry(indices[i], make_key(1'b1, 1'b0), make_data());
    end
    settle();
    foreach (indices[i]) begin
      if (credits == 0)
        settle();
      mac(OP_AGE, indices[i], random64(), 34'(random64()));
    end
    settle();
  endtask

  // reads of every entry in the model's buffer, oldest first
  task automatic read_buffered(input logic [2:0] op);
    logic [9:0] snapshot [$];
    snapshot = buffer_index;
    foreach (snapshot[i])
      read_entry(op, snapshot[i]);
  endtask

  // A planned sequence of MAC operations, one a cycle, run from one place so that
  // a long sequence adds little to the build.
  logic       plan_valid [$];
  logic [2:0] plan_op [$];
  logic [9:0] plan_index [$];

  function automatic void plan(input logic [2:0] op, input logic [9:0] index);
    plan_valid.push_back(1'b1);
    plan_op.push_back(op);
    plan_index.push_back(index);
  endfunction

  function automatic void plan_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      plan_valid.push_back(1'b0);
      plan_op.push_back(OP_NOP);
      plan_index.push_back('0);
    end
  endfunction

  // Reads take the entry's own key as read_entry does, writes a valid key and new
  // data, and every other field is random.
  task automatic run_plan();
    logic [2:0]  op;
    logic [9:0]  index;
    logic [63:0] key;
    logic [33:0] data;
    foreach (plan_valid[i]) begin
      op = plan_op[i];
      index = plan_index[i];
      key = random64();
      data = 34'(random64());
      if (plan_valid[i] && op_is_read(op) && op != OP_AGE) begin
        key = view_key[index];
        if (!view_known[index]) begin
          key = random64();
          if (op == OP_READ_SA)
            op = OP_READ_ENTRY;
        end
        key[63:60] = 4'(random32());
      end
      if (plan_valid[i] && op_is_write(op)) begin
        key = make_key(1'b1, 1'b0);
        if (op == OP_WRITE_RAW)
          data = secded_encode(make_data());
        else
          data = {7'(random32()), make_data()};
      end
      next_mac_valid = plan_valid[i];
      next_mac_op = op;
      next_mac_index = index;
      next_mac_key = key;
      next_mac_data = data;
      tick();
    end
    plan_valid.delete();
    plan_op.delete();
    plan_index.delete();
  endtask

  // Key and data at the responses of operations that read nothing. After a
  // reading response, WRITE, WRITE_RAW and NOP responses and cycles without a
  // response show that response's key and data, while the SRAM rows behind them
  // change: a write of the same entry with other contents drains into the row
  // that was read, a write of another row of the group drains next to it, a write
  // of another group's row follows a read of that group, a read takes its entry
  // from the write buffer, an age step reads, and the root clock gate closes.
  task automatic test_held_registers();
    logic [9:0] index;
    logic [9:0] other;
    logic [9:0] far;
    int         responses_before;
    int         idle_before;
    responses_before = held_responses;
    idle_before = held_idle;
    for (int round = 0; round < 8; round++) begin
      index = {2'(round), 8'(random32())};
      other = {2'(round), ~index[7:0]};
      far = {2'(round + 1), index[7:0]};
      settle();
      plan(OP_WRITE, index);
      plan(OP_WRITE, other);
      plan(OP_WRITE, far);
      plan_idle(LATENCY + 3);

      // the read is the last one of its group and of the bank
      plan(OP_READ_DA, other);
      plan(round % 2 == 0 ? OP_READ_DA : OP_READ_ENTRY, index);
      plan(OP_WRITE, index);
      plan(OP_WRITE_RAW, other);
      plan(OP_NOP, index);
      plan(3'd7, other);
      plan(OP_WRITE, far);
      plan_idle(LATENCY + 1);

      // the rows read before now hold other words, and the root clock gate closes
      plan_idle(16);
      plan(OP_WRITE, other);
      plan_idle(LATENCY + 1);

      // a read of another group, then writes to the group read before and to the same row
      plan(OP_READ_SA, far);
      plan(OP_WRITE, index);
      plan(OP_WRITE, far);
      plan(OP_NOP, far);
      plan_idle(LATENCY + 1);

      // a read served by the write buffer, then writes of the same entry and its group
      plan(OP_WRITE, index);
      plan(OP_READ_ENTRY, index);
      plan(OP_WRITE, index);
      plan(OP_WRITE_RAW, other);
      plan_idle(LATENCY + 3);

      // an age step reads, and the writes after it keep its key and data
      plan(OP_AGE, far);
      plan_idle(2);
      plan(OP_WRITE, far);
      plan(OP_NOP, far);
      plan_idle(LATENCY + 3);

      // the newest contents are read back
      plan(OP_READ_ENTRY, index);
      plan(OP_READ_ENTRY, other);
      plan(OP_READ_DA, far);
      plan_idle(LATENCY + 1);
      run_plan();
    end
    settle();
    if (held_responses == responses_before || held_idle == idle_before)
      fail("key and data were not checked at a non-reading response or without a response in this case");
  endtask

  // --------------------------------------------------------------------------
  // directed cases of the specification and the design review

  task automatic test_directed();
    logic [63:0] key;
    logic [26:0] data;
    logic [33:0] word;
    logic [9:0]  index;
    logic [9:0]  other;
    int          bit_a;
    int          bit_b;
    logic [2:0]  dr1_ops [3];

    // reference code check: data 1 sits at position 3, so c[0] = c[1] = 1 and the overall parity is 1
    if (secded_encode(27'd1) !== 34'h2_1800_0001)
      fail("SEC-DED reference encoder");

    // words written with the specification's check bits read back clean, and so do the bank's own
    for (int i = 0; i < 64; i++) begin
      index = 10'(16 * i + 5);
      key = make_key(1'b1, 1'b0);
      data = make_data();
      if (i % 2 == 0)
        mac(OP_WRITE_RAW, index, key, secded_encode(data));
      else
        write_entry(index, key, data);
      read_entry(OP_READ_ENTRY, index);
      if (credits < 2)
        settle();
    end
    settle();

    // DR-1: a buffered write, a read of its entry, and the drain one or two cycles after the read's SRAM edge
    dr1_ops[0] = OP_READ_DA;
    dr1_ops[1] = OP_READ_ENTRY;
    dr1_ops[2] = OP_READ_SA;
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < 3; k++) begin
        index = {2'(k + variant), 8'(17 + 40 * k + variant)};
        other = index ^ 10'h055;
        settle();
        key = make_key(1'b1, 1'b0);
        write_entry(index, key, make_data());
        read_entry(OP_READ_DA, other);
        mac(dr1_ops[k], index, key, '0);
        if (variant == 1)
          read_entry(OP_READ_DA, other);
        idle(2);
        read_entry(OP_READ_DA, index);
        idle(4);
      end
    end
    settle();

    // DR-4: a write sets the hit bit, so an age step right after keeps the entry
    index = 10'h2A5;
    other = 10'h0C3;
    write_entry(index, make_key(1'b1, 1'b0), make_data());
    mac(OP_AGE, index, '0, '0);
    write_entry(other, make_key(1'b1, 1'b0), make_data());
    idle(2);
    mac(OP_AGE, other, '0, '0);
    idle(4);
    read_entry(OP_READ_DA, index);
    read_entry(OP_READ_DA, other);
    mac(OP_AGE, index, '0, '0);
    idle(4);
    read_entry(OP_READ_DA, index);
    settle();
    if (view_key[index][KEY_VALID] !== 1'b0)
      fail("DR-4: the second age step did not invalidate the entry");

    // DR-2: SA reads of the entry while an age step runs keep it. Pattern 0 reads in
    // every cycle after the age step's issue up to its response, 1 to 3 in that cycle
    // only, 4 never, and 5 once in the cycle before the age step.
    for (int pattern = 0; pattern < 6; pattern++) begin
      index = 10'(300 + 7 * pattern);
      key = make_key(1'b1, 1'b0);
      write_entry(index, key, make_data());
      idle(3);
      mac(OP_AGE, index, '0, '0);
      idle(4);
      settle();
      if (pattern == 5)
        mac(OP_READ_SA, index, key, '0);
      mac(OP_AGE, index, '0, '0);
      for (int offset = 1; offset <= 3; offset++) begin
        if (pattern == 0 || pattern == offset)
          mac(OP_READ_SA, index, key, '0);
        else
          tick();
      end
      idle(4);
      read_entry(OP_READ_DA, index);
      settle();
      // an SA read three cycles after the age step, or none, does not protect the entry
      if (view_key[index][KEY_VALID] !== (pattern != 3 && pattern != 4))
        fail($sformatf("DR-2 pattern %0d: entry valid %b", pattern, view_key[index][KEY_VALID]));
    end

    // a write of the entry one cycle after an age step, or any write two cycles after, keeps the write
    for (int offset = 1; offset <= 2; offset++) begin
      index = 10'(400 + offset);
      other = 10'(410 + offset);
      write_entry(index, make_key(1'b1, 1'b0), make_data());
      idle(3);
      mac(OP_AGE, index, '0, '0);
      idle(4);
      settle();
      mac(OP_AGE, index, '0, '0);
      if (offset == 2)
        tick();
      write_entry(offset == 1 ? index : other, make_key(1'b1, 1'b0), make_data());
      idle(4);
      read_entry(OP_READ_DA, index);
      settle();
      if (view_key[index][KEY_VALID] !== 1'b1)
        fail($sformatf("write %0d cycles after an age step: entry lost", offset));
    end

    // Two entries of one index in the buffer: a write and a later age invalidate,
    // held by age steps and reads of the same group. The read must see the newer one.
    index = 10'h3A0;
    other = 10'h3A9;
    write_entry(index, make_key(1'b1, 1'b0), make_data());
    mac(OP_AGE, index, '0, '0);
    mac(OP_AGE, index, '0, '0);
    read_entry(OP_READ_DA, other);
    read_entry(OP_READ_DA, other);
    read_entry(OP_READ_DA, index);
    idle(4);
    settle();

    // The oldest entry drains in the cycle that a read takes its match on a newer
    // entry, and another invalidate enters behind it: the read keeps its own entry.
    index = 10'h0B1;
    other = 10'h2C4;
    for (int i = 0; i < 2; i++) begin
      write_entry(i == 0 ? index : other, make_key(1'b1, 1'b0), make_data());
      idle(3);
      mac(OP_AGE, i == 0 ? index : other, '0, '0);
      idle(4);
    end
    settle();
    mac(OP_AGE, index, '0, '0);
    write_entry(10'h2D7, make_key(1'b1, 1'b0), make_data());
    mac(OP_AGE, other, '0, '0);
    read_entry(OP_READ_DA, 10'h2E2);
    read_entry(OP_READ_ENTRY, index);
    idle(4);
    read_entry(OP_READ_DA, index);
    read_entry(OP_READ_DA, other);
    settle();

    // static entries are never aged
    index = 10'h3F0;
    write_entry(index, make_key(1'b1, 1'b1), make_data());
    for (int i = 0; i < 3; i++) begin
      idle(3);
      mac(OP_AGE, index, '0, '0);
    end
    idle(4);
    read_entry(OP_READ_DA, index);
    settle();

    // single-bit errors at every stored bit, then double-bit errors
    for (int position = 0; position < 34; position++) begin
      index = 10'(512 + position);
      key = make_key(1'b1, 1'b0);
      word = secded_encode(make_data()) ^ (34'd1 << position);
      mac(OP_WRITE_RAW, index, key, word);
      mac(OP_READ_DA, index, key, '0);
      idle(1);
      if (credits < 2)
        settle();
    end
    for (int pair = 0; pair < 40; pair++) begin
      bit_a = random_below(34);
      bit_b = (bit_a + 1 + random_below(33)) % 34;
      index = 10'(600 + pair);
      key = make_key(pair % 5 != 0, 1'b0);
      word = secded_encode(make_data()) ^ (34'd1 << bit_a) ^ (34'd1 << bit_b);
      mac(OP_WRITE_RAW, index, key, word);
      mac(OP_READ_ENTRY, index, key, '0);
      idle(1);
      if (credits < 2)
        settle();
    end
    settle();
    for (int position = 0; position < 34; position += 5)
      read_entry(OP_READ_SA, 10'(512 + position));
    settle();

    // trie: every node bit, reserved ones included, and a write seen by a read in the next cycle
    for (int i = 0; i < 16; i++) begin
      next_trie_valid = 2'b11;
      next_trie_write = 2'(i % 3);
      next_trie_addr0 = 8'(i * 5);
      next_trie_addr1 = 8'(i * 9);
      next_trie_wdata = (i % 4 == 0) ? ~64'd0 : random64();
      tick();
      next_trie_valid = 2'b11;
      next_trie_write = 2'b00;
      next_trie_addr0 = 8'(i * 5);
      next_trie_addr1 = 8'(i * 9);
      tick();
    end
    for (int i = 0; i < 256; i++) begin
      next_trie_valid = 2'b11;
      next_trie_write = 2'b00;
      next_trie_addr0 = 8'(i);
      next_trie_addr1 = 8'(i);
      tick();
    end
    settle();

    test_held_registers();

    // a bank left idle answers its next request at the same latency
    idle(16);
    read_entry(OP_READ_DA, 10'h155);
    idle(16);
    read_entry(OP_READ_SA, 10'h156);
    read_entry(OP_READ_SA, 10'h157);
    idle(8);

    if (ecc_corrected_seen == 0 || ecc_uncorrectable_seen == 0 || aged_seen == 0 || age_cancelled_seen == 0)
      fail("a response kind was never exercised");
  endtask

  // --------------------------------------------------------------------------
  // write buffer at its depth

  // Every credit spent on age steps of one SRAM group in consecutive cycles: each
  // step reads that group, so the oldest entry cannot drain and the buffer fills
  // to WB_DEPTH. Reads of the group then look up every buffered entry, and the
  // buffer drains one entry a cycle once the group is left alone.
  task automatic fill_by_ages(input logic [1:0] group);
    logic [9:0] indices [$];
    logic [7:0] row;
    row = 8'(random32());
    for (int i = 0; i < WB_DEPTH + 4; i++)
      indices.push_back({group, 8'(row + 8'(11 * i))});
    prepare_ageable(indices);

    for (int i = 0; i < WB_DEPTH; i++)
      mac(OP_AGE, indices[i], random64(), 34'(random64()));
    if (credits != 0)
      fail($sformatf("%0d credits left after %0d age steps", credits, WB_DEPTH));
    for (int i = 0; i < 3; i++)
      read_entry(OP_READ_DA, indices[WB_DEPTH + i]);
    if (buffer_index.size() != WB_DEPTH)
      fail($sformatf("model buffer holds %0d entries, expected %0d", buffer_index.size(), WB_DEPTH));
    read_buffered(OP_READ_ENTRY);
    read_buffered(OP_READ_DA);
    read_buffered(OP_READ_SA);

    // left alone: one drain a cycle, oldest first
    idle(WB_DEPTH + LATENCY + 2);
    for (int i = 0; i < WB_DEPTH; i++)
      read_entry(OP_READ_ENTRY, indices[i]);
    settle();
  endtask

  // Age steps, writes and reads of one group in a repeating pattern. A write takes
  // the oldest entry out in its own cycle, since it reads no group, and its age step
  // adds one, so the buffer grows by one entry each pattern with writes spread over
  // every other slot. Writes to another group drain as soon as they are oldest, so
  // there a run of age steps first fills the buffer part way. Some writes hit an
  // index that is already buffered, so the bypass must give the newest entry and the
  // drains must keep their order.
  task automatic fill_mixed(input logic [1:0] group, input logic [1:0] write_group, input int ages_first);
    logic [9:0] indices [$];
    logic [9:0] target;
    logic [7:0] row;
    int         next_age;
    row = 8'(random32());
    for (int i = 0; i < 2 * WB_DEPTH + 4; i++)
      indices.push_back({group, 8'(row + 8'(7 * i))});
    prepare_ageable(indices);

    next_age = 0;
    while (next_age < ages_first) begin
      mac(OP_AGE, indices[next_age], random64(), 34'(random64()));
      next_age++;
    end
    while (credits > 0 && next_age < indices.size() - 1) begin
      mac(OP_AGE, indices[next_age], random64(), 34'(random64()));
      next_age++;
      if (credits > 0) begin
        if (next_age % 3 == 0 && buffered_slot(indices[next_age - 3]) >= 0)
          target = indices[next_age - 3];
        else
          target = {write_group, 8'(random32())};
        write_entry(target, make_key(1'b1, random32() % 8 == 0), make_data());
      end
      read_entry(OP_READ_DA, indices[indices.size() - 1]);
    end
    for (int i = 0; i < 3; i++)
      read_entry(OP_READ_DA, indices[indices.size() - 1]);
    $display("mixed fill of group %0d with writes to group %0d: %0d buffered, %0d credits left",
             group, write_group, buffer_index.size(), credits);
    read_buffered(OP_READ_ENTRY);
    read_buffered(OP_READ_DA);
    idle(WB_DEPTH + LATENCY + 2);
    foreach (indices[i])
      read_entry(OP_READ_ENTRY, indices[i]);
    settle();
  endtask

  // Retire order across groups: the buffer holds entries of several groups, and
  // reads choose which group is busy in each cycle. Only the oldest entry may drain,
  // so an entry of an idle group waits behind an older one of a busy group.
  task automatic retire_order();
    logic [9:0] indices [$];
    logic [9:0] index;
    for (int i = 0; i < 12; i++)
      indices.push_back({2'd0, 8'(40 + 3 * i)});
    prepare_ageable(indices);
    index = {2'd2, 8'(random32())};
    for (int i = 0; i < 6; i++)
      mac(OP_AGE, indices[i], random64(), 34'(random64()));
    // writes to groups 1 to 3 queue behind the group 0 invalidates
    write_entry(index, make_key(1'b1, 1'b0), make_data());
    for (int i = 6; i < 12; i++)
      mac(OP_AGE, indices[i], random64(), 34'(random64()));
    write_entry({2'd1, 8'(random32())}, make_key(1'b1, 1'b0), make_data());
    write_entry(index, make_key(1'b1, 1'b0), make_data());
    for (int i = 0; i < 4; i++)
      read_entry(OP_READ_ENTRY, indices[i]);
    write_entry({2'd3, 8'(random32())}, make_key(1'b1, 1'b0), make_data());
    // reads of other groups in turn: the head drains only when its own group is idle
    for (int i = 0; i < 40; i++) begin
      if (buffer_index.size() > 0 && random32() % 3 == 0)
        read_entry(OP_READ_ENTRY, buffer_index[0]);
      else if (buffer_index.size() > 1)
        read_entry(OP_READ_ENTRY, buffer_index[1]);
      else
        read_entry(OP_READ_DA, {2'(random32()), 8'(random32())});
    end
    settle();
    read_entry(OP_READ_ENTRY, index);
    foreach (indices[i])
      read_entry(OP_READ_ENTRY, indices[i]);
    settle();
  endtask

  task automatic test_buffer();
    for (int group = 0; group < 4; group++)
      fill_by_ages(2'(group));
    for (int group = 0; group < 4; group++)
      fill_mixed(2'(group), 2'(group), 0);
    fill_mixed(2'd1, 2'd2, WB_DEPTH / 2);
    fill_mixed(2'd2, 2'd0, WB_DEPTH - 4);
    retire_order();
    if (buffer_peak != WB_DEPTH)
      fail($sformatf("buffer peak %0d, expected %0d", buffer_peak, WB_DEPTH));
  endtask

  // --------------------------------------------------------------------------
  // random traffic on a few hot entries, with bursts of age steps on one group

  task automatic random_traffic(input int cycles, input int age_percent, input logic [9:0] hot [8]);
    logic [9:0]  index;
    logic [63:0] key;
    logic [33:0] word;
    int          choice;
    for (int i = 0; i < cycles; i++) begin
      choice = random_below(100);
      index = (random32() % 2 == 1) ? hot[random_below(8)] : 10'(random32());
      if (choice < age_percent && credits > 0 && !view_known[index]) begin
        write_entry(index, make_key(1'b1, 1'b0), make_data());
      end else if (choice < age_percent && credits > 0) begin
        mac(OP_AGE, index, random64(), 34'(random64()));
      end else if (choice < age_percent + 55) begin
        read_entry(3'(1 + random_below(3)), index);
        // a key that is not the entry's: a miss, or a hit on a chance match
        if (random32() % 4 == 0)
          mac(view_known[index] ? 3'(1 + random_below(3)) : OP_READ_ENTRY, index, make_key(1'b1, 1'b0), 34'(random64()));
      end else if (choice < age_percent + 75 && credits > 0) begin
        key = make_key(random32() % 8 != 0, random32() % 16 == 0);
        if (random32() % 4 == 0) begin
          word = secded_encode(make_data());
          choice = random_below(8);
          if (choice == 0)
            word = word ^ (34'd1 << random_below(34));
          else if (choice == 1)
            word = word ^ (34'd3 << random_below(33));
          mac(OP_WRITE_RAW, index, key, word);
        end else begin
          write_entry(index, key, make_data());
        end
      end else if (choice < age_percent + 80) begin
        mac(random32() % 2 == 1 ? 3'd7 : 3'd0, index, random64(), 34'(random64()));
      end else begin
        next_trie_valid = 2'(random32());
        next_trie_write = 2'(random32());
        next_trie_wdata = random64();
        tick();
      end
    end
  endtask

  task automatic test_random();
    logic [9:0] hot [8];
    logic [9:0] indices [$];
    for (int i = 0; i < 8; i++) begin
      hot[i] = 10'(random32());
      if (i >= 4)
        hot[i][9:8] = hot[0][9:8];
    end
    random_traffic(3000, 10, hot);
    settle();
    for (int burst = 0; burst < 6; burst++) begin
      indices.delete();
      for (int i = 0; i < 8; i++) begin
        hot[i] = {hot[0][9:8], 8'(random32())};
        indices.push_back(hot[i]);
      end
      prepare_ageable(indices);
      random_traffic(300, 45, hot);
      settle();
    end
    // the table as left by the random runs, read back from the SRAMs
    for (int i = 0; i < 1024; i += 3)
      read_entry(OP_READ_ENTRY, 10'(i));
    settle();
  endtask

  // --------------------------------------------------------------------------
  // resets in mid-traffic, at every phase of an access, then an access in the
  // first cycle accepted

  task automatic test_reset();
    logic [9:0] hot [8];
    logic [9:0] indices [$];
    logic [9:0] index;
    for (int phase = 0; phase < 8; phase++) begin
      // SA reads of entries whose hit bit is set, so a response with the bit is in flight at the reset
      indices.delete();
      for (int i = 0; i < 8; i++) begin
        hot[i] = {2'(phase), 8'(random32())};
        indices.push_back(hot[i]);
      end
      for (int i = 0; i < 8; i++)
        write_entry(hot[i], make_key(1'b1, 1'b0), make_data());
      idle(4);
      for (int i = 0; i < 8 + phase; i++)
        read_entry(OP_READ_SA, hot[i % 8]);
      reset_bank(RESET_CYCLES);
      read_entry(OP_READ_SA, hot[0]);
      read_entry(OP_READ_SA, hot[0]);
      settle();

      // buffered writes and invalidates at the reset: all but the oldest are discarded
      prepare_ageable(indices);
      for (int i = 0; i < 6; i++)
        mac(OP_AGE, indices[i], random64(), 34'(random64()));
      for (int i = 0; i < phase; i++)
        read_entry(OP_READ_DA, indices[7]);
      index = {2'(phase + 1), 8'(random32())};
      write_entry(index, make_key(1'b1, 1'b0), make_data());
      reset_bank(RESET_CYCLES + phase);
      read_entry(OP_READ_ENTRY, indices[7]);
      foreach (indices[i])
        read_entry(OP_READ_ENTRY, indices[i]);
      read_entry(OP_READ_ENTRY, index);
      settle();

      // random traffic cut by the reset
      random_traffic(60 + 7 * phase, 15, hot);
      reset_bank(RESET_CYCLES);
      for (int i = 0; i < 1024; i += 41)
        read_entry(OP_READ_ENTRY, 10'(i));
      settle();

      // Reads of two entries in the two cycles before the reset, so that one is at
      // the compare stage and one at the SRAM edge when it takes effect, then
      // requests that read nothing before the first read. Key and data are left
      // undefined until that read's response, and hold its key and data after it.
      plan(OP_READ_DA, hot[phase]);
      plan(OP_READ_ENTRY, hot[(phase + 1) % 8]);
      run_plan();
      reset_bank(RESET_CYCLES);
      plan(OP_WRITE, hot[(phase + 2) % 8]);
      plan(OP_NOP, hot[phase]);
      plan_idle(phase);
      plan(OP_READ_ENTRY, hot[(phase + 3) % 8]);
      plan(OP_WRITE, hot[(phase + 3) % 8]);
      plan(OP_NOP, hot[phase]);
      plan_idle(LATENCY + 1);
      run_plan();
      settle();
    end
  endtask

  // --------------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    req_mac_valid = 1'b0;
    req_mac_op = OP_NOP;
    req_mac_index = '0;
    req_mac_key = '0;
    req_mac_data = '0;
    req_trie_valid = 2'b00;
    req_trie_write = 2'b00;
    req_trie_addr0 = '0;
    req_trie_addr1 = '0;
    req_trie_wdata = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 64'(test_name[i])) * 64'd1099511628211 + 64'd7;
    if (random_state == 0)
      random_state = 1;
    void'(random64());
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0 + 0.5) - clk_high_ps;
    $display("run %s seed %0d period %0.4f ns, WB_DEPTH %0d", test_name, seed, period_ns, WB_DEPTH);

    clear_next();
    for (int i = 0; i < 8; i++) begin
      exp_valid[i] = 1'b0;
      exp_trie_valid[i] = 2'b00;
    end
    for (int i = 0; i < 1024; i++) begin
      model_hit[i] = 1'b0;
      stored_key[i] = '0;
      stored_word[i] = '0;
      stored_known[i] = 1'b0;
      view_known[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      model_node0[i] = '0;
      model_node1[i] = '0;
    end

    // reset from power-up, with requests ignored while it is held
    @(negedge clk);
    reset_bank(RESET_CYCLES);
    fill_tables();

    case (test_name)
      "directed": test_directed();
      "buffer": test_buffer();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    idle(8);

    // every write and every invalidate that entered the buffer retired exactly once, reset discards aside
    if (credits != WB_DEPTH)
      fail($sformatf("%0d credits at the end, expected %0d", credits, WB_DEPTH));
    if (test_name != "reset" && retired != writes_entered + ages_invalidated)
      fail($sformatf("%0d retired, %0d writes and %0d invalidates entered", retired, writes_entered, ages_invalidated));
    $display("FIGURE wb_peak %0d", buffer_peak);
    $display("run %s: responses %0d (%0d from the buffer), trie responses %0d, writes %0d, invalidates %0d, retired %0d, age steps cancelled %0d, corrected %0d, uncorrectable %0d, %0d cycles",
             test_name, responses_checked, bypass_reads, trie_checked, writes_entered, ages_invalidated, retired,
             age_cancelled_seen, ecc_corrected_seen, ecc_uncorrectable_seen, cycle);
    $display("run %s: key and data held at %0d non-reading responses and %0d cycles without a response",
             test_name, held_responses, held_idle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
