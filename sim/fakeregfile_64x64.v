// Behavioural model of the fakeregfile_64x64 macro, two clocks and an overwriting masked write

// The enables are counted for the testbench's idle check. Yosys defines SYNTHESIS and reads the model as a
// black box, and its Verilog reader can't parse the package.
`ifndef SYNTHESIS
// The counter stays out of waveform and activity traces, whose readers take no package scope.
/* verilator tracing_off */
package fakeregfile_64x64_activity;
  int enables = 0;
endpackage
/* verilator tracing_on */
`endif

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] memory [0:63];
  integer row;

  // write port
  // An unknown enable or address corrupts every row, because the row that the macro would write is not known.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {64{1'bx}};
  end

  // enable count
`ifndef SYNTHESIS
  import fakeregfile_64x64_activity::*;

  always @(posedge wclk)
    if (wen_in !== 1'b0)
      enables++;

  always @(posedge rclk)
    if (ren_in !== 1'b0)
      enables++;
`endif

  // read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
