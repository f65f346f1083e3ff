// Clock gate of one channel, a wrapper of the kit's latch-based gate cell.
module bbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, opens the gate during shift
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
