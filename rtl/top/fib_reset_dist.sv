// Core reset synchronizer and the equal-depth reset pipelines to every partition and top region.
// Each destination has its own two-stage pipeline behind the shared synchronizer, so every
// destination leaves reset in the same cycle. The fourth clk edge after rst_n rises is the last
// one in reset, or the fifth when rst_n rises inside the first synchronizer flop's recovery
// window. The pipeline flops are placed near their destination.
module fib_reset_dist (
  input  logic       clk,
  input  logic       rst_n,
  output logic       engine_rst_n,
  output logic [3:0] bank_rst_n,
  output logic [3:0] xbar_rst_n,
  output logic       ingress_rst_n,
  output logic       fifo_rst_n,
  output logic       result_rst_n,
  output logic       reg_core_rst_n
);

  localparam int DESTINATIONS = 13;

  logic                    synced_rst_n;
  logic [DESTINATIONS-1:0] pipeline_rst_n;

  fib_reset_sync u_sync (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (synced_rst_n)
  );

  // Keep one pipeline per destination; synthesis would otherwise merge the identical flops
  // into one and lose the placement next to each destination.
  for (genvar i = 0; i < DESTINATIONS; i++) begin : g_pipeline
    logic stage1_n;
    logic stage2_n;

    (* keep *) always_ff @(posedge clk) begin
      stage1_n <= synced_rst_n;
      stage2_n <= stage1_n;
    end

    assign pipeline_rst_n[i] = stage2_n;
  end

  assign engine_rst_n = pipeline_rst_n[0];
  assign bank_rst_n = pipeline_rst_n[4:1];
  assign xbar_rst_n = pipeline_rst_n[8:5];
  assign ingress_rst_n = pipeline_rst_n[9];
  assign fifo_rst_n = pipeline_rst_n[10];
  assign result_rst_n = pipeline_rst_n[11];
  assign reg_core_rst_n = pipeline_rst_n[12];

  // Armed once every destination has been in reset for two edges in a row:
  // simulation starts from random state, and one edge with every second stage
  // in reset still leaves the first stages' random values to come out.
  logic [DESTINATIONS-1:0] released;
  logic                    all_in_reset_seen = 1'b0;
  logic                    checks_armed = 1'b0;

  assign released = {engine_rst_n, bank_rst_n, xbar_rst_n, ingress_rst_n, fifo_rst_n, result_rst_n, reg_core_rst_n};

  always @(posedge clk) begin
    all_in_reset_seen <= (released == '0);
    if (released == '0 && all_in_reset_seen)
      checks_armed <= 1'b1;
  end

  // The ingress and the engine keep their frame counters in step only if they
  // leave reset in the same cycle.
  always @(posedge clk) begin
    if (checks_armed) begin
      assert (released == '0 || released == '1);
    end
  end

endmodule
