// Reference model of the exchange: step plan, ingress record and egress checks
package nx_ref_model;

  localparam int PORTS = 8;
  localparam int SLOTS = 128;
  localparam int PHASES = 16;
  localparam int LIST_WORDS = 384;
  localparam int PROGRAMS = 2;
  localparam int RING = 512;
  localparam longint BIT_PS = 2000;
  localparam longint WORD_PS = 32000;
  localparam logic [15:0] IDLE_WORD = 16'hB5C6;
  localparam logic [15:0] TRAIN_WORD = 16'hE8AA;
  localparam logic [7:0] SYNC = 8'h3C;

  // Requirement limits
  localparam longint LATENCY_LIMIT_PS = 1_000_000;
  localparam longint SKEW_LIMIT_PS = 64_000;

  // Program image layout written by run_tb.py
  localparam int IMAGE_LENGTH_BASE = 16;
  localparam int IMAGE_GAP_BASE = 32;
  localparam int IMAGE_COUNT_BASE = 64;
  localparam int IMAGE_WORD_BASE = 256;
  localparam int IMAGE_WORDS = IMAGE_WORD_BASE + PORTS * PHASES * LIST_WORDS;

  // Faults a link partner can inject into one step
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_PHASE = 2;
  localparam int FAULT_CYCLE = 3;
  localparam int FAULT_MISSING = 4;
  localparam int FAULT_COUNT = 5;
  localparam int FAULT_DROP = 6;
  localparam int FAULT_EXTRA = 7;
  localparam int FAULT_EXTRA2 = 8;
  localparam int FAULT_SILENT = 9;
  localparam int FAULT_LATE = 10;
  localparam int FAULT_VERY_LATE = 11;
  localparam int FAULT_LONG = 12;
  localparam int FAULT_SHORT = 13;
  localparam int FAULT_RENUMBERED = 14;

  // Expected port state in the valid mask
  localparam int PORT_VALID = 0;
  localparam int PORT_FLUSHED = 1;
  localparam int PORT_LOOSE = 2;

  // Programs
  int program_phases [PROGRAMS];
  int program_length [PROGRAMS][PHASES];
  int program_gap [PROGRAMS][PHASES];
  int program_count [PROGRAMS][PORTS][PHASES];
  logic [17:0] program_word [PROGRAMS][PORTS][PHASES][LIST_WORDS];
  logic source_named [PROGRAMS][PHASES][PORTS][SLOTS];
  logic [2:0] source_port [PROGRAMS][PHASES][PORTS][SLOTS];
  logic [6:0] source_slot [PROGRAMS][PHASES][PORTS][SLOTS];
  int copies_per_step [PROGRAMS][PHASES];
  int programs_loaded = 0;
  logic parity_bad [PROGRAMS][PHASES][PORTS];

  // Link settings per port
  longint lane_offset_ps [PORTS][2];
  longint port_skew_ps [PORTS];
  longint drift_amplitude_ps = 0;
  longint drift_period_ps = 200_000_000;
  logic frames_enabled [PORTS];
  longint frames_forced_until_ps [PORTS];
  int pending_fault [PORTS];
  int pending_fault_phase [PORTS];

  // Step plan
  int planned_steps = 0;
  longint first_start_word = -1;
  int first_cycle = 1000;
  int first_phase = 0;
  int active_program = 0;
  int extra_gap_words = 0;
  logic [PROGRAMS-1:0] next_programs = 2'b01;
  int program_switch_cycle = -1;
  int program_switch_id = 1;
  int plan_id [RING];
  longint plan_start_word [RING];
  int plan_cycle [RING];
  int plan_phase [RING];
  int plan_length [RING];
  int plan_fault [RING][PORTS];
  logic [PROGRAMS-1:0] plan_programs [RING];
  logic plan_strict_egress [RING][PORTS];

  // Ingress record
  logic [31:0] ingress_value [RING][PORTS][SLOTS];
  logic ingress_sent [RING][PORTS];
  logic ingress_good [RING][PORTS];
  longint ingress_end_ps [RING][PORTS];
  longint partner_word_now [PORTS];

  // Egress record
  logic egress_seen [RING][PORTS];
  longint egress_start_ps [RING][PORTS];
  logic [7:0] egress_mask [RING];
  logic egress_mask_known [RING];
  logic [PROGRAMS-1:0] step_programs [RING];
  logic step_finalized [RING];
  logic step_expected [RING];
  logic strict_egress [PORTS];
  logic step_late [RING];
  logic step_parity [RING];
  logic [31:0] watch_value [RING];
  logic watch_seen [RING];

  // Expected valid mask
  int port_state [PORTS];
  logic port_held [PORTS];
  logic last_mask_bit [PORTS];
  int port_good_boundaries [PORTS];
  logic [7:0] ports_out_of_time = 8'h00;
  int expectation_step = -1;
  logic [7:0] expected_mask [RING];
  logic [7:0] mask_care [RING];

  // Checker state
  logic settled = 1'b0;
  int settle_step = -1;
  logic allow_late = 1'b0;
  logic allow_parity = 1'b0;
  logic require_single_program = 1'b0;
  logic strict_frame_count = 1'b0;
  int late_steps_seen = 0;
  int parity_steps_seen = 0;
  int first_late_step = -1;
  int reserved_bit_frames = 0;
  int finalized_through = -1;
  int last_egress_step = -1;
  int errors = 0;
  int printed_errors = 0;
  int frames_checked = 0;
  int cut_frames = 0;
  int slots_checked = 0;
  int nonzero_slots_checked = 0;
  int steps_finalized = 0;
  longint worst_latency_ps = 0;
  longint worst_latest_start_ps = 0;
  longint worst_skew_ps = 0;
  int latency_steps = 0;
  int watch_port = -1;
  int watch_slot = -1;
  int watch_zero_steps = 0;
  int rate_first_step = -1;
  int rate_last_step = -1;
  longint rate_first_ps = 0;
  longint rate_last_ps = 0;
  longint rate_copies = 0;
  int egress_link_errors [PORTS];
  int partner_frames_sent [PORTS];

  // Dead lines between a partner and the image, each read as a constant low
  logic [PORTS-1:0] ingress_broken = '0;
  logic [PORTS-1:0] egress_broken = '0;

  // Link partner receivers
  logic partner_link_up [PORTS];
  logic partner_frames_allowed [PORTS];
  int partner_trainings [PORTS];
  longint partner_lock_lost_ps [PORTS];
  longint partner_trained_ps [PORTS];
  longint partner_up_ps [PORTS];

  // One fault held over a range of steps per port, and header numbering moved by a
  // number of steps for FAULT_RENUMBERED
  int range_fault [PORTS];
  int range_first [PORTS];
  int range_last [PORTS];
  int numbering_offset [PORTS];

  // Frames that a scenario places word by word on one port, sent in place of its plan. A
  // plan frame due while one is on the lanes is skipped. A frame given a step carries that
  // step's payload and is recorded as the port's ingress of it.
  localparam int SCRIPT_FRAMES = 32;
  localparam int SCRIPT_LEAD_WORDS = 8;
  int script_count [PORTS];
  int script_next [PORTS];
  longint script_word [PORTS][SCRIPT_FRAMES];
  logic [27:0] script_label [PORTS][SCRIPT_FRAMES];
  int script_length [PORTS][SCRIPT_FRAMES];
  int script_step [PORTS][SCRIPT_FRAMES];
  logic script_bad_crc [PORTS][SCRIPT_FRAMES];

  // Plan numbering restarted at one step, from the step restart_lag before it (after it
  // when negative)
  int restart_step = -1;
  int restart_lag = 0;

  // Step at which the image reacquires, which flushes every port
  int acquisition_step = -1;

  // Steps that the egress wait is expected to withhold, and a header that the plan skipped
  // while the image still sends a frame for it (every port moved one step ahead)
  logic plan_withholdable [RING];
  int skipped_cycle = -1;
  int skipped_phase = -1;
  int skipped_frames [PORTS];

  // Headers as sent, and egress steps found by header and time once numberings differ
  logic numbering_changes = 1'b0;
  logic [27:0] ingress_label [RING][PORTS];
  int egress_last_step [PORTS];
  logic [27:0] egress_label [RING];
  int empty_steps = 0;
  longint worst_empty_delay_ps = 0;

  // Simulation time as a signed number, so that it compares safely with
  // times that can be negative
  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (printed_errors < 60) $display("ERROR: %0t ps: %s", $time, message);
    else if (printed_errors == 60) $display("ERROR: further errors not shown");
    printed_errors++;
  endfunction

  function automatic void reset_model();
    for (int p = 0; p < PORTS; p++) begin
      lane_offset_ps[p][0] = 0;
      lane_offset_ps[p][1] = 0;
      port_skew_ps[p] = 0;
      frames_enabled[p] = 1'b0;
      frames_forced_until_ps[p] = 0;
      pending_fault[p] = FAULT_NONE;
      pending_fault_phase[p] = -1;
      port_state[p] = PORT_LOOSE;
      port_held[p] = 1'b0;
      last_mask_bit[p] = 1'b0;
      port_good_boundaries[p] = 0;
      strict_egress[p] = 1'b1;
      egress_link_errors[p] = 0;
      partner_frames_sent[p] = 0;
      partner_word_now[p] = 0;
      partner_link_up[p] = 1'b0;
      partner_frames_allowed[p] = 1'b0;
      partner_trainings[p] = 0;
      partner_lock_lost_ps[p] = -1;
      partner_trained_ps[p] = -1;
      partner_up_ps[p] = -1;
      skipped_frames[p] = 0;
      script_count[p] = 0;
      script_next[p] = 0;
    end
    for (int s = 0; s < RING; s++) begin
      plan_id[s] = -1;
      step_finalized[s] = 1'b0;
    end
  endfunction

  // CRC-32 with the MPEG-2 parameters, one word at a time, bit 31 first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int b = 31; b >= 0; b--) begin
      if (value[31] ^ word[b]) value = {value[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else value = {value[30:0], 1'b0};
    end
    return value;
  endfunction

  // Slot payload, never zero, so a dropped copy cannot pass as a zero
  function automatic logic [31:0] payload(input int port, input int step, input int slot);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (step + 1) ^ 32'h85EB_CA6B * (port + 17) ^ 32'hC2B2_AE35 * (slot + 101);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return (value == 0) ? 32'h1 : value;
  endfunction

  // Destination map of one program, from its copy lists
  function automatic void derive_map(input int id);
    int phases;
    logic [17:0] word;
    int dest_port;
    int dest_slot;
    phases = program_phases[id];
    for (int k = 0; k < PHASES; k++) begin
      copies_per_step[id][k] = 0;
      for (int p = 0; p < PORTS; p++) begin
        parity_bad[id][k][p] = 1'b0;
        for (int s = 0; s < SLOTS; s++) source_named[id][k][p][s] = 1'b0;
      end
    end
    for (int k = 0; k < phases; k++) begin
      for (int e = 0; e < PORTS; e++) begin
        for (int i = 0; i < program_count[id][e][k]; i++) begin
          word = program_word[id][e][k][i];
          dest_port = word[9:7];
          dest_slot = word[6:0];
          if (^word !== 1'b0)
            fail($sformatf("program %0d: bad parity in expander %0d phase %0d word %0d", id, e, k, i));
          if (^word !== 1'b0) parity_bad[id][k][e] = 1'b1;
          if (source_named[id][k][dest_port][dest_slot])
            fail($sformatf("program %0d: destination %0d.%0d named twice in phase %0d",
                           id, dest_port, dest_slot, k));
          source_named[id][k][dest_port][dest_slot] = 1'b1;
          source_port[id][k][dest_port][dest_slot] = 3'(e);
          source_slot[id][k][dest_port][dest_slot] = word[16:10];
          copies_per_step[id][k]++;
        end
      end
    end
  endfunction

  // Bad parity planted in one copy word after the image was read
  function automatic void plant_parity(input int id, input int expander, input int phase, input int index);
    program_word[id][expander][phase][index][17] = ~program_word[id][expander][phase][index][17];
    parity_bad[id][phase][expander] = 1'b1;
  endfunction

  function automatic int ring(input int step);
    return step % RING;
  endfunction

  // Step plan, built lazily by whichever partner first needs a step
  function automatic void plan_step(input int step);
    int r;
    int previous;
    int gap;
    int phase;
    int cycle;
    logic [27:0] label;
    r = ring(step);
    if (step == 0) begin
      phase = first_phase;
      cycle = first_cycle;
      plan_start_word[r] = first_start_word;
    end else begin
      previous = ring(step - 1);
      phase = (plan_phase[previous] + 1) % program_phases[active_program];
      cycle = (phase == 0) ? plan_cycle[previous] + 1 : plan_cycle[previous];
      if (step == restart_step && restart_lag > 0) begin
        phase = plan_phase[ring(step - restart_lag)];
        cycle = plan_cycle[ring(step - restart_lag)];
      end

      // A negative lag moves the numbering ahead of every step planned so far
      if (step == restart_step && restart_lag < 0) begin
        label = moved_label(step - 1, 1 - restart_lag);
        phase = int'(label[27:24]);
        cycle = int'(label[23:0]);
      end

      // Partners change program together with the image at a cycle boundary
      if (phase == 0 && program_switch_cycle >= 0 && cycle >= program_switch_cycle &&
          active_program != program_switch_id) begin
        active_program = program_switch_id;
        next_programs = PROGRAMS'(1) << program_switch_id;
      end
      gap = program_gap[active_program][phase];
      if (plan_length[previous] - program_length[active_program][phase] > gap)
        gap = plan_length[previous] - program_length[active_program][phase];
      gap += extra_gap_words;
      plan_start_word[r] = plan_start_word[previous] + plan_length[previous] + 3 + gap;
    end
    plan_id[r] = step;
    plan_phase[r] = phase;
    plan_cycle[r] = cycle;
    plan_length[r] = program_length[active_program][phase];
    plan_programs[r] = next_programs;
    for (int p = 0; p < PORTS; p++) begin
      plan_fault[r][p] = FAULT_NONE;
      if (pending_fault[p] != FAULT_NONE && frames_enabled[p] &&
          (pending_fault_phase[p] < 0 || pending_fault_phase[p] == phase)) begin
        plan_fault[r][p] = pending_fault[p];
        pending_fault[p] = FAULT_NONE;
      end
      if (range_fault[p] != FAULT_NONE && step >= range_first[p] && step <= range_last[p])
        plan_fault[r][p] = range_fault[p];
      plan_strict_egress[r][p] = strict_egress[p];
      ingress_sent[r][p] = 1'b0;
      ingress_good[r][p] = 1'b0;
      ingress_end_ps[r][p] = 0;
      egress_seen[r][p] = 1'b0;
      egress_start_ps[r][p] = 0;
    end
    egress_mask_known[r] = 1'b0;
    plan_withholdable[r] = 1'b0;
    step_late[r] = 1'b0;
    step_parity[r] = 1'b0;
    watch_seen[r] = 1'b0;
    watch_value[r] = 32'h0;
    step_programs[r] = next_programs;
    step_finalized[r] = 1'b0;
    step_expected[r] = 1'b0;
    mask_care[r] = 8'h00;
    expected_mask[r] = 8'h00;
    planned_steps = step + 1;
  endfunction

  function automatic void ensure_planned(input int step);
    while (planned_steps <= step) plan_step(planned_steps);
  endfunction

  // Lowest step whose frame has not yet started on any port
  function automatic int next_unstarted_step();
    longint word;
    word = partner_word_now[0];
    for (int p = 1; p < PORTS; p++) if (partner_word_now[p] > word) word = partner_word_now[p];
    for (int s = (planned_steps > RING ? planned_steps - RING : 0); s < planned_steps; s++)
      if (plan_start_word[ring(s)] > word) return s;
    return planned_steps;
  endfunction

  // Both programs may be in use from the next step that has not been sent
  function automatic void open_swap_window();
    int first;
    first = next_unstarted_step() - 1;
    if (first < 0) first = 0;
    for (int s = first; s < planned_steps; s++) begin
      plan_programs[ring(s)] = 2'b11;
      step_programs[ring(s)] = 2'b11;
    end
    next_programs = 2'b11;
  endfunction

  function automatic void close_swap_window();
    next_programs = 2'b10;
  endfunction

  function automatic int find_step(input int cycle, input int phase);
    int low;
    low = (planned_steps > RING) ? planned_steps - RING : 0;
    for (int s = planned_steps - 1; s >= low; s--)
      if (plan_cycle[ring(s)] == cycle && plan_phase[ring(s)] == phase) return s;
    return -1;
  endfunction

  // Expected valid mask, advanced one step at a time in step order
  function automatic void expect_step(input int step);
    int r;
    int phase;
    r = ring(step);
    phase = plan_phase[r];
    for (int p = 0; p < PORTS; p++) begin
      logic good;
      good = ingress_good[r][p];
      if (ports_out_of_time[p]) begin
        port_state[p] = PORT_FLUSHED;
      end else if (plan_fault[r][p] == FAULT_CRC || plan_fault[r][p] == FAULT_PHASE ||
          plan_fault[r][p] == FAULT_CYCLE || plan_fault[r][p] == FAULT_COUNT ||
          flushing_fault(plan_fault[r][p])) begin
        if (port_state[p] != PORT_LOOSE) port_state[p] = PORT_FLUSHED;
      end else if (step > 0 && (plan_fault[ring(step - 1)][p] == FAULT_EXTRA ||
                                plan_fault[ring(step - 1)][p] == FAULT_EXTRA2)) begin
        // Repeats of the previous step's frame are discarded at this step
        if (port_state[p] != PORT_LOOSE) port_state[p] = PORT_FLUSHED;
      end else if (strict_frame_count && plan_fault[r][p] == FAULT_MISSING) begin
        if (port_state[p] != PORT_LOOSE) port_state[p] = PORT_FLUSHED;
      end else if (planned_steps > step + 1 && plan_fault[ring(step + 1)][p] == FAULT_DROP) begin
        // The drop starts right after this frame and may flush the port before
        // this step closes
        port_state[p] = PORT_LOOSE;
        port_good_boundaries[p] = 0;
      end else if (plan_fault[r][p] != FAULT_NONE || !ingress_sent[r][p]) begin
        if (port_state[p] != PORT_LOOSE) begin
          port_state[p] = PORT_LOOSE;
          port_good_boundaries[p] = 0;
        end
      end else if (phase == 0 && good && port_state[p] == PORT_FLUSHED) begin
        port_state[p] = PORT_VALID;
      end

      if (step == acquisition_step && port_state[p] != PORT_LOOSE) port_state[p] = PORT_FLUSHED;

      if (port_state[p] == PORT_LOOSE && !port_held[p] && !last_mask_bit[p] && phase == 0 && good) begin
        port_good_boundaries[p]++;
        if (port_good_boundaries[p] > 2 && settled)
          fail($sformatf("port %0d has not rejoined after %0d good cycle boundaries (step %0d)",
                         p, port_good_boundaries[p] - 1, step));
      end

      case (port_state[p])
        PORT_VALID: begin
          mask_care[r][p] = 1'b1;
          expected_mask[r][p] = good;
        end
        PORT_FLUSHED: begin
          mask_care[r][p] = 1'b1;
          expected_mask[r][p] = 1'b0;
        end
        default: begin
          mask_care[r][p] = 1'b0;
          expected_mask[r][p] = 1'b0;
        end
      endcase
    end
    step_expected[r] = 1'b1;
  endfunction

  function automatic void expect_through(input int step);
    if (expectation_step < 0) expectation_step = step - 1;
    while (expectation_step < step) begin
      expectation_step++;
      if (plan_id[ring(expectation_step)] == expectation_step) expect_step(expectation_step);
    end
  endfunction

  // A port turns valid again only at a cycle boundary. A loose port that does
  // so has rejoined, unless a reset window still holds it loose.
  function automatic void observe_mask(input int step, input logic [7:0] mask, input logic late);
    int r;
    r = ring(step);
    if (late) return;
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p] && !last_mask_bit[p]) begin
        if (egress_label[r][27:24] != 0 && !boundary_withheld(step))
          fail($sformatf("port %0d turned valid at step %0d, phase %0d, off a cycle boundary",
                         p, step, egress_label[r][27:24]));
        if (port_state[p] == PORT_LOOSE && !port_held[p]) begin
          port_state[p] = PORT_VALID;
          port_good_boundaries[p] = 0;
          mask_care[r][p] = 1'b1;
          expected_mask[r][p] = 1'b1;
        end
      end
      last_mask_bit[p] = mask[p];
    end
  endfunction

  // A phase-0 step withheld since the last step sent, where the ports rejoined unseen
  function automatic logic boundary_withheld(input int step);
    int r;
    for (int s = step - 1; s >= 0 && s > step - RING; s--) begin
      r = ring(s);
      if (plan_id[r] != s || egress_mask_known[r]) return 1'b0;
      if (plan_withholdable[r] && plan_phase[r] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Expected content of one destination slot under one program
  function automatic logic [31:0] expected_slot(input int id, input int step, input int dest_port,
                                                input int dest_slot, input logic [7:0] mask);
    return expected_phase_slot(id, step, plan_phase[ring(step)], dest_port, dest_slot, mask);
  endfunction

  function automatic logic [31:0] expected_phase_slot(input int id, input int step, input int phase,
                                                      input int dest_port, input int dest_slot,
                                                      input logic [7:0] mask);
    int r;
    int port;
    r = ring(step);
    if (!source_named[id][phase][dest_port][dest_slot]) return 32'h0;
    port = source_port[id][phase][dest_port][dest_slot];
    if (!mask[port]) return 32'h0;
    return ingress_value[r][port][source_slot[id][phase][dest_port][dest_slot]];
  endfunction

  // Every egress frame, once its CRC word has been received
  function automatic void check_egress(input int port, input logic [31:0] h0, input logic [31:0] h1,
                                       input logic [127:0][31:0] slots, input logic [31:0] crc,
                                       input longint start_ps);
    int length;
    int phase;
    int cycle;
    int step;
    int r;
    logic [7:0] mask;
    logic late;
    logic parity;
    logic [31:0] crc_value;
    logic [PROGRAMS-1:0] matching;
    int first_bad_slot;
    logic [31:0] first_bad_value;
    logic [31:0] first_bad_expected;

    frames_checked++;
    length = int'(h0[6:0]) + 1;
    phase = h0[23:20];
    late = h0[19];
    parity = h0[18];
    mask = h1[31:24];
    cycle = h1[23:0];

    // A frame cut by a reset of its side is a link event, not a wrong frame
    crc_value = 32'hFFFF_FFFF;
    crc_value = crc_word(crc_value, h0);
    crc_value = crc_value_after(crc_word(crc_value, h1), slots, length);
    if (crc_value != crc) begin
      if (!strict_egress[port]) begin
        cut_frames++;
        return;
      end
      fail($sformatf("port %0d egress CRC %08h, expected %08h (cycle %0d phase %0d)",
                     port, crc, crc_value, cycle, phase));
    end
    if (h0[31:24] != SYNC || h0[15:8] != SYNC || h0[16] != 1'b0 || h0[7] != 1'b0)
      fail($sformatf("port %0d egress H0 %08h malformed", port, h0));

    // H0 bit 17 is reserved and sent as zero
    if (h0[17]) begin
      reserved_bit_frames++;
      fail($sformatf("port %0d egress H0 %08h has the reserved bit 17 set", port, h0));
    end

    step = numbering_changes ? find_labelled_step(port, cycle, phase, start_ps) : find_step(cycle, phase);
    if (step < 0 && cycle == skipped_cycle && phase == skipped_phase) begin
      check_skipped_frame(port, length, late, mask, slots);
      return;
    end
    if (step < 0) begin
      fail($sformatf("port %0d egress frame for cycle %0d phase %0d, which no port sent",
                     port, cycle, phase));
      return;
    end
    r = ring(step);
    if (length != plan_length[r])
      fail($sformatf("port %0d step %0d egress L %0d, expected %0d", port, step, length, plan_length[r]));
    if (late && !allow_late)
      fail($sformatf("port %0d step %0d sent late", port, step));
    if (parity && !allow_parity && !parity_possible(r, phase))
      fail($sformatf("port %0d step %0d flags a program parity error", port, step));
    if (egress_seen[r][port])
      fail($sformatf("port %0d sent step %0d twice", port, step));
    egress_seen[r][port] = 1'b1;
    egress_start_ps[r][port] = start_ps;
    egress_last_step[port] = step;
    egress_label[r] = {4'(phase), 24'(cycle)};
    if (step > last_egress_step) last_egress_step = step;

    // One mask for every port of a step
    if (!egress_mask_known[r]) begin
      egress_mask_known[r] = 1'b1;
      egress_mask[r] = mask;
      step_late[r] = late;
      step_parity[r] = parity;
      if (late) begin
        late_steps_seen++;
        if (first_late_step < 0) first_late_step = step;
        $display("step %0d (cycle %0d phase %0d) sent late, mask %02h, %0t ps", step, cycle, phase, mask, $time);
      end
      if (parity) parity_steps_seen++;
      if (!settled && mask == ~ports_out_of_time) begin
        settled = 1'b1;
        settle_step = step;
        $display("settled at step %0d (cycle %0d phase %0d), %0t ps", step, cycle, phase, $time);
        if (phase != 0) fail($sformatf("ports joined at step %0d, phase %0d, off a cycle boundary", step, phase));
        for (int p = 0; p < PORTS; p++) begin
          port_state[p] = ports_out_of_time[p] ? PORT_FLUSHED : PORT_VALID;
          last_mask_bit[p] = mask[p];
        end
      end
      if (settled) begin
        expect_through(step);
        observe_mask(step, mask, late);
        // A late step may clear the bit of a port whose list was cut short
        if (((mask ^ expected_mask[r]) & mask_care[r] & (late ? mask : 8'hFF)) != 8'h00)
          fail($sformatf("step %0d (cycle %0d phase %0d) valid mask %02h, expected %02h on %02h%s",
                         step, cycle, phase, mask, expected_mask[r], mask_care[r], late ? ", late" : ""));
      end
    end else begin
      if (egress_mask[r] != mask)
        fail($sformatf("port %0d step %0d valid mask %02h differs from %02h on another port",
                       port, step, mask, egress_mask[r]));
      if (step_late[r] != late || step_parity[r] != parity)
        fail($sformatf("port %0d step %0d late %0d parity %0d, another port showed %0d and %0d",
                       port, step, late, parity, step_late[r], step_parity[r]));
    end
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && !frame_good(r, p, cycle, phase))
        fail($sformatf("step %0d marks port %0d valid, but its frame was %s", step, p,
                       ingress_sent[r][p] ? "faulty" : "never sent"));

    // Slots under every program the step may use
    matching = 2'b00;
    first_bad_slot = -1;
    for (int id = 0; id < PROGRAMS; id++) begin
      logic all_match;
      if (!step_programs[r][id] || id >= programs_loaded) continue;
      all_match = parity_matches(id, phase, mask, late, parity);
      for (int s = 0; s < length; s++) begin
        logic [31:0] expected;
        expected = late ? 32'h0 : expected_phase_slot(id, step, phase, port, s, mask);
        if (slots[s] !== expected) begin
          all_match = 1'b0;
          if (first_bad_slot < 0) begin
            first_bad_slot = s;
            first_bad_value = slots[s];
            first_bad_expected = expected;
          end
        end
      end
      if (all_match) matching[id] = 1'b1;
    end
    if (matching == 2'b00 && first_bad_slot < 0) begin
      fail($sformatf("port %0d step %0d (cycle %0d phase %0d) parity flag %0d, mask %02h, against the program",
                     port, step, cycle, phase, parity, mask));
    end else if (matching == 2'b00) begin
      fail($sformatf("port %0d step %0d (cycle %0d phase %0d) slot %0d holds %08h, expected %08h",
                     port, step, cycle, phase, first_bad_slot, first_bad_value, first_bad_expected));
    end else begin
      step_programs[r] &= matching;
      slots_checked += length;
      for (int s = 0; s < length; s++) if (slots[s] != 32'h0) nonzero_slots_checked++;
      if (port == watch_port && step_programs[r] == 2'b10 && watch_slot < length) watch_zero_steps++;
    end

    if (port == watch_port && watch_slot >= 0 && watch_slot < length) begin
      watch_seen[r] = 1'b1;
      watch_value[r] = slots[watch_slot];
    end

    // Steps well behind this one are complete on every port
    while (finalized_through < step - 3) begin
      finalized_through++;
      finalize_step(finalized_through);
    end
  endfunction

  // The flag is certain when an expander with a bad word was valid and not cut
  // short by the deadline, and impossible without a bad word in the phase
  function automatic logic parity_matches(input int id, input int phase, input logic [7:0] mask,
                                          input logic late, input logic parity);
    logic required;
    logic possible;
    required = 1'b0;
    possible = 1'b0;
    for (int e = 0; e < PORTS; e++) begin
      if (!parity_bad[id][phase][e]) continue;
      possible = 1'b1;
      if (mask[e] && !late) required = 1'b1;
    end
    if (!settled) required = 1'b0;
    return parity ? possible : !required;
  endfunction

  function automatic logic parity_possible(input int r, input int phase);
    for (int id = 0; id < programs_loaded; id++)
      if (step_programs[r][id])
        for (int e = 0; e < PORTS; e++) if (parity_bad[id][phase][e]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] crc_value_after(input logic [31:0] crc, input logic [127:0][31:0] slots,
                                                  input int length);
    logic [31:0] value;
    value = crc;
    for (int s = 0; s < length; s++) value = crc_word(value, slots[s]);
    return value;
  endfunction

  // Latency, skew, missing frames and program order of one step
  function automatic void finalize_step(input int step);
    int r;
    longint last_ingress;
    longint first_egress;
    longint last_egress;
    int seen;
    r = ring(step);
    if (step < 0 || plan_id[r] != step || step_finalized[r]) return;
    step_finalized[r] = 1'b1;
    if (!settled || step < settle_step) return;
    steps_finalized++;

    last_ingress = 0;
    for (int p = 0; p < PORTS; p++)
      if (ingress_sent[r][p] && !ports_out_of_time[p] && !out_of_window(plan_fault[r][p]) &&
          ingress_end_ps[r][p] > last_ingress)
        last_ingress = ingress_end_ps[r][p];
    seen = 0;
    first_egress = 0;
    last_egress = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (egress_seen[r][p]) begin
        if (seen == 0 || egress_start_ps[r][p] < first_egress) first_egress = egress_start_ps[r][p];
        if (seen == 0 || egress_start_ps[r][p] > last_egress) last_egress = egress_start_ps[r][p];
        seen++;
      end else if (plan_strict_egress[r][p] && strict_egress[p] && !plan_withholdable[r]) begin
        fail($sformatf("port %0d sent no egress frame for step %0d (cycle %0d phase %0d)",
                       p, step, plan_cycle[r], plan_phase[r]));
      end
    end
    if (seen == 0) return;

    // A step that no port sent a frame for has no last ingress bit, so only its skew counts
    if (last_ingress == 0) begin
      count_empty_step(r, first_egress);
    end else begin
      if (first_egress - last_ingress > LATENCY_LIMIT_PS)
        fail($sformatf("step %0d egress began %0d ns after the last ingress bit", step,
                       (first_egress - last_ingress) / 1000));
      if (first_egress - last_ingress > worst_latency_ps) worst_latency_ps = first_egress - last_ingress;
      if (last_egress - last_ingress > worst_latest_start_ps) worst_latest_start_ps = last_egress - last_ingress;
      latency_steps++;
    end
    if (last_egress - first_egress > SKEW_LIMIT_PS)
      fail($sformatf("step %0d egress skew %0d ps", step, last_egress - first_egress));
    if (last_egress - first_egress > worst_skew_ps) worst_skew_ps = last_egress - first_egress;

    // Copy rate over steps that carry a full program
    if (seen == PORTS) begin
      if (rate_first_step < 0) begin
        rate_first_step = step;
        rate_first_ps = first_egress;
      end else begin
        rate_last_step = step;
        rate_last_ps = first_egress;
        rate_copies += copies_per_step[step_programs[r][1] ? 1 : 0][plan_phase[r]];
      end
    end

    // Program order across a swap
    if (step_programs[r] == 2'b00)
      fail($sformatf("step %0d matches no single program on every port", step));
    if (require_single_program && step_programs[r] == 2'b11 && programs_loaded == PROGRAMS)
      fail($sformatf("step %0d could not be tied to one program", step));
    if (step > 0 && plan_id[ring(step - 1)] == step - 1) begin
      if (step_programs[ring(step - 1)] == 2'b10 && step_programs[r] == 2'b01)
        fail($sformatf("step %0d went back to the old program", step));
      if (step_programs[ring(step - 1)] == 2'b01 && step_programs[r] == 2'b10 && plan_phase[r] != 0)
        fail($sformatf("program changed at step %0d, phase %0d", step, plan_phase[r]));
    end
  endfunction

  // The newest step may still be starting on the other side when the run stops (the sides
  // start up to the egress skew apart), so it is left out.
  function automatic void finalize_all();
    while (finalized_through < last_egress_step - 1) begin
      finalized_through++;
      finalize_step(finalized_through);
    end
  endfunction

  function automatic real copy_rate();
    if (rate_last_step <= rate_first_step || rate_last_ps <= rate_first_ps) return 0.0;
    return real'(rate_copies) / (real'(rate_last_ps - rate_first_ps) * 1.0e-12);
  endfunction

  // Silent ports, late frames, wrong lengths and renumbered headers

  function automatic logic flushing_fault(input int fault);
    return fault == FAULT_SILENT || fault == FAULT_LATE || fault == FAULT_VERY_LATE ||
           fault == FAULT_LONG || fault == FAULT_SHORT || fault == FAULT_RENUMBERED;
  endfunction

  // Frames that end after the skew window, left out of the latency
  function automatic logic out_of_window(input int fault);
    return fault == FAULT_LATE || fault == FAULT_VERY_LATE;
  endfunction

  function automatic void hold_fault(input int port, input int fault, input int first, input int last);
    if (first < planned_steps)
      fail($sformatf("port %0d fault %0d from step %0d, already planned", port, fault, first));
    range_fault[port] = fault;
    range_first[port] = first;
    range_last[port] = last;
  endfunction

  // Header of a step moved by a number of steps, in the numbering of the plan
  function automatic logic [27:0] moved_label(input int step, input int offset);
    int r;
    int phases;
    int phase;
    int cycle;
    r = ring(step);
    phases = program_phases[active_program];
    phase = plan_phase[r] + offset;
    cycle = plan_cycle[r];
    while (phase < 0) begin
      phase += phases;
      cycle--;
    end
    while (phase >= phases) begin
      phase -= phases;
      cycle++;
    end
    return {4'(phase), 24'(cycle)};
  endfunction

  // Phase of a step not planned yet, with the plan's numbering as it runs now
  function automatic int planned_phase(input int step);
    int last;
    last = planned_steps - 1;
    return (plan_phase[ring(last)] + step - last) % program_phases[active_program];
  endfunction

  // First step from the one given, not yet planned, at a phase
  function automatic int unplanned_step_at(input int from, input int phase);
    int step;
    step = (from > planned_steps) ? from : planned_steps;
    while (planned_phase(step) != phase) step++;
    return step;
  endfunction

  // With two numberings in use a header can name two steps. The egress frame belongs to
  // the newest step after the port's last one whose frames have ended by its start, named
  // by the plan or by a header that some port sent for it.
  function automatic int find_labelled_step(input int port, input int cycle, input int phase,
                                            input longint start_ps);
    int low;
    int found;
    int r;
    logic [27:0] label;
    label = {4'(phase), 24'(cycle)};
    low = egress_last_step[port] + 1;
    if (low < planned_steps - RING) low = planned_steps - RING;
    if (low < 0) low = 0;
    found = -1;
    for (int s = low; s < planned_steps; s++) begin
      r = ring(s);
      if ((plan_start_word[r] + plan_length[r] + 3) * WORD_PS > start_ps) break;
      if ({4'(plan_phase[r]), 24'(plan_cycle[r])} == label) found = s;
      for (int p = 0; p < PORTS; p++)
        if (ingress_sent[r][p] && ingress_label[r][p] == label) found = s;
    end
    return found;
  endfunction

  // A port may be valid in a step only if its frame was good and carried the step's header
  function automatic logic frame_good(input int r, input int port, input int cycle, input int phase);
    if (!numbering_changes) return ingress_good[r][port];
    return ingress_sent[r][port] && ingress_label[r][port] == {4'(phase), 24'(cycle)} &&
           (ingress_good[r][port] || plan_fault[r][port] == FAULT_RENUMBERED);
  endfunction

  // Egress frame of the skipped header: no port valid, every slot zero, the phase's length
  function automatic void check_skipped_frame(input int port, input int length, input logic late,
                                              input logic [7:0] mask, input logic [127:0][31:0] slots);
    skipped_frames[port]++;
    if (late || mask != 8'h00 || length != program_length[active_program][skipped_phase])
      fail($sformatf("port %0d egress frame of the skipped cycle %0d phase %0d: L %0d, late %0d, mask %02h",
                     port, skipped_cycle, skipped_phase, length, late, mask));
    for (int s = 0; s < length; s++)
      if (slots[s] != 32'h0) begin
        fail($sformatf("port %0d egress frame of the skipped cycle %0d phase %0d: slot %0d holds %08h",
                       port, skipped_cycle, skipped_phase, s, slots[s]));
        return;
      end
  endfunction

  function automatic void count_empty_step(input int r, input longint first_egress);
    longint frame_end;
    frame_end = (plan_start_word[r] + plan_length[r] + 3) * WORD_PS;
    empty_steps++;
    if (first_egress - frame_end > worst_empty_delay_ps) worst_empty_delay_ps = first_egress - frame_end;
  endfunction

  function automatic void report();
    finalize_all();
    $display("frames checked %0d (%0d cut by a reset), slots %0d (%0d non-zero), steps timed %0d",
             frames_checked, cut_frames, slots_checked, nonzero_slots_checked, latency_steps);
    $display("worst latency %0d ns to the first egress bit, %0d ns to the last, worst skew %0d ps",
             worst_latency_ps / 1000, worst_latest_start_ps / 1000, worst_skew_ps);
    $display("late steps %0d (first %0d), steps with the parity flag %0d, frames with H0 bit 17 set %0d",
             late_steps_seen, first_late_step, parity_steps_seen, reserved_bit_frames);
    if (empty_steps > 0)
      $display("steps without ingress %0d, egress at most %0d ns after their frames' planned end",
               empty_steps, worst_empty_delay_ps / 1000);
    if (rate_last_step > rate_first_step)
      $display("copy rate %0.1f M copies/s over steps %0d to %0d", copy_rate() / 1.0e6,
               rate_first_step, rate_last_step);
  endfunction

  function automatic void script_frame(input int port, input longint word, input logic [27:0] label,
                                       input int length, input int step, input logic bad_crc);
    int i;
    i = script_count[port] % SCRIPT_FRAMES;
    if (word < partner_word_now[port] + SCRIPT_LEAD_WORDS)
      fail($sformatf("port %0d: frame scripted at word %0d, the partner is already at %0d", port, word,
                     partner_word_now[port]));
    if (script_count[port] - script_next[port] >= SCRIPT_FRAMES)
      fail($sformatf("port %0d: more than %0d scripted frames queued", port, SCRIPT_FRAMES));
    if (script_count[port] > 0 && word <= script_word[port][(script_count[port] - 1) % SCRIPT_FRAMES])
      fail($sformatf("port %0d: scripted frames out of order at word %0d", port, word));
    if (length < 1 || length > SLOTS) fail($sformatf("port %0d: no frame of %0d slots", port, length));
    if (step >= 0) ensure_planned(step);
    script_word[port][i] = word;
    script_label[port][i] = label;
    script_length[port][i] = length;
    script_step[port][i] = step;
    script_bad_crc[port][i] = bad_crc;
    script_count[port]++;
  endfunction

endpackage
