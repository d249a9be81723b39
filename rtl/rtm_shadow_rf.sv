// ============================================================================
// rtm_shadow_rf.sv : shadow tag register file, 64 x 8 flops
// ============================================================================

module rtm_shadow_rf
  import rtm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Read ports
  input  logic [3:0][5:0]      read_addr,
  output logic [3:0][7:0]      read_data,

  // Write ports, port 1 wins on the same register
  input  logic [1:0]           write_enable,
  input  logic [1:0][5:0]      write_addr,
  input  logic [1:0][7:0]      write_data
);

  logic [7:0] tags [NumRegs];

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_read
    assign read_data[p] = tags[read_addr[p]];
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  for (genvar r = 0; r < NumRegs; r++) begin : g_reg
    logic write0;
    logic write1;
    logic clock_enable;
    logic gated_clk;
    logic [7:0] value;

    assign write0       = write_enable[0] && write_addr[0] == 6'(r);
    assign write1       = write_enable[1] && write_addr[1] == 6'(r);

    // Reset must open the gate, or the synchronous reset never reaches the flops
    assign clock_enable = !rst_n || write0 || write1;

    rtm_icg u_icg (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (write1) begin
        value <= write_data[1];
      end else begin
        value <= write_data[0];
      end
    end

    assign tags[r] = value;
  end

endmodule
