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

  // ENGINE AS THE TOP WIRES IT
  localparam int GROUPS = CHANNELS / 2;
  // SCHEDULE
  logic        sram_a_enable;
  logic        sram_a_write;
  logic        sram_a_read;
  logic [5:0]  sram_a_address;
  logic [1:0]  sram_a_data_select;
  logic        sram_b_enable;
  logic        sram_b_write;
  logic        sram_b_read;
  logic [5:0]  sram_b_address;
  logic [1:0]  sram_b_data_select;
  logic        load01_a;
  logic        load01_b;
  logic        load2_a;
  logic        load2_b;
  logic        lane01_op;
  logic        lane01_first;
  logic        lane01_last;
  logic        lane01_sub;
  logic        lane01_comp;
  logic [2:0]  lane01_x;
  logic        lane01_y;
  logic [1:0]  lane01_c;
  logic [13:0] lane01_coef;
  logic        lane2_op;
  logic        lane2_first;
  logic        lane2_last;
  logic [1:0]  lane2_comp;
  logic [1:0]  lane2_x;
  logic        lane2_y;
  logic [1:0]  lane2_c;
  logic [13:0] lane2_coef;
  logic        centre_shift;
  logic        engi_load;
  logic        engi_select;

  bbc_schedule #(
    .CHANNELS (CHANNELS)
  ) u_schedule (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .framed             (framed),
    .frame_cycle        (frame_cycle),
    .frame_tick         (frame_tick),
    .frame_diode        (frame_diode),
    .ready              (ready),
    .eng_strobe         (eng_strobe),
    .eng_tick           (eng_tick),
    .eng_valid          (eng_valid),
    .eng_diode          (eng_diode),
    .sram_a_enable      (sram_a_enable),
    .sram_a_write       (sram_a_write),
    .sram_a_read        (sram_a_read),
    .sram_a_address     (sram_a_address),
    .sram_a_data_select (sram_a_data_select),
    .sram_b_enable      (sram_b_enable),
    .sram_b_write       (sram_b_write),
    .sram_b_read        (sram_b_read),
    .sram_b_address     (sram_b_address),
    .sram_b_data_select (sram_b_data_select),
    .load01_a           (load01_a),
    .load01_b           (load01_b),
    .load2_a            (load2_a),
    .load2_b            (load2_b),
    .lane01_op          (lane01_op),
    .lane01_first       (lane01_first),
    .lane01_last        (lane01_last),
    .lane01_sub         (lane01_sub),
    .lane01_comp        (lane01_comp),
    .lane01_x           (lane01_x),
    .lane01_y           (lane01_y),
    .lane01_c           (lane01_c),
    .lane01_coef        (lane01_coef),
    .lane2_op           (lane2_op),
    .lane2_first        (lane2_first),
    .lane2_last         (lane2_last),
    .lane2_comp         (lane2_comp),
    .lane2_x            (lane2_x),
    .lane2_y            (lane2_y),
    .lane2_c            (lane2_c),
    .lane2_coef         (lane2_coef),
    .centre_shift       (centre_shift),
    .engi_load          (engi_load),
    .engi_select        (engi_select)
  );

  // GROUPS
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int A = group;
    localparam int B = group + GROUPS;

    bbc_filter_group u_group (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .mix_i_a            (mix_i[16*A +: 16]),
      .mix_q_a            (mix_q[16*A +: 16]),
      .mix_i_b            (mix_i[16*B +: 16]),
      .mix_q_b            (mix_q[16*B +: 16]),
      .mix_strobe         (mix_strobe),
      .sram_a_enable      (sram_a_enable),
      .sram_a_write       (sram_a_write),
      .sram_a_read        (sram_a_read),
      .sram_a_address     (sram_a_address),
      .sram_a_data_select (sram_a_data_select),
      .sram_b_enable      (sram_b_enable),
      .sram_b_write       (sram_b_write),
      .sram_b_read        (sram_b_read),
      .sram_b_address     (sram_b_address),
      .sram_b_data_select (sram_b_data_select),
      .load01_a           (load01_a),
      .load01_b           (load01_b),
      .load2_a            (load2_a),
      .load2_b            (load2_b),
      .lane01_op          (lane01_op),
      .lane01_first       (lane01_first),
      .lane01_last        (lane01_last),
      .lane01_sub         (lane01_sub),
      .lane01_comp        (lane01_comp),
      .lane01_x           (lane01_x),
      .lane01_y           (lane01_y),
      .lane01_c           (lane01_c),
      .lane01_coef        (lane01_coef),
      .lane2_op           (lane2_op),
      .lane2_first        (lane2_first),
      .lane2_last         (lane2_last),
      .lane2_comp         (lane2_comp),
      .lane2_x            (lane2_x),
      .lane2_y            (lane2_y),
      .lane2_c            (lane2_c),
      .lane2_coef         (lane2_coef),
      .centre_shift       (centre_shift),
      .engi_load          (engi_load),
      .engi_select        (engi_select),
      .eng_i_a            (eng_i[16*A +: 16]),
      .eng_h_a            (eng_h[16*A +: 16]),
      .eng_i_b            (eng_i[16*B +: 16]),
      .eng_h_b            (eng_h[16*B +: 16])
    );
  end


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
    // Release the reset at a falling edge. Released with a rising edge, the
    // simulator may run a bank clock gate's edge after the release, which in
    // the design the reset synchronizer never allows.
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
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
