// Pre-add, two-stage multiply, accumulate, round and saturate of one filter lane.
module bbc_mac_lane #(
  parameter int COMPONENT_BITS = 1,
  parameter bit HILBERT = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,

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

  // PRE-ADD AND PARTIAL PRODUCTS
  logic signed [16:0] sum;
  logic signed [24:0] low_product;
  logic signed [23:0] high_product;

  assign sum = sub ? $signed(x_operand) - $signed(y_operand) : $signed(x_operand) + $signed(y_operand);
  assign low_product = sum * $signed({1'b0, coef[6:0]});
  assign high_product = sum * $signed(coef[13:7]);

  logic signed [24:0]        low_q;
  logic signed [23:0]        high_q;
  logic [15:0]               centre_1;
  logic                      op_1;
  logic                      first_1;
  logic                      last_1;
  logic                      sub_1;
  logic [COMPONENT_BITS-1:0] comp_1;

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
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
  logic signed [30:0]        product;
  logic [15:0]               centre_2;
  logic                      op_2;
  logic                      first_2;
  logic                      last_2;
  logic                      sub_2;
  logic [COMPONENT_BITS-1:0] comp_2;

  always_ff @(posedge clk) begin
    product <= 31'(low_q) + (31'(high_q) <<< 7);
    centre_2 <= centre_1;
    first_2 <= first_1;
    last_2 <= last_1;
    sub_2 <= sub_1;
    comp_2 <= comp_1;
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
  logic signed [35:0]        accumulator [COMPONENTS];
  logic signed [35:0]        base;
  logic                      round_3;
  logic                      sub_3;
  logic [COMPONENT_BITS-1:0] comp_3;

  assign base = first_2 ? (36'($signed(centre_2)) <<< 12) : accumulator[comp_2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COMPONENTS; index++) begin
        accumulator[index] <= '0;
      end
      round_3 <= 1'b0;
      sub_3 <= 1'b0;
      comp_3 <= '0;
    end else begin
      if (op_2) begin
        accumulator[comp_2] <= base + 36'(product);
      end
      round_3 <= op_2 && last_2;
      sub_3 <= sub_2;
      comp_3 <= comp_2;
    end
  end

  // ROUND AND SATURATE
  // Adding bit 12 after the shift rounds half up, as (S + 4096) >>> 13.
  logic signed [35:0] total;
  logic signed [23:0] rounded;
  logic [15:0]        saturated;

  assign total = accumulator[comp_3];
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (round_3 && !(HILBERT && sub_3)) begin
      result[16*comp_3 +: 16] <= saturated;
    end
  end

  // Only lanes 0 and 1 run the Hilbert filter, whose output goes straight to the sideband units.
  if (HILBERT) begin : g_hilbert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hilbert <= '0;
      end else if (round_3 && sub_3) begin
        hilbert <= saturated;
      end
    end
  end else begin : g_no_hilbert
    assign hilbert = '0;
  end

endmodule
