// Alfonsino-FIB lookup slice: ingress, crossbar, result assembly, top tables and register port
// around one engine and four banks.
// Headers are launched on the three-cycle frame into the engine, which reaches the banks through
// one crossbar register stage each way. The engine's result picks up its next-hop entry, its
// multicast map and the header's tag here and leaves on the result register. Software reaches
// the top tables and, through the engine's register port, everything else.
module fib_slice (
  input  logic         clk,
  input  logic         rst_n,

  // headers
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,

  // results
  output logic         res_valid,
  output logic [191:0] res_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  import fib_pkg::*;

  // fixed latency, counted from the launch cycle
  localparam int LAUNCH_TO_ENGINE = 2;
  localparam int ENGINE_LATENCY = 115;
  localparam int RESULT_LATENCY = 4;
  localparam int LAUNCH_TO_RESULT = LAUNCH_TO_ENGINE + ENGINE_LATENCY + RESULT_LATENCY;
  localparam int FRAME = 3;
  localparam int TAG_FIFO_DEPTH = LAUNCH_TO_RESULT / FRAME + 1;
  localparam int TAG_FIFO_WIDTH = TAG_W + 6;

  // resets
  logic        engine_rst_n;
  logic [3:0]  bank_rst_n;
  logic [3:0]  xbar_rst_n;
  logic        ingress_rst_n;
  logic        fifo_rst_n;
  logic        result_rst_n;
  logic        reg_core_rst_n;

  // lookup and result
  logic        lkp_valid;
  logic [47:0] lkp_da;
  logic [47:0] lkp_sa;
  logic [11:0] lkp_vlan;
  logic [5:0]  lkp_port;
  logic [1:0]  lkp_l3;
  logic [63:0] lkp_ip;
  logic [23:0] lkp_fl;
  logic        lres_valid;
  logic [18:0] lres_flags;
  logic [8:0]  lres_class;
  logic [5:0]  lres_port;
  logic [7:0]  lres_group;
  logic [9:0]  lres_nh;

  // tag FIFO
  logic                      tag_push;
  logic [TAG_FIFO_WIDTH-1:0] tag_push_data;
  logic                      tag_pop;
  logic [TAG_FIFO_WIDTH-1:0] tag_pop_data;

  // top table macros
  logic         prefix_ce;
  logic         prefix_we;
  logic [10:0]  prefix_addr;
  logic [38:0]  prefix_wdata;
  logic [38:0]  prefix_rdata;
  logic [3:0]   nexthop_ce;
  logic [3:0]   nexthop_we;
  logic [7:0]   nexthop_addr;
  logic [63:0]  nexthop_wdata;
  logic [255:0] nexthop_rdata;
  logic         mcast_ce;
  logic         mcast_we;
  logic [7:0]   mcast_addr;
  logic [63:0]  mcast_wdata;
  logic [63:0]  mcast_rdata;

  // register port
  logic        front_req;
  logic        front_write;
  logic [15:0] front_addr;
  logic [31:0] front_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;
  logic        csr_req;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_table;
  logic [10:0] tbl_index;
  logic [63:0] tbl_wdata;
  logic        prefix_tbl_done;
  logic [38:0] prefix_tbl_rdata;
  logic        result_tbl_done;
  logic [63:0] result_tbl_rdata;

  // crossbar nets, one element per bank
  logic             engine_req_mac_valid [4];
  logic [2:0]       engine_req_mac_op [4];
  logic [9:0]       engine_req_mac_index [4];
  logic [63:0]      engine_req_mac_key [4];
  logic [33:0]      engine_req_mac_data [4];
  logic [1:0]       engine_req_trie_valid [4];
  logic [1:0]       engine_req_trie_write [4];
  logic [7:0]       engine_req_trie_addr0 [4];
  logic [7:0]       engine_req_trie_addr1 [4];
  logic [63:0]      engine_req_trie_wdata [4];

  logic             bank_req_mac_valid [4];
  logic [2:0]       bank_req_mac_op [4];
  logic [9:0]       bank_req_mac_index [4];
  logic [63:0]      bank_req_mac_key [4];
  logic [33:0]      bank_req_mac_data [4];
  logic [1:0]       bank_req_trie_valid [4];
  logic [1:0]       bank_req_trie_write [4];
  logic [7:0]       bank_req_trie_addr0 [4];
  logic [7:0]       bank_req_trie_addr1 [4];
  logic [63:0]      bank_req_trie_wdata [4];

  logic             bank_rsp_mac_valid [4];
  logic             bank_rsp_mac_hit [4];
  logic [1:0]       bank_rsp_mac_ecc [4];
  logic [26:0]      bank_rsp_mac_data [4];
  logic [63:0]      bank_rsp_mac_key [4];
  logic             bank_rsp_mac_hitbit [4];
  logic             bank_rsp_mac_aged [4];
  logic             bank_rsp_write_retired [4];
  logic [1:0]       bank_rsp_trie_valid [4];
  logic [63:0]      bank_rsp_trie_node0 [4];
  logic [63:0]      bank_rsp_trie_node1 [4];

  logic             engine_rsp_mac_valid [4];
  logic             engine_rsp_mac_hit [4];
  logic [1:0]       engine_rsp_mac_ecc [4];
  logic [26:0]      engine_rsp_mac_data [4];
  logic [63:0]      engine_rsp_mac_key [4];
  logic             engine_rsp_mac_hitbit [4];
  logic             engine_rsp_mac_aged [4];
  logic             engine_rsp_write_retired [4];
  logic [1:0]       engine_rsp_trie_valid [4];
  logic [63:0]      engine_rsp_trie_node0 [4];
  logic [63:0]      engine_rsp_trie_node1 [4];

  // resets
  fib_reset_dist u_reset_dist (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_rst_n  (engine_rst_n),
    .bank_rst_n    (bank_rst_n),
    .xbar_rst_n    (xbar_rst_n),
    .ingress_rst_n (ingress_rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .result_rst_n  (result_rst_n),
    .reg_core_rst_n(reg_core_rst_n)
  );

  // ingress and prefix table
  fib_ingress u_ingress (
    .clk          (clk),
    .rst_n        (ingress_rst_n),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .lkp_valid    (lkp_valid),
    .lkp_da       (lkp_da),
    .lkp_sa       (lkp_sa),
    .lkp_vlan     (lkp_vlan),
    .lkp_port     (lkp_port),
    .lkp_l3       (lkp_l3),
    .lkp_ip       (lkp_ip),
    .lkp_fl       (lkp_fl),
    .tag_push     (tag_push),
    .tag_push_data(tag_push_data),
    .prefix_ce    (prefix_ce),
    .prefix_we    (prefix_we),
    .prefix_addr  (prefix_addr),
    .prefix_wdata (prefix_wdata),
    .prefix_rdata (prefix_rdata),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_table    (tbl_table),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata[38:0]),
    .tbl_done     (prefix_tbl_done),
    .tbl_rdata    (prefix_tbl_rdata)
  );

  fib_sram_2048x39 u_prefix (
    .clk  (clk),
    .ce   (prefix_ce),
    .we   (prefix_we),
    .addr (prefix_addr),
    .wdata(prefix_wdata),
    .rdata(prefix_rdata)
  );

  // tag FIFO
  fib_tag_fifo #(
    .WIDTH(TAG_FIFO_WIDTH),
    .DEPTH(TAG_FIFO_DEPTH)
  ) u_tag_fifo (
    .clk      (clk),
    .rst_n    (fifo_rst_n),
    .scan_en  (scan_en),
    .push     (tag_push),
    .push_data(tag_push_data),
    .pop      (tag_pop),
    .pop_data (tag_pop_data)
  );

  // engine
  fib_engine u_engine (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32]),
    .lkp_valid           (lkp_valid),
    .lkp_da              (lkp_da),
    .lkp_sa              (lkp_sa),
    .lkp_vlan            (lkp_vlan),
    .lkp_port            (lkp_port),
    .lkp_l3              (lkp_l3),
    .lkp_ip              (lkp_ip),
    .lkp_fl              (lkp_fl),
    .lres_valid          (lres_valid),
    .lres_flags          (lres_flags),
    .lres_class          (lres_class),
    .lres_port           (lres_port),
    .lres_group          (lres_group),
    .lres_nh             (lres_nh),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .b0_req_mac_valid    (engine_req_mac_valid[0]),
    .b0_req_mac_op       (engine_req_mac_op[0]),
    .b0_req_mac_index    (engine_req_mac_index[0]),
    .b0_req_mac_key      (engine_req_mac_key[0]),
    .b0_req_mac_data     (engine_req_mac_data[0]),
    .b0_req_trie_valid   (engine_req_trie_valid[0]),
    .b0_req_trie_write   (engine_req_trie_write[0]),
    .b0_req_trie_addr0   (engine_req_trie_addr0[0]),
    .b0_req_trie_addr1   (engine_req_trie_addr1[0]),
    .b0_req_trie_wdata   (engine_req_trie_wdata[0]),
    .b0_rsp_mac_valid    (engine_rsp_mac_valid[0]),
    .b0_rsp_mac_hit      (engine_rsp_mac_hit[0]),
    .b0_rsp_mac_ecc      (engine_rsp_mac_ecc[0]),
    .b0_rsp_mac_data     (engine_rsp_mac_data[0]),
    .b0_rsp_mac_key      (engine_rsp_mac_key[0]),
    .b0_rsp_mac_hitbit   (engine_rsp_mac_hitbit[0]),
    .b0_rsp_mac_aged     (engine_rsp_mac_aged[0]),
    .b0_rsp_write_retired(engine_rsp_write_retired[0]),
    .b0_rsp_trie_valid   (engine_rsp_trie_valid[0]),
    .b0_rsp_trie_node0   (engine_rsp_trie_node0[0]),
    .b0_rsp_trie_node1   (engine_rsp_trie_node1[0]),
    .b1_req_mac_valid    (engine_req_mac_valid[1]),
    .b1_req_mac_op       (engine_req_mac_op[1]),
    .b1_req_mac_index    (engine_req_mac_index[1]),
    .b1_req_mac_key      (engine_req_mac_key[1]),
    .b1_req_mac_data     (engine_req_mac_data[1]),
    .b1_req_trie_valid   (engine_req_trie_valid[1]),
    .b1_req_trie_write   (engine_req_trie_write[1]),
    .b1_req_trie_addr0   (engine_req_trie_addr0[1]),
    .b1_req_trie_addr1   (engine_req_trie_addr1[1]),
    .b1_req_trie_wdata   (engine_req_trie_wdata[1]),
    .b1_rsp_mac_valid    (engine_rsp_mac_valid[1]),
    .b1_rsp_mac_hit      (engine_rsp_mac_hit[1]),
    .b1_rsp_mac_ecc      (engine_rsp_mac_ecc[1]),
    .b1_rsp_mac_data     (engine_rsp_mac_data[1]),
    .b1_rsp_mac_key      (engine_rsp_mac_key[1]),
    .b1_rsp_mac_hitbit   (engine_rsp_mac_hitbit[1]),
    .b1_rsp_mac_aged     (engine_rsp_mac_aged[1]),
    .b1_rsp_write_retired(engine_rsp_write_retired[1]),
    .b1_rsp_trie_valid   (engine_rsp_trie_valid[1]),
    .b1_rsp_trie_node0   (engine_rsp_trie_node0[1]),
    .b1_rsp_trie_node1   (engine_rsp_trie_node1[1]),
    .b2_req_mac_valid    (engine_req_mac_valid[2]),
    .b2_req_mac_op       (engine_req_mac_op[2]),
    .b2_req_mac_index    (engine_req_mac_index[2]),
    .b2_req_mac_key      (engine_req_mac_key[2]),
    .b2_req_mac_data     (engine_req_mac_data[2]),
    .b2_req_trie_valid   (engine_req_trie_valid[2]),
    .b2_req_trie_write   (engine_req_trie_write[2]),
    .b2_req_trie_addr0   (engine_req_trie_addr0[2]),
    .b2_req_trie_addr1   (engine_req_trie_addr1[2]),
    .b2_req_trie_wdata   (engine_req_trie_wdata[2]),
    .b2_rsp_mac_valid    (engine_rsp_mac_valid[2]),
    .b2_rsp_mac_hit      (engine_rsp_mac_hit[2]),
    .b2_rsp_mac_ecc      (engine_rsp_mac_ecc[2]),
    .b2_rsp_mac_data     (engine_rsp_mac_data[2]),
    .b2_rsp_mac_key      (engine_rsp_mac_key[2]),
    .b2_rsp_mac_hitbit   (engine_rsp_mac_hitbit[2]),
    .b2_rsp_mac_aged     (engine_rsp_mac_aged[2]),
    .b2_rsp_write_retired(engine_rsp_write_retired[2]),
    .b2_rsp_trie_valid   (engine_rsp_trie_valid[2]),
    .b2_rsp_trie_node0   (engine_rsp_trie_node0[2]),
    .b2_rsp_trie_node1   (engine_rsp_trie_node1[2]),
    .b3_req_mac_valid    (engine_req_mac_valid[3]),
    .b3_req_mac_op       (engine_req_mac_op[3]),
    .b3_req_mac_index    (engine_req_mac_index[3]),
    .b3_req_mac_key      (engine_req_mac_key[3]),
    .b3_req_mac_data     (engine_req_mac_data[3]),
    .b3_req_trie_valid   (engine_req_trie_valid[3]),
    .b3_req_trie_write   (engine_req_trie_write[3]),
    .b3_req_trie_addr0   (engine_req_trie_addr0[3]),
    .b3_req_trie_addr1   (engine_req_trie_addr1[3]),
    .b3_req_trie_wdata   (engine_req_trie_wdata[3]),
    .b3_rsp_mac_valid    (engine_rsp_mac_valid[3]),
    .b3_rsp_mac_hit      (engine_rsp_mac_hit[3]),
    .b3_rsp_mac_ecc      (engine_rsp_mac_ecc[3]),
    .b3_rsp_mac_data     (engine_rsp_mac_data[3]),
    .b3_rsp_mac_key      (engine_rsp_mac_key[3]),
    .b3_rsp_mac_hitbit   (engine_rsp_mac_hitbit[3]),
    .b3_rsp_mac_aged     (engine_rsp_mac_aged[3]),
    .b3_rsp_write_retired(engine_rsp_write_retired[3]),
    .b3_rsp_trie_valid   (engine_rsp_trie_valid[3]),
    .b3_rsp_trie_node0   (engine_rsp_trie_node0[3]),
    .b3_rsp_trie_node1   (engine_rsp_trie_node1[3])
  );

  // crossbar stages
  for (genvar b = 0; b < BANKS; b++) begin : g_xbar
    fib_xbar_stage u_stage (
      .clk                  (clk),
      .rst_n                (xbar_rst_n[b]),
      .scan_en              (scan_en),
      .in_req_mac_valid     (engine_req_mac_valid[b]),
      .in_req_mac_op        (engine_req_mac_op[b]),
      .in_req_mac_index     (engine_req_mac_index[b]),
      .in_req_mac_key       (engine_req_mac_key[b]),
      .in_req_mac_data      (engine_req_mac_data[b]),
      .in_req_trie_valid    (engine_req_trie_valid[b]),
      .in_req_trie_write    (engine_req_trie_write[b]),
      .in_req_trie_addr0    (engine_req_trie_addr0[b]),
      .in_req_trie_addr1    (engine_req_trie_addr1[b]),
      .in_req_trie_wdata    (engine_req_trie_wdata[b]),
      .out_req_mac_valid    (bank_req_mac_valid[b]),
      .out_req_mac_op       (bank_req_mac_op[b]),
      .out_req_mac_index    (bank_req_mac_index[b]),
      .out_req_mac_key      (bank_req_mac_key[b]),
      .out_req_mac_data     (bank_req_mac_data[b]),
      .out_req_trie_valid   (bank_req_trie_valid[b]),
      .out_req_trie_write   (bank_req_trie_write[b]),
      .out_req_trie_addr0   (bank_req_trie_addr0[b]),
      .out_req_trie_addr1   (bank_req_trie_addr1[b]),
      .out_req_trie_wdata   (bank_req_trie_wdata[b]),
      .in_rsp_mac_valid     (bank_rsp_mac_valid[b]),
      .in_rsp_mac_hit       (bank_rsp_mac_hit[b]),
      .in_rsp_mac_ecc       (bank_rsp_mac_ecc[b]),
      .in_rsp_mac_data      (bank_rsp_mac_data[b]),
      .in_rsp_mac_key       (bank_rsp_mac_key[b]),
      .in_rsp_mac_hitbit    (bank_rsp_mac_hitbit[b]),
      .in_rsp_mac_aged      (bank_rsp_mac_aged[b]),
      .in_rsp_write_retired (bank_rsp_write_retired[b]),
      .in_rsp_trie_valid    (bank_rsp_trie_valid[b]),
      .in_rsp_trie_node0    (bank_rsp_trie_node0[b]),
      .in_rsp_trie_node1    (bank_rsp_trie_node1[b]),
      .out_rsp_mac_valid    (engine_rsp_mac_valid[b]),
      .out_rsp_mac_hit      (engine_rsp_mac_hit[b]),
      .out_rsp_mac_ecc      (engine_rsp_mac_ecc[b]),
      .out_rsp_mac_data     (engine_rsp_mac_data[b]),
      .out_rsp_mac_key      (engine_rsp_mac_key[b]),
      .out_rsp_mac_hitbit   (engine_rsp_mac_hitbit[b]),
      .out_rsp_mac_aged     (engine_rsp_mac_aged[b]),
      .out_rsp_write_retired(engine_rsp_write_retired[b]),
      .out_rsp_trie_valid   (engine_rsp_trie_valid[b]),
      .out_rsp_trie_node0   (engine_rsp_trie_node0[b]),
      .out_rsp_trie_node1   (engine_rsp_trie_node1[b])
    );
  end

  // banks
  fib_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .req_mac_valid    (bank_req_mac_valid[0]),
    .req_mac_op       (bank_req_mac_op[0]),
    .req_mac_index    (bank_req_mac_index[0]),
    .req_mac_key      (bank_req_mac_key[0]),
    .req_mac_data     (bank_req_mac_data[0]),
    .req_trie_valid   (bank_req_trie_valid[0]),
    .req_trie_write   (bank_req_trie_write[0]),
    .req_trie_addr0   (bank_req_trie_addr0[0]),
    .req_trie_addr1   (bank_req_trie_addr1[0]),
    .req_trie_wdata   (bank_req_trie_wdata[0]),
    .rsp_mac_valid    (bank_rsp_mac_valid[0]),
    .rsp_mac_hit      (bank_rsp_mac_hit[0]),
    .rsp_mac_ecc      (bank_rsp_mac_ecc[0]),
    .rsp_mac_data     (bank_rsp_mac_data[0]),
    .rsp_mac_key      (bank_rsp_mac_key[0]),
    .rsp_mac_hitbit   (bank_rsp_mac_hitbit[0]),
    .rsp_mac_aged     (bank_rsp_mac_aged[0]),
    .rsp_write_retired(bank_rsp_write_retired[0]),
    .rsp_trie_valid   (bank_rsp_trie_valid[0]),
    .rsp_trie_node0   (bank_rsp_trie_node0[0]),
    .rsp_trie_node1   (bank_rsp_trie_node1[0])
  );

  fib_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .req_mac_valid    (bank_req_mac_valid[1]),
    .req_mac_op       (bank_req_mac_op[1]),
    .req_mac_index    (bank_req_mac_index[1]),
    .req_mac_key      (bank_req_mac_key[1]),
    .req_mac_data     (bank_req_mac_data[1]),
    .req_trie_valid   (bank_req_trie_valid[1]),
    .req_trie_write   (bank_req_trie_write[1]),
    .req_trie_addr0   (bank_req_trie_addr0[1]),
    .req_trie_addr1   (bank_req_trie_addr1[1]),
    .req_trie_wdata   (bank_req_trie_wdata[1]),
    .rsp_mac_valid    (bank_rsp_mac_valid[1]),
    .rsp_mac_hit      (bank_rsp_mac_hit[1]),
    .rsp_mac_ecc      (bank_rsp_mac_ecc[1]),
    .rsp_mac_data     (bank_rsp_mac_data[1]),
    .rsp_mac_key      (bank_rsp_mac_key[1]),
    .rsp_mac_hitbit   (bank_rsp_mac_hitbit[1]),
    .rsp_mac_aged     (bank_rsp_mac_aged[1]),
    .rsp_write_retired(bank_rsp_write_retired[1]),
    .rsp_trie_valid   (bank_rsp_trie_valid[1]),
    .rsp_trie_node0   (bank_rsp_trie_node0[1]),
    .rsp_trie_node1   (bank_rsp_trie_node1[1])
  );

  fib_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .req_mac_valid    (bank_req_mac_valid[2]),
    .req_mac_op       (bank_req_mac_op[2]),
    .req_mac_index    (bank_req_mac_index[2]),
    .req_mac_key      (bank_req_mac_key[2]),
    .req_mac_data     (bank_req_mac_data[2]),
    .req_trie_valid   (bank_req_trie_valid[2]),
    .req_trie_write   (bank_req_trie_write[2]),
    .req_trie_addr0   (bank_req_trie_addr0[2]),
    .req_trie_addr1   (bank_req_trie_addr1[2]),
    .req_trie_wdata   (bank_req_trie_wdata[2]),
    .rsp_mac_valid    (bank_rsp_mac_valid[2]),
    .rsp_mac_hit      (bank_rsp_mac_hit[2]),
    .rsp_mac_ecc      (bank_rsp_mac_ecc[2]),
    .rsp_mac_data     (bank_rsp_mac_data[2]),
    .rsp_mac_key      (bank_rsp_mac_key[2]),
    .rsp_mac_hitbit   (bank_rsp_mac_hitbit[2]),
    .rsp_mac_aged     (bank_rsp_mac_aged[2]),
    .rsp_write_retired(bank_rsp_write_retired[2]),
    .rsp_trie_valid   (bank_rsp_trie_valid[2]),
    .rsp_trie_node0   (bank_rsp_trie_node0[2]),
    .rsp_trie_node1   (bank_rsp_trie_node1[2])
  );

  fib_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .req_mac_valid    (bank_req_mac_valid[3]),
    .req_mac_op       (bank_req_mac_op[3]),
    .req_mac_index    (bank_req_mac_index[3]),
    .req_mac_key      (bank_req_mac_key[3]),
    .req_mac_data     (bank_req_mac_data[3]),
    .req_trie_valid   (bank_req_trie_valid[3]),
    .req_trie_write   (bank_req_trie_write[3]),
    .req_trie_addr0   (bank_req_trie_addr0[3]),
    .req_trie_addr1   (bank_req_trie_addr1[3]),
    .req_trie_wdata   (bank_req_trie_wdata[3]),
    .rsp_mac_valid    (bank_rsp_mac_valid[3]),
    .rsp_mac_hit      (bank_rsp_mac_hit[3]),
    .rsp_mac_ecc      (bank_rsp_mac_ecc[3]),
    .rsp_mac_data     (bank_rsp_mac_data[3]),
    .rsp_mac_key      (bank_rsp_mac_key[3]),
    .rsp_mac_hitbit   (bank_rsp_mac_hitbit[3]),
    .rsp_mac_aged     (bank_rsp_mac_aged[3]),
    .rsp_write_retired(bank_rsp_write_retired[3]),
    .rsp_trie_valid   (bank_rsp_trie_valid[3]),
    .rsp_trie_node0   (bank_rsp_trie_node0[3]),
    .rsp_trie_node1   (bank_rsp_trie_node1[3])
  );

  // result assembly, next-hop and multicast tables
  fib_result u_result (
    .clk          (clk),
    .rst_n        (result_rst_n),
    .scan_en      (scan_en),
    .lres_valid   (lres_valid),
    .lres_flags   (lres_flags),
    .lres_class   (lres_class),
    .lres_port    (lres_port),
    .lres_group   (lres_group),
    .lres_nh      (lres_nh),
    .tag_pop      (tag_pop),
    .tag_pop_data (tag_pop_data),
    .nexthop_ce   (nexthop_ce),
    .nexthop_we   (nexthop_we),
    .nexthop_addr (nexthop_addr),
    .nexthop_wdata(nexthop_wdata),
    .nexthop_rdata(nexthop_rdata),
    .mcast_ce     (mcast_ce),
    .mcast_we     (mcast_we),
    .mcast_addr   (mcast_addr),
    .mcast_wdata  (mcast_wdata),
    .mcast_rdata  (mcast_rdata),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_table    (tbl_table),
    .tbl_index    (tbl_index[9:0]),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (result_tbl_done),
    .tbl_rdata    (result_tbl_rdata),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  fib_sram_256x64 u_nexthop0 (
    .clk  (clk),
    .ce   (nexthop_ce[0]),
    .we   (nexthop_we[0]),
    .addr (nexthop_addr),
    .wdata(nexthop_wdata),
    .rdata(nexthop_rdata[63:0])
  );

  fib_sram_256x64 u_nexthop1 (
    .clk  (clk),
    .ce   (nexthop_ce[1]),
    .we   (nexthop_we[1]),
    .addr (nexthop_addr),
    .wdata(nexthop_wdata),
    .rdata(nexthop_rdata[127:64])
  );

  fib_sram_256x64 u_nexthop2 (
    .clk  (clk),
    .ce   (nexthop_ce[2]),
    .we   (nexthop_we[2]),
    .addr (nexthop_addr),
    .wdata(nexthop_wdata),
    .rdata(nexthop_rdata[191:128])
  );

  fib_sram_256x64 u_nexthop3 (
    .clk  (clk),
    .ce   (nexthop_ce[3]),
    .we   (nexthop_we[3]),
    .addr (nexthop_addr),
    .wdata(nexthop_wdata),
    .rdata(nexthop_rdata[255:192])
  );


  fib_sram_256x64 u_mcast (
    .clk  (clk),
    .ce   (mcast_ce),
    .we   (mcast_we),
    .addr (mcast_addr),
    .wdata(mcast_wdata),
    .rdata(mcast_rdata)
  );

  // register port
  fib_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .front_req  (front_req),
    .front_write(front_write),
    .front_addr (front_addr),
    .front_wdata(front_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  fib_reg_core u_reg_core (
    .clk         (clk),
    .rst_n       (reg_core_rst_n),
    .scan_en     (scan_en),
    .front_req   (front_req),
    .front_write (front_write),
    .front_addr  (front_addr),
    .front_wdata (front_wdata),
    .core_ack    (core_ack),
    .core_busy   (core_busy),
    .core_rdata  (core_rdata),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .prefix_done (prefix_tbl_done),
    .prefix_rdata(prefix_tbl_rdata),
    .result_done (result_tbl_done),
    .result_rdata(result_tbl_rdata)
  );

  // the top's own chains are stitched after scan insertion
  assign scan_out[47:40] = 8'h0;

endmodule
