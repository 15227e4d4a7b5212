// Result stage: layer-2 record store by lookup id, walk result, lookup result registers
module fib_engine_result #(
  parameter int IDS = 38,
  parameter logic [6:0] NO_MATCH_LEN = 7'h7f
) (
  input  logic        clk,
  input  logic        rst_n,

  // layer-2 record from the MAC side
  input  logic        record_valid,
  input  logic [5:0]  record_id,
  input  logic [33:0] record,

  // lookup leaving the last level
  input  logic        walk_present,
  input  logic [5:0]  walk_id,
  input  logic [6:0]  walk_best_len,
  input  logic [9:0]  walk_best_base,
  input  logic [4:0]  walk_best_offset,
  input  logic        walk_bad_node,
  input  logic [6:0]  walk_previous_len,
  input  logic [9:0]  walk_previous_nh,

  output logic        lres_valid,
  output logic [18:0] lres_flags,
  output logic [8:0]  lres_class,
  output logic [5:0]  lres_port,
  output logic [7:0]  lres_group,
  output logic [9:0]  lres_nh
);

  // record store, one row per lookup id
  logic [IDS-1:0][33:0] store;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      store[record_id] <= record;
    end
  end

  // walk result register
  logic       done_valid;
  logic [5:0] done_id;
  logic [6:0] done_best_len;
  logic [9:0] done_best_base;
  logic [4:0] done_best_offset;
  logic       done_bad_node;
  logic [6:0] done_previous_len;
  logic [9:0] done_previous_nh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= walk_present;
    end
  end

  always_ff @(posedge clk) begin
    done_id <= walk_id;
    done_best_len <= walk_best_len;
    done_best_base <= walk_best_base;
    done_best_offset <= walk_best_offset;
    done_bad_node <= walk_bad_node;
    done_previous_len <= walk_previous_len;
    done_previous_nh <= walk_previous_nh;
  end

  // result assembly; a bad last node leaves the previous best match
  logic [33:0] entry;
  logic [6:0]  best_len;
  logic [9:0]  best_nh;
  logic        lpm_hit;

  assign entry = store[done_id];
  assign best_len = done_bad_node ? done_previous_len : done_best_len;
  assign best_nh = done_bad_node ? done_previous_nh : done_best_base + {5'd0, done_best_offset};
  assign lpm_hit = entry[6] && best_len != NO_MATCH_LEN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lres_valid <= 1'b0;
    end else begin
      lres_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    lres_flags <= {
      entry[10:7],
      lpm_hit ? best_len : 7'd0,
      lpm_hit,
      entry[6:0]
    };
    lres_class <= entry[19:11];
    lres_port <= entry[25:20];
    lres_group <= entry[33:26];
    lres_nh <= lpm_hit ? best_nh : 10'd0;
  end

endmodule
