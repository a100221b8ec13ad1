// One output polarization of the lane's 2x2 butterfly. The first stage registers the complex product
// of every tap of the current half with its sample, for the path from X and the path from Y, together
// with a carry-in: the rounding offset for half A and the finished half-A sum for half B. The second
// stage adds the products to the carry-in, and for half B registers the total shifted to sample units.
module mimo_lane_filter
  import mimo_pkg::*;
#(
  parameter int SUM_BITS,
  parameter int ROUNDED_BITS
) (
  input  logic                                 clock,
  input  logic [HALF_TAPS*2*COEF_BITS-1:0]     coef_x,
  input  logic [HALF_TAPS*2*COEF_BITS-1:0]     coef_y,
  input  logic [LANE_SAMPLE_WIDTH-1:0]         sample_x,
  input  logic [LANE_SAMPLE_WIDTH-1:0]         sample_y,
  input  logic                                 product_load,
  input  logic                                 product_half,
  input  logic                                 rounded_load,
  output logic signed [ROUNDED_BITS-1:0]       rounded_i,
  output logic signed [ROUNDED_BITS-1:0]       rounded_q
);

  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS + 1;
  localparam int SHIFT = SUM_BITS - ROUNDED_BITS;

  localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) <<< (SHIFT - 1);

  logic signed [COEF_BITS-1:0]    coef_x_i [HALF_TAPS];
  logic signed [COEF_BITS-1:0]    coef_x_q [HALF_TAPS];
  logic signed [COEF_BITS-1:0]    coef_y_i [HALF_TAPS];
  logic signed [COEF_BITS-1:0]    coef_y_q [HALF_TAPS];
  logic signed [SAMPLE_BITS-1:0]  sample_x_i [HALF_TAPS];
  logic signed [SAMPLE_BITS-1:0]  sample_x_q [HALF_TAPS];
  logic signed [SAMPLE_BITS-1:0]  sample_y_i [HALF_TAPS];
  logic signed [SAMPLE_BITS-1:0]  sample_y_q [HALF_TAPS];

  logic signed [PRODUCT_BITS-1:0] product_x_i [HALF_TAPS];
  logic signed [PRODUCT_BITS-1:0] product_x_q [HALF_TAPS];
  logic signed [PRODUCT_BITS-1:0] product_y_i [HALF_TAPS];
  logic signed [PRODUCT_BITS-1:0] product_y_q [HALF_TAPS];

  logic signed [SUM_BITS-1:0]     carry_in_i;
  logic signed [SUM_BITS-1:0]     carry_in_q;
  logic signed [SUM_BITS-1:0]     sum_i;
  logic signed [SUM_BITS-1:0]     sum_q;

  // coefficients and samples of each tap
  for (genvar k = 0; k < HALF_TAPS; k++) begin : g_tap
    assign coef_x_i[k] = coef_x[2*COEF_BITS*k +: COEF_BITS];
    assign coef_x_q[k] = coef_x[2*COEF_BITS*k + COEF_BITS +: COEF_BITS];
    assign coef_y_i[k] = coef_y[2*COEF_BITS*k +: COEF_BITS];
    assign coef_y_q[k] = coef_y[2*COEF_BITS*k + COEF_BITS +: COEF_BITS];
    assign sample_x_i[k] = sample_x[2*SAMPLE_BITS*k +: SAMPLE_BITS];
    assign sample_x_q[k] = sample_x[2*SAMPLE_BITS*k + SAMPLE_BITS +: SAMPLE_BITS];
    assign sample_y_i[k] = sample_y[2*SAMPLE_BITS*k +: SAMPLE_BITS];
    assign sample_y_q[k] = sample_y[2*SAMPLE_BITS*k + SAMPLE_BITS +: SAMPLE_BITS];
  end

  // complex products
  always_ff @(posedge clock) begin
    if (product_load) begin
      for (int k = 0; k < HALF_TAPS; k++) begin
        product_x_i[k] <= coef_x_i[k] * sample_x_i[k] - coef_x_q[k] * sample_x_q[k];
        product_x_q[k] <= coef_x_i[k] * sample_x_q[k] + coef_x_q[k] * sample_x_i[k];
        product_y_i[k] <= coef_y_i[k] * sample_y_i[k] - coef_y_q[k] * sample_y_q[k];
        product_y_q[k] <= coef_y_i[k] * sample_y_q[k] + coef_y_q[k] * sample_y_i[k];
      end
    end
  end

  // The carry-in loads with the products, so the sum below needs no select.
  always_ff @(posedge clock) begin
    if (product_load) begin
      carry_in_i <= product_half ? sum_i : ROUNDING;
      carry_in_q <= product_half ? sum_q : ROUNDING;
    end
  end

  // sum of the half
  always_comb begin
    sum_i = carry_in_i;
    sum_q = carry_in_q;
    for (int k = 0; k < HALF_TAPS; k++) begin
      sum_i = sum_i + SUM_BITS'(product_x_i[k]) + SUM_BITS'(product_y_i[k]);
      sum_q = sum_q + SUM_BITS'(product_x_q[k]) + SUM_BITS'(product_y_q[k]);
    end
  end

  // total in sample units, rounded by the carry-in's offset
  always_ff @(posedge clock) begin
    if (rounded_load) begin
      rounded_i <= sum_i[SUM_BITS-1:SHIFT];
      rounded_q <= sum_q[SUM_BITS-1:SHIFT];
    end
  end

endmodule
