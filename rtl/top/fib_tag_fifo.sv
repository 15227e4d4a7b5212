// Tag FIFO between launch and result: a flop array addressed by wrapping write and read pointers.
// Results come back in launch order at a fixed latency, so the FIFO is sized for the most
// launches in flight and never overflows; it has no full or empty flag.
module fib_tag_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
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

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_W'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  assign pop_data = entry[read_pointer];

endmodule
