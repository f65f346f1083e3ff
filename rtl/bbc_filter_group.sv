// Filter group: three MAC lanes and two SRAMs serving channels a and b.
module bbc_filter_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] mix_i_a,
  input  logic [15:0] mix_q_a,
  input  logic [15:0] mix_i_b,
  input  logic [15:0] mix_q_b,
  input  logic        mix_strobe,

  input  logic        sram_a_enable,
  input  logic        sram_a_write,
  input  logic        sram_a_read,
  input  logic [5:0]  sram_a_address,
  input  logic [1:0]  sram_a_data_select,
  input  logic        sram_b_enable,
  input  logic        sram_b_write,
  input  logic        sram_b_read,
  input  logic [5:0]  sram_b_address,
  input  logic [1:0]  sram_b_data_select,
  input  logic        load01_a,
  input  logic        load01_b,
  input  logic        load2_a,
  input  logic        load2_b,

  input  logic        lane01_op,
  input  logic        lane01_first,
  input  logic        lane01_last,
  input  logic        lane01_sub,
  input  logic        lane01_comp,
  input  logic [2:0]  lane01_x,
  input  logic        lane01_y,
  input  logic [1:0]  lane01_c,
  input  logic [13:0] lane01_coef,

  input  logic        lane2_op,
  input  logic        lane2_first,
  input  logic        lane2_last,
  input  logic [1:0]  lane2_comp,
  input  logic [1:0]  lane2_x,
  input  logic        lane2_y,
  input  logic [1:0]  lane2_c,
  input  logic [13:0] lane2_coef,

  input  logic        centre_shift,
  input  logic        engi_load,
  input  logic        engi_select,

  output logic [15:0] eng_i_a,
  output logic [15:0] eng_h_a,
  output logic [15:0] eng_i_b,
  output logic [15:0] eng_h_b
);

  localparam logic [1:0] SOURCE_MIX = 2'd1;
  localparam logic [1:0] SOURCE_LANE01 = 2'd2;
  localparam logic [1:0] SOURCE_LANE2 = 2'd3;

  // Words are {Q_b, I_b, Q_a, I_a}; lane 0 serves channel a, lane 1 channel b.
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic [63:0] write_a;
  logic [63:0] write_b;
  logic [63:0] result2;
  logic [63:0] mixed;

  assign mixed = {mix_q_b, mix_i_b, mix_q_a, mix_i_a};

  // SRAMS
  bbc_sram_64x64 u_sram_a (
    .clk      (clk),
    .enable   (sram_a_enable),
    .write    (sram_a_write),
    .read     (sram_a_read),
    .address  (sram_a_address),
    .data_in  (write_a),
    .data_out (data_a)
  );

  bbc_sram_64x64 u_sram_b (
    .clk      (clk),
    .enable   (sram_b_enable),
    .write    (sram_b_write),
    .read     (sram_b_read),
    .address  (sram_b_address),
    .data_in  (write_b),
    .data_out (data_b)
  );

  // WRITE DATA
  logic [63:0] lane01_word;
  logic [63:0] mix_word;

  assign lane01_word = {g_mouth[1].result, g_mouth[0].result};
  assign mix_word = {g_mouth[1].mouth_mix, g_mouth[0].mouth_mix};

  function automatic logic [63:0] write_source(input logic [1:0] select, input logic [63:0] mix,
                                               input logic [63:0] lane01, input logic [63:0] lane2);
    case (select)
      SOURCE_MIX: write_source = mix;
      SOURCE_LANE01: write_source = lane01;
      SOURCE_LANE2: write_source = lane2;
      default: write_source = '0;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a <= '0;
      write_b <= '0;
    end else begin
      write_a <= write_source(sram_a_data_select, mix_word, lane01_word, result2);
      write_b <= write_source(sram_b_data_select, mix_word, lane01_word, result2);
    end
  end

  // OPERAND REGISTERS AT THE PINS
  // A_DOUT is captured with no logic in front, because the read leaves little of the cycle.
  logic [31:0] pin01_a [2];
  logic [31:0] pin01_b [2];
  logic [63:0] pin2_a;
  logic [63:0] pin2_b;

  logic clk_pin01_a;
  logic clk_pin01_b;
  logic clk_pin2_a;
  logic clk_pin2_b;

  bbc_bank_gate u_pin01_a_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load01_a),
    .test_enable (scan_en),
    .clk_gated   (clk_pin01_a)
  );

  bbc_bank_gate u_pin01_b_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load01_b),
    .test_enable (scan_en),
    .clk_gated   (clk_pin01_b)
  );

  bbc_bank_gate u_pin2_a_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load2_a),
    .test_enable (scan_en),
    .clk_gated   (clk_pin2_a)
  );

  bbc_bank_gate u_pin2_b_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load2_b),
    .test_enable (scan_en),
    .clk_gated   (clk_pin2_b)
  );

  always_ff @(posedge clk_pin01_a or negedge rst_n) begin
    if (!rst_n) begin
      pin01_a[0] <= '0;
      pin01_a[1] <= '0;
    end else begin
      pin01_a[0] <= data_a[31:0];
      pin01_a[1] <= data_a[63:32];
    end
  end

  always_ff @(posedge clk_pin01_b or negedge rst_n) begin
    if (!rst_n) begin
      pin01_b[0] <= '0;
      pin01_b[1] <= '0;
    end else begin
      pin01_b[0] <= data_b[31:0];
      pin01_b[1] <= data_b[63:32];
    end
  end

  always_ff @(posedge clk_pin2_a or negedge rst_n) begin
    if (!rst_n) begin
      pin2_a <= '0;
    end else begin
      pin2_a <= data_a;
    end
  end

  always_ff @(posedge clk_pin2_b or negedge rst_n) begin
    if (!rst_n) begin
      pin2_b <= '0;
    end else begin
      pin2_b <= data_b;
    end
  end

  // LANES 0 AND 1 AT THE CHANNEL MOUTHS
  // Every lane registers its operation controls next to it, so the broadcast wires across the
  // die end in a flop and not in the select and multiply logic. The lane 2 result crosses the
  // channel into a register here for the same reason, and the schedule takes it one cycle later.
  for (genvar lane = 0; lane < 2; lane++) begin : g_mouth
    logic        op;
    logic        first;
    logic        last;
    logic        sub;
    logic        comp;
    logic [2:0]  x_select;
    logic        y_select;
    logic [1:0]  c_select;
    logic [13:0] coef;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
        sub <= 1'b0;
        comp <= 1'b0;
        x_select <= '0;
        y_select <= 1'b0;
        c_select <= '0;
        coef <= '0;
      end else begin
        op <= lane01_op;
        first <= lane01_first;
        last <= lane01_last;
        sub <= lane01_sub;
        comp <= lane01_comp;
        x_select <= lane01_x;
        y_select <= lane01_y;
        c_select <= lane01_c;
        coef <= lane01_coef;
      end
    end

    logic [31:0] mouth_a;
    logic [31:0] mouth_b;
    logic [31:0] mouth_mix;
    logic [31:0] result;
    logic [15:0] hilbert;
    logic [31:0] centre_new;
    logic [31:0] centre_old;
    logic [15:0] x_operand;
    logic [15:0] y_operand;
    logic [15:0] c_operand;
    logic [15:0] lane2_q;                     // lane 2 result, registered at this mouth
    logic [15:0] eng_i;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mouth_a <= '0;
        mouth_b <= '0;
        lane2_q <= '0;
      end else begin
        mouth_a <= pin01_a[lane];
        mouth_b <= pin01_b[lane];
        lane2_q <= result2[32*lane+16 +: 16];
      end
    end

    // BANKS LOADED BY THE SCHEDULE
    logic clk_mix;
    logic clk_centre;
    logic clk_eng_i;

    bbc_bank_gate u_mix_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (mix_strobe),
      .test_enable (scan_en),
      .clk_gated   (clk_mix)
    );

    bbc_bank_gate u_centre_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (centre_shift),
      .test_enable (scan_en),
      .clk_gated   (clk_centre)
    );

    bbc_bank_gate u_eng_i_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (engi_load),
      .test_enable (scan_en),
      .clk_gated   (clk_eng_i)
    );

    always_ff @(posedge clk_mix or negedge rst_n) begin
      if (!rst_n) begin
        mouth_mix <= '0;
      end else begin
        mouth_mix <= mixed[32*lane +: 32];
      end
    end

    always_ff @(posedge clk_centre or negedge rst_n) begin
      if (!rst_n) begin
        centre_new <= '0;
        centre_old <= '0;
      end else begin
        centre_new <= mouth_mix;
        centre_old <= centre_new;
      end
    end

    always_ff @(posedge clk_eng_i or negedge rst_n) begin
      if (!rst_n) begin
        eng_i <= '0;
      end else begin
        eng_i <= engi_select ? mouth_b[15:0] : mouth_a[15:0];
      end
    end

    always_comb begin
      case (x_select)
        3'd0: x_operand = mouth_a[16*comp +: 16];
        3'd1: x_operand = mouth_b[16*comp +: 16];
        3'd2: x_operand = mouth_mix[16*comp +: 16];
        3'd3: x_operand = result[16*comp +: 16];
        default: x_operand = lane2_q;
      endcase
      y_operand = y_select ? mouth_b[16*comp +: 16] : mouth_a[16*comp +: 16];
      case (c_select)
        2'd1: c_operand = mouth_a[16*comp +: 16];
        2'd2: c_operand = mouth_b[16*comp +: 16];
        2'd3: c_operand = centre_old[16*comp +: 16];
        default: c_operand = '0;
      endcase
    end

    bbc_mac_lane #(
      .COMPONENT_BITS (1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .op        (op),
      .first     (first),
      .last      (last),
      .sub       (sub),
      .comp      (comp),
      .coef      (coef),
      .x_operand (x_operand),
      .y_operand (y_operand),
      .c_operand (c_operand),
      .result    (result),
      .hilbert   (hilbert)
    );
  end

  assign eng_i_a = g_mouth[0].eng_i;
  assign eng_i_b = g_mouth[1].eng_i;
  assign eng_h_a = g_mouth[0].hilbert;
  assign eng_h_b = g_mouth[1].hilbert;

  // LANE 2 IN THE CHANNEL
  logic        op2;
  logic        first2;
  logic        last2;
  logic [1:0]  comp2;
  logic [1:0]  x2_select;
  logic        y2_select;
  logic [1:0]  c2_select;
  logic [13:0] coef2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      comp2 <= '0;
      x2_select <= '0;
      y2_select <= 1'b0;
      c2_select <= '0;
      coef2 <= '0;
    end else begin
      op2 <= lane2_op;
      first2 <= lane2_first;
      last2 <= lane2_last;
      comp2 <= lane2_comp;
      x2_select <= lane2_x;
      y2_select <= lane2_y;
      c2_select <= lane2_c;
      coef2 <= lane2_coef;
    end
  end

  // Results of lanes 0 and 1 cross the channel into this register before the operand select.
  logic [63:0] lane01_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane01_q <= '0;
    end else begin
      lane01_q <= lane01_word;
    end
  end

  logic [15:0] x2_operand;
  logic [15:0] y2_operand;
  logic [15:0] c2_operand;

  always_comb begin
    case (x2_select)
      2'd0: x2_operand = pin2_a[16*comp2 +: 16];
      2'd1: x2_operand = pin2_b[16*comp2 +: 16];
      default: x2_operand = lane01_q[16*comp2 +: 16];
    endcase
    y2_operand = y2_select ? pin2_b[16*comp2 +: 16] : pin2_a[16*comp2 +: 16];
    case (c2_select)
      2'd1: c2_operand = pin2_a[16*comp2 +: 16];
      2'd2: c2_operand = pin2_b[16*comp2 +: 16];
      default: c2_operand = '0;
    endcase
  end

  bbc_mac_lane #(
    .COMPONENT_BITS (2),
    .HILBERT        (0)
  ) u_lane2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op        (op2),
    .first     (first2),
    .last      (last2),
    .sub       (1'b0),
    .comp      (comp2),
    .coef      (coef2),
    .x_operand (x2_operand),
    .y_operand (y2_operand),
    .c_operand (c2_operand),
    .result    (result2),
    .hilbert   ()
  );

endmodule
