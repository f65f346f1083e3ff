// Unit test of one sideband unit against a direct model of its quantizers, servos and power sums.
module bbc_sideband_tb;

  parameter int CHANNELS = 4;
  parameter bit GATE_OPEN = 1'b0;   // hold the channel clock gates open
  localparam int SIDEBANDS = 2 * CHANNELS;
  localparam int WORDS = 20000;
  localparam int TICK_WORDS = 250;
  localparam int VALID_WORD = 30;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     scan_en = 1'b0;
  logic [CHANNELS-1:0]      clk_gated;
  logic [16*CHANNELS-1:0]   eng_i = '0;
  logic [16*CHANNELS-1:0]   eng_h = '0;
  logic                     eng_strobe = 1'b0;
  logic                     eng_tick = 1'b0;
  logic                     eng_valid = 1'b0;
  logic                     eng_diode = 1'b0;
  logic [CHANNELS-1:0]      enable = '1;
  logic [CHANNELS-1:0]      hold = '0;
  logic [16*CHANNELS-1:0]   target = '0;
  logic [4*CHANNELS-1:0]    nibbles;
  logic                     out_strobe;
  logic                     out_tick;
  logic                     out_valid;
  logic [32*CHANNELS-1:0]   threshold;
  logic [192*CHANNELS-1:0]  power;
  logic [CHANNELS-1:0]      clock_request;

  bbc_sideband #(.CHANNELS(CHANNELS)) dut (.*);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_gate
    bbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_request[c]),
      .test_enable (GATE_OPEN),
      .clk_gated   (clk_gated[c])
    );
  end

  always #5 clk = !clk;

  // REFERENCE STATE
  int      servo [SIDEBANDS];
  longint  sum [SIDEBANDS][2];
  longint  snap [SIDEBANDS][2];
  int      seconds = 0;
  bit      second_full = 0;
  bit      incomplete = 0;
  bit      second_off [CHANNELS];
  bit      channel_off [CHANNELS];

  initial begin
    for (int s = 0; s < SIDEBANDS; s++) begin
      servo[s] = 1024 * 64;
      sum[s][0] = 0;
      sum[s][1] = 0;
      snap[s][0] = 0;
      snap[s][1] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      second_off[c] = 0;
      channel_off[c] = 0;
    end
  end

  // Inputs of the word in flight, as the unit samples them. The enables
  // and targets are filled in when the word leaves.
  typedef struct {
    logic [16*CHANNELS-1:0] i;
    logic [16*CHANNELS-1:0] h;
    bit                     tick;
    bit                     valid;
    bit                     diode;
    logic [CHANNELS-1:0]    on;
    logic [16*CHANNELS-1:0] target;
  } word_t;

  word_t flight [$];

  // STIMULUS
  int cycle = 0;
  int word = 0;
  int errors = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int frame_word = 0;
  int move_offset = 16;
  int hold_offset = 16;
  bit enable_moved [32];
  bit target_moved [32];
  bit hold_moved [32];

  function automatic logic [15:0] pick(int n);
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'(n);
      3: return 16'hFFFF;
      default: return 16'($urandom_range(0, 2047) - 1024);
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // The reset falls after time 0, so that the asynchronous resets act.
    if (cycle == 1) begin
      rst_n <= 1'b0;
    end
    if (cycle == 3) begin
      rst_n <= 1'b1;
    end
    eng_strobe <= 1'b0;
    // One word every 32 cycles, with data present only in its strobe cycle.
    if (cycle >= 10 && (cycle - 9) % 32 == 0) begin
      word_t entry;
      for (int c = 0; c < CHANNELS; c++) begin
        entry.i[16*c +: 16] = pick(word);
        entry.h[16*c +: 16] = pick(word + 7);
      end
      // Channel 0 drives its upper sideband to full scale, to reach the upper servo limit.
      entry.i[15:0] = 16'h7FFF;
      entry.h[15:0] = 16'h8000;
      entry.tick = (word % TICK_WORDS) == 3;
      entry.valid = word >= VALID_WORD;
      entry.diode = $urandom_range(0, 3) == 0;
      eng_strobe <= 1'b1;
      eng_i <= entry.i;
      eng_h <= entry.h;
      eng_tick <= entry.tick;
      eng_valid <= entry.valid;
      eng_diode <= entry.diode;
      flight.push_back(entry);
      frame_word = word;
      move_offset = (7 * word) % 32;
      hold_offset = (11 * word + 5) % 32;
      word <= word + 1;
    end else begin
      eng_i <= $urandom;
      eng_h <= $urandom;
      eng_tick <= $urandom;
      eng_valid <= $urandom;
      eng_diode <= $urandom;
    end
    // Configuration changes at a frame offset that moves by 7 each word,
    // so that every offset, the unit's sampling cycle included, is taken.
    if (cycle >= 10 && (cycle - 9) % 32 == move_offset) begin
      if (frame_word == 1) begin
        for (int s = 0; s < SIDEBANDS; s++) begin
          target[8*s +: 8] <= 8'd82;
        end
        target[7:0] <= 8'd0;
        target[15:8] <= 8'd255;
      end else if (frame_word % 97 == 0 || frame_word % 5 == 2) begin
        int s;
        s = $urandom_range(2, SIDEBANDS - 1);
        target[8*s +: 8] <= 8'($urandom);
        target_moved[move_offset] = 1'b1;
      end
      if (frame_word % 131 == 0 || frame_word % 1000 == 500 || frame_word % 23 == 11) begin
        int c;
        c = $urandom_range(1, CHANNELS - 1);
        enable[c] <= !enable[c];
        enable_moved[move_offset] = 1'b1;
      end
    end
    // The hold moves at its own offset. Channel 0 is held only now and
    // then, so that its upper servo still reaches its limit.
    if (cycle >= 10 && (cycle - 9) % 32 == hold_offset) begin
      if (frame_word % 3 != 0) begin
        int c;
        c = $urandom_range(1, CHANNELS - 1);
        hold[c] <= !hold[c];
        hold_moved[hold_offset] = 1'b1;
      end
      if (frame_word % 1000 == 200 || frame_word % 1000 == 230) begin
        hold[0] <= !hold[0];
      end
    end
  end

  // REFERENCE AND CHECK
  function automatic int quantize(int value, int level);
    if (value < -level) return 0;
    if (value < 0) return 1;
    if (value < level) return 2;
    return 3;
  endfunction

  // Each threshold, snapshot and nibble is compared with the model in every
  // cycle after the reset. A new snapshot shows in the cycle after
  // out_strobe and a new threshold one cycle later. The servo update of a
  // word is kept back for that cycle, because the hold is taken in it.
  logic [CHANNELS-1:0]    sampled_enable = '1;
  logic [16*CHANNELS-1:0] sampled_target = '0;
  logic [CHANNELS-1:0]    run_hold = '0;
  logic [3:0]             shown_nibbles [CHANNELS];
  int                     shown_servo [SIDEBANDS];
  int                     pending_servo [SIDEBANDS];
  bit                     pending [CHANNELS];
  logic [47:0]            shown_power [SIDEBANDS][2];
  int                     checked_cycles = 0;
  int                     held_words = 0;
  int                     hold_rises = 0;     // hold set between the update cycle and the next
  int                     hold_falls = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      shown_nibbles[c] = 4'd0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      pending[c] = 1'b0;
    end
    for (int s = 0; s < SIDEBANDS; s++) begin
      shown_servo[s] = 1024 * 64;
      pending_servo[s] = 1024 * 64;
      shown_power[s][0] = '0;
      shown_power[s][1] = '0;
    end
  end

  always @(posedge clk) begin
    if (cycle > 3) begin
      for (int s = 0; s < SIDEBANDS; s++) begin
        if (threshold[16*s +: 16] !== 16'(shown_servo[s] >> 6)) begin
          if (errors < 10) $display("FAIL: sideband %0d threshold %0d, expected %0d in cycle %0d", s, threshold[16*s +: 16], shown_servo[s] >> 6, cycle);
          errors++;
        end
        for (int d = 0; d < 2; d++) begin
          if (power[48*(2*s+d) +: 48] !== shown_power[s][d]) begin
            if (errors < 10) $display("FAIL: sideband %0d diode %0d power %h, expected %h in cycle %0d", s, d, power[48*(2*s+d) +: 48], shown_power[s][d], cycle);
            errors++;
          end
        end
      end
    end

    // The servos of a word that ran load now, unless held in this cycle.
    for (int c = 0; c < CHANNELS; c++) begin
      if (pending[c]) begin
        if (hold[c] && !run_hold[c]) hold_rises++;
        if (!hold[c] && run_hold[c]) hold_falls++;
        if (hold[c]) begin
          held_words++;
        end else begin
          for (int k = 0; k < 2; k++) begin
            servo[2 * c + k] = pending_servo[2 * c + k];
            if (servo[2 * c + k] == 0) saturated_low++;
            if (servo[2 * c + k] == 4194303) saturated_high++;
          end
        end
        pending[c] = 1'b0;
      end
    end

    // The unit took this word's enables and targets in the previous cycle.
    if (out_strobe) begin
      word_t entry;
      entry = flight.pop_front();
      entry.on = sampled_enable;
      entry.target = sampled_target;
      if (out_tick !== entry.tick || out_valid !== entry.valid) begin
        $display("FAIL: flags tick %b valid %b, expected %b %b in cycle %0d", out_tick, out_valid, entry.tick, entry.valid, cycle);
        errors++;
      end
      if (entry.tick) begin
        seconds = (seconds + 1) % 64;
        incomplete = !second_full;
        second_full = entry.valid;
        for (int s = 0; s < SIDEBANDS; s++) begin
          snap[s][0] = sum[s][0];
          snap[s][1] = sum[s][1];
          sum[s][0] = 0;
          sum[s][1] = 0;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          channel_off[c] = second_off[c];
          second_off[c] = !entry.on[c];
        end
      end else begin
        if (!entry.valid) second_full = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (!entry.on[c]) second_off[c] = 1;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int i;
        int h;
        logic [3:0] want;
        i = int'($signed(entry.i[16*c +: 16]));
        h = int'($signed(entry.h[16*c +: 16]));
        for (int k = 0; k < 2; k++) begin
          int s;
          int value;
          int code;
          int share;
          int reduced;
          s = 2 * c + k;
          value = (k == 0) ? i - h : i + h;
          code = quantize(value, servo[s] >> 6);
          want[2*k +: 2] = 2'(code);
          share = int'(entry.target[8*s +: 8]);
          reduced = value >>> 9;
          if (entry.valid && entry.on[c]) begin
            pending_servo[s] = servo[s] + ((code == 0 || code == 3) ? 256 - share : -share);
            if (pending_servo[s] < 0) pending_servo[s] = 0;
            if (pending_servo[s] > 4194303) pending_servo[s] = 4194303;
            pending[c] = 1'b1;
            sum[s][entry.diode] += reduced * reduced;
          end
        end
        if (!entry.on[c]) want = 4'd0;
        shown_nibbles[c] = want;
      end
      run_hold = hold;
    end

    if (cycle > 3) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (nibbles[4*c +: 4] !== shown_nibbles[c]) begin
          if (errors < 10) $display("FAIL: channel %0d nibble %b, expected %b in cycle %0d", c, nibbles[4*c +: 4], shown_nibbles[c], cycle);
          errors++;
        end
      end
      checked_cycles++;
    end

    for (int s = 0; s < SIDEBANDS; s++) begin
      shown_servo[s] = servo[s];
      for (int d = 0; d < 2; d++) begin
        shown_power[s][d] = {channel_off[s / 2], incomplete, 6'(seconds), 40'(snap[s][d])};
      end
    end
    sampled_enable = enable;
    sampled_target = target;
  end

  initial begin
    wait (word == WORDS);
    repeat (40) @(posedge clk);
    if (saturated_high == 0 || saturated_low == 0) begin
      $display("FAIL: servo limits not reached (high %0d, low %0d)", saturated_high, saturated_low);
      errors++;
    end
    for (int offset = 0; offset < 32; offset++) begin
      if (!enable_moved[offset] || !target_moved[offset] || !hold_moved[offset]) begin
        $display("FAIL: frame offset %0d without an enable move (%0d), a target move (%0d) or a hold move (%0d)", offset, enable_moved[offset], target_moved[offset], hold_moved[offset]);
        errors++;
      end
    end
    if (held_words == 0 || hold_rises == 0 || hold_falls == 0) begin
      $display("FAIL: hold not exercised (held words %0d, set after the update cycle %0d, cleared after it %0d)", held_words, hold_rises, hold_falls);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS sideband CHANNELS=%0d GATE_OPEN=%0d words=%0d cycles=%0d held=%0d rises=%0d falls=%0d", CHANNELS, GATE_OPEN, word, checked_cycles, held_words, hold_rises, hold_falls);
    end else begin
      $display("UNIT FAIL sideband CHANNELS=%0d GATE_OPEN=%0d errors=%0d", CHANNELS, GATE_OPEN, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
