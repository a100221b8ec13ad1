// The scheduler walks a 16-cycle wheel of eight two-cycle slots and takes each slot's ring head decision
// three cycles ahead of the visit's tap read. A subcarrier's state is picked in an odd wheel cycle, and its
// head and pair entries are looked up in the next cycle, behind the synchronized write pointer only. The
// decision loads the visit descriptor and the staging reads, and the subcarrier's ring position and visit
// state follow one cycle later, its settings two cycles later from the packet's staging row.
module mimo_scheduler (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         ring_reset,
  input  logic         ring_clear,
  input  logic [31:0]  write_pointers_gray,
  input  logic [63:0]  config_flags,
  input  logic [63:0]  active_flags,
  input  logic [25:0]  packet_data,
  output logic [31:0]  read_pointers_gray,
  output logic         read_enable,
  output logic [5:0]   read_address,
  output logic         visit_valid,
  output logic [2:0]   visit_subcarrier,
  output logic         visit_format,
  output logic         visit_mode,
  output logic [3:0]   visit_step,
  output logic         visit_start,
  output logic         visit_history_zero,
  output logic [4:0]   visit_count,
  output logic         visit_bank
);

  localparam int SUBCARRIERS = 8;
  localparam logic [2:0] SKIP_LIMIT = 3'd6;

  // per-subcarrier state
  logic [3:0]  read_pointer [SUBCARRIERS];
  logic [2:0]  skip [SUBCARRIERS];
  logic [15:0] count [SUBCARRIERS];
  logic        start [SUBCARRIERS];
  logic        history_zero [SUBCARRIERS];
  logic        bank [SUBCARRIERS];
  logic        active [SUBCARRIERS];
  logic        format [SUBCARRIERS];
  logic [3:0]  cma_step [SUBCARRIERS];
  logic [3:0]  dd_step [SUBCARRIERS];
  logic [15:0] threshold [SUBCARRIERS];
  logic [3:0]  write_pointer [SUBCARRIERS];

  // wheel
  logic [3:0] wheel;
  logic [7:0] pick_select;

  // pick stage
  logic [3:0]  picked_read_pointer;
  logic [3:0]  picked_write_pointer;
  logic [2:0]  picked_skip;
  logic [15:0] picked_count;
  logic [15:0] picked_threshold;
  logic        picked_start;
  logic        picked_history_zero;
  logic        picked_bank;
  logic        picked_active;
  logic        picked_format;
  logic [3:0]  picked_cma_step;
  logic [3:0]  picked_dd_step;
  logic        pick_valid;
  logic [2:0]  pick_subcarrier;
  logic [3:0]  pick_read_pointer;
  logic [3:0]  pick_write_pointer;
  logic [2:0]  pick_skip;
  logic [2:0]  pick_pair_slot;
  logic [15:0] pick_count;
  logic [15:0] pick_threshold;
  logic        pick_start;
  logic        pick_history_zero;
  logic        pick_bank;
  logic        pick_active;
  logic        pick_format;
  logic [3:0]  pick_cma_step;
  logic [3:0]  pick_dd_step;

  // look stage
  logic [3:0]  occupancy;
  logic        head_written;
  logic        pair_written;
  logic [5:0]  head_row;
  logic [5:0]  pair_row;
  logic        pick_mode;
  logic        look_valid;
  logic [2:0]  look_subcarrier;
  logic        look_head_written;
  logic        look_head_config;
  logic        look_head_active;
  logic        look_pair_written;
  logic        look_pair_config;
  logic        look_pair_active;
  logic [2:0]  look_head_slot;
  logic [2:0]  look_pair_slot;
  logic [3:0]  look_after_head;
  logic [3:0]  look_after_pair;
  logic [3:0]  look_read_pointer;
  logic [2:0]  look_skip;
  logic [15:0] look_count;
  logic        look_start;
  logic        look_history_zero;
  logic        look_bank;
  logic        look_active;
  logic        look_format;
  logic        look_mode;
  logic [3:0]  look_step;

  // decision
  logic        decide;
  logic        head_block;
  logic        apply_head;
  logic        discard_head;
  logic        pair_ready;
  logic        pair_closes;
  logic        visit;
  logic        discard_and_apply;
  logic        apply_behind;
  logic        apply_packet;
  logic        packet_active;
  logic        activation;
  logic        state_update;
  logic [3:0]  new_read_pointer;
  logic [15:0] visit_count_next;
  logic [15:0] new_count;
  logic [2:0]  first_slot;

  // update stages
  logic        update_valid;
  logic [2:0]  update_subcarrier;
  logic [3:0]  update_read_pointer;
  logic [2:0]  update_skip;
  logic [15:0] update_count;
  logic        update_start;
  logic        update_history_zero;
  logic        update_bank;
  logic        update_apply;
  logic [2:0]  update_pair_slot;
  logic        apply_valid;
  logic [2:0]  apply_subcarrier;
  logic [7:0]  state_enables;
  logic [7:0]  settings_enables;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // per-subcarrier state
  assign state_enables = update_valid ? 8'b1 << update_subcarrier : 8'b0;
  assign settings_enables = apply_valid ? 8'b1 << apply_subcarrier : 8'b0;

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : subcarrier
    mimo_subcarrier_state u_state (
      .clock                 (clock),
      .scan_en               (scan_en),
      .state_clear           (ring_clear),
      .state_enable          (state_enables[s]),
      .new_read_pointer      (update_read_pointer),
      .new_skip              (update_skip),
      .new_count             (update_count),
      .new_start             (update_start),
      .new_history_zero      (update_history_zero),
      .new_bank              (update_bank),
      .settings_clear        (ring_reset),
      .settings_enable       (settings_enables[s]),
      .new_active            (packet_data[0]),
      .new_format            (packet_data[1]),
      .new_cma_step          (packet_data[5:2]),
      .new_dd_step           (packet_data[9:6]),
      .new_threshold         (packet_data[25:10]),
      .read_pointer          (read_pointer[s]),
      .read_pointer_gray     (read_pointers_gray[4*s +: 4]),
      .skip                  (skip[s]),
      .count                 (count[s]),
      .start                 (start[s]),
      .history_zero          (history_zero[s]),
      .bank                  (bank[s]),
      .active                (active[s]),
      .format                (format[s]),
      .cma_step              (cma_step[s]),
      .dd_step               (dd_step[s]),
      .threshold             (threshold[s])
    );

    assign write_pointer[s] = gray_to_binary(write_pointers_gray[4*s +: 4]);
  end

  // wheel
  always_ff @(posedge clock) begin
    if (reset)
      wheel <= '0;
    else
      wheel <= wheel + 4'd1;
  end

  // pick
  // Slot s is picked in wheel cycle 2s-5, so the odd wheel cycle w serves subcarrier w/2 + 3. The one-hot
  // select has its own register, because it fans out to every per-subcarrier field.
  always_ff @(posedge clock) begin
    if (reset)
      pick_select <= 8'b0000_1000;
    else if (wheel[0])
      pick_select <= {pick_select[6:0], pick_select[7]};
  end

  always_comb begin
    picked_read_pointer = '0;
    picked_write_pointer = '0;
    picked_skip = '0;
    picked_count = '0;
    picked_threshold = '0;
    picked_start = 1'b0;
    picked_history_zero = 1'b0;
    picked_bank = 1'b0;
    picked_active = 1'b0;
    picked_format = 1'b0;
    picked_cma_step = '0;
    picked_dd_step = '0;
    for (int i = 0; i < SUBCARRIERS; i++) begin
      if (pick_select[i]) begin
        picked_read_pointer |= read_pointer[i];
        picked_write_pointer |= write_pointer[i];
        picked_skip |= skip[i];
        picked_count |= count[i];
        picked_threshold |= threshold[i];
        picked_start |= start[i];
        picked_history_zero |= history_zero[i];
        picked_bank |= bank[i];
        picked_active |= active[i];
        picked_format |= format[i];
        picked_cma_step |= cma_step[i];
        picked_dd_step |= dd_step[i];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      pick_valid <= 1'b0;
    else
      pick_valid <= wheel[0] & !ring_reset;
  end

  always_ff @(posedge clock) begin
    pick_subcarrier <= wheel[3:1] + 3'd3;
    pick_read_pointer <= picked_read_pointer;
    pick_write_pointer <= picked_write_pointer;
    pick_skip <= picked_skip;
    pick_pair_slot <= picked_read_pointer[2:0] + picked_skip + 3'd1;
    pick_count <= picked_count;
    pick_threshold <= picked_threshold;
    pick_start <= picked_start;
    pick_history_zero <= picked_history_zero;
    pick_bank <= picked_bank;
    pick_active <= picked_active;
    pick_format <= picked_format;
    pick_cma_step <= picked_cma_step;
    pick_dd_step <= picked_dd_step;
  end

  // look up the head and pair entries
  assign occupancy = pick_write_pointer - pick_read_pointer;
  assign head_written = occupancy != 4'd0;
  assign pair_written = occupancy > {1'b0, pick_skip} + 4'd1;
  assign head_row = {pick_subcarrier, pick_read_pointer[2:0]};
  assign pair_row = {pick_subcarrier, pick_pair_slot};
  assign pick_mode = pick_count >= pick_threshold;

  always_ff @(posedge clock) begin
    if (reset)
      look_valid <= 1'b0;
    else
      look_valid <= pick_valid & !ring_reset;
  end

  // The flags are written on ch_clk. Each is read only when the synchronized write pointer shows its row
  // written, so the AND with that qualifier keeps a changing flag away from these registers.
  always_ff @(posedge clock) begin
    look_subcarrier <= pick_subcarrier;
    look_head_written <= head_written;
    look_head_config <= head_written & config_flags[head_row];
    look_head_active <= head_written & active_flags[head_row];
    look_pair_written <= pair_written;
    look_pair_config <= pair_written & config_flags[pair_row];
    look_pair_active <= pair_written & active_flags[pair_row];
    look_head_slot <= pick_read_pointer[2:0];
    look_pair_slot <= pick_pair_slot;
    look_after_head <= pick_read_pointer + 4'd1;
    look_after_pair <= pick_read_pointer + {1'b0, pick_skip} + 4'd2;
    look_read_pointer <= pick_read_pointer;
    look_skip <= pick_skip;
    look_count <= pick_count;
    look_start <= pick_start;
    look_history_zero <= pick_history_zero;
    look_bank <= pick_bank;
    look_active <= pick_active;
    look_format <= pick_format;
    look_mode <= pick_mode;
    look_step <= pick_mode ? pick_dd_step : pick_cma_step;
  end

  // slot decision
  assign decide = look_valid & !ring_reset;
  assign head_block = look_head_written & !look_head_config;
  assign apply_head = decide & look_head_config;
  assign discard_head = decide & head_block & !look_active;
  assign pair_ready = decide & head_block & look_active & look_pair_written;
  assign visit = pair_ready & !look_pair_config;

  // A packet behind a held block with skip at its limit fills the ring. It is treated like a deactivation
  // (the block is discarded), since no block can arrive to pair with the held one.
  assign pair_closes = !look_pair_active | (look_skip == SKIP_LIMIT);
  assign discard_and_apply = pair_ready & look_pair_config & pair_closes;
  assign apply_behind = pair_ready & look_pair_config & !pair_closes;

  assign apply_packet = apply_head | discard_and_apply | apply_behind;
  assign packet_active = apply_head ? look_head_active : look_pair_active;
  assign activation = apply_packet & packet_active & !look_active;
  assign state_update = apply_head | discard_head | visit | discard_and_apply | apply_behind;

  always_comb begin
    if (apply_head || discard_head)
      new_read_pointer = look_after_head;
    else if (visit || discard_and_apply)
      new_read_pointer = look_after_pair;
    else
      new_read_pointer = look_read_pointer;
  end

  // visit counter, saturating
  assign visit_count_next = (look_count == 16'hffff) ? look_count : look_count + 16'd1;

  always_comb begin
    if (activation)
      new_count = '0;
    else if (visit)
      new_count = visit_count_next;
    else
      new_count = look_count;
  end

  assign first_slot = (discard_and_apply | apply_behind) ? look_pair_slot : look_head_slot;

  // visit descriptor
  always_ff @(posedge clock) begin
    if (reset)
      visit_valid <= 1'b0;
    else
      visit_valid <= visit;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      visit_subcarrier <= '0;
      visit_format <= 1'b0;
      visit_mode <= 1'b0;
      visit_step <= '0;
      visit_start <= 1'b0;
      visit_history_zero <= 1'b0;
      visit_count <= '0;
      visit_bank <= 1'b0;
    end else if (visit) begin
      visit_subcarrier <= look_subcarrier;
      visit_format <= look_format;
      visit_mode <= look_mode;
      visit_step <= look_step;
      visit_start <= look_start;
      visit_history_zero <= look_history_zero;
      visit_count <= look_count[4:0];
      visit_bank <= look_bank;
    end
  end

  // staging reads
  // The first row is read in cycle -2 (the head, or the packet behind it), the pair's second block in cycle -1.
  always_ff @(posedge clock) begin
    if (reset)
      read_enable <= 1'b0;
    else
      read_enable <= apply_packet | visit | visit_valid;
  end

  always_ff @(posedge clock) begin
    if (visit_valid)
      read_address <= {visit_subcarrier, update_pair_slot};
    else if (apply_packet || visit)
      read_address <= {look_subcarrier, first_slot};
  end

  // ring position and visit state update, end of cycle -2
  always_ff @(posedge clock) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_apply <= 1'b0;
    end else begin
      update_valid <= state_update;
      update_apply <= apply_packet;
    end
  end

  always_ff @(posedge clock) begin
    update_subcarrier <= look_subcarrier;
    update_read_pointer <= new_read_pointer;
    update_skip <= apply_behind ? look_skip + 3'd1 : 3'd0;
    update_count <= new_count;
    update_start <= activation | (look_start & !visit);
    update_history_zero <= activation | (look_history_zero & !visit);
    update_bank <= look_bank ^ visit;
    update_pair_slot <= look_pair_slot;
  end

  // settings update from the packet's row, end of cycle -1
  always_ff @(posedge clock) begin
    if (reset)
      apply_valid <= 1'b0;
    else
      apply_valid <= update_apply;
  end

  always_ff @(posedge clock) begin
    apply_subcarrier <= update_subcarrier;
  end

endmodule
