// Output word registers at the east edge.
module bbc_output #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [4*CHANNELS-1:0]  nibbles,
  input  logic                   strobe,
  input  logic                   tick,
  input  logic                   valid,

  output logic [4*CHANNELS-1:0]  sb_data,
  output logic                   sb_valid,
  output logic                   sb_tick
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_data <= '0;
      sb_valid <= 1'b0;
      sb_tick <= 1'b0;
    end else begin
      sb_valid <= strobe && valid;
      sb_tick <= strobe && tick;
      if (strobe) begin
        sb_data <= nibbles;
      end
    end
  end

endmodule
