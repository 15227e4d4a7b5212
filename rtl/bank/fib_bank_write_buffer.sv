// Bank write buffer: a queue of pending MAC entry writes, oldest in slot 0, with a
// bypass lookup. Valid entries fill slots 0 up to the count, so a lookup takes the
// highest matching slot as the newest. The match is registered at the SRAM edge and
// the selected entry is read in the following cycle. The select follows its entry
// when the queue shifts, and an occupied slot is never reloaded, so a read gets the
// entry it matched even when that entry drains in the cycles after.
module fib_bank_write_buffer #(
  parameter int DEPTH = fib_pkg::WB_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_load,
  input  logic        push,
  input  logic [9:0]  push_index,
  input  logic [63:0] push_key,
  input  logic [33:0] push_data,
  input  logic        drain,
  output logic        head_valid,
  output logic [9:0]  head_index,
  output logic [63:0] head_key,
  output logic [33:0] head_data,
  input  logic        lookup_enable,
  input  logic [9:0]  lookup_index,
  output logic        bypass_hit,
  output logic [63:0] bypass_key,
  output logic [33:0] bypass_data,
  output logic        occupied
);

  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_index [DEPTH];
  logic [63:0]      entry_key [DEPTH];
  logic [33:0]      entry_data [DEPTH];
  logic             pop;
  logic             full;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_valid;
  logic [DEPTH-1:0] target;

  assign pop = drain && entry_valid[0];
  assign full = entry_valid[DEPTH-1];
  assign occupied = entry_valid[0];

  // Slot for a new entry: the first free one, or the last valid one when the queue
  // shifts. The wrapped neighbour indices only keep the unused end terms in range.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !entry_valid[i] && (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]);
      last_valid[i] = entry_valid[i] && (i == DEPTH - 1 || !entry_valid[(i + 1) % DEPTH]);
    end
  end

  assign target = pop ? last_valid : first_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (pop ? entry_valid >> 1 : entry_valid) | (push ? target : '0);
    end
  end

  // The payload is written into the target slot whenever an entry may arrive, and
  // push alone marks it valid. This keeps the late age decision off the wide enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_load && target[i]) begin
        entry_index[i] <= push_index;
        entry_key[i] <= push_key;
        entry_data[i] <= push_data;
      end else if (pop && i < DEPTH - 1 && entry_valid[(i + 1) % DEPTH]) begin
        entry_index[i] <= entry_index[(i + 1) % DEPTH];
        entry_key[i] <= entry_key[(i + 1) % DEPTH];
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
      end
    end
  end

  // oldest entry
  assign head_valid = entry_valid[0];
  assign head_index = entry_index[0];
  assign head_key = entry_key[0];
  assign head_data = entry_data[0];

  // bypass match, newest entry of the index
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] bypass_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid[i] && entry_index[i] == lookup_index;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      select[i] = match[i] && (match >> (i + 1)) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_select <= '0;
    end else if (lookup_enable) begin
      bypass_select <= pop ? select >> 1 : select;
    end
  end

  assign bypass_hit = bypass_select != '0;

  always_comb begin
    bypass_key = '0;
    bypass_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bypass_key = bypass_key | ({64{bypass_select[i]}} & entry_key[i]);
      bypass_data = bypass_data | ({34{bypass_select[i]}} & entry_data[i]);
    end
  end

  // The engine's write credits keep the buffer from filling. A push into a full
  // buffer is dropped rather than allowed to overwrite a waiting entry.
  // Assertions are armed by the first reset: before it, simulation starts
  // from random state, in which they mean nothing.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      no_overflow: assert (!(push && full && !pop));
    end
  end

endmodule
