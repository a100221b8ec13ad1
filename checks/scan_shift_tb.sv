// Shift through every scan chain of a scan-inserted netlist, against the chain lengths that the netlist gives
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int BANK = 1;
  localparam int CHAINS = BANK ? 36 : 4;
  localparam int MAX_BITS = 16384;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD = 4.0;

  logic              clock = 0;
  logic              scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // netlist in shift: functional clocks stopped, resets released, functional inputs low
  if (BANK) begin : bank
    mimo_bank dut (
      .eq_clk    (1'b0),
      .eq_rst_n  (1'b1),
      .ch_clk    (1'b0),
      .ch_rst_n  (1'b1),
      .ch_valid  (1'b0),
      .ch_tag    ('0),
      .ch_data   ('0),
      .cr_valid  (),
      .cr_tag    (),
      .cr_data   (),
      .scan_clk  (clock),
      .scan_mode (1'b1),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : lane
    mimo_lane dut (
      .eq_clk     (clock),
      .lane_rst_n (1'b1),
      .tap_coef   ('0),
      .smp_x      ('0),
      .smp_y      ('0),
      .ctl_valid  (1'b0),
      .ctl_half   (1'b0),
      .ctl_mode   (1'b0),
      .ctl_format (1'b0),
      .sym_x      (),
      .sym_y      (),
      .err_x      (),
      .err_y      (),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // chain table: length and inversion of each chain, one line per chain
  int length [CHAINS];
  int inverted [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    string table_name;
    int handle;
    int bits;
    int passed;
    int longest;
    logic [31:0] state [CHAINS];

    if (!$value$plusargs("chains=%s", table_name))
      $fatal(1, "no chain table, +chains=FILE");
    handle = $fopen(table_name, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", table_name);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(handle, "%d %d", length[c], inverted[c]) != 2)
        $fatal(1, "%s has no line for chain %0d", table_name, c);
      if (length[c] > longest)
        longest = length[c];
    end
    $fclose(handle);
    bits = longest + EXTRA_BITS;
    if (bits > MAX_BITS)
      $fatal(1, "chain of %0d flops is longer than the bench allows", longest);

    // a different pseudo-random pattern on every chain
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 ^ (c * 32'h01000193 + 1);
      for (int k = 0; k < bits; k++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[c][k] = state[c][0];
      end
    end

    // shift
    @(negedge clock);
    scan_en = 1;
    for (int k = 0; k < bits; k++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][k];
      @(posedge clock);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
      @(negedge clock);
    end

    // compare: the bit shifted in before edge k leaves after edge k + length - 1
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int found;
      errors = 0;
      for (int k = length[c] - 1; k < bits; k++)
        if (seen[c][k] !== (pattern[c][k - length[c] + 1] ^ inverted[c][0]))
          errors++;
      if (errors == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0d bits out as shifted in", c, length[c], bits - length[c] + 1);
      end else begin
        found = -1;
        for (int delay = 1; delay < bits - EXTRA_BITS / 2 && found < 0; delay++)
          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
            bit match;
            match = 1;
            for (int k = delay - 1; k < bits && match; k++)
              if (seen[c][k] !== (pattern[c][k - delay + 1] ^ polarity[0]))
                match = 0;
            if (match)
              found = 2 * delay + polarity;
          end
        if (found >= 0)
          $display("MISS chain %0d: %0d of %0d bits wrong; the pattern leaves after %0d flops%s, not %0d", c, errors,
                   bits - length[c] + 1, found / 2, (found % 2) != inverted[c] ? " with the other polarity" : "",
                   length[c]);
        else
          $display("MISS chain %0d: %0d of %0d bits wrong, and the pattern never leaves whole", c, errors,
                   bits - length[c] + 1);
      end
    end
    $display("FIGURE scan_%s_chains_passed %0d", BANK ? "bank" : "lane", passed);
    $display("FIGURE scan_%s_longest_chain %0d", BANK ? "bank" : "lane", longest);
    if (passed == CHAINS)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
