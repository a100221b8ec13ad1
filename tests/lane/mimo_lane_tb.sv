// Unit test of the lane partition against a reference of the lane arithmetic
`timescale 1ns / 1ps

module mimo_lane_tb;
  import mimo_pkg::*;

  localparam int LATENCY = 6;
  localparam int RESET_CYCLES = 8;
  localparam int RANDOM_GROUPS = 600;

  // visit styles
  localparam int FULL_RANGE = 0;
  localparam int SMALL_TAPS = 1;
  localparam int SPIKE = 2;
  localparam int SATURATING = 3;
  localparam int ZERO_ERROR = 4;
  localparam int EDGE_LEVELS = 5;
  localparam int STYLES = 6;

  // symbol levels at the saturation, decision and rounding edges
  localparam int EDGE_VALUES [22] = '{-66, -65, -64, -63, -62, -25, -24, -17, -16, -15, -9, -8, -1, 0, 1, 8,
                                      15, 16, 17, 62, 63, 64};

  logic                              eq_clk = 0;
  logic                              lane_rst_n = 0;
  logic [HALF_COEF_WIDTH-1:0]        tap_coef = '0;
  logic [LANE_SAMPLE_WIDTH-1:0]      smp_x = '0;
  logic [LANE_SAMPLE_WIDTH-1:0]      smp_y = '0;
  logic                              ctl_valid = 0;
  logic                              ctl_half = 0;
  logic                              ctl_mode = 0;
  logic                              ctl_format = 0;
  logic [2*SYMBOL_BITS-1:0]          sym_x;
  logic [2*SYMBOL_BITS-1:0]          sym_y;
  logic [2*ERROR_CODE_BITS-1:0]      err_x;
  logic [2*ERROR_CODE_BITS-1:0]      err_y;
  logic                              scan_en = 0;
  logic [3:0]                        scan_in = '0;
  logic [3:0]                        scan_out;

  mimo_lane dut (.*);

  // One visit: taps, window samples, control and the expected lane outputs
  class Visit;
    int  number;
    int  style;
    int  coef_i [PATHS][TAPS];
    int  coef_q [PATHS][TAPS];
    int  sample_i [2][TAPS];
    int  sample_q [2][TAPS];
    bit  mode;
    bit  format;
    logic [2*SYMBOL_BITS-1:0]     sym [2];
    logic [2*ERROR_CODE_BITS-1:0] err [2];
    bit  saturated;
    int  zero_codes;
    int  load_edge;
    bit  failed;
  endclass

  Visit pending[$];
  Visit loaded_visits[$];
  Visit current;
  int   edges = 0;
  int   visits = 0;
  int   passed = 0;
  int   failed = 0;

  // coverage
  int   mode_format_count [2][2];
  int   style_count [STYLES];
  int   saturated_count = 0;
  int   zero_code_count = 0;
  int   back_to_back_count = 0;
  int   stop_count = 0;
  int   held_count = 0;
  int   cut_count = 0;
  int   after_reset_count = 0;
  int   sweep_codes = 0;

  // reference arithmetic

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int decide(int value, bit format);
    if (!format)
      return value >= 0 ? 16 : -16;
    if (value < -16)
      return -24;
    if (value < 0)
      return -8;
    if (value < 16)
      return 8;
    return 24;
  endfunction

  function automatic logic [ERROR_CODE_BITS-1:0] power_code(int error);
    int magnitude;
    int exponent;
    if (error == 0)
      return '0;
    magnitude = error < 0 ? -error : error;
    exponent = 0;
    while (magnitude >= (1 << exponent))
      exponent++;
    return {error < 0, 5'(exponent)};
  endfunction

  function automatic void reference(Visit v);
    for (int output_pol = 0; output_pol < 2; output_pol++) begin
      int from_x;
      int from_y;
      int acc_i;
      int acc_q;
      int y_i;
      int y_q;
      int e_i;
      int e_q;
      from_x = 2 * output_pol;
      from_y = 2 * output_pol + 1;
      acc_i = 0;
      acc_q = 0;
      for (int j = 0; j < TAPS; j++) begin
        acc_i += v.coef_i[from_x][j] * v.sample_i[0][j] - v.coef_q[from_x][j] * v.sample_q[0][j];
        acc_q += v.coef_i[from_x][j] * v.sample_q[0][j] + v.coef_q[from_x][j] * v.sample_i[0][j];
        acc_i += v.coef_i[from_y][j] * v.sample_i[1][j] - v.coef_q[from_y][j] * v.sample_q[1][j];
        acc_q += v.coef_i[from_y][j] * v.sample_q[1][j] + v.coef_q[from_y][j] * v.sample_i[1][j];
      end
      y_i = saturate((acc_i + 32) >>> 6, 7);
      y_q = saturate((acc_q + 32) >>> 6, 7);
      if (y_i != (acc_i + 32) >>> 6 || y_q != (acc_q + 32) >>> 6)
        v.saturated = 1;
      if (v.mode) begin
        e_i = decide(y_i, v.format) - y_i;
        e_q = decide(y_q, v.format) - y_q;
      end else if (output_pol == 0) begin
        int r2;
        int d;
        r2 = v.format ? 845 : 512;
        d = r2 - (y_i * y_i + y_q * y_q);
        e_i = y_i * d;
        e_q = y_q * d;
      end else begin
        // zero code on y in CMA
        e_i = 0;
        e_q = 0;
      end
      if (v.mode || output_pol == 0)
        v.zero_codes += int'(e_i == 0) + int'(e_q == 0);
      v.sym[output_pol] = {7'(y_q), 7'(y_i)};
      v.err[output_pol] = {power_code(e_q), power_code(e_i)};
    end
  endfunction

  // stimulus

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int random_sign();
    return $urandom_range(1) ? 1 : -1;
  endfunction

  // a symbol with zero error in the visit's mode and format, as (I, Q)
  function automatic void zero_error_point(bit mode, bit format, output int y_i, output int y_q);
    int pick;
    if (!format) begin
      y_i = 16 * random_sign();
      y_q = 16 * random_sign();
    end else if (mode) begin
      y_i = ($urandom_range(1) ? 8 : 24) * random_sign();
      y_q = ($urandom_range(1) ? 8 : 24) * random_sign();
    end else begin
      // 845 = 29^2 + 2^2 = 26^2 + 13^2 = 22^2 + 19^2
      pick = random_range(0, 2);
      y_i = pick == 0 ? 29 : pick == 1 ? 26 : 22;
      y_q = pick == 0 ? 2 : pick == 1 ? 13 : 19;
      if ($urandom_range(1)) begin
        int swap;
        swap = y_i;
        y_i = y_q;
        y_q = swap;
      end
      y_i *= random_sign();
      y_q *= random_sign();
    end
  endfunction

  function automatic int edge_level();
    if ($urandom_range(3) == 0)
      return random_range(-96, 93);
    return EDGE_VALUES[$urandom_range($size(EDGE_VALUES) - 1)];
  endfunction

  // three samples from -32 to 31 with the given sum, from -96 to 93
  function automatic void split_level(int level, output int first, output int second, output int third);
    first = level >= 0 ? (level + 1) / 3 : -((1 - level) / 3);
    second = first;
    third = level - 2 * first;
  endfunction

  function automatic Visit make_visit(int style, bit mode, bit format);
    Visit v;
    int   coef_limit;
    int   sign_i;
    int   sign_q;
    v = new();
    v.style = style;
    v.mode = mode;
    v.format = format;
    coef_limit = style == SMALL_TAPS ? 12 : 127;

    for (int j = 0; j < TAPS; j++) begin
      for (int p = 0; p < PATHS; p++) begin
        v.coef_i[p][j] = random_range(-coef_limit - 1, coef_limit);
        v.coef_q[p][j] = random_range(-coef_limit - 1, coef_limit);
      end
      for (int pol = 0; pol < 2; pol++) begin
        v.sample_i[pol][j] = random_range(-32, 31);
        v.sample_q[pol][j] = random_range(-32, 31);
      end
    end

    // spike at the centre tap with a random gain and small other taps
    if (style == SPIKE || style == ZERO_ERROR) begin
      int gain;
      gain = style == ZERO_ERROR ? 64 : random_range(-128, 127);
      for (int j = 0; j < TAPS; j++) begin
        for (int p = 0; p < PATHS; p++) begin
          v.coef_i[p][j] = style == ZERO_ERROR ? 0 : random_range(-3, 3);
          v.coef_q[p][j] = style == ZERO_ERROR ? 0 : random_range(-3, 3);
        end
      end
      v.coef_i[0][TAPS/2] = gain;
      v.coef_i[3][TAPS/2] = gain;
    end

    // three unit taps whose samples add up to the target level
    if (style == EDGE_LEVELS) begin
      for (int j = 0; j < TAPS; j++) begin
        for (int p = 0; p < PATHS; p++) begin
          v.coef_i[p][j] = 0;
          v.coef_q[p][j] = 0;
        end
      end
      for (int j = TAPS/2 - 1; j <= TAPS/2 + 1; j++) begin
        v.coef_i[0][j] = 64;
        v.coef_i[3][j] = 64;
      end
      for (int pol = 0; pol < 2; pol++) begin
        split_level(edge_level(), v.sample_i[pol][TAPS/2 - 1], v.sample_i[pol][TAPS/2], v.sample_i[pol][TAPS/2 + 1]);
        split_level(edge_level(), v.sample_q[pol][TAPS/2 - 1], v.sample_q[pol][TAPS/2], v.sample_q[pol][TAPS/2 + 1]);
      end
    end

    // samples at the spike that give a symbol on the target
    if (style == ZERO_ERROR) begin
      for (int pol = 0; pol < 2; pol++) begin
        zero_error_point(v.mode, v.format, v.sample_i[pol][TAPS/2], v.sample_q[pol][TAPS/2]);
      end
    end

    // every tap and sample at full scale, so both outputs saturate
    if (style == SATURATING) begin
      sign_i = random_sign();
      sign_q = random_sign();
      for (int j = 0; j < TAPS; j++) begin
        for (int p = 0; p < PATHS; p++) begin
          v.coef_i[p][j] = p < 2 ? 127 : -128;
          v.coef_q[p][j] = 0;
        end
        for (int pol = 0; pol < 2; pol++) begin
          v.sample_i[pol][j] = sign_i > 0 ? 31 : -32;
          v.sample_q[pol][j] = sign_q > 0 ? 31 : -32;
        end
      end
    end

    reference(v);
    return v;
  endfunction

  // EDGE_LEVELS visit whose symbol is (level_i, level_q) on both outputs
  function automatic Visit level_visit(bit mode, bit format, int level_i, int level_q);
    Visit v;
    v = make_visit(EDGE_LEVELS, mode, format);
    for (int pol = 0; pol < 2; pol++) begin
      split_level(level_i, v.sample_i[pol][TAPS/2 - 1], v.sample_i[pol][TAPS/2], v.sample_i[pol][TAPS/2 + 1]);
      split_level(level_q, v.sample_q[pol][TAPS/2 - 1], v.sample_q[pol][TAPS/2], v.sample_q[pol][TAPS/2 + 1]);
    end
    v.saturated = 0;
    v.zero_codes = 0;
    reference(v);
    return v;
  endfunction

  // pins

  task automatic drive_half(Visit v, bit half);
    int j;
    for (int p = 0; p < PATHS; p++) begin
      for (int i = 0; i < HALF_TAPS; i++) begin
        j = half * HALF_TAPS + i;
        tap_coef[(p*HALF_TAPS + i)*2*COEF_BITS +: COEF_BITS] = COEF_BITS'(v.coef_i[p][j]);
        tap_coef[(p*HALF_TAPS + i)*2*COEF_BITS + COEF_BITS +: COEF_BITS] = COEF_BITS'(v.coef_q[p][j]);
      end
    end
    for (int i = 0; i < HALF_TAPS; i++) begin
      j = half * HALF_TAPS + i;
      smp_x[2*SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'(v.sample_i[0][j]);
      smp_x[2*SAMPLE_BITS*i + SAMPLE_BITS +: SAMPLE_BITS] = SAMPLE_BITS'(v.sample_q[0][j]);
      smp_y[2*SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'(v.sample_i[1][j]);
      smp_y[2*SAMPLE_BITS*i + SAMPLE_BITS +: SAMPLE_BITS] = SAMPLE_BITS'(v.sample_q[1][j]);
    end
    ctl_valid = 1;
    ctl_half = half;
    ctl_mode = v.mode;
    ctl_format = v.format;
  endtask

  task automatic drive_garbage(bit valid);
    for (int i = 0; i < HALF_COEF_WIDTH; i += 32)
      tap_coef[i +: 32] = $urandom();
    smp_x = LANE_SAMPLE_WIDTH'({$urandom(), $urandom()});
    smp_y = LANE_SAMPLE_WIDTH'({$urandom(), $urandom()});
    ctl_valid = valid;
    ctl_half = 1'($urandom_range(1));
    ctl_mode = 1'($urandom_range(1));
    ctl_format = 1'($urandom_range(1));
  endtask

  // checks after every edge

  task automatic check_outputs();
    bit loaded;
    loaded = 0;
    while (pending.size() > 0 && pending[0].load_edge == edges) begin
      current = pending.pop_front();
      loaded_visits.push_back(current);
      loaded = 1;
    end
    if (!loaded && current != null)
      held_count++;
    if (scan_out !== '0 && (current == null || !current.failed)) begin
      $display("FAIL scan_out is %h after edge %0d", scan_out, edges);
      if (current != null)
        current.failed = 1;
    end
    if (current == null)
      return;
    if ({sym_x, sym_y, err_x, err_y} !== {current.sym[0], current.sym[1], current.err[0], current.err[1]}) begin
      if (!current.failed)
        $display("FAIL visit %0d (style %0d, mode %0d, format %0d) after edge %0d, %0d after its load: sym_x %h sym_y %h err_x %h err_y %h, expected %h %h %h %h",
                 current.number, current.style, current.mode, current.format, edges, edges - current.load_edge,
                 sym_x, sym_y, err_x, err_y, current.sym[0], current.sym[1], current.err[0], current.err[1]);
      current.failed = 1;
    end
  endtask

  task automatic tick();
    #1 eq_clk = 1;
    edges++;
    #0.5 check_outputs();
    #0.5 eq_clk = 0;
  endtask

  // visit sequences

  function automatic int random_style();
    return random_range(0, STYLES - 1);
  endfunction

  task automatic account(Visit v);
    mode_format_count[v.mode][v.format]++;
    style_count[v.style]++;
    saturated_count += int'(v.saturated);
    zero_code_count += v.zero_codes;
  endtask

  // half A in this cycle, half B in the next
  task automatic issue(Visit v);
    v.number = visits++;
    drive_half(v, 0);
    v.load_edge = edges + 1 + LATENCY;
    pending.push_back(v);
    account(v);
    tick();
    drive_half(v, 1);
    tick();
  endtask

  // idle cycles with the clock running
  task automatic idle(int cycles);
    for (int c = 0; c < cycles; c++) begin
      drive_garbage(0);
      tick();
    end
  endtask

  // The regional gate passes edges up to the end of cycle t + 7 only, so the clock stops there.
  task automatic stop_clock();
    int steps;
    idle(LATENCY);
    steps = random_range(1, 20);
    for (int s = 0; s < steps; s++) begin
      drive_garbage(1'($urandom_range(1)));
      #3;
    end
    stop_count++;
  endtask

  // CMA sweep of both formats
  // The symbol's I runs over every level from beyond one saturation to beyond the other, and Q over a
  // permutation of the same levels, so the x output's CMA product sees every Booth digit pattern. Then, for
  // every error code that a CMA symbol can give, one symbol that gives it, once as I and once as Q. The y
  // output carries the same symbols, so its zero code is checked where a CMA error would not be zero.
  task automatic cma_sweep();
    bit   seen [2][2**ERROR_CODE_BITS];
    logic [ERROR_CODE_BITS-1:0] code;
    for (int format = 0; format < 2; format++) begin
      for (int level = -66; level <= 65; level++)
        issue(level_visit(0, 1'(format), level, (level + 66) * 53 % 132 - 66));
      for (int i = -64; i < 64; i++) begin
        for (int q = -64; q < 64; q++) begin
          code = power_code(i * ((format ? 845 : 512) - i * i - q * q));
          if (!seen[format][code]) begin
            seen[format][code] = 1;
            issue(level_visit(0, 1'(format), i, q));
            issue(level_visit(0, 1'(format), q, i));
            sweep_codes++;
          end
        end
      end
    end
    stop_clock();
  endtask

  task automatic burst(int count);
    for (int n = 0; n < count; n++) begin
      issue(make_visit(random_style(), 1'($urandom_range(1)), 1'($urandom_range(1))));
      if (n > 0)
        back_to_back_count++;
    end
  endtask

  // Reset in mid-traffic cuts off every visit whose output load comes after the first reset edge.
  task automatic reset_lane();
    int first_reset_edge;
    lane_rst_n = 0;
    first_reset_edge = edges + 1;
    while (pending.size() > 0 && pending[pending.size()-1].load_edge > first_reset_edge) begin
      void'(pending.pop_back());
      cut_count++;
    end
    for (int c = 0; c < RESET_CYCLES; c++) begin
      drive_garbage(1'($urandom_range(1)));
      tick();
    end
    lane_rst_n = 1;
  endtask

  initial begin
    // reset, and a visit in the first cycle after it
    drive_garbage(0);
    reset_lane();
    burst(1);
    after_reset_count++;
    stop_clock();

    // directed cases: each style in every mode and format
    for (int style = 0; style < STYLES; style++) begin
      for (int m = 0; m < 4; m++) begin
        issue(make_visit(style, 1'(m), 1'(m >> 1)));
      end
    end
    stop_clock();
    cma_sweep();

    // random groups
    for (int g = 0; g < RANDOM_GROUPS; g++) begin
      case (random_range(0, 4))
        0: begin
          burst(1);
          stop_clock();
        end
        1: begin
          burst(random_range(2, 12));
          stop_clock();
        end
        2: begin
          burst(random_range(1, 4));
          idle(random_range(1, 5));
          burst(random_range(1, 4));
          stop_clock();
        end
        3: begin
          burst(random_range(1, 3));
          idle(random_range(0, 6));
          reset_lane();
          burst(1);
          after_reset_count++;
          stop_clock();
        end
        default: begin
          burst(random_range(1, 6));
          idle(random_range(0, 2));
          burst(random_range(1, 6));
          stop_clock();
        end
      endcase
    end

    check_results();
  end

  // results

  task automatic goal(string name, bit reached);
    if (reached) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL coverage goal not reached: %s", name);
    end
  endtask

  task automatic check_results();
    #10;
    foreach (loaded_visits[i]) begin
      if (loaded_visits[i].failed)
        failed++;
      else
        passed++;
    end
    goal("CMA QPSK visits", mode_format_count[0][0] > 0);
    goal("CMA 16QAM visits", mode_format_count[0][1] > 0);
    goal("DD QPSK visits", mode_format_count[1][0] > 0);
    goal("DD 16QAM visits", mode_format_count[1][1] > 0);
    for (int style = 0; style < STYLES; style++)
      goal($sformatf("visits of style %0d", style), style_count[style] > 0);
    goal("saturated symbols", saturated_count > 0);
    goal("zero error codes", zero_code_count > 0);
    goal("back-to-back visits", back_to_back_count > 0);
    goal("stopped clocks", stop_count > 0);
    goal("edges that hold the outputs", held_count > 0);
    goal("visits cut by reset", cut_count > 0);
    goal("visits right after reset", after_reset_count > 0);
    goal("every visit loaded or cut", loaded_visits.size() + cut_count == visits);
    $display("visits %0d, loaded %0d, cut by reset %0d, back-to-back %0d, stops %0d, holding edges %0d",
             visits, loaded_visits.size(), cut_count, back_to_back_count, stop_count, held_count);
    $display("CMA QPSK %0d, CMA 16QAM %0d, DD QPSK %0d, DD 16QAM %0d, saturated %0d, zero codes %0d",
             mode_format_count[0][0], mode_format_count[0][1], mode_format_count[1][0],
             mode_format_count[1][1], saturated_count, zero_code_count);
    $display("CMA sweep: %0d error codes", sweep_codes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane test failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
