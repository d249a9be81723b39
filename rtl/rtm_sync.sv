// ============================================================================
// rtm_sync.sv : two-flop synchronizer
// ============================================================================

module rtm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset, so a local reset never hides the level of the
  // far side once the reset ends.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
