// Lookup address store for the trie walk, written at launch and read by every lane.
// Lookup ids count frames modulo IDS. Address bits 53:30 (levels 0 to 5) are
// read at most 46 cycles after the write and sit in IDS / 2 rows at id modulo
// IDS / 2, reused 57 cycles later. Bits 29:0 (levels 6 to 13) are written for
// IPv6 only; IPv6 lookups are at least two frames apart, so their IDS / 2 rows
// at id / 2 never collide.
module fib_engine_addr #(
  parameter int IDS = 38
) (
  input  logic        clk,

  input  logic        write_valid,
  input  logic        write_ipv6,
  input  logic [5:0]  write_id,
  input  logic [53:0] write_address,

  input  logic [7:0][5:0] read_id,
  input  logic [7:0]      read_high,
  output logic [7:0][3:0] read_nibble
);

  localparam int ROWS = IDS / 2;

  logic [23:0] upper_bits [ROWS];
  logic [29:0] lower_bits [ROWS];

  function automatic logic [4:0] upper_row(input logic [5:0] id);
    upper_row = id >= 6'(ROWS) ? 5'(id - 6'(ROWS)) : id[4:0];
  endfunction

  // write at launch
  always_ff @(posedge clk) begin
    if (write_valid) begin
      upper_bits[upper_row(write_id)] <= write_address[53:30];
    end
    if (write_valid && write_ipv6) begin
      lower_bits[write_id[5:1]] <= write_address[29:0];
    end
  end

  // one read per lane: level LANE, or LANE + 8 when high
  for (genvar lane = 0; lane < 8; lane++) begin : g_read
    logic [29:0] lower;

    assign lower = lower_bits[read_id[lane][5:1]];

    if (lane < 6) begin : g_both
      logic [23:0] upper;
      logic [31:0] lower_padded;

      assign upper = upper_bits[upper_row(read_id[lane])];
      assign lower_padded = {lower, 2'b00};
      assign read_nibble[lane] = read_high[lane] ? lower_padded[23 - 4 * lane -: 4] : upper[23 - 4 * lane -: 4];
    end else begin : g_lower
      assign read_nibble[lane] = lower[29 - 4 * (lane - 6) -: 4];
    end
  end

endmodule
