// Result assembly: next-hop and multicast reads, egress port map and the result output register.
// Stage 1 registers the engine's result and pops its tag. Stage 2 reads the next-hop macro
// selected by nh[9:8] and, when the multicast map is used, the multicast table. Stage 3
// registers the table words, and stage 4 selects the port map and loads the result register.
// Register-port accesses to these tables take a cycle in which stage 1 holds no result.
// The result output register sits at the header input register's gate depth, on the ungated clock,
// so that the two port registers' clock arrivals agree. Every other register sits behind the
// region's root clock gate, open while a result comes in or is in stages 1 to 3, while a
// register-port table access is under way, and in reset; the table macros keep the ungated clock.
module fib_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup result from the engine
  input  logic         lres_valid,
  input  logic [18:0]  lres_flags,
  input  logic [8:0]   lres_class,
  input  logic [5:0]   lres_port,
  input  logic [7:0]   lres_group,
  input  logic [9:0]   lres_nh,

  // tag FIFO pop
  output logic         tag_pop,
  input  logic [37:0]  tag_pop_data,

  // next-hop table macros
  output logic [3:0]   nexthop_ce,
  output logic [3:0]   nexthop_we,
  output logic [7:0]   nexthop_addr,
  output logic [63:0]  nexthop_wdata,
  input  logic [255:0] nexthop_rdata,

  // multicast table macro
  output logic         mcast_ce,
  output logic         mcast_we,
  output logic [7:0]   mcast_addr,
  output logic [63:0]  mcast_wdata,
  input  logic [63:0]  mcast_rdata,

  // register-port table access
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [9:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata,

  // result
  output logic         res_valid,
  output logic [191:0] res_data
);

  import fib_pkg::*;

  localparam logic [1:0] TABLE_NEXTHOP = 2'd1;
  localparam logic [1:0] TABLE_MCAST = 2'd2;

  // flag positions within lres_flags (result bits 50:32)
  localparam int FLAG_DA_HIT = RES_DA_HIT - RES_DA_HIT;
  localparam int FLAG_MCAST = RES_MCAST - RES_DA_HIT;
  localparam int FLAG_FLOOD = RES_FLOOD - RES_DA_HIT;
  localparam int FLAG_L3_VALID = RES_L3_VALID - RES_DA_HIT;
  localparam int FLAG_LPM_HIT = RES_LPM_HIT - RES_DA_HIT;

  // stage 1
  logic        s1_valid;
  logic [18:0] s1_flags;
  logic [8:0]  s1_class;
  logic [5:0]  s1_port;
  logic [7:0]  s1_group;
  logic [9:0]  s1_nh;
  logic [31:0] s1_tag;
  logic [5:0]  s1_in_port;
  logic        s1_select_l3;
  logic        s1_select_flood;
  logic        s1_select_mcast;
  logic        s1_select_da;
  logic        s1_lpm_hit;

  // stage 2
  logic        s2_valid;
  logic [18:0] s2_flags;
  logic [8:0]  s2_class;
  logic [5:0]  s2_port;
  logic [1:0]  s2_nh_macro;
  logic [31:0] s2_tag;
  logic [5:0]  s2_in_port;
  logic [3:0]  s2_select;
  logic        s2_lpm_hit;

  // stage 3
  logic        s3_valid;
  logic [18:0] s3_flags;
  logic [8:0]  s3_class;
  logic [5:0]  s3_port;
  logic [31:0] s3_tag;
  logic [5:0]  s3_in_port;
  logic [3:0]  s3_select;
  logic        s3_lpm_hit;
  logic [63:0] s3_next_hop;
  logic [63:0] s3_mcast_map;

  // stage 4
  logic        select_l3;
  logic        select_flood;
  logic        select_mcast;
  logic        select_da;
  logic [63:0] ingress_mask;
  logic [63:0] next_hop_map;
  logic [63:0] port_map;

  // table access
  logic        table_nexthop;
  logic        table_mcast;
  logic        table_grant;
  logic        table_access_q;
  logic        table_read_q;
  logic        table_mcast_q;
  logic [1:0]  table_macro_q;
  logic [63:0] nexthop_word [4];
  logic        clock_enable;
  logic        gclk;

  for (genvar k = 0; k < 4; k++) begin : g_nexthop_word
    assign nexthop_word[k] = nexthop_rdata[64*k +: 64];
  end

  // region clock gate: a gated register changes only with a valid in stages 1 to 3, on a
  // register-port table request or while one is answered, and in reset
  assign clock_enable = lres_valid || s1_valid || s2_valid || s3_valid || tbl_req || table_access_q || tbl_done || !rst_n;

  fib_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // stage 1: engine result and tag
  assign tag_pop = lres_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lres_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (lres_valid) begin
      s1_flags <= lres_flags;
      s1_class <= lres_class;
      s1_port <= lres_port;
      s1_group <= lres_group;
      s1_nh <= lres_nh;
      s1_tag <= tag_pop_data[31:0];
      s1_in_port <= tag_pop_data[37:32];
    end
  end

  // port map selection, in priority order
  assign s1_lpm_hit = s1_flags[FLAG_LPM_HIT];
  assign s1_select_l3 = s1_flags[FLAG_L3_VALID];
  assign s1_select_flood = !s1_select_l3 && s1_flags[FLAG_FLOOD];
  assign s1_select_mcast = !s1_select_l3 && !s1_flags[FLAG_FLOOD] && s1_flags[FLAG_MCAST];
  assign s1_select_da = !s1_select_l3 && !s1_flags[FLAG_FLOOD] && !s1_flags[FLAG_MCAST] && s1_flags[FLAG_DA_HIT];

  // stage 2: table reads
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_valid) begin
      s2_flags <= s1_flags;
      s2_class <= s1_flags[FLAG_DA_HIT] ? s1_class : 9'd0;
      s2_port <= s1_port;
      s2_nh_macro <= s1_nh[9:8];
      s2_tag <= s1_tag;
      s2_in_port <= s1_in_port;
      s2_select <= {s1_select_da, s1_select_mcast, s1_select_flood, s1_select_l3};
      s2_lpm_hit <= s1_lpm_hit;
    end
  end

  // stage 3: table words
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_flags <= s2_flags;
      s3_class <= s2_class;
      s3_port <= s2_port;
      s3_tag <= s2_tag;
      s3_in_port <= s2_in_port;
      s3_select <= s2_select;
      s3_lpm_hit <= s2_lpm_hit;
      s3_next_hop <= s2_lpm_hit ? nexthop_word[s2_nh_macro] : 64'h0;
      s3_mcast_map <= s2_select[2] ? mcast_rdata : 64'h0;
    end
  end

  // stage 4: port map and result register
  assign select_l3 = s3_select[0];
  assign select_flood = s3_select[1];
  assign select_mcast = s3_select[2];
  assign select_da = s3_select[3];
  assign ingress_mask = ~(64'h1 << s3_in_port);
  assign next_hop_map = s3_lpm_hit ? 64'h1 << s3_next_hop[5:0] : 64'h0;

  always_comb begin
    port_map = 64'h0;
    if (select_l3) begin
      port_map = next_hop_map;
    end
    if (select_flood) begin
      port_map = ingress_mask;
    end
    if (select_mcast) begin
      port_map = s3_mcast_map & ingress_mask;
    end
    if (select_da) begin
      port_map = (64'h1 << s3_port) & ingress_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      res_data <= {s3_next_hop, port_map, 4'h0, s3_class, s3_flags, s3_tag};
    end
  end

  // register-port access in a cycle without a stage 1 result
  assign table_nexthop = tbl_table == TABLE_NEXTHOP;
  assign table_mcast = tbl_table == TABLE_MCAST;
  assign table_grant = tbl_req && (table_nexthop || table_mcast) && !s1_valid && !table_access_q && !tbl_done;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_access_q <= 1'b0;
      table_read_q <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_access_q <= table_grant;
      table_read_q <= table_grant && !tbl_write;
      tbl_done <= table_access_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_grant) begin
      table_mcast_q <= table_mcast;
      table_macro_q <= tbl_index[9:8];
    end
  end

  always_ff @(posedge gclk) begin
    if (table_read_q) begin
      tbl_rdata <= table_mcast_q ? mcast_rdata : nexthop_word[table_macro_q];
    end
  end

  // table macro ports
  for (genvar k = 0; k < 4; k++) begin : g_nexthop_port
    logic lookup_read;
    logic table_select;

    assign lookup_read = s1_valid && s1_lpm_hit && s1_nh[9:8] == 2'(k);
    assign table_select = table_grant && table_nexthop && tbl_index[9:8] == 2'(k);
    assign nexthop_ce[k] = lookup_read || table_select;
    assign nexthop_we[k] = table_select && tbl_write;
  end

  assign nexthop_addr = table_grant ? tbl_index[7:0] : s1_nh[7:0];
  assign nexthop_wdata = tbl_wdata;

  assign mcast_ce = (s1_valid && s1_select_mcast) || (table_grant && table_mcast);
  assign mcast_we = table_grant && table_mcast && tbl_write;
  assign mcast_addr = table_grant ? tbl_index[7:0] : s1_group;
  assign mcast_wdata = tbl_wdata;

endmodule
