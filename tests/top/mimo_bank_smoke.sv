// Smoke test of mimo_bank: one subcarrier from activation through four visits
module mimo_bank_smoke #(
  parameter int SUBCARRIER = 3,
  parameter int BLOCKS = 8,
  parameter int FORMAT = 0,
  parameter int CMA_STEP = 3,
  parameter int DD_STEP = 5,
  parameter int THRESHOLD = 2,
  parameter bit CONSTELLATION = 1'b0
);

  timeunit 1ps;
  timeprecision 100fs;

  localparam int VISITS = BLOCKS / 2;
  localparam int CENTRE = mimo_pkg::TAPS / 2;

  logic         eq_clk = 1'b0;
  logic         ch_clk = 1'b0;
  logic         eq_rst_n = 1'b0;
  logic         ch_rst_n = 1'b0;
  logic         ch_valid = 1'b0;
  logic [7:0]   ch_tag = '0;
  logic [191:0] ch_data = '0;
  logic         cr_valid;
  logic [7:0]   cr_tag;
  logic [223:0] cr_data;
  logic [35:0]  scan_out;

  logic [191:0] blocks [BLOCKS];
  int visits_seen = 0;
  int errors = 0;
  int idle_lane_edges = 0;
  int idle_spine_edges = 0;
  int lane_reset_cycles = 0;
  int lane_reset_edges = 0;
  bit idle_window = 1'b0;

  always #444.4 eq_clk = ~eq_clk;
  always #500 ch_clk = ~ch_clk;

  mimo_bank u_bank (
    .eq_clk    (eq_clk),
    .eq_rst_n  (eq_rst_n),
    .ch_clk    (ch_clk),
    .ch_rst_n  (ch_rst_n),
    .ch_valid  (ch_valid),
    .ch_tag    (ch_tag),
    .ch_data   (ch_data),
    .cr_valid  (cr_valid),
    .cr_tag    (cr_tag),
    .cr_data   (cr_data),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // component c (0 I, 1 Q) of sample k of polarization p (0 X, 1 Y) in a block
  function automatic logic signed [5:0] sample(input logic [191:0] block, input int p, input int k, input int c);
    return block[96*p + 12*k + 6*c +: 6];
  endfunction

  // window sample w[i] of the first visit, with zero history
  function automatic logic signed [6:0] first_window(input int p, input int i, input int c);
    if (i < mimo_pkg::HISTORY_SAMPLES)
      return '0;
    if (i < mimo_pkg::HISTORY_SAMPLES + 8)
      return 7'(sample(blocks[0], p, i - mimo_pkg::HISTORY_SAMPLES, c));
    return 7'(sample(blocks[1], p, i - mimo_pkg::HISTORY_SAMPLES - 8, c));
  endfunction

  // a constellation point with a little noise, or any sample
  function automatic logic [5:0] component();
    int level;
    if (!CONSTELLATION)
      return 6'($urandom);
    level = FORMAT ? 8 + 16 * int'($urandom_range(1, 0)) : 16;
    if ($urandom_range(1, 0))
      level = -level;
    return 6'(level + int'($urandom_range(6, 0)) - 3);
  endfunction

  task automatic send(input logic [7:0] tag, input logic [191:0] data);
    @(posedge ch_clk);
    #100;
    ch_valid = 1'b1;
    ch_tag = tag;
    ch_data = data;
    @(posedge ch_clk);
    #100;
    ch_valid = 1'b0;
  endtask

  // outputs
  always @(posedge eq_clk) begin
    if (cr_valid) begin
      $display("visit %0d: tag %02h", visits_seen, cr_tag);
      for (int k = 0; k < 8; k++)
        $display("  lane %0d: x (%0d, %0d) y (%0d, %0d)", k,
                 $signed(cr_data[28*k +: 7]), $signed(cr_data[28*k + 7 +: 7]),
                 $signed(cr_data[28*k + 14 +: 7]), $signed(cr_data[28*k + 21 +: 7]));
      if (cr_tag != {5'(visits_seen), 3'(SUBCARRIER)}) begin
        $display("FAIL: visit %0d has tag %02h", visits_seen, cr_tag);
        errors++;
      end
      if (visits_seen == 0) begin
        for (int k = 0; k < 8; k++) begin
          for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++) begin
              // the centre spike passes the sample under the centre tap
              if ($signed(cr_data[28*k + 14*p + 7*c +: 7]) != first_window(p, 2*k + CENTRE, c)) begin
                $display("FAIL: lane %0d polarization %0d component %0d is %0d, expected %0d", k, p, c,
                         $signed(cr_data[28*k + 14*p + 7*c +: 7]), first_window(p, 2*k + CENTRE, c));
                errors++;
              end
            end
          end
        end
      end
      visits_seen++;
    end
  end

  // lane reset held for eight cycles after the eq_clk reset, with the lane clocks running
  always @(posedge eq_clk) begin
    if (!u_bank.eq_reset && !u_bank.u_lane_0.lane_rst_n)
      lane_reset_cycles++;
  end

  always @(posedge u_bank.u_lane_0.eq_clk) begin
    if (!u_bank.eq_reset && !u_bank.u_lane_0.lane_rst_n)
      lane_reset_edges++;
  end

  // with no visit running, the lane gates and the spine's register gates stay closed
  always @(posedge u_bank.u_lane_0.eq_clk) begin
    if (idle_window)
      idle_lane_edges++;
  end

  always @(posedge u_bank.u_datapath.u_sample_feed.window_clock) begin
    if (idle_window)
      idle_spine_edges++;
  end

  always @(posedge u_bank.u_datapath.u_tap_feed.feed_clock) begin
    if (idle_window)
      idle_spine_edges++;
  end

  always @(posedge u_bank.u_datapath.u_update_engine.hold_a_clock[0]) begin
    if (idle_window)
      idle_spine_edges++;
  end

  always @(posedge u_bank.u_datapath.u_update_engine.update_clock) begin
    if (idle_window)
      idle_spine_edges++;
  end

  always @(posedge u_bank.u_datapath.u_symbol_collect.output_clock) begin
    if (idle_window)
      idle_spine_edges++;
  end

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      for (int c = 0; c < 32; c++)
        blocks[b][6*c +: 6] = component();
      $display("block %0d: %h", b, blocks[b]);
    end

    #5000;
    eq_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    repeat (80) @(posedge ch_clk);

    // activation packet: active, format, steps and threshold
    send(8'h80 | 8'(SUBCARRIER), 192'({16'(THRESHOLD), 4'(DD_STEP), 4'(CMA_STEP), 1'(FORMAT), 1'b1}));
    repeat (4) @(posedge ch_clk);
    // paced below the subcarrier's share of the wheel, so that no block is dropped
    for (int b = 0; b < BLOCKS; b++) begin
      send(8'(SUBCARRIER), blocks[b]);
      repeat (6) @(posedge ch_clk);
    end

    repeat (200) @(posedge eq_clk);
    idle_window = 1'b1;
    repeat (100) @(posedge eq_clk);
    idle_window = 1'b0;

    if (visits_seen != VISITS) begin
      $display("FAIL: %0d visits seen, expected %0d", visits_seen, VISITS);
      errors++;
    end
    if (lane_reset_cycles != 8 || lane_reset_edges != 8) begin
      $display("FAIL: lane reset held for %0d cycles with %0d lane clock edges, expected 8 and 8",
               lane_reset_cycles, lane_reset_edges);
      errors++;
    end
    if (idle_lane_edges != 0) begin
      $display("FAIL: %0d lane clock edges while idle", idle_lane_edges);
      errors++;
    end
    if (idle_spine_edges != 0) begin
      $display("FAIL: %0d gated spine clock edges while idle", idle_spine_edges);
      errors++;
    end
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
