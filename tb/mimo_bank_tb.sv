// Self-checking testbench of mimo_bank, replaying the reference model's vectors
`timescale 1ns / 1ps

module mimo_bank_tb;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int STIMULUS_BITS = 224;
  localparam int EXPECTED_BITS = 248;
  localparam int MAX_PHASES = 4;
  localparam int SUBCARRIERS = 8;
  localparam int REPORT_LIMIT = 10;
  localparam int QUIET_CYCLES = 64;
  localparam int DRAIN_LIMIT = 2000;
  localparam int VISIT_SPACING = 16;
  localparam int WHEEL_CYCLES = 16;
  localparam int LATE_OUTPUT_LIMIT = 40;
  localparam real CH_CLOCK_OFFSET = 0.3;
  localparam real SCAN_PERIOD = 4.0;

  // first accepted cycle after a reset
  // A window counts ch_clk rising edges after the release, and a transfer is placed by the edge that samples it.
  // In the scan run the windows count scan_clk edges, which now clock both domains.
  // Transfers of a phase cut by the reset stop before the window opens, and the next phase starts at the edge
  // after the window closes.
  localparam int CH_WINDOW_FIRST = 11;
  localparam int CH_WINDOW_LAST = 12;
  localparam int EQ_WINDOW_FIRST = 11;
  localparam int EQ_WINDOW_LAST = 14;

  // idle check
  // The check waits out the release of the eq_clk reset: two cycles in its synchronizer, the 8 cycles in which
  // the lanes are still held in reset, and two more. The drain allows one wheel for the ring's crossing, one
  // slot a wheel for each of the 8 ring entries, and one wheel for the update loop of the last visit.
  localparam int RELEASE_CYCLES = 2 + 8 + 2;
  localparam int RING_ENTRIES = 8;
  localparam int IDLE_DRAIN_CYCLES = (RING_ENTRIES + 2) * WHEEL_CYCLES;

  typedef enum int {
    NO_RESET,
    EQ_HELD,
    EQ_PULSE,
    CH_HELD,
    CH_PULSE,
    EQ_RELEASED_FIRST,
    CH_RELEASED_FIRST
  } reset_action_t;

  // ports
  logic         eq_clk = 0;
  logic         eq_rst_n = 1;
  logic         ch_clk = 0;
  logic         ch_rst_n = 1;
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

  // clock of each domain as the bench sees it
  // The scan run stops eq_clk and ch_clk, so both domains run on scan_clk through the clock muxes at the roots.
  bit   scan_run = 0;
  logic eq_domain_clk;
  logic ch_domain_clk;

  assign eq_domain_clk = scan_run ? scan_clk : eq_clk;
  assign ch_domain_clk = scan_run ? scan_clk : ch_clk;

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

  // run settings
  string         test_name = "";
  string         case_name = "";
  string         edge_clock = "ch_clk";
  real           eq_period = 0.8888;
  real           ch_period = 1.0;
  int            phase_count = 1;
  reset_action_t action_after [MAX_PHASES];
  int            phase_segment [MAX_PHASES];
  string         figure_name = "";
  int            figure_minimum = 0;
  bit            settings_ready = 0;

  // vectors
  logic [STIMULUS_BITS-1:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [EXPECTED_BITS-1:0] expected [0:EXPECTED_DEPTH-1];
  int                       stimulus_count = 0;
  int                       expected_count = 0;
  int                       phase_first [MAX_PHASES];
  int                       phase_last [MAX_PHASES];

  // expected entries per segment and subcarrier, as indices into expected
  int expected_queue [MAX_PHASES][SUBCARRIERS][$];

  // progress and results
  int errors = 0;
  int ch_edges = 0;
  int eq_cycle = 0;
  bit judging = 0;
  int eq_reset_edges = 0;
  int output_segment = 0;
  int previous_segment = -1;
  int reset_start_cycle = 0;
  bit segment_output_seen [SUBCARRIERS];
  int outputs_seen = 0;
  int outputs_matched = 0;
  int required_left = 0;
  int last_output_cycle = 0;
  int first_block_edge = -1;
  int last_block_edge = -1;
  int eq_released_edges = 0;
  bit busy_seen = 0;
  int busy_cycle = 0;
  int idle_cycles = 0;

  // interface rule state
  bit previous_valid = 0;
  bit subcarrier_seen [SUBCARRIERS];
  int subcarrier_cycle [SUBCARRIERS];
  bit visit_seen [SUBCARRIERS];
  int visit_previous [SUBCARRIERS];
  int activations_sent [SUBCARRIERS];
  bit mask_sent [SUBCARRIERS];
  bit wheel_known = 0;
  int wheel_offset = 0;

  // reset windows of the current bench action
  bit window_known = 0;
  int window_first_edge = 0;
  int first_accepted_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == REPORT_LIMIT)
      $display("ERROR limit reached, later errors are only counted");
  endfunction

  function automatic string describe(logic [7:0] tag, logic [223:0] data);
    return $sformatf("subcarrier %0d visit %0d data %h", tag[2:0], tag[7:3], data);
  endfunction

  // clocks
  // Edges are placed from absolute times, so rounding to the time precision never accumulates.
  initial begin : eq_clock
    int edge_count;
    edge_count = 0;
    wait (settings_ready);
    if (!scan_run) forever begin
      edge_count++;
      #(edge_count * eq_period / 2.0 - $realtime);
      eq_clk = !eq_clk;
    end
  end

  initial begin : ch_clock
    int edge_count;
    edge_count = 0;
    wait (settings_ready);
    #(CH_CLOCK_OFFSET);
    if (!scan_run) forever begin
      edge_count++;
      #(CH_CLOCK_OFFSET + edge_count * ch_period / 2.0 - $realtime);
      ch_clk = !ch_clk;
    end
  end

  initial begin : scan_clock
    int edge_count;
    edge_count = 0;
    wait (settings_ready);
    if (scan_run) forever begin
      edge_count++;
      #(edge_count * SCAN_PERIOD / 2.0 - $realtime);
      scan_clk = !scan_clk;
    end
  end

  always @(posedge ch_domain_clk)
    ch_edges <= ch_edges + 1;

  // eq reset age, for the outputs that a reset must cut off
  always @(posedge eq_domain_clk)
    if (!eq_rst_n) begin
      eq_reset_edges <= eq_reset_edges + 1;
      eq_released_edges <= 0;
    end else begin
      eq_reset_edges <= 0;
      eq_released_edges <= eq_released_edges + 1;
    end

  // run table
  task automatic configure_run();
    for (int p = 0; p < MAX_PHASES; p++)
      action_after[p] = NO_RESET;
    phase_count = 1;
    ch_period = 1.0;
    case_name = test_name;
    case (test_name)
      "workload": begin
        figure_name = "sustained_mbaud";
        figure_minimum = 4000;
      end
      "capacity": begin
        ch_period = eq_period;
        figure_name = "capacity_mbaud";
        figure_minimum = 4500;
      end
      "idle", "bringup", "deactivate", "rotation": ;
      "scan": begin
        case_name = "bringup";
        scan_run = 1;
        edge_clock = "scan_clk";
        scan_mode = 1;
        eq_period = SCAN_PERIOD;
        ch_period = SCAN_PERIOD;
      end
      "sparse":
        phase_count = 2;
      "eq_reset": begin
        phase_count = 3;
        action_after[0] = EQ_HELD;
        action_after[1] = EQ_PULSE;
      end
      "ch_reset": begin
        phase_count = 3;
        action_after[0] = CH_HELD;
        action_after[1] = CH_PULSE;
      end
      "overlap": begin
        phase_count = 3;
        action_after[0] = EQ_RELEASED_FIRST;
        action_after[1] = CH_RELEASED_FIRST;
      end
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        phase_count = 0;
      end
    endcase
    phase_segment[0] = 0;
    for (int p = 1; p < MAX_PHASES; p++)
      phase_segment[p] = phase_segment[p-1] + (action_after[p-1] != NO_RESET ? 1 : 0);
  endtask

  // vector loading
  task automatic load_vectors();
    string folder;
    string file_names [2] = '{"stimulus.hex", "expected.hex"};
    int handle;
    int phase;
    folder = {"tests/cases/", case_name};
    foreach (file_names[f]) begin
      handle = $fopen({folder, "/", file_names[f]}, "r");
      if (handle == 0)
        fail($sformatf("%s/%s is missing", folder, file_names[f]));
      else
        $fclose(handle);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
    if ($isunknown(stimulus[0]) || stimulus_count < 1 || stimulus_count >= STIMULUS_DEPTH) begin
      fail($sformatf("%s/stimulus.hex: bad entry count", folder));
      stimulus_count = 0;
    end
    if ($isunknown(expected[0]) || expected_count < 0 || expected_count >= EXPECTED_DEPTH) begin
      fail($sformatf("%s/expected.hex: bad entry count", folder));
      expected_count = 0;
    end

    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_first[p] = -1;
      phase_last[p] = -1;
    end
    for (int i = 1; i <= stimulus_count; i++) begin
      phase = int'(stimulus[i][207:200]);
      if ($isunknown(stimulus[i]) || phase >= phase_count || (i > 1 && phase < int'(stimulus[i-1][207:200]))) begin
        fail($sformatf("stimulus entry %0d: bad phase or missing entry", i));
        stimulus_count = i - 1;
        break;
      end
      if (phase_first[phase] < 0)
        phase_first[phase] = i;
      phase_last[phase] = i;
    end
    for (int p = 0; p < phase_count; p++)
      if (phase_first[p] < 0)
        fail($sformatf("stimulus has no entry in phase %0d", p));

    for (int i = 1; i <= expected_count; i++) begin
      phase = int'(expected[i][239:232]);
      if ($isunknown(expected[i]) || phase >= phase_count) begin
        fail($sformatf("expected entry %0d: bad phase or missing entry", i));
        break;
      end
      expected_queue[phase_segment[phase]][expected[i][226:224]].push_back(i);
      if (expected[i][240])
        required_left++;
    end
    $display("run %s: %0d transfers, %0d expected outputs (%0d required), %s", test_name, stimulus_count,
             expected_count, required_left,
             scan_run ? $sformatf("scan_clk %0.4f ns, eq_clk and ch_clk stopped", SCAN_PERIOD) :
                        $sformatf("eq_clk %0.4f ns, ch_clk %0.4f ns", eq_period, ch_period));
  endtask

  // transfers
  // Inputs change at the falling edge of ch_clk, so a drive made there is sampled at edge ch_edges + 1.
  function automatic void drive(input bit valid, input logic [7:0] tag, input logic [191:0] data);
    ch_valid = valid;
    ch_tag = valid ? tag : 8'd0;
    ch_data = valid ? data : 192'd0;
  endfunction

  task automatic drive_idle();
    @(negedge ch_domain_clk);
    drive(0, 0, 0);
  endtask

  // Drives idle cycles up to the given edge and the transfer at it, or reports that the edge has passed.
  task automatic drive_at(input int sample_edge, input logic [7:0] tag, input logic [191:0] data, output bit on_time);
    forever begin
      @(negedge ch_domain_clk);
      if (ch_edges + 1 >= sample_edge)
        break;
      drive(0, 0, 0);
    end
    on_time = (ch_edges + 1 == sample_edge);
    drive(on_time, tag, data);
  endtask

  // Drives one transfer, after its gap or at a given edge. With stop_at_window set, it gives up two edges ahead
  // of the reset window, leaving the last dropped edge to the probe, and returns 0.
  task automatic send(input int index, input int sample_edge, input bit stop_at_window, output bit sent);
    int           gap;
    logic [7:0]   tag;
    logic [191:0] data;
    gap = int'(stimulus[index][223:208]);
    tag = stimulus[index][199:192];
    data = stimulus[index][191:0];
    sent = 0;
    if (sample_edge > 0) begin
      drive_at(sample_edge, tag, data, sent);
      if (!sent)
        fail($sformatf("transfer %0d missed %s edge %0d", index, edge_clock, sample_edge));
    end else begin
      for (int cycle = 0; cycle <= gap; cycle++) begin
        @(negedge ch_domain_clk);
        if (stop_at_window && window_known && ch_edges + 3 >= window_first_edge) begin
          drive(0, 0, 0);
          return;
        end
        drive(cycle == gap, tag, data);
      end
      sent = 1;
    end

    // stimulus that can lead to a visit, for the idle check
    if (tag[7] ? data[0] : mask_sent[tag[2:0]]) begin
      busy_seen = 1;
      busy_cycle = eq_cycle;
    end

    // bench's view of the mask, for the visit number rule
    if (tag[7]) begin
      if (data[0] && !mask_sent[tag[2:0]])
        activations_sent[tag[2:0]]++;
      mask_sent[tag[2:0]] = data[0];
    end else begin
      if (first_block_edge < 0)
        first_block_edge = ch_edges + 1;
      last_block_edge = ch_edges + 1;
    end
  endtask

  task automatic send_range(input int first, input int last, input bit stop_at_window);
    bit sent;
    for (int i = first; i <= last; i++) begin
      send(i, 0, stop_at_window, sent);
      if (!sent)
        return;
    end
  endtask

  // resets
  task automatic hold_eq_reset(input int cycles);
    @(negedge eq_domain_clk);
    eq_rst_n = 0;
    $display("eq_rst_n asserted after %s edge %0d", edge_clock, ch_edges);
    repeat (cycles)
      @(negedge eq_domain_clk);
  endtask

  task automatic hold_ch_reset(input int cycles);
    @(negedge ch_domain_clk);
    ch_rst_n = 0;
    $display("ch_rst_n asserted after %s edge %0d", edge_clock, ch_edges);
    repeat (cycles)
      @(negedge ch_domain_clk);
  endtask

  // Records the window of a release that has just happened, keeping the earliest opening and latest close.
  task automatic note_release(input bit eq_side);
    int first;
    int accepted;
    $display("%s released after %s edge %0d", eq_side ? "eq_rst_n" : "ch_rst_n", edge_clock, ch_edges);
    first = ch_edges + (eq_side ? EQ_WINDOW_FIRST : CH_WINDOW_FIRST);
    accepted = ch_edges + (eq_side ? EQ_WINDOW_LAST : CH_WINDOW_LAST) + 1;
    if (!window_known || first < window_first_edge)
      window_first_edge = first;
    if (accepted > first_accepted_edge)
      first_accepted_edge = accepted;
    window_known = 1;
  endtask

  // The reset starts just after an output, so that the visits issued behind it are still in flight.
  task automatic apply_reset(input reset_action_t action, input int next_segment);
    for (int cycle = 0; cycle < 4 * WHEEL_CYCLES; cycle++) begin
      @(negedge eq_domain_clk);
      if (cr_valid === 1'b1)
        break;
    end
    start_segment(next_segment);
    window_known = 0;
    first_accepted_edge = 0;
    case (action)
      EQ_HELD, EQ_PULSE: begin
        hold_eq_reset(action == EQ_HELD ? 20 : 1);
        eq_rst_n = 1;
        note_release(1);
      end
      CH_HELD, CH_PULSE: begin
        hold_ch_reset(action == CH_HELD ? 20 : 1);
        ch_rst_n = 1;
        note_release(0);
      end
      EQ_RELEASED_FIRST: begin
        hold_eq_reset(2);
        hold_ch_reset(3);
        repeat (6)
          @(negedge eq_domain_clk);
        eq_rst_n = 1;
        note_release(1);
        repeat (5)
          @(negedge ch_domain_clk);
        ch_rst_n = 1;
        note_release(0);
      end
      CH_RELEASED_FIRST: begin
        hold_eq_reset(2);
        hold_ch_reset(8);
        ch_rst_n = 1;
        note_release(0);
        repeat (5)
          @(negedge eq_domain_clk);
        eq_rst_n = 1;
        note_release(1);
      end
      default: ;
    endcase
  endtask

  // Probe of the reset window
  // An activation packet goes in at the last edge before the window, for a subcarrier that the next segment
  // never uses, and two blocks for it follow the segment's first transfer. The packet must be dropped, and the
  // reset must have cleared the mask, so any output of that subcarrier is unexpected.
  function automatic int probe_subcarrier(input int segment);
    bit used [SUBCARRIERS];
    for (int s = 0; s < SUBCARRIERS; s++)
      used[s] = 0;
    for (int i = 1; i <= stimulus_count; i++)
      if (phase_segment[int'(stimulus[i][207:200])] == segment)
        used[stimulus[i][194:192]] = 1;
    for (int s = 0; s < SUBCARRIERS; s++)
      if (!used[s])
        return s;
    return -1;
  endfunction

  task automatic send_probe_packet(input int s);
    bit on_time;
    drive_at(window_first_edge - 1, {5'b10000, 3'(s)}, {166'd0, 16'd0, 4'd3, 4'd11, 1'b0, 1'b1}, on_time);
    if (!on_time)
      fail("probe packet missed its edge");
  endtask

  task automatic send_probe_blocks(input int s);
    repeat (2) begin
      @(negedge ch_domain_clk);
      drive(1, {5'd0, 3'(s)}, {16{12'h3c5}});
    end
  endtask

  // Moves the output checks to the next segment when a reset starts. A visit issued before the reset may
  // still leave shortly after it, so an output that continues the previous segment's prefix is taken as late
  // for a limited time and until the new segment's first output of that subcarrier.
  task automatic start_segment(input int segment);
    previous_segment = output_segment;
    output_segment = segment;
    reset_start_cycle = eq_cycle;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      segment_output_seen[s] = 0;
      visit_seen[s] = 0;
      activations_sent[s] = 0;
      mask_sent[s] = 0;
    end
  endtask

  // output checks
  task automatic check_output();
    int           s;
    int           visit;
    int           index;
    int           offset;
    int           segment;
    logic [7:0]   expected_tag;
    logic [223:0] expected_data;

    outputs_seen++;
    if (previous_valid)
      fail("cr_valid high in two consecutive cycles");
    if (eq_reset_edges >= 2)
      fail("cr_valid high while eq_rst_n is held");
    if ($isunknown({cr_tag, cr_data})) begin
      fail($sformatf("unknown bits on cr_tag %h or cr_data %h", cr_tag, cr_data));
      return;
    end
    s = int'(cr_tag[2:0]);
    visit = int'(cr_tag[7:3]);

    // spacing of one subcarrier's visits
    if (subcarrier_seen[s] && eq_cycle - subcarrier_cycle[s] < VISIT_SPACING)
      fail($sformatf("subcarrier %0d outputs %0d cycles apart", s, eq_cycle - subcarrier_cycle[s]));
    subcarrier_seen[s] = 1;
    subcarrier_cycle[s] = eq_cycle;

    // wheel order
    offset = int'((eq_cycle - 2 * s) % WHEEL_CYCLES);
    if (wheel_known && offset != wheel_offset)
      fail($sformatf("subcarrier %0d output off its wheel slot by %0d cycles", s,
                     (offset - wheel_offset + WHEEL_CYCLES) % WHEEL_CYCLES));
    wheel_known = 1;
    wheel_offset = offset;

    // late output of the segment cut by the reset
    segment = output_segment;
    if (previous_segment >= 0 && !segment_output_seen[s] && eq_cycle - reset_start_cycle <= LATE_OUTPUT_LIMIT &&
        expected_queue[previous_segment][s].size() > 0) begin
      index = expected_queue[previous_segment][s][0];
      if (cr_tag === expected[index][231:224] && cr_data === expected[index][223:0])
        segment = previous_segment;
    end

    // visit number
    // A visit still in the pipeline at an activation keeps counting, so 0 is taken as a restart only when
    // counting on does not fit.
    if (segment == output_segment) begin
      segment_output_seen[s] = 1;
      if (!visit_seen[s]) begin
        if (visit != 0)
          fail($sformatf("subcarrier %0d first visit number %0d after activation", s, visit));
      end else if (visit != (visit_previous[s] + 1) % 32) begin
        if (visit == 0 && activations_sent[s] > 0)
          activations_sent[s]--;
        else
          fail($sformatf("subcarrier %0d visit number %0d after %0d", s, visit, visit_previous[s]));
      end
      visit_seen[s] = 1;
      visit_previous[s] = visit;
    end

    // expected entry
    if (expected_queue[segment][s].size() == 0) begin
      fail($sformatf("unexpected output, %s", describe(cr_tag, cr_data)));
      return;
    end
    index = expected_queue[segment][s].pop_front();
    if (expected[index][240])
      required_left--;
    expected_tag = expected[index][231:224];
    expected_data = expected[index][223:0];
    if (cr_tag !== expected_tag || cr_data !== expected_data)
      fail($sformatf("output mismatch at expected entry %0d (phase %0d)\n  seen     %s\n  expected %s", index,
                     expected[index][239:232], describe(cr_tag, cr_data), describe(expected_tag, expected_data)));
    else
      outputs_matched++;
  endtask

  always @(negedge eq_domain_clk) begin
    if (eq_reset_edges > 0)
      wheel_known = 0;
    if (judging) begin
      eq_cycle++;
      if ($isunknown(cr_valid))
        fail("cr_valid unknown after reset");
      else if (cr_valid) begin
        check_output();
        last_output_cycle = eq_cycle;
      end
      previous_valid = (cr_valid === 1'b1);
    end
  end

  // idle macros
  // With every subcarrier inactive in the bench's own stimulus and the pipeline drained, no macro may be
  // enabled. The macro models count their enables, because a path to the enable pins would exist in the RTL
  // only.
  function automatic bit idle_expected();
    if (!eq_rst_n || eq_released_edges < RELEASE_CYCLES)
      return 0;
    foreach (mask_sent[s])
      if (mask_sent[s])
        return 0;
    return !busy_seen || eq_cycle - busy_cycle >= IDLE_DRAIN_CYCLES;
  endfunction

  int macro_enables_seen = 0;

  always @(negedge eq_domain_clk) begin
    int enables;
    enables = fakeregfile_32x46_activity::enables + fakeregfile_64x64_activity::enables;
    if (judging && idle_expected()) begin
      idle_cycles++;
      if (enables != macro_enables_seen)
        fail($sformatf("macros enabled (%0d enables) while every subcarrier is inactive",
                       enables - macro_enables_seen));
    end
    macro_enables_seen = enables;
  end

  // output between visits
  // Every edge that sees eq_rst_n low clears cr_tag, so a visit cut off by the reset changes it without
  // cr_valid. From then until the first visit after the release cr_tag must stay 0 and cr_data is undefined.
  // Otherwise both outputs keep the last visit's values, through a ch_rst_n too.
  bit           tag_cleared = 0;
  bit           data_loaded = 0;
  bit           output_known = 0;
  logic [7:0]   held_tag;
  logic [223:0] held_data;

  always @(negedge eq_domain_clk) begin
    if (judging) begin
      if (eq_reset_edges > 0) begin
        tag_cleared = 1;
        data_loaded = 0;
        if (cr_tag !== 8'd0)
          fail($sformatf("cr_tag %h while eq_rst_n is low, expected 0", cr_tag));
      end else if (cr_valid === 1'b1) begin
        tag_cleared = 0;
        data_loaded = 1;
      end else begin
        if (tag_cleared && cr_tag !== 8'd0)
          fail($sformatf("cr_tag %h after the release of eq_rst_n and before the first visit, expected 0", cr_tag));
        else if (!tag_cleared && output_known && cr_tag !== held_tag)
          fail($sformatf("cr_tag changed from %h to %h between visits, with cr_valid low", held_tag, cr_tag));
        if (data_loaded && cr_data !== held_data)
          fail($sformatf("cr_data changed between visits, with cr_valid low\n  was %h\n  now %h", held_data,
                         cr_data));
      end
      held_tag = cr_tag;
      held_data = cr_data;
      output_known = 1;
    end
  end

  // end of run
  task automatic finish_run();
    real input_ns;
    real rate;
    int  index;
    for (int segment = 0; segment < MAX_PHASES; segment++)
      for (int s = 0; s < SUBCARRIERS; s++)
        for (int i = 0; i < expected_queue[segment][s].size(); i++) begin
          index = expected_queue[segment][s][i];
          if (expected[index][240]) begin
            fail($sformatf("required output not seen, expected entry %0d (phase %0d), %s", index,
                           expected[index][239:232], describe(expected[index][231:224], expected[index][223:0])));
            break;
          end
        end

    if (figure_name != "") begin
      rate = 0.0;
      if (first_block_edge >= 0) begin
        input_ns = real'(last_block_edge - first_block_edge + 1) * ch_period;
        rate = 8.0 * outputs_matched * 1000.0 / input_ns;
      end
      $display("FIGURE %s %0d", figure_name, int'($floor(rate)));
      if ($floor(rate) < figure_minimum)
        fail($sformatf("%s %0.1f is below %0d", figure_name, rate, figure_minimum));
    end

    $display("run %s: %0d outputs, %0d matched, %0d idle cycles checked, %0d errors", test_name, outputs_seen,
             outputs_matched, idle_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  // watchdog
  initial begin : watchdog
    real limit_ns;
    wait (settings_ready);
    limit_ns = 5000.0;
    for (int i = 1; i <= stimulus_count; i++)
      limit_ns += (real'(stimulus[i][223:208]) + 1.0) * ch_period;
    limit_ns = 2.0 * limit_ns + 2.0 * DRAIN_LIMIT * eq_period;
    #(limit_ns);
    fail($sformatf("watchdog fired at %0.1f ns", limit_ns));
    finish_run();
  end

  // replay
  initial begin : replay
    int drain_start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", eq_period))
      eq_period = 0.8888;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      segment_output_seen[s] = 0;
      subcarrier_seen[s] = 0;
      subcarrier_cycle[s] = 0;
      visit_seen[s] = 0;
      visit_previous[s] = 0;
      activations_sent[s] = 0;
      mask_sent[s] = 0;
    end
    // Both resets fall before the first clock edge, so the reset synchronizers clear on that edge of the
    // reset itself and not on a clock edge from whatever state the simulator started in.
    #0.001;
    eq_rst_n = 0;
    ch_rst_n = 0;
    configure_run();
    if (phase_count > 0)
      load_vectors();
    settings_ready = 1;
    if (errors > 0)
      finish_run();

    // reset with clocks running
    repeat (4)
      @(posedge eq_domain_clk);
    judging = 1;
    repeat (8)
      @(posedge ch_domain_clk);
    window_known = 0;
    first_accepted_edge = 0;
    @(negedge ch_domain_clk);
    ch_rst_n = 1;
    note_release(0);
    @(negedge eq_domain_clk);
    eq_rst_n = 1;
    note_release(1);

    // phases
    for (int p = 0; p < phase_count; p++) begin
      bit sent;
      int middle;
      int probe;
      if (p == 0 || action_after[p-1] != NO_RESET) begin
        probe = probe_subcarrier(phase_segment[p]);
        if (probe >= 0)
          send_probe_packet(probe);
        $display("phase %0d starts at %s edge %0d", p, edge_clock, first_accepted_edge);
        send(phase_first[p], first_accepted_edge, 0, sent);
        if (probe >= 0)
          send_probe_blocks(probe);
        if (phase_first[p] == phase_last[p] && action_after[p] != NO_RESET)
          fail($sformatf("phase %0d has too few transfers to be cut by a reset", p));
      end else
        send(phase_first[p], 0, 0, sent);

      if (action_after[p] == NO_RESET || p == phase_count - 1)
        send_range(phase_first[p] + 1, phase_last[p], 0);
      else begin
        middle = (phase_first[p] + phase_last[p] + 1) / 2;
        send_range(phase_first[p] + 1, middle - 1, 0);
        window_known = 0;
        fork
          apply_reset(action_after[p], phase_segment[p + 1]);
          send_range(middle, phase_last[p], 1);
        join
      end
    end
    drive_idle();

    // drain
    drain_start = eq_cycle;
    forever begin
      @(negedge eq_domain_clk);
      if (required_left == 0 && eq_cycle - last_output_cycle >= QUIET_CYCLES && eq_cycle - drain_start >= QUIET_CYCLES)
        break;
      if (eq_cycle - drain_start >= DRAIN_LIMIT) begin
        fail($sformatf("%0d required outputs still missing %0d cycles after the last transfer", required_left,
                       DRAIN_LIMIT));
        break;
      end
    end
    finish_run();
  end

endmodule
