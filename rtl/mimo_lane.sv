// Lane partition: one equalized symbol and one error per polarization per visit. Half A and half B
// arrive on consecutive cycles and pass through the same product trees one cycle apart, and the filters
// add the two half sums. Every datapath register loads on each edge that the regional gate passes, and
// only the output registers are qualified by the valid pipeline. They load the symbols and their
// power-of-two errors at the end of the sixth cycle after half A was at the pins, and hold until the
// next visit.
module mimo_lane
  import mimo_pkg::*;
(
  input  logic                             eq_clk,
  input  logic                             lane_rst_n,
  input  logic [HALF_COEF_WIDTH-1:0]       tap_coef,
  input  logic [LANE_SAMPLE_WIDTH-1:0]     smp_x,
  input  logic [LANE_SAMPLE_WIDTH-1:0]     smp_y,
  input  logic                             ctl_valid,
  input  logic                             ctl_half,
  input  logic                             ctl_mode,
  input  logic                             ctl_format,
  output logic [2*SYMBOL_BITS-1:0]         sym_x,
  output logic [2*SYMBOL_BITS-1:0]         sym_y,
  output logic [2*ERROR_CODE_BITS-1:0]     err_x,
  output logic [2*ERROR_CODE_BITS-1:0]     err_y,
  input  logic                             scan_en,
  input  logic [3:0]                       scan_in,
  output logic [3:0]                       scan_out
);

  localparam int PATH_WIDTH = HALF_COEF_WIDTH / PATHS;

  // accumulator, and its total in sample units (19 and 13 bits for 8 taps)
  localparam int SUM_BITS = COEF_BITS + SAMPLE_BITS + 2 + $clog2(TAPS);
  localparam int ROUNDED_BITS = SUM_BITS - (COEF_BITS - 2);

  logic                           input_valid;
  logic                           input_half;
  logic                           input_mode;
  logic                           input_format;
  logic [HALF_COEF_WIDTH-1:0]     input_coef;
  logic [LANE_SAMPLE_WIDTH-1:0]   input_sample_x;
  logic [LANE_SAMPLE_WIDTH-1:0]   input_sample_y;

  logic                           product_valid;
  logic                           product_half;
  logic                           product_mode;
  logic                           product_format;

  logic                           rounded_valid;
  logic                           rounded_mode;
  logic                           rounded_format;
  logic signed [ROUNDED_BITS-1:0] rounded_x_i;
  logic signed [ROUNDED_BITS-1:0] rounded_x_q;
  logic signed [ROUNDED_BITS-1:0] rounded_y_i;
  logic signed [ROUNDED_BITS-1:0] rounded_y_q;

  logic                           difference_valid;
  logic                           error_valid;

  // valid pipeline
  always_ff @(posedge eq_clk) begin
    if (!lane_rst_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      difference_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      input_valid <= ctl_valid;
      product_valid <= input_valid;
      rounded_valid <= product_valid && product_half;
      difference_valid <= rounded_valid;
      error_valid <= difference_valid;
    end
  end

  // The lane input registers take no load enable, since an enable from a pin would fan out to all of
  // them. What they load outside a visit is ignored by the valid pipeline.
  always_ff @(posedge eq_clk) begin
    input_coef <= tap_coef;
    input_sample_x <= smp_x;
    input_sample_y <= smp_y;
    input_half <= ctl_half;
    input_mode <= ctl_mode;
    input_format <= ctl_format;
  end

  // visit control along the pipeline
  always_ff @(posedge eq_clk) begin
    product_half <= input_half;
    product_mode <= input_mode;
    product_format <= input_format;
    rounded_mode <= product_mode;
    rounded_format <= product_format;
  end

  // butterfly outputs
  mimo_lane_filter #(
    .SUM_BITS     (SUM_BITS),
    .ROUNDED_BITS (ROUNDED_BITS)
  ) u_filter_x (
    .clock        (eq_clk),
    .coef_x       (input_coef[0*PATH_WIDTH +: PATH_WIDTH]),
    .coef_y       (input_coef[1*PATH_WIDTH +: PATH_WIDTH]),
    .sample_x     (input_sample_x),
    .sample_y     (input_sample_y),
    .second_half  (input_half),
    .rounded_i    (rounded_x_i),
    .rounded_q    (rounded_x_q)
  );

  mimo_lane_filter #(
    .SUM_BITS     (SUM_BITS),
    .ROUNDED_BITS (ROUNDED_BITS)
  ) u_filter_y (
    .clock        (eq_clk),
    .coef_x       (input_coef[2*PATH_WIDTH +: PATH_WIDTH]),
    .coef_y       (input_coef[3*PATH_WIDTH +: PATH_WIDTH]),
    .sample_x     (input_sample_x),
    .sample_y     (input_sample_y),
    .second_half  (input_half),
    .rounded_i    (rounded_y_i),
    .rounded_q    (rounded_y_q)
  );

  // symbols, errors and output registers
  mimo_lane_error #(
    .ROUNDED_BITS    (ROUNDED_BITS)
  ) u_error_x (
    .clock           (eq_clk),
    .rounded_i       (rounded_x_i),
    .rounded_q       (rounded_x_q),
    .rounded_mode    (rounded_mode),
    .rounded_format  (rounded_format),
    .output_load     (error_valid),
    .symbol_out      (sym_x),
    .code_out        (err_x)
  );

  mimo_lane_error #(
    .ROUNDED_BITS    (ROUNDED_BITS),
    .CMA_ERROR       (1'b0)
  ) u_error_y (
    .clock           (eq_clk),
    .rounded_i       (rounded_y_i),
    .rounded_q       (rounded_y_q),
    .rounded_mode    (rounded_mode),
    .rounded_format  (rounded_format),
    .output_load     (error_valid),
    .symbol_out      (sym_y),
    .code_out        (err_y)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
