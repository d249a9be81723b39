// ============================================================================
// rtm_exec.sv : execute stage, propagate, check and park
// ============================================================================

module rtm_exec
  import rtm_pkg::*;
#(
  parameter int MQ_ENTRIES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Return register (E7)
  input  logic [1:0]                          ret_valid,
  input  uop_t [1:0]                          ret_uop,
  input  logic                                ret_token,
  input  logic [1:0]                          ret_hit,
  input  logic [1:0]                          ret_way,
  input  logic [1:0][63:0]                    ret_word,

  // Execute output register (E8), stores that hit
  output logic [1:0]                          eo_valid,
  output logic [1:0][39:0]                    eo_addr,
  output logic [1:0]                          eo_way,
  output logic [1:0][63:0]                    eo_data,

  // Victim query
  output logic [1:0]                          vq_bank,
  output logic [5:0]                          vq_set,
  input  logic [NumBanks-1:0][1:0]            vq_valid,
  input  logic [NumBanks-1:0]                 vq_lru,

  // Squash
  output logic                                squash_q,
  output seq_t                                squash_seq,
  output logic [MQ_ENTRIES-1:0]               squash_hold_mask,

  // Records leaving execute
  output logic [1:0]                          exec_left,
  output seq_t [1:0]                          exec_left_seq,

  // Trap candidates, lane 0 older
  output logic [1:0]                          tr_valid,
  output logic [1:0][3:0]                     tr_cause,
  output logic [1:0][31:0]                    tr_pc,

  // Counters
  output logic [1:0]                          cnt_records,
  output logic                                cnt_squash,

  // Miss queue state
  input  logic [MQ_ENTRIES-1:0]               mq_busy,
  input  logic [MQ_ENTRIES-1:0]               mq_woken,
  input  logic [MQ_ENTRIES-1:0][2:0]          mq_count,
  input  logic [MQ_ENTRIES-1:0][34:0]         mq_line,
  input  logic [MQ_ENTRIES-1:0]               mq_victim_way,

  // Allocation
  output logic                                alloc_valid,
  output logic [EntryIdWidth-1:0]             alloc_entry,
  output logic [34:0]                         alloc_line,
  output logic                                alloc_way,
  output logic                                alloc_victim_valid,
  output seq_t                                alloc_seq,

  // Parking
  output logic [1:0]                          park_valid,
  output logic [1:0][EntryIdWidth-1:0]        park_entry,
  output parked_t [1:0]                       park_rec,

  // Replay pair
  input  logic [1:0]                          rp_valid,
  input  parked_t [1:0]                       rp_rec,
  input  logic [1:0][63:0]                    rp_word,
  input  logic                                rp_last,
  input  logic [EntryIdWidth-1:0]             rp_entry,
  output logic                                rp_take,
  output logic [1:0]                          rp_store_valid,
  output logic [1:0][63:0]                    rp_store_word
);

  localparam int Entries = MQ_ENTRIES;

  typedef logic [Entries-1:0] entry_vec_t;

  function automatic entry_vec_t entry_onehot(input logic [EntryIdWidth-1:0] id);
    entry_vec_t v;
    for (int e = 0; e < Entries; e++) begin
      v[e] = id == EntryIdWidth'(e);
    end
    return v;
  endfunction

  function automatic logic [EntryIdWidth-1:0] entry_encode(input entry_vec_t v);
    logic [EntryIdWidth-1:0] id;
    id = '0;
    for (int e = 0; e < Entries; e++) begin
      id = id | (v[e] ? EntryIdWidth'(e) : '0);
    end
    return id;
  endfunction

  function automatic logic [7:0] byte_of(input logic [63:0] word, input logic [2:0] index);
    return word[8*index +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Lane selection
  // --------------------------------------------------------------------------
  logic            replay;
  logic [1:0]      live;
  logic [1:0]      pipe_valid;
  logic            slot0_valid;
  logic [1:0][5:0] rs1;
  logic [1:0][5:0] rs2;
  logic [1:0][5:0] rd;
  logic [1:0]      rs1_use;
  logic [1:0]      rs2_use;
  logic [1:0][3:0] tag_op;
  logic [1:0][7:0] tag_imm;
  logic [1:0][2:0] prop;
  logic [1:0][1:0] mem;
  logic [1:0][3:0] check;
  logic [1:0][31:0] pc;
  logic [1:0][36:0] word_addr;
  logic [1:0][2:0] byte_index;
  logic [1:0]      is_mem;
  logic [1:0]      is_store;
  logic [1:0]      writes_rd;

  assign replay      = ret_token;
  assign slot0_valid = replay ? rp_valid[0] : live[0];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign live[l]       = ret_valid[l] && !ret_token;
    assign pipe_valid[l] = live[l] && !squash_q;
    assign rs1[l]        = replay ? rp_rec[l].rs1 : ret_uop[l].rs1;
    assign rs2[l]        = replay ? rp_rec[l].rs2 : ret_uop[l].rs2;
    assign rd[l]         = replay ? rp_rec[l].rd : ret_uop[l].rd;
    assign rs1_use[l]    = replay ? rp_rec[l].rs1_use : ret_uop[l].rs1_use;
    assign rs2_use[l]    = replay ? rp_rec[l].rs2_use : ret_uop[l].rs2_use;
    assign tag_op[l]     = replay ? rp_rec[l].tag_op : ret_uop[l].tag_op;
    assign tag_imm[l]    = replay ? rp_rec[l].tag_imm : ret_uop[l].tag_imm;
    assign prop[l]       = replay ? rp_rec[l].prop : ret_uop[l].prop;
    assign mem[l]        = replay ? rp_rec[l].mem : ret_uop[l].mem;
    assign check[l]      = replay ? rp_rec[l].check : ret_uop[l].check;
    assign pc[l]         = replay ? rp_rec[l].pc : ret_uop[l].pc;

    // Replayed records share one line, so their offsets stand in for the address
    assign word_addr[l]  = replay ? {35'd0, rp_rec[l].offset[4:3]} : ret_uop[l].tag_addr[39:3];
    assign byte_index[l] = replay ? rp_rec[l].offset[2:0] : ret_uop[l].tag_addr[2:0];

    assign is_mem[l]     = mem[l] != MemNone;
    assign is_store[l]   = mem[l] == MemStore || mem[l] == MemTagWrite;
    assign writes_rd[l]  = (replay ? rp_rec[l].rd_use : ret_uop[l].rd_use)
                           && prop[l] != PropNone && prop[l] <= PropClear;
  end

  // --------------------------------------------------------------------------
  // Shadow register file
  // --------------------------------------------------------------------------
  logic [3:0][5:0] rf_read_addr;
  logic [3:0][7:0] rf_read_data;
  logic [1:0]      rf_write_enable;
  logic [1:0][5:0] rf_write_addr;
  logic [1:0][7:0] rf_write_data;

  assign rf_read_addr = {rs2[1], rs1[1], rs2[0], rs1[0]};

  rtm_shadow_rf u_rf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_addr    (rf_read_addr),
    .read_data    (rf_read_data),
    .write_enable (rf_write_enable),
    .write_addr   (rf_write_addr),
    .write_data   (rf_write_data)
  );

  // --------------------------------------------------------------------------
  // Store history: row 0 is the execute output register
  // --------------------------------------------------------------------------
  logic [3:1][1:0]       hist_valid;
  logic [3:1][1:0][36:0] hist_addr;
  logic [3:1][1:0][63:0] hist_data;
  logic [7:0]            older_valid;
  logic [7:0][36:0]      older_addr;
  logic [7:0][63:0]      older_data;

  // Youngest first: slot 1 before slot 0 within a cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 2; m++) begin
        if (k == 0) begin
          older_valid[2*k+1-m] = eo_valid[m];
          older_addr[2*k+1-m]  = eo_addr[m][39:3];
          older_data[2*k+1-m]  = eo_data[m];
        end else begin
          older_valid[2*k+1-m] = hist_valid[k][m];
          older_addr[2*k+1-m]  = hist_addr[k][m];
          older_data[2*k+1-m]  = hist_data[k][m];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory word and byte forwarding
  // --------------------------------------------------------------------------
  logic [1:0][7:0]  forward_match;
  logic [1:0][7:0]  forward_first;
  logic [1:0][63:0] forward_word;
  logic [1:0][7:0]  forward_byte;
  logic [1:0][63:0] base_word;
  logic [1:0][7:0]  base_byte;
  logic             own_match;
  logic [1:0][63:0] mem_word /* verilator split_var */;
  logic [1:0][7:0]  old_byte /* verilator split_var */;
  logic [1:0][7:0]  mem_byte /* verilator split_var */;
  logic [1:0][7:0]  new_byte /* verilator split_var */;
  logic [1:0][63:0] merged_word /* verilator split_var */;
  logic             slot0_word_known;

  for (genvar l = 0; l < 2; l++) begin : g_forward
    always_comb begin
      for (int c = 0; c < 8; c++) begin
        forward_match[l][c] = older_valid[c] && older_addr[c] == ret_uop[l].tag_addr[39:3];
      end
      for (int c = 0; c < 8; c++) begin
        forward_first[l][c] = forward_match[l][c];
        for (int y = 0; y < c; y++) begin
          forward_first[l][c] = forward_first[l][c] && !forward_match[l][y];
        end
      end

      // One-hot select, byte picked ahead of the word for the load path
      forward_word[l] = forward_match[l] == '0 ? ret_word[l] : '0;
      forward_byte[l] = forward_match[l] == '0 ? byte_of(ret_word[l], ret_uop[l].tag_addr[2:0]) : '0;
      for (int c = 0; c < 8; c++) begin
        forward_word[l] = forward_word[l] | (forward_first[l][c] ? older_data[c] : '0);
        forward_byte[l] = forward_byte[l]
                          | (forward_first[l][c] ? byte_of(older_data[c], ret_uop[l].tag_addr[2:0]) : '0);
      end
    end

    assign base_word[l]  = replay ? rp_word[l] : forward_word[l];
    assign base_byte[l]  = replay ? byte_of(rp_word[l], rp_rec[l].offset[2:0]) : forward_byte[l];
  end

  // Slot 1 behind a slot-0 store to the same tag word
  assign slot0_word_known = replay ? rp_rec[0].from_line : ret_hit[0];
  assign own_match        = slot0_valid && is_store[0] && slot0_word_known && word_addr[0] == word_addr[1];

  assign mem_word[0] = base_word[0];
  assign mem_word[1] = own_match ? merged_word[0] : base_word[1];
  assign old_byte[0] = base_byte[0];
  assign old_byte[1] = !own_match                      ? base_byte[1]
                     : byte_index[1] == byte_index[0]  ? new_byte[0]
                     : byte_of(base_word[0], byte_index[1]);

  // --------------------------------------------------------------------------
  // Source tags
  // --------------------------------------------------------------------------
  logic [1:0][7:0] rf_rs1;
  logic [1:0][7:0] rf_rs2;
  logic [1:0][7:0] src1 /* verilator split_var */;
  logic [1:0][7:0] src2 /* verilator split_var */;
  logic [1:0][7:0] result /* verilator split_var */;
  logic            bypass_rs1;
  logic            bypass_rs2;

  assign rf_rs1[0] = rf_read_data[0];
  assign rf_rs2[0] = rf_read_data[1];
  assign rf_rs1[1] = rf_read_data[2];
  assign rf_rs2[1] = rf_read_data[3];

  // Slot 1 reads slot 0's new rd tag
  assign bypass_rs1 = slot0_valid && writes_rd[0] && rs1[1] == rd[0];
  assign bypass_rs2 = slot0_valid && writes_rd[0] && rs2[1] == rd[0];

  always_comb begin
    src1[0] = !rs1_use[0]                          ? UnusedSourceTag
            : replay && !rp_rec[0].rs1_pending     ? rp_rec[0].rs1_tag
            : rf_rs1[0];
    src2[0] = !rs2_use[0]                          ? UnusedSourceTag
            : replay && !rp_rec[0].rs2_pending     ? rp_rec[0].rs2_tag
            : rf_rs2[0];
    src1[1] = !rs1_use[1]                          ? UnusedSourceTag
            : replay && !rp_rec[1].rs1_pending     ? rp_rec[1].rs1_tag
            : bypass_rs1                           ? result[0]
            : rf_rs1[1];
    src2[1] = !rs2_use[1]                          ? UnusedSourceTag
            : replay && !rp_rec[1].rs2_pending     ? rp_rec[1].rs2_tag
            : bypass_rs2                           ? result[0]
            : rf_rs2[1];
  end

  // --------------------------------------------------------------------------
  // Memory byte, store merge, propagate and check
  // --------------------------------------------------------------------------
  logic [1:0][3:0] fail;

  for (genvar l = 0; l < 2; l++) begin : g_tag
    logic [7:0] union_tag;
    logic [7:0] prop_tag;

    assign mem_byte[l] = !is_mem[l]                         ? UnusedSourceTag
                       : replay && !rp_rec[l].from_line     ? rp_rec[l].mem_tag
                       : old_byte[l];

    assign new_byte[l] = mem[l] == MemTagWrite ? tag_imm[l]
                       : {old_byte[l][7:4], src2[l][3:2], 1'b1, src2[l][0]};

    for (genvar k = 0; k < 8; k++) begin : g_merge
      assign merged_word[l][8*k +: 8] = byte_index[l] == 3'(k) ? new_byte[l] : mem_word[l][8*k +: 8];
    end

    // Union keeps the colour of rs1 unless it is zero
    assign union_tag[7:4] = src1[l][7:4] != 4'd0 ? src1[l][7:4] : src2[l][7:4];
    assign union_tag[3:2] = src1[l][3:2] | src2[l][3:2];
    assign union_tag[1]   = src1[l][1] & src2[l][1];
    assign union_tag[0]   = src1[l][0] | src2[l][0];

    always_comb begin
      case (prop[l])
        PropUnion: prop_tag = union_tag;
        PropCopy:  prop_tag = src1[l];
        PropLoad:  prop_tag = mem_byte[l];
        PropImm:   prop_tag = tag_imm[l];
        default:   prop_tag = 8'h00;
      endcase
      result[l] = prop_tag;
      case (tag_op[l])
        OpTaint:      result[l][0] = 1'b1;
        OpDeclassify: result[l][3:0] = {2'b00, prop_tag[1], 1'b0};
        OpColor:      result[l][7:4] = tag_imm[l][7:4];
        default:      result[l] = prop_tag;
      endcase
    end

    assign fail[l][CheckRs1Taint] = check[l][CheckRs1Taint] && src1[l][0];
    assign fail[l][CheckRs2Taint] = check[l][CheckRs2Taint] && src2[l][0];
    assign fail[l][CheckUninit]   = check[l][CheckUninit] && !mem_byte[l][1];
    assign fail[l][CheckColor]    = check[l][CheckColor] && src1[l][7:4] != 4'd0
                                    && src1[l][7:4] != mem_byte[l][7:4];
  end

  // --------------------------------------------------------------------------
  // Scoreboard read
  // --------------------------------------------------------------------------
  logic [NumRegs-1:0]          sb_pending;
  logic [EntryIdWidth-1:0]     sb_entry [NumRegs];
  logic [1:0]                  ret_writes_rd;
  logic [1:0]                  sb_rs1;
  logic [1:0]                  sb_rs2;
  logic [1:0]                  sb_rd;
  logic [1:0]                  pend_any;
  logic [1:0]                  pend_rs1;
  logic [1:0]                  pend_rs2;
  logic [1:0][2:0][Entries-1:0] sb_vec;

  for (genvar l = 0; l < 2; l++) begin : g_score
    assign ret_writes_rd[l] = ret_uop[l].rd_use && ret_uop[l].prop != PropNone
                              && ret_uop[l].prop <= PropClear;
    assign sb_rs1[l]    = ret_uop[l].rs1_use && sb_pending[ret_uop[l].rs1];
    assign sb_rs2[l]    = ret_uop[l].rs2_use && sb_pending[ret_uop[l].rs2];
    assign sb_rd[l]     = ret_writes_rd[l] && sb_pending[ret_uop[l].rd];
    assign sb_vec[l][0] = sb_rs1[l] ? entry_onehot(sb_entry[ret_uop[l].rs1]) : '0;
    assign sb_vec[l][1] = sb_rs2[l] ? entry_onehot(sb_entry[ret_uop[l].rs2]) : '0;
    assign sb_vec[l][2] = sb_rd[l]  ? entry_onehot(sb_entry[ret_uop[l].rd]) : '0;
  end

  // --------------------------------------------------------------------------
  // Line and set match against the miss queue
  // --------------------------------------------------------------------------
  logic [1:0][Entries-1:0] line_match;
  logic [1:0][Entries-1:0] set_match;
  logic [1:0][1:0]         reserved;
  logic [1:0][Entries-1:0] reserving;
  entry_vec_t              free_vec;
  logic                    free_any;

  for (genvar l = 0; l < 2; l++) begin : g_match
    always_comb begin
      reserved[l] = 2'b00;
      for (int e = 0; e < Entries; e++) begin
        line_match[l][e] = mq_busy[e] && mq_line[e] == ret_uop[l].tag_addr[39:5];
        set_match[l][e]  = mq_busy[e] && mq_line[e][7:0] == ret_uop[l].tag_addr[12:5];
        reserved[l][mq_victim_way[e]] = reserved[l][mq_victim_way[e]] | set_match[l][e];
      end
      reserving[l] = set_match[l];
    end
  end

  // Lowest free entry
  always_comb begin
    free_vec = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      if (!mq_busy[e]) begin
        free_vec = entry_onehot(EntryIdWidth'(e));
      end
    end
  end

  assign free_any = !(&mq_busy);

  // --------------------------------------------------------------------------
  // Park decision
  // --------------------------------------------------------------------------
  logic [1:0]              miss;
  logic [1:0]              alloc_need;
  logic [1:0][Entries-1:0] pend_vec;
  logic [1:0][Entries-1:0] line_vec;
  logic [1:0][Entries-1:0] target_vec;
  logic [1:0]              parks;
  entry_vec_t              full_vec;
  entry_vec_t              three_vec;
  logic [1:0]              list_full;
  logic [1:0]              cause_woken;
  logic [1:0]              cause_multiple;
  logic [1:0]              cause_store;
  logic [1:0]              cause_queue;
  logic [1:0]              cause_ways;
  logic                    cause_second;
  logic                    cause_follow;
  logic [1:0]              own_squash;
  logic [1:0][Entries-1:0] hold_mask;
  logic [2:0]              depends;

  for (genvar l = 0; l < 2; l++) begin : g_miss
    assign miss[l]       = live[l] && ret_uop[l].mem != MemNone && !ret_hit[l];
    assign alloc_need[l] = miss[l] && line_match[l] == '0;
    assign line_vec[l]   = alloc_need[l] ? free_vec : line_match[l] & ~mq_woken;
    assign target_vec[l] = miss[l] ? line_vec[l] : pend_vec[l];
    assign parks[l]      = live[l] && (miss[l] || pend_any[l]);
  end

  // Slot 1 reading or writing slot 0's rd
  assign depends[0] = live[0] && ret_writes_rd[0] && ret_uop[1].rs1_use
                      && ret_uop[1].rs1 == ret_uop[0].rd;
  assign depends[1] = live[0] && ret_writes_rd[0] && ret_uop[1].rs2_use
                      && ret_uop[1].rs2 == ret_uop[0].rd;
  assign depends[2] = live[0] && ret_writes_rd[0] && ret_writes_rd[1]
                      && ret_uop[1].rd == ret_uop[0].rd;

  assign pend_vec[0] = sb_vec[0][0] | sb_vec[0][1] | sb_vec[0][2];
  assign pend_vec[1] = (depends[0] ? '0 : sb_vec[1][0])
                     | (depends[1] ? '0 : sb_vec[1][1])
                     | (depends[2] ? '0 : sb_vec[1][2]);

  // Pending bits alone decide whether a record parks; entries only pick the list
  assign pend_any[0] = sb_rs1[0] || sb_rs2[0] || sb_rd[0];
  assign pend_any[1] = (!depends[0] && sb_rs1[1]) || (!depends[1] && sb_rs2[1])
                       || (!depends[2] && sb_rd[1]);

  assign pend_rs1[0] = sb_rs1[0];
  assign pend_rs2[0] = sb_rs2[0];
  assign pend_rs1[1] = !depends[0] && sb_rs1[1];
  assign pend_rs2[1] = !depends[1] && sb_rs2[1];

  // List occupancy, counting slot 0 when both park in one entry
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      full_vec[e]  = mq_count[e] == 3'(ListDepth);
      three_vec[e] = mq_count[e] == 3'(ListDepth - 1);
    end
  end

  assign list_full[0] = (target_vec[0] & full_vec) != '0;
  assign list_full[1] = (target_vec[1] & full_vec) != '0
                        || (parks[0] && (target_vec[1] & target_vec[0] & three_vec) != '0);

  for (genvar l = 0; l < 2; l++) begin : g_cause
    logic multiple;

    assign multiple          = (pend_vec[l] & (pend_vec[l] - 1'b1)) != '0;
    assign cause_woken[l]    = (miss[l] && (line_match[l] & mq_woken) != '0)
                               || (pend_vec[l] & mq_woken) != '0;
    assign cause_multiple[l] = multiple || (miss[l] && (pend_vec[l] & ~line_vec[l]) != '0);
    assign cause_store[l]    = !miss[l] && ret_uop[l].mem[1] && pend_any[l];
    assign cause_queue[l]    = alloc_need[l] && !free_any;
    assign cause_ways[l]     = alloc_need[l] && reserved[l] == 2'b11;

    always_comb begin
      hold_mask[l] = '0;
      if (cause_woken[l]) begin
        hold_mask[l] = hold_mask[l] | ((line_match[l] | pend_vec[l]) & mq_woken);
      end
      if (cause_multiple[l] || cause_store[l]) begin
        hold_mask[l] = hold_mask[l] | pend_vec[l];
      end
      if (parks[l] && list_full[l]) begin
        hold_mask[l] = hold_mask[l] | target_vec[l];
      end
      if (cause_queue[l]) begin
        hold_mask[l] = '1;
      end
      if (cause_ways[l]) begin
        hold_mask[l] = hold_mask[l] | reserving[l];
      end
    end
  end

  // One allocation per cycle; the re-read record allocates at once
  assign cause_second = alloc_need[0] && alloc_need[1];

  // Slot 1 behind a parking slot 0 that writes one of its registers is squashed
  // and re-read at once, which keeps slot 0's entry choice off slot 1's decision.
  // On the re-read the register is pending in the scoreboard and slot 1 parks.
  assign cause_follow = depends != 3'b000 && parks[0];

  assign own_squash[0] = pipe_valid[0] && (cause_woken[0] || cause_multiple[0] || cause_store[0]
                         || (parks[0] && list_full[0]) || cause_queue[0] || cause_ways[0]);
  assign own_squash[1] = pipe_valid[1] && (cause_woken[1] || cause_multiple[1] || cause_store[1]
                         || (parks[1] && list_full[1]) || cause_queue[1] || cause_ways[1]
                         || cause_second || cause_follow);

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  logic [1:0] commit;
  logic [1:0] executes;

  assign commit[0]   = pipe_valid[0] && !own_squash[0];
  assign commit[1]   = pipe_valid[1] && !own_squash[0] && !own_squash[1];

  // A record that does not park can only be squashed by an older slot or by
  // following a parked slot 0, which keeps list and entry checks off the writes
  assign executes[0] = replay ? rp_valid[0] : pipe_valid[0] && !parks[0];
  assign executes[1] = replay ? rp_valid[1]
                     : pipe_valid[1] && !parks[1] && !cause_follow && !own_squash[0];

  for (genvar l = 0; l < 2; l++) begin : g_commit
    assign park_valid[l] = commit[l] && parks[l];
    assign park_entry[l] = entry_encode(target_vec[l]);

    assign park_rec[l].pc          = ret_uop[l].pc;
    assign park_rec[l].rs1         = ret_uop[l].rs1;
    assign park_rec[l].rs2         = ret_uop[l].rs2;
    assign park_rec[l].rd          = ret_uop[l].rd;
    assign park_rec[l].rs1_use     = ret_uop[l].rs1_use;
    assign park_rec[l].rs2_use     = ret_uop[l].rs2_use;
    assign park_rec[l].rd_use      = ret_uop[l].rd_use;
    assign park_rec[l].tag_op      = ret_uop[l].tag_op;
    assign park_rec[l].tag_imm     = ret_uop[l].tag_imm;
    assign park_rec[l].prop        = ret_uop[l].prop;
    assign park_rec[l].mem         = ret_uop[l].mem;
    assign park_rec[l].check       = ret_uop[l].check;
    assign park_rec[l].offset      = ret_uop[l].tag_addr[4:0];
    assign park_rec[l].rs1_pending = pend_rs1[l];
    assign park_rec[l].rs2_pending = pend_rs2[l];
    assign park_rec[l].rs1_tag     = src1[l];
    assign park_rec[l].rs2_tag     = src2[l];
    assign park_rec[l].from_line   = miss[l];
    assign park_rec[l].mem_tag     = mem_byte[l];

    assign rf_write_enable[l] = executes[l] && writes_rd[l];
    assign rf_write_addr[l]   = rd[l];
    assign rf_write_data[l]   = result[l];

    assign tr_valid[l] = executes[l] && fail[l] != 4'd0;
    assign tr_cause[l] = fail[l][0] ? CauseRs1Taint
                       : fail[l][1] ? CauseRs2Taint
                       : fail[l][2] ? CauseUninit
                       : CauseColor;
    assign tr_pc[l]    = pc[l];

    assign rp_store_valid[l] = replay && rp_valid[l] && is_store[l];
    assign rp_store_word[l]  = merged_word[l];
  end

  assign rp_take = replay;

  // --------------------------------------------------------------------------
  // Allocation and victim choice
  // --------------------------------------------------------------------------
  logic       alloc_lane;
  logic [1:0] victim_valid;
  logic       victim_lru;
  logic [1:0] alloc_reserved;

  assign alloc_lane     = !alloc_need[0];
  assign vq_bank        = ret_uop[alloc_lane].tag_addr[6:5];
  assign vq_set         = ret_uop[alloc_lane].tag_addr[12:7];
  assign victim_valid   = vq_valid[vq_bank];
  assign victim_lru     = vq_lru[vq_bank];
  assign alloc_reserved = reserved[alloc_lane];

  // Unreserved invalid way first, then the unreserved least recently used way
  always_comb begin
    if (!alloc_reserved[0] && !victim_valid[0]) begin
      alloc_way = 1'b0;
    end else if (!alloc_reserved[1] && !victim_valid[1]) begin
      alloc_way = 1'b1;
    end else if (alloc_reserved == 2'b00) begin
      alloc_way = victim_lru;
    end else begin
      alloc_way = alloc_reserved[0];
    end
  end

  assign alloc_valid        = (commit[0] && alloc_need[0]) || (commit[1] && alloc_need[1]);
  assign alloc_entry        = entry_encode(free_vec);
  assign alloc_line         = ret_uop[alloc_lane].tag_addr[39:5];
  assign alloc_victim_valid = victim_valid[alloc_way];
  assign alloc_seq          = ret_uop[alloc_lane].seq;

  // --------------------------------------------------------------------------
  // Scoreboard update
  // --------------------------------------------------------------------------
  logic [1:0] sets_pending;

  assign sets_pending[0] = park_valid[0] && ret_writes_rd[0];
  assign sets_pending[1] = park_valid[1] && ret_writes_rd[1];

  for (genvar r = 0; r < NumRegs; r++) begin : g_sb
    logic set0;
    logic set1;
    logic clear;

    assign set0  = sets_pending[0] && ret_uop[0].rd == 6'(r);
    assign set1  = sets_pending[1] && ret_uop[1].rd == 6'(r);
    assign clear = replay && rp_last && sb_entry[r] == rp_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sb_pending[r] <= 1'b0;
      end else if (set0 || set1) begin
        sb_pending[r] <= 1'b1;
      end else if (clear) begin
        sb_pending[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (set1) begin
        sb_entry[r] <= park_entry[1];
      end else if (set0) begin
        sb_entry[r] <= park_entry[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Execute output register and store history
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eo_valid   <= '0;
      hist_valid <= '0;
    end else begin
      eo_valid[0] <= !replay && executes[0] && is_store[0];
      eo_valid[1] <= !replay && executes[1] && is_store[1];
      hist_valid  <= {hist_valid[2:1], eo_valid};
    end
  end

  always_ff @(posedge clk) begin
    eo_addr   <= {ret_uop[1].tag_addr, ret_uop[0].tag_addr};
    eo_way    <= ret_way;
    eo_data   <= merged_word;
    hist_addr <= {hist_addr[2:1], eo_addr[1][39:3], eo_addr[0][39:3]};
    hist_data <= {hist_data[2:1], eo_data};
  end

  // --------------------------------------------------------------------------
  // Squash, left and counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_q         <= 1'b0;
      squash_hold_mask <= '0;
      exec_left        <= '0;
      cnt_records      <= '0;
    end else begin
      squash_q         <= own_squash != 2'b00;
      squash_hold_mask <= own_squash[0] ? hold_mask[0] : hold_mask[1];
      exec_left        <= commit;
      cnt_records      <= {executes[0] && executes[1], executes[0] ^ executes[1]};
    end
  end

  always_ff @(posedge clk) begin
    squash_seq    <= own_squash[0] ? ret_uop[0].seq : ret_uop[1].seq;
    exec_left_seq <= {ret_uop[1].seq, ret_uop[0].seq};
  end

  assign cnt_squash = squash_q;

endmodule
