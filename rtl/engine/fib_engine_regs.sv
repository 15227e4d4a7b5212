// Engine registers 0x0100 to 0x012A. A request is registered on the ungated
// clock, so that it is held while the gated clock is stopped, and is served on
// the next gated edge. Plain registers are acknowledged in that cycle; a write
// to MAC_CMD or TRIE_CMD starts a table access and is acknowledged when the
// sequencer or the lookup side reports it done. A MAC_CMD write without the raw
// bit is an insert or delete by key; reads and raw writes go by way and index.
module fib_engine_regs (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // configuration and status
  output logic        lookup_enable,
  output logic        learn_enable,
  output logic        age_enable,
  output logic [31:0] age_period,
  output logic        sweep_start,
  input  logic        sweep_running,
  input  logic [5:0]  queue_count,
  input  logic        op_active,

  // register MAC access
  output logic        mac_start,
  output logic        mac_request,
  output logic        mac_write,
  output logic        mac_raw,
  output logic        mac_delete,
  output logic [1:0]  mac_way,
  output logic [9:0]  mac_index,
  output logic [63:0] mac_key,
  output logic [33:0] mac_data,
  input  logic        mac_done,
  input  logic [63:0] mac_read_key,
  input  logic [26:0] mac_read_data,
  input  logic [2:0]  mac_read_flags,
  input  logic        mac_failed,

  // register trie access
  output logic        tq_valid,
  output logic        tq_write,
  output logic [2:0]  tq_lane,
  output logic [7:0]  tq_node,
  output logic [63:0] tq_wdata,
  input  logic        tq_done,
  input  logic [63:0] tq_rdata,

  // counter events
  input  logic        cnt_ecc_corrected,
  input  logic        cnt_trie_parity,
  input  logic        inc_learned,
  input  logic [2:0]  inc_moves,
  input  logic        inc_insert_failed,
  input  logic        inc_learn_dropped,
  input  logic        inc_aged,
  input  logic [2:0]  inc_ecc_corrected,
  input  logic [2:0]  inc_ecc_uncorrectable,
  input  logic        inc_station_moves,
  input  logic [19:0] wb_peak,
  input  logic [5:0]  lq_peak,

  output logic        busy
);

  // addresses less 0x100
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_AGE_PERIOD = 8'h01;
  localparam logic [7:0] ADDR_SWEEP = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_MAC_CMD = 8'h08;
  localparam logic [7:0] ADDR_MAC_DATA0 = 8'h09;
  localparam logic [7:0] ADDR_MAC_DATA1 = 8'h0A;
  localparam logic [7:0] ADDR_MAC_DATA2 = 8'h0B;
  localparam logic [7:0] ADDR_MAC_DATA3 = 8'h0C;
  localparam logic [7:0] ADDR_TRIE_CMD = 8'h10;
  localparam logic [7:0] ADDR_TRIE_DATA0 = 8'h11;
  localparam logic [7:0] ADDR_TRIE_DATA1 = 8'h12;
  localparam logic [7:0] ADDR_LEARNED = 8'h20;
  localparam logic [7:0] ADDR_MOVES = 8'h21;
  localparam logic [7:0] ADDR_INSERT_FAILED = 8'h22;
  localparam logic [7:0] ADDR_LEARN_DROPPED = 8'h23;
  localparam logic [7:0] ADDR_AGED = 8'h24;
  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h25;
  localparam logic [7:0] ADDR_ECC_UNCORRECTABLE = 8'h26;
  localparam logic [7:0] ADDR_STATION_MOVES = 8'h27;
  localparam logic [7:0] ADDR_TRIE_PARITY = 8'h28;
  localparam logic [7:0] ADDR_WB_PEAK = 8'h29;
  localparam logic [7:0] ADDR_LQ_PEAK = 8'h2A;

  logic        req_pending;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ecc_pulse;
  logic        parity_pulse;

  logic        mac_cmd_write;
  logic        trie_cmd_write;
  logic        plain_access;
  logic        plain_write;
  logic        trie_start;
  logic        trie_end;
  logic        ack_next;
  logic [31:0] read_mux;
  logic [31:0] mac_cmd_word;
  logic [31:0] trie_cmd_word;
  logic [31:0] wb_peak_word;

  logic [2:0]  ctrl;
  logic [14:0] mac_cmd;
  logic [31:0] mac_data0;
  logic [31:0] mac_data1;
  logic [31:0] mac_data2;
  logic [3:0]  mac_data3;
  logic [11:0] trie_cmd;
  logic [31:0] trie_data0;
  logic [31:0] trie_data1;

  logic [31:0] learned;
  logic [31:0] moves;
  logic [31:0] insert_failed;
  logic [31:0] learn_dropped;
  logic [31:0] aged;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] station_moves;
  logic [31:0] trie_parity;
  logic [2:0]  ecc_corrected_increment;

  // request and lookup counts on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pending <= 1'b0;
      ecc_pulse <= 1'b0;
      parity_pulse <= 1'b0;
    end else begin
      if (csr_req) begin
        req_pending <= 1'b1;
      end else if (ack_next) begin
        req_pending <= 1'b0;
      end
      ecc_pulse <= cnt_ecc_corrected;
      parity_pulse <= cnt_trie_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      req_write <= csr_write;
      req_addr <= csr_addr;
      req_wdata <= csr_wdata;
    end
  end

  // decode
  assign mac_cmd_write = req_pending & req_write & (req_addr == ADDR_MAC_CMD);
  assign trie_cmd_write = req_pending & req_write & (req_addr == ADDR_TRIE_CMD);
  assign plain_access = req_pending & ~mac_cmd_write & ~trie_cmd_write;
  assign plain_write = plain_access & req_write;
  assign mac_start = mac_cmd_write & ~mac_request;
  assign trie_start = trie_cmd_write & ~tq_valid;
  assign trie_end = tq_valid & tq_done;
  assign ack_next = plain_access | mac_done | trie_end;
  assign sweep_start = plain_write & (req_addr == ADDR_SWEEP) & req_wdata[0];

  // configuration
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctrl <= 3'd0;
      age_period <= 32'd0;
    end else if (plain_write) begin
      if (req_addr == ADDR_CTRL) begin
        ctrl <= req_wdata[2:0];
      end
      if (req_addr == ADDR_AGE_PERIOD) begin
        age_period <= req_wdata;
      end
    end
  end

  assign lookup_enable = ctrl[0];
  assign learn_enable = ctrl[1];
  assign age_enable = ctrl[2];

  // MAC access registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mac_request <= 1'b0;
      mac_cmd <= 15'd0;
      mac_data0 <= 32'd0;
      mac_data1 <= 32'd0;
      mac_data2 <= 32'd0;
      mac_data3 <= 4'd0;
    end else begin
      if (mac_start) begin
        mac_request <= 1'b1;
        mac_cmd <= {req_wdata[31:29], req_wdata[11:0]};
      end else if (mac_done) begin
        mac_request <= 1'b0;
      end

      if (mac_done & ~mac_write) begin
        mac_data0 <= mac_read_key[31:0];
        mac_data1 <= mac_read_key[63:32];
        mac_data2 <= {5'd0, mac_read_data};
        mac_data3 <= {1'b0, mac_read_flags};
      end else if (mac_done & ~mac_raw) begin
        mac_data3[3] <= mac_failed;
      end else if (plain_write) begin
        if (req_addr == ADDR_MAC_DATA0) begin
          mac_data0 <= req_wdata;
        end
        if (req_addr == ADDR_MAC_DATA1) begin
          mac_data1 <= req_wdata;
        end
        if (req_addr == ADDR_MAC_DATA2) begin
          mac_data2 <= req_wdata;
        end
        if (req_addr == ADDR_MAC_DATA3) begin
          mac_data3 <= req_wdata[3:0];
        end
      end
    end
  end

  assign mac_write = mac_cmd[14];
  assign mac_raw = mac_cmd[13];
  assign mac_delete = mac_cmd[12];
  assign mac_way = mac_cmd[11:10];
  assign mac_index = mac_cmd[9:0];
  assign mac_key = {mac_data1, mac_data0};
  assign mac_data = mac_raw ? {mac_data3[1:0], mac_data2} : {7'd0, mac_data2[26:0]};

  // trie access registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tq_valid <= 1'b0;
      trie_cmd <= 12'd0;
      trie_data0 <= 32'd0;
      trie_data1 <= 32'd0;
    end else begin
      if (trie_start) begin
        tq_valid <= 1'b1;
        trie_cmd <= {req_wdata[31], req_wdata[10:0]};
      end else if (trie_end) begin
        tq_valid <= 1'b0;
      end

      if (trie_end & ~tq_write) begin
        trie_data0 <= tq_rdata[31:0];
        trie_data1 <= tq_rdata[63:32];
      end else if (plain_write) begin
        if (req_addr == ADDR_TRIE_DATA0) begin
          trie_data0 <= req_wdata;
        end
        if (req_addr == ADDR_TRIE_DATA1) begin
          trie_data1 <= req_wdata;
        end
      end
    end
  end

  assign tq_write = trie_cmd[11];
  assign tq_lane = trie_cmd[10:8];
  assign tq_node = trie_cmd[7:0];
  assign tq_wdata = {trie_data1, trie_data0};

  // counters
  assign ecc_corrected_increment = inc_ecc_corrected + 3'(ecc_pulse);

  fib_engine_regs_counter #(.INC_W(1)) u_learned (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_learned),
    .value    (learned)
  );

  fib_engine_regs_counter #(.INC_W(3)) u_moves (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_moves),
    .value    (moves)
  );

  fib_engine_regs_counter #(.INC_W(1)) u_insert_failed (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_insert_failed),
    .value    (insert_failed)
  );

  fib_engine_regs_counter #(.INC_W(1)) u_learn_dropped (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_learn_dropped),
    .value    (learn_dropped)
  );

  fib_engine_regs_counter #(.INC_W(1)) u_aged (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_aged),
    .value    (aged)
  );

  fib_engine_regs_counter #(.INC_W(3)) u_ecc_corrected (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(ecc_corrected_increment),
    .value    (ecc_corrected)
  );

  fib_engine_regs_counter #(.INC_W(3)) u_ecc_uncorrectable (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_ecc_uncorrectable),
    .value    (ecc_uncorrectable)
  );

  fib_engine_regs_counter #(.INC_W(1)) u_station_moves (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(inc_station_moves),
    .value    (station_moves)
  );

  fib_engine_regs_counter #(.INC_W(1)) u_trie_parity (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .increment(parity_pulse),
    .value    (trie_parity)
  );

  // read data
  assign mac_cmd_word = {mac_cmd[14:12], 17'd0, mac_cmd[11:0]};
  assign trie_cmd_word = {trie_cmd[11], 20'd0, trie_cmd[10:0]};
  assign wb_peak_word = {3'd0, wb_peak[19:15], 3'd0, wb_peak[14:10], 3'd0, wb_peak[9:5], 3'd0, wb_peak[4:0]};

  always_comb begin
    case (req_addr)
      ADDR_CTRL: read_mux = {29'd0, ctrl};
      ADDR_AGE_PERIOD: read_mux = age_period;
      ADDR_SWEEP: read_mux = {31'd0, sweep_running};
      ADDR_STATUS: read_mux = {24'd0, op_active, queue_count, sweep_running};
      ADDR_MAC_CMD: read_mux = mac_cmd_word;
      ADDR_MAC_DATA0: read_mux = mac_data0;
      ADDR_MAC_DATA1: read_mux = mac_data1;
      ADDR_MAC_DATA2: read_mux = mac_data2;
      ADDR_MAC_DATA3: read_mux = {28'd0, mac_data3};
      ADDR_TRIE_CMD: read_mux = trie_cmd_word;
      ADDR_TRIE_DATA0: read_mux = trie_data0;
      ADDR_TRIE_DATA1: read_mux = trie_data1;
      ADDR_LEARNED: read_mux = learned;
      ADDR_MOVES: read_mux = moves;
      ADDR_INSERT_FAILED: read_mux = insert_failed;
      ADDR_LEARN_DROPPED: read_mux = learn_dropped;
      ADDR_AGED: read_mux = aged;
      ADDR_ECC_CORRECTED: read_mux = ecc_corrected;
      ADDR_ECC_UNCORRECTABLE: read_mux = ecc_uncorrectable;
      ADDR_STATION_MOVES: read_mux = station_moves;
      ADDR_TRIE_PARITY: read_mux = trie_parity;
      ADDR_WB_PEAK: read_mux = wb_peak_word;
      ADDR_LQ_PEAK: read_mux = {26'd0, lq_peak};
      default: read_mux = 32'd0;
    endcase
  end

  // acknowledge
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= ack_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (ack_next) begin
      csr_rdata <= read_mux;
    end
  end

  assign busy = req_pending | csr_ack | mac_request | tq_valid | ecc_pulse | parity_pulse;

endmodule
