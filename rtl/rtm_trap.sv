// ============================================================================
// rtm_trap.sv : trap register and lost-failure count
// ============================================================================

module rtm_trap (
  input  logic             clk,
  input  logic             rst_n,

  // Candidates registered at E8, lane 0 older
  input  logic [1:0]       tr_valid,
  input  logic [1:0][3:0]  tr_cause,
  input  logic [1:0][31:0] tr_pc,

  // Trap port
  output logic             trp_trap,
  output logic [3:0]       trp_cause,
  output logic [31:0]      trp_pc,
  input  logic             trp_pack,

  // Failures found while a trap was pending, 0..2 per cycle
  output logic [1:0]       cnt_traps_lost
);

  logic take;

  // --------------------------------------------------------------------------
  // Trap register (E9)
  // --------------------------------------------------------------------------
  assign take = !trp_trap && tr_valid != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trp_trap  <= 1'b0;
      trp_cause <= '0;
      trp_pc    <= '0;
    end else if (take) begin
      trp_trap  <= 1'b1;
      trp_cause <= tr_valid[0] ? tr_cause[0] : tr_cause[1];
      trp_pc    <= tr_valid[0] ? tr_pc[0] : tr_pc[1];
    end else if (trp_pack) begin
      trp_trap  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Lost failures
  // --------------------------------------------------------------------------
  always_comb begin
    if (trp_trap) begin
      cnt_traps_lost = {tr_valid[0] & tr_valid[1], tr_valid[0] ^ tr_valid[1]};
    end else begin
      cnt_traps_lost = {1'b0, tr_valid[0] & tr_valid[1]};
    end
  end

endmodule
