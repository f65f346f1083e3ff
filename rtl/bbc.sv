// Digital baseband converter: mixers, decimating filters and sideband quantizers for CHANNELS channels.
//
// One source serves every hard macro: bbc at six channels, the
// eight-channel derivative bbc8, whose build defines BBC8, and the
// six-channel bbc_tall for a tall outline, whose build defines BBC_TALL.
// Instance paths below the top are the same in all.
`ifdef BBC8
module bbc8 #(
  parameter int CHANNELS = 8
`elsif BBC_TALL
module bbc_tall #(
  parameter int CHANNELS = 6
`else
module bbc #(
  parameter int CHANNELS = 6
`endif
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [31:0]            smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_tick,
  input  logic                   smp_diode,
  output logic [4*CHANNELS-1:0]  sb_data,
  output logic                   sb_valid,
  output logic                   sb_tick,
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,
  input  logic [7:0]             ring_din,
  input  logic                   ring_din_start,
  output logic [7:0]             ring_dout,
  output logic                   ring_dout_start,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic                   ring_scan_in,
  output logic                   ring_scan_out
);

  localparam int H = CHANNELS / 2;

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  bbc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bbc_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // SCAN
  // The layout flow stitches the chains and replaces these ties.
  assign scan_out = 8'd0;
  assign ring_scan_out = 1'b0;

  // REGISTER RING
  logic                    request;
  logic                    request_write;
  logic [7:0]              request_address;
  logic [31:0]             request_data;
  logic                    acknowledge;
  logic [47:0]             read_data;
  logic                    core_running;
  logic [32*CHANNELS-1:0]  cfg_step;
  logic [CHANNELS-1:0]     cfg_step_write;
  logic [2*CHANNELS-1:0]   cfg_if_sel;
  logic [CHANNELS-1:0]     cfg_enable;
  logic [CHANNELS-1:0]     cfg_hold;
  logic [16*CHANNELS-1:0]  cfg_target;
  logic [32*CHANNELS-1:0]  threshold;
  logic [192*CHANNELS-1:0] power;
  logic                    ev_missing;
  logic                    ev_misplaced;
  logic                    ev_tick_ignored;
  logic                    ev_tick_offframe;
  logic                    ready;
  logic                    framed;

  bbc_ring #(.CHANNELS(CHANNELS)) u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_start  (ring_din_start),
    .ring_dout       (ring_dout),
    .ring_dout_start (ring_dout_start),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_running    (core_running)
  );

  bbc_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .core_running     (core_running),
    .cfg_step         (cfg_step),
    .cfg_step_write   (cfg_step_write),
    .cfg_if_sel       (cfg_if_sel),
    .cfg_enable       (cfg_enable),
    .cfg_hold         (cfg_hold),
    .cfg_target       (cfg_target),
    .threshold        (threshold),
    .power            (power),
    .ev_missing       (ev_missing),
    .ev_misplaced     (ev_misplaced),
    .ev_tick_ignored  (ev_tick_ignored),
    .ev_tick_offframe (ev_tick_offframe),
    .ready            (ready),
    .framed           (framed)
  );

  // INPUT
  logic [31:0] word_data;
  logic [4:0]  frame_cycle;
  logic        frame_tick;
  logic        frame_diode;
  logic        word_slot;

  bbc_input u_input (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ready            (ready),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_tick         (smp_tick),
    .smp_diode        (smp_diode),
    .word_data        (word_data),
    .frame_cycle      (frame_cycle),
    .framed           (framed),
    .frame_tick       (frame_tick),
    .frame_diode      (frame_diode),
    .ev_missing       (ev_missing),
    .ev_misplaced     (ev_misplaced),
    .ev_tick_ignored  (ev_tick_ignored),
    .ev_tick_offframe (ev_tick_offframe)
  );

  assign word_slot = framed && (frame_cycle[1:0] == 2'd0);

  // CHANNEL CLOCKS AND NCOS
  logic [CHANNELS-1:0]    channel_clk;
  logic [CHANNELS-1:0]    nco_request;
  logic [CHANNELS-1:0]    sideband_request;
  logic [10*CHANNELS-1:0] phase_index;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    // The gate also opens during reset, so that the channel registers see
    // a clock edge with the reset low even where the reset never fell.
    bbc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (nco_request[c] || sideband_request[c] || !core_rst_n),
      .test_enable (scan_en),
      .clk_gated   (channel_clk[c])
    );

    bbc_nco u_nco (
      .clk           (clk_core),
      .clk_gated     (channel_clk[c]),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .word_slot     (word_slot),
      .frame_tick    (frame_tick),
      .enable        (cfg_enable[c]),
      .step          (cfg_step[32*c +: 32]),
      .step_write    (cfg_step_write[c]),
      .phase_index   (phase_index[10*c +: 10]),
      .clock_request (nco_request[c])
    );
  end

  // MIXERS
  logic [16*CHANNELS-1:0] mix_i;
  logic [16*CHANNELS-1:0] mix_q;
  logic                   mix_strobe;

  bbc_mixer #(.CHANNELS(H)) u_mixer_west (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .word_data   (word_data),
    .word_cycle  (frame_cycle[1:0]),
    .framed      (framed),
    .phase_index (phase_index[10*H-1:0]),
    .if_select   (cfg_if_sel[2*H-1:0]),
    .mix_i       (mix_i[16*H-1:0]),
    .mix_q       (mix_q[16*H-1:0]),
    .mix_strobe  (mix_strobe)
  );

  // Both lanes strobe in the same cycle; the engine takes the west one.
  bbc_mixer #(.CHANNELS(H)) u_mixer_east (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .word_data   (word_data),
    .word_cycle  (frame_cycle[1:0]),
    .framed      (framed),
    .phase_index (phase_index[10*CHANNELS-1:10*H]),
    .if_select   (cfg_if_sel[2*CHANNELS-1:2*H]),
    .mix_i       (mix_i[16*CHANNELS-1:16*H]),
    .mix_q       (mix_q[16*CHANNELS-1:16*H]),
    .mix_strobe  ()
  );

  // FILTER ENGINE
  logic        eng_strobe;
  logic        eng_tick;
  logic        eng_valid;
  logic        eng_diode;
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

  bbc_schedule #(.CHANNELS(CHANNELS)) u_schedule (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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

  logic [16*CHANNELS-1:0] eng_i;
  logic [16*CHANNELS-1:0] eng_h;

  // Group g serves channels g and g + H.
  for (genvar g = 0; g < H; g++) begin : g_group
    bbc_filter_group u_group (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .mix_i_a            (mix_i[16*g +: 16]),
      .mix_q_a            (mix_q[16*g +: 16]),
      .mix_i_b            (mix_i[16*(g+H) +: 16]),
      .mix_q_b            (mix_q[16*(g+H) +: 16]),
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
      .eng_i_a            (eng_i[16*g +: 16]),
      .eng_h_a            (eng_h[16*g +: 16]),
      .eng_i_b            (eng_i[16*(g+H) +: 16]),
      .eng_h_b            (eng_h[16*(g+H) +: 16])
    );
  end

  // SIDEBANDS
  logic [4*CHANNELS-1:0] nibbles;
  logic                  out_strobe;
  logic                  out_tick;
  logic                  out_valid;

  bbc_sideband #(.CHANNELS(H)) u_sideband_west (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clk_gated     (channel_clk[H-1:0]),
    .eng_i         (eng_i[16*H-1:0]),
    .eng_h         (eng_h[16*H-1:0]),
    .eng_strobe    (eng_strobe),
    .eng_tick      (eng_tick),
    .eng_valid     (eng_valid),
    .eng_diode     (eng_diode),
    .enable        (cfg_enable[H-1:0]),
    .hold          (cfg_hold[H-1:0]),
    .target        (cfg_target[16*H-1:0]),
    .nibbles       (nibbles[4*H-1:0]),
    .out_strobe    (),
    .out_tick      (),
    .out_valid     (),
    .threshold     (threshold[32*H-1:0]),
    .power         (power[192*H-1:0]),
    .clock_request (sideband_request[H-1:0])
  );

  // The east unit carries the same word flags and hands them to the output.
  bbc_sideband #(.CHANNELS(H)) u_sideband_east (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clk_gated     (channel_clk[CHANNELS-1:H]),
    .eng_i         (eng_i[16*CHANNELS-1:16*H]),
    .eng_h         (eng_h[16*CHANNELS-1:16*H]),
    .eng_strobe    (eng_strobe),
    .eng_tick      (eng_tick),
    .eng_valid     (eng_valid),
    .eng_diode     (eng_diode),
    .enable        (cfg_enable[CHANNELS-1:H]),
    .hold          (cfg_hold[CHANNELS-1:H]),
    .target        (cfg_target[16*CHANNELS-1:16*H]),
    .nibbles       (nibbles[4*CHANNELS-1:4*H]),
    .out_strobe    (out_strobe),
    .out_tick      (out_tick),
    .out_valid     (out_valid),
    .threshold     (threshold[32*CHANNELS-1:32*H]),
    .power         (power[192*CHANNELS-1:192*H]),
    .clock_request (sideband_request[CHANNELS-1:H])
  );

  // OUTPUT
  bbc_output #(.CHANNELS(CHANNELS)) u_output (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .nibbles  (nibbles),
    .strobe   (out_strobe),
    .tick     (out_tick),
    .valid    (out_valid),
    .sb_data  (sb_data),
    .sb_valid (sb_valid),
    .sb_tick  (sb_tick)
  );

endmodule
