// Sample feed: the visit's two blocks, its window with the subcarrier's history, and the column slices.
// Block b1 is registered at the end of cycle -1 and b2 at the end of cycle 0. The window register and the
// subcarrier's history load together at the end of cycle 1, and the window is then sliced per column, half
// A in cycle 2 and half B in cycle 3.
module mimo_sample_feed
  import mimo_pkg::*;
(
  input  logic                                                       clock,
  input  logic                                                       scan_en,
  input  logic [14:-1]                                               visit_at,
  input  logic [$clog2(SUBCARRIERS)-1:0]                             window_subcarrier,
  input  logic                                                       window_history_zero,
  input  logic [BLOCK_BITS-1:0]                                      stage_data,
  output logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]               window_x,
  output logic [WINDOW_SAMPLES-1:0][2*SAMPLE_BITS-1:0]               window_y,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]       slice_sample_x,
  output logic [LANES/2-1:0][HALF_TAPS+1:0][2*SAMPLE_BITS-1:0]       slice_sample_y
);

  localparam int PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int NEW_SAMPLES = 2 * BLOCK_SAMPLES;
  localparam int COLUMNS = LANES / 2;
  localparam int COLUMN_SAMPLES = HALF_TAPS + 2;
  localparam int Y_OFFSET = BLOCK_SAMPLES * PAIR_BITS;

  logic first_block_clock;
  logic second_block_clock;
  logic window_clock;
  logic [SUBCARRIERS-1:0] history_load;
  logic [SUBCARRIERS-1:0] history_clock;

  logic [BLOCK_BITS-1:0] first_block;
  logic [BLOCK_BITS-1:0] second_block;

  logic [NEW_SAMPLES-1:0][PAIR_BITS-1:0] new_x;
  logic [NEW_SAMPLES-1:0][PAIR_BITS-1:0] new_y;

  logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] history_x [SUBCARRIERS];
  logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] history_y [SUBCARRIERS];
  logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] older_x;
  logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] older_y;
  logic [WINDOW_SAMPLES-1:0][PAIR_BITS-1:0]  window_x_stored;
  logic [WINDOW_SAMPLES-1:0][PAIR_BITS-1:0]  window_y_stored;

  // block registers
  mimo_icg u_first_block_gate (
    .clock       (clock),
    .enable      (visit_at[-1]),
    .test_enable (scan_en),
    .gated_clock (first_block_clock)
  );

  mimo_icg u_second_block_gate (
    .clock       (clock),
    .enable      (visit_at[0]),
    .test_enable (scan_en),
    .gated_clock (second_block_clock)
  );

  always_ff @(posedge first_block_clock) begin
    first_block <= stage_data;
  end

  always_ff @(posedge second_block_clock) begin
    second_block <= stage_data;
  end

  // new samples n[0..15]
  always_comb begin
    for (int k = 0; k < BLOCK_SAMPLES; k++) begin
      new_x[k] = first_block[k*PAIR_BITS +: PAIR_BITS];
      new_y[k] = first_block[Y_OFFSET + k*PAIR_BITS +: PAIR_BITS];
      new_x[BLOCK_SAMPLES + k] = second_block[k*PAIR_BITS +: PAIR_BITS];
      new_y[BLOCK_SAMPLES + k] = second_block[Y_OFFSET + k*PAIR_BITS +: PAIR_BITS];
    end
  end

  // History per subcarrier. The history and window registers keep the complement of their samples,
  // because the kit's flop has only an inverted output: the block registers then feed them, and they
  // feed their own loads, without an inverter.
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_history
    assign history_load[s] = visit_at[1] && window_subcarrier == s;

    mimo_icg u_history_gate (
      .clock       (clock),
      .enable      (history_load[s]),
      .test_enable (scan_en),
      .gated_clock (history_clock[s])
    );

    logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] stored_x;
    logic [HISTORY_SAMPLES-1:0][PAIR_BITS-1:0] stored_y;

    always_ff @(posedge history_clock[s]) begin
      stored_x <= ~new_x[NEW_SAMPLES-1 -: HISTORY_SAMPLES];
      stored_y <= ~new_y[NEW_SAMPLES-1 -: HISTORY_SAMPLES];
    end

    assign history_x[s] = ~stored_x;
    assign history_y[s] = ~stored_y;
  end

  // zero history for the first visit after activation
  always_comb begin
    older_x = '0;
    older_y = '0;
    if (!window_history_zero) begin
      older_x = history_x[window_subcarrier];
      older_y = history_y[window_subcarrier];
    end
  end

  // window register
  mimo_icg u_window_gate (
    .clock       (clock),
    .enable      (visit_at[1]),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_x_stored <= ~{new_x, older_x};
    window_y_stored <= ~{new_y, older_y};
  end

  assign window_x = ~window_x_stored;
  assign window_y = ~window_y_stored;

  // column slices, half A in cycle 2 and half B in cycle 3
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar i = 0; i < COLUMN_SAMPLES; i++) begin : g_sample
      assign slice_sample_x[c][i] = visit_at[3] ? window_x[4*c + HALF_TAPS + i] : window_x[4*c + i];
      assign slice_sample_y[c][i] = visit_at[3] ? window_y[4*c + HALF_TAPS + i] : window_y[4*c + i];
    end
  end

endmodule
