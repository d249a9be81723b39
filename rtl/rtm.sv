// ============================================================================
// rtm.sv : Lyddite-RTM tag monitor top level
// ============================================================================

module rtm
  import rtm_pkg::*;
#(
  parameter int MQ_ENTRIES = 4
) (
  input  logic                 clk_mon,
  input  logic                 clk_fab,
  input  logic                 clk_apb,
  input  logic                 rst_mon_n,
  input  logic                 rst_fab_n,
  input  logic                 rst_apb_n,

  // Trace input
  input  logic [1:0]           trc_valid,
  input  logic [127:0]         trc_rec0,
  input  logic [127:0]         trc_rec1,
  output logic                 trc_ready,

  // Trap and commit
  output logic                 trp_trap,
  output logic [3:0]           trp_cause,
  output logic [31:0]          trp_pc,
  input  logic                 trp_pack,
  output logic [1:0]           trp_ack,
  output logic                 trp_empty,

  // L2 request
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic                 l2_req_write,
  output logic [34:0]          l2_req_addr,
  output logic [255:0]         l2_req_data,
  output logic [3:0]           l2_req_id,

  // L2 response
  input  logic                 l2_rsp_valid,
  output logic                 l2_rsp_ready,
  input  logic [255:0]         l2_rsp_data,
  input  logic [3:0]           l2_rsp_id,

  // Ring segment
  input  logic [287:0]         fab_ring_in,
  output logic [287:0]         fab_ring_out,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_mon_sync_n;
  logic rst_fab_sync_n;
  logic rst_apb_sync_n;

  rtm_rst_sync u_rst_sync_mon (
    .clk       (clk_mon),
    .rst_in_n  (rst_mon_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_mon_sync_n)
  );

  rtm_rst_sync u_rst_sync_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  rtm_rst_sync u_rst_sync_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // ==========================================================================
  // Cross-module signals
  // ==========================================================================

  // Admission
  logic                         ingress_ready;
  logic [1:0][5:0]              pol_cls;
  policy_t [1:0]                pol_entry;
  logic                         fifo_room;
  logic                         admit_write;
  record_t [1:0]                admit_record;
  logic                         skid_empty_next;

  // FIFO
  logic                         fifo_full;
  logic [6:0]                   fifo_count;
  logic                         fifo_out_valid;
  record_t [1:0]                fifo_out_data;
  logic [6:0]                   fifo_out_entry;
  logic                         fifo_out_take;
  logic [6:0]                   fifo_ack_ptr;
  logic                         fifo_trp_empty;

  // Decode
  logic [39:0]                  tag_base;
  logic [2:0]                   tag_shift;
  logic [1:0]                   dec_valid;
  uop_t [1:0]                   dec_uop;
  logic                         dec_token;

  // Lookup and return
  logic [3:0]                   lk_valid;
  logic [3:0][39:0]             lk_addr;
  logic [3:0]                   bk_valid;
  logic [3:0]                   bk_hit;
  logic [3:0]                   bk_way;
  logic [3:0][63:0]             bk_word;
  logic [1:0]                   bank_stage_valid;
  logic                         bank_stage_token;
  uop_t [1:0]                   bank_stage_uop;
  logic [1:0]                   ret_valid;
  uop_t [1:0]                   ret_uop;
  logic                         ret_token;
  logic [1:0]                   ret_hit;
  logic [1:0]                   ret_way;
  logic [1:0][63:0]             ret_word;

  // Store path
  logic [1:0]                   eo_valid;
  logic [1:0][39:0]             eo_addr;
  logic [1:0]                   eo_way;
  logic [1:0][63:0]             eo_data;
  logic [3:0]                   st_valid;
  logic [3:0][5:0]              st_set;
  logic [3:0][1:0]              st_word;
  logic [3:0]                   st_way;
  logic [3:0][26:0]             st_tag;
  logic [3:0][63:0]             st_data;
  logic [3:0][1:0]              sb_count;
  logic [3:0]                   bank_need_idle;

  // Background bank operations
  logic [3:0]                   inv_valid;
  logic [3:0][5:0]              inv_set;
  logic [3:0]                   inv_way;
  logic [3:0]                   ro_valid;
  logic [3:0][5:0]              ro_set;
  logic [3:0]                   ro_way;
  logic [3:0]                   ro_done;
  logic [3:0]                   ro_dirty;
  logic [3:0][26:0]             ro_tag;
  logic [3:0][255:0]            ro_data;
  logic [3:0]                   fl_valid;
  logic [3:0][5:0]              fl_set;
  logic [3:0]                   fl_way;
  logic [3:0][26:0]             fl_tag;
  logic [3:0]                   fl_dirty;
  logic [3:0][255:0]            fl_data;
  logic [3:0]                   fl_done;

  // Victim query
  logic [1:0]                   vq_bank;
  logic [5:0]                   vq_set;
  logic [3:0][1:0]              vq_valid;
  logic [3:0]                   vq_lru;

  // Squash, replay, completion
  logic                         squash_q;
  seq_t                         squash_seq;
  logic [MQ_ENTRIES-1:0]        squash_hold_mask;
  logic [MQ_ENTRIES-1:0]        squash_hold_busy;
  logic                         replay_bubble;
  logic [MQ_ENTRIES-1:0]        mq_retire;
  logic [MQ_ENTRIES-1:0]        mq_busy;

  // Allocation, parking and replay between execute and the miss queue
  logic                         alloc_valid;
  logic [EntryIdWidth-1:0]      alloc_entry;
  logic [34:0]                  alloc_line;
  logic                         alloc_way;
  logic                         alloc_victim_valid;
  seq_t                         alloc_seq;
  logic [1:0]                   park_valid;
  logic [1:0][EntryIdWidth-1:0] park_entry;
  parked_t [1:0]                park_rec;
  logic [1:0][MQ_ENTRIES-1:0]   park_after;
  logic [MQ_ENTRIES-1:0]        mq_woken;
  logic [ParkCountWidth-1:0]    mq_slots_free;
  logic [MQ_ENTRIES-1:0][34:0]  mq_line;
  logic [MQ_ENTRIES-1:0]        mq_victim_way;
  logic [MQ_ENTRIES-1:0][MQ_ENTRIES-1:0] mq_older;
  logic [MQ_ENTRIES-1:0]        mq_replayed;
  logic [1:0]                   rp_valid;
  parked_t [1:0]                rp_rec;
  logic [1:0][63:0]             rp_word;
  logic                         rp_last;
  logic [EntryIdWidth-1:0]      rp_entry;
  logic                         rp_take;
  logic [1:0]                   rp_store_valid;
  logic [1:0][63:0]             rp_store_word;
  logic [1:0]                   exec_left;
  seq_t [1:0]                   exec_left_seq;
  logic                         mq_parked_any;
  seq_t                         mq_oldest_parked_seq;

  // Trap candidates
  logic [1:0]                   tr_valid;
  logic [1:0][3:0]              tr_cause;
  logic [1:0][31:0]             tr_pc;

  // Counter events
  logic [1:0]                   cnt_records;
  logic [1:0]                   cnt_dropped;
  logic [1:0]                   cnt_traps_lost;
  logic                         cnt_miss;
  logic                         cnt_squash;
  logic                         cnt_writeback;

  // L2 handshakes before reset gating
  logic                         mq_req_valid;
  logic                         mq_rsp_ready;

  // APB crossing
  logic                         cfg_req;
  logic [9:0]                   cfg_addr;
  logic                         cfg_write;
  logic [31:0]                  cfg_wdata;
  logic                         cfg_ack;
  logic [31:0]                  cfg_rdata;
  logic                         cfg_error;

  // ==========================================================================
  // Port gating
  // ==========================================================================
  // These handshakes fall as soon as the monitor reset asserts, one edge
  // before the synchronous reset reaches their registers.
  assign trc_ready    = ingress_ready & rst_mon_sync_n;
  assign l2_req_valid = mq_req_valid & rst_mon_sync_n;
  assign l2_rsp_ready = mq_rsp_ready & rst_mon_sync_n;
  assign trp_empty    = fifo_trp_empty | ~rst_mon_sync_n;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Ingress and trace FIFO
  // ==========================================================================
  rtm_ingress u_ingress (
    .clk             (clk_mon),
    .rst_n           (rst_mon_sync_n),
    .scan_en         (scan_en),
    .trc_valid       (trc_valid),
    .trc_rec0        (trc_rec0),
    .trc_rec1        (trc_rec1),
    .trc_ready       (ingress_ready),
    .pol_cls         (pol_cls),
    .pol_entry       (pol_entry),
    .fifo_room       (fifo_room),
    .admit_write     (admit_write),
    .admit_record    (admit_record),
    .skid_empty_next (skid_empty_next),
    .cnt_dropped     (cnt_dropped)
  );

  rtm_fifo u_fifo (
    .clk                  (clk_mon),
    .rst_n                (rst_mon_sync_n),
    .scan_en              (scan_en),
    .admit_write          (admit_write),
    .admit_record         (admit_record),
    .skid_empty_next      (skid_empty_next),
    .fifo_room            (fifo_room),
    .fifo_full            (fifo_full),
    .fifo_count           (fifo_count),
    .fifo_out_valid       (fifo_out_valid),
    .fifo_out_data        (fifo_out_data),
    .fifo_out_entry       (fifo_out_entry),
    .fifo_out_take        (fifo_out_take),
    .squash_q             (squash_q),
    .squash_seq           (squash_seq),
    .exec_left            (exec_left),
    .exec_left_seq        (exec_left_seq),
    .mq_parked_any        (mq_parked_any),
    .mq_oldest_parked_seq (mq_oldest_parked_seq),
    .fifo_ack_ptr         (fifo_ack_ptr),
    .trp_ack              (trp_ack),
    .trp_empty            (fifo_trp_empty)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================
  rtm_decode #(
    .MQ_ENTRIES (MQ_ENTRIES)
  ) u_decode (
    .clk              (clk_mon),
    .rst_n            (rst_mon_sync_n),
    .scan_en          (scan_en),
    .fifo_out_valid   (fifo_out_valid),
    .fifo_out_data    (fifo_out_data),
    .fifo_out_entry   (fifo_out_entry),
    .fifo_out_take    (fifo_out_take),
    .tag_base         (tag_base),
    .tag_shift        (tag_shift),
    .squash_q         (squash_q),
    .squash_hold_mask (squash_hold_mask),
    .replay_bubble    (replay_bubble),
    .mq_retire        (mq_retire),
    .mq_busy          (squash_hold_busy),
    .sb_count         (sb_count),
    .bank_need_idle   (bank_need_idle),
    .dec_valid        (dec_valid),
    .dec_uop          (dec_uop),
    .dec_token        (dec_token)
  );

  // ==========================================================================
  // Crossbar and cache banks
  // ==========================================================================
  rtm_xbar u_xbar (
    .clk              (clk_mon),
    .rst_n            (rst_mon_sync_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_uop          (dec_uop),
    .dec_token        (dec_token),
    .squash_q         (squash_q),
    .lk_valid         (lk_valid),
    .lk_addr          (lk_addr),
    .bk_valid         (bk_valid),
    .bk_hit           (bk_hit),
    .bk_way           (bk_way),
    .bk_word          (bk_word),
    .bank_stage_valid (bank_stage_valid),
    .bank_stage_token (bank_stage_token),
    .bank_stage_uop   (bank_stage_uop),
    .rp_rec           (rp_rec),
    .rp_word          (rp_word),
    .ret_valid        (ret_valid),
    .ret_uop          (ret_uop),
    .ret_token        (ret_token),
    .ret_hit          (ret_hit),
    .ret_way          (ret_way),
    .ret_word         (ret_word),
    .eo_valid         (eo_valid),
    .eo_addr          (eo_addr),
    .eo_way           (eo_way),
    .eo_data          (eo_data),
    .st_valid         (st_valid),
    .st_set           (st_set),
    .st_word          (st_word),
    .st_way           (st_way),
    .st_tag           (st_tag),
    .st_data          (st_data)
  );

  for (genvar b = 0; b < NumBanks; b++) begin : g_bank
    rtm_bank u_bank (
      .clk            (clk_mon),
      .rst_n          (rst_mon_sync_n),
      .scan_en        (scan_en),
      .lk_valid       (lk_valid[b]),
      .lk_addr        (lk_addr[b]),
      .bk_valid       (bk_valid[b]),
      .bk_hit         (bk_hit[b]),
      .bk_way         (bk_way[b]),
      .bk_word        (bk_word[b]),
      .st_valid       (st_valid[b]),
      .st_set         (st_set[b]),
      .st_word        (st_word[b]),
      .st_way         (st_way[b]),
      .st_tag         (st_tag[b]),
      .st_data        (st_data[b]),
      .sb_count       (sb_count[b]),
      .bank_need_idle (bank_need_idle[b]),
      .inv_valid      (inv_valid[b]),
      .inv_set        (inv_set[b]),
      .inv_way        (inv_way[b]),
      .ro_valid       (ro_valid[b]),
      .ro_set         (ro_set[b]),
      .ro_way         (ro_way[b]),
      .ro_done        (ro_done[b]),
      .ro_dirty       (ro_dirty[b]),
      .ro_tag         (ro_tag[b]),
      .ro_data        (ro_data[b]),
      .fl_valid       (fl_valid[b]),
      .fl_set         (fl_set[b]),
      .fl_way         (fl_way[b]),
      .fl_tag         (fl_tag[b]),
      .fl_dirty       (fl_dirty[b]),
      .fl_data        (fl_data[b]),
      .fl_done        (fl_done[b]),
      .vq_set         (vq_set),
      .vq_valid       (vq_valid[b]),
      .vq_lru         (vq_lru[b])
    );
  end

  // ==========================================================================
  // Execute, miss queue, trap
  // ==========================================================================
  rtm_exec #(
    .MQ_ENTRIES (MQ_ENTRIES)
  ) u_exec (
    .clk                (clk_mon),
    .rst_n              (rst_mon_sync_n),
    .scan_en            (scan_en),
    .bank_stage_valid   (bank_stage_valid),
    .bank_stage_token   (bank_stage_token),
    .bank_stage_uop     (bank_stage_uop),
    .ret_valid          (ret_valid),
    .ret_uop            (ret_uop),
    .ret_token          (ret_token),
    .ret_hit            (ret_hit),
    .ret_way            (ret_way),
    .ret_word           (ret_word),
    .eo_valid           (eo_valid),
    .eo_addr            (eo_addr),
    .eo_way             (eo_way),
    .eo_data            (eo_data),
    .vq_bank            (vq_bank),
    .vq_set             (vq_set),
    .vq_valid           (vq_valid),
    .vq_lru             (vq_lru),
    .squash_q           (squash_q),
    .squash_seq         (squash_seq),
    .squash_hold_mask   (squash_hold_mask),
    .squash_hold_busy   (squash_hold_busy),
    .exec_left          (exec_left),
    .exec_left_seq      (exec_left_seq),
    .tr_valid           (tr_valid),
    .tr_cause           (tr_cause),
    .tr_pc              (tr_pc),
    .cnt_records        (cnt_records),
    .cnt_squash         (cnt_squash),
    .mq_busy            (mq_busy),
    .mq_woken           (mq_woken),
    .mq_slots_free      (mq_slots_free),
    .mq_line            (mq_line),
    .mq_victim_way      (mq_victim_way),
    .mq_older           (mq_older),
    .mq_replayed        (mq_replayed),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_line         (alloc_line),
    .alloc_way          (alloc_way),
    .alloc_victim_valid (alloc_victim_valid),
    .alloc_seq          (alloc_seq),
    .park_valid         (park_valid),
    .park_entry         (park_entry),
    .park_rec           (park_rec),
    .park_after         (park_after),
    .rp_valid           (rp_valid),
    .rp_rec             (rp_rec),
    .rp_last            (rp_last),
    .rp_entry           (rp_entry),
    .rp_take            (rp_take),
    .rp_store_valid     (rp_store_valid),
    .rp_store_word      (rp_store_word)
  );

  rtm_mq #(
    .MQ_ENTRIES (MQ_ENTRIES)
  ) u_mq (
    .clk                  (clk_mon),
    .rst_n                (rst_mon_sync_n),
    .l2_req_valid         (mq_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_write         (l2_req_write),
    .l2_req_addr          (l2_req_addr),
    .l2_req_data          (l2_req_data),
    .l2_req_id            (l2_req_id),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_ready         (mq_rsp_ready),
    .l2_rsp_data          (l2_rsp_data),
    .l2_rsp_id            (l2_rsp_id),
    .inv_valid            (inv_valid),
    .inv_set              (inv_set),
    .inv_way              (inv_way),
    .ro_valid             (ro_valid),
    .ro_set               (ro_set),
    .ro_way               (ro_way),
    .ro_done              (ro_done),
    .ro_dirty             (ro_dirty),
    .ro_tag               (ro_tag),
    .ro_data              (ro_data),
    .fl_valid             (fl_valid),
    .fl_set               (fl_set),
    .fl_way               (fl_way),
    .fl_tag               (fl_tag),
    .fl_dirty             (fl_dirty),
    .fl_data              (fl_data),
    .fl_done              (fl_done),
    .alloc_valid          (alloc_valid),
    .alloc_entry          (alloc_entry),
    .alloc_line           (alloc_line),
    .alloc_way            (alloc_way),
    .alloc_victim_valid   (alloc_victim_valid),
    .alloc_seq            (alloc_seq),
    .park_valid           (park_valid),
    .park_entry           (park_entry),
    .park_rec             (park_rec),
    .park_after           (park_after),
    .mq_busy              (mq_busy),
    .mq_woken             (mq_woken),
    .mq_slots_free        (mq_slots_free),
    .mq_line              (mq_line),
    .mq_victim_way        (mq_victim_way),
    .mq_older             (mq_older),
    .mq_replayed          (mq_replayed),
    .replay_bubble        (replay_bubble),
    .rp_valid             (rp_valid),
    .rp_rec               (rp_rec),
    .rp_word              (rp_word),
    .rp_last              (rp_last),
    .rp_entry             (rp_entry),
    .rp_take              (rp_take),
    .rp_store_valid       (rp_store_valid),
    .rp_store_word        (rp_store_word),
    .mq_retire            (mq_retire),
    .mq_parked_any        (mq_parked_any),
    .mq_oldest_parked_seq (mq_oldest_parked_seq),
    .cnt_miss             (cnt_miss),
    .cnt_writeback        (cnt_writeback)
  );

  rtm_trap u_trap (
    .clk            (clk_mon),
    .rst_n          (rst_mon_sync_n),
    .tr_valid       (tr_valid),
    .tr_cause       (tr_cause),
    .tr_pc          (tr_pc),
    .trp_trap       (trp_trap),
    .trp_cause      (trp_cause),
    .trp_pc         (trp_pc),
    .trp_pack       (trp_pack),
    .cnt_traps_lost (cnt_traps_lost)
  );

  // ==========================================================================
  // Configuration and APB
  // ==========================================================================
  rtm_cfg #(
    .MQ_ENTRIES (MQ_ENTRIES)
  ) u_cfg (
    .clk            (clk_mon),
    .rst_n          (rst_mon_sync_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_addr       (cfg_addr),
    .cfg_write      (cfg_write),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error),
    .pol_cls        (pol_cls),
    .pol_entry      (pol_entry),
    .tag_base       (tag_base),
    .tag_shift      (tag_shift),
    .cnt_records    (cnt_records),
    .cnt_dropped    (cnt_dropped),
    .cnt_traps_lost (cnt_traps_lost),
    .cnt_miss       (cnt_miss),
    .cnt_squash     (cnt_squash),
    .cnt_writeback  (cnt_writeback),
    .trp_empty      (trp_empty),
    .trp_trap       (trp_trap),
    .fifo_full      (fifo_full),
    .fifo_count     (fifo_count),
    .mq_busy        (mq_busy)
  );

  rtm_apb u_apb (
    .clk         (clk_apb),
    .rst_n       (rst_apb_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .mon_rst_n   (rst_mon_sync_n),
    .cfg_req     (cfg_req),
    .cfg_addr    (cfg_addr),
    .cfg_write   (cfg_write),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error)
  );

  // ==========================================================================
  // Ring segment
  // ==========================================================================
  rtm_ring u_ring (
    .clk          (clk_fab),
    .rst_n        (rst_fab_sync_n),
    .fab_ring_in  (fab_ring_in),
    .fab_ring_out (fab_ring_out)
  );

endmodule
