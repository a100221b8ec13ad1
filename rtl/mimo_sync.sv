// Multi-stage synchronizer without reset
module mimo_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0]              stage_1;
  logic [STAGES-2:0][WIDTH-1:0]  later_stages;

  // first stage
  always_ff @(posedge clock) begin
    stage_1 <= data_in;
  end

  // remaining stages
  always_ff @(posedge clock) begin
    later_stages[0] <= stage_1;
    for (int i = 1; i < STAGES - 1; i++)
      later_stages[i] <= later_stages[i-1];
  end

  assign data_out = later_stages[STAGES-2];

endmodule
