// ============================================================================
// rtm_xbar.sv : lane-to-bank crossbar, lane stages and path back
// ============================================================================

module rtm_xbar
  import rtm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Decode register (E4)
  input  logic [1:0]                        dec_valid,
  input  uop_t [1:0]                        dec_uop,
  input  logic                              dec_token,

  // Lookup to banks (cycle 5)
  output logic [NumBanks-1:0]               lk_valid,
  output logic [NumBanks-1:0][39:0]         lk_addr,

  // Bank output registers (E6). The lane's own valid stands in for bk_valid.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NumBanks-1:0]               bk_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NumBanks-1:0]               bk_hit,
  input  logic [NumBanks-1:0]               bk_way,
  input  logic [NumBanks-1:0][63:0]         bk_word,

  // Bank stage (cycle 7): return register inputs, replay pair in token cycles
  output logic [1:0]                        bank_stage_valid,
  output logic                              bank_stage_token,
  output uop_t [1:0]                        bank_stage_uop,

  // Replay pair and its words from the miss queue
  input  parked_t [1:0]                     rp_rec,
  input  logic [1:0][63:0]                  rp_word,

  // Return register (E7)
  output logic [1:0]                        ret_valid,
  output uop_t [1:0]                        ret_uop,
  output logic                              ret_token,
  output logic [1:0]                        ret_hit,
  output logic [1:0]                        ret_way,
  output logic [1:0][63:0]                  ret_word,

  // Squash
  input  logic                              squash_q,

  // Execute output register (E8)
  input  logic [1:0]                        eo_valid,
  input  logic [1:0][39:0]                  eo_addr,
  input  logic [1:0]                        eo_way,
  input  logic [1:0][63:0]                  eo_data,

  // Path-back register (E9)
  output logic [NumBanks-1:0]               st_valid,
  output logic [NumBanks-1:0][5:0]          st_set,
  output logic [NumBanks-1:0][1:0]          st_word,
  output logic [NumBanks-1:0]               st_way,
  output logic [NumBanks-1:0][26:0]         st_tag,
  output logic [NumBanks-1:0][63:0]         st_data
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Crossbar
  logic [1:0]                lane_lookup;
  logic [1:0][1:0]           lane_bank;
  logic [1:0][NumBanks-1:0]  lane_to_bank;

  // Crossbar stage register (E5)
  logic [1:0]                xbar_valid;
  uop_t [1:0]                xbar_uop;
  logic                      xbar_token;
  logic [1:0]                xbar_clk;

  // Bank stage register (E6)
  logic [1:0]                bank_valid;
  uop_t [1:0]                bank_uop;
  logic                      bank_token;
  logic [1:0]                bank_clk;
  logic [1:0][1:0]           ret_bank;

  // Return register (E7)
  uop_t [1:0]                replay_uop;
  logic [1:0]                ret_load;
  logic [1:0]                ret_clk;

  // Path back
  logic [1:0][NumBanks-1:0]  store_to_bank;
  logic [NumBanks-1:0]       st_load;
  logic [NumBanks-1:0]       st_clk;

  // ==========================================================================
  // Crossbar (cycle 5)
  // ==========================================================================

  // Squashed records give their bank the cycle for background work
  for (genvar l = 0; l < 2; l++) begin : g_lane_lookup
    assign lane_lookup[l] = dec_valid[l] & (dec_uop[l].mem != MemNone) & ~squash_q;
    assign lane_bank[l]   = addr_bank(dec_uop[l].tag_addr);
    for (genvar b = 0; b < NumBanks; b++) begin : g_bank
      assign lane_to_bank[l][b] = lane_lookup[l] & (lane_bank[l] == b);
    end
  end

  // Decode sends at most one lookup to each bank per cycle
  for (genvar b = 0; b < NumBanks; b++) begin : g_lookup
    assign lk_valid[b] = lane_to_bank[0][b] | lane_to_bank[1][b];
    assign lk_addr[b]  = lane_to_bank[0][b] ? dec_uop[0].tag_addr : dec_uop[1].tag_addr;
  end

  // ==========================================================================
  // Lane stage registers
  // ==========================================================================

  // Valid lanes are killed at the edge that ends a squash_q cycle. The token
  // is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
      xbar_token <= 1'b0;
      bank_valid <= '0;
      bank_token <= 1'b0;
      ret_valid  <= '0;
      ret_token  <= 1'b0;
    end else begin
      xbar_valid <= dec_valid & {2{~squash_q}};
      xbar_token <= dec_token;
      bank_valid <= xbar_valid & {2{~squash_q}};
      bank_token <= xbar_token;
      ret_valid  <= bank_valid & {2{~squash_q}};
      ret_token  <= bank_token;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    rtm_icg u_icg_xbar (
      .clk         (clk),
      .enable      (dec_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (xbar_clk[l])
    );

    uop_t xbar_uop_q;

    always_ff @(posedge xbar_clk[l]) begin
      xbar_uop_q <= dec_uop[l];
    end

    assign xbar_uop[l] = xbar_uop_q;

    rtm_icg u_icg_bank (
      .clk         (clk),
      .enable      (xbar_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[l])
    );

    uop_t bank_uop_q;

    always_ff @(posedge bank_clk[l]) begin
      bank_uop_q <= xbar_uop[l];
    end

    assign bank_uop[l] = bank_uop_q;

    // Return mux select
    assign ret_bank[l] = addr_bank(bank_uop[l].tag_addr);

    // A replayed record carries its line offset in place of the address
    always_comb begin
      replay_uop[l]          = '0;
      replay_uop[l].pc       = rp_rec[l].pc;
      replay_uop[l].rs1      = rp_rec[l].rs1;
      replay_uop[l].rs2      = rp_rec[l].rs2;
      replay_uop[l].rd       = rp_rec[l].rd;
      replay_uop[l].rs1_use  = rp_rec[l].rs1_use;
      replay_uop[l].rs2_use  = rp_rec[l].rs2_use;
      replay_uop[l].rd_use   = rp_rec[l].rd_use;
      replay_uop[l].tag_op   = rp_rec[l].tag_op;
      replay_uop[l].tag_imm  = rp_rec[l].tag_imm;
      replay_uop[l].prop     = rp_rec[l].prop;
      replay_uop[l].mem      = rp_rec[l].mem;
      replay_uop[l].check    = rp_rec[l].check;
      replay_uop[l].tag_addr = {35'd0, rp_rec[l].offset};
    end

    assign bank_stage_uop[l] = bank_token ? replay_uop[l] : bank_uop[l];
    assign ret_load[l]       = bank_valid[l] | bank_token;

    rtm_icg u_icg_ret (
      .clk         (clk),
      .enable      (ret_load[l]),
      .test_enable (scan_en),
      .gated_clk   (ret_clk[l])
    );

    uop_t        ret_uop_q;
    logic        ret_hit_q;
    logic        ret_way_q;
    logic [63:0] ret_word_q;

    always_ff @(posedge ret_clk[l]) begin
      ret_uop_q  <= bank_stage_uop[l];
      ret_hit_q  <= bk_hit[ret_bank[l]];
      ret_way_q  <= bk_way[ret_bank[l]];
      ret_word_q <= bank_token ? rp_word[l] : bk_word[ret_bank[l]];
    end

    assign ret_uop[l]  = ret_uop_q;
    assign ret_hit[l]  = ret_hit_q;
    assign ret_way[l]  = ret_way_q;
    assign ret_word[l] = ret_word_q;
  end

  assign bank_stage_valid = bank_valid;
  assign bank_stage_token = bank_token;

  // ==========================================================================
  // Path-back register (E9)
  // ==========================================================================

  // The two stores of one execute cycle always go to different banks
  for (genvar l = 0; l < 2; l++) begin : g_store_lane
    for (genvar b = 0; b < NumBanks; b++) begin : g_bank
      assign store_to_bank[l][b] = eo_valid[l] & (addr_bank(eo_addr[l]) == b);
    end
  end

  assign st_load = store_to_bank[0] | store_to_bank[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= '0;
    end else begin
      st_valid <= st_load;
    end
  end

  for (genvar b = 0; b < NumBanks; b++) begin : g_path_back
    rtm_icg u_icg_st (
      .clk         (clk),
      .enable      (st_load[b]),
      .test_enable (scan_en),
      .gated_clk   (st_clk[b])
    );

    logic [5:0]  set_q;
    logic [1:0]  word_q;
    logic        way_q;
    logic [26:0] tag_q;
    logic [63:0] data_q;

    always_ff @(posedge st_clk[b]) begin
      if (store_to_bank[0][b]) begin
        set_q  <= addr_set(eo_addr[0]);
        word_q <= addr_word(eo_addr[0]);
        way_q  <= eo_way[0];
        tag_q  <= addr_tag(eo_addr[0]);
        data_q <= eo_data[0];
      end else begin
        set_q  <= addr_set(eo_addr[1]);
        word_q <= addr_word(eo_addr[1]);
        way_q  <= eo_way[1];
        tag_q  <= addr_tag(eo_addr[1]);
        data_q <= eo_data[1];
      end
    end

    assign st_set[b]  = set_q;
    assign st_word[b] = word_q;
    assign st_way[b]  = way_q;
    assign st_tag[b]  = tag_q;
    assign st_data[b] = data_q;
  end

endmodule
