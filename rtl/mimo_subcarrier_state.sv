// One subcarrier's ring position, visit state and settings
module mimo_subcarrier_state (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        state_clear,
  input  logic        state_enable,
  input  logic [3:0]  new_read_pointer,
  input  logic [2:0]  new_skip,
  input  logic [15:0] new_count,
  input  logic        new_start,
  input  logic        new_history_zero,
  input  logic        new_bank,
  input  logic        settings_clear,
  input  logic        settings_enable,
  input  logic        new_active,
  input  logic        new_format,
  input  logic [3:0]  new_cma_step,
  input  logic [3:0]  new_dd_step,
  input  logic [15:0] new_threshold,
  output logic [3:0]  read_pointer,
  output logic [3:0]  read_pointer_gray,
  output logic [2:0]  skip,
  output logic [15:0] count,
  output logic        start,
  output logic        history_zero,
  output logic        bank,
  output logic        active,
  output logic        format,
  output logic [3:0]  cma_step,
  output logic [3:0]  dd_step,
  output logic [15:0] threshold
);

  logic       state_clock;
  logic       settings_clock;
  logic [3:0] released;
  logic [3:0] released_next;

  // ring position and visit state
  mimo_icg u_state_gate (
    .clock       (clock),
    .enable      (state_enable | state_clear),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (state_clear) begin
      read_pointer <= '0;
      skip <= '0;
      count <= '0;
      start <= 1'b0;
      history_zero <= 1'b0;
      bank <= 1'b0;
    end else begin
      read_pointer <= new_read_pointer;
      skip <= new_skip;
      count <= new_count;
      start <= new_start;
      history_zero <= new_history_zero;
      bank <= new_bank;
    end
  end

  // read pointer as the ch side sees it
  // A visit moves the read pointer by two or more entries at once, which a Gray code can't carry through a
  // synchronizer. The released copy follows it one entry per cycle, at most eight cycles behind.
  assign released_next = released + 4'd1;

  always_ff @(posedge clock) begin
    if (state_clear) begin
      released <= '0;
      read_pointer_gray <= '0;
    end else if (released != read_pointer) begin
      released <= released_next;
      read_pointer_gray <= released_next ^ (released_next >> 1);
    end
  end

  // settings
  mimo_icg u_settings_gate (
    .clock       (clock),
    .enable      (settings_enable | settings_clear),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (settings_clear) begin
      active <= 1'b0;
      format <= 1'b0;
      cma_step <= '0;
      dd_step <= '0;
      threshold <= '0;
    end else begin
      active <= new_active;
      format <= new_format;
      cma_step <= new_cma_step;
      dd_step <= new_dd_step;
      threshold <= new_threshold;
    end
  end

endmodule
