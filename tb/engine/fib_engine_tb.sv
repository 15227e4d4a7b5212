// Self-checking testbench of the engine partition's lookup side
module fib_engine_tb;

  import fib_pkg::*;

  localparam int ENGINE_LATENCY = 115;
  localparam int RESPONSE_STAGES = BANK_ACCESS_CYCLES - 1;
  localparam int RESPONSE_W = 228;
  localparam int MAX_LOOKUPS = 2048;
  localparam int MAX_PREFIXES = 256;
  localparam int MAX_NODES = 2048;
  localparam int STATIONS = 300;
  localparam int WATCHDOG_CYCLES = 60000;

  // clock, reset, cycle count and the top's frame counter
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  logic [1:0] frame = 2'd0;
  logic lookup_enable = 1'b1;
  logic learn_enable = 1'b1;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    frame <= !rst_n ? 2'd0 : frame == 2'd2 ? 2'd0 : frame + 2'd1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  end

  // device under test
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        lkp_valid = 1'b0;
  logic [47:0] lkp_da = '0;
  logic [47:0] lkp_sa = '0;
  logic [11:0] lkp_vlan = '0;
  logic [5:0]  lkp_port = '0;
  logic [1:0]  lkp_l3 = '0;
  logic [63:0] lkp_ip = '0;
  logic [23:0] lkp_fl = '0;
  logic        lres_valid;
  logic [18:0] lres_flags;
  logic [8:0]  lres_class;
  logic [5:0]  lres_port;
  logic [7:0]  lres_group;
  logic [9:0]  lres_nh;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic         b0_req_mac_valid;
  logic [2:0]   b0_req_mac_op;
  logic [9:0]   b0_req_mac_index;
  logic [63:0]  b0_req_mac_key;
  logic [33:0]  b0_req_mac_data;
  logic [1:0]   b0_req_trie_valid;
  logic [1:0]   b0_req_trie_write;
  logic [7:0]   b0_req_trie_addr0;
  logic [7:0]   b0_req_trie_addr1;
  logic [63:0]  b0_req_trie_wdata;
  logic         b0_rsp_mac_valid;
  logic         b0_rsp_mac_hit;
  logic [1:0]   b0_rsp_mac_ecc;
  logic [26:0]  b0_rsp_mac_data;
  logic [63:0]  b0_rsp_mac_key;
  logic         b0_rsp_mac_hitbit;
  logic         b0_rsp_mac_aged;
  logic         b0_rsp_write_retired;
  logic [1:0]   b0_rsp_trie_valid;
  logic [63:0]  b0_rsp_trie_node0;
  logic [63:0]  b0_rsp_trie_node1;
  logic         b1_req_mac_valid;
  logic [2:0]   b1_req_mac_op;
  logic [9:0]   b1_req_mac_index;
  logic [63:0]  b1_req_mac_key;
  logic [33:0]  b1_req_mac_data;
  logic [1:0]   b1_req_trie_valid;
  logic [1:0]   b1_req_trie_write;
  logic [7:0]   b1_req_trie_addr0;
  logic [7:0]   b1_req_trie_addr1;
  logic [63:0]  b1_req_trie_wdata;
  logic         b1_rsp_mac_valid;
  logic         b1_rsp_mac_hit;
  logic [1:0]   b1_rsp_mac_ecc;
  logic [26:0]  b1_rsp_mac_data;
  logic [63:0]  b1_rsp_mac_key;
  logic         b1_rsp_mac_hitbit;
  logic         b1_rsp_mac_aged;
  logic         b1_rsp_write_retired;
  logic [1:0]   b1_rsp_trie_valid;
  logic [63:0]  b1_rsp_trie_node0;
  logic [63:0]  b1_rsp_trie_node1;
  logic         b2_req_mac_valid;
  logic [2:0]   b2_req_mac_op;
  logic [9:0]   b2_req_mac_index;
  logic [63:0]  b2_req_mac_key;
  logic [33:0]  b2_req_mac_data;
  logic [1:0]   b2_req_trie_valid;
  logic [1:0]   b2_req_trie_write;
  logic [7:0]   b2_req_trie_addr0;
  logic [7:0]   b2_req_trie_addr1;
  logic [63:0]  b2_req_trie_wdata;
  logic         b2_rsp_mac_valid;
  logic         b2_rsp_mac_hit;
  logic [1:0]   b2_rsp_mac_ecc;
  logic [26:0]  b2_rsp_mac_data;
  logic [63:0]  b2_rsp_mac_key;
  logic         b2_rsp_mac_hitbit;
  logic         b2_rsp_mac_aged;
  logic         b2_rsp_write_retired;
  logic [1:0]   b2_rsp_trie_valid;
  logic [63:0]  b2_rsp_trie_node0;
  logic [63:0]  b2_rsp_trie_node1;
  logic         b3_req_mac_valid;
  logic [2:0]   b3_req_mac_op;
  logic [9:0]   b3_req_mac_index;
  logic [63:0]  b3_req_mac_key;
  logic [33:0]  b3_req_mac_data;
  logic [1:0]   b3_req_trie_valid;
  logic [1:0]   b3_req_trie_write;
  logic [7:0]   b3_req_trie_addr0;
  logic [7:0]   b3_req_trie_addr1;
  logic [63:0]  b3_req_trie_wdata;
  logic         b3_rsp_mac_valid;
  logic         b3_rsp_mac_hit;
  logic [1:0]   b3_rsp_mac_ecc;
  logic [26:0]  b3_rsp_mac_data;
  logic [63:0]  b3_rsp_mac_key;
  logic         b3_rsp_mac_hitbit;
  logic         b3_rsp_mac_aged;
  logic         b3_rsp_write_retired;
  logic [1:0]   b3_rsp_trie_valid;
  logic [63:0]  b3_rsp_trie_node0;
  logic [63:0]  b3_rsp_trie_node1;

  fib_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp_valid(lkp_valid),
    .lkp_da(lkp_da),
    .lkp_sa(lkp_sa),
    .lkp_vlan(lkp_vlan),
    .lkp_port(lkp_port),
    .lkp_l3(lkp_l3),
    .lkp_ip(lkp_ip),
    .lkp_fl(lkp_fl),
    .lres_valid(lres_valid),
    .lres_flags(lres_flags),
    .lres_class(lres_class),
    .lres_port(lres_port),
    .lres_group(lres_group),
    .lres_nh(lres_nh),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .b0_req_mac_valid(b0_req_mac_valid),
    .b0_req_mac_op(b0_req_mac_op),
    .b0_req_mac_index(b0_req_mac_index),
    .b0_req_mac_key(b0_req_mac_key),
    .b0_req_mac_data(b0_req_mac_data),
    .b0_req_trie_valid(b0_req_trie_valid),
    .b0_req_trie_write(b0_req_trie_write),
    .b0_req_trie_addr0(b0_req_trie_addr0),
    .b0_req_trie_addr1(b0_req_trie_addr1),
    .b0_req_trie_wdata(b0_req_trie_wdata),
    .b0_rsp_mac_valid(b0_rsp_mac_valid),
    .b0_rsp_mac_hit(b0_rsp_mac_hit),
    .b0_rsp_mac_ecc(b0_rsp_mac_ecc),
    .b0_rsp_mac_data(b0_rsp_mac_data),
    .b0_rsp_mac_key(b0_rsp_mac_key),
    .b0_rsp_mac_hitbit(b0_rsp_mac_hitbit),
    .b0_rsp_mac_aged(b0_rsp_mac_aged),
    .b0_rsp_write_retired(b0_rsp_write_retired),
    .b0_rsp_trie_valid(b0_rsp_trie_valid),
    .b0_rsp_trie_node0(b0_rsp_trie_node0),
    .b0_rsp_trie_node1(b0_rsp_trie_node1),
    .b1_req_mac_valid(b1_req_mac_valid),
    .b1_req_mac_op(b1_req_mac_op),
    .b1_req_mac_index(b1_req_mac_index),
    .b1_req_mac_key(b1_req_mac_key),
    .b1_req_mac_data(b1_req_mac_data),
    .b1_req_trie_valid(b1_req_trie_valid),
    .b1_req_trie_write(b1_req_trie_write),
    .b1_req_trie_addr0(b1_req_trie_addr0),
    .b1_req_trie_addr1(b1_req_trie_addr1),
    .b1_req_trie_wdata(b1_req_trie_wdata),
    .b1_rsp_mac_valid(b1_rsp_mac_valid),
    .b1_rsp_mac_hit(b1_rsp_mac_hit),
    .b1_rsp_mac_ecc(b1_rsp_mac_ecc),
    .b1_rsp_mac_data(b1_rsp_mac_data),
    .b1_rsp_mac_key(b1_rsp_mac_key),
    .b1_rsp_mac_hitbit(b1_rsp_mac_hitbit),
    .b1_rsp_mac_aged(b1_rsp_mac_aged),
    .b1_rsp_write_retired(b1_rsp_write_retired),
    .b1_rsp_trie_valid(b1_rsp_trie_valid),
    .b1_rsp_trie_node0(b1_rsp_trie_node0),
    .b1_rsp_trie_node1(b1_rsp_trie_node1),
    .b2_req_mac_valid(b2_req_mac_valid),
    .b2_req_mac_op(b2_req_mac_op),
    .b2_req_mac_index(b2_req_mac_index),
    .b2_req_mac_key(b2_req_mac_key),
    .b2_req_mac_data(b2_req_mac_data),
    .b2_req_trie_valid(b2_req_trie_valid),
    .b2_req_trie_write(b2_req_trie_write),
    .b2_req_trie_addr0(b2_req_trie_addr0),
    .b2_req_trie_addr1(b2_req_trie_addr1),
    .b2_req_trie_wdata(b2_req_trie_wdata),
    .b2_rsp_mac_valid(b2_rsp_mac_valid),
    .b2_rsp_mac_hit(b2_rsp_mac_hit),
    .b2_rsp_mac_ecc(b2_rsp_mac_ecc),
    .b2_rsp_mac_data(b2_rsp_mac_data),
    .b2_rsp_mac_key(b2_rsp_mac_key),
    .b2_rsp_mac_hitbit(b2_rsp_mac_hitbit),
    .b2_rsp_mac_aged(b2_rsp_mac_aged),
    .b2_rsp_write_retired(b2_rsp_write_retired),
    .b2_rsp_trie_valid(b2_rsp_trie_valid),
    .b2_rsp_trie_node0(b2_rsp_trie_node0),
    .b2_rsp_trie_node1(b2_rsp_trie_node1),
    .b3_req_mac_valid(b3_req_mac_valid),
    .b3_req_mac_op(b3_req_mac_op),
    .b3_req_mac_index(b3_req_mac_index),
    .b3_req_mac_key(b3_req_mac_key),
    .b3_req_mac_data(b3_req_mac_data),
    .b3_req_trie_valid(b3_req_trie_valid),
    .b3_req_trie_write(b3_req_trie_write),
    .b3_req_trie_addr0(b3_req_trie_addr0),
    .b3_req_trie_addr1(b3_req_trie_addr1),
    .b3_req_trie_wdata(b3_req_trie_wdata),
    .b3_rsp_mac_valid(b3_rsp_mac_valid),
    .b3_rsp_mac_hit(b3_rsp_mac_hit),
    .b3_rsp_mac_ecc(b3_rsp_mac_ecc),
    .b3_rsp_mac_data(b3_rsp_mac_data),
    .b3_rsp_mac_key(b3_rsp_mac_key),
    .b3_rsp_mac_hitbit(b3_rsp_mac_hitbit),
    .b3_rsp_mac_aged(b3_rsp_mac_aged),
    .b3_rsp_write_retired(b3_rsp_write_retired),
    .b3_rsp_trie_valid(b3_rsp_trie_valid),
    .b3_rsp_trie_node0(b3_rsp_trie_node0),
    .b3_rsp_trie_node1(b3_rsp_trie_node1)
  );

  // bank models: MAC entries, hit bits and trie memories, owned by the bench
  logic [63:0] mac_key [4][1024];
  logic [26:0] mac_data [4][1024];
  logic [1:0]  mac_error [4][1024];
  logic        mac_hitbit [4][1024];
  logic [63:0] trie_memory [8][256];

  logic        req_mac_valid [4];
  logic [2:0]  req_mac_op [4];
  logic [9:0]  req_mac_index [4];
  logic [63:0] req_mac_key [4];
  logic [33:0] req_mac_data [4];
  logic [1:0]  req_trie_valid [4];
  logic [1:0]  req_trie_write [4];
  logic [7:0]  req_trie_addr0 [4];
  logic [7:0]  req_trie_addr1 [4];
  logic [63:0] req_trie_wdata [4];
  logic [RESPONSE_W-1:0] response_pipe [4][RESPONSE_STAGES];
  int          bank_requests = 0;
  int          bank_writes = 0;
  int          learn_drops = 0;

  assign req_mac_valid[0] = b0_req_mac_valid;
  assign req_mac_op[0] = b0_req_mac_op;
  assign req_mac_index[0] = b0_req_mac_index;
  assign req_mac_key[0] = b0_req_mac_key;
  assign req_mac_data[0] = b0_req_mac_data;
  assign req_trie_valid[0] = b0_req_trie_valid;
  assign req_trie_write[0] = b0_req_trie_write;
  assign req_trie_addr0[0] = b0_req_trie_addr0;
  assign req_trie_addr1[0] = b0_req_trie_addr1;
  assign req_trie_wdata[0] = b0_req_trie_wdata;
  assign b0_rsp_mac_valid = response_pipe[0][RESPONSE_STAGES-1][0];
  assign b0_rsp_mac_hit = response_pipe[0][RESPONSE_STAGES-1][1];
  assign b0_rsp_mac_ecc = response_pipe[0][RESPONSE_STAGES-1][3:2];
  assign b0_rsp_mac_data = response_pipe[0][RESPONSE_STAGES-1][30:4];
  assign b0_rsp_mac_key = response_pipe[0][RESPONSE_STAGES-1][94:31];
  assign b0_rsp_mac_hitbit = response_pipe[0][RESPONSE_STAGES-1][95];
  assign b0_rsp_mac_aged = response_pipe[0][RESPONSE_STAGES-1][96];
  assign b0_rsp_write_retired = response_pipe[0][RESPONSE_STAGES-1][97];
  assign b0_rsp_trie_valid = response_pipe[0][RESPONSE_STAGES-1][99:98];
  assign b0_rsp_trie_node0 = response_pipe[0][RESPONSE_STAGES-1][163:100];
  assign b0_rsp_trie_node1 = response_pipe[0][RESPONSE_STAGES-1][227:164];
  assign req_mac_valid[1] = b1_req_mac_valid;
  assign req_mac_op[1] = b1_req_mac_op;
  assign req_mac_index[1] = b1_req_mac_index;
  assign req_mac_key[1] = b1_req_mac_key;
  assign req_mac_data[1] = b1_req_mac_data;
  assign req_trie_valid[1] = b1_req_trie_valid;
  assign req_trie_write[1] = b1_req_trie_write;
  assign req_trie_addr0[1] = b1_req_trie_addr0;
  assign req_trie_addr1[1] = b1_req_trie_addr1;
  assign req_trie_wdata[1] = b1_req_trie_wdata;
  assign b1_rsp_mac_valid = response_pipe[1][RESPONSE_STAGES-1][0];
  assign b1_rsp_mac_hit = response_pipe[1][RESPONSE_STAGES-1][1];
  assign b1_rsp_mac_ecc = response_pipe[1][RESPONSE_STAGES-1][3:2];
  assign b1_rsp_mac_data = response_pipe[1][RESPONSE_STAGES-1][30:4];
  assign b1_rsp_mac_key = response_pipe[1][RESPONSE_STAGES-1][94:31];
  assign b1_rsp_mac_hitbit = response_pipe[1][RESPONSE_STAGES-1][95];
  assign b1_rsp_mac_aged = response_pipe[1][RESPONSE_STAGES-1][96];
  assign b1_rsp_write_retired = response_pipe[1][RESPONSE_STAGES-1][97];
  assign b1_rsp_trie_valid = response_pipe[1][RESPONSE_STAGES-1][99:98];
  assign b1_rsp_trie_node0 = response_pipe[1][RESPONSE_STAGES-1][163:100];
  assign b1_rsp_trie_node1 = response_pipe[1][RESPONSE_STAGES-1][227:164];
  assign req_mac_valid[2] = b2_req_mac_valid;
  assign req_mac_op[2] = b2_req_mac_op;
  assign req_mac_index[2] = b2_req_mac_index;
  assign req_mac_key[2] = b2_req_mac_key;
  assign req_mac_data[2] = b2_req_mac_data;
  assign req_trie_valid[2] = b2_req_trie_valid;
  assign req_trie_write[2] = b2_req_trie_write;
  assign req_trie_addr0[2] = b2_req_trie_addr0;
  assign req_trie_addr1[2] = b2_req_trie_addr1;
  assign req_trie_wdata[2] = b2_req_trie_wdata;
  assign b2_rsp_mac_valid = response_pipe[2][RESPONSE_STAGES-1][0];
  assign b2_rsp_mac_hit = response_pipe[2][RESPONSE_STAGES-1][1];
  assign b2_rsp_mac_ecc = response_pipe[2][RESPONSE_STAGES-1][3:2];
  assign b2_rsp_mac_data = response_pipe[2][RESPONSE_STAGES-1][30:4];
  assign b2_rsp_mac_key = response_pipe[2][RESPONSE_STAGES-1][94:31];
  assign b2_rsp_mac_hitbit = response_pipe[2][RESPONSE_STAGES-1][95];
  assign b2_rsp_mac_aged = response_pipe[2][RESPONSE_STAGES-1][96];
  assign b2_rsp_write_retired = response_pipe[2][RESPONSE_STAGES-1][97];
  assign b2_rsp_trie_valid = response_pipe[2][RESPONSE_STAGES-1][99:98];
  assign b2_rsp_trie_node0 = response_pipe[2][RESPONSE_STAGES-1][163:100];
  assign b2_rsp_trie_node1 = response_pipe[2][RESPONSE_STAGES-1][227:164];
  assign req_mac_valid[3] = b3_req_mac_valid;
  assign req_mac_op[3] = b3_req_mac_op;
  assign req_mac_index[3] = b3_req_mac_index;
  assign req_mac_key[3] = b3_req_mac_key;
  assign req_mac_data[3] = b3_req_mac_data;
  assign req_trie_valid[3] = b3_req_trie_valid;
  assign req_trie_write[3] = b3_req_trie_write;
  assign req_trie_addr0[3] = b3_req_trie_addr0;
  assign req_trie_addr1[3] = b3_req_trie_addr1;
  assign req_trie_wdata[3] = b3_req_trie_wdata;
  assign b3_rsp_mac_valid = response_pipe[3][RESPONSE_STAGES-1][0];
  assign b3_rsp_mac_hit = response_pipe[3][RESPONSE_STAGES-1][1];
  assign b3_rsp_mac_ecc = response_pipe[3][RESPONSE_STAGES-1][3:2];
  assign b3_rsp_mac_data = response_pipe[3][RESPONSE_STAGES-1][30:4];
  assign b3_rsp_mac_key = response_pipe[3][RESPONSE_STAGES-1][94:31];
  assign b3_rsp_mac_hitbit = response_pipe[3][RESPONSE_STAGES-1][95];
  assign b3_rsp_mac_aged = response_pipe[3][RESPONSE_STAGES-1][96];
  assign b3_rsp_write_retired = response_pipe[3][RESPONSE_STAGES-1][97];
  assign b3_rsp_trie_valid = response_pipe[3][RESPONSE_STAGES-1][99:98];
  assign b3_rsp_trie_node0 = response_pipe[3][RESPONSE_STAGES-1][163:100];
  assign b3_rsp_trie_node1 = response_pipe[3][RESPONSE_STAGES-1][227:164];

  // edge 1 samples the request; edges 2 to 6 carry the response
  always @(posedge clk) begin
    // a lookup's SA read follows its DA read; a group SA is read with OP_READ_DA
    if (rst_n && req_mac_valid[0] && (req_mac_op[0] == OP_READ_DA || req_mac_op[0] == OP_READ_SA)) begin
      mac_read(da_reads > sa_reads, req_mac_op[0]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [RESPONSE_W-1:0] response;
      logic [63:0] stored;
      logic [9:0]  index;
      response = '0;
      index = req_mac_index[bank];
      if (req_mac_valid[bank]) begin
        bank_requests++;
        stored = mac_key[bank][index];
        response[0] = 1'b1;
        response[1] = stored[KEY_VALID] && stored[59:0] == req_mac_key[bank][59:0] && req_mac_op[bank] != OP_AGE;
        response[3:2] = stored[KEY_VALID] ? mac_error[bank][index] : 2'd0;
        response[30:4] = mac_data[bank][index];
        response[94:31] = stored;
        response[95] = mac_hitbit[bank][index];
        case (req_mac_op[bank])
          OP_READ_SA: begin
            if (response[1]) begin
              mac_hitbit[bank][index] = 1'b1;
            end
          end
          OP_WRITE, OP_WRITE_RAW: begin
            mac_key[bank][index] = req_mac_key[bank];
            mac_data[bank][index] = req_mac_data[bank][26:0];
            mac_error[bank][index] = 2'd0;
            mac_hitbit[bank][index] = 1'b1;
            response[97] = 1'b1;
            bank_writes++;
          end
          OP_AGE: begin
            response[96] = stored[KEY_VALID] && !stored[KEY_STATIC] && !mac_hitbit[bank][index];
            mac_hitbit[bank][index] = 1'b0;
            if (response[96]) begin
              mac_key[bank][index][KEY_VALID] = 1'b0;
              response[97] = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (req_trie_valid[bank][0] && req_trie_write[bank][0]) begin
        trie_memory[2 * bank][req_trie_addr0[bank]] = req_trie_wdata[bank];
      end else if (req_trie_valid[bank][0]) begin
        response[98] = 1'b1;
        response[163:100] = trie_memory[2 * bank][req_trie_addr0[bank]];
      end
      if (req_trie_valid[bank][1] && req_trie_write[bank][1]) begin
        trie_memory[2 * bank + 1][req_trie_addr1[bank]] = req_trie_wdata[bank];
      end else if (req_trie_valid[bank][1]) begin
        response[99] = 1'b1;
        response[227:164] = trie_memory[2 * bank + 1][req_trie_addr1[bank]];
      end
      response_pipe[bank][0] <= response;
      for (int stage = 1; stage < RESPONSE_STAGES; stage++) begin
        response_pipe[bank][stage] <= response_pipe[bank][stage-1];
      end
    end
  end

  // hash of a key for one way, from the specification's matrices
  function automatic logic [9:0] way_index(input int way, input logic [59:0] key);
    for (int i = 0; i < 10; i++) begin
      way_index[i] = ^(key & hash_row(way, i));
    end
  endfunction

  // MAC reference: lowest way whose key matches without a double-bit error
  task automatic mac_reference(
    input  logic [59:0] key,
    output logic        hit,
    output logic [26:0] data,
    output logic        corrected,
    output logic        uncorrectable,
    output logic        static_entry
  );
    hit = 1'b0;
    data = '0;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    static_entry = 1'b0;
    for (int way = 0; way < 4; way++) begin
      logic [9:0] index;
      index = way_index(way, key);
      if (mac_key[way][index][KEY_VALID] && mac_key[way][index][59:0] == key) begin
        if (mac_error[way][index] == 2'd2) begin
          uncorrectable = 1'b1;
        end else if (!hit) begin
          hit = 1'b1;
          data = mac_data[way][index];
          corrected = mac_error[way][index] == 2'd1;
          static_entry = mac_key[way][index][KEY_STATIC];
        end
      end
    end
  endtask

  // prefix list, the trie built from it and the first-level table
  logic        prefix_ipv6 [MAX_PREFIXES];
  logic [63:0] prefix_address [MAX_PREFIXES];
  int          prefix_len [MAX_PREFIXES];
  logic [9:0]  prefix_nh [MAX_PREFIXES];
  int          prefix_count = 0;
  logic [23:0] first_level [2048];
  int          lane_used [8];
  int          nodes_built = 0;
  logic        trie_damaged = 1'b0;

  function automatic logic [63:0] prefix_mask(input int len);
    prefix_mask = len == 0 ? 64'd0 : ~64'd0 << (64 - len);
  endfunction

  function automatic logic [3:0] level_nibble(input logic [63:0] address, input int level);
    logic [63:0] shifted;
    shifted = address << (10 + 4 * level);
    level_nibble = shifted[63:60];
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] bits);
    ones = 5'd0;
    for (int i = 0; i < 16; i++) begin
      ones = ones + {4'd0, bits[i]};
    end
  endfunction

  task automatic add_prefix(input logic ipv6, input logic [63:0] address, input int len);
    logic [63:0] masked;
    logic        known;
    masked = address & prefix_mask(len);
    known = 1'b0;
    for (int k = 0; k < prefix_count; k++) begin
      if (prefix_ipv6[k] == ipv6 && prefix_len[k] == len && prefix_address[k] == masked) begin
        known = 1'b1;
      end
    end
    if (!known) begin
      prefix_ipv6[prefix_count] = ipv6;
      prefix_address[prefix_count] = masked;
      prefix_len[prefix_count] = len;
      prefix_count++;
    end
  endtask

  // breadth-first build: children of a node take consecutive rows of the next lane
  task automatic build_trie();
    logic        queue_ipv6 [MAX_NODES];
    logic [63:0] queue_address [MAX_NODES];
    int          queue_level [MAX_NODES];
    int          queue_row [MAX_NODES];
    int          head;
    int          tail;
    int          next_nh;
    logic        root_needed [2048];

    head = 0;
    tail = 0;
    next_nh = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_used[lane] = 0;
    end

    // first level: best prefix of length 10 or less, and the level-0 node
    for (int k = 0; k < prefix_count; k++) begin
      if (prefix_len[k] <= 10) begin
        prefix_nh[k] = 10'(next_nh);
        next_nh++;
      end
    end
    for (int entry = 0; entry < 2048; entry++) begin
      logic        ipv6;
      logic [63:0] address;
      int          best;
      ipv6 = entry[10];
      address = {entry[9:0], 54'd0};
      best = -1;
      root_needed[entry] = 1'b0;
      for (int k = 0; k < prefix_count; k++) begin
        if (prefix_ipv6[k] == ipv6 && ((address ^ prefix_address[k]) & prefix_mask(prefix_len[k] < 10 ? prefix_len[k] : 10)) == 0) begin
          if (prefix_len[k] <= 10 && (best < 0 || prefix_len[k] > prefix_len[best])) begin
            best = k;
          end
          if (prefix_len[k] > 10) begin
            root_needed[entry] = 1'b1;
          end
        end
      end
      first_level[entry] = '0;
      if (best >= 0) begin
        first_level[entry][FL_NH_LSB +: 10] = prefix_nh[best];
        first_level[entry][FL_NH_VALID] = 1'b1;
        first_level[entry][FL_LEN_LSB +: 4] = 4'(prefix_len[best]);
      end
      if (root_needed[entry]) begin
        first_level[entry][FL_NODE_LSB +: 8] = 8'(lane_used[0]);
        first_level[entry][FL_NODE_VALID] = 1'b1;
        queue_ipv6[tail] = ipv6;
        queue_address[tail] = address;
        queue_level[tail] = 0;
        queue_row[tail] = lane_used[0];
        tail++;
        lane_used[0]++;
      end
    end

    // one node per queue entry
    while (head < tail) begin
      logic        ipv6;
      logic [63:0] address;
      int          level;
      int          base_len;
      logic [14:0] internal;
      logic [15:0] external;
      int          owner [15];
      logic [63:0] node;
      int          child_lane;
      int          child_row;
      ipv6 = queue_ipv6[head];
      address = queue_address[head];
      level = queue_level[head];
      base_len = 10 + 4 * level;
      internal = '0;
      external = '0;
      for (int k = 0; k < prefix_count; k++) begin
        if (prefix_ipv6[k] == ipv6 && prefix_len[k] >= base_len && ((address ^ prefix_address[k]) & prefix_mask(base_len)) == 0) begin
          if (prefix_len[k] < base_len + 4 && !(level == 0 && prefix_len[k] == 10)) begin
            int j;
            logic [63:0] shifted;
            int position;
            j = prefix_len[k] - base_len;
            shifted = prefix_address[k] << base_len;
            position = (1 << j) - 1 + (j == 0 ? 0 : int'(shifted[63:60] >> (4 - j)));
            internal[position] = 1'b1;
            owner[position] = k;
          end else if (prefix_len[k] >= base_len + 4) begin
            external[level_nibble(prefix_address[k], level)] = 1'b1;
          end
        end
      end
      node = '0;
      node[NODE_INT_LSB +: 15] = internal;
      node[NODE_EXT_LSB +: 16] = external;
      node[NODE_RESULT_LSB +: 10] = 10'(next_nh);
      for (int position = 0; position < 15; position++) begin
        if (internal[position]) begin
          prefix_nh[owner[position]] = 10'(next_nh);
          next_nh++;
        end
      end
      child_lane = (level + 1) % 8;
      node[NODE_CHILD_LSB +: 8] = 8'(lane_used[child_lane]);
      node[NODE_VALID] = 1'b1;
      node[NODE_PARITY] = ^node[NODE_VALID:0];
      trie_memory[level % 8][queue_row[head]] = node;
      nodes_built++;
      child_row = lane_used[child_lane];
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (external[nibble]) begin
          logic [63:0] child_address;
          child_address = address;
          child_address[63 - base_len -: 4] = 4'(nibble);
          queue_ipv6[tail] = ipv6;
          queue_address[tail] = child_address;
          queue_level[tail] = level + 1;
          queue_row[tail] = child_row;
          tail++;
          child_row++;
        end
      end
      lane_used[child_lane] = child_row;
      head++;
    end
  endtask

  // longest-prefix reference by a search of the prefix list
  task automatic list_reference(input logic ipv6, input logic [63:0] address, output logic hit, output int len, output logic [9:0] nh);
    hit = 1'b0;
    len = 0;
    nh = '0;
    for (int k = 0; k < prefix_count; k++) begin
      if (prefix_ipv6[k] == ipv6 && ((address ^ prefix_address[k]) & prefix_mask(prefix_len[k])) == 0) begin
        if (!hit || prefix_len[k] > len) begin
          hit = 1'b1;
          len = prefix_len[k];
          nh = prefix_nh[k];
        end
      end
    end
  endtask

  // walk of the bench's trie memories as the specification describes it
  task automatic walk_reference(
    input  logic        ipv6,
    input  logic [63:0] address,
    input  logic [23:0] entry,
    output logic        hit,
    output int          len,
    output logic [9:0]  nh,
    output int          depth,
    output logic        parity_bad
  );
    int         row;
    int         last;
    logic       walking;
    hit = entry[FL_NH_VALID];
    len = int'(entry[FL_LEN_LSB +: 4]);
    nh = entry[FL_NH_LSB +: 10];
    depth = 0;
    parity_bad = 1'b0;
    row = int'(entry[FL_NODE_LSB +: 8]);
    last = ipv6 ? 13 : 5;
    walking = entry[FL_NODE_VALID];
    for (int level = 0; level <= last; level++) begin
      logic [63:0] node;
      logic [3:0]  nibble;
      logic [14:0] internal;
      logic [15:0] external;
      logic        found;
      if (walking) begin
        node = trie_memory[level % 8][row];
        depth = level + 1;
        nibble = level_nibble(address, level);
        internal = node[NODE_INT_LSB +: 15];
        external = node[NODE_EXT_LSB +: 16];
        if (^node[NODE_PARITY:0]) begin
          parity_bad = 1'b1;
          walking = 1'b0;
        end else if (!node[NODE_VALID]) begin
          walking = 1'b0;
        end else begin
          found = 1'b0;
          for (int j = 3; j >= 0; j--) begin
            int position;
            position = (1 << j) - 1 + (j == 0 ? 0 : int'(nibble >> (4 - j)));
            if (!found && internal[position]) begin
              found = 1'b1;
              hit = 1'b1;
              len = 10 + 4 * level + j;
              nh = node[NODE_RESULT_LSB +: 10] + 10'(ones({1'b0, internal & ((15'd1 << position) - 15'd1)}));
            end
          end
          walking = external[nibble];
          row = (int'(node[NODE_CHILD_LSB +: 8]) + int'(ones(external & ((16'd1 << nibble) - 16'd1)))) % 256;
        end
      end
    end
  endtask

  // expected results and events, in launch order
  int          launched = 0;
  int          checked = 0;
  int          errors = 0;
  int          launch_cycle [MAX_LOOKUPS];
  logic [18:0] expect_flags [MAX_LOOKUPS];
  logic [8:0]  expect_class [MAX_LOOKUPS];
  logic [5:0]  expect_port [MAX_LOOKUPS];
  logic [7:0]  expect_group [MAX_LOOKUPS];
  logic [9:0]  expect_nh [MAX_LOOKUPS];
  logic        expect_learn [MAX_LOOKUPS];
  logic        queue_full_seen [MAX_LOOKUPS];
  int          walk_depth [MAX_LOOKUPS];

  int          events_expected = 0;
  int          events_seen = 0;
  int          event_lookup [2 * MAX_LOOKUPS];
  logic        event_kind [2 * MAX_LOOKUPS];
  logic [11:0] event_vlan [2 * MAX_LOOKUPS];
  logic [47:0] event_mac [2 * MAX_LOOKUPS];
  logic [5:0]  event_port [2 * MAX_LOOKUPS];
  int          parity_expected = 0;
  int          parity_seen = 0;

  logic [11:0] lookup_vlan [MAX_LOOKUPS];
  logic [47:0] lookup_da [MAX_LOOKUPS];
  logic [47:0] lookup_sa [MAX_LOOKUPS];
  logic [5:0]  lookup_port [MAX_LOOKUPS];
  logic        lookup_routed [MAX_LOOKUPS];
  logic        lookup_enabled [MAX_LOOKUPS];
  logic        walk_hit [MAX_LOOKUPS];
  int          walk_len [MAX_LOOKUPS];
  logic [9:0]  walk_nh [MAX_LOOKUPS];
  logic        da_hit [MAX_LOOKUPS];
  logic [26:0] da_data [MAX_LOOKUPS];
  logic        da_corrected [MAX_LOOKUPS];
  logic        da_uncorrectable [MAX_LOOKUPS];
  logic        sa_hit [MAX_LOOKUPS];
  logic        sa_move [MAX_LOOKUPS];
  logic        sa_corrected [MAX_LOOKUPS];
  logic        sa_uncorrectable [MAX_LOOKUPS];
  int          enabled_order [MAX_LOOKUPS];
  int          enabled_count = 0;
  int          da_reads = 0;
  int          sa_reads = 0;

  // reference for one DA or SA read of all four ways, at the time the banks take it
  task automatic mac_read(input logic source, input logic [2:0] op);
    int          n;
    logic        group;
    logic [2:0]  expected_op;
    logic [59:0] key;
    logic        hit;
    logic [26:0] data;
    logic        corrected;
    logic        uncorrectable;
    logic        static_entry;
    logic        move;
    logic        learn;
    n = enabled_order[source ? sa_reads : da_reads];
    key = source ? {lookup_vlan[n], lookup_sa[n]} : {lookup_vlan[n], lookup_da[n]};
    group = source && lookup_sa[n][MAC_GROUP_BIT];
    expected_op = source && !group ? OP_READ_SA : OP_READ_DA;
    if (op !== expected_op) begin
      $display("FAIL lookup %0d: %s read with op %0d, expected %0d", n, source ? "SA" : "DA", op, expected_op);
      errors++;
    end
    if ((source ? sa_reads : da_reads) >= enabled_count) begin
      $display("FAIL %s read without a lookup at cycle %0d", source ? "SA" : "DA", cycle);
      errors++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!req_mac_valid[bank] || req_mac_key[bank][59:0] !== key || req_mac_index[bank] !== way_index(bank, key)) begin
        $display("FAIL lookup %0d: bank %0d read key %h index %h, expected %h %h", n, bank, req_mac_key[bank][59:0],
                 req_mac_index[bank], key, way_index(bank, key));
        errors++;
      end
    end
    mac_reference(key, hit, data, corrected, uncorrectable, static_entry);
    if (!source) begin
      da_reads++;
      da_hit[n] = hit;
      da_data[n] = data;
      da_corrected[n] = corrected;
      da_uncorrectable[n] = uncorrectable;
      if (uncorrectable) begin
        expect_event(n, 1'b1, lookup_vlan[n], lookup_da[n], lookup_port[n]);
      end
    end else begin
      sa_reads++;
      move = hit && !group && data[DATA_PORT_LSB +: 6] != lookup_port[n];
      learn = learn_enable && !group && (!hit || (move && !static_entry));
      sa_hit[n] = hit;
      sa_move[n] = move;
      sa_corrected[n] = corrected;
      sa_uncorrectable[n] = uncorrectable;
      expect_learn[n] = learn;
      if (learn || uncorrectable) begin
        expect_event(n, !learn, lookup_vlan[n], lookup_sa[n], lookup_port[n]);
      end
    end
  endtask

  task automatic expect_event(input int n, input logic kind, input logic [11:0] vlan, input logic [47:0] mac, input logic [5:0] port);
    event_lookup[events_expected] = n;
    event_kind[events_expected] = kind;
    event_vlan[events_expected] = vlan;
    event_mac[events_expected] = mac;
    event_port[events_expected] = port;
    events_expected++;
  endtask

  int          last_launch = -100;
  logic        last_ipv6 = 1'b0;
  int          depth_count [2][15];

  // one lookup: wait for a frame boundary and the header spacing, then drive it
  task automatic lookup(
    input logic [11:0] vlan,
    input logic [47:0] da,
    input logic [47:0] sa,
    input logic [5:0]  port,
    input logic [1:0]  l3,
    input logic [63:0] ip,
    input int          spacing
  );
    logic        ipv6;
    logic [63:0] address;
    logic [23:0] entry;
    logic        hit;
    int          len;
    logic [9:0]  nh;
    int          depth;
    logic        parity_bad;
    logic        list_hit;
    int          list_len;
    logic [9:0]  list_nh;
    int          n;

    ipv6 = l3 == L3_IPV6;
    address = l3 == L3_IPV6 ? ip : {ip[63:32], 32'd0};
    entry = first_level[{ipv6, ip[63:54]}];

    do begin
      @(negedge clk);
    end while (frame != 2'd0 || cycle - last_launch < spacing || cycle - last_launch < (last_ipv6 ? 6 : 3));

    n = launched;
    walk_reference(ipv6, address, entry, hit, len, nh, depth, parity_bad);
    walk_hit[n] = hit;
    walk_len[n] = len;
    walk_nh[n] = nh;
    if (!trie_damaged && (l3 == L3_IPV4 || l3 == L3_IPV6)) begin
      list_reference(ipv6, address, list_hit, list_len, list_nh);
      if (list_hit != walk_hit[n] || (list_hit && (list_len != walk_len[n] || list_nh != walk_nh[n]))) begin
        $display("FAIL bench trie: lookup %0d list %0d/%0d/%0d walk %0d/%0d/%0d", n, list_hit, list_len, list_nh, walk_hit[n], walk_len[n], walk_nh[n]);
        errors++;
      end
    end
    lookup_vlan[n] = vlan;
    lookup_da[n] = da;
    lookup_sa[n] = sa;
    lookup_port[n] = port;
    lookup_routed[n] = l3 == L3_IPV4 || l3 == L3_IPV6;
    lookup_enabled[n] = lookup_enable;
    expect_learn[n] = 1'b0;
    queue_full_seen[n] = 1'b0;
    walk_depth[n] = depth;
    if (lookup_enable) begin
      enabled_order[enabled_count] = n;
      enabled_count++;
      if ((l3 == L3_IPV4 || l3 == L3_IPV6) && entry[FL_NODE_VALID]) begin
        depth_count[ipv6][depth]++;
        if (parity_bad) begin
          parity_expected++;
        end
      end
    end

    lkp_valid = 1'b1;
    lkp_vlan = vlan;
    lkp_da = da;
    lkp_sa = sa;
    lkp_port = port;
    lkp_l3 = l3;
    lkp_ip = ip;
    lkp_fl = entry;
    launch_cycle[n] = cycle;
    last_launch = cycle;
    last_ipv6 = ipv6;
    launched++;
    @(negedge clk);
    lkp_valid = 1'b0;
    lkp_da = $urandom();
    lkp_fl = $urandom();
  endtask

  // expected result from the lookup's records
  task automatic expected_result(input int n);
    logic l3_valid;
    logic lpm_hit;
    expect_flags[n] = '0;
    expect_class[n] = '0;
    expect_port[n] = '0;
    expect_group[n] = '0;
    expect_nh[n] = '0;
    if (lookup_enabled[n]) begin
      l3_valid = da_hit[n] && da_data[n][DATA_ROUTER] && lookup_routed[n];
      lpm_hit = l3_valid && walk_hit[n];
      expect_flags[n][0] = da_hit[n];
      expect_flags[n][1] = da_hit[n] && da_data[n][DATA_MCAST];
      expect_flags[n][2] = !da_hit[n];
      expect_flags[n][3] = sa_hit[n];
      expect_flags[n][4] = sa_move[n];
      expect_flags[n][5] = expect_learn[n] && queue_full_seen[n];
      expect_flags[n][6] = l3_valid;
      expect_flags[n][7] = lpm_hit;
      expect_flags[n][14:8] = lpm_hit ? 7'(walk_len[n]) : 7'd0;
      expect_flags[n][15] = (da_hit[n] && da_corrected[n]) || (sa_hit[n] && sa_corrected[n]);
      expect_flags[n][16] = da_uncorrectable[n] || sa_uncorrectable[n];
      expect_flags[n][17] = da_hit[n] && da_data[n][DATA_DROP];
      expect_flags[n][18] = da_hit[n] && da_data[n][DATA_CPU];
      expect_class[n] = da_hit[n] ? da_data[n][DATA_CLASS_LSB +: 9] : 9'd0;
      expect_port[n] = da_hit[n] ? da_data[n][DATA_PORT_LSB +: 6] : 6'd0;
      expect_group[n] = da_hit[n] ? da_data[n][DATA_GROUP_LSB +: 8] : 8'd0;
      expect_nh[n] = lpm_hit ? walk_nh[n] : 10'd0;
    end
  endtask

  // result check at the fixed latency
  always @(negedge clk) begin
    if (lres_valid) begin
      if (checked >= launched) begin
        $display("FAIL result without a lookup at cycle %0d", cycle);
        errors++;
      end else begin
        logic [18:0] flags;
        expected_result(checked);
        flags = expect_flags[checked];
        if (flags[5]) begin
          learn_drops++;
        end
        if (cycle - launch_cycle[checked] != ENGINE_LATENCY) begin
          $display("FAIL lookup %0d: latency %0d", checked, cycle - launch_cycle[checked]);
          errors++;
        end
        if (lres_flags !== flags || lres_class !== expect_class[checked] || lres_port !== expect_port[checked]
            || lres_group !== expect_group[checked] || lres_nh !== expect_nh[checked]) begin
          $display("FAIL lookup %0d: flags %h class %h port %h group %h nh %h, expected %h %h %h %h %h",
                   checked, lres_flags, lres_class, lres_port, lres_group, lres_nh,
                   flags, expect_class[checked], expect_port[checked], expect_group[checked], expect_nh[checked]);
          errors++;
        end
      end
      checked++;
    end
  end

  // learn and scrub events at the maintenance interface
  always @(posedge clk) begin
    if (rst_n && dut.ev_valid) begin
      if (events_seen >= events_expected) begin
        $display("FAIL unexpected event kind %0d mac %h at cycle %0d", dut.ev_kind, dut.ev_mac, cycle);
        errors++;
      end else if (dut.ev_kind !== event_kind[events_seen] || dut.ev_vlan !== event_vlan[events_seen]
                   || dut.ev_mac !== event_mac[events_seen] || dut.ev_port !== event_port[events_seen]) begin
        $display("FAIL event %0d of lookup %0d: kind %0d vlan %h mac %h port %0d, expected %0d %h %h %0d", events_seen,
                 event_lookup[events_seen], dut.ev_kind, dut.ev_vlan, dut.ev_mac, dut.ev_port,
                 event_kind[events_seen], event_vlan[events_seen], event_mac[events_seen], event_port[events_seen]);
        errors++;
      end else if (!event_kind[events_seen]) begin
        queue_full_seen[event_lookup[events_seen]] = dut.ev_full;
      end
      events_seen++;
    end
    if (rst_n && dut.cnt_trie_parity) begin
      parity_seen++;
    end
  end

  // register access through the engine's port
  logic [31:0] csr_read_data;

  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;
    @(negedge clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    @(negedge clk);
    csr_req = 1'b0;
    wait_cycles = 0;
    while (!csr_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 400) begin
        $display("FAIL no csr_ack for address %h", address);
        $fatal(1);
      end
    end
    csr_read_data = csr_rdata;
  endtask

  // register-port trie writes and reads of unused rows, against full-rate lookups
  int trie_accesses = 0;

  task automatic trie_register_test();
    logic [63:0] written [8][4];
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 4; k++) begin
        written[lane][k] = {13'd0, 51'({$urandom(), $urandom()})};
        csr_access(1'b1, 8'h11, written[lane][k][31:0]);
        csr_access(1'b1, 8'h12, written[lane][k][63:32]);
        csr_access(1'b1, 8'h10, {1'b1, 20'd0, 3'(lane), 8'(255 - k)});
        trie_accesses++;
        if (trie_memory[lane][255 - k] !== written[lane][k]) begin
          $display("FAIL trie write lane %0d row %0d: %h, expected %h", lane, 255 - k, trie_memory[lane][255 - k], written[lane][k]);
          errors++;
        end
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < 4; k++) begin
        logic [63:0] read;
        csr_access(1'b1, 8'h10, {1'b0, 20'd0, 3'(lane), 8'(255 - k)});
        csr_access(1'b0, 8'h11, 32'd0);
        read[31:0] = csr_read_data;
        csr_access(1'b0, 8'h12, 32'd0);
        read[63:32] = csr_read_data;
        trie_accesses++;
        if (read !== written[lane][k]) begin
          $display("FAIL trie read lane %0d row %0d: %h, expected %h", lane, 255 - k, read, written[lane][k]);
          errors++;
        end
      end
    end
  endtask

  task automatic set_control(input logic lookups, input logic learning);
    csr_access(1'b1, 8'h00, {30'd0, learning, lookups});
    lookup_enable = lookups;
    learn_enable = learning;
  endtask

  task automatic drain();
    repeat (ENGINE_LATENCY + 10) @(negedge clk);
  endtask

  // stations in the MAC table
  logic [59:0] station_key [STATIONS];
  logic [26:0] station_data [STATIONS];
  int          station_count = 0;

  task automatic place_station(input logic [59:0] key, input logic [26:0] data, input int way, input logic static_entry, input logic [1:0] error);
    logic [9:0] index;
    index = way_index(way, key);
    mac_key[way][index] = {2'b00, static_entry, 1'b1, key};
    mac_data[way][index] = data;
    mac_error[way][index] = error;
    mac_hitbit[way][index] = 1'b0;
  endtask

  function automatic logic [26:0] random_data();
    random_data = 27'($urandom());
    random_data[DATA_ROUTER] = $urandom_range(0, 3) != 0;
  endfunction

  task automatic add_station(input logic [59:0] key, input logic [26:0] data, input logic static_entry, input logic [1:0] error);
    int   start;
    logic placed;
    start = $urandom_range(0, 3);
    placed = 1'b0;
    for (int step = 0; step < 4; step++) begin
      int way;
      way = (start + step) % 4;
      if (!placed && !mac_key[way][way_index(way, key)][KEY_VALID]) begin
        place_station(key, data, way, static_entry, error);
        placed = 1'b1;
        if (error != 2'd2) begin
          station_key[station_count] = key;
          station_data[station_count] = data;
          station_count++;
        end
      end
    end
  endtask

  // addresses near the stored prefixes, so that walks go deep
  function automatic logic [63:0] near_prefix(input logic ipv6);
    int k;
    logic [63:0] address;
    logic found;
    address = {$urandom(), $urandom()};
    found = 1'b0;
    for (int tries = 0; tries < 50; tries++) begin
      k = $urandom_range(0, prefix_count - 1);
      if (!found && prefix_ipv6[k] == ipv6) begin
        address = prefix_address[k] | (address & ~prefix_mask(prefix_len[k]));
        found = 1'b1;
      end
    end
    near_prefix = address;
  endfunction

  task automatic random_lookup(input logic [1:0] l3, input int spacing);
    int          da_pick;
    int          sa_pick;
    logic [59:0] da_key;
    logic [59:0] sa_key;
    logic [5:0]  port;
    logic [63:0] ip;
    da_pick = $urandom_range(0, station_count - 1);
    sa_pick = $urandom_range(0, station_count - 1);
    da_key = $urandom_range(0, 4) == 0 ? {12'($urandom()), 16'($urandom()), 32'($urandom())} : station_key[da_pick];
    sa_key = $urandom_range(0, 4) == 0 ? {12'($urandom()), 16'($urandom()), 32'($urandom())} : station_key[sa_pick];
    port = $urandom_range(0, 1) == 0 ? station_data[sa_pick][DATA_PORT_LSB +: 6] : 6'($urandom());
    if ($urandom_range(0, 1) == 0) begin
      sa_key[59:48] = da_key[59:48];
    end
    ip = near_prefix(l3 == L3_IPV6);
    lookup(da_key[59:48], da_key[47:0], sa_key[47:0], port, l3, ip, spacing);
  endtask

  // test sequence
  initial begin
    logic [59:0] key;
    logic [63:0] anchor;
    int          first;

    // power-up contents, then an invalidated MAC table
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 1024; index++) begin
        mac_key[bank][index] = '0;
        mac_data[bank][index] = 27'($urandom());
        mac_error[bank][index] = 2'd0;
        mac_hitbit[bank][index] = 1'b0;
      end
      for (int stage = 0; stage < RESPONSE_STAGES; stage++) begin
        response_pipe[bank][stage] = '0;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < 256; row++) begin
        trie_memory[lane][row] = {$urandom(), $urandom()};
      end
    end

    // stations: some static, some with a corrected or an uncorrectable error
    for (int i = 0; i < STATIONS - 20; i++) begin
      key = {12'($urandom_range(1, 6)), 16'($urandom()), 32'($urandom())};
      add_station(key, random_data(), $urandom_range(0, 9) == 0, $urandom_range(0, 19) == 0 ? 2'd1 : $urandom_range(0, 29) == 0 ? 2'd2 : 2'd0);
    end

    // a key in two ways whose lower copy has a double-bit error
    for (int i = 0; i < 4; i++) begin
      key = {12'd7, 16'($urandom()), 32'($urandom())};
      place_station(key, random_data(), 0, 1'b0, 2'd2);
      place_station(key, random_data(), 2, 1'b0, 2'd0);
      station_key[station_count] = key;
      station_data[station_count] = mac_data[2][way_index(2, key)];
      station_count++;
    end

    // a key in two good ways during a move; the lower copy had a corrected error
    for (int i = 0; i < 4; i++) begin
      logic [26:0] data;
      key = {12'd8, 16'($urandom()), 32'($urandom())};
      data = random_data();
      place_station(key, data, 1, 1'b0, 2'd1);
      place_station(key, data, 3, 1'b0, 2'd0);
      station_key[station_count] = key;
      station_data[station_count] = data;
      station_count++;
    end

    // full internal bitmaps: every prefix of 11 to 13 bits under an IPv4 /10,
    // of 14 to 17 bits under one /14 below it, and of 22 to 25 bits for IPv6
    anchor = {$urandom(), 32'd0};
    for (int len = 11; len <= 17; len++) begin
      for (int value = 0; value < (1 << (len < 14 ? len - 10 : len - 14)); value++) begin
        logic [63:0] address;
        address = anchor & prefix_mask(len < 14 ? 10 : 14);
        address = address | (64'(value) << (64 - len));
        add_prefix(1'b0, address, len);
      end
    end
    anchor = {$urandom(), $urandom()};
    for (int len = 22; len <= 25; len++) begin
      for (int value = 0; value < (1 << (len - 22)); value++) begin
        add_prefix(1'b1, (anchor & prefix_mask(22)) | (64'(value) << (64 - len)), len);
      end
    end
    add_prefix(1'b1, anchor, 26);

    // prefixes: nested chains under a few anchors, a default route and strays
    add_prefix(1'b0, 64'd0, 0);
    for (int anchor_index = 0; anchor_index < 6; anchor_index++) begin
      anchor = {$urandom(), 32'd0};
      for (int i = 0; i < 8; i++) begin
        add_prefix(1'b0, anchor, $urandom_range(6, 32));
      end
      add_prefix(1'b0, anchor, 32);
    end
    for (int anchor_index = 0; anchor_index < 4; anchor_index++) begin
      anchor = {$urandom(), $urandom()};
      for (int i = 0; i < 10; i++) begin
        add_prefix(1'b1, anchor, $urandom_range(8, 64));
      end
      add_prefix(1'b1, anchor, 64);
      add_prefix(1'b1, anchor, 47);
    end
    for (int i = 0; i < 20; i++) begin
      add_prefix(i % 2 == 1, {$urandom(), $urandom()}, $urandom_range(4, 40));
    end
    build_trie();
    $display("bench: %0d stations, %0d prefixes, %0d trie nodes", station_count, prefix_count, nodes_built);

    // reset
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    set_control(1'b1, 1'b1);

    // directed: one lookup of each kind, spaced apart
    lookup(station_key[0][59:48], station_key[0][47:0], station_key[1][47:0], station_data[1][DATA_PORT_LSB +: 6], L3_NONE, '0, 12);
    lookup(station_key[2][59:48], station_key[2][47:0], station_key[3][47:0], 6'(station_data[3][DATA_PORT_LSB +: 6] + 1), L3_IPV4, near_prefix(1'b0), 12);
    lookup(12'd9, 48'h0123_4567_89ab, 48'hfedc_ba98_7654, 6'd5, L3_IPV6, near_prefix(1'b1), 12);
    lookup(station_key[station_count - 1][59:48], station_key[station_count - 1][47:0], station_key[station_count - 2][47:0], 6'd1, 2'd3, near_prefix(1'b0), 12);
    drain();

    // routed DA entries with IPv4 and IPv6 walks, one at a time
    first = 0;
    for (int i = 0; i < station_count && first < 40; i++) begin
      if (station_data[i][DATA_ROUTER]) begin
        lookup(station_key[i][59:48], station_key[i][47:0], station_key[i][47:0], station_data[i][DATA_PORT_LSB +: 6],
               first % 2 == 0 ? L3_IPV4 : L3_IPV6, near_prefix(first % 2 == 1), 6);
        first++;
      end
    end
    drain();

    // back to back: IPv4 and layer-2 lookups every three cycles
    for (int i = 0; i < 300; i++) begin
      random_lookup($urandom_range(0, 2) == 0 ? L3_NONE : L3_IPV4, 3);
    end

    // IPv6 every six cycles
    for (int i = 0; i < 150; i++) begin
      random_lookup(L3_IPV6, 6);
    end

    // mixed, at the closest spacing the header rules allow
    for (int i = 0; i < 300; i++) begin
      random_lookup(2'($urandom_range(0, 3)), 3);
    end

    // IPv6 lookups two frames apart, the first one frame after an IPv4 lookup:
    // the closest IPv6 pairs the header rules allow, in both id parities
    for (int i = 0; i < 100; i++) begin
      random_lookup(L3_IPV4, 3);
      random_lookup(L3_IPV6, 3);
      random_lookup(L3_IPV6, 6);
    end
    drain();

    // register-port trie accesses in the lanes' free cycles, under mixed traffic
    if ($test$plusargs("maint")) begin
      fork
        trie_register_test();
        for (int i = 0; i < 300; i++) begin
          random_lookup($urandom_range(0, 1) == 0 ? L3_IPV4 : L3_IPV6, 3);
        end
      join
      drain();
      $display("bench: %0d register trie accesses checked", trie_accesses);
    end

    // lookups disabled, then learning disabled
    set_control(1'b0, 1'b1);
    for (int i = 0; i < 20; i++) begin
      random_lookup(2'($urandom_range(0, 2)), 3);
    end
    drain();
    set_control(1'b1, 1'b0);
    for (int i = 0; i < 40; i++) begin
      random_lookup(2'($urandom_range(0, 2)), 3);
    end
    drain();
    set_control(1'b1, 1'b1);

    // damaged trie nodes: a bad parity bit on some walked nodes
    trie_damaged = 1'b1;
    for (int lane = 1; lane < 8; lane++) begin
      for (int row = 0; row < lane_used[lane]; row += 3) begin
        trie_memory[lane][row][NODE_PARITY] = !trie_memory[lane][row][NODE_PARITY];
      end
    end
    for (int i = 0; i < 200; i++) begin
      random_lookup($urandom_range(0, 1) == 0 ? L3_IPV4 : L3_IPV6, 6);
    end
    drain();

    // level-5 nodes with every child bit set: IPv4 walks still end at level 5
    for (int row = 0; row < lane_used[5]; row++) begin
      if (trie_memory[5][row][NODE_VALID] && !(^trie_memory[5][row][NODE_PARITY:0])) begin
        trie_memory[5][row][NODE_EXT_LSB +: 16] = 16'hffff;
        trie_memory[5][row][NODE_PARITY] = 1'b0;
        trie_memory[5][row][NODE_PARITY] = ^trie_memory[5][row][NODE_PARITY:0];
      end
    end
    for (int i = 0; i < 100; i++) begin
      random_lookup($urandom_range(0, 2) != 0 ? L3_IPV4 : L3_IPV6, 6);
    end
    drain();

    // summary
    $display("bench: %0d lookups, %0d results checked, %0d events, %0d learn drops, %0d bank MAC requests, %0d MAC writes",
             launched, checked, events_seen, learn_drops, bank_requests, bank_writes);
    $display("bench: IPv4 walk depths 1..6: %0d %0d %0d %0d %0d %0d", depth_count[0][1], depth_count[0][2], depth_count[0][3],
             depth_count[0][4], depth_count[0][5], depth_count[0][6]);
    $display("bench: IPv6 walk depths 1..14: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", depth_count[1][1], depth_count[1][2],
             depth_count[1][3], depth_count[1][4], depth_count[1][5], depth_count[1][6], depth_count[1][7], depth_count[1][8],
             depth_count[1][9], depth_count[1][10], depth_count[1][11], depth_count[1][12], depth_count[1][13], depth_count[1][14]);
    $display("bench: trie parity errors %0d counted, %0d expected", parity_seen, parity_expected);
    if (checked != launched) begin
      $display("FAIL %0d lookups, %0d results", launched, checked);
      errors++;
    end
    if (events_seen != events_expected) begin
      $display("FAIL %0d events expected, %0d seen", events_expected, events_seen);
      errors++;
    end
    if (parity_seen != parity_expected) begin
      $display("FAIL trie parity count");
      errors++;
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
