// Sidebands, quantizers, servos and power sums of CHANNELS channels.
module bbc_sideband #(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CHANNELS-1:0]      clk_gated,      // channel clocks, each runs only when its clock_request is high

  input  logic [16*CHANNELS-1:0]   eng_i,
  input  logic [16*CHANNELS-1:0]   eng_h,
  input  logic                     eng_strobe,
  input  logic                     eng_tick,
  input  logic                     eng_valid,
  input  logic                     eng_diode,

  input  logic [CHANNELS-1:0]      enable,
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
    end else begin
      s1_strobe <= eng_strobe;
      s2_strobe <= s1_strobe;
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
    end
  end

  assign out_strobe = s2_strobe;
  assign out_tick = s2_tick;
  assign out_valid = s2_valid;

  // SECONDS
  logic       snapshot;       // sb_tick word in the update cycle
  logic [5:0] seconds;
  logic       second_full;    // the sums ran for every word of this second so far
  logic       incomplete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= s1_strobe && s1_tick;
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
        second_full <= s2_valid;
      end else if (s2_strobe && !s2_valid) begin
        second_full <= 1'b0;
      end
    end
  end

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        s2_on;
    logic        run;           // the servos and sums take this word
    logic        settle;        // the servos finish their update
    logic        second_off;    // the channel was off at some word of this second
    logic        channel_off;
    logic [15:0] eng_i_c;
    logic [15:0] eng_h_c;
    logic [1:0]  code [2];

    assign eng_i_c = eng_i[16*c +: 16];
    assign eng_h_c = eng_h[16*c +: 16];
    assign clock_request[c] = run || settle || snapshot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_on <= 1'b1;
        run <= 1'b0;
        settle <= 1'b0;
        second_off <= 1'b0;
        channel_off <= 1'b0;
      end else begin
        run <= s1_strobe && s1_valid && enable[c];
        settle <= run;
        if (s1_strobe) begin
          s2_on <= enable[c];
        end
        if (snapshot) begin
          channel_off <= second_off;
          second_off <= !s2_on;
        end else if (s2_strobe && !s2_on) begin
          second_off <= 1'b1;
        end
      end
    end

    // Sideband k = 0 is the upper, k = 1 the lower.
    for (genvar k = 0; k < 2; k++) begin : g_sideband
      localparam int S = 2 * c + k;

      // SUM AND DIFFERENCE
      logic signed [16:0] combined;
      logic signed [16:0] value;

      if (k == 0) begin : g_upper
        assign combined = $signed({eng_i_c[15], eng_i_c}) - $signed({eng_h_c[15], eng_h_c});
      end else begin : g_lower
        assign combined = $signed({eng_i_c[15], eng_i_c}) + $signed({eng_h_c[15], eng_h_c});
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          if (eng_strobe) begin
            value <= combined;
          end
        end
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

      logic [1:0]        s2_code;
      logic signed [9:0] s2_delta;
      logic [14:0]       s2_square;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          s2_code <= 2'd0;
          s2_delta <= '0;
          s2_square <= '0;
        end else begin
          if (s1_strobe) begin
            s2_code <= {!value[16], outer ^ value[16]};
            s2_square <= square;
            if (outer) begin
              s2_delta <= 10'sd256 - $signed({2'b00, share});
            end else begin
              s2_delta <= -$signed({2'b00, share});
            end
          end
        end
      end

      assign code[k] = s2_code;
      assign threshold[16*S +: 16] = level;

      // SERVO
      // The update is split over two cycles. The first adds the low ten bits
      // of the step, the second carries into the high bits and saturates.
      logic [10:0]        low_sum;
      logic [9:0]         servo_low;
      logic               servo_carry;
      logic               servo_down;
      logic signed [13:0] high_sum;

      assign low_sum = {1'b0, servo[9:0]} + {1'b0, s2_delta[9:0]};
      assign high_sum = $signed({2'b00, servo[21:10]}) + $signed({13'd0, servo_carry}) - $signed({13'd0, servo_down});

      always_ff @(posedge clk_gated[c] or negedge rst_n) begin
        if (!rst_n) begin
          servo <= 22'd65536;
          servo_low <= '0;
          servo_carry <= 1'b0;
          servo_down <= 1'b0;
        end else begin
          if (run) begin
            servo_low <= low_sum[9:0];
            servo_carry <= low_sum[10];
            servo_down <= s2_delta[9];
          end
          if (settle) begin
            if (high_sum[13]) begin
              servo <= 22'd0;
            end else if (high_sum[12]) begin
              servo <= 22'h3FFFFF;
            end else begin
              servo <= {high_sum[11:0], servo_low};
            end
          end
        end
      end

      // POWER SUMS
      // One adder serves both sums of the sideband, because each word goes
      // to exactly one of them. At a tick the sums restart from the word's
      // own sample.
      logic [39:0] sum_off;
      logic [39:0] sum_on;
      logic [39:0] sum_base;
      logic [39:0] sum_next;

      assign sum_base = snapshot ? 40'd0 : (s2_diode ? sum_on : sum_off);
      assign sum_next = sum_base + 40'(s2_square);

      always_ff @(posedge clk_gated[c] or negedge rst_n) begin
        if (!rst_n) begin
          sum_off <= '0;
          sum_on <= '0;
        end else begin
          if (run && !s2_diode) begin
            sum_off <= sum_next;
          end else if (snapshot) begin
            sum_off <= '0;
          end
          if (run && s2_diode) begin
            sum_on <= sum_next;
          end else if (snapshot) begin
            sum_on <= '0;
          end
        end
      end

      // SNAPSHOTS
      logic [39:0] snapshot_off;
      logic [39:0] snapshot_on;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          snapshot_off <= '0;
          snapshot_on <= '0;
        end else begin
          if (snapshot) begin
            snapshot_off <= sum_off;
            snapshot_on <= sum_on;
          end
        end
      end

      assign power[48*(2*S) +: 48] = {channel_off, incomplete, seconds, snapshot_off};
      assign power[48*(2*S+1) +: 48] = {channel_off, incomplete, seconds, snapshot_on};
    end

    assign nibbles[4*c +: 4] = s2_on ? {code[1], code[0]} : 4'd0;
  end

endmodule
