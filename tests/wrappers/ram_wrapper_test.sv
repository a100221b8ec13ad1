// Write, overwrite and read-enable test of one SRAM wrapper
`timescale 1ns / 1ps

module ram_wrapper_test;

  parameter bit TAP = 0;
  localparam int ADDRESS_BITS = TAP ? 5 : 6;
  localparam int DATA_BITS = TAP ? 46 : 64;
  localparam int LAST_ROW = (1 << ADDRESS_BITS) - 1;

  logic                    write_clock = 0;
  logic                    write_enable = 0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [DATA_BITS-1:0]    write_data = '0;
  logic                    read_clock;
  logic                    read_enable = 0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [DATA_BITS-1:0]    read_data;
  logic                    stage_read_clock = 0;
  int                      passed = 0;
  int                      failed = 0;

  // clocks
  // The staging store is written on ch_clk and read on eq_clk, the tap store uses eq_clk for both ports.
  always #0.5 write_clock = !write_clock;
  always #0.4444 stage_read_clock = !stage_read_clock;
  assign read_clock = TAP ? write_clock : stage_read_clock;

  // wrapper under test
  if (TAP) begin : tap
    mimo_tap_ram u_ram (.*);
  end else begin : stage
    mimo_stage_ram u_ram (.*);
  end

  task automatic write_row(input logic [ADDRESS_BITS-1:0] address, input logic [DATA_BITS-1:0] data);
    @(negedge write_clock);
    write_enable = 1;
    write_address = address;
    write_data = data;
    @(negedge write_clock);
    write_enable = 0;
    write_data = 'x;
  endtask

  task automatic read_row(input logic enable, input logic [ADDRESS_BITS-1:0] address, output logic [DATA_BITS-1:0] data);
    @(negedge read_clock);
    read_enable = enable;
    read_address = address;
    @(negedge read_clock);
    data = read_data;
    read_enable = 0;
  endtask

  task automatic check(input string name, input logic [DATA_BITS-1:0] actual, input logic [DATA_BITS-1:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: read %h, expected %h", name, actual, expected);
    end
  endtask

  logic [DATA_BITS-1:0] first;
  logic [DATA_BITS-1:0] second;
  logic [DATA_BITS-1:0] partial;
  logic [DATA_BITS-1:0] data;

  initial begin
    first = {4{16'hc3a5}};
    second = ~first;
    partial = {{(DATA_BITS-12){1'b0}}, 12'hfff};

    // overwrite of one row
    write_row(9, first);
    read_row(1, 9, data);
    check("first write", data, first);
    write_row(9, second);
    read_row(1, 9, data);
    check("second write overwrites the first", data, second);
    write_row(9, partial);
    read_row(1, 9, data);
    check("partial pattern overwrites", data, partial);

    // neighbouring rows
    write_row(0, first);
    write_row(LAST_ROW, second);
    read_row(1, 0, data);
    check("row 0", data, first);
    read_row(1, LAST_ROW, data);
    check("last row", data, second);
    read_row(1, 9, data);
    check("row 9 kept", data, partial);

    // read disabled
    read_row(0, 9, data);
    check("disabled read is unknown", data, 'x);
    read_row(1, 9, data);
    check("row 9 after disabled read", data, partial);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish(0);
  end

endmodule
