// Filter engine: the frame schedule and one filter group per channel pair.
module bbc_engine #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   framed,
  input  logic [4:0]             frame_cycle,
  input  logic                   frame_tick,
  input  logic                   frame_diode,
  input  logic [16*CHANNELS-1:0] mix_i,
  input  logic [16*CHANNELS-1:0] mix_q,
  input  logic                   mix_strobe,

  output logic                   ready,
  output logic [16*CHANNELS-1:0] eng_i,
  output logic [16*CHANNELS-1:0] eng_h,
  output logic                   eng_strobe,
  output logic                   eng_tick,
  output logic                   eng_valid,
  output logic                   eng_diode
);

  localparam int GROUPS = CHANNELS / 2;

  // BROADCAST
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
  // Group g serves channel g on lane 0 and channel g + GROUPS on lane 1.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int A = group;
    localparam int B = group + GROUPS;

    bbc_filter_group u_group (
      .clk                (clk),
      .rst_n              (rst_n),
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

endmodule
