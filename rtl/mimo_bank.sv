// Bindura-MIMO bank: the spine (control and datapath) and the eight lanes, north lanes even, south lanes odd
module mimo_bank
  import mimo_pkg::*;
(
  input  logic         eq_clk,
  input  logic         eq_rst_n,
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic         ch_valid,
  input  logic [7:0]   ch_tag,
  input  logic [191:0] ch_data,
  output logic         cr_valid,
  output logic [7:0]   cr_tag,
  output logic [223:0] cr_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic eq_clock;
  logic ch_clock;
  logic eq_reset;

  logic                               visit_valid;
  logic [$clog2(SUBCARRIERS)-1:0]     visit_subcarrier;
  logic                               visit_format;
  logic                               visit_mode;
  logic [3:0]                         visit_step;
  logic                               visit_start;
  logic                               visit_history_zero;
  logic [4:0]                         visit_count;
  logic                               visit_bank;
  logic [BLOCK_BITS-1:0]              stage_data;

  logic [LANES-1:0]                           lane_clock;
  logic [LANES-1:0]                           lane_reset_n;
  logic [LANES/2-1:0][HALF_COEF_WIDTH-1:0]               column_tap_coef;
  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_sample_x;
  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_sample_y;
  logic [LANES/2-1:0]                                    column_valid;
  logic [LANES/2-1:0]                                    column_half;
  logic [LANES/2-1:0]                                    column_mode;
  logic [LANES/2-1:0]                                    column_format;
  logic [LANES-1:0][2*SYMBOL_BITS-1:0]        lane_symbol_x;
  logic [LANES-1:0][2*SYMBOL_BITS-1:0]        lane_symbol_y;
  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]    lane_error_x;
  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]    lane_error_y;

  // clock roots
  mimo_clock_mux u_eq_clock_mux (
    .clock_0   (eq_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (eq_clock)
  );

  mimo_clock_mux u_ch_clock_mux (
    .clock_0   (ch_clk),
    .clock_1   (scan_clk),
    .select    (scan_mode),
    .clock_out (ch_clock)
  );

  // spine
  mimo_control u_control (
    .eq_clock           (eq_clock),
    .ch_clock           (ch_clock),
    .eq_rst_n           (eq_rst_n),
    .ch_rst_n           (ch_rst_n),
    .scan_en            (scan_en),
    .ch_valid           (ch_valid),
    .ch_tag             (ch_tag),
    .ch_data            (ch_data),
    .visit_valid        (visit_valid),
    .visit_subcarrier   (visit_subcarrier),
    .visit_format       (visit_format),
    .visit_mode         (visit_mode),
    .visit_step         (visit_step),
    .visit_start        (visit_start),
    .visit_history_zero (visit_history_zero),
    .visit_count        (visit_count),
    .visit_bank         (visit_bank),
    .stage_data         (stage_data),
    .eq_reset           (eq_reset)
  );

  mimo_datapath u_datapath (
    .clock              (eq_clock),
    .eq_reset           (eq_reset),
    .scan_en            (scan_en),
    .visit_valid        (visit_valid),
    .visit_subcarrier   (visit_subcarrier),
    .visit_format       (visit_format),
    .visit_mode         (visit_mode),
    .visit_step         (visit_step),
    .visit_start        (visit_start),
    .visit_history_zero (visit_history_zero),
    .visit_count        (visit_count),
    .visit_bank         (visit_bank),
    .stage_data         (stage_data),
    .cr_valid           (cr_valid),
    .cr_tag             (cr_tag),
    .cr_data            (cr_data),
    .lane_clock         (lane_clock),
    .lane_reset_n       (lane_reset_n),
    .column_tap_coef    (column_tap_coef),
    .column_sample_x    (column_sample_x),
    .column_sample_y    (column_sample_y),
    .column_valid       (column_valid),
    .column_half        (column_half),
    .column_mode        (column_mode),
    .column_format      (column_format),
    .lane_symbol_x      (lane_symbol_x),
    .lane_symbol_y      (lane_symbol_y),
    .lane_error_x       (lane_error_x),
    .lane_error_y       (lane_error_y)
  );

  // lanes, two on each column's broadcast, the south lane from the column's third sample on
  mimo_lane u_lane_0 (
    .eq_clk     (lane_clock[0]),
    .lane_rst_n (lane_reset_n[0]),
    .tap_coef   (column_tap_coef[0]),
    .smp_x      (column_sample_x[0][HALF_TAPS-1:0]),
    .smp_y      (column_sample_y[0][HALF_TAPS-1:0]),
    .ctl_valid  (column_valid[0]),
    .ctl_half   (column_half[0]),
    .ctl_mode   (column_mode[0]),
    .ctl_format (column_format[0]),
    .sym_x      (lane_symbol_x[0]),
    .sym_y      (lane_symbol_y[0]),
    .err_x      (lane_error_x[0]),
    .err_y      (lane_error_y[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mimo_lane u_lane_1 (
    .eq_clk     (lane_clock[1]),
    .lane_rst_n (lane_reset_n[1]),
    .tap_coef   (column_tap_coef[0]),
    .smp_x      (column_sample_x[0][HALF_TAPS+1:2]),
    .smp_y      (column_sample_y[0][HALF_TAPS+1:2]),
    .ctl_valid  (column_valid[0]),
    .ctl_half   (column_half[0]),
    .ctl_mode   (column_mode[0]),
    .ctl_format (column_format[0]),
    .sym_x      (lane_symbol_x[1]),
    .sym_y      (lane_symbol_y[1]),
    .err_x      (lane_error_x[1]),
    .err_y      (lane_error_y[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mimo_lane u_lane_2 (
    .eq_clk     (lane_clock[2]),
    .lane_rst_n (lane_reset_n[2]),
    .tap_coef   (column_tap_coef[1]),
    .smp_x      (column_sample_x[1][HALF_TAPS-1:0]),
    .smp_y      (column_sample_y[1][HALF_TAPS-1:0]),
    .ctl_valid  (column_valid[1]),
    .ctl_half   (column_half[1]),
    .ctl_mode   (column_mode[1]),
    .ctl_format (column_format[1]),
    .sym_x      (lane_symbol_x[2]),
    .sym_y      (lane_symbol_y[2]),
    .err_x      (lane_error_x[2]),
    .err_y      (lane_error_y[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mimo_lane u_lane_3 (
    .eq_clk     (lane_clock[3]),
    .lane_rst_n (lane_reset_n[3]),
    .tap_coef   (column_tap_coef[1]),
    .smp_x      (column_sample_x[1][HALF_TAPS+1:2]),
    .smp_y      (column_sample_y[1][HALF_TAPS+1:2]),
    .ctl_valid  (column_valid[1]),
    .ctl_half   (column_half[1]),
    .ctl_mode   (column_mode[1]),
    .ctl_format (column_format[1]),
    .sym_x      (lane_symbol_x[3]),
    .sym_y      (lane_symbol_y[3]),
    .err_x      (lane_error_x[3]),
    .err_y      (lane_error_y[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  mimo_lane u_lane_4 (
    .eq_clk     (lane_clock[4]),
    .lane_rst_n (lane_reset_n[4]),
    .tap_coef   (column_tap_coef[2]),
    .smp_x      (column_sample_x[2][HALF_TAPS-1:0]),
    .smp_y      (column_sample_y[2][HALF_TAPS-1:0]),
    .ctl_valid  (column_valid[2]),
    .ctl_half   (column_half[2]),
    .ctl_mode   (column_mode[2]),
    .ctl_format (column_format[2]),
    .sym_x      (lane_symbol_x[4]),
    .sym_y      (lane_symbol_y[4]),
    .err_x      (lane_error_x[4]),
    .err_y      (lane_error_y[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  mimo_lane u_lane_5 (
    .eq_clk     (lane_clock[5]),
    .lane_rst_n (lane_reset_n[5]),
    .tap_coef   (column_tap_coef[2]),
    .smp_x      (column_sample_x[2][HALF_TAPS+1:2]),
    .smp_y      (column_sample_y[2][HALF_TAPS+1:2]),
    .ctl_valid  (column_valid[2]),
    .ctl_half   (column_half[2]),
    .ctl_mode   (column_mode[2]),
    .ctl_format (column_format[2]),
    .sym_x      (lane_symbol_x[5]),
    .sym_y      (lane_symbol_y[5]),
    .err_x      (lane_error_x[5]),
    .err_y      (lane_error_y[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  mimo_lane u_lane_6 (
    .eq_clk     (lane_clock[6]),
    .lane_rst_n (lane_reset_n[6]),
    .tap_coef   (column_tap_coef[3]),
    .smp_x      (column_sample_x[3][HALF_TAPS-1:0]),
    .smp_y      (column_sample_y[3][HALF_TAPS-1:0]),
    .ctl_valid  (column_valid[3]),
    .ctl_half   (column_half[3]),
    .ctl_mode   (column_mode[3]),
    .ctl_format (column_format[3]),
    .sym_x      (lane_symbol_x[6]),
    .sym_y      (lane_symbol_y[6]),
    .err_x      (lane_error_x[6]),
    .err_y      (lane_error_y[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  mimo_lane u_lane_7 (
    .eq_clk     (lane_clock[7]),
    .lane_rst_n (lane_reset_n[7]),
    .tap_coef   (column_tap_coef[3]),
    .smp_x      (column_sample_x[3][HALF_TAPS+1:2]),
    .smp_y      (column_sample_y[3][HALF_TAPS+1:2]),
    .ctl_valid  (column_valid[3]),
    .ctl_half   (column_half[3]),
    .ctl_mode   (column_mode[3]),
    .ctl_format (column_format[3]),
    .sym_x      (lane_symbol_x[7]),
    .sym_y      (lane_symbol_y[7]),
    .err_x      (lane_error_x[7]),
    .err_y      (lane_error_y[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // the spine's chains are stitched after synthesis
  assign scan_out[35:32] = '0;

endmodule
