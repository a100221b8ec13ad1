// Static clock select from kit cells
module mimo_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // select may change only while both clocks are stopped, so the AND-OR needs no glitch protection
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_and_or (
    .A1 (clock_0),
    .A2 (select_n),
    .B1 (clock_1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
