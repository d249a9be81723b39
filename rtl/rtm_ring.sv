// ============================================================================
// rtm_ring.sv : coherent ring segment, two flop stages
// ============================================================================

module rtm_ring
  import rtm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [RingWidth-1:0] fab_ring_in,
  output logic [RingWidth-1:0] fab_ring_out
);

  logic [RingWidth-1:0] stage1;
  logic [RingWidth-1:0] stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= fab_ring_in;
      stage2 <= stage1;
    end
  end

  assign fab_ring_out = stage2;

endmodule
