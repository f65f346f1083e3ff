// One complex mixer lane, serving CHANNELS channels one per cycle.
module bbc_mixer #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [31:0]              word_data,
  input  logic [1:0]               word_cycle,     // frame cycle modulo 4
  input  logic                     framed,
  input  logic [10*CHANNELS-1:0]   phase_index,
  input  logic [2*CHANNELS-1:0]    if_select,

  output logic [16*CHANNELS-1:0]   mix_i,
  output logic [16*CHANNELS-1:0]   mix_q,
  output logic                     mix_strobe
);

  `include "bbc_sine_table.svh"

  // WORD REGISTER
  logic [31:0]           word_q;
  logic [2*CHANNELS-1:0] select_q;
  logic                  word_valid;    // word_q holds a framed word
  logic                  staged_valid;  // staging holds a whole word
  logic                  word_slot;
  logic [1:0]            position;      // channel of the select stage

  assign word_slot = framed && (word_cycle == 2'd0);
  assign position = word_cycle - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      select_q <= '0;
      word_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      if (word_slot) begin
        word_q <= word_data;
        select_q <= if_select;
        word_valid <= 1'b1;
        staged_valid <= word_valid;
      end
    end
  end

  // SELECT
  logic       select_valid;
  logic [1:0] select_if;
  logic [7:0] select_x;

  // Pad the channel fields to four, so a lane of three channels has no
  // select out of range.
  logic [39:0] phase_all;
  logic [7:0]  if_all;

  assign phase_all = 40'(phase_index);
  assign if_all = 8'(select_q);
  assign select_valid = word_valid && (32'(position) < CHANNELS);
  assign select_if = if_all[2*position +: 2];

  always_comb begin
    case (select_if)
      2'd0: select_x = word_q[7:0];
      2'd1: select_x = word_q[15:8];
      2'd2: select_x = word_q[23:16];
      default: select_x = word_q[31:24];
    endcase
  end

  logic       s1_valid;
  logic [1:0] s1_channel;
  logic [7:0] s1_x;
  logic [9:0] s1_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_channel <= 2'd0;
      s1_x <= '0;
      s1_index <= '0;
    end else begin
      s1_valid <= select_valid;
      s1_channel <= position;
      s1_x <= select_x;
      s1_index <= phase_all[10*position +: 10];
    end
  end

  // TABLE
  // The quarter table gives sin(j) and sin(256 - j). The quadrant picks
  // which of the two is the cosine and sets the signs.
  logic [1:0]  quadrant;
  logic [17:0] entry;
  logic [8:0]  near;
  logic [8:0]  far;
  logic [9:0]  cos_magnitude;
  logic [9:0]  sin_magnitude;
  logic        cos_negative;
  logic        nsin_negative;

  assign quadrant = s1_index[9:8];
  assign entry = SINE_TABLE[18*s1_index[7:0] +: 18];
  assign near = entry[17:9];
  assign far = entry[8:0];
  assign cos_magnitude = {1'b0, quadrant[0] ? near : far};
  assign sin_magnitude = {1'b0, quadrant[0] ? far : near};
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign nsin_negative = !quadrant[1];

  logic              s2_valid;
  logic [1:0]        s2_channel;
  logic signed [7:0] s2_x;
  logic signed [9:0] s2_cos;
  logic signed [9:0] s2_nsin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_channel <= 2'd0;
      s2_x <= '0;
      s2_cos <= '0;
      s2_nsin <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_channel <= s1_channel;
      s2_x <= s1_x;
      s2_cos <= cos_negative ? -cos_magnitude : cos_magnitude;
      s2_nsin <= nsin_negative ? -sin_magnitude : sin_magnitude;
    end
  end

  // MULTIPLY AND ROUND
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  assign product_i = s2_x * s2_cos;
  assign product_q = s2_x * s2_nsin;
  assign rounded_i = product_i + 18'sd2;
  assign rounded_q = product_q + 18'sd2;

  logic [16*CHANNELS-1:0] staged_i;
  logic [16*CHANNELS-1:0] staged_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_i <= '0;
      staged_q <= '0;
    end else begin
      if (s2_valid) begin
        staged_i[16*s2_channel +: 16] <= rounded_i[17:2];
        staged_q[16*s2_channel +: 16] <= rounded_q[17:2];
      end
    end
  end

  // PRODUCER REGISTERS
  // All channels of a word are written together at the end of frame cycle
  // 4k+7, when the last channel of word k has been staged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
      mix_strobe <= 1'b0;
    end else begin
      mix_strobe <= staged_valid && (word_cycle == 2'd3);
      if (staged_valid && (word_cycle == 2'd3)) begin
        mix_i <= staged_i;
        mix_q <= staged_q;
      end
    end
  end

endmodule
