// Engine partition, lookup side.
// Every lookup runs a fixed schedule from the frame slot it arrives in: DA and
// SA reads in all four banks, then fourteen trie level steps of eight cycles in
// lanes 0 to 7, and leaves its result ENGINE_LATENCY cycles after lkp_valid.
// The maintenance side shares the bank ports through frame slot 2 and each
// lane's free cycle. Everything but the input registers, the frame counter and
// the wake logic runs on the root-gated clock.
module fib_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // lookup from ingress
  input  logic        lkp_valid,
  input  logic [47:0] lkp_da,
  input  logic [47:0] lkp_sa,
  input  logic [11:0] lkp_vlan,
  input  logic [5:0]  lkp_port,
  input  logic [1:0]  lkp_l3,
  input  logic [63:0] lkp_ip,
  input  logic [23:0] lkp_fl,

  // lookup result
  output logic        lres_valid,
  output logic [18:0] lres_flags,
  output logic [8:0]  lres_class,
  output logic [5:0]  lres_port,
  output logic [7:0]  lres_group,
  output logic [9:0]  lres_nh,

  // register access
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // bank 0
  output logic         b0_req_mac_valid,
  output logic [2:0]   b0_req_mac_op,
  output logic [9:0]   b0_req_mac_index,
  output logic [63:0]  b0_req_mac_key,
  output logic [33:0]  b0_req_mac_data,
  output logic [1:0]   b0_req_trie_valid,
  output logic [1:0]   b0_req_trie_write,
  output logic [7:0]   b0_req_trie_addr0,
  output logic [7:0]   b0_req_trie_addr1,
  output logic [63:0]  b0_req_trie_wdata,
  input  logic         b0_rsp_mac_valid,
  input  logic         b0_rsp_mac_hit,
  input  logic [1:0]   b0_rsp_mac_ecc,
  input  logic [26:0]  b0_rsp_mac_data,
  input  logic [63:0]  b0_rsp_mac_key,
  input  logic         b0_rsp_mac_hitbit,
  input  logic         b0_rsp_mac_aged,
  input  logic         b0_rsp_write_retired,
  input  logic [1:0]   b0_rsp_trie_valid,
  input  logic [63:0]  b0_rsp_trie_node0,
  input  logic [63:0]  b0_rsp_trie_node1,

  // bank 1
  output logic         b1_req_mac_valid,
  output logic [2:0]   b1_req_mac_op,
  output logic [9:0]   b1_req_mac_index,
  output logic [63:0]  b1_req_mac_key,
  output logic [33:0]  b1_req_mac_data,
  output logic [1:0]   b1_req_trie_valid,
  output logic [1:0]   b1_req_trie_write,
  output logic [7:0]   b1_req_trie_addr0,
  output logic [7:0]   b1_req_trie_addr1,
  output logic [63:0]  b1_req_trie_wdata,
  input  logic         b1_rsp_mac_valid,
  input  logic         b1_rsp_mac_hit,
  input  logic [1:0]   b1_rsp_mac_ecc,
  input  logic [26:0]  b1_rsp_mac_data,
  input  logic [63:0]  b1_rsp_mac_key,
  input  logic         b1_rsp_mac_hitbit,
  input  logic         b1_rsp_mac_aged,
  input  logic         b1_rsp_write_retired,
  input  logic [1:0]   b1_rsp_trie_valid,
  input  logic [63:0]  b1_rsp_trie_node0,
  input  logic [63:0]  b1_rsp_trie_node1,

  // bank 2
  output logic         b2_req_mac_valid,
  output logic [2:0]   b2_req_mac_op,
  output logic [9:0]   b2_req_mac_index,
  output logic [63:0]  b2_req_mac_key,
  output logic [33:0]  b2_req_mac_data,
  output logic [1:0]   b2_req_trie_valid,
  output logic [1:0]   b2_req_trie_write,
  output logic [7:0]   b2_req_trie_addr0,
  output logic [7:0]   b2_req_trie_addr1,
  output logic [63:0]  b2_req_trie_wdata,
  input  logic         b2_rsp_mac_valid,
  input  logic         b2_rsp_mac_hit,
  input  logic [1:0]   b2_rsp_mac_ecc,
  input  logic [26:0]  b2_rsp_mac_data,
  input  logic [63:0]  b2_rsp_mac_key,
  input  logic         b2_rsp_mac_hitbit,
  input  logic         b2_rsp_mac_aged,
  input  logic         b2_rsp_write_retired,
  input  logic [1:0]   b2_rsp_trie_valid,
  input  logic [63:0]  b2_rsp_trie_node0,
  input  logic [63:0]  b2_rsp_trie_node1,

  // bank 3
  output logic         b3_req_mac_valid,
  output logic [2:0]   b3_req_mac_op,
  output logic [9:0]   b3_req_mac_index,
  output logic [63:0]  b3_req_mac_key,
  output logic [33:0]  b3_req_mac_data,
  output logic [1:0]   b3_req_trie_valid,
  output logic [1:0]   b3_req_trie_write,
  output logic [7:0]   b3_req_trie_addr0,
  output logic [7:0]   b3_req_trie_addr1,
  output logic [63:0]  b3_req_trie_wdata,
  input  logic         b3_rsp_mac_valid,
  input  logic         b3_rsp_mac_hit,
  input  logic [1:0]   b3_rsp_mac_ecc,
  input  logic [26:0]  b3_rsp_mac_data,
  input  logic [63:0]  b3_rsp_mac_key,
  input  logic         b3_rsp_mac_hitbit,
  input  logic         b3_rsp_mac_aged,
  input  logic         b3_rsp_write_retired,
  input  logic [1:0]   b3_rsp_trie_valid,
  input  logic [63:0]  b3_rsp_trie_node0,
  input  logic [63:0]  b3_rsp_trie_node1
);

  import fib_pkg::*;

  // Level 0 is requested two cycles after lkp_valid, straight from the input
  // register; lane j is then busy at frame residues C0 + 2j and C0 + 2j + 1.
  localparam int C0 = 2;
  localparam int ENGINE_LATENCY = C0 + TRIE_LEVELS * TRIE_STEP_CYCLES + 1;
  localparam int IDS = 38;

  // the layer-2 record is written 13 cycles after lkp_valid (SA slot 4, bank
  // access to the response register 8, decode 1)
  localparam int RECORD_DELAY = 4 + 1 + BANK_ACCESS_CYCLES + 1;

  // best-match length that stands for no match; no prefix is this long
  localparam logic [6:0] NO_MATCH_LEN = 7'h7f;

  assign scan_out = 8'd0;

  // frame counter
  logic [1:0] frame;
  logic [1:0] frame_next;

  assign frame_next = frame == 2'd2 ? 2'd0 : frame + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame_next;
    end
  end

  // Assertions are armed by the first reset: before it, simulation starts
  // from random state, in which they mean nothing.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && lkp_valid) begin
      assert (frame == 2'd0);
    end
  end

  // The ingress counts the same frame from the same reset release. Both
  // counters must step on every clk edge, also while the root gate is closed,
  // or an age step that wakes the engine alone moves its slots off the
  // ingress's launch phase.
  logic       check_rst_n_q = 1'b0;
  logic [1:0] check_frame_next_q = 2'd0;

  always @(posedge clk) begin
    check_rst_n_q <= rst_n;
    check_frame_next_q <= frame_next;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!check_rst_n_q || frame == check_frame_next_q);
    end
  end

  // lookup input register
  logic        lookup_enable;
  logic        lkp_q_valid;
  logic        lkp_q_enabled;
  logic [47:0] lkp_q_da;
  logic [47:0] lkp_q_sa;
  logic [11:0] lkp_q_vlan;
  logic [5:0]  lkp_q_port;
  logic [1:0]  lkp_q_l3;
  logic [53:0] lkp_q_ip;
  logic [23:0] lkp_q_fl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_q_valid <= 1'b0;
    end else begin
      lkp_q_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lkp_valid) begin
      lkp_q_enabled <= lookup_enable;
      lkp_q_da <= lkp_da;
      lkp_q_sa <= lkp_sa;
      lkp_q_vlan <= lkp_vlan;
      lkp_q_port <= lkp_port;
      lkp_q_l3 <= lkp_l3;
      lkp_q_ip <= lkp_ip[53:0];
      lkp_q_fl <= lkp_fl;
    end
  end

  // register access input register
  logic        csr_q_req;
  logic        csr_q_write;
  logic [7:0]  csr_q_addr;
  logic [31:0] csr_q_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_q_req <= 1'b0;
    end else begin
      csr_q_req <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      csr_q_write <= csr_write;
      csr_q_addr <= csr_addr;
      csr_q_wdata <= csr_wdata;
    end
  end

  // wake logic and root clock gate
  logic       maint_busy;
  logic [6:0] wake_timer;
  logic       gate_enable;
  logic       gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_timer <= 7'd0;
    end else if (lkp_q_valid) begin
      wake_timer <= 7'(ENGINE_LATENCY - 1);
    end else if (wake_timer != 7'd0) begin
      wake_timer <= wake_timer - 7'd1;
    end
  end

  // The reset reaches the gate enable through a register, so that the rst_n
  // port, timed from the registers' mean clock arrival, never meets the early
  // clock at the root gate. The gate then opens one cycle into the reset.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  assign gate_enable = reset_seen || lkp_q_valid || csr_q_req || wake_timer != 7'd0 || maint_busy;

  fib_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Lookup id: the frame number modulo 38, the fewest frames that cover a
  // lookup's life in the address and result stores (an even count, for the
  // IPv6 rows). While the gate is closed no lookup is in flight, so a count that
  // stops then cannot alias a live id.
  logic [5:0] lookup_id;
  logic [5:0] lookup_id_next;

  assign lookup_id_next = frame != 2'd2 ? lookup_id : lookup_id == 6'(IDS - 1) ? 6'd0 : lookup_id + 6'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lookup_id <= 6'd0;
    end else begin
      lookup_id <= lookup_id_next;
    end
  end

  // launch fields
  logic        launch_routed;
  logic        launch_ipv6;
  logic [53:0] launch_address;

  assign launch_routed = lkp_q_l3 == L3_IPV4 || lkp_q_l3 == L3_IPV6;
  assign launch_ipv6 = lkp_q_l3 == L3_IPV6;
  assign launch_address = launch_ipv6 ? lkp_q_ip[53:0] : {lkp_q_ip[53:32], 32'd0};

  // maintenance side
  logic        learn_enable;
  logic        ev_valid;
  logic        ev_kind;
  logic [11:0] ev_vlan;
  logic [47:0] ev_mac;
  logic [5:0]  ev_port;
  logic        ev_full;
  logic        slot_maint;
  logic [3:0]       m_valid;
  logic [3:0][2:0]  m_op;
  logic [3:0][9:0]  m_index;
  logic [3:0][63:0] m_key;
  logic [3:0][33:0] m_data;
  logic [3:0]       mrsp_valid;
  logic [3:0]       mrsp_hit;
  logic [3:0][1:0]  mrsp_ecc;
  logic [3:0][26:0] mrsp_data;
  logic [3:0][63:0] mrsp_key;
  logic [3:0]       mrsp_hitbit;
  logic [3:0]       mrsp_aged;
  logic [3:0]       write_retired;
  logic        tq_valid;
  logic        tq_write;
  logic [2:0]  tq_lane;
  logic [7:0]  tq_node;
  logic [63:0] tq_wdata;
  logic        tq_done;
  logic [63:0] tq_rdata;
  logic        cnt_ecc_corrected;
  logic        cnt_trie_parity;

  assign slot_maint = frame == 2'd2;

  fib_engine_maint u_maint (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .csr_req          (csr_q_req),
    .csr_write        (csr_q_write),
    .csr_addr         (csr_q_addr),
    .csr_wdata        (csr_q_wdata),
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

  // MAC requests
  logic [3:0]       req_mac_valid;
  logic [3:0][2:0]  req_mac_op;
  logic [3:0][9:0]  req_mac_index;
  logic [3:0][63:0] req_mac_key;
  logic [3:0][33:0] req_mac_data;
  logic        owner_da;
  logic        owner_sa;
  logic        owner_maint;
  logic        owner_enabled;
  logic        owner_routed;
  logic [11:0] owner_vlan;
  logic [47:0] owner_sa_mac;
  logic [5:0]  owner_port;

  fib_engine_sched u_sched (
    .clk           (gclk),
    .rst_n         (rst_n),
    .frame         (frame),
    .launch_valid  (lkp_q_valid),
    .launch_enabled(lkp_q_enabled),
    .launch_routed (launch_routed),
    .launch_vlan   (lkp_q_vlan),
    .launch_da     (lkp_q_da),
    .launch_sa     (lkp_q_sa),
    .launch_port   (lkp_q_port),
    .m_valid       (m_valid),
    .m_op          (m_op),
    .m_index       (m_index),
    .m_key         (m_key),
    .m_data        (m_data),
    .req_mac_valid (req_mac_valid),
    .req_mac_op    (req_mac_op),
    .req_mac_index (req_mac_index),
    .req_mac_key   (req_mac_key),
    .req_mac_data  (req_mac_data),
    .rsp_da        (owner_da),
    .rsp_sa        (owner_sa),
    .rsp_maint     (owner_maint),
    .rsp_enabled   (owner_enabled),
    .rsp_routed    (owner_routed),
    .rsp_vlan      (owner_vlan),
    .rsp_sa_mac    (owner_sa_mac),
    .rsp_port      (owner_port)
  );

  // MAC responses and the layer-2 result
  logic [3:0]       rsp_mac_valid;
  logic [3:0]       rsp_mac_hit;
  logic [3:0][1:0]  rsp_mac_ecc;
  logic [3:0][26:0] rsp_mac_data;
  logic [3:0][63:0] rsp_mac_key;
  logic [3:0]       rsp_mac_hitbit;
  logic [3:0]       rsp_mac_aged;
  logic [3:0]       rsp_write_retired;
  logic        record_valid;
  logic [5:0]  record_id;
  logic [33:0] record;

  fib_engine_mac #(
    .IDS         (IDS),
    .RECORD_DELAY(RECORD_DELAY)
  ) u_mac (
    .clk              (gclk),
    .rst_n            (rst_n),
    .frame_index      (lookup_id),
    .rsp_mac_valid    (rsp_mac_valid),
    .rsp_mac_hit      (rsp_mac_hit),
    .rsp_mac_ecc      (rsp_mac_ecc),
    .rsp_mac_data     (rsp_mac_data),
    .rsp_mac_key      (rsp_mac_key),
    .rsp_mac_hitbit   (rsp_mac_hitbit),
    .rsp_mac_aged     (rsp_mac_aged),
    .rsp_write_retired(rsp_write_retired),
    .owner_da         (owner_da),
    .owner_sa         (owner_sa),
    .owner_maint      (owner_maint),
    .owner_enabled    (owner_enabled),
    .owner_routed     (owner_routed),
    .owner_vlan       (owner_vlan),
    .owner_sa_mac     (owner_sa_mac),
    .owner_port       (owner_port),
    .learn_enable     (learn_enable),
    .ev_full          (ev_full),
    .ev_valid         (ev_valid),
    .ev_kind          (ev_kind),
    .ev_vlan          (ev_vlan),
    .ev_mac           (ev_mac),
    .ev_port          (ev_port),
    .mrsp_valid       (mrsp_valid),
    .mrsp_hit         (mrsp_hit),
    .mrsp_ecc         (mrsp_ecc),
    .mrsp_data        (mrsp_data),
    .mrsp_key         (mrsp_key),
    .mrsp_hitbit      (mrsp_hitbit),
    .mrsp_aged        (mrsp_aged),
    .write_retired    (write_retired),
    .cnt_ecc_corrected(cnt_ecc_corrected),
    .record_valid     (record_valid),
    .record_id        (record_id),
    .record           (record)
  );

  // walk address store
  logic [7:0][5:0] nibble_id;
  logic [7:0]      nibble_high;
  logic [7:0][3:0] nibble;

  fib_engine_addr #(
    .IDS(IDS)
  ) u_addr (
    .clk          (gclk),
    .write_valid  (lkp_q_valid),
    .write_ipv6   (launch_ipv6),
    .write_id     (lookup_id),
    .write_address(launch_address),
    .read_id      (nibble_id),
    .read_high    (nibble_high),
    .read_nibble  (nibble)
  );

  // register-port trie access in the lane's free cycle
  logic [7:0]       lane_free;
  logic             access_issue;
  logic             access_busy;
  logic [7:0]       lane_access;
  logic [6:0]       access_read_pipe;
  logic [63:0]      trie_wdata;
  logic [7:0][50:0] lane_node;

  for (genvar lane = 0; lane < TRIE_LANES; lane++) begin : g_free
    assign lane_free[lane] = frame_next == 2'((C0 + 2 * lane + 2) % 3);
    assign lane_access[lane] = access_issue && tq_lane == 3'(lane);
  end

  assign access_issue = tq_valid && !access_busy && lane_free[tq_lane];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_read_pipe <= '0;
      tq_done <= 1'b0;
    end else begin
      access_busy <= (access_busy || access_issue) && !tq_done;
      access_read_pipe <= {access_read_pipe[5:0], access_issue && !tq_write};
      tq_done <= (access_issue && tq_write) || access_read_pipe[BANK_ACCESS_CYCLES - 1];
    end
  end

  // The trie write word is the maintenance side's tq_wdata register, held until
  // tq_done, so it is stable from the request register to the bank's input.
  assign trie_wdata = tq_wdata;

  // reserved node bits 63:51 are written 0 and read back as 0
  assign tq_rdata = {13'd0, lane_node[tq_lane]};

  // trie lanes
  logic [7:0]       lane_in_present;
  logic [7:0]       lane_in_walking;
  logic [7:0]       lane_in_ipv6;
  logic [7:0][6:0]  lane_in_best_len;
  logic [7:0][9:0]  lane_in_best_base;
  logic [7:0][4:0]  lane_in_best_offset;
  logic [7:0]       lane_in_bad_node;
  logic [7:0][6:0]  lane_in_previous_len;
  logic [7:0][9:0]  lane_in_previous_nh;
  logic [7:0][7:0]  lane_in_node;
  logic [7:0]       lane_out_present;
  logic [7:0]       lane_out_walking;
  logic [7:0]       lane_out_high;
  logic [7:0]       lane_out_ipv6;
  logic [7:0][5:0]  lane_out_id;
  logic [7:0][6:0]  lane_out_best_len;
  logic [7:0][9:0]  lane_out_best_base;
  logic [7:0][4:0]  lane_out_best_offset;
  logic [7:0]       lane_out_bad_node;
  logic [7:0][6:0]  lane_out_previous_len;
  logic [7:0][9:0]  lane_out_previous_nh;
  logic [7:0][7:0]  lane_out_node;
  logic [7:0]       lane_req_valid;
  logic [7:0]       lane_req_write;
  logic [7:0][7:0]  lane_req_addr;
  logic [7:0]       lane_rsp_valid;
  logic [7:0][50:0] lane_rsp_node;

  // lane 0 takes new lookups at residue C0 and level 8 from lane 7 at C0 + 1
  assign lane_in_present[0] = lkp_q_valid || lane_out_present[7];
  assign lane_in_walking[0] = lkp_q_valid ? lkp_q_enabled && launch_routed && lkp_q_fl[FL_NODE_VALID] : lane_out_walking[7];
  assign lane_in_ipv6[0] = lkp_q_valid ? launch_ipv6 : lane_out_ipv6[7];
  assign lane_in_best_len[0] = !lkp_q_valid ? lane_out_best_len[7] : lkp_q_fl[FL_NH_VALID] ? {3'd0, lkp_q_fl[FL_LEN_LSB +: 4]} : NO_MATCH_LEN;
  assign lane_in_best_base[0] = lkp_q_valid ? lkp_q_fl[FL_NH_LSB +: 10] : lane_out_best_base[7];
  assign lane_in_best_offset[0] = lkp_q_valid ? 5'd0 : lane_out_best_offset[7];
  assign lane_in_bad_node[0] = !lkp_q_valid && lane_out_bad_node[7];
  assign lane_in_previous_len[0] = lane_out_previous_len[7];
  assign lane_in_previous_nh[0] = lane_out_previous_nh[7];
  assign lane_in_node[0] = lkp_q_valid ? lkp_q_fl[FL_NODE_LSB +: 8] : lane_out_node[7];

  // lanes 1 to 7 take the previous lane; level 13 in lane 5 is the last
  for (genvar lane = 1; lane < TRIE_LANES; lane++) begin : g_chain
    if (lane == 6) begin : g_after_last
      assign lane_in_present[lane] = lane_out_present[lane-1] && !lane_out_high[lane-1];
      assign lane_in_walking[lane] = lane_out_walking[lane-1] && !lane_out_high[lane-1];
    end else begin : g_next
      assign lane_in_present[lane] = lane_out_present[lane-1];
      assign lane_in_walking[lane] = lane_out_walking[lane-1];
    end
    assign lane_in_ipv6[lane] = lane_out_ipv6[lane-1];
    assign lane_in_best_len[lane] = lane_out_best_len[lane-1];
    assign lane_in_best_base[lane] = lane_out_best_base[lane-1];
    assign lane_in_best_offset[lane] = lane_out_best_offset[lane-1];
    assign lane_in_bad_node[lane] = lane_out_bad_node[lane-1];
    assign lane_in_previous_len[lane] = lane_out_previous_len[lane-1];
    assign lane_in_previous_nh[lane] = lane_out_previous_nh[lane-1];
    assign lane_in_node[lane] = lane_out_node[lane-1];
  end

  for (genvar lane = 0; lane < TRIE_LANES; lane++) begin : g_lane
    fib_engine_lane #(
      .LANE        (lane),
      .C0          (C0),
      .IDS         (IDS)
    ) u_lane (
      .clk           (gclk),
      .rst_n         (rst_n),
      .frame         (frame),
      .frame_next    (frame_next),
      .frame_index   (lookup_id),
      .frame_index_next(lookup_id_next),
      .in_present    (lane_in_present[lane]),
      .in_walking    (lane_in_walking[lane]),
      .in_ipv6       (lane_in_ipv6[lane]),
      .in_best_len   (lane_in_best_len[lane]),
      .in_best_base  (lane_in_best_base[lane]),
      .in_best_offset(lane_in_best_offset[lane]),
      .in_bad_node   (lane_in_bad_node[lane]),
      .in_previous_len(lane_in_previous_len[lane]),
      .in_previous_nh(lane_in_previous_nh[lane]),
      .in_node       (lane_in_node[lane]),
      .access_issue  (lane_access[lane]),
      .access_write  (tq_write),
      .access_node   (tq_node),
      .req_valid     (lane_req_valid[lane]),
      .req_write     (lane_req_write[lane]),
      .req_addr      (lane_req_addr[lane]),
      .rsp_valid     (lane_rsp_valid[lane]),
      .rsp_node      (lane_rsp_node[lane]),
      .node_q        (lane_node[lane]),
      .nibble_id     (nibble_id[lane]),
      .nibble_high   (nibble_high[lane]),
      .nibble        (nibble[lane]),
      .out_present   (lane_out_present[lane]),
      .out_walking   (lane_out_walking[lane]),
      .out_high      (lane_out_high[lane]),
      .out_ipv6      (lane_out_ipv6[lane]),
      .out_id        (lane_out_id[lane]),
      .out_best_len  (lane_out_best_len[lane]),
      .out_best_base (lane_out_best_base[lane]),
      .out_best_offset(lane_out_best_offset[lane]),
      .out_node      (lane_out_node[lane]),
      .out_bad_node  (lane_out_bad_node[lane]),
      .out_previous_len(lane_out_previous_len[lane]),
      .out_previous_nh(lane_out_previous_nh[lane])
    );
  end

  // parity errors of up to eight lanes in one cycle, counted out one a cycle
  logic [7:0] parity_q;
  logic [3:0] parity_backlog;
  logic [3:0] parity_sum;

  always_comb begin
    parity_sum = parity_backlog;
    for (int lane = 0; lane < TRIE_LANES; lane++) begin
      parity_sum = parity_sum + {3'd0, parity_q[lane]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      parity_q <= '0;
      parity_backlog <= 4'd0;
      cnt_trie_parity <= 1'b0;
    end else begin
      parity_q <= lane_out_bad_node;
      parity_backlog <= parity_sum - {3'd0, parity_sum != 4'd0};
      cnt_trie_parity <= parity_sum != 4'd0;
    end
  end

  // result stage
  fib_engine_result #(
    .IDS         (IDS),
    .NO_MATCH_LEN(NO_MATCH_LEN)
  ) u_result (
    .clk            (gclk),
    .rst_n          (rst_n),
    .record_valid   (record_valid),
    .record_id      (record_id),
    .record         (record),
    .walk_present   (lane_out_present[5] && lane_out_high[5]),
    .walk_id        (lane_out_id[5]),
    .walk_best_len  (lane_out_best_len[5]),
    .walk_best_base (lane_out_best_base[5]),
    .walk_best_offset(lane_out_best_offset[5]),
    .walk_bad_node  (lane_out_bad_node[5]),
    .walk_previous_len(lane_out_previous_len[5]),
    .walk_previous_nh(lane_out_previous_nh[5]),
    .lres_valid     (lres_valid),
    .lres_flags     (lres_flags),
    .lres_class     (lres_class),
    .lres_port      (lres_port),
    .lres_group     (lres_group),
    .lres_nh        (lres_nh)
  );

  // bank 0 port
  assign b0_req_mac_valid = req_mac_valid[0];
  assign b0_req_mac_op = req_mac_op[0];
  assign b0_req_mac_index = req_mac_index[0];
  assign b0_req_mac_key = req_mac_key[0];
  assign b0_req_mac_data = req_mac_data[0];
  assign b0_req_trie_valid = {lane_req_valid[1], lane_req_valid[0]};
  assign b0_req_trie_write = {lane_req_write[1], lane_req_write[0]};
  assign b0_req_trie_addr0 = lane_req_addr[0];
  assign b0_req_trie_addr1 = lane_req_addr[1];
  assign b0_req_trie_wdata = trie_wdata;
  assign rsp_mac_valid[0] = b0_rsp_mac_valid;
  assign rsp_mac_hit[0] = b0_rsp_mac_hit;
  assign rsp_mac_ecc[0] = b0_rsp_mac_ecc;
  assign rsp_mac_data[0] = b0_rsp_mac_data;
  assign rsp_mac_key[0] = b0_rsp_mac_key;
  assign rsp_mac_hitbit[0] = b0_rsp_mac_hitbit;
  assign rsp_mac_aged[0] = b0_rsp_mac_aged;
  assign rsp_write_retired[0] = b0_rsp_write_retired;
  assign lane_rsp_valid[0] = b0_rsp_trie_valid[0];
  assign lane_rsp_valid[1] = b0_rsp_trie_valid[1];
  assign lane_rsp_node[0] = b0_rsp_trie_node0[50:0];
  assign lane_rsp_node[1] = b0_rsp_trie_node1[50:0];

  // bank 1 port
  assign b1_req_mac_valid = req_mac_valid[1];
  assign b1_req_mac_op = req_mac_op[1];
  assign b1_req_mac_index = req_mac_index[1];
  assign b1_req_mac_key = req_mac_key[1];
  assign b1_req_mac_data = req_mac_data[1];
  assign b1_req_trie_valid = {lane_req_valid[3], lane_req_valid[2]};
  assign b1_req_trie_write = {lane_req_write[3], lane_req_write[2]};
  assign b1_req_trie_addr0 = lane_req_addr[2];
  assign b1_req_trie_addr1 = lane_req_addr[3];
  assign b1_req_trie_wdata = trie_wdata;
  assign rsp_mac_valid[1] = b1_rsp_mac_valid;
  assign rsp_mac_hit[1] = b1_rsp_mac_hit;
  assign rsp_mac_ecc[1] = b1_rsp_mac_ecc;
  assign rsp_mac_data[1] = b1_rsp_mac_data;
  assign rsp_mac_key[1] = b1_rsp_mac_key;
  assign rsp_mac_hitbit[1] = b1_rsp_mac_hitbit;
  assign rsp_mac_aged[1] = b1_rsp_mac_aged;
  assign rsp_write_retired[1] = b1_rsp_write_retired;
  assign lane_rsp_valid[2] = b1_rsp_trie_valid[0];
  assign lane_rsp_valid[3] = b1_rsp_trie_valid[1];
  assign lane_rsp_node[2] = b1_rsp_trie_node0[50:0];
  assign lane_rsp_node[3] = b1_rsp_trie_node1[50:0];

  // bank 2 port
  assign b2_req_mac_valid = req_mac_valid[2];
  assign b2_req_mac_op = req_mac_op[2];
  assign b2_req_mac_index = req_mac_index[2];
  assign b2_req_mac_key = req_mac_key[2];
  assign b2_req_mac_data = req_mac_data[2];
  assign b2_req_trie_valid = {lane_req_valid[5], lane_req_valid[4]};
  assign b2_req_trie_write = {lane_req_write[5], lane_req_write[4]};
  assign b2_req_trie_addr0 = lane_req_addr[4];
  assign b2_req_trie_addr1 = lane_req_addr[5];
  assign b2_req_trie_wdata = trie_wdata;
  assign rsp_mac_valid[2] = b2_rsp_mac_valid;
  assign rsp_mac_hit[2] = b2_rsp_mac_hit;
  assign rsp_mac_ecc[2] = b2_rsp_mac_ecc;
  assign rsp_mac_data[2] = b2_rsp_mac_data;
  assign rsp_mac_key[2] = b2_rsp_mac_key;
  assign rsp_mac_hitbit[2] = b2_rsp_mac_hitbit;
  assign rsp_mac_aged[2] = b2_rsp_mac_aged;
  assign rsp_write_retired[2] = b2_rsp_write_retired;
  assign lane_rsp_valid[4] = b2_rsp_trie_valid[0];
  assign lane_rsp_valid[5] = b2_rsp_trie_valid[1];
  assign lane_rsp_node[4] = b2_rsp_trie_node0[50:0];
  assign lane_rsp_node[5] = b2_rsp_trie_node1[50:0];

  // bank 3 port
  assign b3_req_mac_valid = req_mac_valid[3];
  assign b3_req_mac_op = req_mac_op[3];
  assign b3_req_mac_index = req_mac_index[3];
  assign b3_req_mac_key = req_mac_key[3];
  assign b3_req_mac_data = req_mac_data[3];
  assign b3_req_trie_valid = {lane_req_valid[7], lane_req_valid[6]};
  assign b3_req_trie_write = {lane_req_write[7], lane_req_write[6]};
  assign b3_req_trie_addr0 = lane_req_addr[6];
  assign b3_req_trie_addr1 = lane_req_addr[7];
  assign b3_req_trie_wdata = trie_wdata;
  assign rsp_mac_valid[3] = b3_rsp_mac_valid;
  assign rsp_mac_hit[3] = b3_rsp_mac_hit;
  assign rsp_mac_ecc[3] = b3_rsp_mac_ecc;
  assign rsp_mac_data[3] = b3_rsp_mac_data;
  assign rsp_mac_key[3] = b3_rsp_mac_key;
  assign rsp_mac_hitbit[3] = b3_rsp_mac_hitbit;
  assign rsp_mac_aged[3] = b3_rsp_mac_aged;
  assign rsp_write_retired[3] = b3_rsp_write_retired;
  assign lane_rsp_valid[6] = b3_rsp_trie_valid[0];
  assign lane_rsp_valid[7] = b3_rsp_trie_valid[1];
  assign lane_rsp_node[6] = b3_rsp_trie_node0[50:0];
  assign lane_rsp_node[7] = b3_rsp_trie_node1[50:0];

endmodule
