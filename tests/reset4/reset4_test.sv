// Four-state reset simulation of the bank
`timescale 1ns / 1ps

module reset4_test;

  localparam real EQ_PERIOD = 0.8888;
  localparam real CH_PERIOD = 1.0;
  localparam int FIRST_ACCEPTED = 15;

  logic         eq_clk = 0;
  logic         eq_rst_n = 0;
  logic         ch_clk = 0;
  logic         ch_rst_n = 0;
  logic         ch_valid = 0;
  logic [7:0]   ch_tag = '0;
  logic [191:0] ch_data = '0;
  logic         cr_valid;
  logic [7:0]   cr_tag;
  logic [223:0] cr_data;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  mimo_bank dut (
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
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int passed = 0;
  int failed = 0;
  bit watching = 0;
  int unknown_valid = 0;
  int unknown_tag = 0;
  int unknown_data = 0;
  int outputs = 0;

  // clocks
  always #(EQ_PERIOD / 2.0) eq_clk = !eq_clk;
  initial begin
    #0.3;
    forever #(CH_PERIOD / 2.0) ch_clk = !ch_clk;
  end

  // output watch
  always @(negedge eq_clk)
    if (watching) begin
      if ($isunknown(cr_valid))
        unknown_valid++;
      if ($isunknown(cr_tag))
        unknown_tag++;
      if (cr_valid === 1'b1) begin
        outputs++;
        if ($isunknown(cr_data))
          unknown_data++;
      end
    end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (cycles with cr_valid unknown %0d, cr_tag unknown %0d, outputs %0d, with cr_data unknown %0d)",
               name, unknown_valid, unknown_tag, outputs, unknown_data);
    end
  endtask

  task automatic clear_counts();
    unknown_valid = 0;
    unknown_tag = 0;
    unknown_data = 0;
    outputs = 0;
  endtask

  task automatic send(input logic [7:0] tag, input logic [191:0] data, input int gap);
    repeat (gap) begin
      @(negedge ch_clk);
      ch_valid = 0;
    end
    @(negedge ch_clk);
    ch_valid = 1;
    ch_tag = tag;
    ch_data = data;
    @(negedge ch_clk);
    ch_valid = 0;
    ch_tag = '0;
    ch_data = '0;
  endtask

  function automatic logic [191:0] block_data(input int seed);
    logic [191:0] data;
    for (int i = 0; i < 6; i++)
      data[32*i +: 32] = 32'((seed * 8 + i) * 32'h9e3779b1);
    return data;
  endfunction

  // QPSK, CMA step 3, DD step 5, threshold 4
  function automatic logic [191:0] packet(input bit active);
    return {166'd0, 16'd4, 4'd5, 4'd3, 1'b0, active};
  endfunction

  initial begin
    // reset with clocks running
    repeat (4)
      @(posedge eq_clk);
    watching = 1;
    repeat (8)
      @(negedge ch_clk);
    ch_rst_n = 1;
    @(negedge eq_clk);
    eq_rst_n = 1;
    repeat (FIRST_ACCEPTED)
      @(negedge ch_clk);

    // no subcarrier active, blocks for all of them
    for (int i = 0; i < 32; i++)
      send({5'd0, 3'(i % 8)}, block_data(i), 0);
    repeat (200)
      @(negedge eq_clk);
    check("no subcarrier active: cr_valid known and low", unknown_valid == 0 && outputs == 0);
    check("no subcarrier active: cr_tag known", unknown_tag == 0);
    clear_counts();

    // activation of subcarriers 2 and 5, three visits each
    send({5'b10000, 3'd2}, packet(1), 0);
    send({5'b10000, 3'd5}, packet(1), 0);
    for (int i = 0; i < 12; i++)
      send({5'd0, (i % 2 == 0) ? 3'd2 : 3'd5}, block_data(100 + i), 3);
    repeat (200)
      @(negedge eq_clk);
    check("first visits after activation: cr_valid known, six outputs", unknown_valid == 0 && outputs == 6);
    check("first visits after activation: cr_tag known", unknown_tag == 0);
    check("first visits after activation: cr_data known", unknown_data == 0);
    clear_counts();

    // eq_rst_n in traffic, then nothing active
    fork
      for (int i = 0; i < 12; i++)
        send({5'd0, (i % 2 == 0) ? 3'd2 : 3'd5}, block_data(200 + i), 3);
      begin
        repeat (20)
          @(negedge eq_clk);
        eq_rst_n = 0;
        repeat (20)
          @(negedge eq_clk);
        eq_rst_n = 1;
      end
    join
    repeat (200)
      @(negedge eq_clk);
    check("after eq_rst_n in traffic: cr_valid known", unknown_valid == 0);
    check("after eq_rst_n in traffic: cr_tag known", unknown_tag == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
