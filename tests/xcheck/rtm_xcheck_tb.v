// ============================================================================
// rtm_xcheck_tb.v : unknown-value check of rtm outputs after reset
// ============================================================================

`timescale 1ns/1fs

module rtm_xcheck_tb;

  // ==========================================================================
  // Clocks, resets and inputs
  // ==========================================================================
  reg clk_mon   = 1'b0;
  reg clk_fab   = 1'b0;
  reg clk_apb   = 1'b0;
  reg rst_mon_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_apb_n = 1'b0;

  always #0.60975 clk_mon = ~clk_mon;
  always #0.5     clk_fab = ~clk_fab;
  always #2.5     clk_apb = ~clk_apb;

  wire [1:0]   trc_valid    = 2'd0;
  wire [127:0] trc_rec0     = 128'd0;
  wire [127:0] trc_rec1     = 128'd0;
  wire         trp_pack     = 1'b0;
  wire         l2_req_ready = 1'b0;
  wire         l2_rsp_valid = 1'b0;
  wire [255:0] l2_rsp_data  = 256'd0;
  wire [3:0]   l2_rsp_id    = 4'd0;
  wire [287:0] fab_ring_in  = 288'd0;
  wire         apb_psel     = 1'b0;
  wire         apb_penable  = 1'b0;
  wire         apb_pwrite   = 1'b0;
  wire [11:0]  apb_paddr    = 12'd0;
  wire [31:0]  apb_pwdata   = 32'd0;
  wire         scan_en      = 1'b0;
  wire         scan_mode    = 1'b0;
  wire [15:0]  scan_in      = 16'd0;

  // ==========================================================================
  // Design
  // ==========================================================================
  wire         trc_ready;
  wire         trp_trap;
  wire [3:0]   trp_cause;
  wire [31:0]  trp_pc;
  wire [1:0]   trp_ack;
  wire         trp_empty;
  wire         l2_req_valid;
  wire         l2_req_write;
  wire [34:0]  l2_req_addr;
  wire [255:0] l2_req_data;
  wire [3:0]   l2_req_id;
  wire         l2_rsp_ready;
  wire [287:0] fab_ring_out;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  rtm u_rtm (
    .clk_mon      (clk_mon),
    .clk_fab      (clk_fab),
    .clk_apb      (clk_apb),
    .rst_mon_n    (rst_mon_n),
    .rst_fab_n    (rst_fab_n),
    .rst_apb_n    (rst_apb_n),
    .trc_valid    (trc_valid),
    .trc_rec0     (trc_rec0),
    .trc_rec1     (trc_rec1),
    .trc_ready    (trc_ready),
    .trp_trap     (trp_trap),
    .trp_cause    (trp_cause),
    .trp_pc       (trp_pc),
    .trp_pack     (trp_pack),
    .trp_ack      (trp_ack),
    .trp_empty    (trp_empty),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_data  (l2_req_data),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_id    (l2_rsp_id),
    .fab_ring_in  (fab_ring_in),
    .fab_ring_out (fab_ring_out),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Unknown-bit check
  // ==========================================================================
  localparam real CHECK_NS = 30.3;
  localparam real RESET_NS = 40.3;
  localparam real END_NS   = 300.3;

  reg [8*8-1:0] phase       = "idle";
  reg [31:0]    reported    = 32'd0;
  integer       failures    = 0;
  integer       mon_samples = 0;
  integer       fab_samples = 0;
  integer       apb_samples = 0;

  function integer unknown_bits;
    input [287:0] value;
    input integer width;
    integer i;
    begin
      unknown_bits = 0;
      for (i = 0; i < width; i = i + 1) begin
        if (value[i] === 1'bx || value[i] === 1'bz) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  // Only the first unknown sample of each output is printed.
  task check;
    input integer     id;
    input [8*16-1:0]  name;
    input [287:0]     value;
    input integer     width;
    integer           count;
    begin
      count = unknown_bits(value, width);
      if (count != 0) begin
        failures = failures + 1;
        if (!reported[id]) begin
          reported[id] = 1'b1;
          $display("xcheck: FAIL %0s has %0d of %0d bits X/Z at %0.3f ns (%0s)",
                   name, count, width, $realtime, phase);
        end
      end
    end
  endtask

  // Monitor domain
  always @(negedge clk_mon) begin
    if (phase != "idle") begin
      mon_samples = mon_samples + 1;
      check(0,  "trc_ready",    trc_ready,    1);
      check(1,  "trp_trap",     trp_trap,     1);
      check(2,  "trp_cause",    trp_cause,    4);
      check(3,  "trp_ack",      trp_ack,      2);
      check(4,  "trp_empty",    trp_empty,    1);
      check(5,  "l2_req_valid", l2_req_valid, 1);
      check(6,  "l2_req_write", l2_req_write, 1);
      check(7,  "l2_rsp_ready", l2_rsp_ready, 1);
      check(8,  "scan_out",     scan_out,     16);

      // Payload only while its valid is high
      if (l2_req_valid === 1'b1) begin
        check(9,  "l2_req_addr", l2_req_addr, 35);
        check(10, "l2_req_id",   l2_req_id,   4);
      end
      if (trp_trap === 1'b1) begin
        check(11, "trp_pc",      trp_pc,      32);
      end
    end
  end

  // Ring domain
  always @(negedge clk_fab) begin
    if (phase != "idle") begin
      fab_samples = fab_samples + 1;
      check(12, "fab_ring_out", fab_ring_out, 288);
    end
  end

  // APB domain
  always @(negedge clk_apb) begin
    if (phase != "idle") begin
      apb_samples = apb_samples + 1;
      check(13, "apb_pready",  apb_pready,  1);
      check(14, "apb_pslverr", apb_pslverr, 1);
      if (apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
        check(15, "apb_prdata", apb_prdata, 32);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Resets overlap several edges of every clock before the check starts
    #(CHECK_NS);
    phase = "reset";

    // Release away from every clock edge
    #(RESET_NS - CHECK_NS);
    rst_mon_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_apb_n = 1'b1;
    phase     = "running";

    #(END_NS - RESET_NS);
    phase = "idle";

    $display("xcheck: payload while valid is low, not checked: l2_req_addr %0d, l2_req_data %0d, l2_req_id %0d, trp_pc %0d, apb_prdata %0d X/Z bits at the end",
             unknown_bits(l2_req_addr, 35), unknown_bits(l2_req_data, 256),
             unknown_bits(l2_req_id, 4), unknown_bits(trp_pc, 32),
             unknown_bits(apb_prdata, 32));
    $display("xcheck: samples clk_mon %0d, clk_fab %0d, clk_apb %0d from %0.1f ns, resets released at %0.1f ns",
             mon_samples, fab_samples, apb_samples, CHECK_NS, RESET_NS);

    if (mon_samples < 100 || fab_samples < 100 || apb_samples < 20) begin
      $display("xcheck: FAIL too few samples");
    end else if (failures != 0) begin
      $display("xcheck: FAIL %0d unknown samples on control outputs", failures);
    end else begin
      $display("xcheck: PASS every control output known from %0.1f ns to %0.1f ns", CHECK_NS, END_NS);
    end
    $finish;
  end

endmodule
