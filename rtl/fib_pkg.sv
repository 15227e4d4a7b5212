// Alfonsino-FIB shared sizes, field positions and codes
package fib_pkg;

  // sizes
  localparam int WB_DEPTH = 16;
  localparam int BANKS = 4;
  localparam int MAC_INDEX_W = 10;
  localparam int TRIE_LANES = 8;
  localparam int TRIE_LEVELS = 14;
  localparam int NH_INDEX_W = 10;
  localparam int MC_GROUP_W = 8;
  localparam int TAG_W = 32;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int ENGINE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 7;
  localparam int REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + ENGINE_SCAN_CHAINS + TOP_SCAN_CHAINS + REG_SCAN_CHAINS;

  // header fields (hdr_data)
  localparam int HDR_DA_LSB = 0;
  localparam int HDR_SA_LSB = 48;
  localparam int HDR_VLAN_LSB = 96;
  localparam int HDR_PORT_LSB = 108;
  localparam int HDR_L3_LSB = 114;
  localparam int HDR_IP_LSB = 116;
  localparam int HDR_TAG_LSB = 180;

  // L3 type
  localparam logic [1:0] L3_NONE = 2'd0;
  localparam logic [1:0] L3_IPV4 = 2'd1;
  localparam logic [1:0] L3_IPV6 = 2'd2;

  // result fields (res_data)
  localparam int RES_TAG_LSB = 0;
  localparam int RES_DA_HIT = 32;
  localparam int RES_MCAST = 33;
  localparam int RES_FLOOD = 34;
  localparam int RES_SA_HIT = 35;
  localparam int RES_MOVE = 36;
  localparam int RES_LEARN_DROP = 37;
  localparam int RES_L3_VALID = 38;
  localparam int RES_LPM_HIT = 39;
  localparam int RES_LEN_LSB = 40;
  localparam int RES_ECC_CORR = 47;
  localparam int RES_ECC_UNCORR = 48;
  localparam int RES_DROP = 49;
  localparam int RES_CPU = 50;
  localparam int RES_CLASS_LSB = 51;
  localparam int RES_PORTMAP_LSB = 64;
  localparam int RES_NEXTHOP_LSB = 128;

  // MAC key word (key SRAM, 64 bits)
  localparam int KEY_MAC_LSB = 0;
  localparam int KEY_VLAN_LSB = 48;
  localparam int KEY_VALID = 60;
  localparam int KEY_STATIC = 61;
  localparam int MAC_GROUP_BIT = 40;

  // MAC data word (27 bits before check bits)
  localparam int DATA_W = 27;
  localparam int CHECK_W = 7;
  localparam int DATA_PORT_LSB = 0;
  localparam int DATA_GROUP_LSB = 6;
  localparam int DATA_MCAST = 14;
  localparam int DATA_ROUTER = 15;
  localparam int DATA_DROP = 16;
  localparam int DATA_CPU = 17;
  localparam int DATA_CLASS_LSB = 18;

  // bank MAC operations (req_mac_op)
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_READ_DA = 3'd1;
  localparam logic [2:0] OP_READ_SA = 3'd2;
  localparam logic [2:0] OP_READ_ENTRY = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_WRITE_RAW = 3'd5;
  localparam logic [2:0] OP_AGE = 3'd6;

  // trie node (64 bits)
  localparam int NODE_INT_LSB = 0;
  localparam int NODE_EXT_LSB = 15;
  localparam int NODE_CHILD_LSB = 31;
  localparam int NODE_RESULT_LSB = 39;
  localparam int NODE_VALID = 49;
  localparam int NODE_PARITY = 50;

  // first-level prefix entry (39 bits)
  localparam int FL_NH_LSB = 0;
  localparam int FL_NH_VALID = 10;
  localparam int FL_LEN_LSB = 11;
  localparam int FL_NODE_LSB = 15;
  localparam int FL_NODE_VALID = 23;

  // H3 hash matrices: index bit i of way w is the XOR of key & hash_row(w, i)
  function automatic logic [59:0] hash_row(input int way, input int bit_index);
    case (way * 10 + bit_index)
      0: hash_row = 60'hF2800D6569E01B4;
      1: hash_row = 60'h06F949A3CEBD0B7;
      2: hash_row = 60'h69BBA40DDDCCAD6;
      3: hash_row = 60'hDC162A6BF8906C3;
      4: hash_row = 60'hCCCFEE2B873C40E;
      5: hash_row = 60'h208BA58D97FE006;
      6: hash_row = 60'h942B05E77B9DE46;
      7: hash_row = 60'hBA9915DE3259902;
      8: hash_row = 60'hBF76C2887C5D2B0;
      9: hash_row = 60'h7EDA3F877C2F515;
      10: hash_row = 60'h3E1DA3F024C95BF;
      11: hash_row = 60'h4338DB77B728354;
      12: hash_row = 60'h4175A80FFEA3352;
      13: hash_row = 60'h9774E11A59B73B4;
      14: hash_row = 60'h13B0CA3DEDC2853;
      15: hash_row = 60'h2237F5562E7E4C3;
      16: hash_row = 60'hD4D5A297AD77BCA;
      17: hash_row = 60'h099AD97A5CED632;
      18: hash_row = 60'hB3948712DCA871E;
      19: hash_row = 60'h554D8B5C6F31590;
      20: hash_row = 60'h76802B85C7F97BB;
      21: hash_row = 60'h89AF48E0D7DE654;
      22: hash_row = 60'hF299B8F9120E689;
      23: hash_row = 60'hE716CAC90E22504;
      24: hash_row = 60'hC985C99F576204E;
      25: hash_row = 60'hFC3CAC960011F8E;
      26: hash_row = 60'h09E71EAAD153E31;
      27: hash_row = 60'hA7F578DEADCB80D;
      28: hash_row = 60'hE08554E955CA23D;
      29: hash_row = 60'hC3D52D8A36B3439;
      30: hash_row = 60'h31BD6F73645CC11;
      31: hash_row = 60'hCA95BEF374A63C9;
      32: hash_row = 60'hE43FBF63D59254E;
      33: hash_row = 60'h57F0B8D58D5338D;
      34: hash_row = 60'hE6B1F65640DDAAA;
      35: hash_row = 60'h57A914F41D82B9F;
      36: hash_row = 60'h9F087C394329C08;
      37: hash_row = 60'h0A47CD6BA5CFB30;
      38: hash_row = 60'h2D4E82B02FC8EC6;
      39: hash_row = 60'h906DF6076B4065B;
      default: hash_row = 60'h0;
    endcase
  endfunction

  // fixed pipeline depths
  localparam int BANK_ACCESS_CYCLES = 7;
  localparam int TRIE_STEP_CYCLES = 8;

endpackage
