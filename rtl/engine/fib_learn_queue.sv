// Learn queue of the engine: 32 events of 92 bits in two register-file macros.
// An event is first registered on the ungated clock, so that an event that
// comes while the gated clock is stopped is held, and written into the queue
// on the next gated edge. The head entry is prefetched: whenever the queue
// holds an entry and the macro output does not yet show it, the head is read,
// and the macro output then holds it until the sequencer pops it. Invalidate
// events of double-bit errors take places like learn events, but one that
// finds the queue full is not counted as a dropped learn event.
module fib_learn_queue (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  input  logic        ev_valid,
  input  logic        ev_kind,
  input  logic [11:0] ev_vlan,
  input  logic [47:0] ev_mac,
  input  logic [5:0]  ev_port,
  output logic        ev_full,

  input  logic        pop,
  output logic        head_ready,
  output logic        head_kind,
  output logic [59:0] head_key,
  output logic [5:0]  head_port,

  output logic [5:0]  count,
  output logic        staged,
  output logic        dropped,
  output logic [5:0]  peak,
  output logic        busy
);

  logic        stage_valid;
  logic        stage_drop;
  logic [66:0] stage_event;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        read_enable;
  logic [91:0] write_word;
  logic [66:0] read_word;
  logic [24:0] unused_bits;

  // event staging on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_drop <= 1'b0;
    end else begin
      stage_valid <= ev_valid & ~ev_full;
      stage_drop <= ev_valid & ev_full & ~ev_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      stage_event <= {ev_kind, ev_port, ev_vlan, ev_mac};
    end
  end

  // A staged event already owns a place, so the queue is full one event early.
  assign ev_full = (count == 6'd32) | ((count == 6'd31) & stage_valid);
  assign staged = stage_valid;
  assign dropped = stage_drop;

  // storage
  assign write_word = {25'd0, stage_event};
  assign read_enable = (count != 6'd0) & ~head_ready;

  fib_rf_32x46 u_queue_lo (
    .clk  (gclk),
    .ren  (read_enable),
    .raddr(read_pointer),
    .rdata(read_word[45:0]),
    .wen  (stage_valid),
    .waddr(write_pointer),
    .wdata(write_word[45:0])
  );

  fib_rf_32x46 u_queue_hi (
    .clk  (gclk),
    .ren  (read_enable),
    .raddr(read_pointer),
    .rdata({unused_bits, read_word[66:46]}),
    .wen  (stage_valid),
    .waddr(write_pointer),
    .wdata(write_word[91:46])
  );

  assign head_kind = read_word[66];
  assign head_port = read_word[65:60];
  assign head_key = read_word[59:0];

  // pointers, occupancy and prefetch state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
      head_ready <= 1'b0;
      peak <= 6'd0;
    end else begin
      if (stage_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        head_ready <= 1'b0;
      end else if (read_enable) begin
        head_ready <= 1'b1;
      end

      case ({stage_valid, pop})
        2'b10: count <= count + 6'd1;
        2'b01: count <= count - 6'd1;
        default: count <= count;
      endcase

      if (count > peak) begin
        peak <= count;
      end
    end
  end

  assign busy = stage_valid | stage_drop | (count != 6'd0);

endmodule
