// Clock gate of one register bank that loads in few cycles.
module bbc_bank_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic test_enable,   // scan_en, opens the gate during shift
  output logic clk_gated
);

  // The gate is open during reset, so that the bank sees a clock edge with
  // the reset low even where the reset never fell.
  bbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

endmodule
