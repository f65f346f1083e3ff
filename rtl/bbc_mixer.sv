// One complex mixer lane, serving CHANNELS channels one per cycle.
module bbc_mixer #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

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

  localparam int LAST = CHANNELS - 1;

  // WORD REGISTER
  // Each channel's sample is picked from the word as it is taken, so the
  // select stage below only chooses among CHANNELS registers.
  logic [8*CHANNELS-1:0] sample;
  logic                  word_valid;    // sample holds a framed word
  logic                  word_slot;

  assign word_slot = framed && (word_cycle == 2'd0);

  logic clk_sample;

  bbc_bank_gate u_sample_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (word_slot),
    .test_enable (scan_en),
    .clk_gated   (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      for (int j = 0; j < CHANNELS; j++) begin
        case (if_select[2*j +: 2])
          2'd0: sample[8*j +: 8] <= word_data[7:0];
          2'd1: sample[8*j +: 8] <= word_data[15:8];
          2'd2: sample[8*j +: 8] <= word_data[23:16];
          default: sample[8*j +: 8] <= word_data[31:24];
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_slot) begin
      word_valid <= 1'b1;
    end
  end

  // CHANNEL POSITION
  // The select stage starts late enough that the last channel leaves the
  // multiplier in frame cycle 4k+7, straight into the producer registers.
  // The position is registered from the frame cycle before, which runs
  // freely once framed; before that word_valid is low.
  localparam logic [1:0] FIRST = 2'(CHANNELS - 5);

  logic [1:0] position;         // channel in the select stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= FIRST + 2'd1;
    end else begin
      position <= word_cycle + FIRST + 2'd1;
    end
  end

  // SELECT
  // Pad the channel fields to four, so a lane of three channels has no
  // select out of range.
  logic [39:0]       phase_all;
  logic [31:0]       sample_all;
  logic              select_valid;
  logic [9:0]        select_index;

  assign phase_all = 40'(phase_index);
  assign sample_all = 32'(sample);
  assign select_valid = word_valid && (32'(position) < CHANNELS);
  assign select_index = phase_all[10*position +: 10];

  logic              s1_valid;
  logic [1:0]        s1_channel;
  logic signed [7:0] s1_x;
  logic              s1_cos_negative;
  logic              s1_nsin_negative;
  logic [7:0]        s1_index;
  logic              s1_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_channel <= 2'd0;
      s1_x <= '0;
      s1_cos_negative <= 1'b0;
      s1_nsin_negative <= 1'b0;
      s1_index <= '0;
      s1_swap <= 1'b0;
    end else begin
      s1_valid <= select_valid;
      s1_channel <= position;
      s1_x <= sample_all[8*position +: 8];
      s1_cos_negative <= select_index[9] ^ select_index[8];
      s1_nsin_negative <= !select_index[9];
      s1_index <= select_index[7:0];
      s1_swap <= select_index[8];
    end
  end

  // TABLE
  // The quarter table gives sin(j) and sin(256 - j); odd quadrants swap them.
  // The quadrant sets the sign of each table value, which is moved onto the
  // sample here so that the table stage only looks up magnitudes.
  logic [17:0] entry;
  logic [8:0]  near;
  logic [8:0]  far;

  assign entry = SINE_TABLE[18*s1_index +: 18];
  assign near = entry[17:9];
  assign far = entry[8:0];

  logic              s2_valid;
  logic [1:0]        s2_channel;
  logic signed [8:0] s2_x_cos;
  logic signed [8:0] s2_x_nsin;
  logic [8:0]        s2_cos;
  logic [8:0]        s2_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_channel <= 2'd0;
      s2_x_cos <= '0;
      s2_x_nsin <= '0;
      s2_cos <= '0;
      s2_sin <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_channel <= s1_channel;
      s2_x_cos <= s1_cos_negative ? -9'(s1_x) : 9'(s1_x);
      s2_x_nsin <= s1_nsin_negative ? -9'(s1_x) : 9'(s1_x);
      s2_cos <= s1_swap ? near : far;
      s2_sin <= s1_swap ? far : near;
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 5 of the magnitude and summed in the next
  // cycle, to keep both cycles short.
  logic               s3_valid;
  logic [1:0]         s3_channel;
  logic signed [13:0] s3_i_low;
  logic signed [12:0] s3_i_high;
  logic signed [13:0] s3_q_low;
  logic signed [12:0] s3_q_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_channel <= 2'd0;
      s3_i_low <= '0;
      s3_i_high <= '0;
      s3_q_low <= '0;
      s3_q_high <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_channel <= s2_channel;
      s3_i_low <= s2_x_cos * $signed({1'b0, s2_cos[4:0]});
      s3_i_high <= s2_x_cos * $signed({1'b0, s2_cos[8:5]});
      s3_q_low <= s2_x_nsin * $signed({1'b0, s2_sin[4:0]});
      s3_q_high <= s2_x_nsin * $signed({1'b0, s2_sin[8:5]});
    end
  end

  // SUM AND ROUND
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic               write;

  assign rounded_i = (18'(s3_i_high) <<< 5) + 18'(s3_i_low) + 18'sd2;
  assign rounded_q = (18'(s3_q_high) <<< 5) + 18'(s3_q_low) + 18'sd2;
  assign write = s3_valid && (s3_channel == 2'(LAST));

  // STAGING AND PRODUCER REGISTERS
  // All channels of a word are written together at the end of frame cycle
  // 4k+7, the last one straight from the adder.
  for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
    logic        clk_mix;
    logic [15:0] out_i;
    logic [15:0] out_q;

    bbc_bank_gate u_mix_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (write),
      .test_enable (scan_en),
      .clk_gated   (clk_mix)
    );

    if (j == LAST) begin : g_last
      always_ff @(posedge clk_mix or negedge rst_n) begin
        if (!rst_n) begin
          out_i <= '0;
          out_q <= '0;
        end else begin
          out_i <= rounded_i[17:2];
          out_q <= rounded_q[17:2];
        end
      end
    end else begin : g_staged
      logic        clk_staged;
      logic [15:0] staged_i;
      logic [15:0] staged_q;

      bbc_bank_gate u_staged_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (s3_valid && s3_channel == 2'(j)),
        .test_enable (scan_en),
        .clk_gated   (clk_staged)
      );

      always_ff @(posedge clk_staged or negedge rst_n) begin
        if (!rst_n) begin
          staged_i <= '0;
          staged_q <= '0;
        end else begin
          staged_i <= rounded_i[17:2];
          staged_q <= rounded_q[17:2];
        end
      end

      always_ff @(posedge clk_mix or negedge rst_n) begin
        if (!rst_n) begin
          out_i <= '0;
          out_q <= '0;
        end else begin
          out_i <= staged_i;
          out_q <= staged_q;
        end
      end
    end

    assign mix_i[16*j +: 16] = out_i;
    assign mix_q[16*j +: 16] = out_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_strobe <= 1'b0;
    end else begin
      mix_strobe <= write;
    end
  end

endmodule
