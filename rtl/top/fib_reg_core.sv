// Register core on clk: the core side of the register-port handshake, the top registers, table
// accesses and the engine's register port.
// The front end's request level is synchronized; the core captures address and data when it
// rises and raises busy. The access is started on the next cycle (again after a core reset, if
// the request is still up), and at its end the read data is registered and the acknowledge
// raised. Busy and the acknowledge fall once the request has fallen. The handshake registers
// are cleared by the core reset only while the request is low, so a request that the front end
// still holds is completed with the data it had. The region's clock is gated off when no
// request is present.
module fib_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from and to the register front end
  input  logic        front_req,
  input  logic        front_write,
  input  logic [15:0] front_addr,
  input  logic [31:0] front_wdata,
  output logic        core_ack,
  output logic        core_busy,
  output logic [31:0] core_rdata,

  // engine register port
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,

  // top table access
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [1:0]  tbl_table,
  output logic [10:0] tbl_index,
  output logic [63:0] tbl_wdata,
  input  logic        prefix_done,
  input  logic [38:0] prefix_rdata,
  input  logic        result_done,
  input  logic [63:0] result_rdata
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0001;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0004;
  localparam logic [15:0] ADDR_TBL_DATA0 = 16'h0005;
  localparam logic [15:0] ADDR_TBL_DATA1 = 16'h0006;
  localparam logic [7:0] ENGINE_PAGE = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h4642_0001;
  localparam logic [1:0] TABLE_PREFIX = 2'd0;
  localparam logic [1:0] TABLE_NONE = 2'd3;

  logic        gclk;
  logic        req_sync;
  logic        clock_enable;

  // captured request
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;

  // access control
  logic        capture;
  logic        start;
  logic        pending;
  logic        csr_wait;
  logic        table_wait;
  logic        table_done;
  logic        access_done;
  logic        engine_access;
  logic        table_command;

  // top registers
  logic [31:0] scratch;
  logic [1:0]  table_select;
  logic [31:0] table_data0;
  logic [31:0] table_data1;
  logic [31:0] read_value;

  fib_sync u_req_sync (
    .clk(clk),
    .d  (front_req),
    .q  (req_sync)
  );

  // region clock gate
  assign clock_enable = req_sync || core_busy || !rst_n;

  fib_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // capture on the synchronized request
  assign capture = req_sync && !core_busy;

  always_ff @(posedge gclk) begin
    if (capture) begin
      write <= front_write;
      addr <= front_addr;
      wdata <= front_wdata;
    end
  end

  // decode
  assign engine_access = addr[15:8] == ENGINE_PAGE;
  assign table_command = write && addr == ADDR_TBL_CMD && wdata[25:24] != TABLE_NONE;

  // access sequence
  assign start = req_sync && core_busy && !core_ack && !pending;
  assign table_done = prefix_done || result_done;
  assign access_done = pending && ((!csr_wait && !table_wait) || (csr_wait && csr_ack) || (table_wait && table_done));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      csr_wait <= 1'b0;
      table_wait <= 1'b0;
      csr_req <= 1'b0;
    end else begin
      csr_req <= start && engine_access;

      if (start) begin
        pending <= 1'b1;
        csr_wait <= engine_access;
        table_wait <= table_command;
      end else if (access_done) begin
        pending <= 1'b0;
        csr_wait <= 1'b0;
        table_wait <= 1'b0;
      end
    end
  end

  // handshake registers, cleared by reset only while the request is low
  always_ff @(posedge gclk) begin
    if (!rst_n && !req_sync) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      core_rdata <= 32'h0;
    end else begin
      if (capture) begin
        core_busy <= 1'b1;
      end else if (core_busy && !req_sync && !pending) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end

      if (access_done) begin
        core_ack <= req_sync;
        core_rdata <= write ? 32'h0 : (csr_wait ? csr_rdata : read_value);
      end
    end
  end

  // engine register port
  assign csr_write = write;
  assign csr_addr = addr[7:0];
  assign csr_wdata = wdata;

  // top registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scratch <= 32'h0;
    end else if (start && write && addr == ADDR_SCRATCH) begin
      scratch <= wdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      table_select <= 2'd0;
      tbl_index <= 11'h0;
    end else if (start && write && addr == ADDR_TBL_CMD) begin
      tbl_write <= wdata[31];
      table_select <= wdata[25:24];
      tbl_index <= wdata[10:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_data0 <= 32'h0;
    end else if (start && write && addr == ADDR_TBL_DATA0) begin
      table_data0 <= wdata;
    end else if (table_wait && table_done && !tbl_write) begin
      table_data0 <= table_select == TABLE_PREFIX ? prefix_rdata[31:0] : result_rdata[31:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_data1 <= 32'h0;
    end else if (start && write && addr == ADDR_TBL_DATA1) begin
      table_data1 <= wdata;
    end else if (table_wait && table_done && !tbl_write) begin
      table_data1 <= table_select == TABLE_PREFIX ? {25'h0, prefix_rdata[38:32]} : result_rdata[63:32];
    end
  end

  // table access
  assign tbl_req = table_wait;
  assign tbl_table = table_select;
  assign tbl_wdata = {table_data1, table_data0};

  // read multiplexer
  always_comb begin
    case (addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_TBL_CMD: read_value = {tbl_write, 5'h0, table_select, 13'h0, tbl_index};
      ADDR_TBL_DATA0: read_value = table_data0;
      ADDR_TBL_DATA1: read_value = table_data1;
      default: read_value = 32'h0;
    endcase
  end

endmodule
