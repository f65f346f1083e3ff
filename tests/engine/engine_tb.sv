// Engine testbench: mixer-timed samples in, every output word written out for comparison.
`timescale 1ns/1ps
module engine_tb #(
  parameter int CHANNELS = 8,
  parameter int FRAMES = 400,
  parameter int START = 13,
  parameter int MIX_SHIFT = 0
);

  localparam int SAMPLES = 8 * FRAMES;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   framed = 1'b0;
  logic [4:0]             frame_cycle = '0;
  logic                   frame_tick = 1'b0;
  logic                   frame_diode = 1'b0;
  logic [16*CHANNELS-1:0] mix_i = '0;
  logic [16*CHANNELS-1:0] mix_q = '0;
  logic                   mix_strobe = 1'b0;
  logic                   ready;
  logic [16*CHANNELS-1:0] eng_i;
  logic [16*CHANNELS-1:0] eng_h;
  logic                   eng_strobe;
  logic                   eng_tick;
  logic                   eng_valid;
  logic                   eng_diode;

  bbc_engine #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .framed      (framed),
    .frame_cycle (frame_cycle),
    .frame_tick  (frame_tick),
    .frame_diode (frame_diode),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .mix_strobe  (mix_strobe),
    .ready       (ready),
    .eng_i       (eng_i),
    .eng_h       (eng_h),
    .eng_strobe  (eng_strobe),
    .eng_tick    (eng_tick),
    .eng_valid   (eng_valid),
    .eng_diode   (eng_diode)
  );

  always #3.571 clk = !clk;

  logic [16*CHANNELS-1:0] samples_i [SAMPLES];
  logic [16*CHANNELS-1:0] samples_q [SAMPLES];
  logic [1:0]             flags [FRAMES];
  string                  folder;
  int                     out;
  int                     ready_cycles;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "no +folder");
    end
    $readmemh({folder, "/samples_i.hex"}, samples_i);
    $readmemh({folder, "/samples_q.hex"}, samples_q);
    $readmemh({folder, "/flags.hex"}, flags);
    out = $fopen({folder, "/output.txt"}, "w");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ready_cycles = 0;
    while (!ready) begin
      @(posedge clk);
      ready_cycles++;
    end
    $fwrite(out, "ready %0d\n", ready_cycles);
    repeat (START) @(posedge clk);
    running <= 1'b1;
    wait (next_time == 32 * FRAMES + 64);
    @(posedge clk);
    $fclose(out);
    $finish;
  end

  // INPUT UNIT AND MIXER TIMING
  // Each edge sets up the cycle next_time after framing; mixer samples change at the end of 4n+7.
  logic running = 1'b0;
  int   next_time = 0;

  always @(posedge clk) begin
    if (running) begin
      framed <= 1'b1;
      frame_cycle <= 5'(next_time % 32);
      frame_tick <= next_time % 32 == 0 && next_time / 32 < FRAMES && flags[next_time / 32][0];
      frame_diode <= next_time % 32 == 0 && next_time / 32 < FRAMES && flags[next_time / 32][1];
      mix_strobe <= next_time >= 8 + MIX_SHIFT && (next_time - MIX_SHIFT) % 4 == 0;
      if (next_time >= 8 + MIX_SHIFT && (next_time - MIX_SHIFT) % 4 == 0 && (next_time - 8 - MIX_SHIFT) / 4 < SAMPLES) begin
        mix_i <= samples_i[(next_time - 8 - MIX_SHIFT) / 4];
        mix_q <= samples_q[(next_time - 8 - MIX_SHIFT) / 4];
      end
      next_time <= next_time + 1;
    end
  end

  // OUTPUT WORDS
  int frame_number = 0;

  always @(posedge clk) begin
    if (eng_strobe) begin
      $fwrite(out, "word %0d %0d %0d %0d %0d %h %h\n", frame_number, frame_cycle, eng_tick, eng_valid, eng_diode,
              eng_i, eng_h);
    end
    if (framed && frame_cycle == 5'd31) begin
      frame_number <= frame_number + 1;
    end
  end

endmodule
