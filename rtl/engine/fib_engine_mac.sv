// MAC response registers and the layer-2 part of the result.
// The DA response of a lookup arrives one cycle before its SA response. Each is
// decoded in the cycle after the response register: the lowest way that hits
// without a double-bit error wins. A DA or SA key that matched an entry with a
// double-bit error pushes a scrub event, an SA miss or station move a learn
// event. Events go to the learn queue straight from the decode, which registers
// them, and the layer-2 record is written into the result store one cycle after
// the SA decode. The record's lookup id follows from the frame index, since
// that cycle lies a fixed RECORD_DELAY after the launch.
module fib_engine_mac #(
  parameter int IDS = 38,
  parameter int RECORD_DELAY = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  frame_index,

  // bank MAC responses
  input  logic [3:0]       rsp_mac_valid,
  input  logic [3:0]       rsp_mac_hit,
  input  logic [3:0][1:0]  rsp_mac_ecc,
  input  logic [3:0][26:0] rsp_mac_data,
  input  logic [3:0][63:0] rsp_mac_key,
  input  logic [3:0]       rsp_mac_hitbit,
  input  logic [3:0]       rsp_mac_aged,
  input  logic [3:0]       rsp_write_retired,

  // owner of the registered response
  input  logic        owner_da,
  input  logic        owner_sa,
  input  logic        owner_maint,
  input  logic        owner_enabled,
  input  logic        owner_routed,
  input  logic [11:0] owner_vlan,
  input  logic [47:0] owner_sa_mac,
  input  logic [5:0]  owner_port,

  // maintenance side
  input  logic        learn_enable,
  input  logic        ev_full,
  output logic        ev_valid,
  output logic        ev_kind,
  output logic [11:0] ev_vlan,
  output logic [47:0] ev_mac,
  output logic [5:0]  ev_port,
  output logic [3:0]       mrsp_valid,
  output logic [3:0]       mrsp_hit,
  output logic [3:0][1:0]  mrsp_ecc,
  output logic [3:0][26:0] mrsp_data,
  output logic [3:0][63:0] mrsp_key,
  output logic [3:0]       mrsp_hitbit,
  output logic [3:0]       mrsp_aged,
  output logic [3:0]       write_retired,
  output logic        cnt_ecc_corrected,

  // layer-2 record for the result store
  output logic        record_valid,
  output logic [5:0]  record_id,
  output logic [33:0] record
);

  import fib_pkg::*;

  // response registers
  logic [3:0]       valid_q;
  logic [3:0]       hit_q;
  logic [3:0][1:0]  ecc_q;
  logic [3:0][26:0] data_q;
  logic [3:0][63:0] key_q;
  logic [3:0]       hitbit_q;
  logic [3:0]       aged_q;
  logic [3:0]       retired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      retired_q <= '0;
    end else begin
      valid_q <= rsp_mac_valid;
      retired_q <= rsp_write_retired;
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= rsp_mac_hit;
    ecc_q <= rsp_mac_ecc;
    data_q <= rsp_mac_data;
    key_q <= rsp_mac_key;
    hitbit_q <= rsp_mac_hitbit;
    aged_q <= rsp_mac_aged;
  end

  // maintenance responses
  assign mrsp_valid = owner_maint ? valid_q : 4'd0;
  assign mrsp_hit = hit_q;
  assign mrsp_ecc = ecc_q;
  assign mrsp_data = data_q;
  assign mrsp_key = key_q;
  assign mrsp_hitbit = hitbit_q;
  assign mrsp_aged = aged_q;
  assign write_retired = retired_q;

  // way selection, shared by the DA and SA decode
  logic [3:0]  way_good;
  logic [3:0]  way_bad;
  logic        any_good;
  logic        any_bad;
  logic [26:0] good_data;
  logic        good_corrected;
  logic        good_static;

  logic [3:0] corrected;
  logic [3:0] uncorrectable;
  logic [3:0] static_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_way
    assign corrected[bank] = ecc_q[bank][0];
    assign uncorrectable[bank] = ecc_q[bank][1];
    assign static_entry[bank] = key_q[bank][KEY_STATIC];
  end

  assign way_good = valid_q & hit_q & ~uncorrectable;
  assign way_bad = valid_q & hit_q & uncorrectable;
  assign any_good = |way_good;
  assign any_bad = |way_bad;

  // lowest good way wins
  assign good_data = way_good[0] ? data_q[0] : way_good[1] ? data_q[1] : way_good[2] ? data_q[2] : data_q[3];
  assign good_corrected = way_good[0] ? corrected[0] : way_good[1] ? corrected[1] : way_good[2] ? corrected[2] : corrected[3];
  assign good_static = way_good[0] ? static_entry[0] : way_good[1] ? static_entry[1] : way_good[2] ? static_entry[2] : static_entry[3];

  // DA decode
  logic       da_check;
  logic       da_hit;
  logic       da_flood;
  logic       da_mcast;
  logic       da_l3_valid;
  logic       da_drop;
  logic       da_cpu;
  logic [8:0] da_class;
  logic [5:0] da_port;
  logic [7:0] da_group;
  logic       da_corrected;
  logic       da_uncorrectable;

  assign da_check = owner_da && owner_enabled;

  always_ff @(posedge clk) begin
    if (owner_da) begin
      da_hit <= da_check && any_good;
      da_flood <= da_check && !any_good;
      da_mcast <= da_check && any_good && good_data[DATA_MCAST];
      da_l3_valid <= da_check && any_good && good_data[DATA_ROUTER] && owner_routed;
      da_drop <= da_check && any_good && good_data[DATA_DROP];
      da_cpu <= da_check && any_good && good_data[DATA_CPU];
      da_class <= da_check && any_good ? good_data[DATA_CLASS_LSB +: 9] : 9'd0;
      da_port <= da_check && any_good ? good_data[DATA_PORT_LSB +: 6] : 6'd0;
      da_group <= da_check && any_good ? good_data[DATA_GROUP_LSB +: 8] : 8'd0;
      da_corrected <= da_check && any_good && good_corrected;
      da_uncorrectable <= da_check && any_bad;
    end
  end

  // SA decode
  logic sa_check;
  logic sa_group;
  logic sa_move;
  logic sa_learn;
  logic sa_scrub;

  // group SA: no learn, no move
  assign sa_check = owner_sa && owner_enabled;
  assign sa_group = owner_sa_mac[MAC_GROUP_BIT];
  assign sa_move = any_good && !sa_group && good_data[DATA_PORT_LSB +: 6] != owner_port;
  assign sa_learn = learn_enable && !sa_group && (!any_good || (sa_move && !good_static));
  assign sa_scrub = any_bad;

  logic       sa_valid_q;
  logic       sa_hit_q;
  logic       sa_move_q;
  logic       sa_drop_q;
  logic       sa_corrected_q;
  logic       sa_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_valid_q <= 1'b0;
    end else begin
      sa_valid_q <= owner_sa;
    end
  end

  always_ff @(posedge clk) begin
    sa_hit_q <= sa_check && any_good;
    sa_move_q <= sa_check && sa_move;
    sa_drop_q <= sa_check && sa_learn && ev_full;
    sa_corrected_q <= sa_check && any_good && good_corrected;
    sa_uncorrectable_q <= sa_check && sa_scrub;
  end

  // events: the DA scrub and the SA event come in different cycles
  logic        da_scrub_event;
  logic        sa_event;
  logic [59:0] bad_key;

  assign bad_key = way_bad[0] ? key_q[0][59:0] : way_bad[1] ? key_q[1][59:0] : way_bad[2] ? key_q[2][59:0] : key_q[3][59:0];

  assign da_scrub_event = da_check && any_bad;
  assign sa_event = sa_check && (sa_learn || sa_scrub);

  assign ev_valid = da_scrub_event || sa_event;
  assign ev_kind = da_scrub_event || !sa_learn;
  assign ev_vlan = da_scrub_event ? bad_key[KEY_VLAN_LSB +: 12] : owner_vlan;
  assign ev_mac = da_scrub_event ? bad_key[KEY_MAC_LSB +: 48] : owner_sa_mac;
  assign ev_port = owner_port;

  // corrected-error count, one per lookup response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ecc_corrected <= 1'b0;
    end else begin
      cnt_ecc_corrected <= (da_check || sa_check) && any_good && good_corrected;
    end
  end

  // layer-2 record: flags, class, port, group
  localparam logic [5:0] RECORD_FRAMES = 6'((RECORD_DELAY / 3) % IDS);

  assign record_valid = sa_valid_q;
  assign record_id = frame_index >= RECORD_FRAMES ? frame_index - RECORD_FRAMES : frame_index + 6'(IDS) - RECORD_FRAMES;
  assign record = {
    da_group,
    da_port,
    da_class,
    da_cpu,
    da_drop,
    da_uncorrectable || sa_uncorrectable_q,
    da_corrected || sa_corrected_q,
    da_l3_valid,
    sa_drop_q,
    sa_move_q,
    sa_hit_q,
    da_flood,
    da_mcast,
    da_hit
  };

endmodule
