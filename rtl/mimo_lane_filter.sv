// One output polarization of the lane's 2x2 butterfly. Every real product of the half is split into one
// partial product row per sample bit, and a tree of carry-save adders reduces the rows of all products
// to a few, which are registered. The next stage reduces these and a carry-in row to two rows and adds
// them. The carry-in is the rounding offset for half A and the half-A total for half B, and the total
// after half B is registered in sample units.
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
  input  logic                                 second_half,
  output logic signed [ROUNDED_BITS-1:0]       rounded_i,
  output logic signed [ROUNDED_BITS-1:0]       rounded_q
);

  // rows of one component: two paths, two real products per tap, one row per sample bit, and the offset
  localparam int PRODUCT_ROWS = 2 * HALF_TAPS * 2 * SAMPLE_BITS;
  localparam int TREE_ROWS = PRODUCT_ROWS + 1;
  localparam int SHIFT = SUM_BITS - ROUNDED_BITS;

  // The product stage reduces its rows to seven or fewer. At six taps that takes six levels of
  // carry-save adders, and it leaves the sum stage four levels ahead of its adder.
  localparam int STAGE_ROWS = 7;
  localparam int PARTIAL_ROWS = reduced_rows(TREE_ROWS, STAGE_ROWS);

  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) << (SHIFT - 1);

  // A row is negated by inverting it and adding one, and the offset row carries all these ones. The
  // sample's sign bit has a negative weight, so its row is negated in a positive product and every
  // other row in a negative one. Only the I component has a negative product (cq sq).
  localparam logic [SUM_BITS-1:0] OFFSET_I = SUM_BITS'(2 * HALF_TAPS * SAMPLE_BITS);
  localparam logic [SUM_BITS-1:0] OFFSET_Q = SUM_BITS'(2 * HALF_TAPS * 2);

  typedef logic [TREE_ROWS-1:0][SUM_BITS-1:0] rows_t;

  logic signed [COEF_BITS-1:0]     coef_i [2][HALF_TAPS];
  logic signed [COEF_BITS-1:0]     coef_q [2][HALF_TAPS];
  logic [SAMPLE_BITS-1:0]          sample_i [2][HALF_TAPS];
  logic [SAMPLE_BITS-1:0]          sample_q [2][HALF_TAPS];

  rows_t                           product_rows_i;
  rows_t                           product_rows_q;
  rows_t                           product_reduced_i;
  rows_t                           product_reduced_q;
  logic [PARTIAL_ROWS-1:0][SUM_BITS-1:0] partial_i;
  logic [PARTIAL_ROWS-1:0][SUM_BITS-1:0] partial_q;
  logic [SUM_BITS-1:0]             carry_in_i;
  logic [SUM_BITS-1:0]             carry_in_q;

  rows_t                           sum_rows_i;
  rows_t                           sum_rows_q;
  rows_t                           sum_reduced_i;
  rows_t                           sum_reduced_q;
  logic [SUM_BITS-1:0]             sum_i;
  logic [SUM_BITS-1:0]             sum_q;

  // rows left after reducing count rows to at most target
  function automatic int reduced_rows(input int count, input int target);
    while (count > target)
      count = count - count / 3;
    return count;
  endfunction

  // one partial product row: the coefficient at the weight of one sample bit, or zero
  function automatic logic [SUM_BITS-1:0] partial_row(
    input logic signed [COEF_BITS-1:0] coef,
    input logic                        sample_bit,
    input int                          weight,
    input logic                        negative
  );
    logic [SUM_BITS-1:0] row;
    row = sample_bit ? SUM_BITS'(coef) << weight : '0;
    return negative ? ~row : row;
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

  // coefficients and samples of each path and tap
  for (genvar k = 0; k < HALF_TAPS; k++) begin : g_tap
    assign coef_i[0][k] = coef_x[2*COEF_BITS*k +: COEF_BITS];
    assign coef_q[0][k] = coef_x[2*COEF_BITS*k + COEF_BITS +: COEF_BITS];
    assign coef_i[1][k] = coef_y[2*COEF_BITS*k +: COEF_BITS];
    assign coef_q[1][k] = coef_y[2*COEF_BITS*k + COEF_BITS +: COEF_BITS];
    assign sample_i[0][k] = sample_x[2*SAMPLE_BITS*k +: SAMPLE_BITS];
    assign sample_q[0][k] = sample_x[2*SAMPLE_BITS*k + SAMPLE_BITS +: SAMPLE_BITS];
    assign sample_i[1][k] = sample_y[2*SAMPLE_BITS*k +: SAMPLE_BITS];
    assign sample_q[1][k] = sample_y[2*SAMPLE_BITS*k + SAMPLE_BITS +: SAMPLE_BITS];
  end

  // partial products: I = ci si - cq sq, Q = ci sq + cq si
  always_comb begin
    product_rows_i = '0;
    product_rows_q = '0;
    product_rows_i[0] = OFFSET_I;
    product_rows_q[0] = OFFSET_Q;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < HALF_TAPS; k++) begin
        for (int b = 0; b < SAMPLE_BITS; b++) begin
          int   row;
          logic sign_row;
          row = 1 + 2 * ((p * HALF_TAPS + k) * SAMPLE_BITS + b);
          sign_row = b == SAMPLE_BITS - 1;
          product_rows_i[row] = partial_row(coef_i[p][k], sample_i[p][k][b], b, sign_row);
          product_rows_i[row+1] = partial_row(coef_q[p][k], sample_q[p][k][b], b, !sign_row);
          product_rows_q[row] = partial_row(coef_i[p][k], sample_q[p][k][b], b, sign_row);
          product_rows_q[row+1] = partial_row(coef_q[p][k], sample_i[p][k][b], b, sign_row);
        end
      end
    end
  end

  assign product_reduced_i = reduce(product_rows_i, TREE_ROWS, STAGE_ROWS);
  assign product_reduced_q = reduce(product_rows_q, TREE_ROWS, STAGE_ROWS);

  // The carry-in loads with the partial rows, so its select stays out of the sum stage's adder tree.
  always_ff @(posedge clock) begin
    partial_i <= product_reduced_i[PARTIAL_ROWS-1:0];
    partial_q <= product_reduced_q[PARTIAL_ROWS-1:0];
    carry_in_i <= second_half ? sum_i : ROUNDING;
    carry_in_q <= second_half ? sum_q : ROUNDING;
  end

  // sum of the half and the carry-in
  always_comb begin
    sum_rows_i = '0;
    sum_rows_q = '0;
    sum_rows_i[PARTIAL_ROWS-1:0] = partial_i;
    sum_rows_q[PARTIAL_ROWS-1:0] = partial_q;
    sum_rows_i[PARTIAL_ROWS] = carry_in_i;
    sum_rows_q[PARTIAL_ROWS] = carry_in_q;
  end

  assign sum_reduced_i = reduce(sum_rows_i, PARTIAL_ROWS + 1, 2);
  assign sum_reduced_q = reduce(sum_rows_q, PARTIAL_ROWS + 1, 2);
  assign sum_i = sum_reduced_i[0] + sum_reduced_i[1];
  assign sum_q = sum_reduced_q[0] + sum_reduced_q[1];

  // total in sample units, rounded by the offset that half A started from
  always_ff @(posedge clock) begin
    rounded_i <= sum_i[SUM_BITS-1:SHIFT];
    rounded_q <= sum_q[SUM_BITS-1:SHIFT];
  end

endmodule
