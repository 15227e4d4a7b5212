// Self-checking testbench of the bank partition against a reference model
module fib_bank_tb;

  import fib_pkg::*;

  localparam int LATENCY = 3;
  localparam int RANDOM_CYCLES = 6000;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        req_mac_valid = 1'b0;
  logic [2:0]  req_mac_op = 3'd0;
  logic [9:0]  req_mac_index = 10'd0;
  logic [63:0] req_mac_key = 64'd0;
  logic [33:0] req_mac_data = 34'd0;
  logic [1:0]  req_trie_valid = 2'b00;
  logic [1:0]  req_trie_write = 2'b00;
  logic [7:0]  req_trie_addr0 = 8'd0;
  logic [7:0]  req_trie_addr1 = 8'd0;
  logic [63:0] req_trie_wdata = 64'd0;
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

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

  // SEC-DED reference, written from the code definition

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
        if (((position >> i) & 1) == 1) begin
          check[i] ^= code[position];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [33:0] secded_encode(input logic [26:0] data);
    logic [5:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // returns {uncorrectable, corrected, data}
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
          if (syndrome == 6'(position)) begin
            data[data_bit] = ~data[data_bit];
          end
          data_bit++;
        end
      end
    end
    if (!parity_error && syndrome == 0) begin
      return {2'b00, data};
    end
    if (parity_error && syndrome <= 33) begin
      return {2'b01, data};
    end
    return {2'b10, data};
  endfunction

  // reference model

  logic [63:0] model_key [1024];
  logic [33:0] model_word [1024];
  logic        model_hit [1024];
  logic [63:0] model_node0 [256];
  logic [63:0] model_node1 [256];

  // expected response and issued operation by cycle, modulo 8
  logic        exp_valid [8];
  logic [2:0]  exp_op [8];
  logic [9:0]  exp_index [8];
  logic        exp_hit [8];
  logic [1:0]  exp_ecc [8];
  logic [26:0] exp_data [8];
  logic        exp_check_data [8];
  logic [63:0] exp_key [8];
  logic        exp_hitbit [8];
  logic        exp_aged [8];
  logic        exp_age_candidate [8];
  logic [1:0]  exp_trie_valid [8];
  logic [63:0] exp_node0 [8];
  logic [63:0] exp_node1 [8];

  int cycle = 0;
  int errors = 0;
  int credits = WB_DEPTH;
  int writes_issued = 0;
  int ages_invalidated = 0;
  int retired = 0;
  int responses_checked = 0;
  int trie_checked = 0;
  int ecc_corrected_seen = 0;
  int ecc_uncorrectable_seen = 0;
  int aged_seen = 0;
  int age_cancelled_seen = 0;
  int expect_retired_at = -1;
  int expect_quiet_at = -1;
  // $random updates the seed through its argument, which lint does not count as a use
  /* verilator lint_off UNUSEDSIGNAL */
  int seed = 32'h0B4_1E5;
  /* verilator lint_on UNUSEDSIGNAL */

  // request for the coming cycle, set before each call of tick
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic op_is_write(input logic [2:0] op);
    return op == OP_WRITE || op == OP_WRITE_RAW;
  endfunction

  function automatic logic op_is_read(input logic [2:0] op);
    return op == OP_READ_DA || op == OP_READ_SA || op == OP_READ_ENTRY || op == OP_AGE;
  endfunction

  // age step decided at the bank's compare stage, three cycles after issue
  task automatic resolve_age(input int issue_cycle);
    logic [2:0] slot;
    logic [2:0] slot1;
    logic [2:0] slot2;
    logic   cancel;
    logic [9:0] index;
    slot = 3'(issue_cycle);
    slot1 = 3'(issue_cycle + 1);
    slot2 = 3'(issue_cycle + 2);
    if (issue_cycle < 0 || !exp_valid[slot] || exp_op[slot] != OP_AGE) begin
      return;
    end
    index = exp_index[slot];
    cancel = (exp_valid[slot1] && exp_op[slot1] == OP_READ_SA && exp_index[slot1] == index)
          || (exp_valid[slot2] && exp_op[slot2] == OP_READ_SA && exp_index[slot2] == index)
          || (exp_valid[slot1] && op_is_write(exp_op[slot1]) && exp_index[slot1] == index)
          || (exp_valid[slot2] && op_is_write(exp_op[slot2]));
    exp_aged[slot] = exp_age_candidate[slot] && !cancel;
    if (exp_age_candidate[slot] && cancel) begin
      age_cancelled_seen++;
    end
    if (exp_aged[slot]) begin
      model_key[index] = exp_key[slot] & ~(64'd1 << KEY_VALID);
      ages_invalidated++;
    end
  endtask

  task automatic check_response(input int issue_cycle);
    logic [2:0] slot;
    slot = 3'(issue_cycle);
    if (issue_cycle < 0 || !exp_valid[slot]) begin
      if (rsp_mac_valid !== 1'b0) begin
        fail($sformatf("rsp_mac_valid %b with no request three cycles before", rsp_mac_valid));
      end
    end else begin
      responses_checked++;
      if (rsp_mac_valid !== 1'b1) begin
        fail($sformatf("no response for op %0d index %0d issued at %0d", exp_op[slot], exp_index[slot], issue_cycle));
      end else begin
        if (rsp_mac_hit !== exp_hit[slot]) begin
          fail($sformatf("op %0d index %0d: hit %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_hit, exp_hit[slot]));
        end
        if (rsp_mac_ecc !== exp_ecc[slot]) begin
          fail($sformatf("op %0d index %0d: ecc %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_ecc, exp_ecc[slot]));
        end
        if (rsp_mac_hitbit !== exp_hitbit[slot]) begin
          fail($sformatf("op %0d index %0d: hit bit %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_hitbit, exp_hitbit[slot]));
        end
        if (rsp_mac_aged !== exp_aged[slot]) begin
          fail($sformatf("op %0d index %0d: aged %b, expected %b", exp_op[slot], exp_index[slot], rsp_mac_aged, exp_aged[slot]));
        end
        if (op_is_read(exp_op[slot]) && rsp_mac_key !== exp_key[slot]) begin
          fail($sformatf("op %0d index %0d: key %h, expected %h", exp_op[slot], exp_index[slot], rsp_mac_key, exp_key[slot]));
        end
        if (exp_check_data[slot] && rsp_mac_data !== exp_data[slot]) begin
          fail($sformatf("op %0d index %0d: data %h, expected %h", exp_op[slot], exp_index[slot], rsp_mac_data, exp_data[slot]));
        end
        if (rsp_mac_ecc[0] === 1'b1) begin
          ecc_corrected_seen++;
        end
        if (rsp_mac_ecc[1] === 1'b1) begin
          ecc_uncorrectable_seen++;
        end
        if (rsp_mac_aged === 1'b1) begin
          aged_seen++;
        end
        if (exp_op[slot] == OP_AGE && rsp_mac_aged === 1'b0) begin
          credits++;
        end
      end
    end

    if (issue_cycle < 0) begin
      if (rsp_trie_valid !== 2'b00) begin
        fail("trie response with no request");
      end
    end else begin
      if (rsp_trie_valid !== exp_trie_valid[slot]) begin
        fail($sformatf("trie valid %b, expected %b", rsp_trie_valid, exp_trie_valid[slot]));
      end
      if (exp_trie_valid[slot][0] && rsp_trie_node0 !== exp_node0[slot]) begin
        fail($sformatf("trie node0 %h, expected %h", rsp_trie_node0, exp_node0[slot]));
      end
      if (exp_trie_valid[slot][1] && rsp_trie_node1 !== exp_node1[slot]) begin
        fail($sformatf("trie node1 %h, expected %h", rsp_trie_node1, exp_node1[slot]));
      end
      if (exp_trie_valid[slot] != 2'b00) begin
        trie_checked++;
      end
    end
  endtask

  // model the request of this cycle and drive it
  task automatic issue();
    logic [2:0]  slot;
    logic [9:0]  index;
    logic [63:0] stored_key;
    logic [28:0] decoded;
    slot = 3'(cycle);
    index = next_mac_index;
    exp_valid[slot] = next_mac_valid;
    exp_op[slot] = next_mac_op;
    exp_index[slot] = index;
    exp_hit[slot] = 1'b0;
    exp_ecc[slot] = 2'b00;
    exp_check_data[slot] = 1'b0;
    exp_aged[slot] = 1'b0;
    exp_age_candidate[slot] = 1'b0;
    exp_hitbit[slot] = model_hit[index];
    exp_key[slot] = model_key[index];
    exp_data[slot] = '0;

    if (next_mac_valid) begin
      if (op_is_read(next_mac_op)) begin
        stored_key = model_key[index];
        decoded = secded_decode(model_word[index]);
        exp_data[slot] = decoded[26:0];
        exp_check_data[slot] = !decoded[28];
        if (stored_key[KEY_VALID]) begin
          exp_ecc[slot] = decoded[28:27];
        end
        if (next_mac_op != OP_AGE) begin
          exp_hit[slot] = stored_key[KEY_VALID] && stored_key[59:0] == next_mac_key[59:0];
        end
        if (next_mac_op == OP_READ_SA && exp_hit[slot]) begin
          model_hit[index] = 1'b1;
        end
        if (next_mac_op == OP_AGE) begin
          if (credits == 0) begin
            fail("bench issued an age step without a credit");
          end
          credits--;
          exp_age_candidate[slot] = !model_hit[index] && stored_key[KEY_VALID] && !stored_key[KEY_STATIC];
          model_hit[index] = 1'b0;
        end
      end
      if (op_is_write(next_mac_op)) begin
        if (credits == 0) begin
          fail("bench issued a write without a credit");
        end
        credits--;
        writes_issued++;
        model_key[index] = next_mac_key;
        model_word[index] = (next_mac_op == OP_WRITE) ? secded_encode(next_mac_data[26:0]) : next_mac_data;
        model_hit[index] = 1'b1;
      end
    end

    exp_trie_valid[slot] = next_trie_valid & ~next_trie_write;
    exp_node0[slot] = model_node0[next_trie_addr0];
    exp_node1[slot] = model_node1[next_trie_addr1];
    if (next_trie_valid[0] && next_trie_write[0]) begin
      model_node0[next_trie_addr0] = next_trie_wdata;
    end
    if (next_trie_valid[1] && next_trie_write[1]) begin
      model_node1[next_trie_addr1] = next_trie_wdata;
    end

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

  task automatic clear_next();
    next_mac_valid = 1'b0;
    next_mac_op = OP_NOP;
    next_mac_index = '0;
    next_mac_key = '0;
    next_mac_data = '0;
    next_trie_valid = 2'b00;
    next_trie_write = 2'b00;
    next_trie_addr0 = '0;
    next_trie_addr1 = '0;
    next_trie_wdata = '0;
  endtask

  // One cycle. A request driven at a falling edge is sampled at the next rising
  // edge, and its response, registered three rising edges later, is checked at the
  // falling edge after that. An age step's invalidate is seen by requests sampled
  // from its response edge on, so the model applies it one cycle before the check.
  task automatic tick();
    if (rsp_write_retired === 1'b1) begin
      retired++;
      credits++;
      if (credits > WB_DEPTH) begin
        fail("more writes retired than issued");
      end
    end else if (rsp_write_retired !== 1'b0) begin
      fail("rsp_write_retired unknown");
    end
    if (expect_retired_at == cycle && rsp_write_retired !== 1'b1) begin
      fail("directed drain did not happen in the intended cycle");
    end
    if (expect_quiet_at == cycle && rsp_write_retired !== 1'b0) begin
      fail("directed drain happened while its group was read");
    end
    if (scan_out !== 8'h00) begin
      fail("scan_out is not 0");
    end
    resolve_age(cycle - LATENCY);
    check_response(cycle - LATENCY - 1);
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
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  // wait until every write has drained and every credit is back
  task automatic settle();
    int waited;
    waited = 0;
    idle(LATENCY + 2);
    while (credits != WB_DEPTH && waited < 200) begin
      tick();
      waited++;
    end
    if (credits != WB_DEPTH) begin
      fail($sformatf("credits %0d after settling, expected %0d", credits, WB_DEPTH));
    end
  endtask

  function automatic logic [63:0] make_key(input logic valid, input logic is_static);
    logic [63:0] key;
    key = {$random(seed), $random(seed)};
    key[63:62] = 2'b00;
    key[KEY_VALID] = valid;
    key[KEY_STATIC] = is_static;
    return key;
  endfunction

  function automatic logic [26:0] make_data();
    return 27'($random(seed));
  endfunction

  // issue a read and compare explicitly, beside the model
  task automatic expect_entry(input logic [9:0] index, input logic present);
    logic [63:0] key;
    key = model_key[index];
    mac(OP_READ_DA, index, key, '0);
    if ((model_key[index][KEY_VALID] === 1'b1) !== present) begin
      fail($sformatf("entry %0d is %0s, expected %0s", index, present ? "absent" : "present", present ? "present" : "absent"));
    end
  endtask

  // stored data word in the data SRAM of the entry's group
  function automatic logic [33:0] sram_word(input logic [9:0] index);
    case (index[9:8])
      2'd0: return dut.u_data0.u_macro.mem[index[7:0]];
      2'd1: return dut.u_data1.u_macro.mem[index[7:0]];
      2'd2: return dut.u_data2.u_macro.mem[index[7:0]];
      default: return dut.u_data3.u_macro.mem[index[7:0]];
    endcase
  endfunction

  // Requests driven while the reset is held must be ignored. The bank registers
  // rst_n once, so it accepts requests from the second rising edge with rst_n high.
  task automatic reset_bank(input int cycles, input logic with_requests);
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (i > 3 && (rsp_mac_valid !== 1'b0 || rsp_trie_valid !== 2'b00 || rsp_write_retired !== 1'b0)) begin
        fail("response while the bank is in reset");
      end
      req_mac_valid = with_requests && i < cycles - 1;
      req_mac_op = OP_READ_DA;
      req_mac_index = 10'(i);
      req_trie_valid = (with_requests && i < cycles - 1) ? 2'b11 : 2'b00;
      req_trie_write = 2'b00;
      @(negedge clk);
      cycle++;
    end
    for (int i = 0; i < 1024; i++) begin
      model_hit[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      exp_valid[i] = 1'b0;
      exp_trie_valid[i] = 2'b00;
    end
    credits = WB_DEPTH;
    rst_n = 1'b1;
    @(negedge clk);
    cycle++;
  endtask

  // watchdog
  initial begin
    #3000000;
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [63:0] key;
    logic [26:0] data;
    logic [33:0] word;
    logic [9:0]  index;
    logic [9:0]  other;
    logic [2:0]  op;
    int          choice;
    int          bit_a;
    int          bit_b;
    logic [9:0]  hot [8];
    logic [2:0]  dr1_ops [3];

    clear_next();
    for (int i = 0; i < 8; i++) begin
      exp_valid[i] = 1'b0;
      exp_trie_valid[i] = 2'b00;
    end
    for (int i = 0; i < 1024; i++) begin
      model_hit[i] = 1'b0;
      model_key[i] = 'x;
      model_word[i] = 'x;
    end

    // reset from power-up
    @(negedge clk);
    reset_bank(32, 1'b0);
    if (rsp_mac_valid !== 1'b0 || rsp_mac_hit !== 1'b0 || rsp_mac_ecc !== 2'b00 || rsp_mac_aged !== 1'b0
        || rsp_mac_hitbit !== 1'b0 || rsp_write_retired !== 1'b0 || rsp_trie_valid !== 2'b00) begin
      fail("a control output is unknown or set after reset");
    end

    // reference code check: data 1 sits at position 3, so c[0] = c[1] = 1 and the overall parity is 1
    if (secded_encode(27'd1) !== 34'h2_1800_0001) begin
      fail("SEC-DED reference encoder");
    end

    // every entry and trie node written before any read
    for (int i = 0; i < 1024; i++) begin
      if (credits == 0) begin
        settle();
      end
      key = make_key(($random(seed) & 3) != 0, 1'b0);
      mac(OP_WRITE, 10'(i), key, {7'd0, make_data()});
    end
    for (int i = 0; i < 256; i++) begin
      next_trie_valid = 2'b11;
      next_trie_write = 2'b11;
      next_trie_addr0 = 8'(i);
      next_trie_addr1 = 8'(i);
      next_trie_wdata = {$random(seed), $random(seed)};
      tick();
    end
    settle();

    // stored words carry the check bits of the specification
    for (int i = 0; i < 1024; i += 37) begin
      if (sram_word(10'(i)) !== model_word[i]) begin
        fail($sformatf("entry %0d stored word %h, expected %h", i, sram_word(10'(i)), model_word[i]));
      end
    end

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
        data = make_data();
        mac(OP_WRITE, index, key, {7'd0, data});
        mac(OP_READ_DA, other, model_key[other], '0);
        if (variant == 0) begin
          expect_retired_at = cycle + 3;
        end else begin
          expect_quiet_at = cycle + 3;
          expect_retired_at = cycle + 4;
        end
        mac(dr1_ops[k], index, key, '0);
        if (variant == 1) begin
          mac(OP_READ_DA, other, model_key[other], '0);
        end
        idle(2);
        expect_entry(index, 1'b1);
        idle(4);
        expect_retired_at = -1;
        expect_quiet_at = -1;
      end
    end
    settle();

    // DR-4: a write sets the hit bit, so an age step right after keeps the entry
    index = 10'h2A5;
    other = 10'h0C3;
    mac(OP_WRITE, index, make_key(1'b1, 1'b0), {7'd0, make_data()});
    mac(OP_AGE, index, '0, '0);
    mac(OP_WRITE, other, make_key(1'b1, 1'b0), {7'd0, make_data()});
    idle(2);
    mac(OP_AGE, other, '0, '0);
    idle(4);
    expect_entry(index, 1'b1);
    expect_entry(other, 1'b1);
    mac(OP_AGE, index, '0, '0);
    idle(4);
    expect_entry(index, 1'b0);
    settle();

    // DR-2: SA reads of the entry while an age step runs keep it. Pattern 0 reads in
    // every cycle after the age step's issue up to its response, 1 to 3 in that cycle
    // only, 4 never, and 5 once in the cycle before the age step.
    for (int pattern = 0; pattern < 6; pattern++) begin
      index = 10'(300 + 7 * pattern);
      key = make_key(1'b1, 1'b0);
      mac(OP_WRITE, index, key, {7'd0, make_data()});
      idle(3);
      mac(OP_AGE, index, '0, '0);
      idle(4);
      settle();
      if (pattern == 5) begin
        mac(OP_READ_SA, index, key, '0);
      end
      mac(OP_AGE, index, '0, '0);
      for (int offset = 1; offset <= 3; offset++) begin
        if (pattern == 0 || pattern == offset) begin
          mac(OP_READ_SA, index, key, '0);
        end else begin
          tick();
        end
      end
      idle(4);
      // pattern 3 (SA read only three cycles after) and 4 (none) do not protect the entry
      expect_entry(index, pattern != 3 && pattern != 4);
      settle();
    end

    // a write of the entry in the two cycles after an age step, or any write two cycles after, keeps the write
    for (int offset = 1; offset <= 2; offset++) begin
      index = 10'(400 + offset);
      other = 10'(410 + offset);
      mac(OP_WRITE, index, make_key(1'b1, 1'b0), {7'd0, make_data()});
      idle(3);
      mac(OP_AGE, index, '0, '0);
      idle(4);
      settle();
      mac(OP_AGE, index, '0, '0);
      if (offset == 2) begin
        tick();
      end
      mac(OP_WRITE, offset == 1 ? index : other, make_key(1'b1, 1'b0), {7'd0, make_data()});
      idle(4);
      expect_entry(index, 1'b1);
      settle();
    end

    // Two entries of one index in the buffer: a write and a later age invalidate,
    // held by age steps and reads of the same group. The read must see the newer one.
    index = 10'h3A0;
    other = 10'h3A9;
    mac(OP_WRITE, index, make_key(1'b1, 1'b0), {7'd0, make_data()});
    mac(OP_AGE, index, '0, '0);
    mac(OP_AGE, index, '0, '0);
    mac(OP_READ_DA, other, model_key[other], '0);
    mac(OP_READ_DA, other, model_key[other], '0);
    expect_entry(index, 1'b0);
    idle(4);
    settle();

    // The oldest entry drains in the cycle that a read takes its match on a newer
    // entry, and another invalidate enters behind it: the read keeps its own entry.
    index = 10'h0B1;
    other = 10'h2C4;
    for (int i = 0; i < 2; i++) begin
      mac(OP_WRITE, i == 0 ? index : other, make_key(1'b1, 1'b0), {7'd0, make_data()});
      idle(3);
      mac(OP_AGE, i == 0 ? index : other, '0, '0);
      idle(4);
    end
    settle();
    mac(OP_AGE, index, '0, '0);
    mac(OP_WRITE, 10'h2D7, make_key(1'b1, 1'b0), {7'd0, make_data()});
    mac(OP_AGE, other, '0, '0);
    mac(OP_READ_DA, 10'h2E2, model_key[10'h2E2], '0);
    mac(OP_READ_ENTRY, index, model_key[index], '0);
    idle(4);
    expect_entry(index, 1'b0);
    expect_entry(other, 1'b0);
    settle();

    // static entries are never aged
    index = 10'h3F0;
    mac(OP_WRITE, index, make_key(1'b1, 1'b1), {7'd0, make_data()});
    for (int i = 0; i < 3; i++) begin
      idle(3);
      mac(OP_AGE, index, '0, '0);
    end
    idle(4);
    expect_entry(index, 1'b1);
    settle();

    // single-bit errors at every stored bit, then double-bit errors
    for (int position = 0; position < 34; position++) begin
      index = 10'(512 + position);
      key = make_key(1'b1, 1'b0);
      word = secded_encode(make_data()) ^ (34'd1 << position);
      mac(OP_WRITE_RAW, index, key, word);
      mac(OP_READ_DA, index, key, '0);
      idle(1);
      if (credits == 0) begin
        settle();
      end
    end
    for (int pair = 0; pair < 40; pair++) begin
      bit_a = $unsigned($random(seed)) % 34;
      bit_b = (bit_a + 1 + $unsigned($random(seed)) % 33) % 34;
      index = 10'(600 + pair);
      key = make_key(pair % 5 != 0, 1'b0);
      word = secded_encode(make_data()) ^ (34'd1 << bit_a) ^ (34'd1 << bit_b);
      mac(OP_WRITE_RAW, index, key, word);
      mac(OP_READ_ENTRY, index, key, '0);
      idle(1);
      if (credits == 0) begin
        settle();
      end
    end
    settle();
    for (int position = 0; position < 34; position += 5) begin
      mac(OP_READ_SA, 10'(512 + position), model_key[512 + position], '0);
    end
    settle();

    // trie: a write is seen by a read in the next cycle, on either memory
    for (int i = 0; i < 16; i++) begin
      next_trie_valid = 2'b11;
      next_trie_write = 2'(i % 3);
      next_trie_addr0 = 8'(i * 5);
      next_trie_addr1 = 8'(i * 9);
      next_trie_wdata = {$random(seed), $random(seed)};
      tick();
      next_trie_valid = 2'b11;
      next_trie_write = 2'b00;
      next_trie_addr0 = 8'(i * 5);
      next_trie_addr1 = 8'(i * 9);
      tick();
    end
    settle();

    // idle: the root clock gate closes, and a request wakes the bank
    idle(8);
    if (dut.bank_active !== 1'b0) begin
      fail("root clock gate still enabled while the bank is idle");
    end
    expect_entry(10'h155, model_key[10'h155][KEY_VALID]);
    idle(4);

    // random traffic on a few hot entries and the whole table
    for (int i = 0; i < 8; i++) begin
      hot[i] = 10'($random(seed));
      if (i >= 4) begin
        hot[i][9:8] = hot[0][9:8];
      end
    end
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      choice = $unsigned($random(seed)) % 100;
      index = (($random(seed) & 1) == 1) ? hot[$unsigned($random(seed)) % 8] : 10'($random(seed));
      if (choice < 70) begin
        op = 3'(1 + $unsigned($random(seed)) % 3);
        key = (($random(seed) & 3) != 0) ? model_key[index] : make_key(1'b1, 1'b0);
        mac(op, index, key, '0);
      end else if (choice < 85 && credits > 0) begin
        key = make_key(($random(seed) & 7) != 0, ($random(seed) & 15) == 0);
        if (($random(seed) & 3) == 0) begin
          word = secded_encode(make_data());
          choice = $unsigned($random(seed)) % 8;
          if (choice == 0) begin
            word = word ^ (34'd1 << ($unsigned($random(seed)) % 34));
          end else if (choice == 1) begin
            word = word ^ (34'd3 << ($unsigned($random(seed)) % 33));
          end
          mac(OP_WRITE_RAW, index, key, word);
        end else begin
          mac(OP_WRITE, index, key, {7'd0, make_data()});
        end
      end else if (choice < 93 && credits > 0) begin
        mac(OP_AGE, index, '0, '0);
      end else if (choice < 95) begin
        mac(3'(($random(seed) & 1) == 1 ? 7 : 0), index, '0, '0);
      end else begin
        next_trie_valid = 2'($random(seed));
        next_trie_write = 2'($random(seed));
        next_trie_addr0 = 8'($random(seed));
        next_trie_addr1 = 8'($random(seed));
        next_trie_wdata = {$random(seed), $random(seed)};
        tick();
      end
      if ((i % 7) == 3) begin
        next_trie_valid = 2'b01 << ($unsigned($random(seed)) % 2);
        next_trie_write = 2'($random(seed));
        next_trie_addr0 = 8'($random(seed));
        next_trie_addr1 = 8'($random(seed));
        next_trie_wdata = {$random(seed), $random(seed)};
        tick();
      end
    end
    settle();

    // the table as left by the random run, read back from the SRAMs
    for (int i = 0; i < 1024; i += 3) begin
      mac(OP_READ_ENTRY, 10'(i), model_key[i], '0);
    end
    settle();

    // every write and every age invalidate retired exactly once
    if (retired != writes_issued + ages_invalidated) begin
      fail($sformatf("%0d writes retired, %0d writes and %0d invalidates entered", retired, writes_issued, ages_invalidated));
    end
    $display("before the reset: writes %0d, invalidates %0d, retired %0d", writes_issued, ages_invalidated, retired);

    // reset in mid-traffic, with a write waiting in the buffer, then an access in the first cycle accepted
    index = 10'h101;
    mac(OP_WRITE, index, make_key(1'b1, 1'b0), {7'd0, make_data()});
    mac(OP_READ_DA, 10'h1F0, model_key[10'h1F0], '0);
    mac(OP_READ_DA, 10'h1F1, model_key[10'h1F1], '0);
    reset_bank(32, 1'b1);
    retired = 0;
    writes_issued = 0;
    ages_invalidated = 0;
    // the buffered write may or may not have drained, so it is written again
    mac(OP_WRITE, index, make_key(1'b1, 1'b0), {7'd0, make_data()});
    mac(OP_READ_DA, 10'h2F3, model_key[10'h2F3], '0);
    mac(OP_READ_SA, index, model_key[index], '0);
    idle(4);
    settle();

    // and again for the traffic after the reset
    idle(8);
    if (retired != writes_issued + ages_invalidated) begin
      fail($sformatf("%0d writes retired, %0d writes and %0d invalidates entered", retired, writes_issued, ages_invalidated));
    end
    if (ecc_corrected_seen == 0 || ecc_uncorrectable_seen == 0 || aged_seen == 0 || age_cancelled_seen == 0) begin
      fail("a response kind was never exercised");
    end

    $display("responses %0d, trie responses %0d, writes %0d, retired %0d, aged %0d, age steps cancelled %0d, corrected %0d, uncorrectable %0d",
             responses_checked, trie_checked, writes_issued, retired, aged_seen, age_cancelled_seen, ecc_corrected_seen, ecc_uncorrectable_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
