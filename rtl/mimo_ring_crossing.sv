// Gray-coded ring pointers crossing in both directions
module mimo_ring_crossing (
  input  logic        eq_clock,
  input  logic        ch_clock,
  input  logic [31:0] write_pointers_gray,
  input  logic [31:0] read_pointers_gray,
  output logic [31:0] write_pointers_gray_eq,
  output logic [31:0] read_pointers_gray_ch
);

  // write pointers, ch to eq
  mimo_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_write_pointer_sync (
    .clock    (eq_clock),
    .data_in  (write_pointers_gray),
    .data_out (write_pointers_gray_eq)
  );

  // read pointers, eq to ch
  mimo_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clock    (ch_clock),
    .data_in  (read_pointers_gray),
    .data_out (read_pointers_gray_ch)
  );

endmodule
