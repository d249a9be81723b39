// ============================================================================
// rtm_decode.sv : decode stages D1 and D2
// ============================================================================

module rtm_decode
  import rtm_pkg::*;
#(
  parameter int MQ_ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FIFO read side
  input  logic                  fifo_out_valid,
  input  record_t [1:0]         fifo_out_data,
  input  logic [6:0]            fifo_out_entry,
  output logic                  fifo_out_take,

  // Configuration
  input  logic [39:0]           tag_base,
  input  logic [2:0]            tag_shift,

  // Squash and miss queue
  input  logic                  squash_q,
  input  logic [MQ_ENTRIES-1:0] squash_hold_mask,
  input  logic                  replay_bubble,
  input  logic [MQ_ENTRIES-1:0] mq_retire,
  input  logic [MQ_ENTRIES-1:0] mq_busy,

  // Banks
  input  logic [3:0][1:0]       sb_count,
  input  logic [3:0]            bank_need_idle,

  // Decode register
  output logic [1:0]            dec_valid,
  output uop_t [1:0]            dec_uop,
  output logic                  dec_token
);

  typedef struct packed {
    logic        held;
    logic [31:0] pc;
    logic [5:0]  rs1;
    logic [5:0]  rs2;
    logic [5:0]  rd;
    logic        rs1_use;
    logic        rs2_use;
    logic        rd_use;
    logic [3:0]  tag_op;
    logic [7:0]  tag_imm;
    logic [2:0]  prop;
    logic [1:0]  mem;
    logic [3:0]  check;
    logic [31:0] offset;
    logic [1:0]  bank;
  } slot_t;

  // --------------------------------------------------------------------------
  // D1: FIFO data, shift and bank
  // --------------------------------------------------------------------------
  slot_t [1:0] d1_next;
  slot_t [1:0] d1_slot;
  logic [1:0]  d1_valid;
  logic [6:0]  d1_entry;
  logic [1:0]  issue;
  logic        d2_done;

  // Only the bank bits of the sum are formed here, so D2 holds see a flop
  for (genvar s = 0; s < 2; s++) begin : g_d1
    logic [31:0] offset;
    logic [6:0]  low_sum;

    assign offset  = fifo_out_data[s].addr >> tag_shift;
    assign low_sum = tag_base[6:0] + offset[6:0];

    always_comb begin
      d1_next[s].held    = fifo_out_data[s].held;
      d1_next[s].pc      = fifo_out_data[s].pc;
      d1_next[s].rs1     = fifo_out_data[s].rs1;
      d1_next[s].rs2     = fifo_out_data[s].rs2;
      d1_next[s].rd      = fifo_out_data[s].rd;
      d1_next[s].rs1_use = fifo_out_data[s].rs1_use;
      d1_next[s].rs2_use = fifo_out_data[s].rs2_use;
      d1_next[s].rd_use  = fifo_out_data[s].rd_use;
      d1_next[s].tag_op  = fifo_out_data[s].tag_op;
      d1_next[s].tag_imm = fifo_out_data[s].tag_imm;
      d1_next[s].prop    = fifo_out_data[s].policy.prop;
      d1_next[s].mem     = fifo_out_data[s].policy.mem;
      d1_next[s].check   = fifo_out_data[s].policy.check;
      d1_next[s].offset  = offset;
      d1_next[s].bank    = low_sum[6:5];
    end
  end

  assign fifo_out_take = fifo_out_valid & d2_done;

  logic d1_clk;

  rtm_icg u_d1_icg (
    .clk         (clk),
    .enable      (fifo_out_take),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_slot  <= d1_next;
    d1_entry <= fifo_out_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || squash_q) begin
      d1_valid <= 2'b00;
    end else if (fifo_out_take) begin
      d1_valid <= {fifo_out_data[1].valid, fifo_out_data[0].valid};
    end else begin
      d1_valid <= d1_valid & ~issue;
    end
  end

  // --------------------------------------------------------------------------
  // Store buffer room window, stores issued at the last 7 edges
  // --------------------------------------------------------------------------
  logic [3:0] store_full;
  logic [1:0] is_mem;
  logic [1:0] is_store;

  for (genvar b = 0; b < 4; b++) begin : g_window
    logic [5:0] history;
    logic [6:0] history_next;
    logic [2:0] stores;
    logic       issued;
    logic       window_any;
    logic       window_two;

    assign issued = (issue[0] & is_store[0] & (d1_slot[0].bank == 2'(b)))
                  | (issue[1] & is_store[1] & (d1_slot[1].bank == 2'(b)));

    assign history_next = {history[5:0], issued};

    always_comb begin
      stores = 3'd0;
      for (int k = 0; k < 7; k++) begin
        stores = stores + {2'd0, history_next[k]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history    <= '0;
        window_any <= 1'b0;
        window_two <= 1'b0;
      end else begin
        history    <= history_next[5:0];
        window_any <= stores != 3'd0;
        window_two <= stores > 3'd1;
      end
    end

    // Hold while the store buffer count plus the window reaches 2
    assign store_full[b] = sb_count[b][1] | (sb_count[b][0] & window_any) | window_two;
  end

  // --------------------------------------------------------------------------
  // Squash hold
  // --------------------------------------------------------------------------
  logic                  squash_wait;
  logic [MQ_ENTRIES-1:0] hold_mask;
  logic [MQ_ENTRIES-1:0] retired;
  logic                  release_hold;

  assign release_hold = |(hold_mask & (retired | ~mq_busy));

  always_ff @(posedge clk) begin
    if (squash_q) begin
      hold_mask <= squash_hold_mask;
      retired   <= '0;
    end else begin
      retired <= retired | mq_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_wait <= 1'b0;
    end else if (squash_q) begin
      squash_wait <= |squash_hold_mask;
    end else if (release_hold) begin
      squash_wait <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // D2: holds, bank conflict split, bubbles
  // --------------------------------------------------------------------------
  logic [1:0] blocked;
  logic       conflict;
  logic       stall_all;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      is_mem[s]   = d1_valid[s] & (d1_slot[s].mem != MemNone);
      is_store[s] = d1_valid[s] & d1_slot[s].mem[1];
      blocked[s]  = (is_mem[s] & bank_need_idle[d1_slot[s].bank]) | (is_store[s] & store_full[d1_slot[s].bank]);
    end
  end

  assign conflict  = is_mem[0] & is_mem[1] & (d1_slot[0].bank == d1_slot[1].bank);
  assign stall_all = replay_bubble | squash_q | squash_wait;

  // Slot 1 never passes slot 0, and a split sends slot 0 alone first
  assign issue[0] = d1_valid[0] & ~stall_all & ~blocked[0];
  assign issue[1] = d1_valid[1] & ~stall_all & ~blocked[1] & (~d1_valid[0] | (issue[0] & ~conflict));
  assign d2_done  = (d1_valid & ~issue) == 2'b00;

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 2'b00;
      dec_token <= 1'b0;
    end else begin
      dec_valid <= issue;
      dec_token <= replay_bubble;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic lane_clk;
    uop_t lane_uop;

    rtm_icg u_lane_icg (
      .clk         (clk),
      .enable      (issue[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_uop.seq      <= {d1_entry, l[0]};
      lane_uop.held     <= d1_slot[l].held;
      lane_uop.pc       <= d1_slot[l].pc;
      lane_uop.rs1      <= d1_slot[l].rs1;
      lane_uop.rs2      <= d1_slot[l].rs2;
      lane_uop.rd       <= d1_slot[l].rd;
      lane_uop.rs1_use  <= d1_slot[l].rs1_use;
      lane_uop.rs2_use  <= d1_slot[l].rs2_use;
      lane_uop.rd_use   <= d1_slot[l].rd_use;
      lane_uop.tag_op   <= d1_slot[l].tag_op;
      lane_uop.tag_imm  <= d1_slot[l].tag_imm;
      lane_uop.prop     <= d1_slot[l].prop;
      lane_uop.mem      <= d1_slot[l].mem;
      lane_uop.check    <= d1_slot[l].check;
      lane_uop.tag_addr <= tag_base + {8'd0, d1_slot[l].offset};
    end

    assign dec_uop[l] = lane_uop;
  end

endmodule
