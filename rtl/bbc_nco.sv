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
  // The enable seen at a word decides the advance after that word, so the
  // enable and the IF select of the mixer change at the same sample.
  logic enable_q;
  logic advance_enable;
  logic restart_pending;
  logic enable_rise;
  logic advance;
  logic restart;

  assign enable_rise = enable && !enable_q;
  assign advance = word_slot && advance_enable;
  assign restart = frame_tick && (restart_pending || step_write || enable_rise);
  assign clock_request = advance || restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      advance_enable <= 1'b1;
      restart_pending <= 1'b0;
    end else begin
      enable_q <= enable;
      if (word_slot) begin
        advance_enable <= enable;
      end
      if (restart) begin
        restart_pending <= 1'b0;
      end else if (step_write || enable_rise) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // ACCUMULATOR
  // The channel gate also opens for the sideband unit, so these registers
  // keep their own update conditions. A restart at a tick word happens
  // whether the channel is enabled or not.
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
      end else if (advance) begin
        phase <= phase + step_active;
      end
    end
  end

  assign phase_index = phase[31:22];

endmodule
