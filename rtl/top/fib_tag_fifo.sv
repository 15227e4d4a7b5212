// Tag FIFO between launch and result: a flop array addressed by wrapping write and read pointers.
// Results come back in launch order at a fixed latency, so the FIFO is sized for the most
// launches in flight and never overflows; it has no full or empty flag. The FIFO's registers
// sit behind its root clock gate, open on a push, a pop or the reset.
module fib_tag_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 clock_enable;
  logic                 gclk;

  // region clock gate
  assign clock_enable = push || pop || !rst_n;

  fib_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // pointers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  // entries
  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_W'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  assign pop_data = entry[read_pointer];

endmodule
