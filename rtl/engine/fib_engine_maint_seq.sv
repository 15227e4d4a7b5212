// Maintenance sequencer of the engine. It runs one operation at a time (a
// learn insert with its cuckoo chain, a scrub, an age step, a sweep step, a
// register MAC read or raw write by way and index, or a register insert or
// delete by key, which reads all four candidates and replaces or removes every
// copy of the key): each step is loaded into the per-bank operation
// registers and issued in the next maintenance slot in which every bank of the
// step has a write credit. Read responses are seen BANK_ACCESS_CYCLES + 1 cycles
// after their slot and are registered, and the cycle after that decides the
// next step.
module fib_engine_maint_seq (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         slot_maint,

  // learn queue
  input  logic         head_ready,
  input  logic         head_kind,
  input  logic [59:0]  head_key,
  input  logic [5:0]   head_port,
  input  logic [5:0]   queue_count,
  input  logic         queue_staged,
  output logic         pop,

  // aging and sweep
  input  logic         age_request,
  output logic         age_taken,
  input  logic         sweep_start,
  output logic         sweep_running,

  // register MAC access
  input  logic         mac_start,
  input  logic         mac_request,
  input  logic         mac_write,
  input  logic         mac_raw,
  input  logic         mac_delete,
  input  logic [1:0]   mac_way,
  input  logic [9:0]   mac_index,
  input  logic [63:0]  mac_key,
  input  logic [33:0]  mac_data,
  output logic         mac_done,
  output logic [63:0]  mac_read_key,
  output logic [26:0]  mac_read_data,
  output logic [2:0]   mac_read_flags,
  output logic         mac_failed,

  // write credits
  input  logic [3:0]   credit_ok,
  output logic [3:0]   credit_take,
  output logic [3:0]   credit_return,

  // bank operations
  output logic [3:0]   m_valid,
  output logic [11:0]  m_op,
  output logic [39:0]  m_index,
  output logic [255:0] m_key,
  output logic [135:0] m_data,
  input  logic [3:0]   mrsp_valid,
  input  logic [3:0]   mrsp_hit,
  input  logic [7:0]   mrsp_ecc,
  input  logic [107:0] mrsp_data,
  input  logic [255:0] mrsp_key,
  input  logic [3:0]   mrsp_hitbit,
  input  logic [3:0]   mrsp_aged,

  // counter events
  output logic         inc_learned,
  output logic [2:0]   inc_moves,
  output logic         inc_insert_failed,
  output logic         inc_aged,
  output logic [2:0]   inc_ecc_corrected,
  output logic [2:0]   inc_ecc_uncorrectable,
  output logic         inc_station_moves,

  output logic         op_active,
  output logic         busy
);

  import fib_pkg::*;

  // The request register takes an operation at the end of its slot and the
  // response register's output is seen one cycle after its edge 7.
  localparam int LATENCY = BANK_ACCESS_CYCLES + 1;
  localparam int MAX_MOVES = 4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_EVAL
  } state_t;

  typedef enum logic [2:0] {
    KIND_LEARN,
    KIND_SCRUB,
    KIND_AGE,
    KIND_SWEEP,
    KIND_REG_READ,
    KIND_REG_WRITE,
    KIND_REG_INSERT,
    KIND_REG_DELETE
  } kind_t;

  state_t state;
  kind_t  kind;

  // operation registers, one step of all banks
  logic [3:0]       op_valid;
  logic [3:0]       op_clear;
  logic [2:0]       op_code;
  logic             op_credit;
  logic [3:0][9:0]  op_index;
  logic [63:0]      op_key;
  logic [33:0]      op_data;
  logic             index_pending;
  logic             go;

  // chain write position: 0 is the new key's place
  logic             chain;
  logic [2:0]       chain_pos;
  logic [2:0]       chain_next;

  // insert context and move path
  logic [59:0]      new_key;
  logic [26:0]      new_data;
  logic             new_static;
  logic [63:0]      new_word;
  logic [2:0]       depth;
  logic [1:0]       rotate;
  logic [4:0][1:0]  place_way;
  logic [4:0][9:0]  place_index;
  logic [3:0][61:0] victim_key;
  logic [3:0][26:0] victim_data;
  logic [3:0]       on_path;

  // registered responses
  logic [LATENCY-1:0][3:0] read_pipe;
  logic [LATENCY-1:0][3:0] age_pipe;
  logic [3:0]       read_back;
  logic [3:0]       age_back;
  logic [3:0]       rsp_expect;
  logic [3:0]       rsp_hit;
  logic [3:0][1:0]  rsp_ecc;
  logic [3:0][26:0] rsp_data;
  logic [3:0][63:0] rsp_key;
  logic [3:0]       rsp_hitbit;
  logic [3:0][1:0]  mrsp_ecc_bank;
  logic [3:0][26:0] mrsp_data_bank;
  logic [3:0][63:0] mrsp_key_bank;
  logic [3:0]       corrected;

  // evaluation
  logic [3:0]       entry_valid;
  logic [3:0]       bad;
  logic [3:0]       bad_same;
  logic [3:0]       good_same;
  logic [3:0]       free;
  logic [3:0]       eligible;
  logic [1:0]       free_way;
  logic [1:0]       update_way;
  logic [1:0]       victim_way;
  logic [1:0]       victim_choice;
  logic [3:0]       eligible_choice;
  logic             update_needed;
  logic             register_insert;
  logic             update_write;
  logic [3:0]       update_onehot;
  logic [3:0]       other_copies;
  logic [3:0]       free_onehot;
  logic [3:0]       victim_onehot;
  logic [3:0]       overwrite_bad;
  logic [3:0][61:0] stored_key;
  logic [61:0]      victim_entry_key;
  logic [26:0]      victim_entry_data;
  logic [63:0]      update_entry_key;
  logic [26:0]      update_entry_data;

  // selection in the idle state
  logic             select_mac;
  logic             select_age;
  logic             select_sweep;
  logic             select_queue;
  logic             age_last;
  logic             other_waiting;
  logic [5:0]       events_ahead;
  logic [5:0]       events_next;
  logic             events_clear;
  logic [11:0]      age_pointer;
  logic [9:0]       sweep_index;

  logic [59:0]      hash_key;
  logic [3:0][9:0]  hash_index;

  function automatic logic [2:0] count_of(input logic [3:0] flags);
    count_of = 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  assign mrsp_ecc_bank = mrsp_ecc;
  assign mrsp_data_bank = mrsp_data;
  assign mrsp_key_bank = mrsp_key;

  // bank operation outputs
  assign go = (state == STATE_ISSUE) & slot_maint & ~(|(op_valid & ~credit_ok & {4{op_credit}}));
  assign m_valid = op_valid & {4{go}};
  assign credit_take = m_valid & {4{op_credit}};

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign m_op[3*b +: 3] = op_code;
    assign m_index[10*b +: 10] = index_pending ? hash_index[b] : op_index[b];
    assign m_key[64*b +: 64] = op_clear[b] ? 64'd0 : op_key;
    assign m_data[34*b +: 34] = op_clear[b] ? 34'd0 : op_data;
  end

  // Candidate indexes are hashed from the operation key in the first cycle of
  // the read step, so that neither the learn-queue macro output nor the victim
  // multiplexer feeds the hash.
  assign hash_key = op_key[59:0];

  for (genvar w = 0; w < 4; w++) begin : gen_hash
    fib_hash #(.WAY(w)) u_hash (
      .key  (hash_key),
      .index(hash_index[w])
    );
  end

  // selection
  // With AGE_PERIOD 0 an age step is due in every frame and would take every
  // slot, so after an age step the sweep or the queue goes first if waiting.
  // A register MAC access waits for a running sweep as well as for the learn
  // events queued before it, so that the sweep cannot erase what it writes.
  assign other_waiting = sweep_running | head_ready;
  assign select_mac = mac_request & ~mac_done & events_clear & ~sweep_running;
  assign select_age = ~select_mac & age_request & ~(age_last & other_waiting);
  assign select_sweep = ~select_mac & ~select_age & sweep_running;
  assign select_queue = ~select_mac & ~select_age & ~sweep_running & head_ready;
  assign pop = (state == STATE_IDLE) & select_queue;
  assign age_taken = (state == STATE_IDLE) & select_age;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      age_last <= 1'b0;
    end else if ((state == STATE_IDLE) & (select_mac | select_age | select_sweep | select_queue)) begin
      age_last <= select_age;
    end
  end

  // Register MAC accesses keep their order with the learn events queued before them.
  always_comb begin
    events_next = events_ahead;
    if (mac_start) begin
      events_next = queue_count + 6'(queue_staged) - 6'(pop);
    end else if (pop & ~events_clear) begin
      events_next = events_ahead - 6'd1;
    end
  end

  assign events_clear = (events_ahead == 6'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      events_ahead <= 6'd0;
    end else begin
      events_ahead <= events_next;
    end
  end

  // response tracking
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pipe <= '0;
      age_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[LATENCY-2:0], m_valid & {4{op_code == OP_READ_ENTRY}}};
      age_pipe <= {age_pipe[LATENCY-2:0], m_valid & {4{op_code == OP_AGE}}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_corrected
    assign corrected[b] = mrsp_ecc_bank[b][0];
  end

  assign read_back = read_pipe[LATENCY-1] & mrsp_valid;
  assign age_back = age_pipe[LATENCY-1] & mrsp_valid;
  assign credit_return = age_back & ~mrsp_aged;

  for (genvar b = 0; b < 4; b++) begin : gen_capture
    always_ff @(posedge gclk) begin
      if (read_back[b]) begin
        rsp_hit[b] <= mrsp_hit[b];
        rsp_ecc[b] <= mrsp_ecc_bank[b];
        rsp_data[b] <= mrsp_data_bank[b];
        rsp_key[b] <= mrsp_key_bank[b];
        rsp_hitbit[b] <= mrsp_hitbit[b];
      end
    end
  end

  // candidate evaluation
  for (genvar b = 0; b < 4; b++) begin : gen_candidate
    logic [3:0] path_match;

    assign entry_valid[b] = rsp_key[b][KEY_VALID];
    assign bad[b] = rsp_expect[b] & entry_valid[b] & rsp_ecc[b][1];
    assign bad_same[b] = rsp_expect[b] & rsp_hit[b] & rsp_ecc[b][1];
    assign good_same[b] = rsp_expect[b] & rsp_hit[b] & ~rsp_ecc[b][1];
    assign free[b] = rsp_expect[b] & (~entry_valid[b] | rsp_ecc[b][1]);
    assign stored_key[b] = rsp_key[b][61:0];

    for (genvar j = 0; j < MAX_MOVES; j++) begin : gen_path
      assign path_match[j] = (3'(j) < depth) & (place_way[j] == 2'(b)) & (place_index[j] == op_index[b]);
    end

    assign on_path[b] = |path_match;
    assign eligible_choice[b] = rsp_expect[b] & ~on_path[b];
  end

  always_comb begin
    free_way = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (free[b]) begin
        free_way = 2'(b);
      end
    end

    update_way = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (good_same[b]) begin
        update_way = 2'(b);
      end
    end

    // rotating choice for the first move, lowest other way after it
    victim_choice = rotate;
    if (depth != 3'd0) begin
      for (int b = 3; b >= 0; b--) begin
        if (eligible_choice[b]) begin
          victim_choice = 2'(b);
        end
      end
    end
  end

  // The victim depends only on the path, so it is chosen while the reads are
  // in flight and the evaluation cycle starts the hash from a register.
  always_ff @(posedge gclk) begin
    if (state == STATE_WAIT) begin
      eligible <= eligible_choice;
      victim_way <= victim_choice;
    end
  end

  assign victim_entry_key = stored_key[victim_way];
  assign victim_entry_data = rsp_data[victim_way];
  assign update_entry_key = rsp_key[update_way];
  assign update_entry_data = rsp_data[update_way];
  assign update_needed = ~update_entry_key[KEY_STATIC] & (update_entry_data[5:0] != new_data[5:0]);
  assign free_onehot = 4'b0001 << free_way;
  assign victim_onehot = 4'b0001 << victim_way;
  assign overwrite_bad = free_onehot & bad;
  assign new_word = {2'b00, new_static, 1'b1, new_key};

  // a register insert rewrites the lowest good copy and clears the others
  assign register_insert = (kind == KIND_REG_INSERT);
  assign update_write = ((kind == KIND_LEARN) & update_needed) | register_insert;
  assign update_onehot = update_write ? 4'b0001 << update_way : 4'd0;
  assign other_copies = register_insert ? good_same & ~update_onehot : 4'd0;

  // register read results
  assign mac_read_key = rsp_key[mac_way];
  assign mac_read_data = rsp_data[mac_way];
  assign mac_read_flags = {rsp_hitbit[mac_way], rsp_ecc[mac_way]};

  // chain writes, from the free place back to the new key's place
  assign chain_next = chain_pos - 3'd1;

  // sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind <= KIND_LEARN;
      op_valid <= 4'd0;
      index_pending <= 1'b0;
      chain <= 1'b0;
      chain_pos <= 3'd0;
      depth <= 3'd0;
      rotate <= 2'd0;
      rsp_expect <= 4'd0;
      mac_done <= 1'b0;
      sweep_running <= 1'b0;
      sweep_index <= 10'd0;
      age_pointer <= 12'd0;
      inc_learned <= 1'b0;
      inc_moves <= 3'd0;
      inc_insert_failed <= 1'b0;
      inc_station_moves <= 1'b0;
      inc_ecc_uncorrectable <= 3'd0;
    end else begin
      mac_done <= 1'b0;
      inc_learned <= 1'b0;
      inc_moves <= 3'd0;
      inc_insert_failed <= 1'b0;
      inc_station_moves <= 1'b0;
      inc_ecc_uncorrectable <= 3'd0;

      if (sweep_start & ~sweep_running) begin
        sweep_running <= 1'b1;
        sweep_index <= 10'd0;
      end

      case (state)
        STATE_IDLE: begin
          op_clear <= 4'd0;
          chain <= 1'b0;
          depth <= 3'd0;
          if (select_mac & mac_write & ~mac_raw) begin
            // by key: the four candidates are read as for a learn event
            if (mac_delete) begin
              kind <= KIND_REG_DELETE;
            end else begin
              kind <= KIND_REG_INSERT;
            end
            mac_failed <= 1'b0;
            new_key <= mac_key[59:0];
            new_data <= mac_data[26:0];
            new_static <= mac_key[KEY_STATIC];
            op_valid <= 4'b1111;
            op_code <= OP_READ_ENTRY;
            op_credit <= 1'b0;
            index_pending <= 1'b1;
            op_key <= {4'd0, mac_key[59:0]};
            op_data <= 34'd0;
            state <= STATE_ISSUE;
          end else if (select_mac) begin
            if (mac_write) begin
              kind <= KIND_REG_WRITE;
            end else begin
              kind <= KIND_REG_READ;
            end
            op_valid <= 4'b0001 << mac_way;
            op_code <= mac_write ? OP_WRITE_RAW : OP_READ_ENTRY;
            op_credit <= mac_write;
            op_index <= {4{mac_index}};
            op_key <= mac_key;
            op_data <= mac_data;
            state <= STATE_ISSUE;
          end else if (select_age) begin
            kind <= KIND_AGE;
            op_valid <= 4'b0001 << age_pointer[1:0];
            op_code <= OP_AGE;
            op_credit <= 1'b1;
            op_index <= {4{age_pointer[11:2]}};
            op_key <= 64'd0;
            op_data <= 34'd0;
            age_pointer <= age_pointer + 12'd1;
            state <= STATE_ISSUE;
          end else if (select_sweep) begin
            kind <= KIND_SWEEP;
            op_valid <= 4'b1111;
            op_code <= OP_WRITE;
            op_credit <= 1'b1;
            op_index <= {4{sweep_index}};
            op_key <= 64'd0;
            op_data <= 34'd0;
            state <= STATE_ISSUE;
          end else if (select_queue) begin
            if (head_kind) begin
              kind <= KIND_SCRUB;
            end else begin
              kind <= KIND_LEARN;
            end
            new_key <= head_key;
            new_data <= {21'd0, head_port};
            new_static <= 1'b0;
            op_valid <= 4'b1111;
            op_code <= OP_READ_ENTRY;
            op_credit <= 1'b0;
            index_pending <= 1'b1;
            op_key <= {4'd0, head_key};
            op_data <= 34'd0;
            state <= STATE_ISSUE;
          end
        end

        STATE_ISSUE: begin
          if (index_pending) begin
            op_index <= hash_index;
            index_pending <= 1'b0;
          end
          if (go) begin
            op_valid <= 4'd0;
            if (op_code == OP_READ_ENTRY) begin
              rsp_expect <= op_valid;
              state <= STATE_WAIT;
            end else if (chain & (chain_pos != 3'd0)) begin
              op_valid <= 4'b0001 << place_way[chain_next];
              op_index <= {4{place_index[chain_next]}};
              if (chain_next == 3'd0) begin
                op_key <= new_word;
                op_data <= {7'd0, new_data};
              end else begin
                op_key <= {2'b00, victim_key[chain_next - 3'd1]};
                op_data <= {7'd0, victim_data[chain_next - 3'd1]};
              end
              chain_pos <= chain_next;
            end else begin
              if ((kind == KIND_REG_WRITE) | (kind == KIND_REG_INSERT) | (kind == KIND_REG_DELETE)) begin
                mac_done <= 1'b1;
              end
              if (kind == KIND_SWEEP) begin
                sweep_index <= sweep_index + 10'd1;
                if (sweep_index == 10'd1023) begin
                  sweep_running <= 1'b0;
                end
              end
              state <= STATE_IDLE;
            end
          end
        end

        STATE_WAIT: begin
          if (|read_pipe[LATENCY-1]) begin
            state <= STATE_EVAL;
          end
        end

        STATE_EVAL: begin
          op_code <= OP_WRITE;
          op_credit <= 1'b1;
          state <= STATE_ISSUE;
          if (kind == KIND_REG_READ) begin
            mac_done <= 1'b1;
            state <= STATE_IDLE;
          end else if (kind == KIND_REG_DELETE) begin
            // every copy of the key invalidated
            op_valid <= good_same | bad_same;
            op_clear <= 4'b1111;
            if (~(|(good_same | bad_same))) begin
              mac_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end else if ((kind == KIND_SCRUB) | ((depth == 3'd0) & (|good_same))) begin
            // scrub, or an existing key: invalidate bad copies, update the entry
            op_valid <= bad_same | other_copies | update_onehot;
            op_clear <= bad_same | other_copies;
            op_key <= new_word;
            op_data <= register_insert ? {7'd0, new_data} : {7'd0, update_entry_data[26:6], new_data[5:0]};
            inc_ecc_uncorrectable <= count_of(bad_same);
            inc_station_moves <= (kind == KIND_LEARN) & update_needed;
            if (~(|bad_same) & ~update_write) begin
              state <= STATE_IDLE;
            end
          end else if ((depth == 3'd0) & (|free)) begin
            // new key into the lowest free way, bad copies invalidated
            op_valid <= bad_same | free_onehot;
            op_clear <= bad_same & ~free_onehot;
            op_key <= new_word;
            op_data <= {7'd0, new_data};
            inc_learned <= (kind == KIND_LEARN);
            inc_ecc_uncorrectable <= count_of(bad_same | overwrite_bad);
          end else if (|free) begin
            // the last victim has a free place: write the chain back
            op_valid <= free_onehot;
            op_index <= {4{op_index[free_way]}};
            op_key <= {2'b00, victim_key[depth - 3'd1]};
            op_data <= {7'd0, victim_data[depth - 3'd1]};
            place_way[depth] <= free_way;
            place_index[depth] <= op_index[free_way];
            chain <= 1'b1;
            chain_pos <= depth;
            inc_learned <= (kind == KIND_LEARN);
            inc_moves <= depth;
            inc_ecc_uncorrectable <= 3'(overwrite_bad != 4'd0);
          end else if ((depth != 3'(MAX_MOVES)) & (|eligible)) begin
            // one more move: read the victim's other candidates
            op_valid <= ~victim_onehot;
            op_code <= OP_READ_ENTRY;
            op_credit <= 1'b0;
            index_pending <= 1'b1;
            op_key <= {4'd0, victim_entry_key[59:0]};
            place_way[depth] <= victim_way;
            place_index[depth] <= op_index[victim_way];
            victim_key[depth] <= victim_entry_key;
            victim_data[depth] <= victim_entry_data;
            depth <= depth + 3'd1;
            if (depth == 3'd0) begin
              rotate <= rotate + 2'd1;
            end
          end else begin
            inc_insert_failed <= 1'b1;
            mac_failed <= register_insert;
            mac_done <= register_insert;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ECC events of maintenance reads and age outcomes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inc_ecc_corrected <= 3'd0;
      inc_aged <= 1'b0;
    end else begin
      inc_ecc_corrected <= count_of(read_back & corrected);
      inc_aged <= |(age_back & mrsp_aged);
    end
  end

  assign op_active = (state != STATE_IDLE);
  assign busy = op_active | (|read_pipe) | (|age_pipe) | sweep_running | mac_done
              | inc_learned | (inc_moves != 3'd0) | inc_insert_failed | inc_station_moves
              | (inc_ecc_uncorrectable != 3'd0) | (inc_ecc_corrected != 3'd0) | inc_aged;

endmodule
