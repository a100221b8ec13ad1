// Update engine. It holds each visit's 14-bit taps and the chosen lane's window until the lane's error
// returns, and one tap updater then makes the new taps of half B in cycle 12 and of half A in cycle 13.
// The error is selected and turned into a one-hot shift per component in cycle 11, and the updater takes
// each half's samples, negated by the error signs, and old taps one cycle before it uses them. Half A is
// written to bank !p in cycle 14 and half B in cycle 15, with the CMA y-output taps made on the way.
module mimo_update_engine
  import mimo_pkg::*;
(
  input  logic                                             clock,
  input  logic                                             eq_reset,
  input  logic                                             scan_en,
  input  logic [14:-1]                                     visit_at,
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

  localparam int PAIR_BITS = 2 * TAP_BITS;
  localparam int OUTPUT_BITS = HALF_TAP_WIDTH / 2;
  localparam int SAMPLE_PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int EXPONENT_BITS = ERROR_CODE_BITS - 1;
  localparam int HOLD_A_STAGES = 6;
  localparam int HOLD_B_STAGES = 5;
  localparam int WINDOW_STAGES = 4;

  // polarity of the last stage of each hold chain, in which odd stages keep the complement
  localparam logic HOLD_A_INVERTED = HOLD_A_STAGES % 2 == 0;
  localparam logic HOLD_B_INVERTED = HOLD_B_STAGES % 2 == 0;
  localparam logic WINDOW_INVERTED = WINDOW_STAGES % 2 == 0;

  // shifts run from right by SAMPLE_BITS to left by TAP_BITS
  localparam int RIGHT_MAX = SAMPLE_BITS;
  localparam int LEFT_MAX = TAP_BITS;
  localparam int SHIFTS = RIGHT_MAX + LEFT_MAX + 1;
  localparam int AMOUNT_BITS = EXPONENT_BITS + 2;

  // shift of one error component, the term bits that take the operand's sign above a one-hot select,
  // in the tap updater's format
  localparam int OPERAND_BITS = SAMPLE_BITS + 1;
  localparam int TERM_BITS = OPERAND_BITS + LEFT_MAX;
  localparam int SHIFT_BITS = TERM_BITS + SHIFTS;

  localparam logic [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS-1){1'b0}}};
  localparam logic MODE_CMA = 1'b0;
  localparam int XX = 0;
  localparam int XY = 1;
  localparam int YX = 2;
  localparam int YY = 3;

  // write-back of half B, counted from the half-A read, one cycle inside the budget of 16
  localparam int WRITE_BACK_CYCLES = 15;

  typedef logic [HALF_TAPS-1:0][SAMPLE_PAIR_BITS-1:0] half_samples_t;

  typedef struct packed {
    half_samples_t a_x;
    half_samples_t a_y;
    half_samples_t b_x;
    half_samples_t b_y;
  } window_t;

  typedef struct packed {
    half_samples_t x;
    half_samples_t y;
  } samples_t;

  logic [HOLD_A_STAGES-1:0] hold_a_clock;
  logic [HOLD_B_STAGES-1:0] hold_b_clock;
  logic [WINDOW_STAGES-1:0] window_clock;
  logic window_a_clock;
  logic setup_clock;
  logic shift_clock;
  logic operand_clock;
  logic update_clock;
  logic write_x_clock;
  logic write_y_clock;

  logic [HALF_TAP_WIDTH-1:0] hold_a [HOLD_A_STAGES];
  logic [HALF_TAP_WIDTH-1:0] hold_b [HOLD_B_STAGES];

  window_t  lane_window;
  window_t  window_hold [WINDOW_STAGES];
  samples_t window_a;
  window_t  window_last;

  logic [LANES-1:0]       lane_select;
  logic [AMOUNT_BITS-1:0] shift_offset;

  logic [2*ERROR_CODE_BITS-1:0] chosen_error [2];
  logic [SHIFT_BITS-1:0]        shift_i [2];
  logic [SHIFT_BITS-1:0]        shift_q [2];
  logic [1:0]                   held_sign_i;
  logic [1:0]                   held_sign_q;

  logic          operand_half_a;
  logic [1:0]    sign_i;
  logic [1:0]    sign_q;
  half_samples_t operand_x;
  half_samples_t operand_y;

  logic [HALF_TAP_WIDTH-1:0] taps_a;
  logic [HALF_TAP_WIDTH-1:0] taps_b;
  logic [HALF_TAP_WIDTH-1:0] old_taps;
  logic [HALF_TAP_WIDTH-1:0] updated;
  logic [HALF_TAP_WIDTH-1:0] new_taps;

  logic [$clog2(SUBCARRIERS)-1:0] target_subcarrier;
  logic                           target_bank;
  logic                           target_mode;
  logic                           write_mode;
  logic [OUTPUT_BITS-1:0]         write_x;
  logic [OUTPUT_BITS-1:0]         write_y;
  logic [OUTPUT_BITS-1:0]         write_y_image;

  // bit offset of tap i of path p in a half-set
  function automatic int tap_offset(input int p, input int i);
    return (p * HALF_TAPS + i) * PAIR_BITS;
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

  // Tap hold, half A at the ends of cycles 1 to 11 and half B at the ends of cycles 2 to 10. Every
  // stage after the first keeps the complement of the stage before it, because the kit's flop has only an
  // inverted output and a chain of alternating polarity then needs no inverter between its stages.
  for (genvar g = 0; g < HOLD_A_STAGES; g++) begin : g_hold_a
    mimo_icg u_gate (
      .clock       (clock),
      .enable      (visit_at[2*g + 1]),
      .test_enable (scan_en),
      .gated_clock (hold_a_clock[g])
    );

    logic [HALF_TAP_WIDTH-1:0] taps;

    if (g == 0) begin : g_entry
      always_ff @(posedge hold_a_clock[g]) begin
        taps <= read_taps;
      end
    end else begin : g_move
      always_ff @(posedge hold_a_clock[g]) begin
        taps <= ~hold_a[g-1];
      end
    end

    assign hold_a[g] = taps;
  end

  for (genvar g = 0; g < HOLD_B_STAGES; g++) begin : g_hold_b
    mimo_icg u_gate (
      .clock       (clock),
      .enable      (visit_at[2*g + 2]),
      .test_enable (scan_en),
      .gated_clock (hold_b_clock[g])
    );

    logic [HALF_TAP_WIDTH-1:0] taps;

    if (g == 0) begin : g_entry
      always_ff @(posedge hold_b_clock[g]) begin
        taps <= read_taps;
      end
    end else begin : g_move
      always_ff @(posedge hold_b_clock[g]) begin
        taps <= ~hold_b[g-1];
      end
    end

    assign hold_b[g] = taps;
  end

  // chosen lane's window, u[2k .. 2k+TAPS-1]
  always_comb begin
    for (int i = 0; i < HALF_TAPS; i++) begin
      lane_window.a_x[i] = window_x[2*window_lane + i];
      lane_window.a_y[i] = window_y[2*window_lane + i];
      lane_window.b_x[i] = window_x[2*window_lane + HALF_TAPS + i];
      lane_window.b_y[i] = window_y[2*window_lane + HALF_TAPS + i];
    end
  end

  // window hold at the ends of cycles 3 to 9 in alternating polarity like the tap hold, and half A's
  // samples once more at the end of cycle 11
  for (genvar g = 0; g < WINDOW_STAGES; g++) begin : g_window
    mimo_icg u_gate (
      .clock       (clock),
      .enable      (visit_at[2*g + 3]),
      .test_enable (scan_en),
      .gated_clock (window_clock[g])
    );

    window_t samples;

    if (g == 0) begin : g_entry
      always_ff @(posedge window_clock[g]) begin
        samples <= lane_window;
      end
    end else begin : g_move
      always_ff @(posedge window_clock[g]) begin
        samples <= ~window_hold[g-1];
      end
    end

    assign window_hold[g] = samples;
  end

  mimo_icg u_window_a_gate (
    .clock       (clock),
    .enable      (visit_at[11]),
    .test_enable (scan_en),
    .gated_clock (window_a_clock)
  );

  assign window_last = window_hold[WINDOW_STAGES-1] ^ {$bits(window_t){WINDOW_INVERTED}};

  always_ff @(posedge window_a_clock) begin
    window_a.x <= window_last.a_x;
    window_a.y <= window_last.a_y;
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

  // shifts and signs of each output's error, loaded at the end of cycle 11
  mimo_icg u_shift_gate (
    .clock       (clock),
    .enable      (visit_at[11]),
    .test_enable (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    for (int o = 0; o < 2; o++) begin
      shift_i[o] <= shift_of(chosen_error[o][0 +: ERROR_CODE_BITS], shift_offset);
      shift_q[o] <= shift_of(chosen_error[o][ERROR_CODE_BITS +: ERROR_CODE_BITS], shift_offset);
      held_sign_i[o] <= chosen_error[o][ERROR_CODE_BITS-1];
      held_sign_q[o] <= chosen_error[o][2*ERROR_CODE_BITS-1];
    end
  end

  // updater inputs, those of half B at the end of cycle 11 and of half A at the end of cycle 12
  assign operand_half_a = visit_at[12];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      sign_i[o] = operand_half_a ? held_sign_i[o] : chosen_error[o][ERROR_CODE_BITS-1];
      sign_q[o] = operand_half_a ? held_sign_q[o] : chosen_error[o][2*ERROR_CODE_BITS-1];
    end
    operand_x = operand_half_a ? window_a.x : window_last.b_x;
    operand_y = operand_half_a ? window_a.y : window_last.b_y;
  end

  mimo_icg u_operand_gate (
    .clock       (clock),
    .enable      (visit_at[11] || visit_at[12]),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  assign taps_a = hold_a[HOLD_A_STAGES-1] ^ {HALF_TAP_WIDTH{HOLD_A_INVERTED}};
  assign taps_b = hold_b[HOLD_B_STAGES-1] ^ {HALF_TAP_WIDTH{HOLD_B_INVERTED}};
  assign old_taps = operand_half_a ? taps_a : taps_b;

  // tap updater, half B in cycle 12 and half A in cycle 13
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    for (genvar i = 0; i < HALF_TAPS; i++) begin : g_tap
      localparam int OFFSET = tap_offset(p, i);

      mimo_tap_adapt u_adapt (
        .clock   (operand_clock),
        .sample  ((p % 2 == 0) ? operand_x[i] : operand_y[i]),
        .sign_i  (sign_i[p / 2]),
        .sign_q  (sign_q[p / 2]),
        .tap     (old_taps[OFFSET +: PAIR_BITS]),
        .shift_i (shift_i[p / 2]),
        .shift_q (shift_q[p / 2]),
        .new_tap (updated[OFFSET +: PAIR_BITS])
      );
    end
  end

  // update register, half B at the end of cycle 12 and half A at the end of cycle 13
  mimo_icg u_update_gate (
    .clock       (clock),
    .enable      (visit_at[12] || visit_at[13]),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    new_taps <= updated;
  end

  // Half B moves to the write register at the end of cycle 13, so that half A can follow it in the
  // update register. In CMA mode half B's own y-output taps are not written, so half A's new x-output
  // taps take their place at the end of cycle 14, for half B's y-output taps to be made from.
  mimo_icg u_write_x_gate (
    .clock       (clock),
    .enable      (visit_at[13]),
    .test_enable (scan_en),
    .gated_clock (write_x_clock)
  );

  mimo_icg u_write_y_gate (
    .clock       (clock),
    .enable      (visit_at[13] || (visit_at[14] && write_mode == MODE_CMA)),
    .test_enable (scan_en),
    .gated_clock (write_y_clock)
  );

  always_ff @(posedge write_x_clock) begin
    write_x <= new_taps[0 +: OUTPUT_BITS];
  end

  always_ff @(posedge write_y_clock) begin
    write_y <= visit_at[14] ? new_taps[0 +: OUTPUT_BITS] : new_taps[OUTPUT_BITS +: OUTPUT_BITS];
  end

  // y-output taps of a CMA visit, the orthogonal counterpart of the new x-output taps
  // Tap TAPS - j of half A's write comes from half B's x-output taps, and of half B's write from half
  // A's, except the centre tap, whose counterpart is half B's first tap.
  always_comb begin
    for (int q = YX; q <= YY; q++) begin
      for (int i = 0; i < HALF_TAPS; i++) begin
        logic [PAIR_BITS-1:0] source;
        int from;
        from = (q == YY) ? XX : XY;
        if (i == 0)
          source = write_x[tap_offset(from, 0) +: PAIR_BITS];
        else if (write_address[0])
          source = write_y[tap_offset(from, HALF_TAPS - i) +: PAIR_BITS];
        else
          source = write_x[tap_offset(from, HALF_TAPS - i) +: PAIR_BITS];
        if (i == 0 && !write_address[0])
          write_y_image[tap_offset(q - YX, i) +: PAIR_BITS] = '0;
        else if (q == YY)
          write_y_image[tap_offset(q - YX, i) +: PAIR_BITS] = conjugate(source);
        else
          write_y_image[tap_offset(q - YX, i) +: PAIR_BITS] = negated_conjugate(source);
      end
    end
  end

  // write-back, half A in cycle 14 and half B in cycle 15 to the other bank
  always_ff @(posedge clock) begin
    if (visit_at[12]) begin
      target_subcarrier <= update_subcarrier;
      target_bank <= !update_bank;
      target_mode <= update_mode;
    end
  end

  always_ff @(posedge clock) begin
    if (eq_reset)
      write_enable <= 1'b0;
    else
      write_enable <= visit_at[13] || visit_at[14];
  end

  always_ff @(posedge clock) begin
    if (visit_at[13]) begin
      write_address <= {target_subcarrier, target_bank, 1'b0};
      write_mode <= target_mode;
    end else if (visit_at[14]) begin
      write_address[0] <= 1'b1;
    end
  end

  always_comb begin
    if (write_address[0]) begin
      write_data[0 +: OUTPUT_BITS] = write_x;
      write_data[OUTPUT_BITS +: OUTPUT_BITS] = write_y;
    end else begin
      write_data[0 +: OUTPUT_BITS] = new_taps[0 +: OUTPUT_BITS];
      write_data[OUTPUT_BITS +: OUTPUT_BITS] = new_taps[OUTPUT_BITS +: OUTPUT_BITS];
    end
    if (write_mode == MODE_CMA)
      write_data[OUTPUT_BITS +: OUTPUT_BITS] = write_y_image;
  end

  // Both writes of a visit must land 14 and 15 cycles after its half-A read, inside the 16-cycle budget,
  // or the subcarrier's next visit reads stale taps. An eq_clk reset cuts off the visits in flight, so a
  // read is checked only when no reset came after it. Synthesis drops the counter, which has no other load.
  localparam int COUNT_BITS = $clog2(WRITE_BACK_CYCLES + 1);

  logic [COUNT_BITS-1:0] cycles_since_reset;

  always_ff @(posedge clock) begin
    if (eq_reset)
      cycles_since_reset <= '0;
    else if (cycles_since_reset != COUNT_BITS'(WRITE_BACK_CYCLES))
      cycles_since_reset <= cycles_since_reset + 1'b1;
  end

  a_write_back_latency: assert property (
    @(posedge clock) disable iff (eq_reset)
    !($past(tap_read_enable && !tap_read_address[0], WRITE_BACK_CYCLES)
      && cycles_since_reset == COUNT_BITS'(WRITE_BACK_CYCLES))
      || (write_enable
          && write_address == {$past(tap_read_address[4:2], WRITE_BACK_CYCLES),
                               !$past(tap_read_address[1], WRITE_BACK_CYCLES), 1'b1}
          && $past(write_enable)
          && $past(write_address) == {write_address[4:1], 1'b0})
  );

  a_write_has_read: assert property (
    @(posedge clock) disable iff (eq_reset)
    !(write_enable && write_address[0])
      || ($past(tap_read_enable && !tap_read_address[0], WRITE_BACK_CYCLES)
          && $past(tap_read_address[4:2], WRITE_BACK_CYCLES) == write_address[4:2]
          && $past(tap_read_address[1], WRITE_BACK_CYCLES) != write_address[1])
  );

endmodule
