// Symbol and error of one polarization, and the lane's output registers for them. The first stage
// saturates the rounded sum to the 7-bit symbol, forms the CMA difference R2 - |y|^2 and recodes the
// symbol into radix-4 Booth digits. The second stage multiplies the difference by these digits for the
// CMA error y * (R2 - |y|^2) and forms the DD error dec(y) - y. The last stage takes the error of the
// visit's mode and rounds each component down to a power of two, as a sign and exponent code. Only the
// x-output error feeds a CMA update, since CMA writes the y-output taps as the x-output taps' orthogonal
// counterpart: the y instance is built without the CMA product and gives the zero code in CMA mode.
module mimo_lane_error
  import mimo_pkg::*;
#(
  parameter int ROUNDED_BITS,
  parameter bit CMA_ERROR = 1'b1
) (
  input  logic                               clock,
  input  logic signed [ROUNDED_BITS-1:0]     rounded_i,
  input  logic signed [ROUNDED_BITS-1:0]     rounded_q,
  input  logic                               rounded_mode,
  input  logic                               rounded_format,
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

  // Booth digits of a symbol, and the CMA product's rows: one per digit and one for the negations
  localparam int DIGITS = (SYMBOL_BITS + 1) / 2;
  localparam int CMA_ROWS = DIGITS + 1;

  localparam logic signed [ROUNDED_BITS-1:0] SYMBOL_MAX = ROUNDED_BITS'(SYMBOL_VALUES / 2 - 1);
  localparam logic signed [ROUNDED_BITS-1:0] SYMBOL_MIN = ROUNDED_BITS'(-SYMBOL_VALUES / 2);
  localparam logic [SQUARE_BITS-1:0] SQUARE_MAX = SQUARE_BITS'((SYMBOL_VALUES / 2 - 1) ** 2);
  localparam logic [SQUARE_BITS-1:0] SQUARE_MIN = SQUARE_BITS'((SYMBOL_VALUES / 2) ** 2);

  // squared radius per format
  localparam logic signed [DIFFERENCE_BITS-1:0] RADIUS_QPSK = 512;
  localparam logic signed [DIFFERENCE_BITS-1:0] RADIUS_QAM16 = 845;

  // decision levels
  localparam logic signed [SYMBOL_BITS-1:0] QPSK_LEVEL = 16;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_INNER = 8;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_OUTER = 24;
  localparam logic signed [SYMBOL_BITS-1:0] QAM16_BOUNDARY = 16;

  // Booth digit: negative, two and one
  typedef logic [2:0] digit_t;
  typedef digit_t [DIGITS-1:0] digits_t;
  typedef logic [CMA_ROWS-1:0][ERROR_BITS-1:0] rows_t;

  logic [SQUARE_BITS-1:0]            squares [SYMBOL_VALUES];
  logic signed [SYMBOL_BITS-1:0]     symbol_i;
  logic signed [SYMBOL_BITS-1:0]     symbol_q;
  logic [SQUARE_BITS-1:0]            table_square_i;
  logic [SQUARE_BITS-1:0]            table_square_q;
  logic [SQUARE_BITS-1:0]            square_i;
  logic [SQUARE_BITS-1:0]            square_q;
  logic signed [DIFFERENCE_BITS-1:0] radius;

  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [SYMBOL_BITS-1:0]     difference_symbol_i;
  logic signed [SYMBOL_BITS-1:0]     difference_symbol_q;
  digits_t                           difference_digits_i;
  digits_t                           difference_digits_q;
  logic                              difference_mode;
  logic                              difference_format;

  rows_t                             cma_rows_i;
  rows_t                             cma_rows_q;
  rows_t                             cma_reduced_i;
  rows_t                             cma_reduced_q;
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

  // square of the saturated value, from the table entry of its low bits
  function automatic logic [SQUARE_BITS-1:0] saturated_square(
    input logic signed [ROUNDED_BITS-1:0] value,
    input logic [SQUARE_BITS-1:0]         table_square
  );
    if (value > SYMBOL_MAX)
      return SQUARE_MAX;
    if (value < SYMBOL_MIN)
      return SQUARE_MIN;
    return table_square;
  endfunction

  // Digit j comes from the symbol's bits 2j+1, 2j and 2j-1. The symbol is sign-extended by one bit,
  // and bit -1 is zero.
  function automatic digit_t booth_digit(input logic signed [SYMBOL_BITS-1:0] value, input int j);
    logic [2*DIGITS:0] bits;
    bits = {(2*DIGITS)'(value), 1'b0};
    case (bits[2*j +: 3])
      3'b001, 3'b010:
        return 3'b001;
      3'b011:
        return 3'b010;
      3'b100:
        return 3'b110;
      3'b101, 3'b110:
        return 3'b101;
      default:
        return 3'b000;
    endcase
  endfunction

  // Rows of the CMA product: row j is the difference times digit j at weight 4^j. A negative digit
  // inverts its multiple before the shift, and the last row adds the missing one at bit 2j.
  function automatic rows_t cma_rows(input logic signed [DIFFERENCE_BITS-1:0] value, input digits_t digits);
    rows_t                 rows;
    digit_t                digit;
    logic [ERROR_BITS-1:0] negations;
    rows = '0;
    negations = '0;
    for (int j = 0; j < DIGITS; j++) begin
      digit = digits[j];
      if (digit[1])
        rows[j] = ERROR_BITS'(value) << 1;
      else if (digit[0])
        rows[j] = ERROR_BITS'(value);
      if (digit[2])
        rows[j] = ~rows[j];
      rows[j] = rows[j] << (2 * j);
      negations[2*j] = digit[2];
    end
    rows[DIGITS] = negations;
    return rows;
  endfunction

  // One level of carry-save adders: every three rows become a sum row and a carry row.
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int    groups;
    next = '0;
    groups = count / 3;
    for (int g = 0; g < groups; g++) begin
      next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int r = 3 * groups; r < count; r++)
      next[r-groups] = rows[r];
    return next;
  endfunction

  // levels of carry-save adders until at most target rows are left
  function automatic rows_t reduce(input rows_t rows, input int count, input int target);
    while (count > target) begin
      rows = compress(rows, count);
      count = count - count / 3;
    end
    return rows;
  endfunction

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

  // symbol, mode and format for the error stage
  always_ff @(posedge clock) begin
    difference_symbol_i <= symbol_i;
    difference_symbol_q <= symbol_q;
    difference_mode <= rounded_mode;
    difference_format <= rounded_format;
  end

  // DD error
  always_ff @(posedge clock) begin
    dd_error_i <= decide(difference_symbol_i, difference_format) - difference_symbol_i;
    dd_error_q <= decide(difference_symbol_q, difference_format) - difference_symbol_q;
    error_symbol_i <= difference_symbol_i;
    error_symbol_q <= difference_symbol_q;
    error_mode <= difference_mode;
  end

  if (CMA_ERROR) begin : g_cma
    // The squares come from a table, which maps to far less logic than a multiplier for 7-bit values.
    // It is indexed by the symbol's bit pattern.
    for (genvar pattern = 0; pattern < SYMBOL_VALUES; pattern++) begin : g_square
      localparam int VALUE = pattern < SYMBOL_VALUES / 2 ? pattern : pattern - SYMBOL_VALUES;
      assign squares[pattern] = SQUARE_BITS'(VALUE * VALUE);
    end

    // The table is read with the low bits of the rounded sum, in parallel with the range check, which
    // keeps the saturation off the path to the difference.
    assign table_square_i = squares[rounded_i[SYMBOL_BITS-1:0]];
    assign table_square_q = squares[rounded_q[SYMBOL_BITS-1:0]];
    assign square_i = saturated_square(rounded_i, table_square_i);
    assign square_q = saturated_square(rounded_q, table_square_q);
    assign radius = rounded_format ? RADIUS_QAM16 : RADIUS_QPSK;

    // CMA difference
    always_ff @(posedge clock) begin
      difference <= radius - DIFFERENCE_BITS'(square_i) - DIFFERENCE_BITS'(square_q);
    end

    // The symbol is recoded here, where the path is short, so the CMA product starts from the digits.
    always_ff @(posedge clock) begin
      for (int j = 0; j < DIGITS; j++) begin
        difference_digits_i[j] <= booth_digit(symbol_i, j);
        difference_digits_q[j] <= booth_digit(symbol_q, j);
      end
    end

    // CMA product
    assign cma_rows_i = cma_rows(difference, difference_digits_i);
    assign cma_rows_q = cma_rows(difference, difference_digits_q);
    assign cma_reduced_i = reduce(cma_rows_i, CMA_ROWS, 2);
    assign cma_reduced_q = reduce(cma_rows_q, CMA_ROWS, 2);

    always_ff @(posedge clock) begin
      cma_error_i <= cma_reduced_i[0] + cma_reduced_i[1];
      cma_error_q <= cma_reduced_q[0] + cma_reduced_q[1];
    end
  end else begin : g_no_cma
    assign cma_error_i = '0;
    assign cma_error_q = '0;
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
