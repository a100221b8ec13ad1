// The control part of the spine holds the ingress, the staging store, the ring crossings, the reset handshake
// and the scheduler. Blocks and packets are written into their subcarrier's ring on ch_clk, and the scheduler
// on eq_clk reads them back behind the synchronized write pointers. It gives the datapath one descriptor per
// visit and the visit's staging rows straight from the macros.
module mimo_control (
  input  logic         eq_clock,
  input  logic         ch_clock,
  input  logic         eq_rst_n,
  input  logic         ch_rst_n,
  input  logic         scan_en,
  input  logic         ch_valid,
  input  logic [7:0]   ch_tag,
  input  logic [191:0] ch_data,
  output logic         visit_valid,
  output logic [2:0]   visit_subcarrier,
  output logic         visit_format,
  output logic         visit_mode,
  output logic [3:0]   visit_step,
  output logic         visit_start,
  output logic         visit_history_zero,
  output logic [4:0]   visit_count,
  output logic         visit_bank,
  output logic [191:0] stage_data,
  output logic         eq_reset
);

  logic         eq_ring_reset;
  logic         eq_ring_clear;
  logic         ch_ring_reset;
  logic         ch_ring_clear;
  logic [31:0]  write_pointers_gray;
  logic [31:0]  write_pointers_gray_eq;
  logic [31:0]  read_pointers_gray;
  logic [31:0]  read_pointers_gray_ch;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [191:0] write_data;
  logic         write_config;
  logic         write_config_active;
  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  config_flags;
  logic [63:0]  active_flags;

  // resets
  mimo_reset_control u_reset_control (
    .eq_clock      (eq_clock),
    .ch_clock      (ch_clock),
    .eq_rst_n      (eq_rst_n),
    .ch_rst_n      (ch_rst_n),
    .eq_reset      (eq_reset),
    .eq_ring_reset (eq_ring_reset),
    .eq_ring_clear (eq_ring_clear),
    .ch_ring_reset (ch_ring_reset),
    .ch_ring_clear (ch_ring_clear)
  );

  // ingress, ch_clk
  mimo_ingress u_ingress (
    .clock               (ch_clock),
    .ring_reset          (ch_ring_reset),
    .ring_clear          (ch_ring_clear),
    .ch_valid            (ch_valid),
    .ch_tag              (ch_tag),
    .ch_data             (ch_data),
    .read_pointers_gray  (read_pointers_gray_ch),
    .write_pointers_gray (write_pointers_gray),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_config        (write_config),
    .write_config_active (write_config_active)
  );

  // staging store
  mimo_stage_store u_stage_store (
    .write_clock         (ch_clock),
    .write_clear         (ch_ring_clear),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_config        (write_config),
    .write_config_active (write_config_active),
    .read_clock          (eq_clock),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (stage_data),
    .config_flags        (config_flags),
    .active_flags        (active_flags)
  );

  // ring pointer crossings
  mimo_ring_crossing u_ring_crossing (
    .eq_clock               (eq_clock),
    .ch_clock               (ch_clock),
    .write_pointers_gray    (write_pointers_gray),
    .read_pointers_gray     (read_pointers_gray),
    .write_pointers_gray_eq (write_pointers_gray_eq),
    .read_pointers_gray_ch  (read_pointers_gray_ch)
  );

  // scheduler, eq_clk
  mimo_scheduler u_scheduler (
    .clock               (eq_clock),
    .scan_en             (scan_en),
    .reset               (eq_reset),
    .ring_reset          (eq_ring_reset),
    .ring_clear          (eq_ring_clear),
    .write_pointers_gray (write_pointers_gray_eq),
    .config_flags        (config_flags),
    .active_flags        (active_flags),
    .packet_data         (stage_data[25:0]),
    .read_pointers_gray  (read_pointers_gray),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .visit_valid         (visit_valid),
    .visit_subcarrier    (visit_subcarrier),
    .visit_format        (visit_format),
    .visit_mode          (visit_mode),
    .visit_step          (visit_step),
    .visit_start         (visit_start),
    .visit_history_zero  (visit_history_zero),
    .visit_count         (visit_count),
    .visit_bank          (visit_bank)
  );

endmodule
