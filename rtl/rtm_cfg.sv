// ============================================================================
// rtm_cfg.sv : configuration registers, policy table, counters
// ============================================================================

module rtm_cfg
  import rtm_pkg::*;
#(
  parameter int MQ_ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Register access from the APB completer
  input  logic                  cfg_req,
  input  logic [9:0]            cfg_addr,
  input  logic                  cfg_write,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_error,

  // Policy lookup for admission
  input  logic [1:0][5:0]       pol_cls,
  output policy_t [1:0]         pol_entry,

  // Tag address mapping
  output logic [39:0]           tag_base,
  output logic [2:0]            tag_shift,

  // Counter events
  input  logic [1:0]            cnt_records,
  input  logic [1:0]            cnt_dropped,
  input  logic [1:0]            cnt_traps_lost,
  input  logic                  cnt_miss,
  input  logic                  cnt_squash,
  input  logic                  cnt_writeback,

  // Status
  input  logic                  trp_empty,
  input  logic                  trp_trap,
  input  logic                  fifo_full,
  input  logic [6:0]            fifo_count,
  input  logic [MQ_ENTRIES-1:0] mq_busy
);

  localparam logic [31:0] IdValue     = 32'h5254_4D01;
  localparam int          NumCounters = 6;

  // Word addresses
  localparam logic [9:0] AddrId        = 10'h000;
  localparam logic [9:0] AddrConfig    = 10'h001;
  localparam logic [9:0] AddrTagBaseLo = 10'h002;
  localparam logic [9:0] AddrTagBaseHi = 10'h003;
  localparam logic [9:0] AddrTagShift  = 10'h004;
  localparam logic [9:0] AddrStatus    = 10'h005;
  localparam logic [9:0] AddrCounter0  = 10'h008;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  logic req_sync;
  logic decide;
  logic access;
  logic refuse;

  rtm_sync u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  // The handshake answers in and out of monitor reset. A request is decided
  // once, at the edge that first finds it high with the acknowledge low: out of
  // reset by an access, in reset by a refusal with an error. No reset clears the
  // acknowledge, read data or error of that decision, so the completer ends
  // every request on the monitor's own acknowledge, and what it takes stays
  // until the request falls.
  assign decide = req_sync & ~cfg_ack;
  assign access = decide & rst_n;
  assign refuse = decide & ~rst_n;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic                   sel_id;
  logic                   sel_config;
  logic                   sel_base_lo;
  logic                   sel_base_hi;
  logic                   sel_shift;
  logic                   sel_status;
  logic                   sel_policy;
  logic [NumCounters-1:0] sel_counter;
  logic                   mapped;
  logic                   access_error;
  logic                   write_ok;

  assign sel_id      = cfg_addr == AddrId;
  assign sel_config  = cfg_addr == AddrConfig;
  assign sel_base_lo = cfg_addr == AddrTagBaseLo;
  assign sel_base_hi = cfg_addr == AddrTagBaseHi;
  assign sel_shift   = cfg_addr == AddrTagShift;
  assign sel_status  = cfg_addr == AddrStatus;
  assign sel_policy  = cfg_addr[9:6] == 4'b0001;

  always_comb begin
    for (int k = 0; k < NumCounters; k++) begin
      sel_counter[k] = cfg_addr == AddrCounter0 + 10'(k);
    end
  end

  assign mapped       = sel_id | sel_config | sel_base_lo | sel_base_hi | sel_shift | sel_status | sel_policy | (|sel_counter);
  assign access_error = ~mapped | (cfg_write & (sel_id | sel_config | sel_status));
  assign write_ok     = access & cfg_write & ~access_error;

  // --------------------------------------------------------------------------
  // Tag mapping registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_base  <= '0;
      tag_shift <= 3'd2;
    end else if (write_ok) begin
      if (sel_base_lo) begin
        tag_base[31:0] <= cfg_wdata;
      end
      if (sel_base_hi) begin
        tag_base[39:32] <= cfg_wdata[7:0];
      end
      if (sel_shift) begin
        tag_shift <= cfg_wdata[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Policy table, one gated clock per class
  // --------------------------------------------------------------------------
  policy_t policy [64];

  for (genvar c = 0; c < 64; c++) begin : g_policy
    logic    entry_write;
    logic    entry_clk;
    policy_t entry;

    // Reset opens the gate, so the synchronous reset reaches the entry
    assign entry_write = (write_ok & sel_policy & (cfg_addr[5:0] == c)) | ~rst_n;

    rtm_icg u_icg (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cfg_wdata[PolicyWidth-1:0];
      end
    end

    assign policy[c] = entry;
  end

  assign pol_entry[0] = policy[pol_cls[0]];
  assign pol_entry[1] = policy[pol_cls[1]];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [NumCounters-1:0][1:0]  increment;
  logic [NumCounters-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= cnt_records;
      increment[1] <= cnt_dropped;
      increment[2] <= cnt_traps_lost;
      increment[3] <= {1'b0, cnt_miss};
      increment[4] <= {1'b0, cnt_squash};
      increment[5] <= {1'b0, cnt_writeback};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < NumCounters; k++) begin
        if (write_ok && sel_counter[k]) begin
          counter[k] <= '0;
        end else begin
          counter[k] <= counter[k] + {30'd0, increment[k]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [3:0]  busy_count;
  logic [31:0] read_value;

  always_comb begin
    busy_count = 4'd0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      busy_count = busy_count + {3'd0, mq_busy[e]};
    end
  end

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = IdValue;
    end
    if (sel_config) begin
      read_value[3:0] = 4'(MQ_ENTRIES);
    end
    if (sel_base_lo) begin
      read_value = tag_base[31:0];
    end
    if (sel_base_hi) begin
      read_value[7:0] = tag_base[39:32];
    end
    if (sel_shift) begin
      read_value[2:0] = tag_shift;
    end
    if (sel_status) begin
      read_value[13:0] = {busy_count, fifo_count, fifo_full, trp_trap, trp_empty};
    end
    if (sel_policy) begin
      read_value[PolicyWidth-1:0] = policy[cfg_addr[5:0]];
    end
    for (int k = 0; k < NumCounters; k++) begin
      if (sel_counter[k]) begin
        read_value = counter[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------
  // No reset: with the request held low by the APB reset, the acknowledge
  // settles low within three monitor edges.
  always_ff @(posedge clk) begin
    if (decide) begin
      cfg_ack <= 1'b1;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Read data and error stay stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      cfg_rdata <= access_error ? 32'd0 : read_value;
      cfg_error <= access_error;
    end else if (refuse) begin
      cfg_rdata <= 32'd0;
      cfg_error <= 1'b1;
    end
  end

endmodule
