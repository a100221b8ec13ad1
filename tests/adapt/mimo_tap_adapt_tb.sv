// Random test of one tap updater against the tap update rule, right shifts rounded toward zero
`timescale 1ns / 1ps

module mimo_tap_adapt_tb;
  import mimo_pkg::*;

  localparam int RIGHT_MAX = SAMPLE_BITS;
  localparam int SHIFTS = SAMPLE_BITS + TAP_BITS + 1;
  localparam int OPERAND_BITS = SAMPLE_BITS + 1;
  localparam int TERM_BITS = OPERAND_BITS + TAP_BITS;
  localparam int SHIFT_BITS = TERM_BITS + SHIFTS;
  localparam int TRIALS = 200000;

  logic                     clock = 0;
  logic [2*SAMPLE_BITS-1:0] sample;
  logic                     sign_i;
  logic                     sign_q;
  logic [2*TAP_BITS-1:0]    tap;
  logic [SHIFT_BITS-1:0]    shift_i;
  logic [SHIFT_BITS-1:0]    shift_q;
  logic [2*TAP_BITS-1:0]    new_tap;

  mimo_tap_adapt dut (.*);

  // select and sign fill of a shift by index - RIGHT_MAX, as the update engine decodes them
  function automatic logic [SHIFT_BITS-1:0] shift_code(input int index, input bit zero);
    logic [SHIFTS-1:0]    select;
    logic [TERM_BITS-1:0] fill;
    select = '0;
    fill = '0;
    if (!zero) begin
      select[index] = 1'b1;
      for (int m = 0; m < TERM_BITS; m++)
        fill[m] = index <= m + RIGHT_MAX - (OPERAND_BITS - 1);
    end
    return {fill, select};
  endfunction

  function automatic longint term(input longint operand, input int index, input bit zero);
    longint magnitude;
    if (zero)
      return 0;
    if (index >= RIGHT_MAX)
      return operand * (longint'(1) << (index - RIGHT_MAX));
    magnitude = (operand < 0 ? -operand : operand) >> (RIGHT_MAX - index);
    return operand < 0 ? -magnitude : magnitude;
  endfunction

  function automatic longint sat_14(input longint value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  int errors = 0;

  initial begin
    for (int n = 0; n < TRIALS; n++) begin
      longint vr;
      longint vi;
      longint tap_r;
      longint tap_i;
      longint expected_r;
      longint expected_i;
      int index_i;
      int index_q;
      bit zero_i;
      bit zero_q;

      // every third trial shifts right, and every other one starts near the centre spike
      vr = $signed(6'($urandom));
      vi = $signed(6'($urandom));
      sign_i = 1'($urandom);
      sign_q = 1'($urandom);
      index_i = (n % 3 == 0) ? $urandom % (RIGHT_MAX + 1) : $urandom % SHIFTS;
      index_q = (n % 3 == 0) ? $urandom % (RIGHT_MAX + 1) : $urandom % SHIFTS;
      zero_i = ($urandom % 8) == 0;
      zero_q = ($urandom % 8) == 0;
      if (n % 2 == 0) begin
        tap_r = 4096 + $signed($urandom % 64) - 32;
        tap_i = $signed($urandom % 64) - 32;
      end else begin
        tap_r = $signed(14'($urandom));
        tap_i = $signed(14'($urandom));
      end

      sample = {6'(vi), 6'(vr)};
      tap = {14'(tap_i), 14'(tap_r)};
      shift_i = shift_code(index_i, zero_i);
      shift_q = shift_code(index_q, zero_q);
      #1 clock = 1;
      #1 clock = 0;
      #1;

      // dr = T(vr, Ei, 0) + T(vi, Eq, 0) and di = T(vr, Eq, 0) + T(vi, Ei, 1)
      expected_r = sat_14(tap_r + term(sign_i ? -vr : vr, index_i, zero_i) + term(sign_q ? -vi : vi, index_q, zero_q));
      expected_i = sat_14(tap_i + term(sign_q ? -vr : vr, index_q, zero_q) + term(sign_i ? vi : -vi, index_i, zero_i));
      if ($signed(new_tap[0 +: TAP_BITS]) != expected_r || $signed(new_tap[TAP_BITS +: TAP_BITS]) != expected_i) begin
        errors++;
        if (errors <= 10)
          $display("ERROR trial %0d: v (%0d, %0d) shifts %0d %0d tap (%0d, %0d) gave (%0d, %0d), expected (%0d, %0d)",
                   n, vr, vi, zero_i ? -1 : index_i - RIGHT_MAX, zero_q ? -1 : index_q - RIGHT_MAX, tap_r, tap_i,
                   $signed(new_tap[0 +: TAP_BITS]), $signed(new_tap[TAP_BITS +: TAP_BITS]), expected_r, expected_i);
      end
    end
    $display("%0d passed, %0d failed", TRIALS - errors, errors);
    $finish;
  end

endmodule
