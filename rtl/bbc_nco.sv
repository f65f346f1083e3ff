// Phase accumulator of one channel, with the pending step and the phase restart.
module bbc_nco (
  input  logic        clk,
  input  logic        clk_gated,      // channel clock, runs only when clock_request is high
  input  logic        rst_n,
  input  logic        scan_en,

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
  // The channel gate also opens for the sideband unit, so each bank takes
  // a second gate on the channel clock with its own load condition. A
  // restart at a tick word happens whether the channel is enabled or not.
  logic [31:0] phase;
  logic [31:0] step_active;
  logic [16:0] low_sum;
  logic        carry_ahead;    // carry out of the low half, taken a cycle early

  assign low_sum = {1'b0, phase[15:0]} + {1'b0, step_active[15:0]};

  // The high half adds the carry registered at the edge before the advance.
  // phase and step_active change only at the end of a word slot (frame cycle
  // 4k, restarts included), never at the end of cycle 4k-1, so that carry
  // belongs to the same operands. This keeps each add to 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_ahead <= 1'b0;
    end else begin
      carry_ahead <= low_sum[16];
    end
  end

  // BANK GATES
  logic clk_phase;
  logic clk_step;

  bbc_bank_gate u_phase_gate (
    .clk         (clk_gated),
    .rst_n       (rst_n),
    .load        (advance || restart),
    .test_enable (scan_en),
    .clk_gated   (clk_phase)
  );

  bbc_bank_gate u_step_gate (
    .clk         (clk_gated),
    .rst_n       (rst_n),
    .load        (restart),
    .test_enable (scan_en),
    .clk_gated   (clk_step)
  );

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else begin
      phase[15:0] <= low_sum[15:0];
      phase[31:16] <= phase[31:16] + step_active[31:16] + 16'(carry_ahead);
    end
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= '0;
    end else begin
      step_active <= step;
    end
  end

`ifndef SYNTHESIS
  // A random start state means nothing until a reset has acted.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && advance && !restart) begin
      carry_settled : assert (carry_ahead == low_sum[16])
        else $error("bbc_nco: phase advance with a carry from other operands");
    end
  end
`endif

  assign phase_index = phase[31:22];

endmodule
