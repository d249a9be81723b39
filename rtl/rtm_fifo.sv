// ============================================================================
// rtm_fifo.sv : trace FIFO, read rewind, acknowledge walk
// ============================================================================

module rtm_fifo
  import rtm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Admission
  input  logic          admit_write,
  input  record_t [1:0] admit_record,
  input  logic          skid_empty_next,
  output logic          fifo_room,
  output logic          fifo_full,
  output logic [6:0]    fifo_count,

  // Read side to decode
  output logic          fifo_out_valid,
  output record_t [1:0] fifo_out_data,
  output logic [6:0]    fifo_out_entry,
  input  logic          fifo_out_take,

  // Squash
  input  logic          squash_q,
  input  seq_t          squash_seq,

  // Completion
  input  logic [1:0]    exec_left,
  input  seq_t [1:0]    exec_left_seq,
  input  logic          mq_parked_any,
  input  seq_t          mq_oldest_parked_seq,
  output logic [6:0]    fifo_ack_ptr,

  // Commit side
  output logic [1:0]    trp_ack,
  output logic          trp_empty
);

  // --------------------------------------------------------------------------
  // Pointers, {wrap, entry}
  // --------------------------------------------------------------------------
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [6:0] ack_ptr;
  seq_t       left_seq;

  logic       read_enable;
  logic       ack_advance;

  assign fifo_full    = (write_ptr[5:0] == ack_ptr[5:0]) & (write_ptr[6] != ack_ptr[6]);
  assign fifo_room    = ~fifo_full;
  assign fifo_count   = write_ptr - ack_ptr;
  assign fifo_ack_ptr = ack_ptr;

  // --------------------------------------------------------------------------
  // Macros, slot 0 in bits [127:0]
  // --------------------------------------------------------------------------
  logic [255:0] write_data;
  logic [255:0] read_data;

  assign write_data = {admit_record[1], admit_record[0]};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rtm_sram_fifo u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (admit_write),
      .write_address (write_ptr[5:0]),
      .write_data    (write_data[64*m +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_ptr[5:0]),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [63:0] entry_held0;
  logic [63:0] entry_held1;
  logic [63:0] entry_has_slot1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (admit_write) begin
      write_ptr <= write_ptr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_write) begin
      entry_held0[write_ptr[5:0]]     <= admit_record[0].held;
      entry_held1[write_ptr[5:0]]     <= admit_record[1].held;
      entry_has_slot1[write_ptr[5:0]] <= admit_record[1].valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read side and squash rewind
  // --------------------------------------------------------------------------
  logic out_valid;
  logic out_mask0;
  logic mask_pending;

  assign read_enable = (read_ptr != write_ptr) & ~squash_q & (~out_valid | fifo_out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr     <= '0;
      mask_pending <= 1'b0;
      out_valid    <= 1'b0;
    end else if (squash_q) begin
      read_ptr     <= squash_seq[7:1];
      mask_pending <= squash_seq[0];
      out_valid    <= 1'b0;
    end else begin
      if (read_enable) begin
        read_ptr     <= read_ptr + 7'd1;
        mask_pending <= 1'b0;
        out_valid    <= 1'b1;
      end else if (fifo_out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      out_mask0      <= mask_pending;
      fifo_out_entry <= read_ptr;
    end
  end

  // A rewind to slot 1 re-reads an entry whose slot 0 has already committed
  always_comb begin
    fifo_out_data          = read_data;
    fifo_out_data[0].valid = read_data[126] & ~out_mask0;
  end

  assign fifo_out_valid = out_valid;

  // --------------------------------------------------------------------------
  // Completion and acknowledge walk
  // --------------------------------------------------------------------------
  logic [6:0] left_distance;
  logic       left_past;
  logic       parked_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_seq <= '0;
    end else if (exec_left[1]) begin
      left_seq <= exec_left_seq[1] + 8'd1;
    end else if (exec_left[0]) begin
      left_seq <= exec_left_seq[0] + 8'd1;
    end
  end

  // The left pointer may trail the ack pointer by one entry, which happens
  // after an entry whose only record was slot 0 (distance 127).
  assign left_distance = left_seq[7:1] - ack_ptr;

  always_comb begin
    left_past = (left_distance != 7'd0) & (left_distance != 7'd127);
    if (left_distance == 7'd0) begin
      left_past = left_seq[0] & ~entry_has_slot1[ack_ptr[5:0]];
    end
  end

  assign parked_here = mq_parked_any & (mq_oldest_parked_seq[7:1] == ack_ptr);
  assign ack_advance = (ack_ptr != write_ptr) & left_past & ~parked_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ptr <= '0;
      trp_ack <= 2'd0;
    end else begin
      trp_ack <= 2'd0;
      if (ack_advance) begin
        ack_ptr <= ack_ptr + 7'd1;
        trp_ack <= {1'b0, entry_held0[ack_ptr[5:0]]} + {1'b0, entry_held1[ack_ptr[5:0]]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Empty flag
  // --------------------------------------------------------------------------
  logic [6:0] write_ptr_next;
  logic [6:0] ack_ptr_next;

  assign write_ptr_next = write_ptr + {6'd0, admit_write};
  assign ack_ptr_next   = ack_ptr + {6'd0, ack_advance};

  // A pair accepted at this edge sits in the skid, so the flag falls at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trp_empty <= 1'b1;
    end else begin
      trp_empty <= skid_empty_next & (write_ptr_next == ack_ptr_next);
    end
  end

endmodule
