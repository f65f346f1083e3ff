// Frame schedule of the filter groups, SRAM clear after reset and output word flags.
module bbc_schedule #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        framed,
  input  logic [4:0]  frame_cycle,
  input  logic        frame_tick,
  input  logic        frame_diode,

  output logic        ready,
  output logic        eng_strobe,
  output logic        eng_tick,
  output logic        eng_valid,
  output logic        eng_diode,

  output logic        sram_a_enable,
  output logic        sram_a_write,
  output logic        sram_a_read,
  output logic [5:0]  sram_a_address,
  output logic [1:0]  sram_a_data_select,
  output logic        sram_b_enable,
  output logic        sram_b_write,
  output logic        sram_b_read,
  output logic [5:0]  sram_b_address,
  output logic [1:0]  sram_b_data_select,
  output logic        load01_a,
  output logic        load01_b,
  output logic        load2_a,
  output logic        load2_b,

  output logic        lane01_op,
  output logic        lane01_first,
  output logic        lane01_last,
  output logic        lane01_sub,
  output logic        lane01_comp,
  output logic [2:0]  lane01_x,
  output logic        lane01_y,
  output logic [1:0]  lane01_c,
  output logic [13:0] lane01_coef,

  output logic        lane2_op,
  output logic        lane2_first,
  output logic        lane2_last,
  output logic [1:0]  lane2_comp,
  output logic [1:0]  lane2_x,
  output logic        lane2_y,
  output logic [1:0]  lane2_c,
  output logic [13:0] lane2_coef,

  output logic        centre_shift,
  output logic        engi_load,
  output logic        engi_select
);

  `include "bbc_schedule_table.svh"

  localparam logic [1:0] LINE_X = 2'd0;
  localparam logic [1:0] LINE_Y1 = 2'd1;
  localparam logic [1:0] LINE_Y3 = 2'd2;
  localparam int FLAG_TAP = (SCHEDULE_STROBE_ROW == 0) ? SCHEDULE_WORD_FRAMES + 6 : SCHEDULE_WORD_FRAMES + 7;
  localparam int VALID_FRAMES = (SCHEDULE_STROBE_ROW == 0) ? SCHEDULE_WORD_FRAMES + 21 : SCHEDULE_WORD_FRAMES + 22;

  // CLEAR AFTER RESET
  logic [6:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 7'd1;
      end
      ready <= !clearing;
    end
  end

  // FRAME COUNT
  // Delay lines longer than one frame of samples rotate by the frame count.
  logic [3:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (framed && frame_cycle == 5'd31) begin
      frame_count <= frame_count + 4'd1;
    end
  end

  // ROW LOOKUP
  schedule_row_t row;

  assign row = framed ? schedule_row(frame_cycle) : '0;

  function automatic logic [5:0] rotate(input logic [1:0] line, input logic [5:0] base, input logic [3:0] frame);
    case (line)
      LINE_X: rotate = base;
      LINE_Y1: rotate = {base[5:2], base[1] ^ frame[0], base[0]};
      LINE_Y3: rotate = {base[5:4], base[3:0] + frame};
      default: rotate = {base[5], base[4:0] + {frame, 1'b0}};
    endcase
  endfunction

  // BROADCAST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_a_enable <= 1'b0;
      sram_a_write <= 1'b0;
      sram_a_read <= 1'b0;
      sram_a_address <= '0;
      sram_a_data_select <= '0;
      sram_b_enable <= 1'b0;
      sram_b_write <= 1'b0;
      sram_b_read <= 1'b0;
      sram_b_address <= '0;
      sram_b_data_select <= '0;
      lane01_op <= 1'b0;
      lane01_first <= 1'b0;
      lane01_last <= 1'b0;
      lane01_sub <= 1'b0;
      lane01_comp <= 1'b0;
      lane01_x <= '0;
      lane01_y <= 1'b0;
      lane01_c <= '0;
      lane01_coef <= '0;
      lane2_op <= 1'b0;
      lane2_first <= 1'b0;
      lane2_last <= 1'b0;
      lane2_comp <= '0;
      lane2_x <= '0;
      lane2_y <= 1'b0;
      lane2_c <= '0;
      lane2_coef <= '0;
      centre_shift <= 1'b0;
      engi_load <= 1'b0;
      engi_select <= 1'b0;
    end else if (clearing) begin
      sram_a_enable <= 1'b1;
      sram_a_write <= 1'b1;
      sram_a_read <= 1'b0;
      sram_a_address <= clear_count[5:0];
      sram_a_data_select <= '0;
      sram_b_enable <= 1'b1;
      sram_b_write <= 1'b1;
      sram_b_read <= 1'b0;
      sram_b_address <= clear_count[5:0];
      sram_b_data_select <= '0;
    end else begin
      sram_a_enable <= row.a_enable;
      sram_a_write <= row.a_write;
      sram_a_read <= row.a_read;
      sram_a_address <= rotate(row.a_line, row.a_address, frame_count);
      sram_a_data_select <= row.a_data_select;
      sram_b_enable <= row.b_enable;
      sram_b_write <= row.b_write;
      sram_b_read <= row.b_read;
      sram_b_address <= rotate(row.b_line, row.b_address, frame_count);
      sram_b_data_select <= row.b_data_select;
      lane01_op <= row.lane01_op;
      lane01_first <= row.lane01_first;
      lane01_last <= row.lane01_last;
      lane01_sub <= row.lane01_sub;
      lane01_comp <= row.lane01_comp;
      lane01_x <= row.lane01_x;
      lane01_y <= row.lane01_y;
      lane01_c <= row.lane01_c;
      lane01_coef <= row.lane01_coef;
      lane2_op <= row.lane2_op;
      lane2_first <= row.lane2_first;
      lane2_last <= row.lane2_last;
      lane2_comp <= row.lane2_comp;
      lane2_x <= row.lane2_x;
      lane2_y <= row.lane2_y;
      lane2_c <= row.lane2_c;
      lane2_coef <= row.lane2_coef;
      centre_shift <= row.centre_shift;
      engi_load <= row.engi_load;
      engi_select <= row.engi_select;
    end
  end

  // OPERAND LOADS
  // A load follows a read that was issued, so no operand register takes the output of a read
  // that never ran (rows before framing, or the clear).
  logic lane01_a_q;
  logic lane2_a_q;
  logic lane01_b_q;
  logic lane2_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane01_a_q <= 1'b0;
      lane2_a_q <= 1'b0;
      lane01_b_q <= 1'b0;
      lane2_b_q <= 1'b0;
      load01_a <= 1'b0;
      load01_b <= 1'b0;
      load2_a <= 1'b0;
      load2_b <= 1'b0;
    end else begin
      lane01_a_q <= row.a_lane01;
      lane2_a_q <= row.a_lane2;
      lane01_b_q <= row.b_lane01;
      lane2_b_q <= row.b_lane2;
      load01_a <= sram_a_read && lane01_a_q;
      load01_b <= sram_b_read && lane01_b_q;
      load2_a <= sram_a_read && lane2_a_q;
      load2_b <= sram_b_read && lane2_b_q;
    end
  end

  // OUTPUT WORD FLAGS
  // The word at the strobe carries the centre sample of frame (strobe frame - word frames - 7).
  logic [FLAG_TAP:0] tick_line;
  logic [FLAG_TAP:0] diode_line;
  logic [5:0]        frames_seen;
  logic              flag_load;

  logic              clk_flags;

  assign flag_load = framed && frame_cycle == 5'(SCHEDULE_STROBE_ROW);

  bbc_bank_gate u_flag_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (framed && frame_cycle == 5'd0),
    .test_enable (scan_en),
    .clk_gated   (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      tick_line <= '0;
      diode_line <= '0;
      frames_seen <= '0;
    end else begin
      tick_line <= {tick_line[FLAG_TAP-1:0], frame_tick};
      diode_line <= {diode_line[FLAG_TAP-1:0], frame_diode};
      if (frames_seen != 6'd63) begin
        frames_seen <= frames_seen + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_strobe <= 1'b0;
      eng_tick <= 1'b0;
      eng_valid <= 1'b0;
      eng_diode <= 1'b0;
    end else begin
      eng_strobe <= flag_load;
      if (flag_load) begin
        eng_tick <= tick_line[FLAG_TAP];
        eng_diode <= diode_line[FLAG_TAP];
        eng_valid <= frames_seen >= 6'(VALID_FRAMES);
      end
    end
  end

endmodule
