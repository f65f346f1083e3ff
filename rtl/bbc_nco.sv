// Phase accumulator of one channel, with the pending step and the phase restart.
module bbc_nco (
  input  logic        clk,
  input  logic        clk_gated,      // channel clock, runs only when clock_request is high
  input  logic        rst_n,

  input  logic        word_slot,      // input word in word_data, once framed
  input  logic        frame_tick,
  input  logic        enable,
  input  logic [31:0] step,
  input  logic        step_write,

  output logic [9:0]  phase_index,
  output logic        clock_request
);

  // RESTART REQUEST
  logic enable_q;
  logic restart_pending;
  logic enable_rise;
  logic advance;
  logic restart;

  assign enable_rise = enable && !enable_q;
  assign advance = word_slot && enable;
  assign restart = frame_tick && (restart_pending || step_write || enable_rise);
  assign clock_request = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      restart_pending <= 1'b0;
    end else begin
      enable_q <= enable;
      if (advance && frame_tick) begin
        restart_pending <= 1'b0;
      end else if (step_write || enable_rise) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // ACCUMULATOR
  // These registers change on every edge of the gated clock, which the gate
  // passes only in the cycles where advance is high.
  logic [31:0] phase;
  logic [31:0] step_active;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step_active <= '0;
    end else begin
      if (restart) begin
        phase <= '0;
        step_active <= step;
      end else begin
        phase <= phase + step_active;
      end
    end
  end

  assign phase_index = phase[31:22];

endmodule
