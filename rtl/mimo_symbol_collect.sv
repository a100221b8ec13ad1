// Symbol collect: the column return registers take every lane's symbols and errors at the end of cycle
// 10 on the spine's schedule, and the cr_ output register takes the eight symbols at the end of cycle 11.
// The lanes have no valid output, so nothing here looks at one.
module mimo_symbol_collect
  import mimo_pkg::*;
(
  input  logic                                        clock,
  input  logic                                        eq_reset,
  input  logic                                        scan_en,
  input  logic [14:-1]                                visit_at,
  input  logic [$clog2(SUBCARRIERS)-1:0]              output_subcarrier,
  input  logic [4:0]                                  output_count,
  input  logic [LANES-1:0][2*SYMBOL_BITS-1:0]         lane_symbol_x,
  input  logic [LANES-1:0][2*SYMBOL_BITS-1:0]         lane_symbol_y,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]     lane_error_x,
  input  logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]     lane_error_y,
  output logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]     return_error_x,
  output logic [LANES-1:0][2*ERROR_CODE_BITS-1:0]     return_error_y,
  output logic                                        cr_valid,
  output logic [7:0]                                  cr_tag,
  output logic [LANES*4*SYMBOL_BITS-1:0]              cr_data
);

  localparam int COLUMNS = LANES / 2;

  logic [COLUMNS-1:0] return_clock;
  logic output_clock;

  logic [LANES-1:0][2*SYMBOL_BITS-1:0] return_symbol_x;
  logic [LANES-1:0][2*SYMBOL_BITS-1:0] return_symbol_y;
  logic [LANES*4*SYMBOL_BITS-1:0]      cr_data_stored;

  // column return registers
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mimo_icg u_return_gate (
      .clock       (clock),
      .enable      (visit_at[10]),
      .test_enable (scan_en),
      .gated_clock (return_clock[c])
    );

    logic [1:0][2*SYMBOL_BITS-1:0]     symbol_x;
    logic [1:0][2*SYMBOL_BITS-1:0]     symbol_y;
    logic [1:0][2*ERROR_CODE_BITS-1:0] error_x;
    logic [1:0][2*ERROR_CODE_BITS-1:0] error_y;

    always_ff @(posedge return_clock[c]) begin
      symbol_x <= lane_symbol_x[2*c +: 2];
      symbol_y <= lane_symbol_y[2*c +: 2];
      error_x <= lane_error_x[2*c +: 2];
      error_y <= lane_error_y[2*c +: 2];
    end

    assign return_symbol_x[2*c +: 2] = symbol_x;
    assign return_symbol_y[2*c +: 2] = symbol_y;
    assign return_error_x[2*c +: 2] = error_x;
    assign return_error_y[2*c +: 2] = error_y;
  end

  // cr_ output register
  mimo_icg u_output_gate (
    .clock       (clock),
    .enable      (visit_at[11]),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // The output register keeps the complement of the symbols, because the kit's flop has only an inverted
  // output: the return registers then feed it, and it feeds the pins, without an inverter.
  always_ff @(posedge output_clock) begin
    for (int l = 0; l < LANES; l++)
      cr_data_stored[l*4*SYMBOL_BITS +: 4*SYMBOL_BITS] <= ~{return_symbol_y[l], return_symbol_x[l]};
  end

  assign cr_data = ~cr_data_stored;

  // cr_valid and cr_tag are control outputs, so they reset and run on the ungated clock
  always_ff @(posedge clock) begin
    if (eq_reset) begin
      cr_valid <= 1'b0;
      cr_tag <= '0;
    end else begin
      cr_valid <= visit_at[11];
      if (visit_at[11])
        cr_tag <= {output_count, output_subcarrier};
    end
  end

endmodule
