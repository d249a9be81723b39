// ============================================================================
// rtm_tb.sv : self-checking top-level testbench of the monitor
// ============================================================================

`timescale 1ns/1ps

module rtm_tb;

  import rtm_pkg::*;
  import rtm_model_pkg::*;
  import rtm_bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 1.2195;
  logic clk_mon   = 1'b0;
  logic clk_fab   = 1'b0;
  logic clk_apb   = 1'b0;
  logic rst_mon_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_apb_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2195;
    end
    #0.37;
    forever begin
      clk_mon = 1'b1;
      #(period_ns / 2.0);
      clk_mon = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #0.11;
    forever begin
      clk_fab = 1'b1;
      #0.5;
      clk_fab = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.73;
    forever begin
      clk_apb = 1'b1;
      #2.5;
      clk_apb = 1'b0;
      #2.5;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [1:0]   trc_valid   = 2'b00;
  logic [127:0] trc_rec0    = '0;
  logic [127:0] trc_rec1    = '0;
  logic         trc_ready;
  logic         trp_trap;
  logic [3:0]   trp_cause;
  logic [31:0]  trp_pc;
  logic         trp_pack    = 1'b0;
  logic [1:0]   trp_ack;
  logic         trp_empty;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [34:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic [3:0]   l2_req_id;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic [255:0] l2_rsp_data;
  logic [3:0]   l2_rsp_id;
  logic [287:0] fab_ring_in;
  logic [287:0] fab_ring_out;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  rtm dut (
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

  rtm_tb_l2 l2 (
    .clk       (clk_mon),
    .rst_n     (rst_mon_n),
    .req_valid (l2_req_valid),
    .req_ready (l2_req_ready),
    .req_write (l2_req_write),
    .req_addr  (l2_req_addr),
    .req_data  (l2_req_data),
    .req_id    (l2_req_id),
    .rsp_valid (l2_rsp_valid),
    .rsp_ready (l2_rsp_ready),
    .rsp_data  (l2_rsp_data),
    .rsp_id    (l2_rsp_id)
  );

  bit ring_armed = 1'b0;

  // Pair positions swept around a fill
  localparam int FillEdgeSweep       = 48;

  // Acceptance to write-back of a victim whose buffered store blocks the readout: 8 cycles to
  // execute, 6 before the readout, five bank operations of up to 5 cycles under the starvation
  // hold, and a few cycles to the port. Without the hold the drain waits for the FIFO to fill.
  localparam int BlockedReadoutLimit = 60;

  rtm_tb_ring ring (
    .clk      (clk_fab),
    .rst_n    (rst_fab_n),
    .armed    (ring_armed),
    .ring_in  (fab_ring_in),
    .ring_out (fab_ring_out)
  );

  rtm_model model = new();
  rtm_bench bench = new(model);

  // ==========================================================================
  // Core model state
  // ==========================================================================
  string       test_name      = "";
  int          seed           = 1;
  bit          armed          = 1'b0;

  pair_t       current;
  bit          have_current   = 1'b0;
  int          gap_left       = 0;
  bit          accepted_last  = 1'b0;
  bit          drained        = 1'b1;
  int          idle_cycles    = 0;

  // Trap acknowledge: 0 always high, 1 after pack_delay cycles, 2 never, 3 random
  int          pack_mode      = 0;
  int          pack_delay     = 0;
  int          trap_age       = 0;
  bit          prev_trap      = 1'b0;
  bit          prev_pack      = 1'b0;
  logic [3:0]  prev_cause     = '0;
  logic [31:0] prev_pc        = '0;
  int          reset_edges    = 0;
  int          since_reset    = 100;
  int          stall_edges    = 0;

  // ==========================================================================
  // Core process: trap, acknowledge and empty checks, acceptance, next offer
  // ==========================================================================

  // A reset pulse shorter than a cycle still clears the monitor
  bit reset_pulse = 1'b0;

  always @(negedge rst_mon_n) begin
    reset_pulse = 1'b1;
  end

  always @(posedge clk_mon) begin
    bit accepted;
    accepted = 1'b0;
    bench.cycle++;

    // Monitor reset
    if (!rst_mon_n || reset_pulse) begin
      if (reset_edges == 0 && armed) begin
        bench.monitor_reset_seen();
      end
      reset_pulse = 1'b0;
      reset_edges++;
      since_reset = 0;
      if (armed && reset_edges > 1 && trp_trap) begin
        mismatch("trp_trap still high during a monitor reset");
      end
      if (armed && l2_req_valid) begin
        mismatch("l2_req_valid high during a monitor reset");
      end
    end else begin
      reset_edges = 0;
      if (since_reset < 100) begin
        since_reset++;
      end
    end

    if (armed && rst_mon_n && since_reset > 0) begin

      // Trap port
      if (trp_trap) begin
        bench.trap_high++;
      end
      if (prev_trap && !prev_pack) begin
        if (!trp_trap || trp_cause != prev_cause || trp_pc != prev_pc) begin
          mismatch($sformatf("trap pc %h changed or fell before trp_pack", prev_pc));
        end
      end
      if (prev_trap && prev_pack && trp_trap) begin
        mismatch($sformatf("trap pc %h still high the cycle after trp_pack", trp_pc));
      end
      if (trp_trap && !(prev_trap && !prev_pack)) begin
        bench.new_trap(trp_pc, trp_cause);
      end

      // Acknowledges
      if (trp_ack == 2'd3) begin
        mismatch("trp_ack reports three records in one cycle");
      end
      for (int i = 0; i < int'(trp_ack); i++) begin
        if (bench.held_q.size() == 0) begin
          mismatch("trp_ack with no held record outstanding");
        end else begin
          bench.acknowledge(bench.held_q.pop_front());
          bench.held_out--;
        end
      end

      // Empty flag
      if (since_reset > 4) begin
        if (accepted_last && trp_empty) begin
          mismatch("trp_empty high in the cycle after an acceptance");
        end
        if (trp_empty && bench.held_out != 0) begin
          mismatch($sformatf("trp_empty high with %0d held records not acknowledged", bench.held_out));
          bench.held_out = 0;
          bench.held_q.delete();
        end
        if (trp_empty && l2.pending.size() != 0) begin
          mismatch("trp_empty high while an L2 read is outstanding");
        end
      end
    end

    // Acceptance
    if (trc_valid != 2'b00 && trc_ready) begin
      if (!rst_mon_n) begin
        mismatch("trace pair accepted during a monitor reset");
      end
      accepted = 1'b1;
      if (armed) begin
        bench.accept_pair(current);
      end
      have_current = 1'b0;
    end else if (trc_valid != 2'b00) begin
      stall_edges++;
    end
    accepted_last = accepted;

    // Held commit is released by the acknowledge or by trp_empty
    if (since_reset == 0) begin
      bench.held_out = 0;
    end

    // Next offer
    if (!have_current && bench.offer_q.size() > 0) begin
      current      = bench.offer_q.pop_front();
      have_current = 1'b1;
      gap_left     = current.gap;
    end
    if (have_current && bench.held_out == 0 && gap_left > 0) begin
      gap_left--;
    end
    if (have_current && bench.held_out == 0 && gap_left == 0) begin
      trc_valid <= current.valid;
      trc_rec0  <= current.rec0;
      trc_rec1  <= current.rec1;
    end else begin
      trc_valid <= 2'b00;
    end

    // Trap acknowledge from the core
    trap_age = trp_trap ? trap_age + 1 : 0;
    case (pack_mode)
      0:       trp_pack <= 1'b1;
      1:       trp_pack <= trp_trap && (trap_age > pack_delay);
      2:       trp_pack <= 1'b0;
      default: trp_pack <= 1'($urandom_range(1));
    endcase

    drained = (bench.offer_q.size() == 0) && !have_current;
    if (drained && trp_empty && l2.idle() && bench.held_out == 0 && since_reset > 4) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end

    prev_trap  = trp_trap && rst_mon_n;
    prev_pack  = trp_pack;
    prev_cause = trp_cause;
    prev_pc    = trp_pc;
  end

  // Port gating while the monitor is in reset
  always @(negedge clk_mon) begin
    if (armed && !rst_mon_n) begin
      if (trc_ready) begin
        mismatch("trc_ready high during a monitor reset");
      end
      if (l2_req_valid) begin
        mismatch("l2_req_valid high during a monitor reset");
      end
      if (l2_rsp_ready) begin
        mismatch("l2_rsp_ready high during a monitor reset");
      end
      if (!trp_empty) begin
        mismatch("trp_empty low during a monitor reset");
      end
    end
    if (armed && rst_mon_n && since_reset > 4) begin
      if ($isunknown({trc_ready, trp_trap, trp_ack, trp_empty, l2_req_valid, l2_rsp_ready})) begin
        mismatch("unknown value on a control output");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  event apb_setup_edge;
  event apb_start_edge;

  // Requests go to one master process, so each call site stays small
  bit          apb_request   = 1'b0;
  bit          apb_req_write = 1'b0;
  logic [11:0] apb_req_addr  = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [31:0] apb_rsp_rdata = '0;
  bit          apb_rsp_err   = 1'b0;
  bit          apb_rsp_abort = 1'b0;

  // Release time of the APB reset, to find an access that starts in the first cycle after it
  real apb_release_ns = -100.0;

  always @(posedge rst_apb_n) begin
    apb_release_ns = $realtime;
  end

  initial begin : apb_master
    int waits;
    bit first;
    forever begin
      wait (apb_request);
      apb_rsp_rdata = '0;
      apb_rsp_err   = 1'b0;
      apb_rsp_abort = 1'b0;
      @(posedge clk_apb);
      first = rst_apb_n && $realtime - apb_release_ns < 5.0;
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= apb_req_write;
      apb_paddr   <= apb_req_addr;
      apb_pwdata  <= apb_req_wdata;
      -> apb_start_edge;
      @(posedge clk_apb);
      -> apb_setup_edge;
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge clk_apb);
        if (!rst_apb_n) begin
          apb_rsp_abort = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_rsp_rdata = apb_prdata;
          apb_rsp_err   = apb_pslverr;
          if (first && waits < 3) begin
            mismatch($sformatf("first APB access after an APB reset completed after %0d wait states", waits));
          end
          break;
        end
        waits++;
        if (waits > 200) begin
          mismatch($sformatf("APB access to %h never completed", apb_req_addr));
          apb_rsp_abort = 1'b1;
          break;
        end
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_request  = 1'b0;
    end
  end

  // An access may end with an error until its setup phase begins at the fourth clk_apb edge
  // after a monitor reset is released, so accesses that must complete wait for that edge.
  int apb_edges_released = 100;

  always @(negedge rst_mon_n) begin
    apb_edges_released = 0;
  end

  always @(posedge clk_apb) begin
    if (!rst_mon_n) begin
      apb_edges_released = 0;
    end else if (apb_edges_released < 100) begin
      apb_edges_released++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit aborted);
    wait (!apb_request);
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_request   = 1'b1;
    wait (!apb_request);
    rdata   = apb_rsp_rdata;
    err     = apb_rsp_err;
    aborted = apb_rsp_abort;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    wait (rst_mon_n && apb_edges_released >= 3);
    apb_transfer(1'b1, addr, data, rdata, err, aborted);
    if (err || aborted) begin
      mismatch($sformatf("APB write %h to %h ended with error %0d", data, addr, err));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit aborted;
    wait (rst_mon_n && apb_edges_released >= 3);
    apb_transfer(1'b0, addr, '0, data, err, aborted);
    if (err || aborted) begin
      mismatch($sformatf("APB read of %h ended with error", addr));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) begin
      mismatch($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    apb_transfer(write, addr, wdata, rdata, err, aborted);
    if (!err) begin
      mismatch($sformatf("APB %s of %h ended without pslverr", write ? "write" : "read", addr));
    end
    if (!write && rdata !== 32'h0) begin
      mismatch($sformatf("APB read of %h with pslverr returned %h, expected 0", addr, rdata));
    end
  endtask

  // ==========================================================================
  // Configuration, kept equal in the model
  // ==========================================================================
  function automatic bit monitor_idle();
    return bench.offer_q.size() == 0 && !have_current && trp_empty;
  endfunction

  task automatic set_policy(input int cls, input logic [1:0] fwd, input logic [2:0] prop,
                            input logic [1:0] mem, input logic [3:0] check);
    policy_t p;
    if (!monitor_idle()) begin
      mismatch("bench: policy changed while records are in flight");
    end
    p.fwd   = fwd;
    p.prop  = prop;
    p.mem   = mem;
    p.check = check;
    apb_write(RegPolicy + 12'(4 * cls), {21'h0, p});
    model.policy[cls] = p;
  endtask

  task automatic set_tag_map(input logic [39:0] base, input logic [2:0] shift);
    if (!monitor_idle()) begin
      mismatch("bench: tag map changed while records are in flight");
    end
    apb_write(RegTagBaseLo, base[31:0]);
    apb_write(RegTagBaseHi, {24'h0, base[39:32]});
    apb_write(RegTagShift, {29'h0, shift});
    model.tag_base  = base;
    model.tag_shift = shift;
  endtask

  task automatic standard_policies();
    int      classes [$];
    policy_t entries [$];
    classes = '{ClsNop, ClsImm, ClsUnion, ClsCopy, ClsLoad, ClsLoadChk, ClsStore,
                ClsStoreChk, ClsTagWrite, ClsCheck, ClsCheck2, ClsColor, ClsHeld,
                ClsHeldLoad, ClsIgnore, ClsIfRoom, ClsSweep, ClsClear, ClsAll, ClsUninit};
    entries = '{
      '{check: 4'b0000, mem: MemNone, prop: PropNone, fwd: FwdStall},
      '{check: 4'b0000, mem: MemNone, prop: PropImm, fwd: FwdStall},
      '{check: 4'b0000, mem: MemNone, prop: PropUnion, fwd: FwdStall},
      '{check: 4'b0001, mem: MemNone, prop: PropCopy, fwd: FwdStall},
      '{check: 4'b0000, mem: MemLoad, prop: PropLoad, fwd: FwdStall},
      '{check: 4'b1100, mem: MemLoad, prop: PropLoad, fwd: FwdStall},
      '{check: 4'b0000, mem: MemStore, prop: PropNone, fwd: FwdStall},
      '{check: 4'b1010, mem: MemStore, prop: PropLoad, fwd: FwdStall},
      '{check: 4'b0000, mem: MemTagWrite, prop: PropNone, fwd: FwdStall},
      '{check: 4'b0001, mem: MemNone, prop: PropNone, fwd: FwdStall},
      '{check: 4'b0010, mem: MemNone, prop: PropUnion, fwd: FwdStall},
      '{check: 4'b1000, mem: MemNone, prop: PropNone, fwd: FwdStall},
      '{check: 4'b0001, mem: MemNone, prop: PropUnion, fwd: FwdHold},
      '{check: 4'b0100, mem: MemLoad, prop: PropLoad, fwd: FwdHold},
      '{check: 4'b1111, mem: MemStore, prop: PropImm, fwd: FwdIgnore},
      '{check: 4'b0001, mem: MemNone, prop: PropNone, fwd: FwdIfRoom},
      '{check: 4'b0000, mem: MemLoad, prop: PropNone, fwd: FwdStall},
      '{check: 4'b0000, mem: MemNone, prop: PropClear, fwd: FwdStall},
      '{check: 4'b1111, mem: MemLoad, prop: PropUnion, fwd: FwdStall},
      '{check: 4'b0100, mem: MemLoad, prop: PropLoad, fwd: FwdStall}
    };
    foreach (classes[i]) begin
      set_policy(classes[i], entries[i].fwd, entries[i].prop, entries[i].mem, entries[i].check);
    end
  endtask

  // Counters and the bench's own tallies start together
  task automatic clear_counters();
    for (int a = int'(RegRecords); a <= int'(RegWritebacks); a += 4) begin
      apb_write(12'(a), 32'h0);
    end
    bench.n_forwarded    = 0;
    bench.n_ifroom       = 0;
    bench.n_ifroom_fail  = 0;
    bench.n_predicted    = 0;
    bench.n_reported     = 0;
    bench.n_reported_ifr = 0;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic cycles(input int n);
    repeat (n) @(posedge clk_mon);
  endtask

  // The core process keeps drained and idle_cycles; the watchdog reports a hang
  task automatic wait_drained();
    repeat (2) @(posedge clk_mon);
    wait (drained);
  endtask

  task automatic wait_idle();
    repeat (2) @(posedge clk_mon);
    wait (idle_cycles >= 4);
  endtask

  // ==========================================================================
  // Bring-up and end-of-test checks
  // ==========================================================================
  task automatic power_on_reset();
    rst_mon_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    #40.3;
    rst_fab_n = 1'b1;
    #3.1;
    rst_apb_n = 1'b1;
    #2.2;
    rst_mon_n = 1'b1;
    cycles(8);
    armed      = 1'b1;
    ring_armed = 1'b1;
  endtask

  task automatic init_registers();
    for (int r = 0; r < NumRegs; r += 2) begin
      bench.push(bench.r_imm(r, 8'($urandom())), bench.r_imm(r + 1, 8'($urandom())));
    end
    wait_idle();
  endtask

  // Queue-limit steps use the entry count that the design reports
  task automatic read_config();
    logic [31:0] value;
    apb_read(RegConfig, value);
    $display("CONFIG: %0d miss queue entries", value);
    if (value < EntriesMin || value > EntriesMax) begin
      mismatch($sformatf("CONFIG reads %0d miss queue entries, outside %0d to %0d", value, EntriesMin,
                         EntriesMax));
      value = (value < EntriesMin) ? EntriesMin : EntriesMax;
    end
    bench.entries = int'(value);
    l2.id_limit   = int'(value);
  endtask

  task automatic bring_up();
    power_on_reset();
    read_config();
    apb_expect(RegId, IdValue, "identification");
    standard_policies();
    clear_counters();
    init_registers();
  endtask

  // Register tags (taint and user bits) go to memory, colors to traps
  task automatic dump_registers();
    for (int r = 0; r < NumRegs; r += 2) begin
      bench.push(bench.r_store(r, bench.tag_byte(DumpTag, 0, r / 32, (r / 8) % 4, r % 8)),
           bench.r_store(r + 1, bench.tag_byte(DumpTag, 0, (r + 1) / 32, ((r + 1) / 8) % 4, (r + 1) % 8)));
    end
    for (int r = 0; r < NumRegs; r++) begin
      bench.push1(bench.rec(ClsColor, 0, r, 0, '0, OpNone, 8'h00, 1'b0, 1'b1, 1'b0), 2);
    end
    wait_idle();
  endtask

  // Two new lines in every set that holds state push every dirty line out
  task automatic sweep_cache();
    bit touched [256];
    int delay_min;
    int delay_max;
    foreach (touched[i]) touched[i] = 1'b0;
    foreach (model.mem[a]) begin
      touched[{a[12:7], a[6:5]}] = 1'b1;
    end
    delay_min    = l2.delay_min;
    delay_max    = l2.delay_max;
    l2.delay_min = 2;
    l2.delay_max = 6;
    for (int i = 0; i < 256; i++) begin
      if (touched[i]) begin
        bench.push(bench.r_sweep(bench.tag_byte(SweepTag0, i / 4, i % 4)),
                   bench.r_sweep(bench.tag_byte(SweepTag1, i / 4, i % 4)));
      end
    end
    wait_idle();
    l2.delay_min = delay_min;
    l2.delay_max = delay_max;
  endtask

  // Reported traps plus lost failures account for every predicted failure
  task automatic check_accounting();
    logic [31:0] lost;
    logic [31:0] dropped;
    logic [31:0] records;
    int          ifroom_forwarded;
    int          low;
    int          high;
    int          traps;
    apb_read(RegTrapsLost, lost);
    apb_read(RegDropped, dropped);
    apb_read(RegRecords, records);
    ifroom_forwarded = bench.n_ifroom - int'(dropped);
    if (ifroom_forwarded < 0) begin
      mismatch($sformatf("DROPPED %0d exceeds the %0d policy-1 records", dropped, bench.n_ifroom));
    end
    if (int'(records) != bench.n_forwarded + ifroom_forwarded) begin
      mismatch($sformatf("RECORDS %0d, expected %0d forwarded records", records,
                         bench.n_forwarded + ifroom_forwarded));
    end
    // Policy-1 failures are known only as a range when some policy-1 records pass
    low    = bench.n_predicted + ((bench.n_ifroom_fail > int'(dropped)) ? bench.n_ifroom_fail - int'(dropped) : 0);
    high   = bench.n_predicted + ((bench.n_ifroom_fail < ifroom_forwarded) ? bench.n_ifroom_fail : ifroom_forwarded);
    traps  = bench.n_reported + bench.n_reported_ifr;
    if (traps + int'(lost) < low || traps + int'(lost) > high) begin
      mismatch($sformatf("traps %0d + TRAPS_LOST %0d, expected %0d to %0d predicted failures",
                         traps, lost, low, high));
    end
    if (bench.n_acked != bench.n_held) begin
      mismatch($sformatf("%0d held records, %0d acknowledged", bench.n_held, bench.n_acked));
    end
    $display("accounting: %0d forwarded, %0d policy-1 (%0d dropped), %0d predicted failures, %0d traps, %0d lost, %0d held",
             bench.n_forwarded, bench.n_ifroom, dropped, bench.n_predicted + bench.n_ifroom_fail, traps, lost,
             bench.n_held);
  endtask

  task automatic end_of_test();
    wait_idle();
    pack_mode = 0;
    cycles(4);
    set_tag_map(40'h0, 3'd2);
    dump_registers();
    sweep_cache();
    bench.compare_memory();
    check_accounting();
    apb_expect(RegStatus, 32'h1, "idle status");
  endtask

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  task automatic read_counter(input logic [11:0] addr, output int value);
    logic [31:0] data;
    apb_read(addr, data);
    value = int'(data);
  endtask

  // Accept to trap for one failing record at an idle monitor
  task automatic probe_latency(input record_t r, input logic [1:0] slot, output int latency);
    wait_idle();
    pack_mode    = 0;
    bench.last_latency = -1;
    if (slot == 2'b10) begin
      bench.push(bench.r_nop(), r, 2'b10);
    end else begin
      bench.push1(r);
    end
    wait_idle();
    cycles(4);
    latency = bench.last_latency;
    if (latency < 0) begin
      mismatch("latency probe: no trap seen");
    end
  endtask

  task automatic hit_latency_figure();
    logic [39:0] line;
    int          latency;
    int          worst;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      line = bench.tag_byte(bench.new_tag(), 33, bank);
      bench.preload_line(line[39:5], InitClear);
      bench.push1(bench.r_load(59, line));
      wait_idle();
      for (int slot = 1; slot <= 2; slot++) begin
        probe_latency(bench.rec(ClsUninit, 58, 0, 0, line + 40'($urandom_range(31)), OpNone, 8'h00, 1'b1,
                                1'b0, 1'b0),
                      2'(slot), latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    probe_latency(bench.r_check(60), 2'b01, latency);
    $display("accept to trap without memory op: %0d cycles", latency);
    $display("FIGURE hit_trap_latency %0d", worst);
    if (worst > 9) begin
      mismatch($sformatf("hit trap latency %0d cycles exceeds 9", worst));
    end
  endtask

  task automatic taint_registers();
    bench.push(bench.r_imm(60, 8'h03), bench.r_imm(61, 8'h02));
    bench.push(bench.r_imm(62, 8'h52), bench.r_imm(63, 8'h53));
  endtask

  // ==========================================================================
  // policies: forward policies, FIFO full and empty, drops, held records
  // ==========================================================================
  task automatic test_policies();
    logic [31:0] status;
    logic [31:0] dropped;
    record_t     slots [2];
    int          stalls;
    logic [39:0] line;

    taint_registers();

    // Every policy at an empty FIFO
    for (int i = 0; i < 60; i++) begin
      for (int k = 0; k < 2; k++) begin
        case ($urandom_range(5))
          0:       slots[k] = bench.rec(ClsIgnore, $urandom_range(59), 60, 60, bench.tag_byte(5, 1, 1),
                                        OpTaint, 8'hFF);
          1:       slots[k] = bench.rec(ClsIfRoom, 0, 60, 0, '0, OpNone, 8'h00, 1'b0, 1'b1, 1'b0);
          2:       slots[k] = bench.r_union($urandom_range(59), $urandom_range(63), $urandom_range(63));
          3:       slots[k] = bench.rec(ClsHeld, $urandom_range(59), $urandom_range(63), $urandom_range(63));
          4:       slots[k] = bench.r_check($urandom_range(63));
          default: slots[k] = bench.r_imm($urandom_range(59), bench.tag_value($urandom_range(1)));
        endcase
      end
      bench.push(slots[0], slots[1], 2'($urandom_range(3, 1)), $urandom_range(2));
    end
    wait_idle();
    apb_expect(RegDropped, 32'h0, "no drops at an empty FIFO");
    apb_expect(RegStatus, 32'h1, "FIFO empty");

    // FIFO full: a parked miss keeps every entry behind it
    l2.hold = 1'b1;
    line    = bench.tag_byte(bench.new_tag(), 2, 0);
    bench.push1(bench.r_load(10, line));
    for (int i = 0; i < 90; i++) begin
      bench.push(bench.rec(ClsIfRoom, 0, 60, 0, '0, OpNone, 8'h00, 1'b0, 1'b1, 1'b0),
           bench.rec(ClsIfRoom, 0, 60, 0, '0, OpNone, 8'h00, 1'b0, 1'b1, 1'b0));
    end
    for (int i = 0; i < 8; i++) begin
      bench.push(bench.r_union(20 + i, 60, 61), bench.r_check(61));
    end
    while (bench.offer_q.size() > 6) begin
      @(posedge clk_mon);
    end
    stalls = stall_edges;
    cycles(40);
    if (stall_edges - stalls < 30) begin
      mismatch("policy-2 pair was not held back at a full FIFO");
    end
    apb_read(RegStatus, status);
    if ((status & ~32'h2) !== ((32'd1 << 10) | (32'd64 << 3) | 32'h4)) begin
      mismatch($sformatf("STATUS %h at a full FIFO, expected one busy entry, 64 entries, full", status));
    end
    apb_read(RegDropped, dropped);
    if (dropped == 0) begin
      mismatch("no policy-1 record dropped at a full FIFO");
    end
    l2.hold = 1'b0;
    wait_idle();
    apb_expect(RegStatus, 32'h1, "FIFO empty after the drain");

    // Held records, alone, in pairs and behind a parked failing miss
    for (int i = 0; i < 30; i++) begin
      slots[0] = bench.rec(ClsHeld, $urandom_range(40, 59), $urandom_range(60, 63), $urandom_range(60, 63));
      slots[1] = ($urandom_range(1) == 1) ? bench.rec(ClsHeld, $urandom_range(40, 59),
                                                      $urandom_range(60, 63), 61)
                                          : bench.r_check($urandom_range(60, 63));
      bench.push(slots[0], slots[1], 2'($urandom_range(3, 1)), $urandom_range(3));
    end
    for (int i = 0; i < 6; i++) begin
      l2.delay_min = 30;
      l2.delay_max = 30;
      line         = bench.tag_byte(bench.new_tag(), 3 + i, i % 4);
      bench.push1(bench.r_load(11, line, ClsUninit));
      bench.push(bench.r_nop(), bench.rec(ClsHeld, 12, 60, 61), 2'($urandom_range(3, 1)));
      bench.push(bench.rec(ClsHeldLoad, 13, 0, 0, line + 1), bench.r_check(11));
      wait_idle();
    end
    l2.delay_min = 20;
    l2.delay_max = 20;

  endtask

  // ==========================================================================
  // deps: dependences in and across pairs, store forwarding (R1)
  // ==========================================================================
  task automatic test_deps();
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    logic [39:0] first;
    logic [39:0] second;
    record_t     stream [$];
    record_t     slots [2];

    taint_registers();
    a = bench.tag_byte(bench.new_tag(), 3, 0);
    b = bench.tag_byte(bench.new_tag(), 3, 1);
    c = bench.tag_byte(bench.new_tag(), 9, 2);
    bench.preload_line(a[39:5], InitRandom);
    bench.preload_line(b[39:5], InitSet);
    bench.preload_line(c[39:5], InitSet);
    bench.push(bench.r_load(50, a), bench.r_load(51, b));
    bench.push1(bench.r_load(52, c));
    wait_idle();

    // Dependent chains over six registers
    for (int i = 0; i < 120; i++) begin
      for (int k = 0; k < 2; k++) begin
        case ($urandom_range(6))
          0:       slots[k] = bench.r_imm($urandom_range(1, 6), 8'($urandom()));
          1:       slots[k] = bench.rec(ClsCopy, $urandom_range(1, 6), $urandom_range(1, 6), 0, '0,
                                  4'($urandom_range(3)), 8'($urandom()));
          2:       slots[k] = bench.rec(ClsCheck2, $urandom_range(1, 6), $urandom_range(1, 6),
                                        $urandom_range(1, 6),
                                  '0, 4'($urandom_range(3)), 8'($urandom()));
          3:       slots[k] = bench.r_check($urandom_range(1, 6));
          4:       slots[k] = bench.rec(ClsClear, $urandom_range(1, 6), 0, 0, '0, 4'($urandom_range(3)),
                                        8'($urandom()));
          default: slots[k] = bench.r_union($urandom_range(1, 6), $urandom_range(1, 6), $urandom_range(1, 6),
                                      4'($urandom_range(3)), 8'($urandom()));
        endcase
      end
      bench.push(slots[0], slots[1], 2'b11, ($urandom_range(3) == 0) ? $urandom_range(3) : 0);
    end
    wait_idle();

    // Store, then a load or store on the same tag word at slot 1 and pair distances 0 to 4
    for (int d = 0; d <= 4; d++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int kind = 0; kind < 6; kind++) begin
          if (d == 0 && slot == 0) begin
            continue;
          end
          first  = a + 40'($urandom_range(31));
          second = {first[39:3], (kind % 2 == 0) ? first[2:0] : 3'($urandom())};
          bench.push(bench.r_imm(20, bench.tag_value($urandom_range(1))),
                     bench.r_imm(21, bench.tag_value($urandom_range(1))), 2'b11, 3);
          stream.delete();
          stream.push_back((kind < 4) ? bench.r_store(20, first) : bench.r_tagw(first, 8'($urandom())));
          for (int f = 0; f < 2 * d + slot - 1; f++) begin
            stream.push_back(($urandom_range(1) == 0) ? bench.r_union(30 + f % 4, 1, 2)
                                                      : bench.r_load(34, c + 40'($urandom_range(31))));
          end
          case (kind % 4)
            0, 1:    stream.push_back(bench.r_load(22, second, ClsLoadChk, 62));
            default: stream.push_back(bench.r_store(21, second, ClsStoreChk, 62));
          endcase
          stream.push_back(bench.r_check(22));
          stream.push_back(bench.r_load(23, second, ClsLoadChk, 63));
          stream.push_back(bench.r_check(23));
          bench.push_stream(stream);
        end
      end
    end
    wait_idle();

    // A store that drains between a load's bank read and its execute
    for (int g = 0; g < 12; g++) begin
      for (int pressure = 0; pressure < 3; pressure++) begin
        first = a + 40'($urandom_range(31));
        bench.push(bench.r_imm(20, bench.tag_value(g % 2)), bench.r_imm(21, bench.tag_value(pressure % 2)),
                   2'b11, 2);
        for (int s = 0; s < pressure; s++) begin
          bench.push1(bench.r_store(21, bench.tag_byte(int'(a[39:13]), 3 + s, 0, s, 0) ^ 40'(128 * (s + 1))));
        end
        bench.push1(bench.r_store(20, first));
        bench.push1(bench.r_load(22, first, ClsLoadChk, 62), g);
        bench.push1(bench.r_check(22));
      end
    end
    wait_idle();

  endtask

  // ==========================================================================
  // misses: secondary misses, queue limits, dirty victims, parked readers (R2, R3, R4)
  // ==========================================================================
  task automatic test_misses();
    logic [39:0] line;
    logic [39:0] at [4];
    int          registers [4];
    int          order [4];
    logic [31:0] status;
    logic [39:0] victim;
    logic [39:0] other;
    logic [39:0] target;
    record_t     stream [$];
    int          misses0;
    int          misses1;
    int          squashes0;
    int          squashes1;
    int          writebacks;
    int          tag;

    taint_registers();

    // Records to one missing line while the L2 holds its answer: all park until
    // the pool is full, and the next record is squashed
    read_counter(RegMisses, misses0);
    read_counter(RegSquashes, squashes0);
    line = bench.tag_byte(bench.new_tag(), 10, 0);
    bench.preload_line(line[39:5], InitSet);
    l2.hold = 1'b1;
    for (int i = 0; i < ParkSlots; i++) begin
      bench.push1(bench.r_load(1 + i, line + 8 * (i % 4) + i / 4));
    end
    wait_drained();
    cycles(30);
    read_counter(RegSquashes, squashes1);
    if (squashes1 != squashes0) begin
      mismatch($sformatf("%0d records to one missing line caused %0d squashes before the pool was full",
                         ParkSlots, squashes1 - squashes0));
    end
    bench.push1(bench.r_check(1));
    wait_drained();
    cycles(30);
    read_counter(RegSquashes, squashes1);
    if (squashes1 - squashes0 != 1) begin
      mismatch($sformatf("a record parking in a full pool caused %0d squashes", squashes1 - squashes0));
    end
    l2.hold = 1'b0;
    wait_idle();
    read_counter(RegMisses, misses1);
    read_counter(RegSquashes, squashes1);
    if (misses1 - misses0 != 1) begin
      mismatch($sformatf("one missing line allocated %0d entries", misses1 - misses0));
    end

    // A full queue: one miss per entry waits, the next miss is squashed and held
    misses0   = misses1;
    squashes0 = squashes1;
    l2.hold   = 1'b1;
    for (int i = 0; i <= bench.entries; i++) begin
      line = bench.tag_byte(bench.new_tag(), 12 + i, i % 4);
      bench.preload_line(line[39:5], InitRandom);
      bench.push1(bench.r_load(8 + i, line, ClsLoadChk, 62));
      if (i >= bench.entries - 1) begin
        wait_drained();
        cycles(30);
        read_counter(RegMisses, misses1);
        read_counter(RegSquashes, squashes1);
        apb_read(RegStatus, status);
        if (misses1 - misses0 != bench.entries) begin
          mismatch($sformatf("%0d misses waiting with %0d entries allocated %0d", i + 1, bench.entries,
                             misses1 - misses0));
        end
        if (squashes1 - squashes0 != i + 1 - bench.entries) begin
          mismatch($sformatf("%0d misses waiting with %0d entries caused %0d squashes", i + 1, bench.entries,
                             squashes1 - squashes0));
        end
        if (int'(status[13:10]) != bench.entries || l2.pending.size() != bench.entries) begin
          mismatch($sformatf("%0d misses waiting: STATUS %h, %0d L2 reads, expected %0d busy entries", i + 1,
                             status, l2.pending.size(), bench.entries));
        end
      end
    end
    l2.hold = 1'b0;
    wait_idle();
    read_counter(RegMisses, misses1);
    read_counter(RegSquashes, squashes1);
    if (misses1 - misses0 != bench.entries + 1 || squashes1 - squashes0 != 1) begin
      mismatch($sformatf("%0d missing lines allocated %0d entries with %0d squashes, expected one squash",
                         bench.entries + 1, misses1 - misses0, squashes1 - squashes0));
    end

    // Cold-line walks with one and two loads per pair
    misses0 = misses1;
    tag     = bench.new_tag();
    for (int i = 0; i < 12; i++) begin
      bench.push(bench.r_load(20 + i % 8, bench.tag_byte(tag, 24 + i, 0)),
                 bench.r_load(28 + i % 8, bench.tag_byte(tag, 24 + i, 1)));
    end
    for (int i = 0; i < 24; i++) begin
      bench.push1(bench.r_load(20 + i % 8, bench.tag_byte(tag, 40 + i / 4, i % 4)));
    end
    for (int i = 0; i < 8; i++) begin
      bench.push(bench.r_load(20, bench.tag_byte(tag, 48 + i, 2)), bench.r_check(20));
    end
    wait_idle();
    read_counter(RegMisses, misses1);
    if (misses1 - misses0 != 56) begin
      mismatch($sformatf("cold-line walk of 56 lines allocated %0d entries", misses1 - misses0));
    end

    // Three misses to one set, in one pair and in consecutive pairs
    misses0   = misses1;
    squashes0 = squashes1;
    bench.push1(bench.r_load(30, bench.tag_byte(bench.new_tag(), 50, 2)));
    bench.push1(bench.r_load(31, bench.tag_byte(bench.new_tag(), 50, 2)));
    bench.push1(bench.r_load(32, bench.tag_byte(bench.new_tag(), 50, 2)));
    wait_idle();
    bench.push(bench.r_load(30, bench.tag_byte(bench.new_tag(), 51, 3)),
               bench.r_load(31, bench.tag_byte(bench.new_tag(), 51, 3)));
    bench.push(bench.r_load(32, bench.tag_byte(bench.new_tag(), 51, 3)), bench.r_check(31));
    wait_idle();
    read_counter(RegMisses, misses1);
    read_counter(RegSquashes, squashes1);
    if (misses1 - misses0 != 6) begin
      mismatch($sformatf("three misses to one set, twice, allocated %0d entries", misses1 - misses0));
    end
    if (squashes1 - squashes0 < 2) begin
      mismatch("third miss to a set with both ways reserved was not squashed");
    end

    // Dirty victim: one write-back, then the line reloads with its stored tags
    victim = bench.tag_byte(bench.new_tag(), 60, 3);
    other  = bench.tag_byte(bench.new_tag(), 60, 3);
    bench.preload_line(victim[39:5], InitRandom);
    bench.push1(bench.r_store(60, victim + 5));
    bench.push1(bench.r_load(33, other));
    wait_idle();
    apb_write(RegMisses, 32'h0);
    apb_write(RegWritebacks, 32'h0);
    bench.push1(bench.r_load(34, bench.tag_byte(bench.new_tag(), 60, 3)));
    bench.push1(bench.r_load(35, bench.tag_byte(bench.new_tag(), 60, 3)));
    wait_idle();
    apb_expect(RegMisses, 32'd2, "two misses evicting both ways");
    apb_expect(RegWritebacks, 32'd1, "one dirty victim written back");
    bench.push1(bench.r_load(36, victim + 5, ClsLoadChk, 62));
    bench.push1(bench.r_check(36));
    wait_idle();

    // Missing load in either lane, then a reader, a writer or a store of its rd 0 to 7 records later
    for (int lane = 0; lane < 2; lane++) begin
      for (int kind = 0; kind < 5; kind++) begin
        for (int distance = 0; distance <= 7; distance++) begin
          line   = bench.tag_byte(bench.new_tag(), 20 + distance, kind % 4);
          target = bench.tag_byte(bench.new_tag(), 30 + distance, (kind + 1) % 4);
          bench.preload_line(line[39:5], InitRandom);
          at[0] = line + 40'($urandom_range(31));
          for (int b = 0; b < 32; b++) begin
            if (model.mem_read(line + 40'(b))[0] != model.regs[40][0]) begin
              at[0] = line + 40'(b);
            end
          end
          stream.delete();
          if (lane == 1) begin
            stream.push_back(bench.r_union(41, 60, 62));
          end
          stream.push_back(bench.r_load(40, at[0], ClsLoadChk, 62));
          for (int f = 0; f < distance; f++) begin
            stream.push_back(bench.r_union(41 + f % 3, 60 + f % 4, 61));
          end
          case (kind)
            0:       stream.push_back(bench.r_union(44, 40, 61));
            1:       stream.push_back(bench.r_imm(40, bench.tag_value($urandom_range(1))));
            2:       stream.push_back(bench.r_store(40, target));
            3:       stream.push_back(bench.rec(ClsCheck2, 44, 61, 40, '0, OpNone, 8'h00));
            default: stream.push_back(bench.r_store(61, target, ClsStoreChk, 40));
          endcase
          stream.push_back(bench.r_check(40));
          stream.push_back(bench.r_check(44));
          stream.push_back(bench.r_load(45, target, ClsLoadChk, 63));
          bench.push_stream(stream, 2);
        end
        wait_idle();
      end
    end

    // Every register as the destination of a missing load in each lane, read while it is pending
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < NumRegs / 4; group++) begin
        stream.delete();
        order = '{0, 1, 2, 3};
        order.shuffle();
        for (int k = 0; k < 4; k++) begin
          registers[k] = 4 * group + k;
          line = bench.tag_byte(bench.new_tag(), 40 + k, k);
          bench.preload_line(line[39:5], InitRandom);
          l2.line_delay[line[39:5]] = 4 + 10 * order[k];

          // A byte whose taint differs from the register's old tag
          at[k] = line;
          for (int b = 0; b < 32; b++) begin
            if (model.mem_read(line + 40'(b))[0] != model.regs[registers[k]][0]) begin
              at[k] = line + 40'(b);
            end
          end
        end
        if (pass == 1) begin
          stream.push_back(bench.r_nop());
        end
        for (int k = 0; k < 4; k++) begin
          stream.push_back(bench.r_load(registers[k], at[k]));
        end
        stream.push_back(bench.r_check(registers[0]));
        stream.push_back(bench.rec(ClsCheck2, 0, registers[2], registers[1], '0, OpNone, 8'h00, 1'b0));
        stream.push_back(bench.rec(ClsCopy, registers[0], registers[3], 0));
        stream.push_back(bench.r_check(registers[2]));
        stream.push_back(bench.r_check(registers[0]));
        bench.push_stream(stream, 2);
        wait_idle();
        l2.line_delay.delete();
      end
    end
    taint_registers();
    wait_idle();

    // Dirty victim with stores to it 1 and 8 pairs after the miss, then eviction and reload (R4)
    for (int after = 1; after <= 8; after += 7) begin
      victim = bench.tag_byte(bench.new_tag(), 61, after % 4);
      other  = bench.tag_byte(bench.new_tag(), 61, after % 4);
      bench.preload_line(victim[39:5], InitSet);
      bench.preload_line(other[39:5], InitSet);
      bench.push1(bench.r_store(61, victim));
      bench.push1(bench.r_load(46, other));
      wait_idle();
      bench.push1(bench.r_load(46, other + 1));
      bench.push1(bench.r_load(47, bench.tag_byte(bench.new_tag(), 61, after % 4)));
      for (int p = 1; p < after; p++) begin
        bench.push(bench.r_union(48, 60, 61), bench.r_nop());
      end
      bench.push(bench.r_store(60, victim + 2), bench.r_store(62, victim + 9));
      bench.push(bench.r_load(49, bench.tag_byte(bench.new_tag(), 61, after % 4)),
                 bench.r_load(50, bench.tag_byte(bench.new_tag(), 61, after % 4)));
      bench.push(bench.r_load(51, victim + 2, ClsLoadChk, 63), bench.r_check(51));
      bench.push1(bench.r_load(52, victim + 9, ClsLoadChk, 62));
      wait_idle();
    end

    // Load and store to an evicted line 1 to 3 pairs later
    for (int distance = 1; distance <= 3; distance++) begin
      for (int store = 0; store < 2; store++) begin
        victim = bench.tag_byte(bench.new_tag(), 62, distance);
        other  = bench.tag_byte(bench.new_tag(), 62, distance);
        bench.preload_line(victim[39:5], InitSet);
        bench.push1(bench.r_store(60, victim + 3));
        bench.push1(bench.r_load(53, other));
        wait_idle();
        bench.push1(bench.r_load(53, other + 4));
        bench.push1(bench.r_load(54, bench.tag_byte(bench.new_tag(), 62, distance)));
        for (int p = 1; p < distance; p++) begin
          bench.push(bench.r_nop(), bench.r_union(55, 60, 62));
        end
        if (store == 1) begin
          bench.push1(bench.r_store(61, victim + 3));
        end else begin
          bench.push(bench.r_load(56, victim + 3, ClsLoadChk, 62), bench.r_check(56));
        end
        bench.push1(bench.r_load(57, victim + 3, ClsLoadChk, 63));
        wait_idle();
      end
    end

    pool_long_lists();
    pool_two_entries();

  endtask

  // ==========================================================================
  // misses: the shared pool of parked records
  // ==========================================================================

  // Lists of 2 to 16 records, one miss each, with stores and tag writes that
  // younger records of the same pair, the next pair and later pairs read back
  task automatic pool_long_lists();
    logic [39:0] line;
    logic [39:0] at;
    logic [39:0] stored;
    logic [39:0] written;
    int          misses0;
    int          misses1;
    int          squashes0;
    int          squashes1;

    for (int n = 2; n <= ParkSlots; n++) begin
      read_counter(RegMisses, misses0);
      read_counter(RegSquashes, squashes0);
      line = bench.tag_byte(bench.new_tag(), 40 + n % 16, n % 4);
      bench.preload_line(line[39:5], InitRandom);
      l2.hold = 1'b1;
      bench.push1(bench.r_load(1, line, ClsLoadChk, 62));
      stored  = line;
      written = line;
      for (int i = 1; i < n - 1; i++) begin
        at = line + 40'(8 * ((i / 2) % 4) + i % 8);
        case (i % 4)
          1: begin
            bench.push1(bench.r_store(60 + i % 3, at));
            stored = at;
          end
          2: begin
            bench.push1(bench.r_tagw(at, bench.tag_value(i % 2)));
            written = at;
          end
          3:       bench.push1(bench.r_load(1 + i, written, ClsLoadChk, 63));
          default: bench.push1(bench.r_load(1 + i, (i / 4) % 2 == 0 ? stored : written, ClsLoadChk, 61));
        endcase
      end

      // The last record parks for a register of the first
      bench.push1(bench.r_union(20, 1, 62));
      wait_drained();
      cycles(30);
      read_counter(RegSquashes, squashes1);
      if (squashes1 != squashes0) begin
        mismatch($sformatf("a list of %0d records caused %0d squashes while parking", n,
                           squashes1 - squashes0));
      end
      l2.hold = 1'b0;
      wait_idle();
      bench.push1(bench.r_check(20));
      bench.push1(bench.r_load(30, line + 40'($urandom_range(31)), ClsLoadChk, 20));
      wait_idle();
      read_counter(RegMisses, misses1);
      if (misses1 - misses0 != 1) begin
        mismatch($sformatf("a list of %0d records allocated %0d entries", n, misses1 - misses0));
      end
    end
  endtask

  // Two entries fill the pool between them. A miss to the second line is
  // refused, in flight behind the park that takes the last slot or as lane 1
  // behind lane 0's, and returns when the first entry has replayed.
  task automatic pool_two_entries();
    logic [39:0] first;
    logic [39:0] second;
    int          misses0;
    int          misses1;
    int          squashes0;
    int          squashes1;

    for (int form = 0; form < 2; form++) begin
      read_counter(RegMisses, misses0);
      read_counter(RegSquashes, squashes0);
      first  = bench.tag_byte(bench.new_tag(), 56 + form, 0);
      second = bench.tag_byte(bench.new_tag(), 56 + form, 1);
      bench.preload_line(first[39:5], InitRandom);
      bench.preload_line(second[39:5], InitRandom);
      l2.line_delay[first[39:5]]  = 60;
      l2.line_delay[second[39:5]] = 200;
      bench.push1(bench.r_load(1, first));
      bench.push1(bench.r_load(2, second));
      for (int i = 2; i < ParkSlots - 1; i++) begin
        bench.push1(bench.r_load(1 + i, (i % 3 == 0 ? second : first) + 40'(i % 32)));
      end
      if (form == 0) begin
        bench.push1(bench.r_load(40, first + 40'(31)));
        bench.push1(bench.r_load(41, second + 40'(31), ClsLoadChk, 62));
      end else begin
        bench.push(bench.r_load(40, first + 40'(31)), bench.r_load(41, second + 40'(31), ClsLoadChk, 62));
      end
      bench.push1(bench.r_check(41));
      wait_idle();
      l2.line_delay.delete();
      read_counter(RegMisses, misses1);
      read_counter(RegSquashes, squashes1);
      if (misses1 - misses0 != 2 || squashes1 - squashes0 != 1) begin
        mismatch($sformatf("two entries filling the pool (form %0d): %0d misses, %0d squashes, expected 2 and 1",
                           form, misses1 - misses0, squashes1 - squashes0));
      end
    end
  endtask

  // ==========================================================================
  // traps: causes, acknowledge timing, lost failures, latency
  // ==========================================================================
  task automatic test_traps();
    logic [39:0] line;
    logic [3:0]  masks [5];
    int          lost0;
    int          lost1;
    logic [31:0] status;
    logic [31:0] older;

    taint_registers();
    wait_idle();
    masks = '{4'b1111, 4'b1110, 4'b1100, 4'b1000, 4'b1011};
    for (int m = 0; m < 4; m++) begin
      set_policy(24 + m, FwdStall, PropLoad, MemLoad, masks[m]);
    end
    set_policy(28, FwdStall, PropNone, MemNone, masks[4]);
    set_policy(29, FwdHold, PropNone, MemLoad, 4'b1111);

    line = bench.tag_byte(bench.new_tag(), 17, 1);
    bench.preload_line(line[39:5], InitRandom);
    bench.push1(bench.r_load(40, line));
    wait_idle();

    // Every cause, one failure at a time
    for (int rs1 = 60; rs1 <= 63; rs1++) begin
      for (int rs2 = 60; rs2 <= 63; rs2++) begin
        for (int c = 24; c <= 29; c++) begin
          bench.push1(bench.rec(c, 41, rs1, rs2, line + 40'($urandom_range(31))), 3);
        end
      end
    end
    wait_idle();

    hit_latency_figure();

    // Acknowledge after 0 to 5 cycles, then at random
    for (int d = 0; d <= 6; d++) begin
      pack_mode  = (d == 6) ? 3 : 1;
      pack_delay = d;
      for (int i = 0; i < 16; i++) begin
        bench.push(bench.rec(24 + $urandom_range(3), 42, 60 + $urandom_range(3), 60 + $urandom_range(3),
                 line + 40'($urandom_range(31))),
             bench.r_check(60 + $urandom_range(3)), 2'($urandom_range(3, 1)), $urandom_range(4));
      end
      wait_idle();
    end

    // Failures while a trap is pending are counted, not reported
    pack_mode = 2;
    read_counter(RegTrapsLost, lost0);
    bench.push1(bench.r_check(60));
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      bench.push1(bench.r_check(60), $urandom_range(3));
    end
    bench.push(bench.r_check(61), bench.r_check(62));
    wait_idle();
    read_counter(RegTrapsLost, lost1);
    if (lost1 - lost0 != 10) begin
      mismatch($sformatf("TRAPS_LOST grew by %0d for 10 failures behind a pending trap", lost1 - lost0));
    end
    apb_read(RegStatus, status);
    if (status[1:0] !== 2'b11) begin
      mismatch($sformatf("STATUS %h with a pending trap at an idle monitor", status));
    end
    if (!trp_trap) begin
      mismatch("trap fell without trp_pack");
    end
    pack_mode = 0;
    cycles(3);

    // Two failures in one pair: the older one is reported
    for (int i = 0; i < 8; i++) begin
      older = 32'h0001_0000 + 32'((bench.pc_count + 1) << 2);
      bench.push(bench.r_check(60), bench.rec(28, 0, 60, 60), 2'b11, 3);
      wait_idle();
      if (bench.last_trap_pc != older) begin
        mismatch($sformatf("pair with two failures reported pc %h, expected the older %h",
                           bench.last_trap_pc, older));
      end
    end

    // Held failing records show their trap by their acknowledge
    for (int i = 0; i < 12; i++) begin
      bench.push(bench.rec(ClsHeld, 43, 60 + $urandom_range(3), 61),
                 bench.rec(29, 0, 60 + $urandom_range(3), 61, line + 2),
           2'($urandom_range(3, 1)), $urandom_range(2));
    end
    wait_idle();

  endtask

  // ==========================================================================
  // apb: registers, errors, counters, policy table
  // ==========================================================================
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] values [64];
    logic [39:0] line;
    logic [39:0] victim;
    int          records;

    // Reset values
    apb_expect(RegId, IdValue, "ID");
    apb_expect(RegConfig, 32'(bench.entries), "CONFIG");
    apb_expect(RegTagBaseLo, 32'h0, "TAG_BASE_LO reset");
    apb_expect(RegTagBaseHi, 32'h0, "TAG_BASE_HI reset");
    apb_expect(RegTagShift, 32'h2, "TAG_SHIFT reset");
    apb_expect(RegStatus, 32'h1, "STATUS reset");
    for (int a = int'(RegRecords); a <= int'(RegWritebacks); a += 4) begin
      apb_expect(12'(a), 32'h0, "counter reset");
    end
    for (int c = 0; c < 64; c++) begin
      apb_expect(RegPolicy + 12'(4 * c), 32'h0, "POLICY reset");
    end

    // Read-write fields and their widths
    apb_write(RegTagBaseLo, 32'hFFFF_FFFF);
    apb_write(RegTagBaseHi, 32'hFFFF_FFFF);
    apb_write(RegTagShift, 32'hFFFF_FFFF);
    apb_expect(RegTagBaseLo, 32'hFFFF_FFFF, "TAG_BASE_LO ones");
    apb_expect(RegTagBaseHi, 32'h0000_00FF, "TAG_BASE_HI ones");
    apb_expect(RegTagShift, 32'h0000_0007, "TAG_SHIFT ones");
    value = $urandom();
    apb_write(RegTagBaseLo + 12'h3, value);
    apb_expect(RegTagBaseLo, value, "byte offset ignored");
    apb_write(RegTagBaseHi, 32'h0000_005A);
    apb_expect(RegTagBaseHi + 12'h2, 32'h0000_005A, "byte offset ignored on read");
    apb_write(RegTagShift, 32'h0000_0005);
    apb_expect(RegTagShift, 32'h5, "TAG_SHIFT");

    // Policy table
    for (int c = 0; c < 64; c++) begin
      values[c] = $urandom();
      apb_write(RegPolicy + 12'(4 * c) + 12'($urandom_range(3)), values[c]);
    end
    for (int c = 0; c < 64; c++) begin
      apb_expect(RegPolicy + 12'(4 * c), values[c] & 32'h7FF, "POLICY readback");
    end
    for (int c = 0; c < 64; c++) begin
      apb_write(RegPolicy + 12'(4 * c), 32'h0);
    end

    // Errors change nothing
    apb_expect_error(1'b1, RegId, 32'h1234_5678);
    apb_expect_error(1'b1, RegConfig, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, RegStatus, 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++) begin
      logic [11:0] unmapped [10];
      unmapped = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], $urandom());
    end
    apb_expect(RegId, IdValue, "ID after a refused write");
    apb_expect(RegConfig, 32'(bench.entries), "CONFIG after a refused write");
    apb_expect(RegTagShift, 32'h5, "TAG_SHIFT after refused writes");

    // Monitor traffic under a moved tag map
    set_tag_map({8'h5A, value[31:13], 13'h0}, 3'd3);
    standard_policies();
    clear_counters();
    init_registers();
    taint_registers();
    line = model.tag_base + 40'(64 * 128);
    for (int i = 0; i < 20; i++) begin
      bench.push(bench.r_store(60 + i % 4, line + 40'($urandom_range(127))),
                 bench.r_load(30, line + 40'($urandom_range(127)), ClsLoadChk, 62));
    end
    wait_idle();
    set_tag_map(40'h0, 3'd2);

    // Counters count and clear on any write
    apb_expect(RegRecords, 32'(bench.n_forwarded), "RECORDS");
    apb_write(RegRecords, 32'hFFFF_FFFF);
    apb_expect(RegRecords, 32'h0, "RECORDS after clear");
    bench.n_forwarded = 0;
    for (int i = 0; i < 7; i++) begin
      bench.push(bench.r_nop(), bench.r_imm(30, 8'h02));
    end
    bench.push1(bench.r_nop());
    wait_idle();
    apb_expect(RegRecords, 32'd15, "RECORDS after 15 records");

    apb_write(RegMisses, 32'h1);
    apb_write(RegWritebacks, 32'h0);
    victim = bench.tag_byte(bench.new_tag(), 5, 2);
    bench.push1(bench.r_store(60, victim));
    bench.push1(bench.r_load(31, bench.tag_byte(bench.new_tag(), 5, 2)));
    wait_idle();
    bench.push1(bench.r_load(31, bench.tag_byte(bench.new_tag(), 5, 2)));
    bench.push1(bench.r_load(32, bench.tag_byte(bench.new_tag(), 5, 2)));
    wait_idle();
    apb_expect(RegMisses, 32'd4, "MISSES");
    apb_expect(RegWritebacks, 32'd1, "WRITEBACKS");
    apb_write(RegMisses, 32'h0);
    apb_write(RegWritebacks, 32'h5);
    apb_expect(RegMisses, 32'h0, "MISSES after clear");
    apb_expect(RegWritebacks, 32'h0, "WRITEBACKS after clear");
    apb_write(RegSquashes, 32'h0);
    apb_expect(RegSquashes, 32'h0, "SQUASHES after clear");

    pack_mode = 2;
    apb_write(RegTrapsLost, 32'h0);
    bench.push1(bench.r_check(60), 2);
    bench.push1(bench.r_check(60), 2);
    bench.push1(bench.r_check(60), 2);
    wait_idle();
    apb_expect(RegTrapsLost, 32'd2, "TRAPS_LOST");
    apb_expect(RegStatus, 32'h3, "STATUS with a pending trap");
    pack_mode = 0;
    cycles(3);
    apb_write(RegTrapsLost, 32'h0);
    apb_expect(RegTrapsLost, 32'h0, "TRAPS_LOST after clear");
    bench.n_predicted = 0;
    bench.n_reported  = 0;

    // Busy entries and occupancy while three misses wait
    l2.hold = 1'b1;
    for (int i = 0; i < 3; i++) begin
      line = bench.tag_byte(bench.new_tag(), 40 + i, i);
      bench.push1(bench.r_load(33 + i, line));
    end
    cycles(60);
    apb_expect(RegStatus, (32'd3 << 10) | (32'd3 << 3), "STATUS with three misses waiting");
    l2.hold = 1'b0;
    wait_idle();
    apb_expect(RegStatus, 32'h1, "STATUS idle");

  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================
  // One APB access with a reset pulse at a given time after its first edge
  task automatic apb_with_reset(input int domain, input bit write, input logic [11:0] addr,
                                input logic [31:0] wdata, input real offset_ns, input real width_ns,
                                output bit err, output bit aborted, output real done_ns,
                                output real reset_ns);
    logic [31:0] rdata;
    fork
      begin
        apb_transfer(write, addr, wdata, rdata, err, aborted);
        done_ns = $realtime;
      end
      begin
        @(posedge clk_apb);
        #(offset_ns);
        reset_ns = $realtime;
        case (domain)
          0:       rst_mon_n = 1'b0;
          default: rst_apb_n = 1'b0;
        endcase
        #(width_ns);
        case (domain)
          0:       rst_mon_n = 1'b1;
          default: rst_apb_n = 1'b1;
        endcase
      end
    join
  endtask

  // Phase of clk_apb against clk_mon
  real mon_edge_ns = 0.0;

  always @(posedge clk_mon) begin
    mon_edge_ns = $realtime;
  end

  // Return just after a clk_apb edge, so that the next edge falls at the given
  // fraction of a clk_mon period. The two clocks slip by 0.12 ns a clk_apb cycle
  // at the stated periods, so a window of 0.15 ns is met within 11 cycles.
  task automatic align_apb_to_mon(input real fraction);
    real lead_ns;
    for (int n = 0; n < 64; n++) begin
      @(posedge clk_apb);
      #0.01;
      lead_ns = $realtime + 4.99 - mon_edge_ns;
      lead_ns = lead_ns - period_ns * $floor(lead_ns / period_ns);
      if (lead_ns >= fraction * period_ns && lead_ns < fraction * period_ns + 0.15) begin
        break;
      end
    end
  endtask

  // Write to TAG_BASE_LO with a two-cycle monitor reset swept across its setup
  // cycle and two access cycles. The reset always clears the register, so after
  // an error it must read 0, and after a normal end 0 or the written value. A
  // reset that starts before the request can pass the two-flop synchronizer
  // leaves only the written value. The 5 ps offset keeps reset edges off every
  // clock edge, where the port checks would race the reset synchronizer.
  task automatic write_across_short_reset();
    logic [31:0] base;
    logic [31:0] shift;
    bit          err;
    bit          aborted;
    real         done_ns;
    real         reset_ns;
    real         offset_ns;
    int          refused;
    int          written;

    wait_idle();
    refused = 0;
    written = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int step = 0; step < 57; step++) begin
        offset_ns = 0.005 + 0.25 * step;
        apb_write(RegTagShift, 32'h5);
        apb_write(RegTagBaseLo, 32'h0000_1234);
        align_apb_to_mon(phase / 3.0);
        apb_with_reset(0, 1'b1, RegTagBaseLo, 32'hA500_0000, offset_ns, 2.44, err, aborted, done_ns,
                       reset_ns);
        apb_read(RegTagBaseLo, base);
        apb_read(RegTagShift, shift);
        if (aborted) begin
          mismatch($sformatf("write with a reset %0.3f ns after its setup edge never completed", offset_ns));
        end
        if (shift !== 32'h2) begin
          mismatch($sformatf("reset %0.3f ns after the setup edge of a write left TAG_SHIFT at %h", offset_ns, shift));
        end
        if (err && base !== 32'h0) begin
          mismatch($sformatf("write with a reset %0.3f ns after its setup edge, phase %0d, ended with pslverr, yet TAG_BASE_LO reads %h",
                             offset_ns, phase, base));
        end
        if (!err && base !== 32'hA500_0000 && (base !== 32'h0 || offset_ns < 5.0 + 2.0 * period_ns)) begin
          mismatch($sformatf("write with a reset %0.3f ns after its setup edge, phase %0d, left TAG_BASE_LO at %h",
                             offset_ns, phase, base));
        end
        refused += int'(err);
        written += int'(!err && base === 32'hA500_0000);
      end
    end
    $display("write across a short monitor reset: %0d of 171 ended with pslverr, %0d took effect", refused, written);
    if (refused == 0 || written == 0) begin
      mismatch("write across a short monitor reset: the sweep missed an outcome");
    end
    set_tag_map(40'h0, 3'd2);
  endtask

  // Read of TAG_SHIFT with a 1 ns monitor reset swept from its second access
  // cycle to its end, across the edges at which the acknowledge crosses
  task automatic read_across_short_reset();
    logic [31:0] value;
    bit          err;
    bit          aborted;
    real         offset_ns;
    int          refused;

    wait_idle();
    refused = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int step = 0; step < 57; step++) begin
        offset_ns = 6.005 + 0.25 * step;
        apb_write(RegTagShift, 32'h5);
        align_apb_to_mon(phase / 3.0);
        fork
          apb_transfer(1'b0, RegTagShift, '0, value, err, aborted);
          begin
            @(posedge clk_apb);
            #(offset_ns);
            rst_mon_n = 1'b0;
            #1.0;
            rst_mon_n = 1'b1;
          end
        join
        if (aborted) begin
          mismatch($sformatf("read with a reset %0.3f ns after its setup edge never completed", offset_ns));
        end else if (err && value !== 32'h0) begin
          mismatch($sformatf("read with a reset %0.3f ns after its setup edge, phase %0d: pslverr with data %h",
                             offset_ns, phase, value));
        end else if (!err && value !== 32'h2 && (value !== 32'h5 || offset_ns < 5.0 + 2.0 * period_ns)) begin
          mismatch($sformatf("read with a reset %0.3f ns after its setup edge, phase %0d: TAG_SHIFT %h",
                             offset_ns, phase, value));
        end
        refused += int'(err);
      end
    end
    $display("read across a short monitor reset: %0d of 171 ended with pslverr", refused);
    if (refused == 0 || refused == 171) begin
      mismatch("read across a short monitor reset: the sweep missed an outcome");
    end
    set_tag_map(40'h0, 3'd2);
  endtask

  // Background records that the model checks while a reset hits elsewhere
  task automatic background_traffic(input int pairs, input logic [39:0] lines [$]);
    for (int i = 0; i < pairs; i++) begin
      bench.push(bench.random_record(lines, 16), bench.random_record(lines, 16), 2'($urandom_range(3, 1)),
           ($urandom_range(3) == 0) ? $urandom_range(6) : 0);
    end
  endtask

  // After a monitor reset: configuration and registers again
  task automatic restore_after_monitor_reset();
    wait_idle();
    standard_policies();
    clear_counters();
    init_registers();
    taint_registers();
  endtask

  // The policies that the park sweep uses, set again after each reset
  task automatic park_sweep_policies();
    set_policy(ClsImm, FwdStall, PropImm, MemNone, 4'b0000);
    set_policy(ClsLoad, FwdStall, PropLoad, MemLoad, 4'b0000);
    set_policy(ClsCheck, FwdStall, PropNone, MemNone, 4'b0001);
  endtask

  // A monitor reset at each of the first 12 cycles after a load to a new line is
  // accepted, so that one reset falls in the cycle after the load parks. After the
  // release every register is written and then checked for taint, with no memory
  // record in between: each check must trap, and none may wait on a miss that the
  // reset dropped.
  task automatic reset_after_park();
    logic [39:0] line;
    logic [31:0] load_pc;
    int          predicted0;
    int          reported0;

    wait_idle();
    for (int offset = 0; offset < 12; offset++) begin
      park_sweep_policies();
      line    = bench.tag_byte(bench.new_tag(), 46, offset % 4);
      load_pc = pool_next_pc();
      bench.push1(bench.r_load(20 + offset, line));
      pool_wait_accept(load_pc);
      cycles(offset);
      #0.3;
      rst_mon_n = 1'b0;
      cycles(2);
      #0.1;
      rst_mon_n = 1'b1;
      wait_idle();

      park_sweep_policies();
      predicted0 = bench.n_predicted;
      reported0  = bench.n_reported;
      for (int r = 0; r < NumRegs; r += 2) begin
        bench.push(bench.r_imm(r, 8'h01), bench.r_imm(r + 1, 8'h01));
      end
      for (int r = 0; r < NumRegs; r++) begin
        bench.push1(bench.r_check(r), 4);
      end
      wait_idle();
      cycles(8);
      if (bench.n_predicted - predicted0 != NumRegs) begin
        mismatch($sformatf("reset %0d cycles after a missing load: %0d of %0d register checks predicted to trap",
                           offset, bench.n_predicted - predicted0, NumRegs));
      end
      pool_expect_traps(predicted0, reported0,
                        $sformatf("register checks after a reset %0d cycles after a missing load", offset));
    end
  endtask

  // ==========================================================================
  // reset_mon: monitor reset alone, in mid-traffic
  // ==========================================================================
  task automatic test_reset_mon();
    logic [39:0] lines [$];
    logic [39:0] line;
    bit          err;
    bit          aborted;
    real         done_ns;
    real         reset_ns;
    int          errors_seen;
    logic [31:0] value;
    int          n;

    taint_registers();
    bench.working_lines(12, lines);

    // Held record, parked miss and pending trap at the reset
    l2.hold   = 1'b1;
    pack_mode = 2;
    bench.push1(bench.r_check(60));
    line = bench.tag_byte(bench.new_tag(), 44, 1);
    bench.push(bench.r_store(60, lines[0]), bench.r_load(10, line));
    bench.push(bench.r_nop(), bench.rec(ClsHeld, 12, 60, 61));
    background_traffic(20, lines);
    n = 0;
    while (!(bench.held_out > 0 && trp_trap) && n < 400) begin
      @(posedge clk_mon);
      n++;
    end
    if (n >= 400) begin
      mismatch("reset_mon: no held record and pending trap before the reset");
    end
    cycles(5);
    #0.3;
    rst_mon_n = 1'b0;
    cycles(6);
    #0.2;
    rst_mon_n = 1'b1;
    l2.hold   = 1'b0;

    // An APB access in the first cycle after the release, and the first trace pair
    apb_transfer(1'b0, RegTagShift, '0, value, err, aborted);
    if (!err && value !== 32'h2) begin
      mismatch($sformatf("TAG_SHIFT %h right after a monitor reset", value));
    end
    wait_idle();
    if (trp_trap) begin
      mismatch("trap still pending after a monitor reset");
    end
    apb_expect(RegStatus, 32'h1, "STATUS after a monitor reset");
    apb_expect(RegRecords, 32'h0, "RECORDS after a monitor reset");
    apb_expect(RegPolicy + 12'(4 * ClsNop), 32'h0, "POLICY after a monitor reset");
    pack_mode = 0;
    restore_after_monitor_reset();

    // Reset at each handshake phase of a write and a read, long enough to be seen
    for (int phase = 0; phase < 5; phase++) begin
      for (int write = 1; write >= 0; write--) begin
        apb_with_reset(0, 1'(write), RegPolicy + 12'(4 * 63), 32'h0000_07FF, 0.3 + 5.0 * phase, 12.0,
                       err, aborted, done_ns, reset_ns);
        if (aborted) begin
          mismatch("APB access hung across a monitor reset");
        end
        if (done_ns > reset_ns + 30.0) begin
          mismatch($sformatf("APB access waited %0.1f ns into a monitor reset", done_ns - reset_ns));
        end
        apb_expect(RegPolicy + 12'(4 * 63), 32'h0, "POLICY[63] after a reset during its write");
      end
    end

    // An access that starts during the reset ends with an error
    fork
      begin
        rst_mon_n = 1'b0;
        #60.0;
        rst_mon_n = 1'b1;
      end
      begin
        #20.0;
        apb_expect_error(1'b1, RegPolicy + 12'(4 * 63), 32'h0000_0123);
        apb_expect_error(1'b0, RegId, 32'h0);
      end
    join
    apb_expect(RegPolicy + 12'(4 * 63), 32'h0, "POLICY[63] after a refused write");

    // Short reset between clk_apb edges while an access waits
    errors_seen = 0;
    for (int phase = 1; phase <= 3; phase++) begin
      apb_with_reset(0, 1'b1, RegPolicy + 12'(4 * 62), 32'h0000_0555, 5.0 * phase + 0.3, 1.0,
                     err, aborted, done_ns, reset_ns);
      if (err) begin
        errors_seen++;
      end
      apb_expect(RegPolicy + 12'(4 * 62), 32'h0, "POLICY[62] after a short reset");
    end
    $display("short monitor reset: %0d of 3 waiting accesses ended with pslverr", errors_seen);
    if (errors_seen == 0) begin
      mismatch("no access waiting across a short monitor reset ended with pslverr");
    end

    // Short resets swept across one write and one read
    write_across_short_reset();
    read_across_short_reset();

    // Mid-traffic resets at random points, with traffic right after the release
    for (int i = 0; i < 3; i++) begin
      restore_after_monitor_reset();
      background_traffic(60, lines);
      cycles($urandom_range(20, 60));
      #0.45;
      rst_mon_n = 1'b0;
      cycles($urandom_range(1, 4));
      #0.1;
      rst_mon_n = 1'b1;
    end

    // Resets at each cycle after a missing load is accepted
    reset_after_park();

    // In scan mode the reset port drives the synchronizer output directly
    wait_idle();
    scan_mode = 1'b1;
    @(posedge clk_mon);
    #0.2;
    rst_mon_n = 1'b0;
    #0.1;
    if (trc_ready || !trp_empty) begin
      mismatch("monitor reset in scan mode did not act at once");
    end
    cycles(3);
    #0.2;
    rst_mon_n = 1'b1;
    @(posedge clk_mon);
    #0.1;
    if (!trc_ready) begin
      mismatch("trc_ready low after the first clk_mon edge after a monitor reset in scan mode");
    end
    cycles(4);
    scan_mode = 1'b0;

    restore_after_monitor_reset();
    background_traffic(80, lines);
  endtask

  // ==========================================================================
  // reset_apb: APB reset alone, at each handshake phase
  // ==========================================================================
  task automatic test_reset_apb();
    logic [39:0] lines [$];
    bit          err;
    bit          aborted;
    real         done_ns;
    real         reset_ns;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real         mon_period_ns;

    taint_registers();
    bench.working_lines(12, lines);
    background_traffic(300, lines);

    old_value = 32'h0;
    for (int phase = 0; phase < 5; phase++) begin
      for (int write = 1; write >= 0; write--) begin
        new_value = 32'($urandom()) & 32'h7FF;
        apb_with_reset(1, 1'(write), RegPolicy + 12'(4 * 62), new_value, 0.3 + 5.0 * phase, 7.1,
                       err, aborted, done_ns, reset_ns);

        // The first access after the release completes normally
        apb_transfer(1'b1, RegPolicy + 12'(4 * 61), {21'h0, 11'(phase + 3)}, value, err, aborted);
        if (err || aborted) begin
          mismatch("first APB access after an APB reset failed");
        end
        apb_expect(RegPolicy + 12'(4 * 61), {21'h0, 11'(phase + 3)}, "POLICY[61] after an APB reset");
        apb_read(RegPolicy + 12'(4 * 62), value);
        if (write == 1 && value !== old_value && value !== new_value) begin
          mismatch($sformatf("POLICY[62] %h after an APB reset in a write, expected %h or %h",
                             value, old_value, new_value));
        end
        if (write == 0 && value !== old_value) begin
          mismatch($sformatf("POLICY[62] %h changed by a read cut by an APB reset", value));
        end
        old_value = value;
      end
    end

    // Short APB reset while traffic runs
    for (int i = 0; i < 4; i++) begin
      cycles($urandom_range(10, 40));
      #0.7;
      rst_apb_n = 1'b0;
      #($urandom_range(1, 12) * 1.0);
      rst_apb_n = 1'b1;
      apb_expect(RegId, IdValue, "ID in the first access after an APB reset");
    end
    wait_idle();

    // Short APB reset at 1 ns steps through a read, then a read of another register at once
    apb_write(RegPolicy + 12'(4 * 60), 32'h0000_05A5);
    for (int step = 0; step < 30; step++) begin
      apb_with_reset(1, 1'b0, RegPolicy + 12'(4 * 60), 32'h0, 0.2 + 1.0 * step, 0.6 + 0.1 * (step % 4),
                     err, aborted, done_ns, reset_ns);
      apb_transfer(1'b0, (step % 2 == 0) ? RegId : RegTagShift, 32'h0, value, err, aborted);
      if (err || aborted || value !== ((step % 2 == 0) ? IdValue : 32'h2)) begin
        mismatch($sformatf("first access after a short APB reset %0.1f ns into a read: data %h, error %0d",
                           0.2 + 1.0 * step, value, err));
      end
    end

    // Slow monitor clock, so the acknowledge of a cut read can still be on its way
    // when the next access starts
    mon_period_ns = period_ns;
    for (int slow = 0; slow < 3; slow++) begin
      period_ns = 4.0 + 0.4 * slow;
      for (int step = 0; step < 20; step++) begin
        apb_with_reset(1, 1'b0, RegPolicy + 12'(4 * 60), 32'h0, 0.3 + 1.0 * step, 5.6, err, aborted,
                       done_ns, reset_ns);
        apb_transfer(1'b0, RegId, 32'h0, value, err, aborted);
        if (err || aborted || value !== IdValue) begin
          mismatch($sformatf("ID read after an APB reset in a read, clk_mon %0.1f ns: data %h, error %0d",
                             period_ns, value, err));
        end
      end
    end
    period_ns = mon_period_ns;
    cycles(4);

    apb_expect(RegPolicy + 12'(4 * 60), 32'h0000_05A5, "POLICY[60] after reads cut by APB resets");
    apb_write(RegPolicy + 12'(4 * 60), 32'h0);
    apb_write(RegPolicy + 12'(4 * 61), 32'h0);
    apb_write(RegPolicy + 12'(4 * 62), 32'h0);
  endtask

  // ==========================================================================
  // reset_fab: fabric reset alone
  // ==========================================================================
  task automatic test_reset_fab();
    logic [39:0] lines [$];
    int          zero0;

    taint_registers();
    bench.working_lines(12, lines);
    background_traffic(250, lines);
    zero0 = ring.zero_checks;
    for (int i = 0; i < 8; i++) begin
      cycles($urandom_range(20, 60));
      #0.23;
      rst_fab_n = 1'b0;
      #(0.4 + 1.3 * i);
      rst_fab_n = 1'b1;
      apb_expect(RegId, IdValue, "APB during a fabric reset");
    end
    if (ring.zero_checks == zero0) begin
      mismatch("ring reset never checked");
    end
  endtask

  // ==========================================================================
  // workload: sustained throughput and activity
  // ==========================================================================
  task automatic test_workload();
    logic [26:0] resident [4][16][2];
    int          tag;
    int          bank;
    int          set;
    int          way;
    int          reads [$];
    int          read_due [$];
    int          roll;
    int          rd;
    int          rs1;
    int          rs2;
    int          kinds [$];
    int          lookups;
    int          needed;
    int          unplaced;
    logic        miss;
    int          fresh;
    int          misses;
    int          placed;
    int          counted;
    int          writebacks;
    int          squashes;
    int          stalls;
    longint      start_cycle;
    longint      start_records;
    longint      stop_cycle;
    longint      stop_records;
    logic [39:0] at;
    record_t     stream [$];
    record_t     r;

    taint_registers();
    hit_latency_figure();

    // Warm two lines in each of 16 sets per bank
    tag = 2000;
    for (bank = 0; bank < 4; bank++) begin
      for (set = 0; set < 16; set++) begin
        for (way = 0; way < 2; way++) begin
          resident[bank][set][way] = 27'(tag + way);
          at = bench.tag_byte(tag + way, set, bank);
          bench.preload_line(at[39:5], InitSet);
        end
        bench.push(bench.r_load(50, bench.tag_byte(tag, set, bank)),
                   bench.r_load(51, bench.tag_byte(tag + 1, set, bank)));
      end
    end
    wait_idle();

    // The warm-up can leave the second line of a set the most recent, while
    // resident takes the first. A hit on the first line puts the cache in
    // resident's order, so that the stream's hits find their lines.
    for (bank = 0; bank < 4; bank++) begin
      for (set = 0; set < 16; set += 2) begin
        bench.push(bench.r_load(50, bench.tag_byte(tag, set, bank)),
                   bench.r_load(51, bench.tag_byte(tag, set + 1, bank)));
      end
    end
    wait_idle();
    tag = 3000;

    // The stream: 25% loads, 15% stores, and long enough for about 250 misses
    lookups = 0;
    for (int i = 0; i < 31200; i++) begin
      kinds.push_back($urandom_range(99));
      if (kinds[i] < 40) begin
        lookups++;
      end
    end

    // Exactly 2% of the lookups, rounded, go to a new line. A lookup takes a
    // miss with the chance misses left over lookups left, so that every
    // placement of the misses is equally likely.
    needed   = (2 * lookups + 50) / 100;
    unplaced = lookups;
    fresh    = 0;
    for (int i = 0; i < kinds.size(); i++) begin
      roll = kinds[i];
      rd   = $urandom_range(1, 47);
      rs1  = $urandom_range(1, 47);
      rs2  = $urandom_range(1, 47);
      if (roll < 40) begin
        bank = $urandom_range(3);
        miss = $urandom_range(unplaced - 1) < needed - fresh;
        unplaced--;
        if (miss) begin
          set = $urandom_range(15);
          fresh++;
          resident[bank][set][1] = resident[bank][set][0];
          resident[bank][set][0] = 27'(tag++);
          at = bench.tag_byte(int'(resident[bank][set][0]), set, bank);
          bench.preload_line(at[39:5], InitSet);
          way = 0;
        end else begin

          // Stores and tag writes that hit use only sets 0, 4, 8 and 12
          set = (roll >= 25) ? 4 * $urandom_range(3) : $urandom_range(15);
          way = $urandom_range(1);
        end
        at = bench.tag_byte(int'(resident[bank][set][way]), set, bank, $urandom_range(3), $urandom_range(7));
        if (way == 1) begin
          resident[bank][set][1] = resident[bank][set][0];
          resident[bank][set][0] = 27'(at >> 13);
        end
      end
      if (roll < 12) begin
        r = bench.r_load(rd, at);
      end else if (roll < 25) begin
        r = bench.r_load(rd, at, ClsLoadChk, rs1);
      end else if (roll < 33) begin
        r = bench.r_store(rs2, at);
      end else if (roll < 38) begin
        r = bench.r_store(rs2, at, ClsStoreChk, rs1);
      end else if (roll < 40) begin
        r = bench.r_tagw(at, 8'($urandom()) | 8'h02);
      end else if (roll < 70) begin
        r = bench.r_union(rd, rs1, rs2, 4'($urandom_range(3)), 8'($urandom()));
      end else if (roll < 80) begin
        r = bench.rec(ClsCopy, rd, rs1, 0, '0, OpNone, 8'h00);
      end else if (roll < 90) begin
        r = bench.r_imm(rd, 8'($urandom()) & 8'hF2);
      end else begin
        r = bench.r_check(rs1);
      end

      // Half of the loads have their register read once, as rs1 of the first record
      // without a lookup at or after a record drawn from the next four, one a record
      if (roll >= 40 && read_due.size() > 0 && read_due[0] <= i) begin
        r.rs1     = 6'(reads.pop_front());
        r.rs1_use = 1'b1;
        void'(read_due.pop_front());
      end
      if (roll < 25 && $urandom_range(1) == 1) begin
        reads.push_back(rd);
        read_due.push_back(i + $urandom_range(1, 4));
      end
      stream.push_back(r);
    end
    if (fresh != needed) begin
      mismatch($sformatf("workload: %0d new lines placed, %0d wanted", fresh, needed));
    end

    wait_idle();
    apb_write(RegMisses, 32'h0);
    apb_write(RegWritebacks, 32'h0);
    apb_write(RegSquashes, 32'h0);
    stalls        = stall_edges;
    start_cycle   = bench.cycle;
    start_records = bench.accepted_recs;
    bench.push_stream(stream);
    wait_drained();
    stop_cycle   = bench.cycle;
    stop_records = bench.accepted_recs;
    wait_idle();
    read_counter(RegMisses, misses);
    read_counter(RegWritebacks, writebacks);
    read_counter(RegSquashes, squashes);
    $display("workload: %0d records in %0d cycles, %0d lookups, %0d new lines, %0d misses, %0d write-backs, %0d squashes",
             stop_records - start_records, stop_cycle - start_cycle, lookups, fresh, misses, writebacks, squashes);
    $display("workload: %0d cycles with a pair offered and not accepted", stall_edges - stalls);
    if (misses < fresh) begin
      mismatch($sformatf("workload: %0d misses counted, %0d new lines", misses, fresh));
    end
    placed  = (fresh * 10000 + lookups / 2) / lookups;
    counted = (misses * 10000 + lookups / 2) / lookups;
    $display("workload: %0d lookups, %0d to a new line (%0d.%02d%%), %0d misses counted (%0d.%02d%%)",
             lookups, fresh, placed / 100, placed % 100, misses, counted / 100, counted % 100);
    $display("FIGURE records_per_kcycle %0d",
             ((stop_records - start_records) * 1000) / (stop_cycle - start_cycle));

  endtask

  // ==========================================================================
  // random: random mixes checked by the model
  // ==========================================================================
  task automatic test_random();
    logic [39:0] lines [$];
    logic [39:0] base;
    logic [2:0]  shift;
    logic [39:0] line;
    logic [1:0]  fwd;
    logic [2:0]  prop;
    logic [1:0]  mem;
    record_t     slots [2];
    int          cls;

    taint_registers();

    for (int round = 0; round < 3; round++) begin

      // Random policies for classes 32 to 47
      wait_idle();
      for (int c = 32; c < 48; c++) begin
        fwd  = ($urandom_range(4) == 0) ? FwdHold : FwdStall;
        prop = 3'($urandom_range(7));
        mem  = 2'($urandom_range(3));
        if (prop == PropLoad && mem == MemNone) begin
          mem = MemLoad;
        end
        set_policy(c, fwd, prop, mem, 4'($urandom_range(15)));
      end

      // Random tag map and a pool of lines, some sharing a set
      base  = {8'($urandom()), 32'($urandom())};
      shift = 3'($urandom_range(7));
      set_tag_map(base, shift);
      lines.delete();
      for (int i = 0; i < 14; i++) begin
        line = base + 40'((40'($urandom_range(3)) << 13) + (40'($urandom_range(3)) << 7) + (40'($urandom_range(3)) << 5));
        bench.preload_line(line[39:5], InitRandom);
        lines.push_back(line);
      end

      l2.delay_min = $urandom_range(1, 10);
      l2.delay_max = $urandom_range(10, 40);
      l2.ready_pct = $urandom_range(50, 100);
      for (int i = 0; i < 400; i++) begin
        if (i % 50 == 0) begin
          pack_mode  = $urandom_range(3);
          pack_delay = $urandom_range(4);
          if (pack_mode == 2) begin
            pack_mode = 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if ($urandom_range(2) == 0) begin
            cls = $urandom_range(32, 47);
            slots[k] = bench.rec(cls, $urandom_range(15), $urandom_range(15), $urandom_range(15),
                           lines[$urandom_range(lines.size() - 1)] + 40'($urandom_range(31)),
                           4'($urandom_range(5)), 8'($urandom()), 1'($urandom_range(3) != 0),
                           1'($urandom_range(3) != 0), 1'($urandom_range(3) != 0));
          end else begin
            slots[k] = bench.random_record(lines, 16);
          end
        end
        bench.push(slots[0], slots[1], ($urandom_range(5) == 0) ? 2'($urandom_range(2, 1)) : 2'b11,
             ($urandom_range(4) == 0) ? $urandom_range(5) : 0);
      end
      wait_idle();
    end
    l2.ready_pct = 100;
    l2.delay_min = 20;
    l2.delay_max = 20;
  endtask

  // ==========================================================================
  // Bursts of stores to distinct words of one bank
  // ==========================================================================
  task automatic review_store_bursts();
    logic [39:0] words [8];
    logic [39:0] other;
    int          tags [2];
    record_t     filler;

    for (int bank = 0; bank < 4; bank++) begin
      for (int pattern = 0; pattern < 9; pattern++) begin
        tags[0] = bench.new_tag();
        tags[1] = bench.new_tag();
        for (int k = 0; k < 8; k++) begin
          words[k] = bench.tag_byte(tags[k / 4], 56 + k / 4, bank, k % 4, $urandom_range(7));
        end
        other = bench.tag_byte(bench.new_tag(), 60, bank);
        bench.preload_line(words[0][39:5], InitSet);
        bench.preload_line(words[5][39:5], InitSet);
        bench.preload_line(other[39:5], InitSet);
        bench.push(bench.r_load(40, words[0]), bench.r_load(41, words[5]));
        bench.push1(bench.r_load(42, other));
        wait_idle();

        // Stores back to back, between loads to the same bank, or between records without a lookup
        if (pattern < 3) begin
          for (int k = 0; k < 8; k++) begin
            case (pattern)
              0:       filler = bench.r_store(60 + (k + 1) % 4, words[(k + 4) % 8]);
              1:       filler = bench.r_load(43 + k % 3, other + 40'($urandom_range(31)), ClsLoadChk, 63);
              default: filler = bench.r_union(43 + k % 3, 61, 62);
            endcase
            bench.push(bench.r_store(60 + k % 4, words[k]), filler);
          end
        end

        // One store every 2 to 7 pairs, with a lookup to the bank in every pair, so nothing drains
        // until the starvation hold makes an idle cycle
        else begin
          for (int k = 0; k < 8; k++) begin
            bench.push(bench.r_store(60 + k % 4, words[k]), bench.r_union(43, 61, 62));
            for (int f = 0; f < pattern - 2; f++) begin
              bench.push(bench.r_load(44 + f % 2, other + 40'($urandom_range(31)), ClsLoadChk, 63),
                         bench.r_union(43, 62, 61));
            end
          end
        end
        for (int k = 0; k < 8; k += 2) begin
          bench.push(bench.r_load(46, words[k], ClsLoadChk, 62), bench.r_load(47, words[k + 1], ClsLoadChk, 62));
          bench.push(bench.r_check(46), bench.r_check(47));
        end
        wait_idle();
      end
    end
  endtask

  // ==========================================================================
  // Victim with a buffered store under a stream of lookups to its bank
  // ==========================================================================
  task automatic review_blocked_readout();
    logic [39:0] stored;
    logic [39:0] recent;
    logic [39:0] fresh;
    logic [39:0] resident [4];
    logic [31:0] miss_pc;
    longint      delay;

    l2.delay_min = 2;
    l2.delay_max = 2;
    for (int bank = 0; bank < 4; bank += 3) begin
      stored = bench.tag_byte(bench.new_tag(), 54, bank);
      recent = bench.tag_byte(bench.new_tag(), 54, bank);
      fresh  = bench.tag_byte(bench.new_tag(), 54, bank);
      bench.preload_line(stored[39:5], InitSet);
      bench.preload_line(recent[39:5], InitSet);
      bench.preload_line(fresh[39:5], InitRandom);
      bench.push(bench.r_load(40, stored), bench.r_load(41, recent));
      for (int k = 0; k < 4; k++) begin
        resident[k] = bench.tag_byte(bench.new_tag(), 55 + k, bank);
        bench.preload_line(resident[k][39:5], InitRandom);
        bench.push1(bench.r_load(42, resident[k]));
      end
      wait_idle();

      // The store hits one way, the load makes the other way recent, the miss takes the stored way
      bench.push(bench.r_store(60, stored + 5), bench.r_load(41, recent + 1));
      miss_pc = 32'h0001_0000 + 32'((bench.pc_count + 1) << 2);
      bench.push(bench.r_load(43, fresh, ClsLoadChk, 63), bench.r_union(44, 60, 61));
      for (int i = 0; i < 150; i++) begin
        bench.push(bench.r_load(45 + i % 3, resident[i % 4] + 40'($urandom_range(31)), ClsLoadChk, 62),
                   bench.r_union(48 + i % 3, 61, 62));
      end
      wait_idle();
      if (!l2.wb_cycle.exists(stored[39:5])) begin
        mismatch($sformatf("victim line %h with a buffered store was never written back", stored[39:5]));
      end else begin
        delay = l2.wb_cycle[stored[39:5]] - bench.track[miss_pc].accept_cycle;
        $display("blocked readout, bank %0d: write-back %0d cycles after the miss was accepted", bank, delay);
        if (delay > BlockedReadoutLimit) begin
          mismatch($sformatf("write-back of victim line %h left %0d cycles after the miss", stored[39:5], delay));
        end
      end
    end
    l2.delay_min = 20;
    l2.delay_max = 20;
  endtask

  // ==========================================================================
  // Store to the victim way 1 to 4 cycles after the miss that takes it
  // ==========================================================================

  // A store's own lookup makes its way recent, so a store one cycle behind the miss reaches the
  // victim way only when the other way is reserved by an earlier miss.
  task automatic review_victim_store();
    logic [39:0] stored;
    logic [39:0] recent;
    logic [39:0] fresh;
    logic [39:0] blocker;
    logic [39:0] target;
    int          bank;

    for (int reserve = 0; reserve < 2; reserve++) begin
      for (int distance = 2 - reserve; distance <= 4; distance++) begin
        for (int lane = 0; lane < 2; lane++) begin
          bank    = (2 * distance + lane + reserve) % 4;
          stored  = bench.tag_byte(bench.new_tag(), 50 + lane, bank);
          recent  = bench.tag_byte(bench.new_tag(), 50 + lane, bank);
          fresh   = bench.tag_byte(bench.new_tag(), 50 + lane, bank);
          blocker = bench.tag_byte(bench.new_tag(), 50 + lane, bank);
          bench.preload_line(stored[39:5], InitSet);
          bench.preload_line(recent[39:5], InitSet);
          bench.preload_line(fresh[39:5], InitRandom);
          bench.preload_line(blocker[39:5], InitRandom);
          bench.push1(bench.r_load(40, stored));
          wait_idle();
          bench.push1(bench.r_load(41, recent));
          wait_idle();

          // A byte whose taint the store sets
          target = stored + 40'($urandom_range(31));
          for (int b = 0; b < 32 && model.mem_read(target)[0]; b++) begin
            target = stored + 40'(b);
          end

          // The blocker's miss reserves the recent line's way until long after the store
          if (reserve == 1) begin
            bench.push1(bench.r_load(42, stored + 1));
            wait_idle();
            l2.line_delay[blocker[39:5]] = 40;
            bench.push(bench.r_load(39, blocker), bench.r_union(44, 62, 61));
          end

          // Distance 1 in lane 1 comes from a split pair
          if (distance == 1 && lane == 1) begin
            bench.push(bench.r_load(43, fresh, ClsLoadChk, 63), bench.r_store(60, target));
          end else begin
            bench.push(bench.r_load(43, fresh, ClsLoadChk, 63), bench.r_union(44, 61, 62));
            for (int p = 1; p < distance; p++) begin
              bench.push(bench.r_union(45, 61, 62), bench.r_union(46, 62, 61));
            end
            if (lane == 0) begin
              bench.push(bench.r_store(60, target), bench.r_union(47, 61, 62));
            end else begin
              bench.push(bench.r_union(47, 61, 62), bench.r_store(60, target));
            end
          end
          bench.push(bench.r_union(48, 43, 39), bench.r_check(48));
          wait_idle();
          l2.line_delay.delete();
          bench.push(bench.r_load(49, target, ClsLoadChk, 62), bench.r_check(49));
          wait_idle();
        end
      end
    end
  endtask

  // ==========================================================================
  // Lookup of a line around its fill, under a stream of hits to its bank
  // ==========================================================================

  // With a spacing of 3, every third pair has no lookup, so the fill takes single idle cycles and
  // one position puts the lookup in the cycle just before the fill's last write.
  task automatic review_fill_edge(input int spacing);
    logic [39:0] line;
    logic [39:0] resident [4];
    int          misses0;
    int          misses1;
    int          squashes0;
    int          squashes1;
    int          reads0;
    int          first_clean;
    int          last_squash;
    int          bank;

    bank = 2 - spacing / 3;
    for (int k = 0; k < 4; k++) begin
      resident[k] = bench.tag_byte(bench.new_tag(), 59 + k, bank);
      bench.preload_line(resident[k][39:5], InitRandom);
      bench.push1(bench.r_load(42, resident[k]));
    end
    wait_idle();
    l2.delay_min = 4;
    l2.delay_max = 4;
    last_squash  = -1;
    first_clean  = -1;
    for (int position = 0; position < FillEdgeSweep; position++) begin
      line = bench.tag_byte(bench.new_tag(), 10 + position, bank);
      bench.preload_line(line[39:5], InitRandom);
      read_counter(RegMisses, misses0);
      read_counter(RegSquashes, squashes0);
      reads0 = l2.reads;
      bench.push(bench.r_load(30, line, ClsLoadChk, 62), bench.r_union(31, 61, 62));
      for (int i = 0; i < position + 16; i++) begin
        if (i == position) begin
          bench.push(bench.r_load(32, line + 40'($urandom_range(31)), ClsLoadChk, 63),
                     bench.r_union(33, 32, 61));
        end else if (spacing > 0 && i % spacing == spacing - 1) begin
          bench.push(bench.r_union(34, 61, 62), bench.r_check(33));
        end else begin
          bench.push(bench.r_load(35 + i % 3, resident[i % 4] + 40'($urandom_range(31)), ClsLoadChk, 62),
                     bench.r_union(38 + i % 3, 61, 62));
        end
      end
      wait_idle();
      read_counter(RegMisses, misses1);
      read_counter(RegSquashes, squashes1);
      if (misses1 - misses0 != 1 || l2.reads - reads0 != 1) begin
        mismatch($sformatf("lookup %0d pairs behind a miss: %0d entries allocated, %0d L2 reads for one line",
                           position, misses1 - misses0, l2.reads - reads0));
      end
      if (squashes1 != squashes0) begin
        last_squash = position;
      end else if (last_squash == position - 1 && first_clean < 0) begin
        first_clean = position;
      end
    end
    $display("fill edge, spacing %0d: first hit %0d pairs behind the miss, after a squashed lookup", spacing,
             first_clean);
    if (first_clean < 0) begin
      mismatch("fill edge sweep did not cross from a squashed lookup to a hit");
    end
    l2.delay_min = 20;
    l2.delay_max = 20;
  endtask

  // ==========================================================================
  // Record with sources pending under two entries, and its younger neighbours
  // ==========================================================================
  task automatic review_two_entries();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] resident;
    record_t     stream [$];
    record_t     younger [$];
    int          gap;

    resident = bench.tag_byte(bench.new_tag(), 63, 3);
    bench.preload_line(resident[39:5], InitRandom);
    bench.push1(bench.r_load(50, resident));
    wait_idle();
    for (int v = 0; v < 24; v++) begin
      first  = bench.tag_byte(bench.new_tag(), 20 + v % 8, 0);
      second = bench.tag_byte(bench.new_tag(), 20 + v % 8, 1);
      bench.preload_line(first[39:5], InitRandom);
      bench.preload_line(second[39:5], InitRandom);

      // Responses in either order or together
      l2.line_delay[first[39:5]]  = (v % 3 == 0) ? 4 : 16;
      l2.line_delay[second[39:5]] = (v % 3 == 1) ? 4 : 16;

      stream.delete();
      gap = v % 4;
      stream.push_back(bench.r_load(1, first + 40'($urandom_range(31))));
      for (int f = 0; f < gap / 2; f++) begin
        stream.push_back(bench.r_union(51, 60, 61));
      end
      stream.push_back(bench.r_load(2, second + 40'($urandom_range(31))));
      for (int f = 0; f < gap % 2; f++) begin
        stream.push_back(bench.r_union(52, 61, 62));
      end

      // The record: reads both, or reads one and writes the other
      case (v % 4)
        0:       stream.push_back(bench.r_union(3, 1, 2));
        1:       stream.push_back(bench.rec(ClsCheck2, 3, 2, 1, '0, OpTaint, 8'h00));
        2:       stream.push_back(bench.rec(ClsCopy, 2, 1, 0, '0, OpColor, 8'($urandom())));
        default: stream.push_back(bench.rec(ClsHeld, 3, 1, 2));
      endcase

      // Younger readers and writers of both sources and of its destination
      younger.delete();
      younger.push_back(bench.r_check(1));
      younger.push_back(bench.r_imm(1, bench.tag_value($urandom_range(1))));
      younger.push_back(bench.r_union(4, 3, 60));
      younger.push_back(bench.r_imm(3, bench.tag_value($urandom_range(1))));
      younger.push_back(bench.r_load(2, resident + 40'($urandom_range(31))));
      younger.push_back(bench.r_store(1, resident + 40'($urandom_range(31))));
      younger.push_back(bench.r_union(5, 2, 1, OpDeclassify));
      younger.push_back(bench.rec(ClsHeld, 6, 2, 3));
      younger.push_back(bench.rec(ClsAll, 7, 1, 60, second + 40'($urandom_range(31)), OpNone, 8'h00));
      younger.push_back(bench.r_load(8, first + 40'($urandom_range(31)), ClsLoadChk, 2));
      younger.shuffle();
      foreach (younger[y]) begin
        stream.push_back(younger[y]);
      end
      for (int c = 1; c <= 8; c++) begin
        stream.push_back(bench.r_check(c));
      end
      bench.push_stream(stream, 2);
      wait_idle();
      l2.line_delay.delete();
    end
  endtask

  // ==========================================================================
  // Victim choice: the least recently used way of a full set
  // ==========================================================================
  task automatic review_victim_choice();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] third;
    logic [39:0] kept;
    logic [39:0] evicted;
    int          misses0;
    int          misses1;
    int          misses2;

    for (int bank = 0; bank < 4; bank++) begin
      for (int touch = 0; touch < 2; touch++) begin
        first  = bench.tag_byte(bench.new_tag(), 48 + touch, bank);
        second = bench.tag_byte(bench.new_tag(), 48 + touch, bank);
        third  = bench.tag_byte(bench.new_tag(), 48 + touch, bank);
        bench.push1(bench.r_load(40, first));
        wait_idle();
        bench.push1(bench.r_load(41, second));
        wait_idle();

        // A hit on the older line makes the newer one least recently used
        if (touch == 1) begin
          bench.push1(bench.r_load(42, first + 1));
          wait_idle();
        end
        kept    = (touch == 1) ? first : second;
        evicted = (touch == 1) ? second : first;
        bench.push1(bench.r_load(43, third));
        wait_idle();
        read_counter(RegMisses, misses0);
        bench.push1(bench.r_load(44, kept + 2));
        wait_idle();
        read_counter(RegMisses, misses1);
        bench.push1(bench.r_load(45, evicted + 3));
        wait_idle();
        read_counter(RegMisses, misses2);
        if (misses1 != misses0 || misses2 != misses1 + 1) begin
          mismatch($sformatf("victim choice in bank %0d: the recent line missed %0d times, the least recent %0d",
                             bank, misses1 - misses0, misses2 - misses1));
        end
      end
    end
  endtask

  // ==========================================================================
  // Three stores to one bank, the third while the second is on its way
  // ==========================================================================

  // Every pair looks up the bank, so the buffer drains only in a cycle that decode holds. The
  // second store follows the first by 2 to 6 pairs, and the third comes when the first is in the
  // buffer and the second is still in the pipeline, which the window must hold back.
  task automatic review_store_window();
    logic [39:0] stored;
    logic [39:0] other;
    logic [39:0] target [3];
    int          position [3];
    int          slot;

    for (int bank = 0; bank < 4; bank++) begin
      for (int second = 2; second <= 6; second++) begin
        for (int third = 8; third <= second + 6; third++) begin
          stored = bench.tag_byte(bench.new_tag(), 12, bank);
          other  = bench.tag_byte(bench.new_tag(), 13, bank);
          bench.preload_line(stored[39:5], InitSet);
          bench.preload_line(other[39:5], InitSet);

          // Tainted bytes in three words, which the stores clear, so a lost store traps
          for (int k = 0; k < 3; k++) begin
            target[k] = stored + 40'(8 * k + $urandom_range(7));
            bench.set_taint(target[k], 1'b1);
          end
          bench.push1(bench.r_load(40, stored));
          bench.push1(bench.r_load(41, other));
          wait_idle();
          position = '{0, second, third};

          for (int i = 0; i < third + 10; i++) begin
            slot = -1;
            for (int k = 0; k < 3; k++) begin
              if (i == position[k]) begin
                slot = k;
              end
            end
            if (slot >= 0) begin
              bench.push(bench.r_store((slot == 1) ? 62 : 61, target[slot]), bench.r_union(42, 61, 62));
            end else begin
              bench.push(bench.r_load(43 + i % 3, other + 40'($urandom_range(31))), bench.r_union(46, 62, 61));
            end
          end
          for (int k = 0; k < 3; k++) begin
            bench.push(bench.r_load(47 + k, target[k]), bench.r_check(47 + k));
          end
          wait_idle();
        end
      end
    end
  endtask

  // ==========================================================================
  // Pair that parks in two entries and shares a register of slot 0
  // ==========================================================================

  // Slot 0 reads registers pending under the first and the middle entry, so it parks in the middle
  // one and moves its sources there. Slot 1 reads or writes slot 0's rs1 and also waits on the last
  // entry, and a younger record writes that register. When the last line returns before the middle
  // one, slot 0 reads the younger value unless slot 1 is read again and parks behind it.
  task automatic review_pair_share();
    logic [39:0] first;
    logic [39:0] middle;
    logic [39:0] last;
    record_t     partner;

    for (int share = 0; share < 3; share++) begin
      for (int order = 0; order < 2; order++) begin
        first  = bench.tag_byte(bench.new_tag(), 15, 0, 0, $urandom_range(7));
        middle = bench.tag_byte(bench.new_tag(), 15, 1, 1, $urandom_range(7));
        last   = bench.tag_byte(bench.new_tag(), 15, 2, 2, $urandom_range(7));
        bench.preload_line(first[39:5], InitRandom);
        bench.preload_line(middle[39:5], InitRandom);
        bench.preload_line(last[39:5], InitRandom);

        // A clean byte under a tainted younger write, so a stale source traps
        bench.set_taint(first, 1'b0);
        l2.line_delay[first[39:5]]  = 16;
        l2.line_delay[middle[39:5]] = (order == 0) ? 60 : 30;
        l2.line_delay[last[39:5]]   = (order == 0) ? 30 : 60;

        // Entries allocated in the order first, middle, last
        bench.push1(bench.r_load(1, first));
        bench.push1(bench.r_load(2, middle));
        bench.push1(bench.r_load(3, last));
        case (share)
          0:       partner = bench.r_union(5, 1, 3);
          1:       partner = bench.r_union(5, 3, 1);
          default: partner = bench.r_union(1, 3, 60);
        endcase
        bench.push(bench.rec(ClsCopy, 4, 1, 2), partner);
        bench.push1(bench.r_imm(1, bench.tag_value(1)));
        bench.push(bench.r_check(4), bench.r_check(5));
        bench.push1(bench.r_check(1));
        wait_idle();
        l2.line_delay.delete();
      end
    end
  endtask

  // ==========================================================================
  // Parked-record pool: wake-edge parks, held records, full-pool holds, slot
  // reuse and stores in the last replay pair
  // ==========================================================================

  // Edges counted here, so that acceptances, L2 responses, traps and
  // acknowledges compare with one another
  longint      pool_edge = 0;
  longint      pool_accept_edge [bit [31:0]];
  longint      pool_rsp_edge [bit [34:0]];
  longint      pool_trap_edge [bit [31:0]];
  longint      pool_ack_edge = -1;
  logic [34:0] pool_read_line [bit [3:0]];

  always @(posedge clk_mon) begin
    pool_edge++;
    if (rst_mon_n) begin
      if (trc_valid[0] && trc_ready) begin
        pool_accept_edge[trc_rec0[31:0]] = pool_edge;
      end
      if (trc_valid[1] && trc_ready) begin
        pool_accept_edge[trc_rec1[31:0]] = pool_edge;
      end
      if (l2_req_valid && l2_req_ready && !l2_req_write) begin
        pool_read_line[l2_req_id] = l2_req_addr;
      end
      if (l2_rsp_valid && l2_rsp_ready && pool_read_line.exists(l2_rsp_id)) begin
        pool_rsp_edge[pool_read_line[l2_rsp_id]] = pool_edge;
      end
      if (trp_trap && !pool_trap_edge.exists(trp_pc)) begin
        pool_trap_edge[trp_pc] = pool_edge;
      end
      if (trp_ack != 2'd0) begin
        pool_ack_edge = pool_edge;
      end
    end
  end

  function automatic logic [31:0] pool_next_pc();
    return 32'h0001_0000 + 32'((bench.pc_count + 1) << 2);
  endfunction

  // A byte of the line whose taint is set, in a given word
  function automatic logic [39:0] pool_tainted(input logic [39:0] line, input int word);
    logic [39:0] at;
    at = line + 40'(8 * word + $urandom_range(7));
    bench.set_taint(at, 1'b1);
    return at;
  endfunction

  // Copies that check rs1.T, spaced so that no trap is lost under another
  task automatic pool_check_regs(input int regs [$]);
    foreach (regs[i]) begin
      bench.push1(bench.rec(ClsCopy, 58, regs[i], 0), 4);
    end
    wait_idle();
  endtask

  task automatic pool_expect_traps(input int predicted0, input int reported0, input string what);
    if (bench.n_predicted - predicted0 != bench.n_reported - reported0) begin
      mismatch($sformatf("%s: %0d failures predicted, %0d trapped", what, bench.n_predicted - predicted0,
                         bench.n_reported - reported0));
    end
  endtask

  task automatic pool_wait_read(input logic [34:0] line);
    while (!l2.read_outstanding(line)) begin
      @(posedge clk_mon);
    end
  endtask

  task automatic pool_wait_accept(input logic [31:0] pc);
    while (!pool_accept_edge.exists(pc)) begin
      @(posedge clk_mon);
    end
  endtask

  // The L2 answers held reads from the edge after this
  task automatic pool_release();
    @(negedge clk_mon);
    l2.hold = 1'b0;
  endtask

  // A join parks in the cycle in which its entry is woken, and the entry is
  // picked at the next edge, the earliest. The join is taken by the pool at the
  // pick edge, so the pick counts it. Offset 0 puts the join's execute edge on
  // the wake edge, and from offset 1 the join finds the entry woken and is
  // squashed. Form 0 parks one record in that cycle, form 1 both lanes, and
  // form 2 a sixteenth record behind fifteen. The entry is then allocated again
  // with three records, which a slot left over from the first list would spoil.
  task automatic pool_wake_case(input int form, input int gap, output int offset);
    logic [39:0] line;
    logic [39:0] again;
    logic [39:0] at [4];
    logic [31:0] join_pc;
    int          sent;
    int          records0;
    int          records1;
    int          squashes0;
    int          squashes1;
    int          predicted0;
    int          reported0;
    int          regs [$];

    line = bench.tag_byte(bench.new_tag(), 36 + gap % 8, form);
    bench.preload_line(line[39:5], InitRandom);
    l2.line_delay[line[39:5]] = 1;
    for (int w = 0; w < 4; w++) begin
      at[w] = pool_tainted(line, w);
    end
    bench.push(bench.r_imm(3, bench.tag_value(0)), bench.r_imm(4, bench.tag_value(0)));
    wait_idle();
    read_counter(RegRecords, records0);
    read_counter(RegSquashes, squashes0);
    predicted0 = bench.n_predicted;
    reported0  = bench.n_reported;
    sent       = int'(bench.pc_count);

    l2.hold = 1'b1;
    bench.push1(bench.r_load(1, at[0]));
    bench.push1(bench.r_load(2, at[1]));
    if (form == 2) begin
      for (int i = 0; i < 13; i++) begin
        bench.push1(bench.r_load(5 + i, line + 40'(8 * (i % 4) + i % 8)));
      end
    end
    pool_wait_read(line[39:5]);
    wait_drained();
    join_pc = pool_next_pc();
    if (form == 1) begin
      bench.push(bench.r_load(3, at[2]), bench.r_union(4, 1, 61));
    end else begin
      bench.push1(bench.r_load(3, at[2]));
    end
    pool_wait_accept(join_pc);
    cycles(gap);
    pool_release();
    wait_idle();
    l2.line_delay.delete();
    offset = int'(pool_accept_edge[join_pc] + 8 - (pool_rsp_edge[line[39:5]] + 1));
    read_counter(RegSquashes, squashes1);
    if (offset <= 2 && squashes1 - squashes0 != ((offset >= 1) ? 1 : 0)) begin
      mismatch($sformatf("wake-edge park, form %0d, offset %0d: %0d squashes, expected %0d", form, offset,
                         squashes1 - squashes0, (offset >= 1) ? 1 : 0));
    end
    regs = (form == 1) ? '{3, 4} : '{3};
    pool_check_regs(regs);

    // The entry again, with records at positions 0 to 2
    again = bench.tag_byte(bench.new_tag(), 44 + gap % 8, form);
    bench.preload_line(again[39:5], InitRandom);
    bench.push(bench.r_imm(5, bench.tag_value(0)), bench.r_imm(6, bench.tag_value(0)));
    bench.push1(bench.r_imm(7, bench.tag_value(0)));
    wait_idle();
    for (int k = 0; k < 3; k++) begin
      bench.push1(bench.r_load(5 + k, pool_tainted(again, k)));
    end
    wait_idle();
    pool_check_regs('{5, 6, 7});
    read_counter(RegRecords, records1);
    sent = int'(bench.pc_count) - sent;
    if (records1 - records0 != sent) begin
      mismatch($sformatf("wake-edge park, form %0d, offset %0d: RECORDS %0d, expected %0d", form, offset,
                         records1 - records0, sent));
    end
    pool_expect_traps(predicted0, reported0, $sformatf("wake-edge park, form %0d, offset %0d", form, offset));
  endtask

  // The L2 answer is released 2 to 7 edges after the join's acceptance,
  // which puts the join's execute edge 2 after to 3 before the wake edge
  task automatic pool_wake_edge();
    int offset;
    int covered [int];

    for (int form = 0; form < 3; form++) begin
      covered.delete();
      for (int release_after = 2; release_after <= 7; release_after++) begin
        pool_wake_case(form, release_after, offset);
        covered[offset] = 1;
      end
      for (int o = -1; o <= 1; o++) begin
        if (!covered.exists(o)) begin
          mismatch($sformatf("wake-edge park, form %0d: the sweep missed offset %0d", form, o));
        end
      end
    end
  endtask

  // A held load that misses, alone in the block, with L2 delays of 1 to 30
  // cycles. Its pair is read from the pool four edges before it executes, and
  // its acknowledge and trp_empty wait for its check. Then a failing miss whose
  // L2 answer is late, with a younger miss parked after an older entry has
  // replayed and freed its slot, and a held record behind both. The held
  // record's acknowledge waits for the failing miss.
  task automatic pool_held_replay();
    logic [39:0] line;
    logic [39:0] early;
    logic [39:0] late;
    logic [39:0] young;
    logic [31:0] held_pc;
    logic [31:0] fail_pc;
    logic [31:0] young_pc;

    for (int delay = 1; delay <= 30; delay++) begin
      line = bench.tag_byte(bench.new_tag(), 20 + delay % 16, delay % 4);
      bench.preload_line(line[39:5], InitClear);
      l2.line_delay[line[39:5]] = delay;
      held_pc       = pool_next_pc();
      pool_ack_edge = -1;
      bench.push1(bench.r_load(9, line + 40'($urandom_range(31)), ClsHeldLoad));
      wait_idle();
      l2.line_delay.delete();
      if (!pool_trap_edge.exists(held_pc) || pool_ack_edge < 0 || pool_trap_edge[held_pc] > pool_ack_edge) begin
        mismatch($sformatf("held miss, L2 delay %0d: trap at edge %0d, acknowledge at edge %0d", delay,
                           pool_trap_edge.exists(held_pc) ? pool_trap_edge[held_pc] : -1, pool_ack_edge));
      end
    end

    for (int later = 0; later < 4; later++) begin
      early = bench.tag_byte(bench.new_tag(), 30 + later, 0);
      late  = bench.tag_byte(bench.new_tag(), 30 + later, 1);
      young = bench.tag_byte(bench.new_tag(), 30 + later, 2);
      bench.preload_line(early[39:5], InitRandom);
      bench.preload_line(late[39:5], InitClear);
      bench.preload_line(young[39:5], InitRandom);
      l2.line_delay[early[39:5]] = 6;
      l2.line_delay[late[39:5]]  = 100;
      l2.line_delay[young[39:5]] = 6 + 20 * later;
      pool_ack_edge = -1;
      bench.push1(bench.r_load(10, early));
      fail_pc = pool_next_pc();
      bench.push1(bench.r_load(11, late, ClsLoadChk, 61));
      young_pc = pool_next_pc();
      bench.push1(bench.r_load(12, young), 40);
      held_pc = pool_next_pc();
      bench.push1(bench.rec(ClsHeld, 13, 61, 61), 8);
      wait_idle();
      l2.line_delay.delete();
      if (pool_accept_edge[young_pc] + 8 <= pool_rsp_edge[early[39:5]] + 3) begin
        mismatch($sformatf("held record behind a late miss, case %0d: the young miss parked before the older entry replayed",
                           later));
      end
      if (!pool_trap_edge.exists(fail_pc) || pool_ack_edge < 0 || pool_trap_edge[fail_pc] > pool_ack_edge
          || pool_ack_edge <= pool_rsp_edge[late[39:5]]) begin
        mismatch($sformatf("held record behind a late miss, case %0d: response at edge %0d, trap at edge %0d, acknowledge at edge %0d",
                           later, pool_rsp_edge[late[39:5]], pool_trap_edge.exists(fail_pc) ? pool_trap_edge[fail_pc] : -1,
                           pool_ack_edge));
      end
    end
  endtask

  // Entry A holds one record and entry B fifteen, which fills the pool, and B's
  // L2 answer is late. A pair follows whose lane 0 is a sixteenth join to B and
  // whose lane 1 parks in B for a register. Step k puts the pair's execute cycle
  // k cycles after A's pick. Up to step 1 the pool is full and lane 0 is
  // refused. From step 2 A's slot is free, lane 0 takes it and lane 1 is
  // refused. Either refusal holds on A and B, and A releases the hold when it
  // takes its last pair at step 5, with no slot freed, so lane 1 is refused a
  // second time. From step 5 A has replayed and lane 1 is refused once.
  task automatic pool_refused_case(input bit from_accept, input int gap, output int step);
    logic [39:0] first;
    logic [39:0] second;
    logic [31:0] pair_pc;
    int          expected;
    int          squashes0;
    int          squashes1;
    int          predicted0;
    int          reported0;

    first  = bench.tag_byte(bench.new_tag(), 10 + gap % 8, 0);
    second = bench.tag_byte(bench.new_tag(), 10 + gap % 8, 1);
    bench.preload_line(first[39:5], InitRandom);
    bench.preload_line(second[39:5], InitRandom);
    l2.line_delay[first[39:5]]  = 1;
    l2.line_delay[second[39:5]] = 160;
    bench.push1(bench.r_imm(36, bench.tag_value(0)));
    wait_idle();
    read_counter(RegSquashes, squashes0);
    predicted0 = bench.n_predicted;
    reported0  = bench.n_reported;
    l2.hold = 1'b1;
    bench.push1(bench.r_load(1, first));
    for (int i = 0; i < ParkSlots - 1; i++) begin
      bench.push1(bench.r_load(20 + i, pool_tainted(second, i % 4)));
    end
    pool_wait_read(first[39:5]);
    wait_drained();
    if (gap < 0) begin
      pool_release();
      cycles(-gap);
    end
    pair_pc = pool_next_pc();
    bench.push(bench.r_load(35, second + 40'(31)), bench.r_union(36, 20, 61));
    if (from_accept && gap < 0) begin
      while (!(trc_valid[0] && trc_rec0[31:0] == pair_pc)) begin
        @(posedge clk_mon);
      end
      cycles(gap + 8);
      pool_release();
    end else if (from_accept) begin
      pool_wait_accept(pair_pc);
    end
    if (gap >= 0) begin
      cycles(gap);
      pool_release();
    end
    wait_idle();
    l2.line_delay.delete();
    step     = int'(pool_accept_edge[pair_pc] + 8 - (pool_rsp_edge[first[39:5]] + 2));
    expected = (step <= 4) ? 2 : 1;
    read_counter(RegSquashes, squashes1);
    if (squashes1 - squashes0 != expected) begin
      mismatch($sformatf("refused park, step %0d: %0d squashes, expected %0d", step, squashes1 - squashes0,
                         expected));
    end
    pool_check_regs('{36});
    pool_expect_traps(predicted0, reported0, $sformatf("refused park, step %0d", step));
  endtask

  // The L2 answer for A is released from 3 edges before the pair is offered to
  // 9 edges after, 4 to 7 edges after the pair is first offered, and 0 to 3
  // edges after it is accepted, which puts the pair's execute cycle from 3 before
  // A's pick to 9 after. The acceptance moves by an edge or two with the phase
  // of the APB clock, so the steps next to the window are run more than once.
  task automatic pool_refused_release();
    int step;
    int covered [int];

    for (int release_after = -3; release_after <= 9; release_after++) begin
      pool_refused_case(1'b0, release_after, step);
      covered[step] = 1;
    end
    for (int release_after = -4; release_after <= 3; release_after++) begin
      pool_refused_case(1'b1, release_after, step);
      covered[step] = 1;
    end
    for (int again = 0; again < 6; again++) begin
      pool_refused_case(1'b0, 1 + again % 2, step);
      covered[step] = 1;
    end
    for (int k = 1; k <= 5; k++) begin
      if (!covered.exists(k)) begin
        mismatch($sformatf("refused park: the sweep missed step %0d", k));
      end
    end
  endtask

  // Entry A replays four records, two loads and two stores, while joins to
  // entry B park one a cycle. In the covering cases a join is taken at each
  // edge that reads one of A's pairs, so a slot frees and another fills at one
  // edge.
  task automatic pool_slot_reuse();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] stored;
    logic [39:0] cleared;
    logic [31:0] stream_pc;
    longint      pick;
    int          covering;
    int          predicted0;
    int          reported0;
    int          regs [$];

    covering = 0;
    for (int shift = 0; shift < 12; shift++) begin
      first  = bench.tag_byte(bench.new_tag(), 52 + shift % 4, 2);
      second = bench.tag_byte(bench.new_tag(), 52 + shift % 4, 3);
      bench.preload_line(first[39:5], InitRandom);
      bench.preload_line(second[39:5], InitRandom);
      l2.line_delay[first[39:5]]  = 1;
      l2.line_delay[second[39:5]] = 200;
      stored  = first + 40'(8 + $urandom_range(7));
      cleared = pool_tainted(first, 2);
      bench.set_taint(stored, 1'b0);
      regs = '{1, 2};
      for (int i = 0; i < 12; i++) begin
        regs.push_back(20 + i);
      end
      foreach (regs[i]) begin
        bench.push1(bench.r_imm(regs[i], bench.tag_value(0)));
      end
      wait_idle();
      predicted0 = bench.n_predicted;
      reported0  = bench.n_reported;

      l2.hold = 1'b1;
      bench.push1(bench.r_load(20, pool_tainted(second, 0)));
      bench.push1(bench.r_load(1, pool_tainted(first, 0)));
      bench.push1(bench.r_store(60, stored));
      bench.push1(bench.r_load(2, stored));
      bench.push1(bench.r_store(61, cleared));
      pool_wait_read(first[39:5]);
      wait_drained();
      stream_pc = pool_next_pc();
      for (int i = 1; i < 12; i++) begin
        bench.push1(bench.r_load(20 + i, pool_tainted(second, i % 4)));
      end
      pool_wait_accept(stream_pc);
      cycles(shift);
      pool_release();
      wait_idle();
      l2.line_delay.delete();
      pick = pool_rsp_edge[first[39:5]] + 2;
      if (pool_accept_edge[stream_pc] + 8 <= pick && pool_accept_edge[stream_pc] + 18 >= pick + 5) begin
        covering++;
      end
      pool_check_regs(regs);
      bench.push1(bench.r_load(3, cleared, ClsLoadChk, 61));
      bench.push1(bench.r_check(3), 4);
      wait_idle();
      pool_expect_traps(predicted0, reported0, $sformatf("slot reuse, shift %0d", shift));
    end
    if (covering == 0) begin
      mismatch("slot reuse: no case put a join's take on both of A's pair reads");
    end
  endtask

  // Lists of 1 to 16 records whose last record stores a tainted tag into the
  // missed line, with no other traffic, so that the fill starts at once. A load
  // of the byte after the fill must see the taint.
  task automatic pool_last_store();
    logic [39:0] line;
    logic [39:0] target;
    logic [31:0] check_pc;
    int          predicted0;
    int          reported0;

    for (int n = 1; n <= ParkSlots; n++) begin
      line   = bench.tag_byte(bench.new_tag(), 24 + n % 8, n % 4);
      bench.preload_line(line[39:5], InitRandom);
      target = line + 40'(8 * (n % 4) + $urandom_range(7));
      bench.set_taint(target, 1'b0);
      l2.line_delay[line[39:5]] = 40;
      predicted0 = bench.n_predicted;
      reported0  = bench.n_reported;
      for (int i = 0; i < n - 1; i++) begin
        bench.push1(bench.r_load(1 + i, line + 40'(($urandom_range(31)))));
      end
      bench.push1(bench.r_store(60, target));
      wait_idle();
      l2.line_delay.delete();
      bench.push1(bench.r_load(40, target));
      check_pc = pool_next_pc();
      bench.push1(bench.r_check(40), 4);
      wait_idle();
      if (!pool_trap_edge.exists(check_pc)) begin
        mismatch($sformatf("store in the last pair of a list of %0d records did not reach the line", n));
      end
      pool_expect_traps(predicted0, reported0, $sformatf("last-pair store, list of %0d", n));
    end
  endtask

  // ==========================================================================
  // Registers pending under a late entry while earlier entries retire
  // ==========================================================================

  // One to three early lines take the lowest entries and a late line the next
  // one, with seven loads whose registers are tainted before and loaded clean.
  // A check of an early register parks in entry 0. Once the early entries have
  // replayed, checks of the seven registers must still park behind the late
  // loads, since a last replay clears only the registers pending under its own
  // entry (Lyddite-RTM specification, Sections 5.2 and 5.7). A check that runs
  // before the late entry replays reads the tainted value and traps.
  task automatic review_pending_entry();
    logic [39:0] late;
    logic [39:0] early [3];
    logic [39:0] loaded [7];
    logic [31:0] check_pc;
    longint      early_done;
    int          base;
    int          count;
    int          traps0;
    int          predicted0;

    for (int group = 0; group < 8; group++) begin
      base  = 1 + 7 * group;
      count = 1 + group % 3;
      late  = bench.tag_byte(bench.new_tag(), 60, 3);
      bench.preload_line(late[39:5], InitRandom);
      l2.line_delay[late[39:5]] = 200;
      for (int e = 0; e < count; e++) begin
        early[e] = bench.tag_byte(bench.new_tag(), 57 + e, e, e, e);
        bench.preload_line(early[e][39:5], InitRandom);
        bench.set_taint(early[e], 1'b0);
        l2.line_delay[early[e][39:5]] = 24;
      end
      for (int i = 0; i < 7; i++) begin
        loaded[i] = late + 40'(4 * i + i % 4);
        bench.set_taint(loaded[i], 1'b0);
        bench.push1(bench.r_imm(base + i, bench.tag_value(1)));
      end
      wait_idle();
      traps0     = bench.traps_seen;
      predicted0 = bench.n_predicted;

      // Early entries, then the late one
      for (int e = 0; e < count; e++) begin
        bench.push1(bench.r_load(57 + e, early[e]));
      end
      bench.push1(bench.r_load(base, loaded[0]));
      for (int i = 1; i < 7; i += 2) begin
        bench.push(bench.r_load(base + i, loaded[i]), bench.r_load(base + i + 1, loaded[i + 1]));
      end
      bench.push1(bench.r_check(57));

      // Early entries replayed
      for (int e = 0; e < count; e++) begin
        while (!pool_rsp_edge.exists(early[e][39:5])) begin
          @(posedge clk_mon);
        end
      end
      cycles(24);
      early_done = pool_edge;

      check_pc = pool_next_pc();
      bench.push1(bench.r_check(base));
      for (int i = 1; i < 7; i += 2) begin
        bench.push(bench.r_check(base + i), bench.r_check(base + i + 1));
      end
      wait_idle();
      l2.line_delay.delete();

      if (pool_accept_edge[check_pc] <= early_done
          || pool_accept_edge[check_pc] + 8 >= pool_rsp_edge[late[39:5]]) begin
        mismatch($sformatf("pending entry, group %0d: checks accepted at edge %0d, outside edges %0d to %0d",
                           group, pool_accept_edge[check_pc], early_done, pool_rsp_edge[late[39:5]] - 8));
      end
      if (bench.traps_seen != traps0 || bench.n_predicted != predicted0) begin
        mismatch($sformatf("pending entry, group %0d: %0d traps, %0d predicted, registers %0d to %0d read before their loads",
                           group, bench.traps_seen - traps0, bench.n_predicted - predicted0, base, base + 6));
      end
    end
  endtask

  // ==========================================================================
  // review: directed cases of the design review table
  // ==========================================================================
  task automatic test_review();
    logic [39:0] a;
    logic [39:0] line;
    logic [39:0] lines [$];
    bit          err;
    bit          aborted;
    real         done_ns;
    real         reset_ns;
    int          errors_seen;

    taint_registers();
    a = bench.tag_byte(bench.new_tag(), 8, 1);
    bench.preload_line(a[39:5], InitRandom);
    bench.push1(bench.r_load(50, a));
    wait_idle();

    // Load four cycles behind a store that drains in between
    for (int g = 1; g <= 6; g++) begin
      for (int fill = 0; fill < 2; fill++) begin
        bench.push(bench.r_imm(20, bench.tag_value(g % 2)), bench.r_imm(21, bench.tag_value(1 - g % 2)),
                   2'b11, 3);
        if (fill == 1) begin
          bench.push(bench.r_store(21, a + 40'(128)), bench.r_store(21, a + 40'(256)));
        end
        bench.push1(bench.r_store(20, a + 40'(g)));
        bench.push1(bench.r_load(22, a + 40'(g), ClsLoadChk, 62), g);
        bench.push1(bench.r_check(22));
      end
    end
    wait_idle();

    // A miss reaching execute after its line's refill
    for (int d = 0; d <= 8; d++) begin
      l2.delay_min = d;
      l2.delay_max = d;
      line = bench.tag_byte(bench.new_tag(), 30 + d, d % 4);
      bench.preload_line(line[39:5], InitRandom);
      bench.push1(bench.r_load(23, line, ClsLoadChk, 62));
      for (int i = 0; i < 14; i++) begin
        bench.push(bench.r_load(24 + i % 4, line + 40'($urandom_range(31)), ClsLoadChk, 63),
             (i % 3 == 0) ? bench.r_store(60 + i % 4,
                                          line + 40'($urandom_range(31))) : bench.r_check(24 + i % 4));
      end
      wait_idle();
    end
    l2.delay_min = 20;
    l2.delay_max = 20;

    // Sixteen consecutive stores to one line
    for (int i = 0; i < 8; i++) begin
      bench.push(bench.r_store(60 + i % 4, a + 40'(2 * i)), bench.r_store(61 + i % 3, a + 40'(2 * i + 17)));
    end
    for (int i = 0; i < 8; i++) begin
      bench.push(bench.r_load(25, a + 40'(2 * i), ClsLoadChk, 62),
                 bench.r_load(26, a + 40'(2 * i + 17), ClsLoadChk, 63));
    end
    wait_idle();

    // Four parked stores to one line replay during the fill, with younger records racing the fill
    for (int d = 2; d <= 20; d += 6) begin
      l2.delay_min = d;
      l2.delay_max = d;
      for (int gap = 0; gap < 8; gap += 2) begin
        line = bench.tag_byte(bench.new_tag(), 40 + gap, gap % 4);
        bench.preload_line(line[39:5], InitRandom);
        bench.push(bench.r_store(60, line), bench.r_store(61, line + 9));
        bench.push(bench.r_store(62, line + 18), bench.r_store(63, line + 27));
        bench.push(bench.r_load(27, line + 9, ClsLoadChk, 62), bench.r_store(60, line + 1), 2'b11, gap);
        bench.push(bench.r_load(28, line, ClsLoadChk, 63), bench.r_load(29, line + 27, ClsLoadChk, 62),
                   2'b11, gap);
        bench.push(bench.r_check(27), bench.r_check(28));
        wait_idle();
      end
    end
    l2.delay_min = 20;
    l2.delay_max = 20;

    // Stale trp_empty right after an acceptance, with held records
    for (int i = 0; i < 6; i++) begin
      wait_idle();
      cycles(i);
      bench.push1((i % 2 == 0) ? bench.rec(ClsHeld, 30, 61, 61) : bench.r_nop());
      wait_idle();
    end

    review_victim_choice();
    review_store_bursts();
    review_blocked_readout();
    review_victim_store();
    review_fill_edge(0);
    review_fill_edge(3);
    review_two_entries();
    review_store_window();
    review_pair_share();
    review_pending_entry();
    pool_wake_edge();
    pool_held_replay();
    pool_refused_release();
    pool_slot_reuse();
    pool_last_store();

    // Short monitor reset while an APB access waits
    errors_seen = 0;
    for (int phase = 1; phase <= 3; phase++) begin
      apb_with_reset(0, 1'b0, RegTagShift, 32'h0, 5.0 * phase + 0.3, 1.0, err, aborted, done_ns, reset_ns);
      if (err) begin
        errors_seen++;
      end
    end
    if (errors_seen == 0) begin
      mismatch("no access waiting across a short monitor reset ended with pslverr");
    end
    restore_after_monitor_reset();
    bench.working_lines(8, lines);
    background_traffic(60, lines);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s seed %0d clk_mon period %0.4f ns", test_name, seed, period_ns);

    if (test_name == "apb") begin
      power_on_reset();
      read_config();
    end else begin
      bring_up();
    end

    case (test_name)
      "policies":  test_policies();
      "deps":      test_deps();
      "misses":    test_misses();
      "traps":     test_traps();
      "apb":       test_apb();
      "reset_mon": test_reset_mon();
      "reset_apb": test_reset_apb();
      "reset_fab": test_reset_fab();
      "workload":  test_workload();
      "random":    test_random();
      "review":    test_review();
      default:     mismatch($sformatf("unknown test %s", test_name));
    endcase
    end_of_test();

    if (ring.checked == 0) begin
      mismatch("ring checker compared nothing");
    end
    $display("cycles %0d, pairs accepted %0d, records %0d, traps %0d",
             bench.cycle, bench.accepted_pairs, bench.accepted_recs, bench.traps_seen);
    $display("L2 reads %0d, write-backs %0d, ring flits checked %0d", l2.reads, l2.writebacks, ring.checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 100000.0;
    end
    #(limit_ns);
    mismatch($sformatf("watchdog expired: %0d pairs queued, offering %b, trc_ready %b, trp_empty %b",
                       bench.offer_q.size(), have_current, trc_ready, trp_empty));
    $display("watchdog: %0d L2 reads outstanding, %0d held records", l2.pending.size(), bench.held_out);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
