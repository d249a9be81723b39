// ============================================================================
// rtm_mq.sv : miss and write-back queue with a pool of parked records
// ============================================================================

module rtm_mq
  import rtm_pkg::*;
#(
  parameter int MQ_ENTRIES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Allocation and parking from execute
  input  logic                                alloc_valid,
  input  logic [EntryIdWidth-1:0]             alloc_entry,
  input  logic [34:0]                         alloc_line,
  input  logic                                alloc_way,
  input  logic                                alloc_victim_valid,
  input  seq_t                                alloc_seq,
  input  logic [1:0]                          park_valid,
  input  logic [1:0][EntryIdWidth-1:0]        park_entry,
  input  parked_t [1:0]                       park_rec,
  input  logic [1:0][MQ_ENTRIES-1:0]          park_after,

  // Entry state to execute
  output logic [MQ_ENTRIES-1:0]               mq_busy,
  output logic [MQ_ENTRIES-1:0]               mq_woken,
  output logic [ParkCountWidth-1:0]           mq_slots_free,
  output logic [MQ_ENTRIES-1:0][34:0]         mq_line,
  output logic [MQ_ENTRIES-1:0]               mq_victim_way,
  output logic [MQ_ENTRIES-1:0][MQ_ENTRIES-1:0] mq_older,
  output logic [MQ_ENTRIES-1:0]               mq_replayed,

  // Replay
  output logic                                replay_bubble,
  output logic [1:0]                          rp_valid,
  output parked_t [1:0]                       rp_rec,
  output logic [1:0][63:0]                    rp_word,
  output logic                                rp_last,
  output logic [EntryIdWidth-1:0]             rp_entry,
  input  logic                                rp_take,
  input  logic [1:0]                          rp_store_valid,
  input  logic [1:0][63:0]                    rp_store_word,

  // Retire and parked records
  output logic [MQ_ENTRIES-1:0]               mq_retire,
  output logic                                mq_parked_any,
  output seq_t                                mq_oldest_parked_seq,

  // Invalidate
  output logic [NumBanks-1:0]                 inv_valid,
  output logic [NumBanks-1:0][5:0]            inv_set,
  output logic [NumBanks-1:0]                 inv_way,

  // Readout
  output logic [NumBanks-1:0]                 ro_valid,
  output logic [NumBanks-1:0][5:0]            ro_set,
  output logic [NumBanks-1:0]                 ro_way,
  input  logic [NumBanks-1:0]                 ro_done,
  input  logic [NumBanks-1:0]                 ro_dirty,
  input  logic [NumBanks-1:0][TagWidth-1:0]   ro_tag,
  input  logic [NumBanks-1:0][LineWidth-1:0]  ro_data,

  // Fill
  output logic [NumBanks-1:0]                 fl_valid,
  output logic [NumBanks-1:0][5:0]            fl_set,
  output logic [NumBanks-1:0]                 fl_way,
  output logic [NumBanks-1:0][TagWidth-1:0]   fl_tag,
  output logic [NumBanks-1:0]                 fl_dirty,
  output logic [NumBanks-1:0][LineWidth-1:0]  fl_data,
  input  logic [NumBanks-1:0]                 fl_done,

  // L2 request
  output logic                                l2_req_valid,
  input  logic                                l2_req_ready,
  output logic                                l2_req_write,
  output logic [LineAddrWidth-1:0]            l2_req_addr,
  output logic [LineWidth-1:0]                l2_req_data,
  output logic [EntryIdWidth-1:0]             l2_req_id,

  // L2 response
  input  logic                                l2_rsp_valid,
  output logic                                l2_rsp_ready,
  input  logic [LineWidth-1:0]                l2_rsp_data,
  input  logic [EntryIdWidth-1:0]             l2_rsp_id,

  // Counters
  output logic                                cnt_miss,
  output logic                                cnt_writeback
);

  localparam int Entries       = MQ_ENTRIES;
  localparam int IndexWidth    = $clog2(Entries);
  localparam int PositionWidth = $clog2(ParkSlots);
  localparam int PairWidth     = $clog2(ParkSlots / 2 + 1);

  typedef logic [Entries-1:0]   entry_vec_t;
  typedef logic [ParkSlots-1:0] slot_vec_t;

  typedef enum logic [2:0] {
    StateFree,
    StateWait,
    StateWoken,
    StateReplay,
    StateFill,
    StatePost
  } state_t;

  function automatic entry_vec_t lowest(input entry_vec_t v);
    entry_vec_t first;
    first = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      if (v[e]) begin
        first = '0;
        first[e] = 1'b1;
      end
    end
    return first;
  endfunction

  function automatic slot_vec_t lowest_slot(input slot_vec_t v);
    slot_vec_t first;
    first = '0;
    for (int s = ParkSlots - 1; s >= 0; s--) begin
      if (v[s]) begin
        first = '0;
        first[s] = 1'b1;
      end
    end
    return first;
  endfunction

  function automatic logic [EntryIdWidth-1:0] entry_encode(input entry_vec_t v);
    logic [EntryIdWidth-1:0] id;
    id = '0;
    for (int e = 0; e < Entries; e++) begin
      id = id | (v[e] ? EntryIdWidth'(e) : '0);
    end
    return id;
  endfunction

  function automatic logic [IndexWidth-1:0] entry_index(input entry_vec_t v);
    logic [IndexWidth-1:0] id;
    id = '0;
    for (int e = 0; e < Entries; e++) begin
      id = id | (v[e] ? IndexWidth'(e) : '0);
    end
    return id;
  endfunction

  function automatic entry_vec_t entry_onehot(input logic [EntryIdWidth-1:0] id);
    entry_vec_t v;
    for (int e = 0; e < Entries; e++) begin
      v[e] = id == EntryIdWidth'(e);
    end
    return v;
  endfunction

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  state_t                 state           [Entries];
  logic [ParkCountWidth-1:0] count      [Entries];
  logic [34:0]            line            [Entries];
  logic [LineWidth-1:0]   line_data       [Entries];
  seq_t                   first_seq       [Entries];
  logic                   victim_way      [Entries];
  logic [TagWidth-1:0]    victim_tag      [Entries];
  logic                   victim_dirty    [Entries];
  logic                   readout_pending [Entries];
  logic                   readout_started [Entries];
  logic                   writeback_sent  [Entries];
  logic                   read_sent       [Entries];
  logic                   read_accepted   [Entries];
  logic                   fill_started    [Entries];
  logic                   line_dirty      [Entries];
  logic [2:0]             age             [Entries];
  logic [1:0]             post_count      [Entries];
  entry_vec_t             allocated_before          [Entries];
  entry_vec_t             after                     [Entries];
  entry_vec_t             older                     [Entries];
  logic [ParkCountWidth-1:0] list_count             [Entries];

  // Pool of parked records shared by all entries. A slot holds one record, the
  // entry it parked in and its position in that entry's list.
  parked_t                   slot_rec      [ParkSlots];
  slot_vec_t                 slot_valid;
  logic [IndexWidth-1:0]     slot_entry    [ParkSlots];
  logic [PositionWidth-1:0]  slot_position [ParkSlots];
  logic [ParkCountWidth-1:0] slots_used;
  logic [ParkCountWidth-1:0] park_writes;

  // Allocation, parks and replayed stores, registered at execute's edge and
  // applied one edge later
  logic                   alloc_q_valid;
  entry_vec_t             alloc_q_vec;
  entry_vec_t             apply_vec;
  logic                   alloc_q_way;
  logic                   alloc_q_victim_valid;
  logic [1:0]             park_q_valid;
  logic [1:0][EntryIdWidth-1:0] park_q_entry;
  logic [1:0][Entries-1:0] park_q_vec;
  logic [1:0][Entries-1:0] park_q_after;
  parked_t [1:0]          park_q_rec;
  logic [1:0]             merge_valid;
  logic [1:0][1:0]        merge_word;
  logic [1:0][63:0]       merge_data;
  entry_vec_t             merge_entry;
  entry_vec_t             merge_vec;

  entry_vec_t allocated;
  entry_vec_t busy;
  entry_vec_t waiting;
  entry_vec_t settled;
  entry_vec_t woken;
  entry_vec_t blocked;
  entry_vec_t filling;
  entry_vec_t parked_entries;

  // Allocations and parks reach the entry registers one edge after execute
  // decides them; until then the pending copies are added in here.
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      allocated[e] = state[e] != StateFree;
    end
  end

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      busy[e]           = allocated[e] || apply_vec[e];
      waiting[e]        = state[e] == StateWait || apply_vec[e];
      settled[e]        = state[e] == StateWait;
      woken[e]          = state[e] == StateWoken;
      filling[e]        = state[e] == StateFill && !fill_started[e];
      parked_entries[e] = waiting[e] || state[e] == StateWoken || state[e] == StateReplay;
      list_count[e]     = count[e] + ParkCountWidth'(park_q_vec[0][e]) + ParkCountWidth'(park_q_vec[1][e]);
      older[e]          = apply_vec[e] ? allocated : allocated_before[e] & ~apply_vec;
      blocked[e]        = (after[e] | (park_q_vec[0][e] ? park_q_after[0] : '0)
                           | (park_q_vec[1][e] ? park_q_after[1] : '0)) != '0;
      mq_line[e]        = line[e];
      mq_victim_way[e]  = victim_way[e];
      mq_older[e]       = older[e];
      mq_replayed[e]    = state[e] == StateFill || state[e] == StatePost;
    end
  end

  assign mq_busy  = busy;
  assign mq_woken = busy & ~waiting;

  // Free slots, less the parks registered at the last edge
  assign park_writes   = ParkCountWidth'(park_q_valid[0]) + ParkCountWidth'(park_q_valid[1]);
  assign mq_slots_free = ParkCountWidth'(ParkSlots) - slots_used - park_writes;

  // Oldest of a set of entries, by allocation order
  function automatic entry_vec_t oldest(input entry_vec_t v, input entry_vec_t earlier [Entries]);
    entry_vec_t first;
    for (int e = 0; e < Entries; e++) begin
      first[e] = v[e] && (v & earlier[e]) == '0;
    end
    return first;
  endfunction

  // --------------------------------------------------------------------------
  // Per-bank readout and fill
  // --------------------------------------------------------------------------
  entry_vec_t                             readout_start_vec;
  entry_vec_t                             readout_finish_vec;
  entry_vec_t                             fill_start_vec;
  entry_vec_t                             fill_finish_vec;
  logic [NumBanks-1:0][EntryIdWidth-1:0]  readout_owner;
  logic [NumBanks-1:0][EntryIdWidth-1:0]  fill_owner;
  logic [NumBanks-1:0][Entries-1:0]       readout_pick;
  logic [NumBanks-1:0][Entries-1:0]       fill_pick;
  logic [NumBanks-1:0]                    readout_start;
  logic [NumBanks-1:0]                    fill_start;

  for (genvar b = 0; b < NumBanks; b++) begin : g_bank
    entry_vec_t readout_ready;
    entry_vec_t fill_ready;
    entry_vec_t fill_owner_vec;

    // Readout waits 8 cycles after allocation for stores in flight to reach the
    // buffer; the age counts from the edge after allocation.
    always_comb begin
      for (int e = 0; e < Entries; e++) begin
        readout_ready[e] = settled[e] && readout_pending[e] && !readout_started[e]
                           && age[e] == 3'd6 && line[e][1:0] == 2'(b);
        fill_ready[e]    = filling[e] && !merge_vec[e] && line[e][1:0] == 2'(b);
      end
    end

    assign readout_pick[b]  = lowest(readout_ready);
    assign fill_pick[b]     = lowest(fill_ready);
    assign readout_start[b] = !ro_valid[b] && readout_ready != '0;
    assign fill_start[b]    = !fl_valid[b] && fill_ready != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ro_valid[b] <= 1'b0;
        fl_valid[b] <= 1'b0;
      end else begin
        if (readout_start[b]) begin
          ro_valid[b] <= 1'b1;
        end else if (ro_done[b]) begin
          ro_valid[b] <= 1'b0;
        end
        if (fill_start[b]) begin
          fl_valid[b] <= 1'b1;
        end else if (fl_done[b]) begin
          fl_valid[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (readout_start[b]) begin
        readout_owner[b] <= entry_encode(readout_pick[b]);
        ro_set[b]        <= line[entry_index(readout_pick[b])][7:2];
        ro_way[b]        <= victim_way[entry_index(readout_pick[b])];
      end
      if (fill_start[b]) begin
        fill_owner[b] <= entry_encode(fill_pick[b]);
        fl_set[b]     <= line[entry_index(fill_pick[b])][7:2];
        fl_way[b]     <= victim_way[entry_index(fill_pick[b])];
        fl_tag[b]     <= line[entry_index(fill_pick[b])][34:8];
        fl_dirty[b]   <= line_dirty[entry_index(fill_pick[b])];
      end
    end

    // The line buffer holds still during the fill
    assign fill_owner_vec = entry_onehot(fill_owner[b]);
    always_comb begin
      fl_data[b] = '0;
      for (int e = 0; e < Entries; e++) begin
        fl_data[b] = fl_data[b] | (fill_owner_vec[e] ? line_data[e] : '0);
      end
    end
  end

  always_comb begin
    readout_start_vec  = '0;
    readout_finish_vec = '0;
    fill_start_vec     = '0;
    fill_finish_vec    = '0;
    for (int b = 0; b < NumBanks; b++) begin
      readout_start_vec  = readout_start_vec | (readout_start[b] ? readout_pick[b] : '0);
      readout_finish_vec = readout_finish_vec
                           | (ro_valid[b] && ro_done[b] ? entry_onehot(readout_owner[b]) : '0);
      fill_start_vec     = fill_start_vec | (fill_start[b] ? fill_pick[b] : '0);
      fill_finish_vec    = fill_finish_vec
                           | (fl_valid[b] && fl_done[b] ? entry_onehot(fill_owner[b]) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // L2 requests in allocation order, write-back ahead of read
  // --------------------------------------------------------------------------
  entry_vec_t              request_wanted;
  entry_vec_t              request_head;
  logic [EntryIdWidth-1:0] head;
  logic [IndexWidth-1:0]   head_index;
  logic                    head_ready;
  logic                    head_writeback;
  logic                    request_load;
  entry_vec_t              request_writeback_vec;
  entry_vec_t              request_read_vec;
  entry_vec_t              read_accept_vec;
  entry_vec_t              response_vec;

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      request_wanted[e] = settled[e] && !read_sent[e];
    end
  end

  assign request_head   = oldest(request_wanted, older);
  assign head           = entry_encode(request_head);
  assign head_index     = entry_index(request_head);
  assign head_ready     = request_wanted != '0 && !readout_pending[head_index];
  assign head_writeback = victim_dirty[head_index] && !writeback_sent[head_index];
  assign request_load   = (!l2_req_valid || l2_req_ready) && head_ready;

  assign request_writeback_vec = request_load && head_writeback ? request_head : '0;
  assign request_read_vec      = request_load && !head_writeback ? request_head : '0;
  assign read_accept_vec       = l2_req_valid && l2_req_ready && !l2_req_write
                                 ? entry_onehot(l2_req_id) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (request_load) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_write <= 1'b0;
    end else if (request_load) begin
      l2_req_write <= head_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      l2_req_addr <= head_writeback ? {victim_tag[head_index], line[head_index][7:0]} : line[head_index];
      l2_req_id   <= head;
    end
  end

  // The write-back data is registered at the port when the request loads, so
  // that the port sees a flop and no select on the request number (the request
  // outputs have half of the period outside the block). The line buffer still
  // holds the data until the read is accepted.
  logic [LineWidth-1:0] head_line_data;

  always_comb begin
    head_line_data = '0;
    for (int e = 0; e < Entries; e++) begin
      head_line_data = head_line_data | (request_head[e] ? line_data[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (request_load && head_writeback) begin
      l2_req_data <= head_line_data;
    end
  end

  // Responses to entries that are not waiting for their read are dropped
  assign l2_rsp_ready = 1'b1;

  // The response is registered at the port, so that the id decode and the line
  // buffer write enables get a whole cycle instead of what the port budget leaves.
  logic                    rsp_valid;
  logic [LineWidth-1:0]    rsp_data;
  logic [EntryIdWidth-1:0] rsp_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      rsp_data <= l2_rsp_data;
      rsp_id   <= l2_rsp_id;
    end
  end

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      response_vec[e] = rsp_valid && rsp_id == EntryIdWidth'(e) && settled[e] && read_accepted[e];
    end
  end

  // --------------------------------------------------------------------------
  // Replay sequencer: one entry at a time, two records per bubble
  // --------------------------------------------------------------------------
  logic                      replay_active;
  entry_vec_t                replay_vec;
  logic                      replay_first;
  logic                      replay_load;
  logic [PairWidth-1:0]      replay_pair;
  logic [PairWidth-1:0]      bubbles;
  logic                      bubble_gap;
  entry_vec_t                pick_vec;
  logic                      pick;
  logic [EntryIdWidth-1:0]   pick_id;
  logic [IndexWidth-1:0]     pick_index;
  logic [IndexWidth-1:0]     replay_index;
  logic [ParkCountWidth-1:0] pick_count;
  logic [PairWidth-1:0]      pick_pairs;
  logic [ParkCountWidth-1:0] replay_left;
  logic                      take;
  entry_vec_t                take_vec;
  slot_vec_t                 read_vec;
  parked_t [1:0]             read_rec;
  logic [1:0]                read_found;

  // An entry waits for the older entries that its records depend on
  assign pick_vec     = lowest(woken & ~blocked);
  assign pick         = !replay_active && (woken & ~blocked) != '0;
  assign pick_id      = entry_encode(pick_vec);
  assign pick_index   = entry_index(pick_vec);
  assign replay_index = entry_index(replay_vec);
  assign pick_count   = list_count[pick_index];
  assign pick_pairs   = PairWidth'(pick_count >> 1) + PairWidth'(pick_count[0]);
  assign replay_left  = list_count[replay_index] - ParkCountWidth'({replay_pair, 1'b0});
  assign take         = replay_active && rp_take;
  assign take_vec     = take ? replay_vec : '0;

  // The bubbles of an entry are two cycles apart, so the return stage sees
  // each pair with the previous pair's stores already registered.
  assign replay_bubble = bubbles != '0 && !bubble_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      rp_valid      <= '0;
      rp_last       <= 1'b0;
      bubbles       <= '0;
      bubble_gap    <= 1'b0;
    end else begin
      if (pick) begin
        replay_active <= 1'b1;
        rp_valid      <= {pick_count >= ParkCountWidth'(2), 1'b1};
        rp_last       <= pick_count <= ParkCountWidth'(2);
        bubbles       <= pick_pairs;
        bubble_gap    <= 1'b0;
      end else begin
        if (take && rp_last) begin
          replay_active <= 1'b0;
          rp_valid      <= '0;
          rp_last       <= 1'b0;
        end else if (take) begin
          rp_valid      <= {replay_left >= ParkCountWidth'(2), 1'b1};
          rp_last       <= replay_left <= ParkCountWidth'(2);
        end
        if (replay_bubble) begin
          bubbles <= bubbles - PairWidth'(1);
        end
        bubble_gap <= replay_bubble;
      end
    end
  end

  // The first pair is read one edge after the pick, when a record parked at the
  // wake edge has reached the pool, and each later pair when the one before it
  // is taken. The first bubble is four edges from execute.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_first <= 1'b0;
    end else begin
      replay_first <= pick;
    end
  end

  assign replay_load = replay_first || (take && !rp_last);

  // Records of the next pair, found by entry and position
  always_comb begin
    read_rec   = '0;
    read_found = '0;
    for (int s = 0; s < ParkSlots; s++) begin
      read_vec[s] = slot_valid[s] && slot_entry[s] == replay_index
                    && PairWidth'(slot_position[s] >> 1) == replay_pair;
      for (int l = 0; l < 2; l++) begin
        if (read_vec[s] && slot_position[s][0] == l[0]) begin
          read_rec[l]   = read_rec[l] | slot_rec[s];
          read_found[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      rp_entry    <= pick_id;
      replay_vec  <= pick_vec;
      replay_pair <= '0;
    end else if (replay_load) begin
      replay_pair <= replay_pair + PairWidth'(1);
    end
    if (replay_load) begin
      rp_rec <= read_rec;
    end
  end

  // Word for the return register: the line buffer word with the last pair's
  // stores applied, or the byte captured by a record that hit before parking
  for (genvar l = 0; l < 2; l++) begin : g_replay_word
    logic [63:0] line_word;

    always_comb begin
      line_word = '0;
      for (int e = 0; e < Entries; e++) begin
        line_word = line_word | (replay_vec[e] ? line_data[e][64*rp_rec[l].offset[4:3] +: 64] : '0);
      end
      if (merge_valid[1] && merge_word[1] == rp_rec[l].offset[4:3]) begin
        line_word = merge_data[1];
      end else if (merge_valid[0] && merge_word[0] == rp_rec[l].offset[4:3]) begin
        line_word = merge_data[0];
      end
    end

    assign rp_word[l] = rp_rec[l].from_line ? line_word : {8{rp_rec[l].mem_tag}};
  end

  // --------------------------------------------------------------------------
  // Execute's edge to the apply edge
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q_valid <= 1'b0;
      park_q_valid  <= '0;
      merge_valid   <= '0;
    end else begin
      alloc_q_valid <= alloc_valid;
      park_q_valid  <= park_valid;
      merge_valid   <= take ? rp_store_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    alloc_q_vec          <= entry_onehot(alloc_entry);
    alloc_q_way          <= alloc_way;
    alloc_q_victim_valid <= alloc_victim_valid;
    park_q_entry         <= park_entry;
    park_q_rec           <= park_rec;
    park_q_after         <= park_after;
    merge_word           <= {rp_rec[1].offset[4:3], rp_rec[0].offset[4:3]};
    merge_data           <= rp_store_word;
    merge_entry          <= replay_vec;
  end

  assign merge_vec = merge_valid != 2'b00 ? merge_entry : '0;

  for (genvar l = 0; l < 2; l++) begin : g_park_q
    assign park_q_vec[l] = park_q_valid[l] ? entry_onehot(park_q_entry[l]) : '0;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  assign apply_vec = alloc_q_valid ? alloc_q_vec : '0;

  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic       write0;
    logic       write1;
    logic       retire;
    logic       store_taken;

    assign retire      = state[e] == StatePost && post_count[e] == 2'd2;
    assign store_taken = rp_store_valid != 2'b00;

    // State
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]     <= StateFree;
        count[e]     <= '0;
        mq_retire[e] <= 1'b0;
      end else begin
        mq_retire[e] <= retire;
        if (retire) begin
          count[e] <= '0;
        end else begin
          count[e] <= list_count[e];
        end
        case (state[e])
          StateFree:   if (apply_vec[e])          state[e] <= StateWait;
          StateWait:   if (response_vec[e])       state[e] <= StateWoken;
          StateWoken:  if (pick && pick_vec[e])   state[e] <= StateReplay;
          StateReplay: if (take_vec[e] && rp_last) state[e] <= StateFill;
          StateFill:   if (fill_finish_vec[e])    state[e] <= StatePost;
          StatePost:   if (retire)                state[e] <= StateFree;
          default:                                state[e] <= StateFree;
        endcase
      end
    end

    // A free entry follows the allocation candidate, so the line is in place
    // at the allocating edge without the late allocation valid
    always_ff @(posedge clk) begin
      if (!busy[e]) begin
        line[e]      <= alloc_line;
        first_seq[e] <= alloc_seq;
      end
    end

    // Progress flags, all set up at the edge after allocation
    always_ff @(posedge clk) begin
      if (apply_vec[e]) begin
        victim_way[e]      <= alloc_q_way;
        victim_dirty[e]    <= 1'b0;
        readout_pending[e] <= alloc_q_victim_valid;
        readout_started[e] <= 1'b0;
        writeback_sent[e]  <= 1'b0;
        read_sent[e]       <= 1'b0;
        read_accepted[e]   <= 1'b0;
        fill_started[e]    <= 1'b0;
        line_dirty[e]      <= 1'b0;
        age[e]             <= '0;
      end else begin
        if (age[e] != 3'd6) begin
          age[e] <= age[e] + 3'd1;
        end
        if (readout_start_vec[e]) begin
          readout_started[e] <= 1'b1;
        end
        if (readout_finish_vec[e]) begin
          readout_pending[e] <= 1'b0;
          victim_dirty[e]    <= ro_dirty[line[e][1:0]];
          victim_tag[e]      <= ro_tag[line[e][1:0]];
        end
        if (request_writeback_vec[e]) begin
          writeback_sent[e] <= 1'b1;
        end
        if (request_read_vec[e]) begin
          read_sent[e] <= 1'b1;
        end
        if (read_accept_vec[e]) begin
          read_accepted[e] <= 1'b1;
        end
        if (take_vec[e] && store_taken) begin
          line_dirty[e] <= 1'b1;
        end
        if (fill_start_vec[e]) begin
          fill_started[e] <= 1'b1;
        end
      end
      if (fill_finish_vec[e]) begin
        post_count[e] <= '0;
      end else if (state[e] == StatePost) begin
        post_count[e] <= post_count[e] + 2'd1;
      end
    end

    // Entries to replay first: set by parks, cleared when they finish replaying
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after[e] <= '0;
      end else begin
        after[e] <= (apply_vec[e] ? '0 : after[e] & ~(take && rp_last ? replay_vec : '0))
                    | (write0 ? park_q_after[0] : '0) | (write1 ? park_q_after[1] : '0);
      end
    end

    // Allocation order: every busy entry is older than a new one
    always_ff @(posedge clk) begin
      if (apply_vec[e]) begin
        allocated_before[e] <= allocated;
      end else if (alloc_q_valid) begin
        allocated_before[e] <= allocated_before[e] & ~apply_vec;
      end
    end

    assign write0 = park_q_vec[0][e];
    assign write1 = park_q_vec[1][e];

    // Line buffer: readout, then response, then replayed stores
    for (genvar w = 0; w < WordsPerLine; w++) begin : g_word
      logic store0;
      logic store1;

      assign store0 = merge_entry[e] && merge_valid[0] && merge_word[0] == 2'(w);
      assign store1 = merge_entry[e] && merge_valid[1] && merge_word[1] == 2'(w);

      always_ff @(posedge clk) begin
        if (readout_finish_vec[e]) begin
          line_data[e][64*w +: 64] <= ro_data[line[e][1:0]][64*w +: 64];
        end else if (response_vec[e]) begin
          line_data[e][64*w +: 64] <= rsp_data[64*w +: 64];
        end else if (store1) begin
          line_data[e][64*w +: 64] <= merge_data[1];
        end else if (store0) begin
          line_data[e][64*w +: 64] <= merge_data[0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Parked record pool
  // --------------------------------------------------------------------------
  slot_vec_t                     free_first;
  slot_vec_t                     free_second;
  logic [1:0][ParkSlots-1:0]     write_vec;
  logic [1:0][IndexWidth-1:0]    park_q_index;
  logic [1:0][PositionWidth-1:0] park_position;

  // Parks take the lowest free slots, lane 0 first. Execute refuses a park
  // that would find no free slot, so both writes always land.
  assign free_first  = lowest_slot(~slot_valid);
  assign free_second = lowest_slot(~slot_valid & ~free_first);

  assign write_vec[0] = park_q_valid[0] ? free_first : '0;
  assign write_vec[1] = !park_q_valid[1] ? '0
                      : park_q_valid[0]  ? free_second
                      : free_first;

  // Each record goes to the end of its entry's list
  assign park_q_index[0]  = IndexWidth'(park_q_entry[0]);
  assign park_q_index[1]  = IndexWidth'(park_q_entry[1]);
  assign park_position[0] = PositionWidth'(count[park_q_index[0]]);
  assign park_position[1] = PositionWidth'(count[park_q_index[1]])
                            + PositionWidth'(park_q_valid[0] && park_q_entry[0] == park_q_entry[1]);

  // A slot frees at the edge that reads its record for replay
  for (genvar s = 0; s < ParkSlots; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (write_vec[0][s] || write_vec[1][s]) begin
        slot_valid[s] <= 1'b1;
      end else if (replay_load && read_vec[s]) begin
        slot_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_vec[1][s]) begin
        slot_rec[s]      <= park_q_rec[1];
        slot_entry[s]    <= park_q_index[1];
        slot_position[s] <= park_position[1];
      end else if (write_vec[0][s]) begin
        slot_rec[s]      <= park_q_rec[0];
        slot_entry[s]    <= park_q_index[0];
        slot_position[s] <= park_position[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + park_writes
                    - (replay_load ? ParkCountWidth'(read_found[0]) + ParkCountWidth'(read_found[1]) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Oldest parked record
  // --------------------------------------------------------------------------
  // The first record of the oldest entry with records still parked; it stays
  // reported until its whole list has replayed, which only errs on the old side.
  entry_vec_t parked_oldest;
  seq_t       parked_seq;

  assign parked_oldest = oldest(parked_entries, older);

  always_comb begin
    parked_seq = '0;
    for (int e = 0; e < Entries; e++) begin
      parked_seq = parked_seq | (parked_oldest[e] ? first_seq[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_parked_any <= 1'b0;
    end else begin
      mq_parked_any <= parked_entries != '0 || alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    mq_oldest_parked_seq <= parked_entries != '0 ? parked_seq : alloc_seq;
  end

  // --------------------------------------------------------------------------
  // Invalidate and counters
  // --------------------------------------------------------------------------
  logic [5:0] invalidate_set;
  logic       invalidate_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid     <= '0;
      cnt_miss      <= 1'b0;
      cnt_writeback <= 1'b0;
    end else begin
      for (int b = 0; b < NumBanks; b++) begin
        inv_valid[b] <= alloc_valid && alloc_line[1:0] == 2'(b);
      end
      cnt_miss      <= alloc_valid;
      cnt_writeback <= l2_req_valid && l2_req_ready && l2_req_write;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_set <= alloc_line[7:2];
    invalidate_way <= alloc_way;
  end

  for (genvar b = 0; b < NumBanks; b++) begin : g_invalidate
    assign inv_set[b] = invalidate_set;
    assign inv_way[b] = invalidate_way;
  end

endmodule
