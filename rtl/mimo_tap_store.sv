// Tap store: its macros side by side, one half-set per row at {subcarrier, bank, half}. A visit reads half A
// in cycle 0 and half B in cycle 1 from its bank, and the first visit after activation sees the centre spike
// in place of the read data. The update engine writes the new taps back through the write port in cycles
// 14 and 15.
module mimo_tap_store
  import mimo_pkg::*;
(
  input  logic                               clock,
  input  logic                               eq_reset,
  input  logic [14:-1]                       visit_at,
  input  logic [$clog2(SUBCARRIERS)-1:0]     read_subcarrier,
  input  logic                               read_bank,
  input  logic                               read_spike,
  input  logic                               write_enable,
  input  logic [4:0]                         write_address,
  input  logic [HALF_TAP_WIDTH-1:0]          write_data,
  output logic                               read_enable,
  output logic [4:0]                         read_address,
  output logic [HALF_TAP_WIDTH-1:0]          read_taps
);

  localparam int ROW_BITS = TAP_RAMS * TAP_RAM_BITS;
  localparam int PAIR_BITS = 2 * TAP_BITS;
  localparam int YY_PATH = 3;
  localparam logic [TAP_BITS-1:0] UNITY = TAP_BITS'(1) << (TAP_BITS - 2);

  logic [ROW_BITS-1:0] row_write;
  logic [ROW_BITS-1:0] row_read;
  logic [HALF_TAP_WIDTH-1:0] spike;

  // read port, half A in cycle 0 and half B in cycle 1
  always_ff @(posedge clock) begin
    if (eq_reset)
      read_enable <= 1'b0;
    else
      read_enable <= visit_at[-1] || visit_at[0];
  end

  always_ff @(posedge clock) begin
    if (visit_at[-1] || visit_at[0])
      read_address <= {read_subcarrier, read_bank, visit_at[0]};
  end

  // macros
  assign row_write = ROW_BITS'(write_data);

  for (genvar r = 0; r < TAP_RAMS; r++) begin : g_ram
    mimo_tap_ram u_ram (
      .write_clock   (clock),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (row_write[r*TAP_RAM_BITS +: TAP_RAM_BITS]),
      .read_clock    (clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (row_read[r*TAP_RAM_BITS +: TAP_RAM_BITS])
    );
  end

  // centre spike, xx and yy at tap TAPS/2, the first tap of half B
  always_comb begin
    spike = '0;
    if (visit_at[2]) begin
      spike[0 +: TAP_BITS] = UNITY;
      spike[YY_PATH*HALF_TAPS*PAIR_BITS +: TAP_BITS] = UNITY;
    end
  end

  // half A is at the macro outputs in cycle 1 and half B in cycle 2
  assign read_taps = read_spike ? spike : row_read[HALF_TAP_WIDTH-1:0];

endmodule
