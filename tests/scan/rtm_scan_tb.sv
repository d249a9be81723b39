// ============================================================================
// rtm_scan_tb.sv : scan shift through every chain of the rtm netlist
// ============================================================================

`timescale 1ns/1ps

module rtm_scan_tb;

  localparam int CHAINS   = 16;
  localparam int MAX_BITS = 8192;
  localparam int MARGIN   = 64;

  // ==========================================================================
  // Chain table
  // ==========================================================================
  // One line per chain from the run script: chain, length, output inversion and clock
  // (0 clk_mon, 1 clk_fab, 2 clk_apb).
  integer length   [CHAINS];
  integer inverted [CHAINS];
  integer domain   [CHAINS];
  integer pattern_bits;
  reg [MAX_BITS-1:0] pattern [CHAINS];
  reg [CHAINS-1:0]   active;
  reg loaded = 1'b0;

  string  table_path;
  integer table_file;
  integer fields;
  integer chain;
  integer value_length;
  integer value_inverted;
  integer value_domain;
  integer longest;
  reg [31:0] state;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    if (!$value$plusargs("active=%h", active)) begin
      active = {CHAINS{1'b1}};
    end
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan: FAIL no +chains=FILE");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("scan: FAIL cannot open %0s", table_path);
      $finish;
    end
    fields = $fscanf(table_file, "%d %d %d %d\n", chain, value_length, value_inverted, value_domain);
    while (fields == 4) begin
      if (chain < 0 || chain >= CHAINS || value_length < 1 || value_domain < 0 || value_domain > 2) begin
        $display("scan: FAIL bad table line for chain %0d", chain);
        $finish;
      end
      length[chain]   = value_length;
      inverted[chain] = value_inverted;
      domain[chain]   = value_domain;
      fields = $fscanf(table_file, "%d %d %d %d\n", chain, value_length, value_inverted, value_domain);
    end
    $fclose(table_file);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("scan: FAIL chain %0d missing from the table", k);
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    pattern_bits = longest + MARGIN;
    if (pattern_bits + longest > MAX_BITS) begin
      $display("scan: FAIL chains of %0d flops exceed the pattern store", longest);
      $finish;
    end

    // Pseudo-random bits, one xorshift sequence per chain
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
      for (int i = 0; i < MAX_BITS; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][i] = state[0];
      end
    end
    loaded = 1'b1;
  end

  // ==========================================================================
  // Clocks and test controls
  // ==========================================================================
  // Unequal periods keep the three domains' edges apart.
  reg clk_mon = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_apb = 1'b0;

  always #5.0 clk_mon = ~clk_mon;
  always #4.5 clk_fab = ~clk_fab;
  always #7.0 clk_apb = ~clk_apb;

  wire         scan_en      = 1'b1;
  wire         scan_mode    = 1'b1;
  wire         rst_mon_n    = 1'b1;
  wire         rst_fab_n    = 1'b1;
  wire         rst_apb_n    = 1'b1;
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
  wire [15:0]  scan_in;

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
  // Shift and compare, each chain on its own clock
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge. After the rising edge
  // numbered s, the last flop holds the bit that entered at edge s - length + 1. A chain
  // left out of the active set shifts zeros, so that its logic stays quiet.
  wire [CHAINS-1:0] done;
  integer errors [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire    clock = domain[k] == 0 ? clk_mon : domain[k] == 1 ? clk_fab : clk_apb;
    reg     shift_in = 1'b0;
    reg     finished = 1'b0;
    integer edges    = 0;
    integer index;
    reg     expected;

    assign scan_in[k] = shift_in;
    assign done[k]    = finished;

    initial begin
      errors[k] = 0;
      wait (loaded);
      if (active[k]) begin
        shift_in = pattern[k][0];
      end else begin
        finished = 1'b1;
      end
    end

    always @(negedge clock) begin
      if (loaded && !finished) begin
        edges = edges + 1;
        index = edges - length[k];
        if (index >= 0) begin
          expected = pattern[k][index] ^ (inverted[k] != 0);
          if (scan_out[k] !== expected) begin
            errors[k] = errors[k] + 1;
            if (errors[k] <= 3) begin
              $display("scan: chain %0d bit %0d expected %b, scan_out %b", k, index, expected, scan_out[k]);
            end
          end
          if (index == pattern_bits - 1) begin
            finished = 1'b1;
          end
        end
        shift_in = pattern[k][edges];
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  integer failed;
  integer tested;

  initial begin
    wait (loaded);
    wait (&done);
    failed = 0;
    tested = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!active[k]) begin
        continue;
      end
      tested = tested + 1;
      if (errors[k] != 0) begin
        failed = failed + 1;
      end
      $display("scan: chain %2d  %0s  length %4d  inverted %0d  bits %0d  errors %0d  %0s", k,
               domain[k] == 0 ? "clk_mon" : domain[k] == 1 ? "clk_fab" : "clk_apb",
               length[k], inverted[k], pattern_bits, errors[k], errors[k] != 0 ? "FAIL" : "PASS");
    end
    if (tested == 0) begin
      $display("scan: FAIL no chain selected");
    end else if (failed != 0) begin
      $display("scan: FAIL %0d of %0d chains", failed, tested);
    end else begin
      $display("scan: PASS %0d chains", tested);
    end
    $finish;
  end

  // No chain needs more than twice the longest length plus the margin in 14 ns cycles.
  initial begin
    wait (loaded);
    #((3 * longest + MARGIN) * 14.0 + 100.0);
    $display("scan: FAIL time-out, chains done %b", done);
    $finish;
  end

endmodule
