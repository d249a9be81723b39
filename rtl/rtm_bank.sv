// ============================================================================
// rtm_bank.sv : one metadata cache bank
// ============================================================================

module rtm_bank
  import rtm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Lookup from the crossbar
  input  logic                 lk_valid,
  input  logic [39:0]          lk_addr,

  // Bank output register
  output logic                 bk_valid,
  output logic                 bk_hit,
  output logic                 bk_way,
  output logic [63:0]          bk_word,

  // Path back from execute
  input  logic                 st_valid,
  input  logic [5:0]           st_set,
  input  logic [1:0]           st_word,
  input  logic                 st_way,
  input  logic [26:0]          st_tag,
  input  logic [63:0]          st_data,

  // Status to decode
  output logic [1:0]           sb_count,
  output logic                 bank_need_idle,

  // Invalidate
  input  logic                 inv_valid,
  input  logic [5:0]           inv_set,
  input  logic                 inv_way,

  // Readout
  input  logic                 ro_valid,
  input  logic [5:0]           ro_set,
  input  logic                 ro_way,
  output logic                 ro_done,
  output logic                 ro_dirty,
  output logic [26:0]          ro_tag,
  output logic [255:0]         ro_data,

  // Fill
  input  logic                 fl_valid,
  input  logic [5:0]           fl_set,
  input  logic                 fl_way,
  input  logic [26:0]          fl_tag,
  input  logic                 fl_dirty,
  input  logic [255:0]         fl_data,
  output logic                 fl_done,

  // Victim query
  input  logic [5:0]           vq_set,
  output logic [1:0]           vq_valid,
  output logic                 vq_lru
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Lookup fields
  logic [5:0]             lk_set;
  logic [1:0]             lk_word;
  logic [26:0]            lk_tag;

  // Lookup stage register
  logic                   look_valid;
  logic [5:0]             look_set;
  logic [1:0]             look_word;
  logic [26:0]            look_tag;
  logic                   look_clk;

  // Valid and LRU flops
  logic [1:0][63:0]       line_valid;
  logic [63:0]            inv_select;
  logic [63:0]            fill_select;
  logic [1:0][63:0]       valid_clear;
  logic [1:0][63:0]       valid_set;
  logic [63:0]            lru;
  logic                   valid_clk;
  logic                   lru_clk;

  // Store buffer
  logic [1:0]             sb_valid;
  logic                   sb_older;
  logic [1:0][5:0]        sb_set;
  logic [1:0]             sb_way;
  logic [1:0][1:0]        sb_word;
  logic [1:0][26:0]       sb_tag;
  logic [1:0][63:0]       sb_data;
  logic [1:0]             sb_clk;
  logic                   sb_full;
  logic                   sb_any;
  logic                   drain_slot;
  logic [1:0]             st_match;
  logic                   st_coalesce;
  logic                   alloc_slot;
  logic [1:0]             st_load;

  // Readout state
  logic [2:0]             ro_next;
  logic                   ro_known;
  logic                   ro_capture;
  logic [1:0]             ro_capture_word;
  logic [2:0]             ro_delay;
  logic                   ro_issue_ok;
  logic                   ro_pending;
  logic                   ro_blocked;
  logic                   ro_ready;
  logic                   ro_finish;
  logic [3:0]             ro_load;
  logic [3:0]             ro_clk;
  logic [27:0]            ro_tag_word;
  logic [63:0]            ro_data_word;

  // Fill state
  logic [1:0]             fl_next;
  logic                   fl_ready;
  logic                   fl_last_op;
  logic [63:0]            fl_word;

  // Background operation
  logic                   op_drain;
  logic                   op_readout;
  logic                   op_fill;
  logic                   drain_fire;
  logic                   readout_fire;
  logic                   fill_fire;
  logic                   fill_last;
  logic [7:0]             bg_data_addr;
  logic [5:0]             bg_tag_addr;
  logic [63:0]            bg_data_wd;
  logic [27:0]            bg_tag_wd;
  logic [1:0]             bg_data_ce;
  logic [1:0]             bg_data_we;
  logic [1:0]             bg_tag_ce;
  logic [1:0]             bg_tag_we;
  logic [2:0]             need_count;

  // Macro pins
  logic [1:0]             data_ce;
  logic [1:0]             data_we;
  logic [7:0]             data_addr;
  logic [1:0][63:0]       data_rd;
  logic [1:0]             tag_ce;
  logic [1:0]             tag_we;
  logic [5:0]             tag_addr;
  logic [1:0][27:0]       tag_rd;

  // Bank cycle
  logic [1:0]             ovl_match;
  logic [1:0]             ovl_way_hit;
  logic [1:0][63:0]       ovl_data;
  logic [1:0][63:0]       way_word;
  logic [1:0]             tag_hit;
  logic                   out_clk;

  // ==========================================================================
  // Lookup stage register (E5)
  // ==========================================================================

  assign lk_set  = addr_set(lk_addr);
  assign lk_word = addr_word(lk_addr);
  assign lk_tag  = addr_tag(lk_addr);

  rtm_icg u_icg_look (
    .clk         (clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= lk_valid;
    end
  end

  always_ff @(posedge look_clk) begin
    look_set  <= lk_set;
    look_word <= lk_word;
    look_tag  <= lk_tag;
  end

  // ==========================================================================
  // Background operation select
  // ==========================================================================

  // Buffer state
  assign sb_full    = &sb_valid;
  assign sb_any     = |sb_valid;
  assign drain_slot = sb_full ? sb_older : sb_valid[1];
  assign sb_count   = {sb_full, ^sb_valid};

  // Readout readiness
  assign ro_issue_ok = (ro_next == 3'd0) | (ro_known & ~ro_next[2]);
  assign ro_pending  = ro_valid & ~ro_done & ~inv_valid & ro_delay[2] & ro_issue_ok;
  assign ro_blocked  = (sb_valid[0] & (sb_set[0] == ro_set) & (sb_way[0] == ro_way))
                     | (sb_valid[1] & (sb_set[1] == ro_set) & (sb_way[1] == ro_way));
  assign ro_ready    = ro_pending & ~ro_blocked;

  // Fill readiness
  assign fl_ready   = fl_valid & ~fl_done;
  assign fl_last_op = fl_next == 2'd3;
  assign fl_word    = fl_data[fl_next*64 +: 64];

  // Priority: full-buffer drain, readout, fill, drain
  assign op_drain   = sb_full | (sb_any & ~ro_ready & ~fl_ready);
  assign op_readout = ~sb_full & ro_ready;
  assign op_fill    = ~sb_full & ~ro_ready & fl_ready;

  // Operations take only cycles with no lookup at the pins
  assign drain_fire   = op_drain & ~lk_valid;
  assign readout_fire = op_readout & ~lk_valid;
  assign fill_fire    = op_fill & ~lk_valid;
  assign fill_last    = fill_fire & fl_last_op;

  // Background pins
  always_comb begin
    bg_data_ce = '0;
    bg_data_we = '0;
    bg_tag_ce  = '0;
    bg_tag_we  = '0;
    if (op_drain) begin
      bg_data_ce[sb_way[drain_slot]] = 1'b1;
      bg_data_we[sb_way[drain_slot]] = 1'b1;
      bg_tag_ce[sb_way[drain_slot]]  = 1'b1;
      bg_tag_we[sb_way[drain_slot]]  = 1'b1;
    end
    if (op_readout) begin
      bg_data_ce[ro_way] = 1'b1;
      bg_tag_ce[ro_way]  = ro_next == 3'd0;
    end
    if (op_fill) begin
      bg_data_ce[fl_way] = 1'b1;
      bg_data_we[fl_way] = 1'b1;
      bg_tag_ce[fl_way]  = fl_last_op;
      bg_tag_we[fl_way]  = fl_last_op;
    end
  end

  always_comb begin
    if (op_drain) begin
      bg_data_addr = {sb_set[drain_slot], sb_word[drain_slot]};
      bg_tag_addr  = sb_set[drain_slot];
    end else if (op_readout) begin
      bg_data_addr = {ro_set, ro_next[1:0]};
      bg_tag_addr  = ro_set;
    end else begin
      bg_data_addr = {fl_set, fl_next};
      bg_tag_addr  = fl_set;
    end
  end

  assign bg_data_wd = op_drain ? sb_data[drain_slot] : fl_word;
  assign bg_tag_wd  = op_drain ? {1'b1, sb_tag[drain_slot]} : {fl_dirty, fl_tag};

  // ==========================================================================
  // Macros
  // ==========================================================================

  // A lookup takes the pins over any background operation. lk_valid arrives
  // late from the crossbar, so it steers only the last mux.
  assign data_ce   = {2{lk_valid}} | bg_data_ce;
  assign data_we   = {2{~lk_valid}} & bg_data_we;
  assign data_addr = lk_valid ? {lk_set, lk_word} : bg_data_addr;
  assign tag_ce    = {2{lk_valid}} | bg_tag_ce;
  assign tag_we    = {2{~lk_valid}} & bg_tag_we;
  assign tag_addr  = lk_valid ? lk_set : bg_tag_addr;

  for (genvar w = 0; w < NumWays; w++) begin : g_way
    rtm_sram_data u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (data_ce[w]),
      .we      (data_we[w]),
      .addr    (data_addr),
      .wdata   (bg_data_wd),
      .rdata   (data_rd[w])
    );

    rtm_sram_tag u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce[w]),
      .we      (tag_we[w]),
      .addr    (tag_addr),
      .wdata   (bg_tag_wd),
      .rdata   (tag_rd[w])
    );
  end

  // ==========================================================================
  // Bank cycle: compare, overlay, way select (E6)
  // ==========================================================================

  // Overlay match from registers, in parallel with the macro access
  assign ovl_match[0]   = sb_valid[0] & (sb_set[0] == look_set) & (sb_word[0] == look_word);
  assign ovl_match[1]   = sb_valid[1] & (sb_set[1] == look_set) & (sb_word[1] == look_word);
  assign ovl_way_hit[0] = (ovl_match[0] & ~sb_way[0]) | (ovl_match[1] & ~sb_way[1]);
  assign ovl_way_hit[1] = (ovl_match[0] & sb_way[0]) | (ovl_match[1] & sb_way[1]);
  assign ovl_data[0]    = (ovl_match[0] & ~sb_way[0]) ? sb_data[0] : sb_data[1];
  assign ovl_data[1]    = (ovl_match[0] & sb_way[0]) ? sb_data[0] : sb_data[1];

  // Way words and hits
  for (genvar w = 0; w < NumWays; w++) begin : g_hit
    assign way_word[w] = ovl_way_hit[w] ? ovl_data[w] : data_rd[w];
    assign tag_hit[w]  = line_valid[w][look_set] & (tag_rd[w][26:0] == look_tag);
  end

  rtm_icg u_icg_out (
    .clk         (clk),
    .enable      (look_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_valid <= 1'b0;
    end else begin
      bk_valid <= look_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    bk_hit  <= |tag_hit;
    bk_way  <= tag_hit[1];
    bk_word <= tag_hit[0] ? way_word[0] : way_word[1];
  end

  // ==========================================================================
  // Valid and LRU flops
  // ==========================================================================

  // The clock enables use the selected operation. The late fire terms steer
  // only the data.
  rtm_icg u_icg_valid (
    .clk         (clk),
    .enable      (~rst_n | inv_valid | (op_fill & fl_last_op)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  assign inv_select  = 64'd1 << inv_set;
  assign fill_select = 64'd1 << fl_set;

  for (genvar w = 0; w < NumWays; w++) begin : g_valid
    assign valid_clear[w] = {64{inv_valid & (inv_way == w)}} & inv_select;
    assign valid_set[w]   = {64{fill_last & (fl_way == w)}} & fill_select;
  end

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid & ~valid_clear) | valid_set;
    end
  end

  // LRU bit names the least recently used way
  rtm_icg u_icg_lru (
    .clk         (clk),
    .enable      (~rst_n | look_valid | (op_fill & fl_last_op)),
    .test_enable (scan_en),
    .gated_clk   (lru_clk)
  );

  always_ff @(posedge lru_clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      if (look_valid & (|tag_hit)) begin
        lru[look_set] <= tag_hit[0];
      end
      if (fill_last) begin
        lru[fl_set] <= ~fl_way;
      end
    end
  end

  // Victim query
  assign vq_valid = {line_valid[1][vq_set], line_valid[0][vq_set]};
  assign vq_lru   = lru[vq_set];

  // ==========================================================================
  // Store buffer
  // ==========================================================================

  // Coalesce into a matching entry, else take a free slot
  assign st_match[0] = sb_valid[0] & (sb_set[0] == st_set) & (sb_word[0] == st_word) & (sb_way[0] == st_way);
  assign st_match[1] = sb_valid[1] & (sb_set[1] == st_set) & (sb_word[1] == st_word) & (sb_way[1] == st_way);
  assign st_coalesce = |st_match;
  assign alloc_slot  = sb_valid[0];
  assign st_load[0]  = st_valid & (st_match[0] | (~st_coalesce & ~alloc_slot));
  assign st_load[1]  = st_valid & (st_match[1] | (~st_coalesce & alloc_slot));

  // A store that coalesces into the entry draining this cycle keeps the entry
  // valid. The new word drains later, and no second entry is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= '0;
    end else begin
      sb_valid[0] <= (sb_valid[0] & ~(drain_fire & ~drain_slot)) | st_load[0];
      sb_valid[1] <= (sb_valid[1] & ~(drain_fire & drain_slot)) | st_load[1];
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid & ~st_coalesce) begin
      sb_older <= ~alloc_slot;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    rtm_icg u_icg_entry (
      .clk         (clk),
      .enable      (st_load[e]),
      .test_enable (scan_en),
      .gated_clk   (sb_clk[e])
    );

    logic [5:0]  set_q;
    logic        way_q;
    logic [1:0]  word_q;
    logic [26:0] tag_q;
    logic [63:0] data_q;

    always_ff @(posedge sb_clk[e]) begin
      set_q  <= st_set;
      way_q  <= st_way;
      word_q <= st_word;
      tag_q  <= st_tag;
      data_q <= st_data;
    end

    assign sb_set[e]  = set_q;
    assign sb_way[e]  = way_q;
    assign sb_word[e] = word_q;
    assign sb_tag[e]  = tag_q;
    assign sb_data[e] = data_q;
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  // A readout starts no earlier than five cycles after the latest invalidate,
  // so every store that hit the victim before its valid bit cleared has
  // reached the buffer and blocks it there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_delay <= 3'd4;
    end else if (inv_valid) begin
      ro_delay <= 3'd0;
    end else if (!ro_delay[2]) begin
      ro_delay <= ro_delay + 3'd1;
    end
  end

  // Tag and word 0 first, words 1 to 3 only for a dirty line
  assign ro_tag_word  = tag_rd[ro_way];
  assign ro_data_word = data_rd[ro_way];
  assign ro_finish    = ro_capture & ((ro_capture_word == 2'd0) ? ~ro_tag_word[27] : (ro_capture_word == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_next    <= 3'd0;
      ro_known   <= 1'b0;
      ro_capture <= 1'b0;
      ro_done    <= 1'b0;
    end else begin
      ro_capture <= readout_fire;
      ro_done    <= ro_finish;
      if (ro_finish) begin
        ro_next  <= 3'd0;
        ro_known <= 1'b0;
      end else begin
        if (readout_fire) begin
          ro_next <= ro_next + 3'd1;
        end
        if (ro_capture & (ro_capture_word == 2'd0)) begin
          ro_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_fire) begin
      ro_capture_word <= ro_next[1:0];
    end
  end

  // Readout line register
  for (genvar k = 0; k < WordsPerLine; k++) begin : g_ro_word
    assign ro_load[k] = ro_capture & (ro_capture_word == k);

    rtm_icg u_icg_ro (
      .clk         (clk),
      .enable      (ro_load[k]),
      .test_enable (scan_en),
      .gated_clk   (ro_clk[k])
    );

    logic [63:0] word_q;

    always_ff @(posedge ro_clk[k]) begin
      word_q <= ro_data_word;
    end

    assign ro_data[k*64 +: 64] = word_q;
  end

  always_ff @(posedge ro_clk[0]) begin
    ro_dirty <= ro_tag_word[27];
    ro_tag   <= ro_tag_word[26:0];
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_next <= 2'd0;
      fl_done <= 1'b0;
    end else begin
      fl_done <= fill_last;
      if (fill_fire) begin
        fl_next <= fl_next + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Starvation count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_count <= 3'd0;
    end else if (!(lk_valid & (sb_full | ro_pending | fl_ready))) begin
      need_count <= 3'd0;
    end else if (!need_count[2]) begin
      need_count <= need_count + 3'd1;
    end
  end

  assign bank_need_idle = need_count[2];

endmodule
