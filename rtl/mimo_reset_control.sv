// Reset synchronizers of both domains and the ring reset handshake between them
module mimo_reset_control (
  input  logic eq_clock,
  input  logic ch_clock,
  input  logic eq_rst_n,
  input  logic ch_rst_n,
  output logic eq_reset,
  output logic eq_ring_reset,
  output logic eq_ring_clear,
  output logic ch_ring_reset,
  output logic ch_ring_clear
);

  logic eq_reset_n;
  logic ch_reset_n;
  logic ch_reset;
  logic eq_down;
  logic ch_down;

  // reset synchronizers
  mimo_reset_sync u_eq_reset_sync (
    .clock       (eq_clock),
    .reset_n_in  (eq_rst_n),
    .reset_n_out (eq_reset_n)
  );

  mimo_reset_sync u_ch_reset_sync (
    .clock       (ch_clock),
    .reset_n_in  (ch_rst_n),
    .reset_n_out (ch_reset_n)
  );

  assign eq_reset = !eq_reset_n;
  assign ch_reset = !ch_reset_n;

  // ring reset handshake
  mimo_ring_reset u_eq_ring_reset (
    .clock            (eq_clock),
    .reset            (eq_reset),
    .other_down       (ch_down),
    .other_ring_reset (ch_ring_reset),
    .down             (eq_down),
    .ring_reset       (eq_ring_reset),
    .ring_clear       (eq_ring_clear)
  );

  mimo_ring_reset u_ch_ring_reset (
    .clock            (ch_clock),
    .reset            (ch_reset),
    .other_down       (eq_down),
    .other_ring_reset (eq_ring_reset),
    .down             (ch_down),
    .ring_reset       (ch_ring_reset),
    .ring_clear       (ch_ring_clear)
  );

endmodule
