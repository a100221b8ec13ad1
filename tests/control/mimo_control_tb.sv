// Self-checking test of mimo_control: transfers in, visit descriptors and staging rows out
`timescale 1ns / 100fs

module mimo_control_tb;

  localparam realtime EQ_HALF_PERIOD = 0.4444;
  localparam realtime CH_HALF_PERIOD = 0.5;
  localparam realtime EQ_PERIOD = 2 * EQ_HALF_PERIOD;
  localparam realtime CH_PERIOD = 2 * CH_HALF_PERIOD;
  localparam realtime INPUT_DELAY = 0.45;
  localparam int SKIP_LIMIT = 6;
  localparam int TRIAL_FIRST_EDGE = 8;
  localparam int TRIAL_BLOCK_EDGE = 40;
  localparam int FAILURES_SHOWN = 40;

  // transfer kinds: modelled, expected to be dropped for a full ring, or left to a window trial
  localparam int MODELLED = 0;
  localparam int FULL_DROP = 1;
  localparam int TRIAL = 2;

  typedef struct {
    bit         packet;
    bit [191:0] data;
  } entry_t;

  typedef struct {
    bit         packet;
    bit [2:0]   subcarrier;
    bit [191:0] data;
    int         kind;
  } transfer_t;

  typedef struct {
    bit [2:0]     subcarrier;
    bit           format;
    bit           mode;
    bit [3:0]     step;
    bit           start;
    bit           history_zero;
    bit [4:0]     count;
    bit           bank;
    logic [191:0] first;
    logic [191:0] second;
  } visit_t;

  // clocks, resets and pins
  logic         eq_clock = 1'b0;
  logic         ch_clock = 1'b0;
  logic         eq_rst_n = 1'b0;
  logic         ch_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         ch_valid = 1'b0;
  logic [7:0]   ch_tag = '0;
  logic [191:0] ch_data = '0;
  logic         visit_valid;
  logic [2:0]   visit_subcarrier;
  logic         visit_format;
  logic         visit_mode;
  logic [3:0]   visit_step;
  logic         visit_start;
  logic         visit_history_zero;
  logic [4:0]   visit_count;
  logic         visit_bank;
  logic [191:0] stage_data;
  logic         eq_reset;

  mimo_control dut (.*);

  always #(EQ_HALF_PERIOD) eq_clock = !eq_clock;
  always #(CH_HALF_PERIOD) ch_clock = !ch_clock;

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= FAILURES_SHOWN)
        $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // expectation
  entry_t ring_entries [8][$];
  visit_t observed [8][$];
  bit     ingress_mask [8];
  bit     ch_open = 1'b0;
  int     staging_reads = 0;
  bit     bank_known [8];
  bit     last_bank [8];

  function automatic bit [191:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [191:0] packet_data(input bit active, input bit format, input bit [3:0] cma_step,
                                             input bit [3:0] dd_step, input bit [15:0] threshold);
    bit [191:0] data = '0;
    data[0] = active;
    data[1] = format;
    data[5:2] = cma_step;
    data[9:6] = dd_step;
    data[25:10] = threshold;
    return data;
  endfunction

  // ingress as the specification's table gives it, for a ch side out of ring reset
  function automatic void model_ingress(input transfer_t transfer);
    if (transfer.kind != MODELLED || !ch_open)
      return;
    if (!transfer.packet && !ingress_mask[transfer.subcarrier])
      return;
    if (transfer.packet)
      ingress_mask[transfer.subcarrier] = transfer.data[0];
    ring_entries[transfer.subcarrier].push_back('{transfer.packet, transfer.data});
  endfunction

  // The slot decisions, run over the entries that a ring accepted in this phase. A packet behind a held
  // block with skip at its limit is taken like a deactivation: the block is discarded.
  function automatic void model_slots(input int s, output visit_t visits [$], output int applies);
    entry_t      entries [$];
    int          head = 0;
    int          skip = 0;
    int          pair;
    bit          active = 1'b0;
    bit          format = 1'b0;
    bit [3:0]    cma_step = '0;
    bit [3:0]    dd_step = '0;
    bit [15:0]   threshold = '0;
    bit [15:0]   count = '0;
    bit          start = 1'b0;
    bit          history_zero = 1'b0;
    entry_t      packet;
    visit_t      visit;
    bit          apply;

    entries = ring_entries[s];
    visits = {};
    applies = 0;
    while (head < entries.size()) begin
      apply = 1'b0;
      pair = head + 1 + skip;
      if (entries[head].packet) begin
        packet = entries[head];
        apply = 1'b1;
        head++;
      end else if (!active) begin
        head++;
      end else if (pair >= entries.size()) begin
        break;
      end else if (!entries[pair].packet) begin
        visit.subcarrier = 3'(s);
        visit.format = format;
        visit.mode = count >= threshold;
        visit.step = visit.mode ? dd_step : cma_step;
        visit.start = start;
        visit.history_zero = history_zero;
        visit.count = count[4:0];
        visit.bank = 1'b0;
        visit.first = entries[head].data;
        visit.second = entries[pair].data;
        visits.push_back(visit);
        if (count != 16'hffff)
          count++;
        start = 1'b0;
        history_zero = 1'b0;
        head = pair + 1;
        skip = 0;
      end else if (!entries[pair].data[0] || skip == SKIP_LIMIT) begin
        packet = entries[pair];
        apply = 1'b1;
        head = pair + 1;
        skip = 0;
      end else begin
        packet = entries[pair];
        apply = 1'b1;
        skip++;
      end

      if (apply) begin
        applies++;
        if (packet.data[0] && !active) begin
          count = '0;
          start = 1'b1;
          history_zero = 1'b1;
        end
        active = packet.data[0];
        format = packet.data[1];
        cma_step = packet.data[5:2];
        dd_step = packet.data[9:6];
        threshold = packet.data[25:10];
      end
    end
  endfunction

  function automatic bit same_visit(input visit_t seen, input visit_t expected);
    return seen.subcarrier == expected.subcarrier && seen.format == expected.format &&
           seen.mode == expected.mode && seen.step == expected.step && seen.start == expected.start &&
           seen.history_zero == expected.history_zero && seen.count == expected.count &&
           seen.first === expected.first && seen.second === expected.second;
  endfunction

  function automatic string describe(input visit_t visit);
    return $sformatf("sc %0d fmt %0d mode %0d step %0d start %0d hz %0d count %0d b1 %h.. b2 %h..",
                     visit.subcarrier, visit.format, visit.mode, visit.step, visit.start, visit.history_zero,
                     visit.count, visit.first[191:160], visit.second[191:160]);
  endfunction

  // complete: every expected visit seen and nothing else; otherwise what was seen must be a prefix
  function automatic void end_phase(input string name, input bit complete);
    visit_t expected [$];
    int     applies;
    int     all_applies = 0;
    int     all_visits = 0;
    bit     ok;
    for (int s = 0; s < 8; s++) begin
      model_slots(s, expected, applies);
      all_applies += applies;
      all_visits += expected.size();
      if (complete)
        ok = observed[s].size() == expected.size();
      else
        ok = observed[s].size() <= expected.size();
      check(ok, $sformatf("%s: subcarrier %0d has %0d visits, expected %0d%s", name, s, observed[s].size(),
                          expected.size(), complete ? "" : " at most"));
      for (int i = 0; i < observed[s].size() && i < expected.size(); i++)
        check(same_visit(observed[s][i], expected[i]),
              $sformatf("%s: visit %0d of subcarrier %0d\n  seen     %s\n  expected %s", name, i, s,
                        describe(observed[s][i]), describe(expected[i])));
    end
    if (complete)
      check(staging_reads == 2 * all_visits + all_applies,
            $sformatf("%s: %0d staging reads, expected %0d", name, staging_reads, 2 * all_visits + all_applies));
    $display("%s: %0d visits and %0d packets applied in the expectation", name, all_visits, all_applies);
  endfunction

  function automatic void begin_phase();
    for (int s = 0; s < 8; s++) begin
      ring_entries[s] = {};
      observed[s] = {};
      ingress_mask[s] = 1'b0;
      bank_known[s] = 1'b0;
    end
    staging_reads = 0;
  endfunction

  // transfer driver, one transfer per ch cycle at the input delay
  transfer_t queue [$];
  int        edges_after_release = 0;
  int        transfer_edge [$];

  always @(posedge ch_clock) begin
    edges_after_release++;
    #(INPUT_DELAY);
    if (queue.size() > 0) begin
      transfer_t transfer;
      transfer = queue.pop_front();
      ch_valid = 1'b1;
      ch_tag = {transfer.packet, 4'($urandom), transfer.subcarrier};
      ch_data = transfer.data;
      model_ingress(transfer);
      if (transfer.kind == TRIAL)
        transfer_edge.push_back(edges_after_release + 1);
    end else begin
      ch_valid = 1'b0;
      ch_tag = 8'($urandom);
      ch_data = random_block();
    end
  end

  task automatic push(input bit packet, input int s, input bit [191:0] data, input int kind = MODELLED);
    queue.push_back('{packet, 3'(s), data, kind});
  endtask

  task automatic wait_queue_below(input int size);
    while (queue.size() >= size)
      @(posedge ch_clock);
  endtask

  task automatic drain(input int extra_eq_cycles);
    wait_queue_below(1);
    repeat (2) @(posedge ch_clock);
    repeat (extra_eq_cycles) @(posedge eq_clock);
  endtask

  // visit monitor
  visit_t  pending_first;
  visit_t  pending_second;
  bit      have_first = 1'b0;
  bit      have_second = 1'b0;
  longint  eq_cycle = 0;
  longint  last_visit_cycle = -100;
  int      wheel_offset = -1;

  function automatic void record(input visit_t visit);
    int s = visit.subcarrier;
    if (bank_known[s])
      check(visit.bank != last_bank[s], $sformatf("bank of subcarrier %0d does not flip", s));
    bank_known[s] = 1'b1;
    last_bank[s] = visit.bank;
    observed[s].push_back(visit);
  endfunction

  always @(posedge eq_clock) begin
    eq_cycle++;
    if (eq_reset) begin
      // a visit issued before an eq reset is cut off by it
      have_first = 1'b0;
      have_second = 1'b0;
      wheel_offset = -1;
    end else begin
      if (dut.read_enable === 1'b1)
        staging_reads++;
      if (have_second) begin
        pending_second.second = stage_data;
        record(pending_second);
        have_second = 1'b0;
      end
      if (have_first) begin
        pending_second = pending_first;
        pending_second.first = stage_data;
        have_first = 1'b0;
        have_second = 1'b1;
      end
      if (visit_valid === 1'b1) begin
        int offset;
        offset = int'((eq_cycle - 2 * longint'(visit_subcarrier)) % 16);
        if (offset < 0)
          offset += 16;
        if (wheel_offset < 0)
          wheel_offset = offset;
        check(offset == wheel_offset, $sformatf("visit of subcarrier %0d off its wheel slot", visit_subcarrier));
        check(eq_cycle - last_visit_cycle >= 2, "two visit descriptors in successive cycles");
        last_visit_cycle = eq_cycle;
        pending_first.subcarrier = visit_subcarrier;
        pending_first.format = visit_format;
        pending_first.mode = visit_mode;
        pending_first.step = visit_step;
        pending_first.start = visit_start;
        pending_first.history_zero = visit_history_zero;
        pending_first.count = visit_count;
        pending_first.bank = visit_bank;
        have_first = 1'b1;
      end else begin
        check(visit_valid === 1'b0, "visit_valid unknown");
      end
    end
  end

  // Gray steps: a ring pointer leaves its domain with at most one Gray step per cycle, except while the
  // reading domain is in ring reset and ignores it. This reads the pointer registers inside the design.
  logic [31:0] last_read_gray = '0;
  logic [31:0] last_write_gray = '0;
  bit          gray_checks_on = 1'b0;

  function automatic bit gray_steps(input logic [31:0] now, input logic [31:0] previous);
    for (int s = 0; s < 8; s++)
      if ($countones(now[4*s +: 4] ^ previous[4*s +: 4]) > 1)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge eq_clock) begin
    if (gray_checks_on && dut.ch_ring_reset === 1'b0 && dut.read_pointers_gray != last_read_gray)
      check(gray_steps(dut.read_pointers_gray, last_read_gray), "read pointer leaves in more than one Gray step");
    last_read_gray = dut.read_pointers_gray;
  end

  always @(posedge ch_clock) begin
    if (gray_checks_on && dut.eq_ring_reset === 1'b0 && dut.write_pointers_gray != last_write_gray)
      check(gray_steps(dut.write_pointers_gray, last_write_gray), "write pointer leaves in more than one Gray step");
    last_write_gray = dut.write_pointers_gray;
  end

  // stimulus pieces
  task automatic activate(input int s, input bit format, input int cma_step, input int dd_step, input int threshold);
    push(1'b1, s, packet_data(1'b1, format, 4'(cma_step), 4'(dd_step), 16'(threshold)));
  endtask

  task automatic activate_all();
    for (int s = 0; s < 8; s++)
      activate(s, s[2], s, 15 - s, s);
  endtask

  task automatic round_robin(input int rounds);
    for (int r = 0; r < rounds; r++)
      for (int s = 0; s < 8; s++)
        push(1'b0, s, random_block());
    wait_queue_below(1);
  endtask

  bit traffic_stop = 1'b0;

  // full-rate blocks for every subcarrier, with now and then a packet that keeps its subcarrier active
  task automatic traffic_until_stopped();
    int round = 0;
    while (!traffic_stop) begin
      for (int s = 0; s < 8 && !traffic_stop; s++) begin
        wait_queue_below(2);
        if (round % 6 == 5 && s == round % 8)
          push(1'b1, s, packet_data(1'b1, 1'b1, 4'($urandom), 4'($urandom), 16'($urandom_range(0, 4))));
        else
          push(1'b0, s, random_block());
      end
      round++;
    end
    wait_queue_below(1);
  endtask

  // bring-up cases, one phase
  task automatic bring_up_cases();
    activate_all();
    round_robin(10);

    // packet at the head of an active subcarrier's ring
    activate(1, 1'b1, 9, 2, 1);
    round_robin(4);

    // a lone block held while an active packet behind it is applied, then paired with the next block
    push(1'b0, 2, random_block());
    push(1'b1, 2, packet_data(1'b1, 1'b0, 4'd12, 4'd3, 16'd20));
    drain(60);
    push(1'b0, 2, random_block());
    push(1'b0, 2, random_block());
    push(1'b0, 2, random_block());
    drain(60);

    // a lone block ahead of a deactivation is discarded, blocks for the inactive subcarrier are dropped
    push(1'b0, 3, random_block());
    push(1'b1, 3, packet_data(1'b0, 1'b1, 4'd1, 4'd1, 16'd0));
    drain(60);
    for (int i = 0; i < 4; i++)
      push(1'b0, 3, random_block());
    activate(3, 1'b0, 7, 8, 2);
    for (int i = 0; i < 6; i++)
      push(1'b0, 3, random_block());
    drain(100);

    // ring full: a held block and six applied packets, then a block that fills the ring; the next three
    // transfers find it full, and the dropped deactivation leaves the ingress mask as it was
    push(1'b0, 4, random_block());
    for (int i = 0; i < 6; i++)
      push(1'b1, 4, packet_data(1'b1, i[0], 4'(i), 4'(i + 4), 16'(i)));
    drain(160);
    push(1'b0, 4, random_block());
    push(1'b0, 4, random_block(), FULL_DROP);
    push(1'b1, 4, packet_data(1'b0, 1'b0, 4'd0, 4'd0, 16'd0), FULL_DROP);
    push(1'b0, 4, random_block(), FULL_DROP);
    drain(60);
    push(1'b0, 4, random_block());
    push(1'b0, 4, random_block());
    drain(60);

    // a lone block and seven active packets fill the ring; the last packet closes the held block
    push(1'b0, 5, random_block());
    for (int i = 0; i < 7; i++)
      push(1'b1, 5, packet_data(1'b1, 1'b1, 4'(i + 1), 4'(14 - i), 16'(3 + i)));
    push(1'b0, 5, random_block(), FULL_DROP);
    drain(200);
    for (int i = 0; i < 4; i++)
      push(1'b0, 5, random_block());
    drain(60);

    // two packets for one subcarrier in a row, applied in order
    push(1'b1, 6, packet_data(1'b1, 1'b0, 4'd1, 4'd2, 16'd0));
    push(1'b1, 6, packet_data(1'b1, 1'b1, 4'd3, 4'd4, 16'd5));
    round_robin(8);
    drain(200);
  endtask

  // resets
  localparam int EQ_DOMAIN = 0;
  localparam int CH_DOMAIN = 1;

  string first_edges_seen [string];

  task automatic set_reset(input int domain, input bit value);
    if (domain == EQ_DOMAIN)
      eq_rst_n = value;
    else
      ch_rst_n = value;
  endtask

  // Reset pins change away from every clock edge, since a simulation has no metastable synchronizer.
  function automatic bit away_from_edges(input realtime t);
    real ch_phase;
    real eq_phase;
    ch_phase = (t - CH_HALF_PERIOD) / CH_PERIOD;
    ch_phase = ch_phase - $floor(ch_phase);
    eq_phase = (t - EQ_HALF_PERIOD) / EQ_PERIOD;
    eq_phase = eq_phase - $floor(eq_phase);
    return ch_phase > 0.03 && ch_phase < 0.97 && eq_phase > 0.04 && eq_phase < 0.96;
  endfunction

  task automatic wait_away_from_edges(input realtime low_time);
    do
      #(0.05 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0);
    while (!away_from_edges($realtime) || !away_from_edges($realtime + low_time));
  endtask

  task automatic release_now();
    edges_after_release = 0;
  endtask

  // Activation packets for subcarriers 0 to 7 at ch edges 8 to 15 after the release, then two blocks for
  // each. Those accepted must form a run up to edge 15 that starts within the window.
  task automatic window_trial(input string name, input int window_first, input int window_last);
    bit [191:0] packets [8];
    bit [191:0] blocks [8][2];
    bit         accepted [8];
    int         first = 0;
    bit         ordered = 1'b1;

    transfer_edge = {};
    wait (edges_after_release == TRIAL_FIRST_EDGE - 1);
    end_phase({name, ", before the reset"}, 1'b0);
    begin_phase();
    for (int s = 0; s < 8; s++) begin
      packets[s] = packet_data(1'b1, s[0], 4'd3, 4'd5, 16'd1);
      push(1'b1, s, packets[s], TRIAL);
    end
    wait (edges_after_release == TRIAL_BLOCK_EDGE - 1);
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < 2; b++) begin
        blocks[s][b] = random_block();
        push(1'b0, s, blocks[s][b], TRIAL);
      end
    drain(100);

    for (int s = 0; s < 8; s++)
      check(transfer_edge[s] == TRIAL_FIRST_EDGE + s, $sformatf("%s: trial packet %0d sent at edge %0d", name, s,
                                                            transfer_edge[s]));
    for (int s = 7; s >= 0; s--) begin
      accepted[s] = observed[s].size() > 0;
      if (accepted[s])
        first = TRIAL_FIRST_EDGE + s;
      if (s < 7 && accepted[s] && !accepted[s+1])
        ordered = 1'b0;
    end
    check(ordered && accepted[7], $sformatf("%s: accepted trial packets do not run up to edge 15", name));
    check(first >= window_first && first <= window_last,
          $sformatf("%s: first accepted edge %0d, window %0d to %0d", name, first, window_first, window_last));
    if (!first_edges_seen.exists(name))
      first_edges_seen[name] = "";
    first_edges_seen[name] = {first_edges_seen[name], $sformatf(" %0d", first)};
    $display("%s: first accepted ch edge after the release is %0d", name, first);

    for (int s = 0; s < 8; s++) begin
      ingress_mask[s] = accepted[s];
      if (accepted[s]) begin
        ring_entries[s].push_back('{1'b1, packets[s]});
        ring_entries[s].push_back('{1'b0, blocks[s][0]});
        ring_entries[s].push_back('{1'b0, blocks[s][1]});
      end
    end
    ch_open = 1'b1;
  endtask

  // A reset of one domain in mid-traffic. What was seen since the last reset is checked as a prefix of
  // the expectation, and the phase after it, from the window trial on, in full.
  task automatic reset_alone(input string name, input int domain, input int low_cycles, input int window_first,
                             input int window_last);
    realtime low_time;
    low_time = low_cycles * (domain == EQ_DOMAIN ? EQ_PERIOD : CH_PERIOD);
    activate_all();
    traffic_stop = 1'b0;
    fork
      traffic_until_stopped();
      begin
        repeat (120 + $urandom_range(0, 15)) @(posedge ch_clock);
        wait_away_from_edges(low_time);
        set_reset(domain, 1'b0);
        ch_open = 1'b0;
        #(low_time);
        set_reset(domain, 1'b1);
        release_now();
        traffic_stop = 1'b1;
      end
    join
    window_trial(name, window_first, window_last);
    for (int s = 0; s < 8; s++)
      if (ingress_mask[s] == 1'b0)
        activate(s, 1'b1, 2, 6, 3);
    round_robin(12);
    drain(200);
    end_phase({name, ", after the reset"}, 1'b1);
  endtask

  // Both resets low together, released in either order; the window is counted from the later release.
  task automatic overlapping(input string name, input bit eq_first_out);
    activate_all();
    traffic_stop = 1'b0;
    fork
      traffic_until_stopped();
      begin
        repeat (100) @(posedge ch_clock);
        wait_away_from_edges(0);
        eq_rst_n = 1'b0;
        ch_open = 1'b0;
        repeat (5) @(posedge ch_clock);
        wait_away_from_edges(0);
        ch_rst_n = 1'b0;
        repeat (10) @(posedge ch_clock);
        wait_away_from_edges(0);
        if (eq_first_out)
          eq_rst_n = 1'b1;
        else
          ch_rst_n = 1'b1;
        repeat (6) @(posedge ch_clock);
        wait_away_from_edges(0);
        eq_rst_n = 1'b1;
        ch_rst_n = 1'b1;
        release_now();
        traffic_stop = 1'b1;
      end
    join
    window_trial(name, 11, 14);
    for (int s = 0; s < 8; s++)
      if (ingress_mask[s] == 1'b0)
        activate(s, 1'b0, 4, 4, 0);
    round_robin(8);
    drain(200);
    end_phase({name, ", after the resets"}, 1'b1);
  endtask

  // The visit counter saturates at 65535, and DD starts when it reaches a threshold of 65535.
  task automatic saturation_run();
    int visits;
    begin_phase();
    ch_open = 1'b1;
    activate(0, 1'b0, 2, 9, 65535);
    for (int i = 0; i < 131074; i++) begin
      push(1'b0, 0, random_block());
      repeat (8) @(posedge ch_clock);
    end
    drain(200);
    visits = observed[0].size();
    check(visits == 65537, $sformatf("saturation: %0d visits", visits));
    if (visits == 65537) begin
      check(observed[0][65534].count == 5'd30 && observed[0][65534].mode == 1'b0 &&
            observed[0][65534].step == 4'd2, "saturation: visit 65535 should be CMA with count 65534");
      check(observed[0][65535].count == 5'd31 && observed[0][65535].mode == 1'b1 &&
            observed[0][65535].step == 4'd9, "saturation: visit 65536 should be DD with count 65535");
      check(observed[0][65536].count == 5'd31 && observed[0][65536].mode == 1'b1,
            "saturation: visit 65537 should still see 65535");
    end
    end_phase("saturation", 1'b1);
  endtask

  // eq_reset follows eq_rst_n: asserted at once, released by the synchronizer
  always @(negedge eq_rst_n) begin
    #0.01;
    check(eq_reset === 1'b1, "eq_reset not asserted with eq_rst_n");
  end

  initial begin
    bit saturation;
    saturation = $test$plusargs("saturation");

    // power-up with both resets low
    repeat (20) @(posedge ch_clock);
    wait_away_from_edges(0);
    eq_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    release_now();
    repeat (4) @(posedge eq_clock);
    check(eq_reset === 1'b0, "eq_reset still high four eq cycles after the release");
    gray_checks_on = 1'b1;
    wait (edges_after_release == 30);

    if (saturation) begin
      saturation_run();
    end else begin
      begin_phase();
      ch_open = 1'b1;
      bring_up_cases();
      end_phase("bring-up", 1'b1);

      reset_alone("ch_rst_n alone", CH_DOMAIN, 20, 11, 12);
      for (int trial = 0; trial < 8; trial++)
        reset_alone("eq_rst_n alone", EQ_DOMAIN, 20, 11, 14);
      reset_alone("ch_rst_n alone", CH_DOMAIN, 20, 11, 12);
      reset_alone("eq_rst_n one-cycle pulse", EQ_DOMAIN, 1, 11, 14);
      reset_alone("ch_rst_n one-cycle pulse", CH_DOMAIN, 1, 11, 12);
      overlapping("overlapping resets, eq released first", 1'b1);
      overlapping("overlapping resets, ch released first", 1'b0);

      foreach (first_edges_seen[name])
        $display("first accepted edges, %s:%s", name, first_edges_seen[name]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mimo_control_tb failed");
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $display("watchdog fired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mimo_control_tb timed out");
  end

endmodule
