// ============================================================================
// rtm_ingress.sv : trace skid buffer and admission filter
// ============================================================================

module rtm_ingress
  import rtm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Trace port
  input  logic [1:0]          trc_valid,
  input  logic [127:0]        trc_rec0,
  input  logic [127:0]        trc_rec1,
  output logic                trc_ready,

  // Policy lookup
  output logic [1:0][5:0]     pol_cls,
  input  policy_t [1:0]       pol_entry,

  // FIFO write
  input  logic                fifo_room,
  output logic                admit_write,
  output record_t [1:0]       admit_record,
  output logic                skid_empty_next,

  // Statistics
  output logic [1:0]          cnt_dropped
);

  localparam int PayloadWidth = 103;

  typedef logic [1:0][PayloadWidth-1:0] pair_t;

  // --------------------------------------------------------------------------
  // Skid buffer, two pairs
  // --------------------------------------------------------------------------
  logic [1:0][1:0] slot_valid;
  logic            write_ptr;
  logic            read_ptr;
  logic [1:0]      occupied;
  logic [1:0]      load;
  logic [1:0]      occupied_next;
  logic            push;
  logic            pop;
  pair_t           payload [2];

  assign occupied[0] = |slot_valid[0];
  assign occupied[1] = |slot_valid[1];

  assign push = (|trc_valid) & trc_ready;

  assign load[0] = push & ~write_ptr;
  assign load[1] = push & write_ptr;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic  entry_clk;
    pair_t entry_payload;

    rtm_icg u_icg (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_payload[0] <= trc_rec0[PayloadWidth-1:0];
      entry_payload[1] <= trc_rec1[PayloadWidth-1:0];
    end

    assign payload[i] = entry_payload;

    assign occupied_next[i] = (occupied[i] & ~(pop & (read_ptr == i))) | load[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_ptr  <= 1'b0;
      read_ptr   <= 1'b0;
      trc_ready  <= 1'b1;
    end else begin
      if (pop) begin
        slot_valid[read_ptr] <= 2'b00;
        read_ptr             <= ~read_ptr;
      end
      if (push) begin
        slot_valid[write_ptr] <= trc_valid;
        write_ptr             <= ~write_ptr;
      end
      trc_ready <= ~(occupied_next[0] & occupied_next[1]);
    end
  end

  assign skid_empty_next = ~(occupied_next[0] | occupied_next[1]);

  // --------------------------------------------------------------------------
  // Admission of the head pair
  // --------------------------------------------------------------------------
  pair_t      head_payload;
  logic [1:0] head_valid;
  logic [1:0] forward;
  logic [1:0] needs_room;
  logic [1:0] dropped;
  logic       wait_room;

  assign head_payload = payload[read_ptr];
  assign head_valid   = slot_valid[read_ptr];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic if_room;

    assign if_room       = pol_entry[s].fwd == FwdIfRoom;
    assign pol_cls[s]    = head_payload[s][69:64];
    assign needs_room[s] = head_valid[s] & pol_entry[s].fwd[1];
    assign forward[s]    = head_valid[s] & (pol_entry[s].fwd[1] | (if_room & fifo_room));
    assign dropped[s]    = head_valid[s] & if_room & ~fifo_room;

    always_comb begin
      admit_record[s]        = record_t'({25'd0, head_payload[s]});
      admit_record[s].policy = pol_entry[s];
      admit_record[s].valid  = forward[s];
      admit_record[s].held   = forward[s] & (pol_entry[s].fwd == FwdHold);
    end
  end

  // A pair with a policy 2 or 3 record waits whole, so its policy 1 partner is
  // neither dropped nor written ahead of it.
  assign wait_room = ~fifo_room & (|needs_room);

  assign pop         = (|head_valid) & ~wait_room;
  assign admit_write = pop & (|forward);

  // Drop count
  always_comb begin
    cnt_dropped = 2'd0;
    if (pop) begin
      cnt_dropped = {1'b0, dropped[0]} + {1'b0, dropped[1]};
    end
  end

endmodule
