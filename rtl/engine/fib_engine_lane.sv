// One trie lane: the request register, the response register and the node decode
// of trie memory LANE % 2 in bank LANE / 2. A lane carries levels LANE and
// LANE + 8 of every lookup; a lookup enters at the request register and is
// delayed eight stages, so its walk state meets its node in the decode cycle.
// Its id and level need no delay line: a lookup in stage s was launched exactly
// C0 + 8 * level + s cycles earlier, so both follow from the frame counters
// (the address-read id is taken a cycle early, from their next values).
// Two decode results are applied one stage later, to keep them out of the
// decode cycle: the best next-hop index enters as base and offset and is added
// in stage 0, and a node with bad parity, which must end the walk and leave the
// best match as it was, is undone there (the read already issued for its child
// is then ignored). The lane also issues a register-port access in its free cycle.
module fib_engine_lane #(
  parameter int LANE = 0,
  parameter int C0 = 2,
  parameter int IDS = 38
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] frame,
  input  logic [1:0] frame_next,
  input  logic [5:0] frame_index,
  input  logic [5:0] frame_index_next,

  // lookup entering this level
  input  logic       in_present,
  input  logic       in_walking,
  input  logic       in_ipv6,
  input  logic [6:0] in_best_len,
  input  logic [9:0] in_best_base,
  input  logic [4:0] in_best_offset,
  input  logic       in_bad_node,
  input  logic [6:0] in_previous_len,
  input  logic [9:0] in_previous_nh,
  input  logic [7:0] in_node,

  // register-port access issued this cycle
  input  logic       access_issue,
  input  logic       access_write,
  input  logic [7:0] access_node,

  // bank trie port
  output logic       req_valid,
  output logic       req_write,
  output logic [7:0] req_addr,
  input  logic       rsp_valid,
  input  logic [50:0] rsp_node,
  output logic [50:0] node_q,

  // address nibble, read one cycle ahead of the decode
  output logic [5:0] nibble_id,
  output logic       nibble_high,
  input  logic [3:0] nibble,

  // lookup leaving the decode
  output logic       out_present,
  output logic       out_walking,
  output logic       out_high,
  output logic       out_ipv6,
  output logic [5:0] out_id,
  output logic [6:0] out_best_len,
  output logic [9:0] out_best_base,
  output logic [4:0] out_best_offset,
  output logic       out_bad_node,
  output logic [6:0] out_previous_len,
  output logic [9:0] out_previous_nh,
  output logic [7:0] out_node
);

  import fib_pkg::*;

  localparam int STAGES = BANK_ACCESS_CYCLES + 1;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else begin
      req_valid <= in_walking || access_issue;
      req_write <= access_issue && access_write;
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= access_issue ? access_node : in_node;
  end

  // Assertions are armed by the first reset: before it, simulation starts
  // from random state, in which they mean nothing.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && access_issue) begin
      assert (!in_walking);
    end
  end

  // walk state delay line, stage 0 beside the request register
  logic [STAGES-1:0]      present;
  logic [STAGES-1:0]      walking;
  logic [STAGES-1:0]      ipv6;
  logic [STAGES-1:0][6:0] best_len;
  logic [STAGES-1:1][9:0] best_nh;
  logic [9:0]             best_base;
  logic [4:0]             best_offset;
  logic                   bad_node;
  logic [6:0]             previous_len;
  logic [9:0]             previous_nh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      walking <= '0;
    end else begin
      present <= {present[STAGES-2:0], in_present};
      walking <= {walking[STAGES-2:1], walking[0] && !bad_node, in_walking};
    end
  end

  always_ff @(posedge clk) begin
    ipv6 <= {ipv6[STAGES-2:0], in_ipv6};
    best_base <= in_best_base;
    best_offset <= in_best_offset;
    bad_node <= in_bad_node;
    previous_len <= in_previous_len;
    previous_nh <= in_previous_nh;
    best_len <= {best_len[STAGES-2:1], bad_node ? previous_len : best_len[0], in_best_len};
    best_nh[1] <= bad_node ? previous_nh : best_base + {5'd0, best_offset};
    for (int s = 2; s < STAGES; s++) begin
      best_nh[s] <= best_nh[s-1];
    end
  end

  // level and id of the lookups in stages 6 and 7
  localparam int LOW_DELAY6 = C0 + 8 * LANE + STAGES - 2;
  localparam int LOW_DELAY7 = C0 + 8 * LANE + STAGES - 1;
  localparam int HIGH_SHIFT = 8 * TRIE_LANES;

  function automatic logic [5:0] launch_id(input logic [5:0] index, input int frames);
    logic [5:0] back;
    back = 6'(frames % IDS);
    launch_id = index >= back ? index - back : index + 6'(IDS) - back;
  endfunction

  logic high6_next;
  logic high7;

  assign high6_next = frame_next == 2'((LOW_DELAY6 + HIGH_SHIFT) % 3);
  assign high7 = frame == 2'((LOW_DELAY7 + HIGH_SHIFT) % 3);

  always_ff @(posedge clk) begin
    nibble_high <= high6_next;
    nibble_id <= high6_next ? launch_id(frame_index_next, (LOW_DELAY6 + HIGH_SHIFT) / 3) : launch_id(frame_index_next, LOW_DELAY6 / 3);
  end

  assign out_id = high7 ? launch_id(frame_index, (LOW_DELAY7 + HIGH_SHIFT) / 3) : launch_id(frame_index, LOW_DELAY7 / 3);

  // nibble and child mask, prepared in the response-register cycle
  logic [3:0]  nibble_q;
  logic [15:0] child_below;
  logic [15:0] child_below_q;

  for (genvar i = 0; i < 15; i++) begin : g_child_mask
    assign child_below[i] = 4'(i) < nibble;
  end

  assign child_below[15] = 1'b0;

  always_ff @(posedge clk) begin
    nibble_q <= nibble;
    child_below_q <= child_below;
  end

  // response register
  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_q <= rsp_node;
  end

  // node decode
  logic       node_valid;
  logic       node_parity_error;
  logic       prefix_hit;
  logic [1:0] prefix_bits;
  logic [9:0] prefix_base;
  logic [4:0] prefix_count;
  logic       child_hit;
  logic [7:0] child_node;

  fib_trie_decode u_decode (
    .node        (node_q),
    .nibble      (nibble_q),
    .child_below (child_below_q),
    .node_valid  (node_valid),
    .parity_error(node_parity_error),
    .prefix_hit  (prefix_hit),
    .prefix_bits (prefix_bits),
    .prefix_base (prefix_base),
    .prefix_count(prefix_count),
    .child_hit   (child_hit),
    .child_node  (child_node)
  );

  // level of this decode and the walk's last level
  localparam logic [6:0] LOW_BASE_LEN = 7'(10 + 4 * LANE);
  localparam logic [6:0] HIGH_BASE_LEN = 7'(10 + 4 * (LANE + 8));
  localparam logic [3:0] LOW_LEVEL = 4'(LANE);
  localparam logic [3:0] HIGH_LEVEL = 4'(LANE + 8);
  localparam logic [3:0] IPV4_LAST_LEVEL = 4'd5;

  logic       decode_walking;
  logic       node_used;
  logic       prefix_used;
  logic [3:0] level;
  logic [3:0] last_level;
  logic [6:0] base_len;

  assign decode_walking = walking[STAGES-1] && rsp_valid_q;
  assign node_used = decode_walking && node_valid;
  assign prefix_used = node_used && prefix_hit;
  assign level = high7 ? HIGH_LEVEL : LOW_LEVEL;
  assign last_level = ipv6[STAGES-1] ? 4'(TRIE_LEVELS - 1) : IPV4_LAST_LEVEL;
  assign base_len = high7 ? HIGH_BASE_LEN : LOW_BASE_LEN;

  // best match and next level
  assign out_present = present[STAGES-1];
  assign out_walking = node_used && child_hit && level != last_level;
  assign out_high = high7;
  assign out_ipv6 = ipv6[STAGES-1];
  assign out_best_len = prefix_used ? base_len + {5'd0, prefix_bits} : best_len[STAGES-1];
  assign out_best_base = prefix_used ? prefix_base : best_nh[STAGES-1];
  assign out_best_offset = prefix_used ? prefix_count : 5'd0;
  assign out_bad_node = decode_walking && node_parity_error;
  assign out_previous_len = best_len[STAGES-1];
  assign out_previous_nh = best_nh[STAGES-1];
  assign out_node = child_node;

endmodule
