// Symbol and error of one polarization, and the lane's output registers for them. The first stage
// saturates the rounded sum to the 7-bit symbol and forms the CMA difference R2 - |y|^2, and the second
// the CMA error y * (R2 - |y|^2) and the DD error dec(y) - y. The last stage takes the error of the
// visit's mode and rounds each component down to a power of two, as a sign and exponent code.
module mimo_lane_error
  import mimo_pkg::*;
#(
  parameter int ROUNDED_BITS
) (
  input  logic                               clock,
  input  logic signed [ROUNDED_BITS-1:0]     rounded_i,
  input  logic signed [ROUNDED_BITS-1:0]     rounded_q,
  input  logic                               rounded_mode,
  input  logic                               rounded_format,
  input  logic                               difference_load,
  input  logic                               error_load,
  input  logic                               output_load,
  output logic [2*SYMBOL_BITS-1:0]           symbol_out,
  output logic [2*ERROR_CODE_BITS-1:0]       code_out
);

  localparam int SQUARE_BITS = 2 * SYMBOL_BITS - 1;
  localparam int DIFFERENCE_BITS = 2 * SYMBOL_BITS;
  localparam int DD_ERROR_BITS = SYMBOL_BITS + 1;
  localparam int ERROR_BITS = SYMBOL_BITS + DIFFERENCE_BITS - 1;
  localparam int EXPONENT_BITS = ERROR_CODE_BITS - 1;
  localparam int SYMBOL_VALUES = 2 ** SYMBOL_BITS;

  localparam logic signed [ROUNDED_BITS-1:0] SYMBOL_MAX = ROUNDED_BITS'(SYMBOL_VALUES / 2 - 1);
  localparam logic signed [ROUNDED_BITS-1:0] SYMBOL_MIN = ROUNDED_BITS'(-SYMBOL_VALUES / 2);

  // squared radius per format
  localparam logic signed [DIFFERENCE_BITS-1:0] RADIUS_QPSK = 512;
  localparam logic signed [DIFFERENCE_BITS-1:0] RADIUS_QAM16 = 845;

  // decision levels
  localparam logic signed [SYMBOL_BITS-1:0] QPSK_LEVEL = 16;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_INNER = 8;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_OUTER = 24;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_BOUNDARY = 16;

  typedef logic [SQUARE_BITS-1:0] square_table_t [SYMBOL_VALUES];

  logic signed [SYMBOL_BITS-1:0]     symbol_i;
  logic signed [SYMBOL_BITS-1:0]     symbol_q;
  logic signed [DIFFERENCE_BITS-1:0] radius;
  logic [SQUARE_BITS-1:0]            square_i;
  logic [SQUARE_BITS-1:0]            square_q;

  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [SYMBOL_BITS-1:0]     difference_symbol_i;
  logic signed [SYMBOL_BITS-1:0]     difference_symbol_q;
  logic                              difference_mode;
  logic                              difference_format;

  logic signed [ERROR_BITS-1:0]      cma_error_i;
  logic signed [ERROR_BITS-1:0]      cma_error_q;
  logic signed [DD_ERROR_BITS-1:0]   dd_error_i;
  logic signed [DD_ERROR_BITS-1:0]   dd_error_q;
  logic signed [SYMBOL_BITS-1:0]     error_symbol_i;
  logic signed [SYMBOL_BITS-1:0]     error_symbol_q;
  logic                              error_mode;
  logic signed [ERROR_BITS-1:0]      error_i;
  logic signed [ERROR_BITS-1:0]      error_q;

  function automatic logic signed [SYMBOL_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > SYMBOL_MAX)
      return SYMBOL_BITS'(SYMBOL_MAX);
    if (value < SYMBOL_MIN)
      return SYMBOL_BITS'(SYMBOL_MIN);
    return SYMBOL_BITS'(value);
  endfunction

  // indexed by the symbol's bit pattern
  function automatic square_table_t square_table();
    square_table_t squares;
    for (int pattern = 0; pattern < SYMBOL_VALUES; pattern++) begin
      int value;
      value = pattern < SYMBOL_VALUES / 2 ? pattern : pattern - SYMBOL_VALUES;
      squares[pattern] = SQUARE_BITS'(value * value);
    end
    return squares;
  endfunction

  localparam square_table_t SQUARES = square_table();

  function automatic logic signed [SYMBOL_BITS-1:0] decide(
    input logic signed [SYMBOL_BITS-1:0] value,
    input logic                          format
  );
    if (!format)
      return value < 0 ? -QPSK_LEVEL : QPSK_LEVEL;
    if (value < -QAM16_BOUNDARY)
      return -QAM16_OUTER;
    if (value < 0)
      return -QAM16_INNER;
    if (value < QAM16_BOUNDARY)
      return QAM16_INNER;
    return QAM16_OUTER;
  endfunction

  function automatic logic [ERROR_CODE_BITS-1:0] power_code(input logic signed [ERROR_BITS-1:0] value);
    logic                     negative;
    logic [ERROR_BITS-1:0]    magnitude;
    logic [EXPONENT_BITS-1:0] exponent;
    negative = value < 0;
    magnitude = negative ? -value : value;
    exponent = '0;
    for (int b = 0; b < ERROR_BITS; b++)
      if (magnitude[b])
        exponent = EXPONENT_BITS'(b + 1);
    return {negative, exponent};
  endfunction

  // symbol
  assign symbol_i = saturate(rounded_i);
  assign symbol_q = saturate(rounded_q);

  // The squares come from a table, which maps to far less logic than a multiplier for 7-bit values.
  assign square_i = SQUARES[$unsigned(symbol_i)];
  assign square_q = SQUARES[$unsigned(symbol_q)];
  assign radius = rounded_format ? RADIUS_QAM16 : RADIUS_QPSK;

  // CMA difference
  always_ff @(posedge clock) begin
    if (difference_load) begin
      difference <= radius - DIFFERENCE_BITS'(square_i) - DIFFERENCE_BITS'(square_q);
      difference_symbol_i <= symbol_i;
      difference_symbol_q <= symbol_q;
      difference_mode <= rounded_mode;
      difference_format <= rounded_format;
    end
  end

  // CMA and DD errors
  always_ff @(posedge clock) begin
    if (error_load) begin
      cma_error_i <= difference_symbol_i * difference;
      cma_error_q <= difference_symbol_q * difference;
      dd_error_i <= decide(difference_symbol_i, difference_format) - difference_symbol_i;
      dd_error_q <= decide(difference_symbol_q, difference_format) - difference_symbol_q;
      error_symbol_i <= difference_symbol_i;
      error_symbol_q <= difference_symbol_q;
      error_mode <= difference_mode;
    end
  end

  // error of the visit's mode
  assign error_i = error_mode ? ERROR_BITS'(dd_error_i) : cma_error_i;
  assign error_q = error_mode ? ERROR_BITS'(dd_error_q) : cma_error_q;

  // power-of-two code and output registers
  always_ff @(posedge clock) begin
    if (output_load) begin
      symbol_out <= {error_symbol_q, error_symbol_i};
      code_out <= {power_code(error_q), power_code(error_i)};
    end
  end

endmodule
