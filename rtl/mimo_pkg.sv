// Bank-wide sizes
package mimo_pkg;

  localparam int TAPS = 6;
  localparam int HALF_TAPS = TAPS / 2;
  localparam int PATHS = 4;
  localparam int LANES = 8;
  localparam int SUBCARRIERS = 8;

  localparam int SAMPLE_BITS = 6;
  localparam int TAP_BITS = 14;
  localparam int COEF_BITS = 8;
  localparam int SYMBOL_BITS = 7;
  localparam int ERROR_CODE_BITS = 6;

  // half-set widths
  localparam int HALF_TAP_WIDTH = PATHS * HALF_TAPS * 2 * TAP_BITS;
  localparam int HALF_COEF_WIDTH = PATHS * HALF_TAPS * 2 * COEF_BITS;
  localparam int LANE_SAMPLE_WIDTH = HALF_TAPS * 2 * SAMPLE_BITS;

  // tap store
  localparam int TAP_RAM_BITS = 46;
  localparam int TAP_RAMS = (HALF_TAP_WIDTH + TAP_RAM_BITS - 1) / TAP_RAM_BITS;

  // staging store
  localparam int BLOCK_SAMPLES = 8;
  localparam int BLOCK_BITS = 2 * BLOCK_SAMPLES * 2 * SAMPLE_BITS;
  localparam int STAGE_RAMS = 3;
  localparam int RING_DEPTH = 8;

  // window
  localparam int HISTORY_SAMPLES = TAPS - 2;
  localparam int WINDOW_SAMPLES = HISTORY_SAMPLES + 2 * BLOCK_SAMPLES;

endpackage
