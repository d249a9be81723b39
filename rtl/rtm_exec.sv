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

  // Bank stage (cycle 7): return register inputs, replay pair in token cycles
  input  logic [1:0]                          bank_stage_valid,
  input  logic                                bank_stage_token,
  input  uop_t [1:0]                          bank_stage_uop,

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
  output logic [MQ_ENTRIES-1:0]               squash_hold_busy,

  // Records leaving execute
  output logic [1:0]                          exec_left,
  output seq_t [1:0]                          exec_left_seq,

  // Trap candidates (E8), lane 0 older
  output logic [1:0]                          tr_valid,
  output logic [1:0][3:0]                     tr_cause,
  output logic [1:0][31:0]                    tr_pc,

  // Counters
  output logic [1:0]                          cnt_records,
  output logic                                cnt_squash,

  // Miss queue state
  input  logic [MQ_ENTRIES-1:0]               mq_busy,
  input  logic [MQ_ENTRIES-1:0]               mq_woken,
  input  logic [ParkCountWidth-1:0]           mq_slots_free,
  input  logic [MQ_ENTRIES-1:0][34:0]         mq_line,
  input  logic [MQ_ENTRIES-1:0]               mq_victim_way,
  input  logic [MQ_ENTRIES-1:0][MQ_ENTRIES-1:0] mq_older,
  input  logic [MQ_ENTRIES-1:0]               mq_replayed,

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
  output logic [1:0][MQ_ENTRIES-1:0]          park_after,

  // Replay pair
  input  logic [1:0]                          rp_valid,
  input  parked_t [1:0]                       rp_rec,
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

  function automatic logic writes_reg(input logic rd_use, input logic [2:0] prop);
    return rd_use && prop != PropNone && prop <= PropClear;
  endfunction

  function automatic logic is_store_op(input logic [1:0] op);
    return op == MemStore || op == MemTagWrite;
  endfunction

  // ==========================================================================
  // Return stage (cycle 7): reads and compares for the next execute cycle
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Source ports: lane 0 rs1, rs2, lane 1 rs1, rs2
  // --------------------------------------------------------------------------
  logic [3:0][5:0] rf_read_addr;
  logic [3:0][7:0] rf_read_data;
  logic [3:0]      next_use;
  logic [3:0]      next_captured;
  logic [3:0][7:0] next_captured_tag;
  logic [3:0]      next_live;
  logic [3:0][7:0] next_src;
  logic [1:0]      next_writes;
  logic [3:0][7:0] src_q;
  logic [3:0][1:0] src_bypass_q;
  logic [1:0]      pair_src_q;
  logic            pair_rd_q;
  logic [1:0]      pair_share_q;

  // RF write register: the array takes it at the next edge
  logic [1:0]      rf_write_enable;
  logic [1:0][5:0] rf_write_addr;
  logic [1:0][7:0] rf_write_data;

  for (genvar l = 0; l < 2; l++) begin : g_port
    assign rf_read_addr[2*l]        = bank_stage_uop[l].rs1;
    assign rf_read_addr[2*l+1]      = bank_stage_uop[l].rs2;
    assign next_use[2*l]            = bank_stage_uop[l].rs1_use;
    assign next_use[2*l+1]          = bank_stage_uop[l].rs2_use;
    assign next_captured[2*l]       = bank_stage_token && !rp_rec[l].rs1_pending;
    assign next_captured[2*l+1]     = bank_stage_token && !rp_rec[l].rs2_pending;
    assign next_captured_tag[2*l]   = rp_rec[l].rs1_tag;
    assign next_captured_tag[2*l+1] = rp_rec[l].rs2_tag;
    assign next_writes[l]           = writes_reg(bank_stage_uop[l].rd_use, bank_stage_uop[l].prop);
  end

  // Replayed sources that were not pending at park time use the captured tag
  for (genvar p = 0; p < 4; p++) begin : g_source
    logic [1:0] write_hit;

    assign write_hit[0] = rf_write_enable[0] && rf_write_addr[0] == rf_read_addr[p];
    assign write_hit[1] = rf_write_enable[1] && rf_write_addr[1] == rf_read_addr[p];
    assign next_live[p] = next_use[p] && !next_captured[p];
    assign next_src[p]  = !next_use[p]     ? UnusedSourceTag
                        : next_captured[p] ? next_captured_tag[p]
                        : write_hit[1]     ? rf_write_data[1]
                        : write_hit[0]     ? rf_write_data[0]
                        : rf_read_data[p];

    always_ff @(posedge clk) begin
      src_q[p]           <= next_src[p];
      src_bypass_q[p][0] <= next_live[p] && rf_read_addr[p] == ret_uop[0].rd;
      src_bypass_q[p][1] <= next_live[p] && rf_read_addr[p] == ret_uop[1].rd;
    end
  end

  // Live memory records of the next execute cycle. The miss decision steers the
  // victim query, so it starts from this flop and not from the operation field
  // of the return register.
  logic [1:0] mem_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_live_q <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        mem_live_q[l] <= bank_stage_valid[l] && !bank_stage_token && !squash_q
                         && bank_stage_uop[l].mem != MemNone;
      end
    end
  end

  // Lane 1 behind lane 0's rd
  always_ff @(posedge clk) begin
    pair_src_q[0] <= next_writes[0] && next_live[2] && bank_stage_uop[1].rs1 == bank_stage_uop[0].rd;
    pair_src_q[1] <= next_writes[0] && next_live[3] && bank_stage_uop[1].rs2 == bank_stage_uop[0].rd;
    pair_rd_q     <= next_writes[0] && next_writes[1] && bank_stage_uop[1].rd == bank_stage_uop[0].rd;
  end

  // Lane 1 reading or writing one of lane 0's sources
  for (genvar k = 0; k < 2; k++) begin : g_share
    logic [5:0] source;

    assign source = k == 0 ? bank_stage_uop[0].rs1 : bank_stage_uop[0].rs2;

    always_ff @(posedge clk) begin
      pair_share_q[k] <= (bank_stage_uop[1].rs1_use && bank_stage_uop[1].rs1 == source)
                         || (bank_stage_uop[1].rs2_use && bank_stage_uop[1].rs2 == source)
                         || (next_writes[1] && bank_stage_uop[1].rd == source);
    end
  end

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
  // Scoreboard read: lane 0 rs1, rs2, rd, lane 1 rs1, rs2, rd
  // --------------------------------------------------------------------------
  logic [NumRegs-1:0]          sb_pending;
  logic [EntryIdWidth-1:0]     sb_entry [NumRegs];
  logic [5:0]                  sb_set_q;
  logic [5:0][5:0]             sb_set_reg_q;
  logic [1:0][EntryIdWidth-1:0] sb_set_entry_q;
  logic [5:0][5:0]             sb_write_reg;
  logic                        sb_clear_q;
  logic [EntryIdWidth-1:0]     sb_clear_entry_q;
  logic [5:0][5:0]             sb_read_addr;
  logic [5:0]                  next_pending;
  logic [5:0][EntryIdWidth-1:0] next_entry;
  logic [5:0]                  sb_pending_q;
  logic [5:0][EntryIdWidth-1:0] sb_entry_q;
  logic [5:0]                  sb_cleared_q;
  logic [5:0][5:0]             sb_bypass_q;

  for (genvar l = 0; l < 2; l++) begin : g_sb_port
    assign sb_read_addr[3*l]   = bank_stage_uop[l].rs1;
    assign sb_read_addr[3*l+1] = bank_stage_uop[l].rs2;
    assign sb_read_addr[3*l+2] = bank_stage_uop[l].rd;
    assign sb_write_reg[3*l]   = ret_uop[l].rs1;
    assign sb_write_reg[3*l+1] = ret_uop[l].rs2;
    assign sb_write_reg[3*l+2] = ret_uop[l].rd;
  end

  // The update registered at the last edge lands at the next one. Ports 0..2
  // are lane 0's rs1, rs2 and rd, ports 3..5 lane 1's, which wins.
  for (genvar q = 0; q < 6; q++) begin : g_sb_read
    logic [5:0] set_hit;

    for (genvar k = 0; k < 6; k++) begin : g_hit
      assign set_hit[k] = sb_set_q[k] && sb_set_reg_q[k] == sb_read_addr[q];
    end

    assign next_pending[q] = set_hit != 6'd0
                             || (sb_pending[sb_read_addr[q]]
                                 && !(sb_clear_q && sb_entry[sb_read_addr[q]] == sb_clear_entry_q));
    assign next_entry[q]   = set_hit[5:3] != 3'd0 ? sb_set_entry_q[1]
                           : set_hit[2:0] != 3'd0 ? sb_set_entry_q[0]
                           : sb_entry[sb_read_addr[q]];

    always_ff @(posedge clk) begin
      sb_pending_q[q] <= next_pending[q];
      sb_entry_q[q]   <= next_entry[q];
      sb_cleared_q[q] <= next_entry[q] == rp_entry;
      for (int k = 0; k < 6; k++) begin
        sb_bypass_q[q][k] <= sb_read_addr[q] == sb_write_reg[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding matches against the older stores of the next cycle
  // --------------------------------------------------------------------------
  // Rows of the next cycle, youngest first: the records executing now become
  // exe out, exe out becomes history row 1, row 1 becomes row 2, row 2 row 3.
  logic [3:1][1:0]       hist_valid;
  logic [2:1][1:0][36:0] hist_addr;
  logic [3:1][1:0][63:0] hist_data;
  logic [7:0][36:0]      next_older_addr;
  logic [1:0][7:0]       forward_match_q;
  logic                  own_word_q;
  logic                  own_byte_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      next_older_addr[1-m] = ret_uop[m].tag_addr[39:3];
      next_older_addr[3-m] = eo_addr[m][39:3];
      next_older_addr[5-m] = hist_addr[1][m];
      next_older_addr[7-m] = hist_addr[2][m];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_forward_match
    for (genvar c = 0; c < 8; c++) begin : g_row
      always_ff @(posedge clk) begin
        forward_match_q[l][c] <= bank_stage_valid[l]
                                 && next_older_addr[c] == bank_stage_uop[l].tag_addr[39:3];
      end
    end
  end

  // Slot 1 behind a slot-0 store to the same tag word. Replayed records share
  // one line, so their offsets stand in for the address; a replayed record that
  // hit before parking carries its own byte and never takes slot 0's word.
  always_ff @(posedge clk) begin
    own_word_q <= is_store_op(bank_stage_uop[0].mem)
                  && bank_stage_uop[0].tag_addr[39:3] == bank_stage_uop[1].tag_addr[39:3]
                  && (!bank_stage_token || rp_rec[1].from_line);
    own_byte_q <= bank_stage_uop[0].tag_addr[2:0] == bank_stage_uop[1].tag_addr[2:0];
  end

  // --------------------------------------------------------------------------
  // Line and set matches against the miss queue
  // --------------------------------------------------------------------------
  logic [1:0][Entries-1:0] line_match_q;
  logic [1:0][Entries-1:0] set_match_q;
  logic [1:0][1:0]         same_line_q;
  logic [1:0][1:0]         same_set_q;

  for (genvar l = 0; l < 2; l++) begin : g_line_match
    always_ff @(posedge clk) begin
      for (int e = 0; e < Entries; e++) begin
        line_match_q[l][e] <= mq_busy[e] && mq_line[e] == bank_stage_uop[l].tag_addr[39:5];
        set_match_q[l][e]  <= mq_busy[e] && mq_line[e][7:0] == bank_stage_uop[l].tag_addr[12:5];
      end
      for (int k = 0; k < 2; k++) begin
        same_line_q[l][k] <= bank_stage_uop[l].tag_addr[39:5] == ret_uop[k].tag_addr[39:5];
        same_set_q[l][k]  <= bank_stage_uop[l].tag_addr[12:5] == ret_uop[k].tag_addr[12:5];
      end
    end
  end

  // ==========================================================================
  // Execute (cycle 8)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Lane fields
  // --------------------------------------------------------------------------
  logic             replay;
  logic [1:0]       live;
  logic [1:0]       pipe_valid;
  logic             slot0_valid;
  logic [1:0][5:0]  rd;
  logic [1:0][3:0]  tag_op;
  logic [1:0][7:0]  tag_imm;
  logic [1:0][2:0]  prop;
  logic [1:0][1:0]  mem;
  logic [1:0][3:0]  check;
  logic [1:0][31:0] pc;
  logic [1:0][2:0]  byte_index;
  logic [1:0]       is_mem;
  logic [1:0]       is_store;
  logic [1:0]       writes_rd;

  assign replay      = ret_token;
  assign slot0_valid = replay ? rp_valid[0] : live[0];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign live[l]       = ret_valid[l] && !ret_token;
    assign pipe_valid[l] = live[l] && !squash_q;
    assign rd[l]         = ret_uop[l].rd;
    assign tag_op[l]     = ret_uop[l].tag_op;
    assign tag_imm[l]    = ret_uop[l].tag_imm;
    assign prop[l]       = ret_uop[l].prop;
    assign mem[l]        = ret_uop[l].mem;
    assign check[l]      = ret_uop[l].check;
    assign pc[l]         = ret_uop[l].pc;
    assign byte_index[l] = ret_uop[l].tag_addr[2:0];
    assign is_mem[l]     = mem[l] != MemNone;
    assign is_store[l]   = is_store_op(mem[l]);
    assign writes_rd[l]  = writes_reg(ret_uop[l].rd_use, ret_uop[l].prop);
  end

  // --------------------------------------------------------------------------
  // Store history: row 0 is the execute output register
  // --------------------------------------------------------------------------
  logic [7:0]       older_valid;
  logic [7:0][63:0] older_data;

  // Youngest first: slot 1 before slot 0 within a cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 2; m++) begin
        if (k == 0) begin
          older_valid[2*k+1-m] = eo_valid[m];
          older_data[2*k+1-m]  = eo_data[m];
        end else begin
          older_valid[2*k+1-m] = hist_valid[k][m];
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
  logic [1:0][63:0] base_word;
  logic [1:0][7:0]  base_byte;
  logic             own_match;
  logic [1:0][63:0] mem_word /* verilator split_var */;
  logic [1:0][7:0]  old_byte /* verilator split_var */;
  logic [1:0][7:0]  mem_byte /* verilator split_var */;
  logic [1:0][7:0]  new_byte /* verilator split_var */;
  logic [1:0][63:0] merged_word /* verilator split_var */;

  // The return register holds the line buffer word in replay cycles
  for (genvar l = 0; l < 2; l++) begin : g_forward
    always_comb begin
      forward_match[l] = forward_match_q[l] & older_valid;
      for (int c = 0; c < 8; c++) begin
        forward_first[l][c] = forward_match[l][c];
        for (int y = 0; y < c; y++) begin
          forward_first[l][c] = forward_first[l][c] && !forward_match[l][y];
        end
      end

      // One-hot select, byte picked ahead of the word for the load path
      base_word[l] = forward_match[l] == '0 ? ret_word[l] : '0;
      base_byte[l] = forward_match[l] == '0 ? byte_of(ret_word[l], byte_index[l]) : '0;
      for (int c = 0; c < 8; c++) begin
        base_word[l] = base_word[l] | (forward_first[l][c] ? older_data[c] : '0);
        base_byte[l] = base_byte[l] | (forward_first[l][c] ? byte_of(older_data[c], byte_index[l]) : '0);
      end
    end
  end

  assign own_match = slot0_valid && own_word_q && (replay || ret_hit[0]);

  assign mem_word[0] = base_word[0];
  assign mem_word[1] = own_match ? merged_word[0] : base_word[1];
  assign old_byte[0] = base_byte[0];
  assign old_byte[1] = !own_match ? base_byte[1]
                     : own_byte_q ? new_byte[0]
                     : byte_of(base_word[0], byte_index[1]);

  // --------------------------------------------------------------------------
  // Source tags
  // --------------------------------------------------------------------------
  logic [3:0][7:0] src /* verilator split_var */;
  logic [1:0][7:0] src1;
  logic [1:0][7:0] src2;
  logic [1:0][7:0] result /* verilator split_var */;
  logic            bypass_rs1;
  logic            bypass_rs2;

  // Writes of the last cycle, still in the RF write register
  for (genvar p = 0; p < 4; p++) begin : g_src
    assign src[p] = src_bypass_q[p][1] && rf_write_enable[1] ? rf_write_data[1]
                  : src_bypass_q[p][0] && rf_write_enable[0] ? rf_write_data[0]
                  : src_q[p];
  end

  // Slot 1 reads slot 0's new rd tag
  assign bypass_rs1 = slot0_valid && pair_src_q[0];
  assign bypass_rs2 = slot0_valid && pair_src_q[1];

  assign src1[0] = src[0];
  assign src2[0] = src[1];
  assign src1[1] = bypass_rs1 ? result[0] : src[2];
  assign src2[1] = bypass_rs2 ? result[0] : src[3];

  // --------------------------------------------------------------------------
  // Memory byte, store merge, propagate and check
  // --------------------------------------------------------------------------
  logic [1:0][3:0] fail;

  for (genvar l = 0; l < 2; l++) begin : g_tag
    logic [7:0] union_tag;
    logic [7:0] prop_tag;

    assign mem_byte[l] = is_mem[l] ? old_byte[l] : UnusedSourceTag;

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
  // Scoreboard state of this cycle's records
  // --------------------------------------------------------------------------
  logic [5:0]                   pending;
  logic [5:0][EntryIdWidth-1:0] pending_entry;
  logic [1:0]                   sb_rs1;
  logic [1:0]                   sb_rs2;
  logic [1:0]                   sb_rd;
  logic [1:0]                   pend_any;
  logic [1:0]                   pend_rs1;
  logic [1:0]                   pend_rs2;
  logic [1:0][2:0][Entries-1:0] sb_vec;

  // Updates of the last cycle, still in the update register
  for (genvar q = 0; q < 6; q++) begin : g_pending
    logic [5:0] set_hit;

    assign set_hit          = sb_bypass_q[q] & sb_set_q;
    assign pending[q]       = set_hit != 6'd0
                              || (sb_pending_q[q] && !(sb_clear_q && sb_cleared_q[q]));
    assign pending_entry[q] = set_hit[5:3] != 3'd0 ? sb_set_entry_q[1]
                            : set_hit[2:0] != 3'd0 ? sb_set_entry_q[0]
                            : sb_entry_q[q];
  end

  for (genvar l = 0; l < 2; l++) begin : g_score
    assign sb_rs1[l]    = ret_uop[l].rs1_use && pending[3*l];
    assign sb_rs2[l]    = ret_uop[l].rs2_use && pending[3*l+1];
    assign sb_rd[l]     = writes_rd[l] && pending[3*l+2];
    assign sb_vec[l][0] = sb_rs1[l] ? entry_onehot(pending_entry[3*l]) : '0;
    assign sb_vec[l][1] = sb_rs2[l] ? entry_onehot(pending_entry[3*l+1]) : '0;
    assign sb_vec[l][2] = sb_rd[l]  ? entry_onehot(pending_entry[3*l+2]) : '0;
  end

  // --------------------------------------------------------------------------
  // Line and set match against the miss queue
  // --------------------------------------------------------------------------
  logic                    alloc_prev_valid;
  entry_vec_t              alloc_prev_vec;
  logic                    alloc_prev_lane;
  logic                    alloc_prev_way;
  logic [1:0][Entries-1:0] line_match;
  logic [1:0][Entries-1:0] set_match;
  logic [1:0][1:0]         reserved;
  logic [1:0][Entries-1:0] reserving;
  entry_vec_t              free_vec;
  logic                    free_any;

  // The entry allocated at the last edge was free when the matches were formed
  for (genvar l = 0; l < 2; l++) begin : g_match
    logic prev_line;
    logic prev_set;

    assign prev_line = alloc_prev_valid && same_line_q[l][alloc_prev_lane];
    assign prev_set  = alloc_prev_valid && same_set_q[l][alloc_prev_lane];

    assign line_match[l] = (line_match_q[l] & mq_busy) | (prev_line ? alloc_prev_vec : '0);
    assign set_match[l]  = (set_match_q[l] & mq_busy) | (prev_set ? alloc_prev_vec : '0);
    assign reserving[l]  = set_match[l];

    always_comb begin
      reserved[l] = 2'b00;
      for (int e = 0; e < Entries; e++) begin
        reserved[l][mq_victim_way[e]] = reserved[l][mq_victim_way[e]] | (set_match_q[l][e] && mq_busy[e]);
      end
      reserved[l][alloc_prev_way] = reserved[l][alloc_prev_way] | prev_set;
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
  logic [1:0][Entries-1:0] line_older;
  logic [1:0][Entries-1:0] youngest_vec;
  logic [1:0][Entries-1:0] target_vec;
  logic [1:0][Entries-1:0] others;
  logic [1:0]              parks;
  logic [1:0]              pool_full;
  logic [1:0]              cause_woken;
  logic [1:0]              cause_multiple;
  logic [1:0]              cause_store;
  logic [1:0]              cause_queue;
  logic [1:0]              cause_ways;
  logic                    cause_second;
  logic                    cause_follow;
  logic                    cause_share;
  logic [1:0]              hold_register;
  logic                    hold_register_q;
  logic [1:0]              own_squash;
  logic [1:0][Entries-1:0] hold_mask;
  logic [2:0]              depends;

  // A record pending under several entries parks in the youngest of them (a
  // miss in its line's entry). The entry replays after the others, and the
  // record's pending registers move to it, so younger users queue behind it.
  for (genvar l = 0; l < 2; l++) begin : g_miss
    assign miss[l]       = mem_live_q[l] && !ret_hit[l];
    assign alloc_need[l] = miss[l] && line_match[l] == '0;
    assign line_vec[l]   = alloc_need[l] ? free_vec : line_match[l] & ~mq_woken;
    assign target_vec[l] = miss[l] ? line_vec[l] : youngest_vec[l];
    assign others[l]     = pend_vec[l] & ~target_vec[l];
    assign parks[l]      = live[l] && (miss[l] || pend_any[l]);

    always_comb begin
      line_older[l] = '0;
      for (int e = 0; e < Entries; e++) begin
        youngest_vec[l][e] = pend_vec[l][e]
                             && (pend_vec[l] & ~mq_older[e] & ~entry_onehot(EntryIdWidth'(e))) == '0;
        line_older[l]      = line_older[l] | (line_vec[l][e] ? mq_older[e] : '0);
      end
    end
  end

  // Slot 1 reading or writing slot 0's rd
  assign depends[0] = live[0] && pair_src_q[0];
  assign depends[1] = live[0] && pair_src_q[1];
  assign depends[2] = live[0] && pair_rd_q;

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

  // Pool room, counting slot 0 when both park
  assign pool_full[0] = mq_slots_free == '0;
  assign pool_full[1] = mq_slots_free == '0 || (parks[0] && mq_slots_free == ParkCountWidth'(1));

  // A joining miss squashes when it also waits on an entry younger than its line's
  for (genvar l = 0; l < 2; l++) begin : g_cause
    logic miss_woken;

    assign miss_woken        = miss[l] && (line_match[l] & mq_woken) != '0;
    assign cause_woken[l]    = miss_woken || (pend_vec[l] & mq_woken) != '0;
    assign cause_multiple[l] = miss[l] && !alloc_need[l] && (others[l] & ~line_older[l]) != '0;
    assign hold_register[l]  = !miss_woken && !cause_queue[l] && !cause_ways[l];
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
      if (parks[l] && pool_full[l]) begin
        hold_mask[l] = hold_mask[l] | (mq_busy & ~mq_replayed);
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

  // Both park in different entries and share a register that slot 0 moves
  assign cause_share = parks[0] && parks[1] && target_vec[0] != target_vec[1]
                       && ((pend_rs1[0] && pair_share_q[0]) || (pend_rs2[0] && pair_share_q[1]));

  assign own_squash[0] = pipe_valid[0] && (cause_woken[0] || cause_multiple[0] || cause_store[0]
                         || (parks[0] && pool_full[0]) || cause_queue[0] || cause_ways[0]);
  assign own_squash[1] = pipe_valid[1] && (cause_woken[1] || cause_multiple[1] || cause_store[1]
                         || (parks[1] && pool_full[1]) || cause_queue[1] || cause_ways[1]
                         || cause_second || cause_follow || cause_share);

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  logic [1:0] commit;
  logic [1:0] executes;
  logic [1:0] fail_found;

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
    assign park_after[l] = others[l];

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

    assign fail_found[l] = executes[l] && fail[l] != 4'd0;

    assign rp_store_valid[l] = replay && rp_valid[l] && is_store[l];
    assign rp_store_word[l]  = merged_word[l];
  end

  assign rp_take = replay;

  // --------------------------------------------------------------------------
  // Register writes (array written at the next edge)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_write_enable <= '0;
    end else begin
      rf_write_enable[0] <= executes[0] && writes_rd[0];
      rf_write_enable[1] <= executes[1] && writes_rd[1];
    end
  end

  always_ff @(posedge clk) begin
    rf_write_addr <= rd;
    rf_write_data <= result;
  end

  // --------------------------------------------------------------------------
  // Trap candidates
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_valid <= '0;
    end else begin
      tr_valid <= fail_found;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_trap
    always_ff @(posedge clk) begin
      tr_cause[l] <= fail[l][0] ? CauseRs1Taint
                   : fail[l][1] ? CauseRs2Taint
                   : fail[l][2] ? CauseUninit
                   : CauseColor;
      tr_pc[l]    <= pc[l];
    end
  end

  // --------------------------------------------------------------------------
  // Allocation and victim choice
  // --------------------------------------------------------------------------
  logic       alloc_lane;
  logic [1:0] victim_valid;
  logic       victim_lru;
  logic [1:0] alloc_reserved;
  logic [1:0] alloc_ok;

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

  // The commit terms that an allocating record can meet, written out to keep
  // the park target checks off the invalidate
  assign alloc_ok[0]        = pipe_valid[0] && alloc_need[0] && (pend_vec[0] & mq_woken) == '0
                              && free_any && reserved[0] != 2'b11 && !pool_full[0];
  assign alloc_ok[1]        = pipe_valid[1] && alloc_need[1] && !alloc_need[0] && !own_squash[0]
                              && !cause_follow && !cause_share && (pend_vec[1] & mq_woken) == '0
                              && free_any && reserved[1] != 2'b11 && !pool_full[1];
  assign alloc_valid        = alloc_ok != 2'b00;
  assign alloc_entry        = entry_encode(free_vec);
  assign alloc_line         = ret_uop[alloc_lane].tag_addr[39:5];
  assign alloc_seq          = ret_uop[alloc_lane].seq;

  // The chosen way holds a valid line only when no unreserved way is invalid,
  // so the readout flag is formed without the way select. Both ways reserved
  // never allocates.
  assign alloc_victim_valid = (alloc_reserved[0] || victim_valid[0])
                              && (alloc_reserved[1] || victim_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_prev_valid <= 1'b0;
    end else begin
      alloc_prev_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_prev_vec  <= free_vec;
    alloc_prev_lane <= alloc_lane;
    alloc_prev_way  <= alloc_way;
  end

  // --------------------------------------------------------------------------
  // Scoreboard update (array written at the next edge)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_set_q   <= '0;
      sb_clear_q <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        sb_set_q[3*l]   <= park_valid[l] && pend_rs1[l];
        sb_set_q[3*l+1] <= park_valid[l] && pend_rs2[l];
        sb_set_q[3*l+2] <= park_valid[l] && writes_rd[l];
      end
      sb_clear_q <= replay && rp_last;
    end
  end

  always_ff @(posedge clk) begin
    sb_set_reg_q     <= sb_write_reg;
    sb_set_entry_q   <= park_entry;
    sb_clear_entry_q <= rp_entry;
  end

  for (genvar r = 0; r < NumRegs; r++) begin : g_sb
    logic [5:0] set;
    logic       set0;
    logic       set1;
    logic       clear;

    for (genvar k = 0; k < 6; k++) begin : g_set
      assign set[k] = sb_set_q[k] && sb_set_reg_q[k] == 6'(r);
    end

    assign set0  = set[2:0] != 3'd0;
    assign set1  = set[5:3] != 3'd0;
    assign clear = sb_clear_q && sb_entry[r] == sb_clear_entry_q;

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
        sb_entry[r] <= sb_set_entry_q[1];
      end else if (set0) begin
        sb_entry[r] <= sb_set_entry_q[0];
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
    hist_addr <= {hist_addr[1], eo_addr[1][39:3], eo_addr[0][39:3]};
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

  // A hold for registers alone ends when the entry has replayed its list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_register_q <= 1'b0;
    end else if (own_squash != 2'b00) begin
      hold_register_q <= own_squash[0] ? hold_register[0] : hold_register[1];
    end
  end

  assign squash_hold_busy = hold_register_q ? mq_busy & ~mq_replayed : mq_busy;

  always_ff @(posedge clk) begin
    squash_seq    <= own_squash[0] ? ret_uop[0].seq : ret_uop[1].seq;
    exec_left_seq <= {ret_uop[1].seq, ret_uop[0].seq};
  end

  assign cnt_squash = squash_q;

endmodule
