// MAC request scheduling in the three-cycle frame.
// A lookup in the input register is hashed in the next two cycles (DA key in
// frame slot 2, SA key in slot 0), its DA reads are registered in slot 0 and its
// SA reads in slot 1; slot 2 carries the maintenance side's bank operations.
// An owner record follows every request to the response register. The launch
// record of a lookup sits in four rows chosen by a frame count; its row at any
// later step is that count less the frames passed since the launch.
module fib_engine_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  frame,

  // lookup in the input register
  input  logic        launch_valid,
  input  logic        launch_enabled,
  input  logic        launch_routed,
  input  logic [11:0] launch_vlan,
  input  logic [47:0] launch_da,
  input  logic [47:0] launch_sa,
  input  logic [5:0]  launch_port,

  // maintenance operations for slot 2
  input  logic [3:0]       m_valid,
  input  logic [3:0][2:0]  m_op,
  input  logic [3:0][9:0]  m_index,
  input  logic [3:0][63:0] m_key,
  input  logic [3:0][33:0] m_data,

  // bank MAC request registers
  output logic [3:0]       req_mac_valid,
  output logic [3:0][2:0]  req_mac_op,
  output logic [3:0][9:0]  req_mac_index,
  output logic [3:0][63:0] req_mac_key,
  output logic [3:0][33:0] req_mac_data,

  // owner of the response now in the response register
  output logic        rsp_da,
  output logic        rsp_sa,
  output logic        rsp_maint,
  output logic        rsp_enabled,
  output logic        rsp_routed,
  output logic [11:0] rsp_vlan,
  output logic [47:0] rsp_sa_mac,
  output logic [5:0]  rsp_port
);

  import fib_pkg::*;

  // launch pipeline up to the SA slot
  logic [3:1] stage_valid;
  logic [3:1] stage_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], launch_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_enabled <= {stage_enabled[2:1], launch_enabled};
  end

  // launch record, four rows by a frame count of its own
  // cycles after lkp_valid: SA slot 4, DA response register 11, SA response 12
  localparam int SA_SLOT_DELAY = 4;
  localparam int DA_RESPONSE_DELAY = SA_SLOT_DELAY + BANK_ACCESS_CYCLES;
  localparam int SA_RESPONSE_DELAY = SA_SLOT_DELAY + 1 + BANK_ACCESS_CYCLES;

  logic [1:0]       record_row;
  logic [3:0][11:0] record_vlan;
  logic [3:0][47:0] record_sa;
  logic [3:0][5:0]  record_port;
  logic [3:0]       record_routed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_row <= 2'd0;
    end else if (frame == 2'd2) begin
      record_row <= record_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      record_vlan[record_row] <= launch_vlan;
      record_sa[record_row] <= launch_sa;
      record_port[record_row] <= launch_port;
      record_routed[record_row] <= launch_routed;
    end
  end

  // shared hash stage: DA key in slot 2, SA key in slot 0
  logic [59:0]      hash_key;
  logic [3:0][9:0]  hash_index;
  logic [3:0][9:0]  hash_q;

  assign hash_key = frame == 2'd2 ? {launch_vlan, launch_da} : {launch_vlan, launch_sa};

  for (genvar way = 0; way < BANKS; way++) begin : g_hash
    fib_hash #(.WAY(way)) u_hash (
      .key  (hash_key),
      .index(hash_index[way])
    );
  end

  always_ff @(posedge clk) begin
    hash_q <= hash_index;
  end

  // request selection per slot
  logic       da_slot;
  logic       sa_slot;
  logic       maint_slot;
  logic [1:0] sa_row;

  logic       da_enabled;
  logic       sa_enabled;

  assign da_enabled = stage_enabled[2];
  assign sa_enabled = stage_enabled[3];
  assign da_slot = frame == 2'd0 && stage_valid[2];
  assign sa_slot = frame == 2'd1 && stage_valid[3];
  assign maint_slot = frame == 2'd2;
  assign sa_row = record_row - 2'(SA_SLOT_DELAY / 3);

  // A group SA is read like a DA, so that it sets no hit bit and keeps no entry from aging.
  logic [47:0] sa_row_mac;
  logic        sa_group;

  assign sa_row_mac = record_sa[sa_row];
  assign sa_group = sa_row_mac[MAC_GROUP_BIT];

  logic [3:0]       next_valid;
  logic [3:0][2:0]  next_op;
  logic [3:0][9:0]  next_index;
  logic [3:0][63:0] next_key;
  logic [3:0][33:0] next_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_valid[bank] = 1'b0;
      next_op[bank] = OP_NOP;
      next_index[bank] = hash_q[bank];
      next_key[bank] = {4'd0, launch_vlan, launch_da};
      next_data[bank] = '0;
      if (da_slot) begin
        next_valid[bank] = da_enabled;
        next_op[bank] = OP_READ_DA;
      end else if (sa_slot) begin
        next_valid[bank] = sa_enabled;
        next_op[bank] = sa_group ? OP_READ_DA : OP_READ_SA;
        next_key[bank] = {4'd0, record_vlan[sa_row], record_sa[sa_row]};
      end else if (maint_slot) begin
        next_valid[bank] = m_valid[bank];
        next_op[bank] = m_op[bank];
        next_index[bank] = m_index[bank];
        next_key[bank] = m_key[bank];
        next_data[bank] = m_data[bank];
      end
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_mac_valid <= '0;
    end else begin
      req_mac_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_mac_op <= next_op;
    req_mac_index <= next_index;
    req_mac_key <= next_key;
    req_mac_data <= next_data;
  end

  // owner record from request register to response register
  localparam int OWNER_STAGES = BANK_ACCESS_CYCLES + 1;

  logic [OWNER_STAGES-1:0]      owner_da;
  logic [OWNER_STAGES-1:0]      owner_sa;
  logic [OWNER_STAGES-1:0]      owner_maint;
  logic [OWNER_STAGES-1:0]      owner_enabled;
  logic [1:0]                   rsp_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_da <= '0;
      owner_sa <= '0;
      owner_maint <= '0;
    end else begin
      owner_da <= {owner_da[OWNER_STAGES-2:0], da_slot};
      owner_sa <= {owner_sa[OWNER_STAGES-2:0], sa_slot};
      owner_maint <= {owner_maint[OWNER_STAGES-2:0], maint_slot && |m_valid};
    end
  end

  always_ff @(posedge clk) begin
    owner_enabled <= {owner_enabled[OWNER_STAGES-2:0], da_slot ? da_enabled : sa_enabled};
  end

  assign rsp_da = owner_da[OWNER_STAGES-1];
  assign rsp_sa = owner_sa[OWNER_STAGES-1];
  assign rsp_maint = owner_maint[OWNER_STAGES-1];
  assign rsp_enabled = owner_enabled[OWNER_STAGES-1];

  // launch record of the responding lookup
  assign rsp_row = record_row - 2'(rsp_da ? DA_RESPONSE_DELAY / 3 : SA_RESPONSE_DELAY / 3);
  assign rsp_routed = record_routed[rsp_row];
  assign rsp_vlan = record_vlan[rsp_row];
  assign rsp_sa_mac = record_sa[rsp_row];
  assign rsp_port = record_port[rsp_row];

endmodule
