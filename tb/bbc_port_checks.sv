// Protocol assertions on the output and ring ports of the baseband converter.
module bbc_port_checks (
  input logic clk_core,
  input logic rst_core_n,
  input logic core_check,           // bench: the core reset has acted
  input logic sb_valid,
  input logic sb_tick,
  input logic clk_ring,
  input logic rst_ring_n,
  input logic ring_check,           // bench: ring history is trusted in this cycle
  input logic ring_din_start,
  input logic ring_dout_start
);

  // OUTPUT STROBES
  logic [31:0] valid_history;
  logic [31:0] tick_history;
  logic [31:0] event_history;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_history <= '0;
      tick_history <= '0;
      event_history <= '0;
    end else begin
      valid_history <= {valid_history[30:0], sb_valid};
      tick_history <= {tick_history[30:0], sb_tick};
      event_history <= {event_history[30:0], sb_valid | sb_tick};
    end
  end

  valid_once_per_frame: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_check)
    sb_valid |-> valid_history[30:0] == '0)
    else $error("sb_valid again within 32 cycles");

  tick_once_per_frame: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_check)
    sb_tick |-> tick_history[30:0] == '0)
    else $error("sb_tick again within 32 cycles");

  valid_keeps_going: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_check)
    valid_history[31] |-> sb_valid)
    else $error("sb_valid missing 32 cycles after the previous one");

  strobe_spacing: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_check)
    (sb_valid || sb_tick) |-> event_history[30:0] == '0)
    else $error("sb_valid or sb_tick off the strobe spacing");

  tick_on_strobe: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_check)
    sb_tick && valid_history[31] |-> sb_valid)
    else $error("sb_tick outside a strobe cycle");

  // RING FORWARDING
  logic [7:0] start_history;

  always @(posedge clk_ring) begin
    start_history <= {start_history[6:0], ring_din_start};
  end

  start_forwarded: assert property (@(posedge clk_ring) disable iff (!ring_check || !rst_ring_n)
    ring_dout_start == start_history[7])
    else $error("ring_dout_start is not ring_din_start of 8 cycles before");

endmodule
