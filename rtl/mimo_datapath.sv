// Datapath part of the spine. Every visit runs on a fixed schedule counted from cycle 0, in which its
// half-A tap read address is at the tap store's pins. A valid bit per cycle (visit_at[n] is high in cycle n
// of a visit) tells each unit when its registers load, and the descriptor follows the visit in stages that
// move every second cycle, which is as often as visits can come.
module mimo_datapath
  import mimo_pkg::*;
(
  input  logic                                       clock,
  input  logic                                       eq_reset,
  input  logic                                       scan_en,

  // visit descriptor and staging data
  input  logic                                       visit_valid,
  input  logic [$clog2(SUBCARRIERS)-1:0]             visit_subcarrier,
  input  logic                                       visit_format,
  input  logic                                       visit_mode,
  input  logic [3:0]                                 visit_step,
  input  logic                                       visit_start,
  input  logic                                       visit_history_zero,
  input  logic [4:0]                                 visit_count,
  input  logic                                       visit_bank,
  input  logic [BLOCK_BITS-1:0]                      stage_data,

  // carrier recovery
  output logic                                       cr_valid,
  output logic [7:0]                                 cr_tag,
  output logic [LANES*4*SYMBOL_BITS-1:0]             cr_data,

  // lanes, the broadcast per column of two lanes
  output logic [LANES-1:0]                                      lane_clock,
  output logic [LANES-1:0]                                      lane_reset_n,
  output logic [LANES/2-1:0][HALF_COEF_WIDTH-1:0]               column_tap_coef,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_sample_x,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]  column_sample_y,
  output logic [LANES/2-1:0]                                    column_valid,
  output logic [LANES/2-1:0]                                    column_half,
  output logic [LANES/2-1:0]                                    column_mode,
  output logic [LANES/2-1:0]                                    column_format,
  input  logic [LANES-1:0][2*SYMBOL_BITS-1:0]        lane_symbol_x,
  input  logic [LANES-1:0][2*SYMBOL_BITS-1:0]        lane_symbol_y,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]    lane_error_x,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]    lane_error_y
);

  localparam int DESCRIPTOR_STAGES = 7;

  typedef struct packed {
    logic [$clog2(SUBCARRIERS)-1:0] subcarrier;
    logic                           format;
    logic                           mode;
    logic [3:0]                     step;
    logic                           start;
    logic                           history_zero;
    logic [4:0]                     count;
    logic                           bank;
  } descriptor_t;

  logic [14:-1] visit_at;

  // Stage i loads at the end of cycle 2i-2 and holds the visit in cycles 2i-1 and 2i.
  descriptor_t [DESCRIPTOR_STAGES-1:0] descriptor;

  logic                        tap_read_enable;
  logic [4:0]                  tap_read_address;
  logic [HALF_TAP_WIDTH-1:0]   read_taps;
  logic                        write_enable;
  logic [4:0]                  write_address;
  logic [HALF_TAP_WIDTH-1:0]   write_data;

  logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]            window_x;
  logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]            window_y;
  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]    slice_sample_x;
  logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]    slice_sample_y;

  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0] return_error_x;
  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0] return_error_y;

  // visit valid bits, cycle -1 to cycle 14
  always_ff @(posedge clock) begin
    if (eq_reset)
      visit_at <= '0;
    else
      visit_at <= {visit_at[13:-1], visit_valid};
  end

  // descriptor stages
  always_ff @(posedge clock) begin
    if (visit_valid) begin
      descriptor[0].subcarrier <= visit_subcarrier;
      descriptor[0].format <= visit_format;
      descriptor[0].mode <= visit_mode;
      descriptor[0].step <= visit_step;
      descriptor[0].start <= visit_start;
      descriptor[0].history_zero <= visit_history_zero;
      descriptor[0].count <= visit_count;
      descriptor[0].bank <= visit_bank;
    end
    for (int i = 1; i < DESCRIPTOR_STAGES; i++) begin
      if (visit_at[2*i - 2])
        descriptor[i] <= descriptor[i-1];
    end
  end

  // units
  mimo_sample_feed u_sample_feed (
    .clock               (clock),
    .scan_en             (scan_en),
    .visit_at            (visit_at),
    .window_subcarrier   (descriptor[1].subcarrier),
    .window_history_zero (descriptor[1].history_zero),
    .stage_data          (stage_data),
    .window_x            (window_x),
    .window_y            (window_y),
    .slice_sample_x      (slice_sample_x),
    .slice_sample_y      (slice_sample_y)
  );

  mimo_tap_store u_tap_store (
    .clock           (clock),
    .eq_reset        (eq_reset),
    .visit_at        (visit_at),
    .read_subcarrier (descriptor[0].subcarrier),
    .read_bank       (descriptor[0].bank),
    .read_spike      (descriptor[1].start),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_enable     (tap_read_enable),
    .read_address    (tap_read_address),
    .read_taps       (read_taps)
  );

  mimo_tap_feed u_tap_feed (
    .clock           (clock),
    .eq_reset        (eq_reset),
    .scan_en         (scan_en),
    .visit_at        (visit_at),
    .visit_mode      (descriptor[1].mode),
    .visit_format    (descriptor[1].format),
    .read_taps       (read_taps),
    .slice_sample_x  (slice_sample_x),
    .slice_sample_y  (slice_sample_y),
    .column_coef     (column_tap_coef),
    .column_x        (column_sample_x),
    .column_y        (column_sample_y),
    .column_valid    (column_valid),
    .column_half     (column_half),
    .column_mode     (column_mode),
    .column_format   (column_format)
  );

  mimo_symbol_collect u_symbol_collect (
    .clock             (clock),
    .eq_reset          (eq_reset),
    .scan_en           (scan_en),
    .visit_at          (visit_at),
    .output_subcarrier (descriptor[6].subcarrier),
    .output_count      (descriptor[6].count),
    .lane_symbol_x     (lane_symbol_x),
    .lane_symbol_y     (lane_symbol_y),
    .lane_error_x      (lane_error_x),
    .lane_error_y      (lane_error_y),
    .return_error_x    (return_error_x),
    .return_error_y    (return_error_y),
    .cr_valid          (cr_valid),
    .cr_tag            (cr_tag),
    .cr_data           (cr_data)
  );

  mimo_update_engine u_update_engine (
    .clock             (clock),
    .eq_reset          (eq_reset),
    .scan_en           (scan_en),
    .visit_at          (visit_at),
    .read_taps         (read_taps),
    .window_x          (window_x),
    .window_y          (window_y),
    .window_lane       (descriptor[2].count[$clog2(LANES)-1:0]),
    .return_error_x    (return_error_x),
    .return_error_y    (return_error_y),
    .error_lane        (descriptor[5].count[$clog2(LANES)-1:0]),
    .error_step        (descriptor[5].step),
    .update_mode       (descriptor[6].mode),
    .update_subcarrier (descriptor[6].subcarrier),
    .update_bank       (descriptor[6].bank),
    .tap_read_enable   (tap_read_enable),
    .tap_read_address  (tap_read_address),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data)
  );

  mimo_lane_gates u_lane_gates (
    .clock        (clock),
    .eq_reset     (eq_reset),
    .scan_en      (scan_en),
    .visit_at     (visit_at),
    .lane_clock   (lane_clock),
    .lane_reset_n (lane_reset_n)
  );

  // The descriptor stages and the tap hold move every second cycle, so they lose a visit that follows
  // the one before it in the next cycle.
  a_visit_spacing: assert property (
    @(posedge clock) disable iff (eq_reset)
    !(visit_valid && visit_at[-1])
  );

endmodule
