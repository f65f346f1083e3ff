// Pre-add, multiply, accumulate, round and saturate of one filter lane.
module bbc_mac_lane #(
  parameter int COMPONENT_BITS = 1,
  parameter bit HILBERT = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              op,
  input  logic                              first,
  input  logic                              last,
  input  logic                              sub,
  input  logic [COMPONENT_BITS-1:0]         comp,
  input  logic [13:0]                       coef,
  input  logic [15:0]                       x_operand,
  input  logic [15:0]                       y_operand,
  input  logic [15:0]                       c_operand,

  output logic [16*(1<<COMPONENT_BITS)-1:0] result,
  output logic [15:0]                       hilbert
);

  localparam int COMPONENTS = 1 << COMPONENT_BITS;

  // PRE-ADD
  logic signed [16:0]        sum;
  logic signed [16:0]        sum_1;
  logic signed [13:0]        coef_1;
  logic [15:0]               centre_1;
  logic                      op_1;
  logic                      first_1;
  logic                      last_1;
  logic                      sub_1;
  logic [COMPONENT_BITS-1:0] comp_1;

  assign sum = sub ? $signed(x_operand) - $signed(y_operand) : $signed(x_operand) + $signed(y_operand);

  always_ff @(posedge clk) begin
    sum_1 <= sum;
    coef_1 <= $signed(coef);
    centre_1 <= c_operand;
    first_1 <= first;
    last_1 <= last;
    sub_1 <= sub;
    comp_1 <= comp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_1 <= 1'b0;
    end else begin
      op_1 <= op;
    end
  end

  // PRODUCT
  // The accumulate stage takes its operand selects one-hot, so that no decode sits in its loop.
  logic signed [30:0]        product;
  logic [15:0]               centre_2;
  logic                      op_2;
  logic                      last_2;
  logic                      sub_2;
  logic                      centre_select_2;
  logic [COMPONENTS-1:0]     read_select_2;
  logic [COMPONENTS-1:0]     write_select_2;

  always_ff @(posedge clk) begin
    product <= sum_1 * coef_1;
    centre_2 <= centre_1;
    last_2 <= last_1;
    sub_2 <= sub_1;
    centre_select_2 <= first_1;
    for (int index = 0; index < COMPONENTS; index++) begin
      read_select_2[index] <= !first_1 && comp_1 == index;
      write_select_2[index] <= comp_1 == index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_2 <= 1'b0;
    end else begin
      op_2 <= op_1;
    end
  end

  // ACCUMULATE
  // The centre tap of 0.5 enters as centre << 12 when an output starts.
  logic signed [35:0]        sums [COMPONENTS];
  logic signed [35:0]        base;
  logic                      round_3;
  logic                      sub_3;
  logic [COMPONENTS-1:0]     select_3;

  always_comb begin
    base = centre_select_2 ? (36'($signed(centre_2)) <<< 12) : '0;
    for (int index = 0; index < COMPONENTS; index++) begin
      base = base | (read_select_2[index] ? sums[index] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_3 <= 1'b0;
      sub_3 <= 1'b0;
      select_3 <= '0;
    end else begin
      round_3 <= op_2 && last_2;
      sub_3 <= sub_2;
      select_3 <= write_select_2;
    end
  end

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_accumulator
    logic               clk_accumulator;
    logic signed [35:0] accumulator;

    bbc_bank_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (op_2 && write_select_2[component]),
      .test_enable (scan_en),
      .clk_gated   (clk_accumulator)
    );

    always_ff @(posedge clk_accumulator or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
      end else begin
        accumulator <= base + 36'(product);
      end
    end

    assign sums[component] = accumulator;
  end

  // ROUND AND SATURATE
  // Adding bit 12 after the shift rounds half up, as (S + 4096) >>> 13.
  logic signed [35:0] total;
  logic signed [23:0] rounded;
  logic [15:0]        saturated;

  always_comb begin
    total = '0;
    for (int index = 0; index < COMPONENTS; index++) begin
      total = total | (select_3[index] ? sums[index] : '0);
    end
  end
  assign rounded = 24'($signed(total[35:13])) + $signed({23'd0, total[12]});

  always_comb begin
    if (rounded > 24'sd32767) begin
      saturated = 16'h7fff;
    end else if (rounded < -24'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_result
    logic        clk_result;
    logic [15:0] lane_result;

    bbc_bank_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (round_3 && !(HILBERT && sub_3) && select_3[component]),
      .test_enable (scan_en),
      .clk_gated   (clk_result)
    );

    always_ff @(posedge clk_result or negedge rst_n) begin
      if (!rst_n) begin
        lane_result <= '0;
      end else begin
        lane_result <= saturated;
      end
    end

    assign result[16*component +: 16] = lane_result;
  end

  // Only lanes 0 and 1 run the Hilbert filter, whose output goes straight to the sideband units.
  if (HILBERT) begin : g_hilbert
    logic clk_hilbert;

    bbc_bank_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (round_3 && sub_3),
      .test_enable (scan_en),
      .clk_gated   (clk_hilbert)
    );

    always_ff @(posedge clk_hilbert or negedge rst_n) begin
      if (!rst_n) begin
        hilbert <= '0;
      end else begin
        hilbert <= saturated;
      end
    end
  end else begin : g_no_hilbert
    assign hilbert = '0;
  end

endmodule
