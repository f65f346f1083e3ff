// Sidebands, quantizers, servos and power sums of CHANNELS channels.
module bbc_sideband #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [CHANNELS-1:0]      clk_gated,      // channel clocks, each runs only when its clock_request is high

  input  logic [16*CHANNELS-1:0]   eng_i,
  input  logic [16*CHANNELS-1:0]   eng_h,
  input  logic                     eng_strobe,
  input  logic                     eng_tick,
  input  logic                     eng_valid,
  input  logic                     eng_diode,

  input  logic [CHANNELS-1:0]      enable,
  input  logic [CHANNELS-1:0]      hold,           // servo hold, sampled in the settle cycle
  input  logic [16*CHANNELS-1:0]   target,         // sideband 2c+k in bits 8(2c+k)+7:8(2c+k)

  output logic [4*CHANNELS-1:0]    nibbles,
  output logic                     out_strobe,
  output logic                     out_tick,
  output logic                     out_valid,
  output logic [32*CHANNELS-1:0]   threshold,
  output logic [192*CHANNELS-1:0]  power,          // snapshot 2s+d of sideband s = 2c+k in bits 48(2s+d)+47:48(2s+d)
  output logic [CHANNELS-1:0]      clock_request
);

  // WORD FLAGS
  logic s1_strobe;
  logic s1_tick;
  logic s1_valid;
  logic s1_diode;
  logic s2_strobe;
  logic s2_tick;
  logic s2_valid;
  logic s2_diode;
  logic s3_strobe;
  logic s3_tick;
  logic s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_strobe <= 1'b0;
      s1_tick <= 1'b0;
      s1_valid <= 1'b0;
      s1_diode <= 1'b0;
      s2_strobe <= 1'b0;
      s2_tick <= 1'b0;
      s2_valid <= 1'b0;
      s2_diode <= 1'b0;
      s3_strobe <= 1'b0;
      s3_tick <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_strobe <= eng_strobe;
      s2_strobe <= s1_strobe;
      s3_strobe <= s2_strobe;
      if (eng_strobe) begin
        s1_tick <= eng_tick;
        s1_valid <= eng_valid;
        s1_diode <= eng_diode;
      end
      if (s1_strobe) begin
        s2_tick <= s1_tick;
        s2_valid <= s1_valid;
        s2_diode <= s1_diode;
      end
      if (s2_strobe) begin
        s3_tick <= s2_tick;
        s3_valid <= s2_valid;
      end
    end
  end

  assign out_strobe = s3_strobe;
  assign out_tick = s3_tick;
  assign out_valid = s3_valid;

  // SECONDS
  logic       snapshot;       // sb_tick word in the update cycle
  logic [5:0] seconds;
  logic       second_full;    // the sums ran for every word of this second so far
  logic       incomplete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= s2_strobe && s2_tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= 6'd0;
      second_full <= 1'b0;
      incomplete <= 1'b0;
    end else begin
      if (snapshot) begin
        seconds <= seconds + 6'd1;
        incomplete <= !second_full;
        second_full <= s3_valid;
      end else if (s3_strobe && !s3_valid) begin
        second_full <= 1'b0;
      end
    end
  end

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        s3_on;
    logic        run;           // the servos and sums take this word
    logic        settle;        // the servos and the high halves of the sums finish their update
    logic        second_off;    // the channel was off at some word of this second
    logic        channel_off;
    logic [15:0] engine_i;      // engine outputs, taken at the unit's edge
    logic [15:0] engine_h;
    logic [1:0]  code [2];

    assign clock_request[c] = run || settle || snapshot;

    // BANK CLOCKS
    logic clk_engine;      // eng_strobe
    logic clk_word;        // s2_strobe
    logic clk_step;        // run
    logic clk_servo;       // settle, unless held
    logic clk_snapshot;    // snapshot

    bbc_bank_gate u_engine_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (eng_strobe),
      .test_enable (scan_en),
      .clk_gated   (clk_engine)
    );

    bbc_bank_gate u_word_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (s2_strobe),
      .test_enable (scan_en),
      .clk_gated   (clk_word)
    );

    // The servo, sum and snapshot banks are gated from the channel clock,
    // which runs in every run, settle and snapshot cycle, so their gates idle
    // with it. The snapshot takes the sums in the cycle that clears them, so
    // both sit below the same channel gate to keep their clock skew small.
    bbc_bank_gate u_step_gate (
      .clk         (clk_gated[c]),
      .rst_n       (rst_n),
      .load        (run),
      .test_enable (scan_en),
      .clk_gated   (clk_step)
    );

    bbc_bank_gate u_servo_gate (
      .clk         (clk_gated[c]),
      .rst_n       (rst_n),
      .load        (settle && !hold[c]),
      .test_enable (scan_en),
      .clk_gated   (clk_servo)
    );

    bbc_bank_gate u_snapshot_gate (
      .clk         (clk_gated[c]),
      .rst_n       (rst_n),
      .load        (snapshot),
      .test_enable (scan_en),
      .clk_gated   (clk_snapshot)
    );

    // ENGINE INPUT REGISTERS
    // The engine's result registers sit in the filter groups in the middle
    // of the die. They are taken here first, so the wire has the whole cycle
    // and the sum and difference start from a local register.
    always_ff @(posedge clk_engine or negedge rst_n) begin
      if (!rst_n) begin
        engine_i <= '0;
        engine_h <= '0;
      end else begin
        engine_i <= eng_i[16*c +: 16];
        engine_h <= eng_h[16*c +: 16];
      end
    end

    always_ff @(posedge clk_word or negedge rst_n) begin
      if (!rst_n) begin
        s3_on <= 1'b1;
      end else begin
        s3_on <= enable[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run <= 1'b0;
        settle <= 1'b0;
        second_off <= 1'b0;
        channel_off <= 1'b0;
      end else begin
        run <= s2_strobe && s2_valid && enable[c];
        settle <= run;
        if (snapshot) begin
          channel_off <= second_off;
          second_off <= !s3_on;
        end else if (s3_strobe && !s3_on) begin
          second_off <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
    // A random start state means nothing until a reset has acted.
    logic reset_seen = 1'b0;
    always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

    // The sums' high halves take a carry in the settle cycle. No snapshot
    // and no other word may fall on that cycle.
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && settle) begin
        carry_settled : assert (!run && !snapshot)
          else $error("bbc_sideband: channel %0d has a word or a snapshot in its settle cycle", c);
      end
    end
