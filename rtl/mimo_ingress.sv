// Ingress: pin registers, ingress mask, ring write pointers and the staging row write
module mimo_ingress (
  input  logic         clock,
  input  logic         ring_reset,
  input  logic         ring_clear,
  input  logic         ch_valid,
  input  logic [7:0]   ch_tag,
  input  logic [191:0] ch_data,
  input  logic [31:0]  read_pointers_gray,
  output logic [31:0]  write_pointers_gray,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [191:0] write_data,
  output logic         write_config,
  output logic         write_config_active
);

  localparam int SUBCARRIERS = 8;

  logic         pin_valid;
  logic [2:0]   pin_subcarrier;
  logic         pin_packet;
  logic [191:0] pin_data;
  logic [2:0]   subcarrier;
  logic         packet;
  logic [7:0]   mask;
  logic [7:0]   full;
  logic [2:0]   write_slot [SUBCARRIERS];

  // pin registers
  // The valid register has no reset, so that nothing sits in front of the pin. The ring reset, which is
  // high in every cycle of the ch reset, qualifies it. Tag bits 6:3 are not used.
  always_ff @(posedge clock) begin
    pin_valid <= ch_valid;
    pin_subcarrier <= ch_tag[2:0];
    pin_packet <= ch_tag[7];
    pin_data <= ch_data;
  end

  assign subcarrier = pin_subcarrier;
  assign packet = pin_packet;

  // staging row write
  assign write_enable = pin_valid & !ring_reset & !full[subcarrier] & (packet | mask[subcarrier]);
  assign write_address = {subcarrier, write_slot[subcarrier]};
  assign write_data = pin_data;
  assign write_config = packet;
  assign write_config_active = packet & pin_data[0];

  // ingress mask
  always_ff @(posedge clock) begin
    if (ring_reset)
      mask <= '0;
    else if (write_enable && packet)
      mask[subcarrier] <= pin_data[0];
  end

  // write pointers and full check
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : ring
    logic [3:0] pointer;
    logic [3:0] pointer_gray;
    logic [3:0] incremented;
    logic [3:0] read_gray;

    assign incremented = pointer + 4'd1;

    always_ff @(posedge clock) begin
      if (ring_clear) begin
        pointer <= '0;
        pointer_gray <= '0;
      end else if (write_enable && subcarrier == s) begin
        pointer <= incremented;
        pointer_gray <= incremented ^ (incremented >> 1);
      end
    end

    // full when the Gray pointers differ in exactly their top two bits
    assign read_gray = read_pointers_gray[4*s +: 4];
    assign full[s] = pointer_gray == {~read_gray[3:2], read_gray[1:0]};

    assign write_slot[s] = pointer[2:0];
    assign write_pointers_gray[4*s +: 4] = pointer_gray;
  end

endmodule
