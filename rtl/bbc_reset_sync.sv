// Reset synchronizer with asynchronous assertion and synchronized release.
module bbc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // TEST BYPASS
  // An AND-OR with test_mode static, not a multiplexer, so that no output
  // glitch can come from the select and an arm turning together. The pin
  // clears both stages, so in test_mode the output follows the pin, and in
  // functional mode test_mode = 0 keeps the raw pin off every register but
  // the two stages.
  assign rst_n = stage[1] | (rst_pin_n & test_mode);

endmodule
