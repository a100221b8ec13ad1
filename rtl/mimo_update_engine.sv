// Update engine. It keeps each visit's 14-bit taps from the read to cycle 12 and the chosen lane's window
// to cycle 11, in stages that move every second cycle, because visits come at most every second cycle. In
// cycle 11 it selects the chosen lane's error and turns it into signed operands and a one-hot shift per
// error component, so that cycle 12 only shifts, adds and saturates. Half A is written in cycle 13 and half B
// in cycle 14 to the other bank, and in CMA mode the y-output taps are made there from the new x-output taps.
module mimo_update_engine
  import mimo_pkg::*;
(
  input  logic                                             clock,
  input  logic                                             eq_reset,
  input  logic                                             scan_en,
  input  logic [13:-1]                                     visit_at,
  input  logic [HALF_TAP_WIDTH-1:0]                        read_taps,
  input  logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]     window_x,
  input  logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]     window_y,
  input  logic [$clog2(LANES)-1:0]                         window_lane,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]          return_error_x,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]          return_error_y,
  input  logic [$clog2(LANES)-1:0]                         error_lane,
  input  logic [3:0]                                       error_step,
  input  logic                                             update_mode,
  input  logic [$clog2(SUBCARRIERS)-1:0]                   update_subcarrier,
  input  logic                                             update_bank,
  input  logic                                             tap_read_enable,
  input  logic [4:0]                                       tap_read_address,
  output logic                                             write_enable,
  output logic [4:0]                                       write_address,
  output logic [HALF_TAP_WIDTH-1:0]                        write_data
);

  localparam int SET_BITS = 2 * HALF_TAP_WIDTH;
  localparam int PAIR_BITS = 2 * TAP_BITS;
  localparam int SAMPLE_PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int EXPONENT_BITS = ERROR_CODE_BITS - 1;
  localparam int HOLD_STAGES = 5;
  localparam int WINDOW_STAGES = 4;

  // shifts run from right by SAMPLE_BITS to left by TAP_BITS
  localparam int RIGHT_MAX = SAMPLE_BITS;
  localparam int LEFT_MAX = TAP_BITS;
  localparam int SHIFTS = RIGHT_MAX + LEFT_MAX + 1;
  localparam int AMOUNT_BITS = EXPONENT_BITS + 2;

  // Operands are negated samples, at most 32 in magnitude, so a term is below 2^20 and one carry bit
  // covers the sum of a tap and two terms.
  localparam int OPERAND_BITS = SAMPLE_BITS + 1;
  localparam int TERM_BITS = OPERAND_BITS + LEFT_MAX;
  localparam int SUM_BITS = TERM_BITS + 1;
  localparam int LOW_BITS = TAP_BITS - 1;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  localparam logic [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS-1){1'b0}}};
  localparam logic MODE_CMA = 1'b0;
  localparam int XX = 0;
  localparam int XY = 1;
  localparam int YX = 2;
  localparam int YY = 3;

  // write-back of half B, counted from the half-A read
  localparam int WRITE_BACK_CYCLES = 14;

  // shift of one error component, the term bits that take the operand's sign above a one-hot select
  localparam int SHIFT_BITS = TERM_BITS + SHIFTS;

  logic hold_first_clock;
  logic [HOLD_STAGES-1:0] hold_clock;
  logic [WINDOW_STAGES-1:0] window_clock;
  logic operand_clock;
  logic update_clock;

  logic [HALF_TAP_WIDTH-1:0] hold_first;
  logic [SET_BITS-1:0]       tap_hold [HOLD_STAGES];

  logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] lane_window_x;
  logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] lane_window_y;
  logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] window_hold_x [WINDOW_STAGES];
  logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] window_hold_y [WINDOW_STAGES];

  logic                   setup_clock;
  logic [LANES-1:0]       lane_select;
  logic [AMOUNT_BITS-1:0] shift_offset;

  logic [2*ERROR_CODE_BITS-1:0] chosen_error [2];
  logic [1:0]                   error_sign_i;
  logic [1:0]                   error_sign_q;
  logic [SHIFT_BITS-1:0]        shift_i [2];
  logic [SHIFT_BITS-1:0]        shift_q [2];

  logic [SET_BITS-1:0] updated;
  logic [SET_BITS-1:0] new_taps;
  logic                write_mode;
  logic [SET_BITS-1:0] write_image;

  // bit offset of tap j of path p in a full set, half A below half B
  function automatic int tap_offset(input int p, input int j);
    return (j / HALF_TAPS) * HALF_TAP_WIDTH + (p * HALF_TAPS + j % HALF_TAPS) * PAIR_BITS;
  endfunction

  // Shift of exponent - 1 - mu, clamped to the shifter's range, and none for a zero error. The index
  // comes from one subtraction of mu + 1 - RIGHT_MAX, and the two clamps are decided beside the decoder.
  function automatic logic [SHIFT_BITS-1:0] shift_of(
    input logic [ERROR_CODE_BITS-1:0] code,
    input logic [AMOUNT_BITS-1:0]     offset
  );
    logic [EXPONENT_BITS-1:0]      exponent;
    logic signed [AMOUNT_BITS-1:0] index;
    logic                          below;
    logic                          above;
    logic [SHIFTS-1:0]             select;
    logic [TERM_BITS-1:0]          fill;
    exponent = code[EXPONENT_BITS-1:0];
    index = $signed(AMOUNT_BITS'(exponent)) - $signed(offset);
    below = index < 0;
    above = index > AMOUNT_BITS'(SHIFTS - 1);
    select = '0;
    fill = '0;
    if (exponent != '0) begin
      for (int i = 0; i < SHIFTS; i++)
        select[i] = (!below && !above && index == AMOUNT_BITS'(i))
          || (below && i == 0) || (above && i == SHIFTS - 1);
      for (int m = 0; m < TERM_BITS; m++)
        fill[m] = below || (!above && index <= AMOUNT_BITS'(m + RIGHT_MAX - (OPERAND_BITS - 1)))
          || (above && SHIFTS - 1 <= m + RIGHT_MAX - (OPERAND_BITS - 1));
    end
    return {fill, select};
  endfunction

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

  // sat_14(t + first term + second term)
  // The three are reduced to two by carry-save, and the upper bits are added for both carries out of
  // the low bits, so that the last carry only selects the result and its range check.
  function automatic logic [TAP_BITS-1:0] adapt(
    input logic [TAP_BITS-1:0]  tap,
    input logic [TERM_BITS-1:0] first_term,
    input logic [TERM_BITS-1:0] second_term
  );
    logic [SUM_BITS-1:0]  x;
    logic [SUM_BITS-1:0]  y;
    logic [SUM_BITS-1:0]  z;
    logic [SUM_BITS-1:0]  partial;
    logic [SUM_BITS-1:0]  carry;
    logic [LOW_BITS:0]    low;
    logic [HIGH_BITS-1:0] high_0;
    logic [HIGH_BITS-1:0] high_1;
    logic [HIGH_BITS-1:0] high;
    logic                 in_range;
    logic                 carry_in_sum;
    x = SUM_BITS'($signed(tap));
    y = SUM_BITS'($signed(first_term));
    z = SUM_BITS'($signed(second_term));
    partial = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    low = {1'b0, partial[LOW_BITS-1:0]} + {1'b0, carry[LOW_BITS-1:0]};
    high_0 = partial[SUM_BITS-1:LOW_BITS] + carry[SUM_BITS-1:LOW_BITS];
    {high_1, carry_in_sum} = {partial[SUM_BITS-1:LOW_BITS], 1'b1} + {carry[SUM_BITS-1:LOW_BITS], 1'b1};
    if (low[LOW_BITS]) begin
      high = high_1;
      in_range = high_1 == '0 || high_1 == '1;
    end else begin
      high = high_0;
      in_range = high_0 == '0 || high_0 == '1;
    end
    if (in_range)
      return {high[0], low[LOW_BITS-1:0]};
    return high[HIGH_BITS-1] ? TAP_MIN : TAP_MAX;
  endfunction

  function automatic logic [TAP_BITS-1:0] negate_tap(input logic [TAP_BITS-1:0] tap);
    if (tap == TAP_MIN)
      return TAP_MAX;
    return -tap;
  endfunction

  // (i, q) to (i, -q) and to (-i, q)
  function automatic logic [PAIR_BITS-1:0] conjugate(input logic [PAIR_BITS-1:0] tap);
    return {negate_tap(tap[TAP_BITS +: TAP_BITS]), tap[0 +: TAP_BITS]};
  endfunction

  function automatic logic [PAIR_BITS-1:0] negated_conjugate(input logic [PAIR_BITS-1:0] tap);
    return {tap[TAP_BITS +: TAP_BITS], negate_tap(tap[0 +: TAP_BITS])};
  endfunction

  // tap hold: half A at the end of cycle 1, then the full set at the ends of cycles 2, 4, 6, 8 and 10
  mimo_icg u_hold_first_gate (
    .clock       (clock),
    .enable      (visit_at[1]),
    .test_enable (scan_en),
    .gated_clock (hold_first_clock)
  );

  always_ff @(posedge hold_first_clock) begin
    hold_first <= read_taps;
  end

  for (genvar g = 0; g < HOLD_STAGES; g++) begin : g_hold
    mimo_icg u_hold_gate (
      .clock       (clock),
      .enable      (visit_at[2*g + 2]),
      .test_enable (scan_en),
      .gated_clock (hold_clock[g])
    );

    logic [SET_BITS-1:0] taps;

    if (g == 0) begin : g_entry
      always_ff @(posedge hold_clock[g]) begin
        taps <= {read_taps, hold_first};
      end
    end else begin : g_move
      always_ff @(posedge hold_clock[g]) begin
        taps <= tap_hold[g-1];
      end
    end

    assign tap_hold[g] = taps;
  end

  // chosen lane's window, u[2k .. 2k+TAPS-1]
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      lane_window_x[j] = window_x[2*window_lane + j];
      lane_window_y[j] = window_y[2*window_lane + j];
    end
  end

  // window hold at the ends of cycles 3, 5, 7 and 9
  for (genvar g = 0; g < WINDOW_STAGES; g++) begin : g_window
    mimo_icg u_window_gate (
      .clock       (clock),
      .enable      (visit_at[2*g + 3]),
      .test_enable (scan_en),
      .gated_clock (window_clock[g])
    );

    logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] samples_x;
    logic [TAPS-1:0][SAMPLE_PAIR_BITS-1:0] samples_y;

    if (g == 0) begin : g_entry
      always_ff @(posedge window_clock[g]) begin
        samples_x <= lane_window_x;
        samples_y <= lane_window_y;
      end
    end else begin : g_move
      always_ff @(posedge window_clock[g]) begin
        samples_x <= window_hold_x[g-1];
        samples_y <= window_hold_y[g-1];
      end
    end

    assign window_hold_x[g] = samples_x;
    assign window_hold_y[g] = samples_y;
  end

  // error select prepared at the end of cycle 10, a one-hot lane and mu + 1 - RIGHT_MAX
  mimo_icg u_setup_gate (
    .clock       (clock),
    .enable      (visit_at[10]),
    .test_enable (scan_en),
    .gated_clock (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    lane_select <= LANES'(1) << error_lane;
    shift_offset <= AMOUNT_BITS'(error_step) + AMOUNT_BITS'(1 - RIGHT_MAX);
  end

  // chosen lane's error, x output first
  always_comb begin
    chosen_error[0] = '0;
    chosen_error[1] = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen_error[0] = chosen_error[0] | ({(2*ERROR_CODE_BITS){lane_select[l]}} & return_error_x[l]);
      chosen_error[1] = chosen_error[1] | ({(2*ERROR_CODE_BITS){lane_select[l]}} & return_error_y[l]);
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_sign
    assign error_sign_i[o] = chosen_error[o][ERROR_CODE_BITS-1];
    assign error_sign_q[o] = chosen_error[o][2*ERROR_CODE_BITS-1];
  end

  // operands and shifts, loaded at the end of cycle 11
  mimo_icg u_operand_gate (
    .clock       (clock),
    .enable      (visit_at[11]),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  // shifts of each output's error
  always_ff @(posedge operand_clock) begin
    for (int o = 0; o < 2; o++) begin
      shift_i[o] <= shift_of(chosen_error[o][0 +: ERROR_CODE_BITS], shift_offset);
      shift_q[o] <= shift_of(chosen_error[o][ERROR_CODE_BITS +: ERROR_CODE_BITS], shift_offset);
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam int OFFSET = tap_offset(p, j);

      logic [SAMPLE_PAIR_BITS-1:0] sample;
      logic [OPERAND_BITS-1:0]     real_by_i;
      logic [OPERAND_BITS-1:0]     imag_by_q;
      logic [OPERAND_BITS-1:0]     real_by_q;
      logic [OPERAND_BITS-1:0]     imag_by_i;

      if (p % 2 == 0) begin : g_from_x
        assign sample = window_hold_x[WINDOW_STAGES-1][j];
      end else begin : g_from_y
        assign sample = window_hold_y[WINDOW_STAGES-1][j];
      end

      // operands of T(vr, Ei, 0), T(vi, Eq, 0), T(vr, Eq, 0) and T(vi, Ei, 1)
      always_ff @(posedge operand_clock) begin
        real_by_i <= signed_operand(sample[0 +: SAMPLE_BITS], error_sign_i[p / 2]);
        imag_by_q <= signed_operand(sample[SAMPLE_BITS +: SAMPLE_BITS], error_sign_q[p / 2]);
        real_by_q <= signed_operand(sample[0 +: SAMPLE_BITS], error_sign_q[p / 2]);
        imag_by_i <= signed_operand(sample[SAMPLE_BITS +: SAMPLE_BITS], !error_sign_i[p / 2]);
      end

      // new tap from dr = T(vr, Ei, 0) + T(vi, Eq, 0) and di = T(vr, Eq, 0) + T(vi, Ei, 1)
      assign updated[OFFSET +: TAP_BITS] = adapt(
        tap_hold[HOLD_STAGES-1][OFFSET +: TAP_BITS],
        shift_term(real_by_i, shift_i[p / 2]),
        shift_term(imag_by_q, shift_q[p / 2]));
      assign updated[OFFSET + TAP_BITS +: TAP_BITS] = adapt(
        tap_hold[HOLD_STAGES-1][OFFSET + TAP_BITS +: TAP_BITS],
        shift_term(real_by_q, shift_q[p / 2]),
        shift_term(imag_by_i, shift_i[p / 2]));
    end
  end

  // update register, loaded at the end of cycle 12
  mimo_icg u_update_gate (
    .clock       (clock),
    .enable      (visit_at[12]),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    new_taps <= updated;
    write_mode <= update_mode;
  end

  // y-output taps of a CMA visit, the orthogonal counterpart of the new x-output taps
  always_comb begin
    write_image = new_taps;
    if (write_mode == MODE_CMA) begin
      write_image[tap_offset(YY, 0) +: PAIR_BITS] = '0;
      write_image[tap_offset(YX, 0) +: PAIR_BITS] = '0;
      for (int j = 1; j < TAPS; j++) begin
        write_image[tap_offset(YY, j) +: PAIR_BITS] =
          conjugate(new_taps[tap_offset(XX, TAPS - j) +: PAIR_BITS]);
        write_image[tap_offset(YX, j) +: PAIR_BITS] =
          negated_conjugate(new_taps[tap_offset(XY, TAPS - j) +: PAIR_BITS]);
      end
    end
  end

  // write-back, half A in cycle 13 and half B in cycle 14 to the other bank
  always_ff @(posedge clock) begin
    if (eq_reset)
      write_enable <= 1'b0;
    else
      write_enable <= visit_at[12] || visit_at[13];
  end

  always_ff @(posedge clock) begin
    if (visit_at[12])
      write_address <= {update_subcarrier, !update_bank, 1'b0};
    else if (visit_at[13])
      write_address[0] <= 1'b1;
  end

  assign write_data = write_address[0] ? write_image[HALF_TAP_WIDTH +: HALF_TAP_WIDTH]
                                       : write_image[0 +: HALF_TAP_WIDTH];

  // Every half-B write must land 14 cycles after the half-A read of its subcarrier, inside the 16-cycle
  // budget, or the subcarrier's next visit would read stale taps.
  a_write_back_latency: assert property (
    @(posedge clock) disable iff (eq_reset)
    !(write_enable && write_address[0])
      || ($past(tap_read_enable && !tap_read_address[0], WRITE_BACK_CYCLES)
          && $past(tap_read_address[4:2], WRITE_BACK_CYCLES) == write_address[4:2])
  );

endmodule
