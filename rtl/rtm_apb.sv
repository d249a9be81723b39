// ============================================================================
// rtm_apb.sv : APB3 completer on the APB clock
// ============================================================================

module rtm_apb (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Monitor domain
  input  logic        mon_rst_n,
  output logic        cfg_req,
  output logic [9:0]  cfg_addr,
  output logic        cfg_write,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic mon_ready;
  logic ack_sync;

  rtm_sync u_mon_rst_sync (
    .clk (clk),
    .d   (mon_rst_n),
    .q   (mon_ready)
  );

  rtm_sync u_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Start guard
  // --------------------------------------------------------------------------
  // After an APB reset the acknowledge of a request dropped by that reset may
  // still be on its way through the synchronizer. A new request waits three
  // cycles, so a low ack_sync then means that the monitor side is idle.
  logic [1:0] guard;
  logic       guard_done;

  assign guard_done = guard == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 2'd0;
    end else if (!guard_done) begin
      guard <= guard + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  logic request;
  logic ready;
  logic error;
  logic start;

  assign start = apb_psel & ~ready & ~request & mon_ready & ~ack_sync & guard_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ready   <= 1'b0;
      error   <= 1'b0;
    end else if (ready) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else if (request) begin
      // A request in flight ends only on the monitor's acknowledge, which
      // answers in monitor reset too
      if (ack_sync) begin
        request <= 1'b0;
        ready   <= 1'b1;
        error   <= cfg_error;
      end
    end else if (apb_psel) begin
      if (!mon_ready) begin
        ready <= 1'b1;
        error <= 1'b1;
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

  // Held address and data, no reset: the monitor side may sample them after
  // an APB reset until its acknowledge falls
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_addr  <= apb_paddr[11:2];
      cfg_write <= apb_pwrite;
      cfg_wdata <= apb_pwdata;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (request && ack_sync) begin
      apb_prdata <= cfg_rdata;
    end else if (!ready && !request && apb_psel && !mon_ready) begin
      apb_prdata <= 32'd0;
    end
  end

  assign cfg_req     = request;
  assign apb_pready  = ready;
  assign apb_pslverr = ready & error;

endmodule
