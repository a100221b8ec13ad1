// Regional clock gates of the eight lanes with their enable registers, and the lanes' reset registers.
// A gate passes the edges at the ends of cycles 3 to 10 of every visit, from the one that loads the lane
// input registers for half A to the one after the lane output registers load. During the eq_clk reset and
// for the eight cycles in which lane_rst_n is still held low after it, every gate is open.
module mimo_lane_gates
  import mimo_pkg::*;
(
  input  logic               clock,
  input  logic               eq_reset,
  input  logic               scan_en,
  input  logic [14:-1]       visit_at,
  output logic [LANES-1:0]   lane_clock,
  output logic [LANES-1:0]   lane_reset_n
);

  localparam int HOLD_CYCLES = 8;

  logic [$clog2(HOLD_CYCLES)-1:0] release_count;
  logic released;
  logic lane_busy;
  logic [LANES-1:0] gate_enable;

  // lane reset held for eight cycles after the eq_clk reset
  always_ff @(posedge clock) begin
    if (eq_reset)
      release_count <= '0;
    else if (!released)
      release_count <= release_count + 1'b1;
  end

  assign released = release_count == $bits(release_count)'(HOLD_CYCLES - 1);

  // loaded with 1 at the ends of cycles 2 to 9
  assign lane_busy = |visit_at[9:2];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clock) begin
      if (eq_reset) begin
        lane_reset_n[l] <= 1'b0;
        gate_enable[l] <= 1'b1;
      end else begin
        lane_reset_n[l] <= released;
        gate_enable[l] <= lane_busy || !released;
      end
    end

    mimo_icg u_gate (
      .clock       (clock),
      .enable      (gate_enable[l]),
      .test_enable (scan_en),
      .gated_clock (lane_clock[l])
    );
  end

endmodule
