// One complex tap of the tap updater. Its operands, the path's sample components negated by the error
// signs, and its old tap load at the end of cycles 11 and 12. In the next cycle it forms t + E x conj(v),
// each product term a shifted operand, and saturates each component to 14 bits. The shifts are the
// one-hot select and sign fill that the update engine decodes from each error component. A right shift
// rounds toward zero: the floored term gets one added when the operand is negative and a bit shifted out
// is set, and the two terms' round bits enter the component's adder as carries into bit 0.
module mimo_tap_adapt
  import mimo_pkg::*;
#(
  // shifts run from right by SAMPLE_BITS to left by TAP_BITS
  localparam int RIGHT_MAX = SAMPLE_BITS,
  localparam int LEFT_MAX = TAP_BITS,
  localparam int SHIFTS = RIGHT_MAX + LEFT_MAX + 1,
  localparam int OPERAND_BITS = SAMPLE_BITS + 1,
  localparam int TERM_BITS = OPERAND_BITS + LEFT_MAX,
  localparam int SHIFT_BITS = TERM_BITS + SHIFTS
) (
  input  logic                     clock,
  input  logic [2*SAMPLE_BITS-1:0] sample,
  input  logic                     sign_i,
  input  logic                     sign_q,
  input  logic [2*TAP_BITS-1:0]    tap,
  input  logic [SHIFT_BITS-1:0]    shift_i,
  input  logic [SHIFT_BITS-1:0]    shift_q,
  output logic [2*TAP_BITS-1:0]    new_tap
);

  // Operands are at most 32 in magnitude, so a term is at most 2^19, and one more bit covers the sum of a
  // tap and two terms.
  localparam int SUM_BITS = TERM_BITS + 1;

  localparam logic [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS-1){1'b0}}};

  logic [OPERAND_BITS-1:0] real_by_i;
  logic [OPERAND_BITS-1:0] imag_by_q;
  logic [OPERAND_BITS-1:0] real_by_q;
  logic [OPERAND_BITS-1:0] imag_by_i;
  logic [2*TAP_BITS-1:0]   old_tap;

  function automatic logic [OPERAND_BITS-1:0] signed_operand(
    input logic [SAMPLE_BITS-1:0] component,
    input logic                   negate
  );
    logic signed [OPERAND_BITS-1:0] value;
    value = OPERAND_BITS'($signed(component));
    return negate ? -value : value;
  endfunction

  // (operand << index) >>> RIGHT_MAX as one level of and-or per term bit
  function automatic logic [TERM_BITS-1:0] shift_term(
    input logic [OPERAND_BITS-1:0] operand_value,
    input logic [SHIFT_BITS-1:0]   shift
  );
    logic [SHIFTS-1:0]    select;
    logic [TERM_BITS-1:0] fill;
    logic [TERM_BITS-1:0] term;
    select = shift[SHIFTS-1:0];
    fill = shift[SHIFT_BITS-1:SHIFTS];
    for (int m = 0; m < TERM_BITS; m++) begin
      term[m] = fill[m] & operand_value[OPERAND_BITS-1];
      for (int j = 0; j < OPERAND_BITS - 1; j++)
        if (m + RIGHT_MAX - j < SHIFTS)
          term[m] = term[m] | (select[m + RIGHT_MAX - j] & operand_value[j]);
    end
    return term;
  endfunction

  // 1 when (operand << index) >>> RIGHT_MAX drops a set bit of a negative operand, so that the floored
  // term plus this bit is the term rounded toward zero
  function automatic logic round_bit(
    input logic [OPERAND_BITS-1:0] operand_value,
    input logic [SHIFT_BITS-1:0]   shift
  );
    logic [RIGHT_MAX-1:0] low_set;
    logic                 dropped;
    // low_set[j]: a bit of operand_value[j:0] is set
    low_set[0] = operand_value[0];
    for (int j = 1; j < RIGHT_MAX; j++)
      low_set[j] = low_set[j-1] | operand_value[j];
    // select bit i shifts right by RIGHT_MAX - i and drops bits RIGHT_MAX - 1 - i to 0
    dropped = 1'b0;
    for (int i = 0; i < RIGHT_MAX; i++)
      dropped = dropped | (shift[i] & low_set[RIGHT_MAX-1-i]);
    return operand_value[OPERAND_BITS-1] & dropped;
  endfunction

  // sat_14(t + first term + second term), each term rounded toward zero by its round bit
  // With 2^13 added, the tap is an unsigned 14-bit number and the sum is in range exactly when its bits 14
  // and up are zero. The three numbers are reduced to two by carry-save, the first round bit takes the free
  // bit 0 of the carries, and the two are added by one parallel-prefix carry network with the second round
  // bit as its carry in. The upper bits are not summed but compared with the carries that a zero there
  // needs, so the carry into bit 14 enters only the last comparison.
  function automatic logic [TAP_BITS-1:0] adapt(
    input logic [TAP_BITS-1:0]  component,
    input logic [TERM_BITS-1:0] first_term,
    input logic                 first_round,
    input logic [TERM_BITS-1:0] second_term,
    input logic                 second_round
  );
    logic [SUM_BITS-1:0] x;
    logic [SUM_BITS-1:0] y;
    logic [SUM_BITS-1:0] z;
    logic [SUM_BITS-1:0] partial;
    logic [SUM_BITS-1:0] carry;
    logic [SUM_BITS-1:0] propagate;
    logic [SUM_BITS-1:0] generate_bit;
    logic [SUM_BITS-1:0] group_propagate;
    logic [SUM_BITS-1:0] group_generate;
    logic                sign;
    logic                rest_zero;
    logic                in_range;
    logic [TAP_BITS-1:0] sum;
    x = SUM_BITS'({~component[TAP_BITS-1], component[TAP_BITS-2:0]});
    y = SUM_BITS'($signed(first_term));
    z = SUM_BITS'($signed(second_term));
    partial = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    carry[0] = first_round;
    propagate = partial ^ carry;
    generate_bit = partial & carry;
    generate_bit[0] = generate_bit[0] | (propagate[0] & second_round);

    // Sklansky prefix, group_generate[i] is the carry out of bits i .. 0
    group_propagate = propagate;
    group_generate = generate_bit;
    for (int level = 0; (1 << level) < SUM_BITS; level++) begin
      for (int i = 0; i < SUM_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end

    sum[0] = propagate[0] ^ second_round;
    for (int i = 1; i < TAP_BITS; i++)
      sum[i] = propagate[i] ^ group_generate[i-1];
    sign = propagate[SUM_BITS-1] ^ group_generate[SUM_BITS-2];

    // upper bits against the carries that a zero needs
    rest_zero = 1'b1;
    for (int i = TAP_BITS + 1; i < SUM_BITS; i++)
      rest_zero = rest_zero & (propagate[i] == (partial[i-1] | carry[i-1]));
    in_range = rest_zero & (propagate[TAP_BITS] == group_generate[TAP_BITS-1]);

    if (in_range)
      return {~sum[TAP_BITS-1], sum[TAP_BITS-2:0]};
    return sign ? TAP_MIN : TAP_MAX;
  endfunction

  // operands of T(vr, Ei, 0), T(vi, Eq, 0), T(vr, Eq, 0) and T(vi, Ei, 1), and the old tap
  always_ff @(posedge clock) begin
    real_by_i <= signed_operand(sample[0 +: SAMPLE_BITS], sign_i);
    imag_by_q <= signed_operand(sample[SAMPLE_BITS +: SAMPLE_BITS], sign_q);
    real_by_q <= signed_operand(sample[0 +: SAMPLE_BITS], sign_q);
    imag_by_i <= signed_operand(sample[SAMPLE_BITS +: SAMPLE_BITS], !sign_i);
    old_tap <= tap;
  end

  // dr = T(vr, Ei, 0) + T(vi, Eq, 0) and di = T(vr, Eq, 0) + T(vi, Ei, 1)
  assign new_tap[0 +: TAP_BITS] = adapt(
    old_tap[0 +: TAP_BITS],
    shift_term(real_by_i, shift_i), round_bit(real_by_i, shift_i),
    shift_term(imag_by_q, shift_q), round_bit(imag_by_q, shift_q));
  assign new_tap[TAP_BITS +: TAP_BITS] = adapt(
    old_tap[TAP_BITS +: TAP_BITS],
    shift_term(real_by_q, shift_q), round_bit(real_by_q, shift_q),
    shift_term(imag_by_i, shift_i), round_bit(imag_by_i, shift_i));

endmodule
