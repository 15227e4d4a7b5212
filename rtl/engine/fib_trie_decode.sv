// Tree-bitmap node decode for one level step: longest internal prefix and child index.
// The mask of external bits below the nibble comes in registered, and the
// prefix's next-hop index leaves as result base and count for the next stage
// to add, so the decode cycle holds the counts, the child add and the selects.
module fib_trie_decode (
  input  logic [50:0] node,
  input  logic [3:0]  nibble,
  input  logic [15:0] child_below,
  output logic        node_valid,
  output logic        parity_error,
  output logic        prefix_hit,
  output logic [1:0]  prefix_bits,
  output logic [9:0]  prefix_base,
  output logic [4:0]  prefix_count,
  output logic        child_hit,
  output logic [7:0]  child_node
);

  import fib_pkg::*;

  logic [14:0] internal;
  logic [15:0] external;
  logic [7:0]  child_base;
  logic [9:0]  result_base;

  assign internal = node[NODE_INT_LSB +: 15];
  assign external = node[NODE_EXT_LSB +: 16];
  assign child_base = node[NODE_CHILD_LSB +: 8];
  assign result_base = node[NODE_RESULT_LSB +: 10];

  // valid and parity
  assign parity_error = ^node[NODE_PARITY:0];
  assign node_valid = node[NODE_VALID];

  // internal prefix positions for 0 to 3 more bits
  logic [3:0] position [4];

  assign position[0] = 4'd0;
  assign position[1] = 4'd1 + {3'd0, nibble[3]};
  assign position[2] = 4'd3 + {2'd0, nibble[3:2]};
  assign position[3] = 4'd7 + {1'd0, nibble[3:1]};

  // ones in a 16-bit word, as a balanced adder tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    count_ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // prefixes below each position, counted in parallel
  logic [3:0]  prefix_match;
  logic [14:0] prefix_below [4];
  logic [4:0]  below_count [4];

  for (genvar j = 0; j < 4; j++) begin : g_prefix
    for (genvar i = 0; i < 15; i++) begin : g_mask
      assign prefix_below[j][i] = 4'(i) < position[j];
    end

    assign prefix_match[j] = internal[position[j]];
    assign below_count[j] = count_ones({1'b0, internal & prefix_below[j]});
  end

  // longest matching prefix
  logic [4:0] selected_count;

  always_comb begin
    prefix_bits = 2'd0;
    selected_count = below_count[0];
    for (int j = 1; j < 4; j++) begin
      if (prefix_match[j]) begin
        prefix_bits = 2'(j);
        selected_count = below_count[j];
      end
    end
  end

  assign prefix_hit = |prefix_match;
  assign prefix_base = result_base;
  assign prefix_count = selected_count;

  // child for this nibble
  logic [4:0] child_count;

  assign child_count = count_ones(external & child_below);

  assign child_hit = external[nibble];
  assign child_node = child_base + {3'd0, child_count};

endmodule