`endif

    // Sideband k = 0 is the upper, k = 1 the lower.
    for (genvar k = 0; k < 2; k++) begin : g_sideband
      localparam int S = 2 * c + k;

      // SUM AND DIFFERENCE
      // The engine registers hold the word for the whole frame, so the
      // quantizer and the sums take the sum and difference straight from them.
      logic signed [16:0] value;

      if (k == 0) begin : g_upper
        assign value = $signed({engine_i[15], engine_i}) - $signed({engine_h[15], engine_h});
      end else begin : g_lower
        assign value = $signed({engine_i[15], engine_i}) + $signed({engine_h[15], engine_h});
      end

      // QUANTIZER
      logic [21:0]        servo;
      logic [15:0]        level;
      logic [15:0]        magnitude;
      logic               outer;
      logic [7:0]         share;
      logic signed [7:0]  reduced;
      logic [14:0]        square;

      assign level = servo[21:6];
      assign magnitude = value[16] ? ~value[15:0] : value[15:0];
      assign outer = magnitude >= level;
      assign share = target[8*S +: 8];
      assign reduced = value[16:9];
      assign square = reduced * reduced;

      logic [1:0]        s3_code;
      logic signed [9:0] s3_delta;
      logic              s3_diode;     // own copy for each sideband, to keep the select local
      logic              restart;      // own copy of snapshot, as above

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          restart <= 1'b0;
        end else begin
          restart <= s2_strobe && s2_tick;
        end
      end

      always_ff @(posedge clk_word or negedge rst_n) begin
        if (!rst_n) begin
          s3_code <= 2'd0;
          s3_delta <= '0;
          s3_diode <= 1'b0;
        end else begin
          s3_code <= {!value[16], outer ^ value[16]};
          s3_diode <= s2_diode;
          if (outer) begin
            s3_delta <= 10'sd256 - $signed({2'b00, share});
          end else begin
            s3_delta <= -$signed({2'b00, share});
          end
        end
      end

      assign code[k] = s3_code;
      assign threshold[16*S +: 16] = level;

      // SERVO
      // The update is split over two cycles. The first adds the low ten bits
      // of the step, the second carries into the high bits and saturates.
      logic [10:0]        low_sum;
      logic [9:0]         servo_low;
      logic               servo_carry;
      logic               servo_down;
      logic signed [13:0] high_sum;

      assign low_sum = {1'b0, servo[9:0]} + {1'b0, s3_delta[9:0]};
      assign high_sum = $signed({2'b00, servo[21:10]}) + $signed({13'd0, servo_carry}) - $signed({13'd0, servo_down});

      always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
          servo_low <= '0;
          servo_carry <= 1'b0;
          servo_down <= 1'b0;
        end else begin
          servo_low <= low_sum[9:0];
          servo_carry <= low_sum[10];
          servo_down <= s3_delta[9];
        end
      end

      always_ff @(posedge clk_servo or negedge rst_n) begin
        if (!rst_n) begin
          servo <= 22'd65536;
        end else begin
          if (high_sum[13]) begin
            servo <= 22'd0;
          end else if (high_sum[12]) begin
            servo <= 22'h3FFFFF;
          end else begin
            servo <= {high_sum[11:0], servo_low};
          end
        end
      end

      // POWER SUMS
      // One adder serves both sums of the sideband, because each word goes
      // to exactly one of them. At a tick the sums restart from the word's
      // own sample. The run cycle adds the square into the low half and
      // keeps the carry, and the settle cycle adds it into the high half.
      // Only the settle cycle and the snapshot read a high half, and words
      // and snapshots come 32 cycles apart, so neither sees a pending carry.
      logic [19:0] off_low;
      logic [19:0] off_high;
      logic [19:0] on_low;
      logic [19:0] on_high;
      logic [19:0] low_base;
      logic [20:0] low_next;
      logic        sum_carry;

      assign low_base = restart ? 20'd0 : (s3_diode ? on_low : off_low);
      assign low_next = {1'b0, low_base} + 21'(square);

      always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
          sum_carry <= 1'b0;
        end else begin
          sum_carry <= low_next[20];
        end
      end

      // Each half has its own gate, because the diode state picks the sum.
      logic add_off;
      logic add_on;
      logic clk_off_low;
      logic clk_on_low;
      logic clk_off_high;
      logic clk_on_high;

      assign add_off = run && !s3_diode;
      assign add_on = run && s3_diode;

      bbc_bank_gate u_off_low_gate (
        .clk         (clk_gated[c]),
        .rst_n       (rst_n),
        .load        (add_off || restart),
        .test_enable (scan_en),
        .clk_gated   (clk_off_low)
      );

      bbc_bank_gate u_on_low_gate (
        .clk         (clk_gated[c]),
        .rst_n       (rst_n),
        .load        (add_on || restart),
        .test_enable (scan_en),
        .clk_gated   (clk_on_low)
      );

      bbc_bank_gate u_off_high_gate (
        .clk         (clk_gated[c]),
        .rst_n       (rst_n),
        .load        (restart || (settle && !s3_diode)),
        .test_enable (scan_en),
        .clk_gated   (clk_off_high)
      );

      bbc_bank_gate u_on_high_gate (
        .clk         (clk_gated[c]),
        .rst_n       (rst_n),
        .load        (restart || (settle && s3_diode)),
        .test_enable (scan_en),
        .clk_gated   (clk_on_high)
      );

      always_ff @(posedge clk_off_low or negedge rst_n) begin
        if (!rst_n) begin
          off_low <= '0;
        end else begin
          off_low <= add_off ? low_next[19:0] : 20'd0;
        end
      end

      always_ff @(posedge clk_on_low or negedge rst_n) begin
        if (!rst_n) begin
          on_low <= '0;
        end else begin
          on_low <= add_on ? low_next[19:0] : 20'd0;
        end
      end

      always_ff @(posedge clk_off_high or negedge rst_n) begin
        if (!rst_n) begin
          off_high <= '0;
        end else begin
          off_high <= restart ? 20'd0 : off_high + 20'(sum_carry);
        end
      end

      always_ff @(posedge clk_on_high or negedge rst_n) begin
        if (!rst_n) begin
          on_high <= '0;
        end else begin
          on_high <= restart ? 20'd0 : on_high + 20'(sum_carry);
        end
      end

      // SNAPSHOTS
      logic [39:0] snapshot_off;
      logic [39:0] snapshot_on;

      always_ff @(posedge clk_snapshot or negedge rst_n) begin
        if (!rst_n) begin
          snapshot_off <= '0;
          snapshot_on <= '0;
        end else begin
          snapshot_off <= {off_high, off_low};
          snapshot_on <= {on_high, on_low};
        end
      end

      assign power[48*(2*S) +: 48] = {channel_off, incomplete, seconds, snapshot_off};
      assign power[48*(2*S+1) +: 48] = {channel_off, incomplete, seconds, snapshot_on};
    end

    assign nibbles[4*c +: 4] = s3_on ? {code[1], code[0]} : 4'd0;
  end

endmodule
