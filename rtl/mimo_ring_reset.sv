// One domain's side of the ring reset handshake
module mimo_ring_reset (
  input  logic clock,
  input  logic reset,
  input  logic other_down,
  input  logic other_ring_reset,
  output logic down,
  output logic ring_reset,
  output logic ring_clear
);

  logic       other_down_seen;
  logic       other_ring_reset_seen;
  logic       any_down;
  logic [2:0] stretch;

  // handshake synchronizers
  // They have no reset, so that they always carry the other side's true state.
  mimo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_down_sync (
    .clock    (clock),
    .data_in  (other_down),
    .data_out (other_down_seen)
  );

  mimo_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ring_reset_sync (
    .clock    (clock),
    .data_in  (other_ring_reset),
    .data_out (other_ring_reset_seen)
  );

  // down flag
  always_ff @(posedge clock) begin
    down <= reset;
  end

  assign any_down = down | other_down_seen;

  // ring reset, held for 8 cycles after both down flags have fallen
  always_ff @(posedge clock) begin
    if (reset || any_down) begin
      stretch <= 3'd7;
      ring_reset <= 1'b1;
    end else begin
      ring_reset <= stretch != 3'd0;
      if (stretch != 3'd0)
        stretch <= stretch - 3'd1;
    end
  end

  // shared state is cleared only while both sides are in ring reset
  assign ring_clear = ring_reset & other_ring_reset_seen;

endmodule
