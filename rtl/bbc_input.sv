// Sampler input registers, input and frame phase, and input error events.
module bbc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_tick,
  input  logic        smp_diode,

  output logic [31:0] word_data,
  output logic [4:0]  frame_cycle,
  output logic        framed,
  output logic        frame_tick,
  output logic        frame_diode,

  output logic        ev_missing,
  output logic        ev_misplaced,
  output logic        ev_tick_ignored,
  output logic        ev_tick_offframe
);

  // PIN REGISTERS
  logic [31:0] data_q;
  logic        valid_q;
  logic        tick_q;
  logic        diode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      tick_q <= 1'b0;
      diode_q <= 1'b0;
    end else begin
      data_q <= smp_data;
      valid_q <= smp_valid;
      tick_q <= smp_tick;
      diode_q <= smp_diode;
    end
  end

  // INPUT PHASE
  logic       phase_set;
  logic [1:0] slot_count;   // 0 in cycles where a word is expected
  logic       phase_start;
  logic       expected;

  assign phase_start = ready && !phase_set && valid_q;
  assign expected = phase_set ? (slot_count == 2'd0) : phase_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_set <= 1'b0;
      slot_count <= 2'd0;
    end else begin
      if (phase_start) begin
        phase_set <= 1'b1;
        slot_count <= 2'd1;
      end else begin
        slot_count <= slot_count + 2'd1;
      end
    end
  end

  // FRAME PHASE
  logic       framed_q;
  logic [4:0] cycle_q;
  logic       frame_start;
  logic       word_zero;

  assign frame_start = !framed_q && expected && valid_q && tick_q;
  assign framed = framed_q || frame_start;
  assign frame_cycle = cycle_q;
  assign word_zero = framed && (cycle_q == 5'd0) && valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= 1'b0;
      cycle_q <= 5'd0;
    end else begin
      if (framed) begin
        framed_q <= 1'b1;
        cycle_q <= cycle_q + 5'd1;
      end
    end
  end

  // WORD AND FLAGS
  assign word_data = valid_q ? data_q : 32'd0;
  assign frame_tick = word_zero && tick_q;
  assign frame_diode = word_zero && diode_q;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_missing <= 1'b0;
      ev_misplaced <= 1'b0;
      ev_tick_ignored <= 1'b0;
      ev_tick_offframe <= 1'b0;
    end else begin
      ev_missing <= phase_set && (slot_count == 2'd0) && !valid_q;
      ev_misplaced <= phase_set && (slot_count != 2'd0) && valid_q;
      ev_tick_ignored <= !ready && valid_q && tick_q;
      ev_tick_offframe <= framed_q && (cycle_q[1:0] == 2'd0) && (cycle_q[4:2] != 3'd0) && valid_q && tick_q;
    end
  end

endmodule
