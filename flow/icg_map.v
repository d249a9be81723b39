// ============================================================================
// icg_map.v : rtm_icg wrapper to the ASAP7 clock gate cell
// ============================================================================

module rtm_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  parameter _TECHMAP_CELLTYPE_ = "";

  ICGx2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
