// Staging store: three macros side by side and the two flag flops of each row
module mimo_stage_store (
  input  logic         write_clock,
  input  logic         write_clear,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         write_config,
  input  logic         write_config_active,
  input  logic         read_clock,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [191:0] read_data,
  output logic [63:0]  config_flags,
  output logic [63:0]  active_flags
);

  // macros
  for (genvar m = 0; m < 3; m++) begin : macro
    mimo_stage_ram u_ram (
      .write_clock   (write_clock),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64]),
      .read_clock    (read_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // row flags
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      config_flags <= '0;
      active_flags <= '0;
    end else if (write_enable) begin
      config_flags[write_address] <= write_config;
      active_flags[write_address] <= write_config_active;
    end
  end

endmodule
