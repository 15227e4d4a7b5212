// Ingress: header input register, frame-aligned launch, first-level prefix read and lookup to the engine.
// A header waits in the input register for the launch slot of the three-cycle frame. At launch
// the prefix table is read, the header fields are loaded into the lookup registers and the tag
// is pushed into the tag FIFO; one cycle later the prefix entry is registered and lkp_valid is
// raised, which puts it in the engine's frame slot 0. Register-port accesses to the prefix
// table take a cycle without a launch. The header input register and its pending flag are the
// first stage that receives a header and stay on the ungated clock, as does the frame counter, in
// step with the engine's; every other register sits behind the ingress's root clock gate, open
// while a header is pending, launched or handed on, while a table access is under way, and in reset.
module fib_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // headers
  input  logic        hdr_valid,
  input  logic [255:0] hdr_data,

  // lookup to the engine
  output logic        lkp_valid,
  output logic [47:0] lkp_da,
  output logic [47:0] lkp_sa,
  output logic [11:0] lkp_vlan,
  output logic [5:0]  lkp_port,
  output logic [1:0]  lkp_l3,
  output logic [63:0] lkp_ip,
  output logic [23:0] lkp_fl,

  // tag FIFO push
  output logic        tag_push,
  output logic [37:0] tag_push_data,

  // prefix table macro
  output logic        prefix_ce,
  output logic        prefix_we,
  output logic [10:0] prefix_addr,
  output logic [38:0] prefix_wdata,
  input  logic [38:0] prefix_rdata,

  // register-port table access
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_table,
  input  logic [10:0] tbl_index,
  input  logic [38:0] tbl_wdata,
  output logic        tbl_done,
  output logic [38:0] tbl_rdata
);

  import fib_pkg::*;

  localparam int FRAME = 3;
  localparam int LAUNCH_TO_ENGINE = 2;
  localparam logic [1:0] LAUNCH_SLOT = 2'((FRAME - LAUNCH_TO_ENGINE % FRAME) % FRAME);
  localparam logic [1:0] TABLE_PREFIX = 2'd0;
  localparam int HEADER_W = HDR_TAG_LSB + TAG_W;

  logic [1:0]          frame;
  logic [HEADER_W-1:0] header;
  logic                pending;
  logic                launch;
  logic                launched;
  logic                header_l3;
  logic                header_ipv6;
  logic                prefix_read;
  logic                prefix_read_q;
  logic                table_grant;
  logic                table_access_q;
  logic                table_read_q;
  logic                clock_enable;
  logic                gclk;

  // frame counter, in step with the engine's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else if (frame == 2'd2) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // Assertions are armed by the first reset, as in the engine.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // The engine counts the same frame from the same reset release, so the
  // counter must step on every clk edge for launches to stay in its slot 0.
  logic       check_rst_n_q = 1'b0;
  logic [1:0] check_frame_q = 2'd0;

  always @(posedge clk) begin
    check_rst_n_q <= rst_n;
    check_frame_q <= frame;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!check_rst_n_q || frame == (check_frame_q == 2'd2 ? 2'd0 : check_frame_q + 2'd1));
    end
  end

  // region clock gate: a gated register changes only while a header is pending or launched, on a
  // register-port table request or while one is answered, and in reset
  assign clock_enable = pending || launched || lkp_valid || tbl_req || table_access_q || tbl_done || !rst_n;

  fib_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // header input register
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      header <= hdr_data[HEADER_W-1:0];
    end
  end

  // a new header may arrive in its predecessor's launch cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= hdr_valid | (pending & ~launch);
    end
  end

  assign launch = pending && (frame == LAUNCH_SLOT);

  // launch
  assign header_ipv6 = header[HDR_L3_LSB +: 2] == L3_IPV6;
  assign header_l3 = header_ipv6 || header[HDR_L3_LSB +: 2] == L3_IPV4;
  assign prefix_read = launch && header_l3;

  assign tag_push = launch;
  assign tag_push_data = {header[HDR_PORT_LSB +: 6], header[HDR_TAG_LSB +: TAG_W]};

  always_ff @(posedge gclk) begin
    if (launch) begin
      lkp_da <= header[HDR_DA_LSB +: 48];
      lkp_sa <= header[HDR_SA_LSB +: 48];
      lkp_vlan <= header[HDR_VLAN_LSB +: 12];
      lkp_port <= header[HDR_PORT_LSB +: 6];
      lkp_l3 <= header[HDR_L3_LSB +: 2];
      lkp_ip <= header[HDR_IP_LSB +: 64];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      launched <= 1'b0;
      prefix_read_q <= 1'b0;
      lkp_valid <= 1'b0;
    end else begin
      launched <= launch;
      prefix_read_q <= prefix_read;
      lkp_valid <= launched;
    end
  end

  // a lookup without an L3 address gets a zero first-level entry
  always_ff @(posedge gclk) begin
    if (launched) begin
      lkp_fl <= prefix_read_q ? prefix_rdata[23:0] : 24'h0;
    end
  end

  // register-port access in a cycle without a launch
  assign table_grant = tbl_req && tbl_table == TABLE_PREFIX && !launch && !table_access_q && !tbl_done;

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
    if (table_read_q) begin
      tbl_rdata <= prefix_rdata;
    end
  end

  // prefix table port
  assign prefix_ce = prefix_read || table_grant;
  assign prefix_we = table_grant && tbl_write;
  assign prefix_addr = table_grant ? tbl_index : {header_ipv6, header[HDR_IP_LSB + 54 +: 10]};
  assign prefix_wdata = tbl_wdata;

endmodule
