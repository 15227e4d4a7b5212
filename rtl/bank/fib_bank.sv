// Bank partition: one way of the MAC table (1,024 entries in four SRAM groups),
// its hit bits and write buffer, and two trie memories. A request is registered at
// S2 on the free-running clock, meets the SRAMs and the write-buffer match at S3,
// takes the buffered or the stored entry at S4, and is compared, corrected and
// answered from the S5 registers. Everything after S2 runs on the root-gated clock,
// which runs while the bank is in reset or has work in flight.
module fib_bank #(
  parameter int WB_DEPTH = fib_pkg::WB_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        req_mac_valid,
  input  logic [2:0]  req_mac_op,
  input  logic [9:0]  req_mac_index,
  input  logic [63:0] req_mac_key,
  input  logic [33:0] req_mac_data,
  input  logic [1:0]  req_trie_valid,
  input  logic [1:0]  req_trie_write,
  input  logic [7:0]  req_trie_addr0,
  input  logic [7:0]  req_trie_addr1,
  input  logic [63:0] req_trie_wdata,
  output logic        rsp_mac_valid,
  output logic        rsp_mac_hit,
  output logic [1:0]  rsp_mac_ecc,
  output logic [26:0] rsp_mac_data,
  output logic [63:0] rsp_mac_key,
  output logic        rsp_mac_hitbit,
  output logic        rsp_mac_aged,
  output logic        rsp_write_retired,
  output logic [1:0]  rsp_trie_valid,
  output logic [63:0] rsp_trie_node0,
  output logic [63:0] rsp_trie_node1
);

  import fib_pkg::*;

  function automatic logic op_reads(input logic [2:0] op);
    return op == OP_READ_DA || op == OP_READ_SA || op == OP_READ_ENTRY || op == OP_AGE;
  endfunction

  function automatic logic op_writes(input logic [2:0] op);
    return op == OP_WRITE || op == OP_WRITE_RAW;
  endfunction

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // The reset is registered at the port like every other input, so the bank leaves
  // reset one cycle after rst_n rises. The crossbar stage ahead of it is held by the
  // same rst_n, so no request can arrive before then.
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // S2 input register, on the free-running clock
  logic        s2_mac_valid;
  logic [2:0]  s2_mac_op;
  logic [9:0]  s2_mac_index;
  logic [63:0] s2_mac_key;
  logic [33:0] s2_mac_data;
  logic [1:0]  s2_trie_valid;
  logic [1:0]  s2_trie_write;
  logic [7:0]  s2_trie_addr0;
  logic [7:0]  s2_trie_addr1;
  logic [63:0] s2_trie_wdata;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      s2_mac_valid <= 1'b0;
      s2_trie_valid <= 2'b00;
    end else begin
      s2_mac_valid <= req_mac_valid;
      s2_trie_valid <= req_trie_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_mac_valid) begin
      s2_mac_op <= req_mac_op;
      s2_mac_index <= req_mac_index;
      s2_mac_key <= req_mac_key;
      s2_mac_data <= req_mac_data;
    end
  end

  always_ff @(posedge clk) begin
    if (req_trie_valid[0]) begin
      s2_trie_write[0] <= req_trie_write[0];
      s2_trie_addr0 <= req_trie_addr0;
    end
    if (req_trie_valid[1]) begin
      s2_trie_write[1] <= req_trie_write[1];
      s2_trie_addr1 <= req_trie_addr1;
    end
    if ((req_trie_valid & req_trie_write) != 2'b00) begin
      s2_trie_wdata <= req_trie_wdata;
    end
  end

  // Root clock gate. An entry drains at the latest in the cycle after the last read
  // of its group, while that read is still in the pipeline, so the stage valids
  // already cover the buffer. Its term is kept so that the enable does not rely on
  // the drain rule.
  logic        gclk;
  logic        bank_active;
  logic        buffer_occupied;
  logic        hit_update_pending;
  logic        s3_mac_valid;
  logic [1:0]  s3_trie_read;
  logic        s4_mac_valid;
  logic [1:0]  s4_trie_valid;

  assign bank_active = !bank_rst_n
                    || s2_mac_valid || s2_trie_valid != 2'b00
                    || s3_mac_valid || s3_trie_read != 2'b00
                    || s4_mac_valid || s4_trie_valid != 2'b00
                    || rsp_mac_valid || rsp_trie_valid != 2'b00 || rsp_write_retired
                    || buffer_occupied || hit_update_pending;

  fib_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (bank_active),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // S2 operation decode
  logic s2_reads;
  logic s2_writes;

  assign s2_reads = s2_mac_valid && op_reads(s2_mac_op);
  assign s2_writes = s2_mac_valid && op_writes(s2_mac_op);

  // write data with fresh check bits
  logic [33:0] encoded_word;
  logic [33:0] s2_write_word;

  fib_bank_secded_encode u_encode (
    .data(s2_mac_data[26:0]),
    .word(encoded_word)
  );

  assign s2_write_word = (s2_mac_op == OP_WRITE_RAW) ? s2_mac_data : encoded_word;

  // write buffer: writes enter from S2 at the S3 edge, age invalidates from S4 at the S5 edge
  logic        age_invalidate;
  logic        s4_age;
  logic [9:0]  s4_mac_index;
  logic [63:0] s4_stored_key;
  logic [33:0] s4_stored_data;
  logic        push_load;
  logic        push;
  logic [9:0]  push_index;
  logic [63:0] push_key;
  logic [33:0] push_data;
  logic        drain;
  logic        head_valid;
  logic [9:0]  head_index;
  logic [63:0] head_key;
  logic [33:0] head_data;
  logic        bypass_hit;
  logic [63:0] bypass_key;
  logic [33:0] bypass_data;

  // A write in S2 cancels the age invalidate, so it takes the push whenever present.
  assign push_load = s2_writes || s4_age;
  assign push = s2_writes || age_invalidate;
  assign push_index = s2_writes ? s2_mac_index : s4_mac_index;
  assign push_key = s2_writes ? s2_mac_key : (s4_stored_key & ~(64'd1 << KEY_VALID));
  assign push_data = s2_writes ? s2_write_word : s4_stored_data;

  fib_bank_write_buffer #(
    .DEPTH(WB_DEPTH)
  ) u_write_buffer (
    .clk          (gclk),
    .rst_n        (bank_rst_n),
    .push_load    (push_load),
    .push         (push),
    .push_index   (push_index),
    .push_key     (push_key),
    .push_data    (push_data),
    .drain        (drain),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .head_key     (head_key),
    .head_data    (head_data),
    .lookup_enable(s2_reads),
    .lookup_index (s2_mac_index),
    .bypass_hit   (bypass_hit),
    .bypass_key   (bypass_key),
    .bypass_data  (bypass_data),
    .occupied     (buffer_occupied)
  );

  // SRAM group access: a read of a group wins, and the oldest buffer entry drains into a group that is not read
  logic [1:0] s2_group;
  logic [7:0] s2_row;
  logic [1:0] head_group;
  logic [7:0] head_row;
  logic [3:0] group_read;
  logic [3:0] group_drain;
  logic [3:0] group_enable;
  logic [7:0] group_addr [4];

  assign s2_group = s2_mac_index[9:8];
  assign s2_row = s2_mac_index[7:0];
  assign head_group = head_index[9:8];
  assign head_row = head_index[7:0];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_read[group] = s2_reads && s2_group == 2'(group);
    end
  end

  assign drain = head_valid && !group_read[head_group];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_drain[group] = drain && head_group == 2'(group);
      group_enable[group] = group_read[group] || group_drain[group];
      group_addr[group] = group_drain[group] ? head_row : s2_row;
    end
  end

  // key and data SRAMs, one pair per group
  logic [63:0] key_rdata [4];
  logic [33:0] data_rdata [4];

  fib_sram_256x64 u_key0 (
    .clk  (gclk),
    .ce   (group_enable[0]),
    .we   (group_drain[0]),
    .addr (group_addr[0]),
    .wdata(head_key),
    .rdata(key_rdata[0])
  );

  fib_sram_256x64 u_key1 (
    .clk  (gclk),
    .ce   (group_enable[1]),
    .we   (group_drain[1]),
    .addr (group_addr[1]),
    .wdata(head_key),
    .rdata(key_rdata[1])
  );

  fib_sram_256x64 u_key2 (
    .clk  (gclk),
    .ce   (group_enable[2]),
    .we   (group_drain[2]),
    .addr (group_addr[2]),
    .wdata(head_key),
    .rdata(key_rdata[2])
  );

  fib_sram_256x64 u_key3 (
    .clk  (gclk),
    .ce   (group_enable[3]),
    .we   (group_drain[3]),
    .addr (group_addr[3]),
    .wdata(head_key),
    .rdata(key_rdata[3])
  );

  fib_sram_256x34 u_data0 (
    .clk  (gclk),
    .ce   (group_enable[0]),
    .we   (group_drain[0]),
    .addr (group_addr[0]),
    .wdata(head_data),
    .rdata(data_rdata[0])
  );

  fib_sram_256x34 u_data1 (
    .clk  (gclk),
    .ce   (group_enable[1]),
    .we   (group_drain[1]),
    .addr (group_addr[1]),
    .wdata(head_data),
    .rdata(data_rdata[1])
  );

  fib_sram_256x34 u_data2 (
    .clk  (gclk),
    .ce   (group_enable[2]),
    .we   (group_drain[2]),
    .addr (group_addr[2]),
    .wdata(head_data),
    .rdata(data_rdata[2])
  );

  fib_sram_256x34 u_data3 (
    .clk  (gclk),
    .ce   (group_enable[3]),
    .we   (group_drain[3]),
    .addr (group_addr[3]),
    .wdata(head_data),
    .rdata(data_rdata[3])
  );

  // trie memories
  logic [63:0] trie_rdata0;
  logic [63:0] trie_rdata1;

  fib_sram_256x64 u_trie0 (
    .clk  (gclk),
    .ce   (s2_trie_valid[0]),
    .we   (s2_trie_write[0]),
    .addr (s2_trie_addr0),
    .wdata(s2_trie_wdata),
    .rdata(trie_rdata0)
  );

  fib_sram_256x64 u_trie1 (
    .clk  (gclk),
    .ce   (s2_trie_valid[1]),
    .we   (s2_trie_write[1]),
    .addr (s2_trie_addr1),
    .wdata(s2_trie_wdata),
    .rdata(trie_rdata1)
  );

  // S3: SRAM edge and write-buffer match
  logic [2:0]  s3_mac_op;
  logic [9:0]  s3_mac_index;
  logic [59:0] s3_mac_key;

  always_ff @(posedge gclk) begin
    if (!bank_rst_n) begin
      s3_mac_valid <= 1'b0;
      s3_trie_read <= 2'b00;
    end else begin
      s3_mac_valid <= s2_mac_valid;
      s3_trie_read <= s2_trie_valid & ~s2_trie_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_mac_valid) begin
      s3_mac_op <= s2_mac_op;
      s3_mac_index <= s2_mac_index;
    end
    if (s2_reads) begin
      s3_mac_key <= s2_mac_key[59:0];
    end
  end

  // S4: SRAM read register, buffered entry taken over the stored one
  logic        s3_reads;
  logic [1:0]  s3_group;
  logic [2:0]  s4_mac_op;
  logic [59:0] s4_mac_key;
  logic [63:0] s4_trie_node0;
  logic [63:0] s4_trie_node1;

  assign s3_reads = s3_mac_valid && op_reads(s3_mac_op);
  assign s3_group = s3_mac_index[9:8];

  always_ff @(posedge gclk) begin
    if (!bank_rst_n) begin
      s4_mac_valid <= 1'b0;
      s4_trie_valid <= 2'b00;
    end else begin
      s4_mac_valid <= s3_mac_valid;
      s4_trie_valid <= s3_trie_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_mac_valid) begin
      s4_mac_op <= s3_mac_op;
      s4_mac_index <= s3_mac_index;
    end
    if (s3_reads) begin
      s4_mac_key <= s3_mac_key;
      s4_stored_key <= bypass_hit ? bypass_key : key_rdata[s3_group];
      s4_stored_data <= bypass_hit ? bypass_data : data_rdata[s3_group];
    end
    if (s3_trie_read[0]) begin
      s4_trie_node0 <= trie_rdata0;
    end
    if (s3_trie_read[1]) begin
      s4_trie_node1 <= trie_rdata1;
    end
  end

  // S4 compare and correct
  logic        s4_reads;
  logic        entry_valid;
  logic        entry_static;
  logic        key_match;
  logic        mac_hit;
  logic [26:0] corrected_data;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;

  assign s4_reads = s4_mac_valid && op_reads(s4_mac_op);
  assign s4_age = s4_mac_valid && s4_mac_op == OP_AGE;
  assign entry_valid = s4_stored_key[KEY_VALID];
  assign entry_static = s4_stored_key[KEY_STATIC];
  assign key_match = s4_stored_key[59:0] == s4_mac_key;
  assign mac_hit = s4_reads && !s4_age && entry_valid && key_match;

  fib_bank_secded_decode u_decode (
    .word         (s4_stored_data),
    .data         (corrected_data),
    .corrected    (ecc_corrected),
    .uncorrectable(ecc_uncorrectable)
  );

  // hit bits: set by an SA hit and by every write, cleared by an age step
  logic hit_bit_before;
  logic hit_bit_update;

  assign hit_bit_update = (mac_hit && s4_mac_op == OP_READ_SA) || (s4_mac_valid && op_writes(s4_mac_op)) || s4_age;

  fib_bank_hit_bits u_hit_bits (
    .clk           (gclk),
    .rst_n         (bank_rst_n),
    .request_valid (s2_mac_valid),
    .request_index (s2_mac_index),
    .lookup_index  (s4_mac_index),
    .lookup_bit    (hit_bit_before),
    .update_enable (hit_bit_update),
    .update_index  (s4_mac_index),
    .update_value  (!s4_age),
    .update_pending(hit_update_pending)
  );

  // An SA read of the same index in S2 or S3 keeps the entry, as its hit will set
  // the bit again. A write of the same index in S3 entered the buffer after this
  // age step's match and must not be overwritten by the stale invalidate, and a
  // write in S2 would enter the buffer in the same cycle, so both keep the entry too.
  logic age_cancel;

  assign age_cancel = (s2_mac_valid && s2_mac_op == OP_READ_SA && s2_mac_index == s4_mac_index)
                   || (s3_mac_valid && s3_mac_op == OP_READ_SA && s3_mac_index == s4_mac_index)
                   || (s3_mac_valid && op_writes(s3_mac_op) && s3_mac_index == s4_mac_index)
                   || s2_writes;

  assign age_invalidate = s4_age && !hit_bit_before && entry_valid && !entry_static && !age_cancel;

  // S5 response register
  always_ff @(posedge gclk) begin
    if (!bank_rst_n) begin
      rsp_mac_valid <= 1'b0;
      rsp_mac_hit <= 1'b0;
      rsp_mac_ecc <= 2'b00;
      rsp_mac_hitbit <= 1'b0;
      rsp_mac_aged <= 1'b0;
      rsp_write_retired <= 1'b0;
      rsp_trie_valid <= 2'b00;
    end else begin
      rsp_mac_valid <= s4_mac_valid;
      rsp_mac_hit <= mac_hit;
      rsp_mac_ecc <= (s4_reads && entry_valid) ? {ecc_uncorrectable, ecc_corrected} : 2'b00;
      rsp_mac_hitbit <= s4_mac_valid && hit_bit_before;
      rsp_mac_aged <= age_invalidate;
      rsp_write_retired <= drain;
      rsp_trie_valid <= s4_trie_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_reads) begin
      rsp_mac_key <= s4_stored_key;
      rsp_mac_data <= corrected_data;
    end
    if (s4_trie_valid[0]) begin
      rsp_trie_node0 <= s4_trie_node0;
    end
    if (s4_trie_valid[1]) begin
      rsp_trie_node1 <= s4_trie_node1;
    end
  end

  // Assertions are armed by the first reset: before it, simulation starts
  // from random state, in which they mean nothing.
  logic checks_armed = 1'b0;

  always @(posedge gclk) begin
    if (!bank_rst_n)
      checks_armed <= 1'b1;
  end

  // one buffer push per cycle
  always @(posedge gclk) begin
    if (checks_armed && bank_rst_n) begin
      single_push: assert (!(s2_writes && age_invalidate));
    end
  end

endmodule
