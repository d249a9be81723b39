// ============================================================================
// rtm_apb_cdc_tb.sv : APB completer and monitor registers across clocks
// ============================================================================

`timescale 1ns/1fs

module rtm_apb_cdc_tb;

  localparam real MonPeriod = 1.2195;
  localparam real ApbPeriod = 5.0;

  localparam logic [11:0] RegId        = 12'h000;
  localparam logic [11:0] RegTagBaseLo = 12'h008;
  localparam logic [11:0] RegTagShift  = 12'h010;
  localparam logic [11:0] RegUnmapped  = 12'h018;

  localparam logic [31:0] IdValue    = 32'h5254_4D01;
  localparam logic [31:0] ShiftReset = 32'h2;
  localparam logic [31:0] BaseMark   = 32'hA500_0000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_mon   = 1'b0;
  logic clk_apb   = 1'b0;
  logic rst_mon_n = 1'b0;
  logic rst_apb_n = 1'b0;

  initial begin
    #0.37;
    forever begin
      clk_mon = 1'b1;
      #(MonPeriod / 2.0);
      clk_mon = 1'b0;
      #(MonPeriod / 2.0);
    end
  end

  initial begin
    #1.73;
    forever begin
      clk_apb = 1'b1;
      #(ApbPeriod / 2.0);
      clk_apb = 1'b0;
      #(ApbPeriod / 2.0);
    end
  end

  // ==========================================================================
  // Completer, monitor registers and reset synchronizers
  // ==========================================================================
  logic                   rst_mon_sync_n;
  logic                   rst_apb_sync_n;

  logic                   apb_psel    = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite  = 1'b0;
  logic [11:0]            apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  logic                   cfg_req;
  logic [9:0]             cfg_addr;
  logic                   cfg_write;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   cfg_error;

  rtm_pkg::policy_t [1:0] pol_entry;
  logic [39:0]            tag_base;
  logic [2:0]             tag_shift;

  rtm_rst_sync u_rst_sync_mon (
    .clk       (clk_mon),
    .rst_in_n  (rst_mon_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_mon_sync_n)
  );

  rtm_rst_sync u_rst_sync_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_apb_sync_n)
  );

  rtm_cfg #(
    .MQ_ENTRIES (4)
  ) u_cfg (
    .clk            (clk_mon),
    .rst_n          (rst_mon_sync_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req),
    .cfg_addr       (cfg_addr),
    .cfg_write      (cfg_write),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error),
    .pol_cls        ('0),
    .pol_entry      (pol_entry),
    .tag_base       (tag_base),
    .tag_shift      (tag_shift),
    .cnt_records    (2'd0),
    .cnt_dropped    (2'd0),
    .cnt_traps_lost (2'd0),
    .cnt_miss       (1'b0),
    .cnt_squash     (1'b0),
    .cnt_writeback  (1'b0),
    .trp_empty      (1'b1),
    .trp_trap       (1'b0),
    .fifo_full      (1'b0),
    .fifo_count     (7'd0),
    .mq_busy        (4'd0)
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
  // Mismatch counts
  // ==========================================================================
  // Lines are shown for the first few mismatches of each kind
  localparam int KindData     = 0;
  localparam int KindNear     = 1;
  localparam int KindUnstable = 2;
  localparam int KindAcked    = 3;
  localparam int KindUnacked  = 4;
  localparam int KindSweep    = 5;
  localparam int KindTwice    = 6;
  localparam int Shown        = 12;

  int mismatches [1:3] = '{0, 0, 0};
  int kind_count [7]   = '{0, 0, 0, 0, 0, 0, 0};

  function automatic void mismatch(input int check, input int kind, input string text);
    mismatches[check]++;
    kind_count[kind]++;
    if (kind_count[kind] <= Shown) begin
      $display("apb_cdc: check %0d mismatch at %0.3f ns: %s", check, $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Register values seen on the monitor side
  // ==========================================================================
  // TAG_SHIFT at the clk_mon edge that raises the acknowledge, which decides the access
  logic [2:0] shift_before_ack;
  logic [2:0] shift_decided;
  logic [2:0] shift_at_edge;
  logic [2:0] shift_taken;
  bit         base_marked;

  always @(posedge clk_mon) begin
    if (cfg_ack !== 1'b1) begin
      shift_before_ack = tag_shift;
    end
  end

  always @(posedge cfg_ack) begin
    shift_decided = shift_before_ack;
  end

  always @(tag_base) begin
    if (tag_base[31:0] === BaseMark) begin
      base_marked = 1'b1;
    end
  end

  // ==========================================================================
  // Check 1: read data and error stable when the completer takes them
  // ==========================================================================
  // Change times of cfg_rdata and cfg_error, last eight
  real change_ns [8] = '{-1.0e6, -1.0e6, -1.0e6, -1.0e6, -1.0e6, -1.0e6, -1.0e6, -1.0e6};
  int  change_next = 0;

  always @(cfg_rdata or cfg_error) begin
    change_ns[change_next] = $realtime;
    change_next = (change_next + 1) % 8;
  end

  function automatic real last_change(input real at_ns);
    real found = -1.0e6;
    for (int k = 0; k < 8; k++) begin
      if (change_ns[k] <= at_ns && change_ns[k] > found) begin
        found = change_ns[k];
      end
    end
    return found;
  endfunction

  // Bench copy of the completer's two-flop acknowledge synchronizer
  logic ack_first       = 1'b0;
  logic ack_second      = 1'b0;
  real  ack_first_ns    = -1.0e6;
  real  ack_second_ns   = -1.0e6;
  logic ack_taken       = 1'b0;
  real  ack_taken_ns    = -1.0e6;
  logic request_before  = 1'b0;
  real  apb_edge_ns     = -1.0e6;
  int   takes           = 0;
  int   takes_near      = 0;
  int   takes_unstable  = 0;
  int   ends_unacked    = 0;
  int   changes_acked   = 0;
  int   acks_repeated   = 0;

  always @(posedge clk_apb) begin
    request_before = cfg_req;
    apb_edge_ns    = $realtime;
    shift_at_edge  = shift_decided;
    ack_taken      = ack_second;
    ack_taken_ns   = ack_second_ns;
    ack_second     = ack_first;
    ack_second_ns  = ack_first_ns;
    ack_first      = cfg_ack;
    ack_first_ns   = $realtime;
  end

  // A take is a clk_apb edge with the request high before it and pready high after it.
  // It rests on the acknowledge sampled two edges earlier. A change at the take edge
  // itself counts, because in silicon it races the sampling flop.
  always @(negedge clk_apb) begin
    real changed_ns;
    if (request_before === 1'b1 && apb_pready === 1'b1) begin
      changed_ns = last_change(apb_edge_ns);
      if (ack_taken !== 1'b1) begin
        ends_unacked++;
        mismatch(1, KindUnacked, $sformatf("request ended at %0.3f ns without an acknowledge sampled two clk_apb edges before",
                              apb_edge_ns));
      end else begin
        takes++;
        shift_taken = shift_at_edge;
        if (apb_edge_ns - changed_ns < MonPeriod) begin
          takes_near++;
          mismatch(1, KindNear, $sformatf("completer takes cfg_rdata/cfg_error at %0.3f ns, %0.3f ns after they changed",
                                apb_edge_ns, apb_edge_ns - changed_ns));
        end
        if (changed_ns >= ack_taken_ns) begin
          takes_unstable++;
          mismatch(1, KindUnstable, $sformatf("cfg_rdata/cfg_error changed at %0.3f ns, after the acknowledge sample at %0.3f ns that the take at %0.3f ns rests on",
                                changed_ns, ack_taken_ns, apb_edge_ns));
        end
      end
    end
  end

  // Every change falls on a clk_mon edge: compare across each edge
  logic        ack_before_mon  = 1'b0;
  logic [32:0] data_before_mon = '0;

  always @(posedge clk_mon) begin
    ack_before_mon  = cfg_ack;
    data_before_mon = {cfg_error, cfg_rdata};
  end

  always @(negedge clk_mon) begin
    if (ack_before_mon === 1'b1 && {cfg_error, cfg_rdata} !== data_before_mon) begin
      changes_acked++;
      mismatch(1, KindAcked, $sformatf("cfg_rdata/cfg_error changed from %h to %h at a clk_mon edge with cfg_ack high",
                            data_before_mon, {cfg_error, cfg_rdata}));
    end
  end

  // The monitor side decides each request once
  bit acked = 1'b0;

  always @(posedge cfg_req) begin
    acked = 1'b0;
  end

  always @(posedge cfg_ack) begin
    if (acked) begin
      acks_repeated++;
      mismatch(1, KindTwice, "cfg_ack rose a second time for one request");
    end
    acked = 1'b1;
  end

  // ==========================================================================
  // APB requester
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    done  = 1'b0;
    rdata = 'x;
    error = 1'b0;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge clk_apb);
      if (apb_pready) begin
        done  = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // The completer refuses accesses until the monitor reset state has crossed
  task automatic wait_monitor_ready();
    wait (rst_mon_n === 1'b1 && rst_mon_sync_n === 1'b1);
    repeat (3) @(posedge clk_apb);
  endtask

  task automatic write_register(input int check, input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    wait_monitor_ready();
    apb_access(1'b1, addr, data, rdata, error, done);
    if (!done || error) begin
      mismatch(check, check == 2 ? KindData : KindSweep,
               $sformatf("write of %h to %h: done %0d, pslverr %0d", data, addr, done, error));
    end
  endtask

  task automatic read_register(input int check, input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    wait_monitor_ready();
    apb_access(1'b0, addr, '0, data, error, done);
    if (!done || error) begin
      mismatch(check, check == 2 ? KindData : KindSweep,
               $sformatf("read of %h: done %0d, pslverr %0d", addr, done, error));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(2, addr, data);
    if (data !== expected) begin
      mismatch(2, KindData, $sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error, done);
    if (!done || !error) begin
      mismatch(2, KindData, $sformatf("%s: done %0d, pslverr %0d, expected an error", what, done, error));
    end
    if (!write && data !== 32'h0) begin
      mismatch(2, KindData, $sformatf("%s: errored read returned %h, expected 0", what, data));
    end
  endtask

  // ==========================================================================
  // Clock phase
  // ==========================================================================
  real mon_edge_ns = 0.0;

  always @(posedge clk_mon) begin
    mon_edge_ns = $realtime;
  end

  // Return just after a clk_apb edge, so that the next edge falls the given fraction of a
  // clk_mon period after a clk_mon edge. The clocks slip by 0.122 ns a clk_apb cycle, so
  // a 0.15 ns window is met within 11 cycles.
  task automatic align_to_mon(input real fraction);
    real lead_ns;
    for (int n = 0; n < 64; n++) begin
      @(posedge clk_apb);
      #0.01;
      lead_ns = $realtime + ApbPeriod - 0.01 - mon_edge_ns;
      lead_ns = lead_ns - MonPeriod * $floor(lead_ns / MonPeriod);
      if (lead_ns >= fraction * MonPeriod && lead_ns < fraction * MonPeriod + 0.15) begin
        return;
      end
    end
    mismatch(3, KindSweep, $sformatf("no clk_apb edge found at %0.2f of a clk_mon period", fraction));
  endtask

  // One access with a monitor reset pulse a given time after its setup edge
  task automatic access_across_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input real offset_ns, input real width_ns,
                                     output logic [31:0] rdata, output bit error, output bit done);
    fork
      apb_access(write, addr, wdata, rdata, error, done);
      begin
        @(posedge clk_apb);
        #(offset_ns);
        rst_mon_n = 1'b0;
        #(width_ns);
        rst_mon_n = 1'b1;
      end
    join
    wait_monitor_ready();
  endtask

  // ==========================================================================
  // Check 3: reads and writes across a short monitor reset
  // ==========================================================================
  localparam int Phases = 4;
  localparam int Steps  = 57;

  int reads_refused  = 0;
  int writes_refused = 0;
  int writes_taken   = 0;

  // The 5 ps offset keeps reset edges off the clock edges
  task automatic read_sweep();
    logic [31:0] value;
    bit          error;
    bit          done;
    real         offset_ns;
    for (int phase = 0; phase < Phases; phase++) begin
      for (int step = 0; step < Steps; step++) begin
        offset_ns = 6.005 + 0.25 * step;
        write_register(3, RegTagShift, 32'h5);
        align_to_mon(real'(phase) / Phases);
        access_across_reset(1'b0, RegTagShift, '0, offset_ns, 1.0, value, error, done);
        if (!done) begin
          mismatch(3, KindSweep, $sformatf("read with a reset %0.3f ns after its setup edge, phase %0d, never completed",
                                offset_ns, phase));
        end else if (error && value !== 32'h0) begin
          mismatch(3, KindSweep, $sformatf("read with a reset %0.3f ns after its setup edge, phase %0d: pslverr with data %h",
                                offset_ns, phase, value));
        end else if (!error && (value !== {29'd0, shift_taken} || (value !== 32'h5 && value !== ShiftReset))) begin
          mismatch(3, KindSweep, $sformatf("read with a reset %0.3f ns after its setup edge, phase %0d: TAG_SHIFT %h, %h when decided",
                                offset_ns, phase, value, shift_taken));
        end
        reads_refused += int'(error);
      end
    end
    if (reads_refused == 0 || reads_refused == Phases * Steps) begin
      mismatch(3, KindSweep, $sformatf("read sweep missed an outcome: %0d of %0d refused", reads_refused, Phases * Steps));
    end
  endtask

  task automatic write_sweep();
    logic [31:0] value;
    logic [31:0] base;
    bit          error;
    bit          done;
    real         offset_ns;
    for (int phase = 0; phase < Phases; phase++) begin
      for (int step = 0; step < Steps; step++) begin
        offset_ns = 0.005 + 0.25 * step;
        write_register(3, RegTagBaseLo, 32'h0000_1234);
        align_to_mon(real'(phase) / Phases);
        base_marked = 1'b0;
        access_across_reset(1'b1, RegTagBaseLo, BaseMark, offset_ns, 2.44, value, error, done);
        read_register(3, RegTagBaseLo, base);
        if (!done) begin
          mismatch(3, KindSweep, $sformatf("write with a reset %0.3f ns after its setup edge, phase %0d, never completed",
                                offset_ns, phase));
        end else if (error && (base !== 32'h0 || base_marked)) begin
          mismatch(3, KindSweep, $sformatf("write with a reset %0.3f ns after its setup edge, phase %0d: pslverr, yet TAG_BASE_LO reads %h, written %0d",
                                offset_ns, phase, base, base_marked));
        end else if (!error && !base_marked) begin
          mismatch(3, KindSweep, $sformatf("write with a reset %0.3f ns after its setup edge, phase %0d: no error, yet never written",
                                offset_ns, phase));
        end
        if (base !== tag_base[31:0]) begin
          mismatch(3, KindSweep, $sformatf("TAG_BASE_LO reads %h over APB and %h at the register", base, tag_base[31:0]));
        end
        writes_refused += int'(error);
        writes_taken   += int'(!error && done);
      end
    end
    if (writes_refused == 0 || writes_taken == 0) begin
      mismatch(3, KindSweep, $sformatf("write sweep missed an outcome: %0d refused, %0d taken", writes_refused, writes_taken));
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    bit          error;
    bit          done;
    int          failed;

    // Power-up
    #20.0;
    rst_mon_n = 1'b1;
    #7.0;
    rst_apb_n = 1'b1;
    wait_monitor_ready();
    repeat (4) @(posedge clk_apb);

    // Check 2: read data and errors
    expect_register(RegId, IdValue, "ID");
    expect_register(RegTagShift, ShiftReset, "TAG_SHIFT reset");
    expect_register(RegTagBaseLo, 32'h0, "TAG_BASE_LO reset");
    write_register(2, RegTagShift, 32'h5);
    expect_register(RegTagShift, 32'h5, "TAG_SHIFT written");
    expect_error(1'b0, RegUnmapped, "read of an unmapped address after a read of 5");
    expect_register(RegTagShift, 32'h5, "TAG_SHIFT after an errored read");
    expect_error(1'b1, RegId, "write of the read-only ID");
    expect_register(RegId, IdValue, "ID after an errored write");
    write_register(2, RegTagBaseLo, 32'h1357_9BDF);
    expect_register(RegTagBaseLo, 32'h1357_9BDF, "TAG_BASE_LO written");

    // Monitor held in reset for the whole access
    @(posedge clk_apb);
    rst_mon_n = 1'b0;
    repeat (4) @(posedge clk_apb);
    expect_error(1'b0, RegTagShift, "read in monitor reset");
    expect_error(1'b1, RegTagBaseLo, "write in monitor reset");
    rst_mon_n = 1'b1;
    expect_register(RegTagShift, ShiftReset, "TAG_SHIFT after a monitor reset");
    expect_register(RegTagBaseLo, 32'h0, "TAG_BASE_LO after a monitor reset");

    // Check 3
    read_sweep();
    write_sweep();
    expect_register(RegId, IdValue, "ID after the sweeps");

    repeat (8) @(posedge clk_apb);
    $display("apb_cdc: check 1, %0d mismatches: %0d takes, %0d within one clk_mon period of a change, %0d after a change that followed their acknowledge sample",
             mismatches[1], takes, takes_near, takes_unstable);
    $display("apb_cdc: check 1, %0d changes at a clk_mon edge with cfg_ack high, %0d requests ended without an acknowledge, %0d acknowledged twice",
             changes_acked, ends_unacked, acks_repeated);
    $display("apb_cdc: check 2, %0d mismatches in read data and errors", mismatches[2]);
    $display("apb_cdc: check 3, %0d mismatches: %0d of %0d reads across a 1 ns monitor reset refused, %0d writes across a 2.44 ns reset refused and %0d taken",
             mismatches[3], reads_refused, Phases * Steps, writes_refused, writes_taken);
    failed = mismatches[1] + mismatches[2] + mismatches[3];
    if (takes == 0) begin
      $display("apb_cdc: FAIL no take seen, so check 1 did not run");
      $fatal(1);
    end else if (failed != 0) begin
      $display("apb_cdc: FAIL %0d mismatches", failed);
      $fatal(1);
    end
    $display("apb_cdc: PASS %0d takes at %0.1f ns", takes, $realtime);
    $finish;
  end

  initial begin
    #2.0e6;
    $display("apb_cdc: FAIL time limit reached at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
