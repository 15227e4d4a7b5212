// Maintenance side of the engine: the engine registers, the learn queue,
// inserts with cuckoo moves, scrubs, aging, the invalidate sweep, write credits
// and the register-port MAC and trie accesses. Inputs that can arrive while
// the engine's clock is gated (register requests, learn events, lookup counts
// and the aging prescaler) are registered on the ungated clock, and maint_busy
// keeps the gated clock running from the cycle after until the work is done.
module fib_engine_maint (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  // register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         lookup_enable,
  output logic         learn_enable,

  // learn events
  input  logic         ev_valid,
  input  logic         ev_kind,
  input  logic [11:0]  ev_vlan,
  input  logic [47:0]  ev_mac,
  input  logic [5:0]   ev_port,
  output logic         ev_full,

  // bank maintenance operations
  input  logic         slot_maint,
  output logic [3:0]   m_valid,
  output logic [11:0]  m_op,
  output logic [39:0]  m_index,
  output logic [255:0] m_key,
  output logic [135:0] m_data,
  input  logic [3:0]   mrsp_valid,
  input  logic [3:0]   mrsp_hit,
  input  logic [7:0]   mrsp_ecc,
  input  logic [107:0] mrsp_data,
  input  logic [255:0] mrsp_key,
  input  logic [3:0]   mrsp_hitbit,
  input  logic [3:0]   mrsp_aged,
  input  logic [3:0]   write_retired,

  // register trie access
  output logic         tq_valid,
  output logic         tq_write,
  output logic [2:0]   tq_lane,
  output logic [7:0]   tq_node,
  output logic [63:0]  tq_wdata,
  input  logic         tq_done,
  input  logic [63:0]  tq_rdata,

  // lookup-side counts
  input  logic         cnt_ecc_corrected,
  input  logic         cnt_trie_parity,

  output logic         maint_busy
);

  import fib_pkg::*;

  logic        age_enable;
  logic [31:0] age_period;
  logic        age_request;
  logic        age_taken;
  logic        sweep_start;
  logic        sweep_running;
  logic        op_active;

  logic        head_ready;
  logic        head_kind;
  logic [59:0] head_key;
  logic [5:0]  head_port;
  logic        pop;
  logic [5:0]  queue_count;
  logic        queue_staged;
  logic        queue_dropped;
  logic [5:0]  queue_peak;

  logic        mac_start;
  logic        mac_request;
  logic        mac_write;
  logic        mac_raw;
  logic        mac_delete;
  logic [1:0]  mac_way;
  logic [9:0]  mac_index;
  logic [63:0] mac_key;
  logic [33:0] mac_data;
  logic        mac_done;
  logic [63:0] mac_read_key;
  logic [26:0] mac_read_data;
  logic [2:0]  mac_read_flags;
  logic        mac_failed;

  logic [3:0]  credit_ok;
  logic [3:0]  credit_take;
  logic [3:0]  credit_return;
  logic [19:0] wb_peak;

  logic        inc_learned;
  logic [2:0]  inc_moves;
  logic        inc_insert_failed;
  logic        inc_aged;
  logic [2:0]  inc_ecc_corrected;
  logic [2:0]  inc_ecc_uncorrectable;
  logic        inc_station_moves;

  logic        regs_busy;
  logic        queue_busy;
  logic        seq_busy;
  logic        credits_busy;

  fib_engine_regs u_regs (
    .clk                  (clk),
    .gclk                 (gclk),
    .rst_n                (rst_n),
    .csr_req              (csr_req),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_ack              (csr_ack),
    .csr_rdata            (csr_rdata),
    .lookup_enable        (lookup_enable),
    .learn_enable         (learn_enable),
    .age_enable           (age_enable),
    .age_period           (age_period),
    .sweep_start          (sweep_start),
    .sweep_running        (sweep_running),
    .queue_count          (queue_count),
    .op_active            (op_active),
    .mac_start            (mac_start),
    .mac_request          (mac_request),
    .mac_write            (mac_write),
    .mac_raw              (mac_raw),
    .mac_delete           (mac_delete),
    .mac_way              (mac_way),
    .mac_index            (mac_index),
    .mac_key              (mac_key),
    .mac_data             (mac_data),
    .mac_done             (mac_done),
    .mac_read_key         (mac_read_key),
    .mac_read_data        (mac_read_data),
    .mac_read_flags       (mac_read_flags),
    .mac_failed           (mac_failed),
    .tq_valid             (tq_valid),
    .tq_write             (tq_write),
    .tq_lane              (tq_lane),
    .tq_node              (tq_node),
    .tq_wdata             (tq_wdata),
    .tq_done              (tq_done),
    .tq_rdata             (tq_rdata),
    .cnt_ecc_corrected    (cnt_ecc_corrected),
    .cnt_trie_parity      (cnt_trie_parity),
    .inc_learned          (inc_learned),
    .inc_moves            (inc_moves),
    .inc_insert_failed    (inc_insert_failed),
    .inc_learn_dropped    (queue_dropped),
    .inc_aged             (inc_aged),
    .inc_ecc_corrected    (inc_ecc_corrected),
    .inc_ecc_uncorrectable(inc_ecc_uncorrectable),
    .inc_station_moves    (inc_station_moves),
    .wb_peak              (wb_peak),
    .lq_peak              (queue_peak),
    .busy                 (regs_busy)
  );

  fib_learn_queue u_learn_queue (
    .clk       (clk),
    .gclk      (gclk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_kind   (ev_kind),
    .ev_vlan   (ev_vlan),
    .ev_mac    (ev_mac),
    .ev_port   (ev_port),
    .ev_full   (ev_full),
    .pop       (pop),
    .head_ready(head_ready),
    .head_kind (head_kind),
    .head_key  (head_key),
    .head_port (head_port),
    .count     (queue_count),
    .staged    (queue_staged),
    .dropped   (queue_dropped),
    .peak      (queue_peak),
    .busy      (queue_busy)
  );

  fib_age_prescaler u_age_prescaler (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_maint (slot_maint),
    .age_enable (age_enable),
    .age_period (age_period),
    .age_taken  (age_taken),
    .age_request(age_request)
  );

  fib_engine_maint_credits u_credits (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .take         (credit_take),
    .write_retired(write_retired),
    .age_return   (credit_return),
    .credit_ok    (credit_ok),
    .peak         (wb_peak),
    .busy         (credits_busy)
  );

  fib_engine_maint_seq u_seq (
    .gclk                 (gclk),
    .rst_n                (rst_n),
    .slot_maint           (slot_maint),
    .head_ready           (head_ready),
    .head_kind            (head_kind),
    .head_key             (head_key),
    .head_port            (head_port),
    .queue_count          (queue_count),
    .queue_staged         (queue_staged),
    .pop                  (pop),
    .age_request          (age_request),
    .age_taken            (age_taken),
    .sweep_start          (sweep_start),
    .sweep_running        (sweep_running),
    .mac_start            (mac_start),
    .mac_request          (mac_request),
    .mac_write            (mac_write),
    .mac_raw              (mac_raw),
    .mac_delete           (mac_delete),
    .mac_way              (mac_way),
    .mac_index            (mac_index),
    .mac_key              (mac_key),
    .mac_data             (mac_data),
    .mac_done             (mac_done),
    .mac_read_key         (mac_read_key),
    .mac_read_data        (mac_read_data),
    .mac_read_flags       (mac_read_flags),
    .mac_failed           (mac_failed),
    .credit_ok            (credit_ok),
    .credit_take          (credit_take),
    .credit_return        (credit_return),
    .m_valid              (m_valid),
    .m_op                 (m_op),
    .m_index              (m_index),
    .m_key                (m_key),
    .m_data               (m_data),
    .mrsp_valid           (mrsp_valid),
    .mrsp_hit             (mrsp_hit),
    .mrsp_ecc             (mrsp_ecc),
    .mrsp_data            (mrsp_data),
    .mrsp_key             (mrsp_key),
    .mrsp_hitbit          (mrsp_hitbit),
    .mrsp_aged            (mrsp_aged),
    .inc_learned          (inc_learned),
    .inc_moves            (inc_moves),
    .inc_insert_failed    (inc_insert_failed),
    .inc_aged             (inc_aged),
    .inc_ecc_corrected    (inc_ecc_corrected),
    .inc_ecc_uncorrectable(inc_ecc_uncorrectable),
    .inc_station_moves    (inc_station_moves),
    .op_active            (op_active),
    .busy                 (seq_busy)
  );

  // busy while work waits; the engine's root gate adds the reset itself
  assign maint_busy = regs_busy | queue_busy | age_request | seq_busy | credits_busy;

endmodule
