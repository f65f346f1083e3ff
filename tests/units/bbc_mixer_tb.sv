// Unit test of one mixer lane against a direct computation of the mixing formula.
module bbc_mixer_tb;

  parameter int CHANNELS = 4;
  localparam int WORDS = 1200;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic [31:0]             word_data = '0;
  logic [1:0]              word_cycle = '0;
  logic                    framed = 1'b0;
  logic [10*CHANNELS-1:0]  phase_index = '0;
  logic [2*CHANNELS-1:0]   if_select = '0;
  logic                    scan_en = 1'b0;
  logic [16*CHANNELS-1:0]  mix_i;
  logic [16*CHANNELS-1:0]  mix_q;
  logic                    mix_strobe;

  bbc_mixer #(.CHANNELS(CHANNELS)) dut (.*);

  always #5 clk = !clk;

  // TABLES
  int cos_table [1024];
  int nsin_table [1024];

  initial begin
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = int'(511.0 * $cos(2.0 * 3.14159265358979323846 * k / 1024.0));
      nsin_table[k] = int'(-511.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0));
    end
  end

  function automatic int shift_floor(int value);
    return value >>> 2;
  endfunction

  // STIMULUS
  typedef struct {
    logic [31:0]            word;
    logic [10*CHANNELS-1:0] phase;
    logic [2*CHANNELS-1:0]  select;
    int                     cycle;
  } word_t;

  word_t expected [$];
  int    cycle = 0;
  int    words_in = 0;
  int    words_out = 0;
  int    errors = 0;
  int    start_cycle = 20;

  function automatic logic [7:0] sample_value(int n);
    case (n % 7)
      0: return 8'h80;
      1: return 8'h7F;
      2: return 8'hFF;
      3: return 8'h01;
      default: return 8'($urandom);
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
    if (cycle + 1 >= start_cycle) begin
      framed <= 1'b1;
      word_cycle <= 2'(cycle + 1 - start_cycle);
    end
    // A word sits in word_data only in its own cycle; garbage around it.
    if (cycle + 1 >= start_cycle && ((cycle + 1 - start_cycle) % 4 == 0)) begin
      word_data <= {sample_value(4 * words_in + 3), sample_value(4 * words_in + 2),
                    sample_value(4 * words_in + 1), sample_value(4 * words_in)};
      if_select <= $urandom;
    end else begin
      word_data <= $urandom;
    end
    // IF selects are sampled with the word, phases change right after it as
    // the NCO changes them.
    if (framed && word_cycle == 2'd0) begin
      word_t entry;
      logic [10*CHANNELS-1:0] phase;
      for (int j = 0; j < CHANNELS; j++) begin
        phase[10*j +: 10] = 10'(words_in * 5 + j * 301 + (words_in / 1024) * 3);
      end
      phase_index <= phase;
      entry.word = word_data;
      entry.phase = phase;
      entry.select = if_select;
      entry.cycle = cycle;
      expected.push_back(entry);
      words_in <= words_in + 1;
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (mix_strobe) begin
      word_t entry;
      if (expected.size() == 0) begin
        $display("FAIL: strobe without a word in cycle %0d", cycle);
        errors++;
      end else begin
        entry = expected.pop_front();
        if (cycle != entry.cycle + 8) begin
          $display("FAIL: strobe in cycle %0d for the word of cycle %0d", cycle, entry.cycle);
          errors++;
        end
        for (int j = 0; j < CHANNELS; j++) begin
          int x;
          int k;
          int want_i;
          int want_q;
          x = int'($signed(entry.word[8 * entry.select[2*j +: 2] +: 8]));
          k = int'(entry.phase[10*j +: 10]);
          want_i = shift_floor(x * cos_table[k] + 2);
          want_q = shift_floor(x * nsin_table[k] + 2);
          if (int'($signed(mix_i[16*j +: 16])) != want_i || int'($signed(mix_q[16*j +: 16])) != want_q) begin
            if (errors < 10) begin
              $display("FAIL: word %0d channel %0d x %0d k %0d: I %0d Q %0d, expected %0d %0d", words_out, j, x, k,
                       $signed(mix_i[16*j +: 16]), $signed(mix_q[16*j +: 16]), want_i, want_q);
            end
            errors++;
          end
        end
        words_out <= words_out + 1;
      end
    end
  end

  // Producer registers change only in the write cycle before a strobe.
  logic [16*CHANNELS-1:0] last_i;
  always @(posedge clk) begin
    last_i <= mix_i;
    if (rst_n && !mix_strobe && cycle > 3 && mix_i != last_i) begin
      $display("FAIL: mix_i changed without a strobe in cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    wait (cycle == start_cycle + 4 * WORDS + 40);
    if (words_out < WORDS) begin
      $display("FAIL: %0d words out of %0d", words_out, WORDS);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS mixer CHANNELS=%0d words=%0d", CHANNELS, words_out);
    end else begin
      $display("UNIT FAIL mixer CHANNELS=%0d errors=%0d", CHANNELS, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
