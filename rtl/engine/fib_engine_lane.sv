// One trie lane: the request register, the response register and the node decode
// of trie memory LANE % 2 in bank LANE / 2. A lane carries levels LANE and
// LANE + 8 of every lookup; a lookup enters at the request register and is
// delayed eight stages, so its walk state meets its node in the decode cycle.
// Two results of the decode are applied one stage later, to keep them out of the
// decode cycle: the best next-hop index enters as base and offset and is added
// in stage 0, and a node with bad parity, which must end the walk and leave the
// best match as it was, is undone there. The one read already issued for its
// child is then ignored.
// The lane also issues a register-port access in its free cycle.
module fib_engine_lane #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,

  // lookup entering this level
  input  logic       in_present,
  input  logic       in_walking,
  input  logic       in_high,
  input  logic       in_ipv6,
  input  logic [5:0] in_id,
  input  logic       in_best_valid,
  input  logic [6:0] in_best_len,
  input  logic [9:0] in_best_base,
  input  logic [4:0] in_best_offset,
  input  logic       in_bad_node,
  input  logic       in_previous_valid,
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
  input  logic [63:0] rsp_node,
  output logic [63:0] node_q,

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
  output logic       out_best_valid,
  output logic [6:0] out_best_len,
  output logic [9:0] out_best_base,
  output logic [4:0] out_best_offset,
  output logic [7:0] out_node,
  output logic       out_bad_node,
  output logic       out_previous_valid,
  output logic [6:0] out_previous_len,
  output logic [9:0] out_previous_nh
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

  // walk state delay line, stage 0 beside the request register
  logic [STAGES-1:0]       present;
  logic [STAGES-1:0]       walking;
  logic [STAGES-1:0]       high;
  logic [STAGES-1:0]       ipv6;
  logic [STAGES-1:0][5:0]  id;
  logic [STAGES-1:0]       best_valid;
  logic [STAGES-1:0][6:0]  best_len;
  logic [9:0]              best_base;
  logic [4:0]              best_offset;
  logic                    bad_node;
  logic                    previous_valid;
  logic [6:0]              previous_len;
  logic [9:0]              previous_nh;
  logic [STAGES-1:1][9:0]  best_nh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      walking <= '0;
    end else begin
      present[0] <= in_present;
      walking[0] <= in_walking;
      walking[1] <= walking[0] && !bad_node;
      for (int s = 1; s < STAGES; s++) begin
        present[s] <= present[s-1];
      end
      for (int s = 2; s < STAGES; s++) begin
        walking[s] <= walking[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    high[0] <= in_high;
    ipv6[0] <= in_ipv6;
    id[0] <= in_id;
    best_valid[0] <= in_best_valid;
    best_len[0] <= in_best_len;
    best_base <= in_best_base;
    best_offset <= in_best_offset;
    bad_node <= in_bad_node;
    previous_valid <= in_previous_valid;
    previous_len <= in_previous_len;
    previous_nh <= in_previous_nh;
    best_valid[1] <= bad_node ? previous_valid : best_valid[0];
    best_len[1] <= bad_node ? previous_len : best_len[0];
    best_nh[1] <= bad_node ? previous_nh : best_base + {5'd0, best_offset};
    for (int s = 2; s < STAGES; s++) begin
      best_valid[s] <= best_valid[s-1];
      best_len[s] <= best_len[s-1];
      best_nh[s] <= best_nh[s-1];
    end
    for (int s = 1; s < STAGES; s++) begin
      high[s] <= high[s-1];
      ipv6[s] <= ipv6[s-1];
      id[s] <= id[s-1];
    end
  end

  // nibble and its bitmap masks, prepared in the response-register cycle
  logic [3:0]       nibble_q;
  logic [3:0][14:0] prefix_below;
  logic [15:0]      child_below;
  logic [3:0][14:0] prefix_below_q;
  logic [15:0]      child_below_q;

  assign nibble_id = id[STAGES-2];
  assign nibble_high = high[STAGES-2];

  logic [3:0] prefix_position [1:3];

  assign prefix_position[1] = 4'd1 + {3'd0, nibble[3]};
  assign prefix_position[2] = 4'd3 + {2'd0, nibble[3:2]};
  assign prefix_position[3] = 4'd7 + {1'd0, nibble[3:1]};
  assign prefix_below[0] = 15'd0;

  for (genvar i = 0; i < 15; i++) begin : g_prefix_mask
    assign prefix_below[1][i] = 4'(i) < prefix_position[1];
    assign prefix_below[2][i] = 4'(i) < prefix_position[2];
    assign prefix_below[3][i] = 4'(i) < prefix_position[3];
  end

  for (genvar i = 0; i < 15; i++) begin : g_child_mask
    assign child_below[i] = 4'(i) < nibble;
  end

  assign child_below[15] = 1'b0;

  always_ff @(posedge clk) begin
    nibble_q <= nibble;
    prefix_below_q <= prefix_below;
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
    .prefix_below(prefix_below_q),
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

  logic       decode_high;
  logic       decode_walking;
  logic       node_used;
  logic [3:0] level;
  logic [3:0] last_level;
  logic [6:0] base_len;

  assign decode_high = high[STAGES-1];
  assign decode_walking = walking[STAGES-1];
  assign node_used = decode_walking && rsp_valid_q && node_valid;
  assign level = decode_high ? HIGH_LEVEL : LOW_LEVEL;
  assign last_level = ipv6[STAGES-1] ? 4'(TRIE_LEVELS - 1) : 4'd5;
  assign base_len = decode_high ? HIGH_BASE_LEN : LOW_BASE_LEN;

  // best match and next level
  assign out_present = present[STAGES-1];
  assign out_walking = node_used && child_hit && level != last_level;
  assign out_high = decode_high;
  assign out_ipv6 = ipv6[STAGES-1];
  assign out_id = id[STAGES-1];
  assign out_node = child_node;
  assign out_bad_node = decode_walking && rsp_valid_q && node_parity_error;
  assign out_previous_valid = best_valid[STAGES-1];
  assign out_previous_len = best_len[STAGES-1];
  assign out_previous_nh = best_nh[STAGES-1];

  logic prefix_used;

  assign prefix_used = node_used && prefix_hit;
  assign out_best_valid = prefix_used || best_valid[STAGES-1];
  assign out_best_len = prefix_used ? base_len + {5'd0, prefix_bits} : best_len[STAGES-1];
  assign out_best_base = prefix_used ? prefix_base : best_nh[STAGES-1];
  assign out_best_offset = prefix_used ? prefix_count : 5'd0;

endmodule
