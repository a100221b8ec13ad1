// Tap feed: rounds each half-set to 8-bit coefficients at the store output register and broadcasts it
// with the column's samples and the visit control through four column registers, one per column of
// lanes, each of which drives the pins of its two lanes. Half A is at the lane pins in cycle 3 and half B
// in cycle 4.
module mimo_tap_feed
  import mimo_pkg::*;
(
  input  logic                                                  clock,
  input  logic                                                  eq_reset,
  input  logic                                                  scan_en,
  input  logic [14:-1]                                          visit_at,
  input  logic                                                  visit_mode,
  input  logic                                                  visit_format,
  input  logic [HALF_TAP_WIDTH-1:0]                             read_taps,
  input  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  slice_sample_x,
  input  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  slice_sample_y,
  output logic [LANES/2-1:0][HALF_COEF_WIDTH-1:0]               column_coef,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_x,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_y,
  output logic [LANES/2-1:0]                                    column_valid,
  output logic [LANES/2-1:0]                                    column_half,
  output logic [LANES/2-1:0]                                    column_mode,
  output logic [LANES/2-1:0]                                    column_format
);

  localparam int COLUMNS = LANES / 2;
  localparam int COMPONENTS = HALF_TAP_WIDTH / TAP_BITS;
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;
  localparam logic signed [COEF_BITS-1:0] COEF_MAX = {1'b0, {(COEF_BITS-1){1'b1}}};

  logic feed_clock;
  logic [COLUMNS-1:0] column_clock;

  logic [HALF_COEF_WIDTH-1:0] feed_coef;
  logic                       feed_half;
  logic                       feed_mode;
  logic                       feed_format;

  // c = sat_8((t + 32) >>> 6)
  function automatic logic [COEF_BITS-1:0] round_tap(input logic [TAP_BITS-1:0] tap);
    logic signed [COEF_BITS-1:0] upper;
    upper = tap[TAP_BITS-1 -: COEF_BITS];
    if (tap[TAP_BITS-COEF_BITS-1] && upper != COEF_MAX)
      return upper + 1'b1;
    return upper;
  endfunction

  // store output register, half A at the end of cycle 1 and half B at the end of cycle 2
  mimo_icg u_feed_gate (
    .clock       (clock),
    .enable      (visit_at[1] || visit_at[2]),
    .test_enable (scan_en),
    .gated_clock (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    for (int i = 0; i < COMPONENTS; i++)
      feed_coef[i*COEF_BITS +: COEF_BITS] <= round_tap(read_taps[i*TAP_BITS +: TAP_BITS]);
    feed_half <= visit_at[2];
    feed_mode <= visit_mode;
    feed_format <= visit_format;
  end

  // column registers
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mimo_icg u_column_gate (
      .clock       (clock),
      .enable      (visit_at[2] || visit_at[3]),
      .test_enable (scan_en),
      .gated_clock (column_clock[c])
    );

    logic [HALF_COEF_WIDTH-1:0]          coef;
    logic [HALF_TAPS+1:0][PAIR_BITS-1:0] sample_x;
    logic [HALF_TAPS+1:0][PAIR_BITS-1:0] sample_y;
    logic                                half;
    logic                                mode;
    logic                                format;

    // The coefficients and the control keep their complement, because the kit's flop has only an
    // inverted output: the store output register then feeds them, and they feed the lane pins, without
    // an inverter.
    always_ff @(posedge column_clock[c]) begin
      coef <= ~feed_coef;
      sample_x <= slice_sample_x[c];
      sample_y <= slice_sample_y[c];
      half <= !feed_half;
      mode <= !feed_mode;
      format <= !feed_format;
    end

    assign column_coef[c] = ~coef;
    assign column_x[c] = sample_x;
    assign column_y[c] = sample_y;
    assign column_half[c] = !half;
    assign column_mode[c] = !mode;
    assign column_format[c] = !format;

    // The valid bit stays on the ungated clock so that it falls after half B.
    logic valid;

    always_ff @(posedge clock) begin
      if (eq_reset)
        valid <= 1'b0;
      else
        valid <= visit_at[2] || visit_at[3];
    end

    assign column_valid[c] = valid;
  end

endmodule
