// Step rule cases: early ends of long frames, stray frames in a pause, mismatches in the hold
// count, drops around an expander's start and links lost inside a frame

  localparam int PAUSE_WORDS = 60;
  localparam int PAUSE_EXTRA_AFTER = 15;
  localparam int STRAY_CYCLE_OFFSET = 7;
  localparam longint LINK_DEAD_PS = 12_000_000;

  function automatic logic step_case_scenario(input string name);
    return name == "early_end_long" || name == "early_end_long_p4" || name == "pause_extra_crc" ||
           name == "pause_extra_cycle" || name == "hold_mismatch_8" || name == "hold_mismatch_16" ||
           name == "drop_at_close_16" || name == "drop_at_close_48" || name == "drop_at_hold" ||
           name == "link_lost_frame";
  endfunction

  // Ports 4 ns apart, so that the rounds of a sweep land between word boundaries and the
  // frame ends of the ports fall on every phase of the core clock
  task automatic setup_step_case_scenario();
    for (int p = 0; p < PORTS; p++) egress_last_step[p] = -1;
    strict_frame_count = 1'b1;
    if (scenario == "drop_at_close_16" || scenario == "drop_at_close_48" || scenario == "drop_at_hold" ||
        scenario == "link_lost_frame")
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = p * 4000;
  endtask

`ifndef NX_TOP_MODEL
  // Bit of one port left unchecked by the model, its egress still checked
  task automatic free_port(input int port);
    port_state[port] = PORT_LOOSE;
    port_held[port] = 1'b1;
    port_good_boundaries[port] = 0;
  endtask

  function automatic logic [7:0] port_bit(input int port);
    return 8'h01 << port;
  endfunction

  function automatic int next_phase_zero(input int step);
    return step + program_phases[0] - plan_phase[ring(step)];
  endfunction

  // Counters read after one round are the base of the next
  task automatic next_round_counters();
    for (int p = 0; p < PORTS; p++) for (int k = 0; k < 3; k++) port_counters[0][p][k] = port_counters[1][p][k];
  endtask

  task automatic expect_others_untouched(input int port);
    for (int p = 0; p < PORTS; p++) if (p != port) expect_counters(p, 0, 0, 0);
  endtask

  task automatic show_round_result(input string what, input int errors_before);
    $display("%s: %s", what, (errors + local_errors == errors_before) ? "pass" : "FAIL");
  endtask

  // Port x sends, in the time of (c, 0), a whole frame with the header and L of (c, 1) and a
  // good CRC, and its own (c, 1) frame right behind it
  task automatic run_early_end();
    int phases;
    int port;
    int first;
    int rejoin;
    int errors_before;
    longint word;
    int length;
    string what;
    phases = program_phases[0];
    wait_steps(8);
    read_port_counters(1);
    for (int round = 0; round < 3; round++) begin
      port = (round == 0) ? 1 : (round == 1) ? 4 : 6;
      errors_before = errors + local_errors;
      next_round_counters();
      first = unplanned_step_at(planned_steps + 2, 0);
      rejoin = first + phases;
      hold_fault(port, FAULT_MISSING, first, first + 1);
      ensure_planned(rejoin + 1);
      free_port(port);
      word = plan_start_word[ring(first)];
      length = plan_length[ring(first + 1)];
      script_frame(port, word, plan_label(first + 1), length, -1, 1'b0);
      script_frame(port, word + length + 3, plan_label(first + 1), length, first + 1, 1'b0);
      if (word + 2 * (length + 3) > plan_start_word[ring(first + 2)])
        local_fail($sformatf("port %0d: its frame of step %0d runs into step %0d", port, first + 1, first + 2));
      what = $sformatf("early end, port %0d, L %0d against %0d, step %0d", port, length,
                       plan_length[ring(first)], first);
      $display("%s: header of step %0d sent in its time, then the frame of step %0d", what, first + 1, first + 1);
      wait_egress_through(rejoin + 1);
      read_port_counters(1);
      show_steps(first - 1, rejoin);
      show_counters(8'hFF);

      expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
      expect_mask(first, rejoin - 1, 8'hFF, ~port_bit(port));
      expect_mask(rejoin, rejoin, 8'hFF, 8'hFF);
      expect_others_untouched(port);
      expect_counters(port, 1, 1, -1);
      tighten(port_bit(port));
      show_round_result(what, errors_before);
    end
  endtask

  // Every partner pauses for 60 words after step s0, and port x sends one stray frame 15
  // words into the pause: the header of s1 with a bad CRC, or a cycle that names no step
  task automatic run_pause_extra(input logic bad_crc);
    int phases;
    int port;
    int first;
    int rejoin;
    int next_phase;
    int gap;
    int errors_before;
    longint word;
    logic [27:0] label;
    string what;
    string kind;
    phases = program_phases[0];
    kind = "cycle + 7";
    if (bad_crc) kind = "next step's header and a bad CRC";
    wait_steps(8);
    read_port_counters(1);
    for (int round = 0; round < 3; round++) begin
      port = (round == 0) ? 2 : (round == 1) ? 5 : 7;
      errors_before = errors + local_errors;
      next_round_counters();
      first = unplanned_step_at(planned_steps + 2, round);
      ensure_planned(first);

      // Gap before the next step as the plan would give it, topped up to the pause
      next_phase = (plan_phase[ring(first)] + 1) % phases;
      gap = program_gap[active_program][next_phase];
      if (plan_length[ring(first)] - program_length[active_program][next_phase] > gap)
        gap = plan_length[ring(first)] - program_length[active_program][next_phase];
      extra_gap_words = PAUSE_WORDS - gap;
      ensure_planned(first + 1);
      extra_gap_words = 0;
      rejoin = next_phase_zero(first + 1);
      ensure_planned(rejoin + 1);
      free_port(port);

      word = plan_start_word[ring(first)] + plan_length[ring(first)] + 3 + PAUSE_EXTRA_AFTER;
      label = plan_label(first + 1);
      if (!bad_crc) label[23:0] = label[23:0] + STRAY_CYCLE_OFFSET;
      script_frame(port, word, label, plan_length[ring(first + 1)], -1, bad_crc);
      if (word + plan_length[ring(first + 1)] + 3 > plan_start_word[ring(first + 1)])
        local_fail($sformatf("port %0d: stray frame runs into step %0d", port, first + 1));
      what = $sformatf("stray frame in a pause, port %0d, %s, after step %0d", port, kind, first);
      $display("%s: frame of %0d words at word %0d, step %0d at word %0d", what,
               plan_length[ring(first + 1)] + 3, word, first + 1, plan_start_word[ring(first + 1)]);
      wait_egress_through(rejoin + 1);
      read_port_counters(1);
      show_steps(first - 1, rejoin + 1);
      show_counters(8'hFF);

      expect_mask(first - 1, first, 8'hFF, 8'hFF);
      expect_mask(first + 1, rejoin - 1, 8'hFF, ~port_bit(port));
      expect_mask(rejoin, rejoin + 1, 8'hFF, 8'hFF);
      expect_others_untouched(port);
      expect_counters(port, -1, 1, -1);
      tighten(port_bit(port));
      show_round_result(what, errors_before);
    end
  endtask

  // The seven others send nothing in the time of (c, 1). Port x sends a frame of cycle c + 7
  // in place of its (c, 1) frame, starting 2 to 5 words after the seven's (c, 2) frames, and
  // its next three frames right behind it. It then skips two steps to come back on time.
  task automatic run_hold_mismatch();
    int phases;
    int port;
    int first;
    int delay;
    int length;
    int errors_before;
    longint word;
    logic [27:0] label;
    string what;
    phases = program_phases[0];
    wait_steps(8);
    read_port_counters(1);
    for (int round = 0; round < 4; round++) begin
      port = (round == 0) ? 2 : (round == 1) ? 6 : (round == 2) ? 0 : 5;
      delay = round + 2;
      errors_before = errors + local_errors;
      next_round_counters();
      first = unplanned_step_at(planned_steps + 2, 1);
      for (int p = 0; p < PORTS; p++)
        hold_fault(p, FAULT_MISSING, first, (p == port) ? first + 5 : first);
      ensure_planned(first + 2 * phases + 1);
      free_port(port);
      length = plan_length[ring(first)];
      word = plan_start_word[ring(first + 1)] + delay;
      label = plan_label(first);
      label[23:0] = label[23:0] + STRAY_CYCLE_OFFSET;
      script_frame(port, word, label, length, -1, 1'b0);
      for (int k = 1; k <= 3; k++)
        script_frame(port, word + k * (length + 3), plan_label(first + k), length, first + k, 1'b0);
      if (word + 4 * (length + 3) > plan_start_word[ring(first + 6)])
        local_fail($sformatf("port %0d: its late frames run into step %0d", port, first + 6));
      what = $sformatf("mismatch in the hold count, port %0d, L %0d, %0d words after step %0d began", port,
                       length, delay, first + 1);
      $display("%s: the others send nothing in step %0d", what, first);
      arm_hold(first, 8'hFF);
      wait_egress_through(first + 2 * phases);
      check_hold(first);
      read_port_counters(1);
      show_steps(first - 1, first + 2 * phases);
      show_counters(8'hFF);

      expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
      expect_mask(first, first + 2, 8'hFF, 8'h00);
      expect_mask(first + 3, first + phases + 2, 8'hFF, ~port_bit(port));
      expect_mask(first + phases + 3, first + 2 * phases, 8'hFF, 8'hFF);
      for (int p = 0; p < PORTS; p++) if (p != port) expect_counters(p, 1, 1, 1);
      expect_counters(port, -1, 1, -1);
      tighten(port_bit(port));
      show_round_result(what, errors_before);
    end
  endtask

  // Port x sends nothing in the time of (c, 1) and then its frame of (c, 1) at the time of
  // the others' (c, 2) frames, a few words before or after them. With the others silent in
  // (c, 1) too, the step closes on the hold limit instead of a window. Port x then skips two
  // steps and is on time again from (c + 1, 0).
  int held_rounds;
  int closed_rounds;

  task automatic drop_round(input int port, input int delay, input logic on_hold);
    int phases;
    int first;
    int r;
    int length;
    int errors_before;
    longint word;
    longint offset_ps;
    longint latest_ps;
    longint earliest_ps;
    logic held;
    string what;
    string kind;
    phases = program_phases[0];
    errors_before = errors + local_errors;
    next_round_counters();
    first = unplanned_step_at(planned_steps + 2, 1);
    r = ring(first);
    for (int p = 0; p < PORTS; p++)
      if (p == port) hold_fault(p, FAULT_MISSING, first, first + 2);
      else if (on_hold) hold_fault(p, FAULT_MISSING, first, first);
    ensure_planned(first + phases + 1);

    // A record that stops the hold count lets the step wait for the whole frame, and the
    // others' next frames end in the meantime and move the expectation. The model cannot
    // follow that, so every bit is checked here.
    if (on_hold) loosen(8'hFF);
    else free_port(port);
    length = plan_length[r];
    word = plan_start_word[ring(first + 1)] + delay;
    script_frame(port, word, plan_label(first), length, first, 1'b0);

    // Offset of port x's frame from the others' frames of the next step
    latest_ps = 0;
    earliest_ps = -1;
    for (int p = 0; p < PORTS; p++) begin
      if (p == port) continue;
      if (port_skew_ps[p] > latest_ps) latest_ps = port_skew_ps[p];
      if (earliest_ps < 0 || port_skew_ps[p] < earliest_ps) earliest_ps = port_skew_ps[p];
    end
    offset_ps = longint'(delay) * WORD_PS + port_skew_ps[port];
    kind = "drop at the window close";
    if (on_hold) kind = "drop at the hold limit";
    what = $sformatf("%s, port %0d, L %0d, step %0d", kind, port, length, first);
    $display("%s: frame of step %0d begins %0d to %0d ns after the others' frames of step %0d", what, first,
             (offset_ps - latest_ps) / 1000, (offset_ps - earliest_ps) / 1000, first + 1);
    if (on_hold) arm_hold(first, 8'hFF);
    wait_egress_through(first + phases + 1);
    held = 1'b0;
`ifndef NX_TOP_MODEL
    if (on_hold) begin
      hold_armed = 1'b0;
      held = hold_majority_cycle >= 0 && hold_close_cycle - hold_majority_cycle > longint'(hold_limit_cycles);
      $display("%s: close %0d core cycles after the leave that made the majority", what,
               hold_close_cycle - hold_majority_cycle);
    end
`endif
    if (held) begin
      held_rounds++;
      $display("%s: port x's record stopped the hold count, the step waited for its frame", what);
      wait_all_valid(200);
      tighten(8'hFF);
      read_port_counters(1);
      show_round_result(what, errors_before);
      return;
    end
    if (on_hold) begin
      closed_rounds++;
      check_hold(first);
    end
    read_port_counters(1);
    show_steps(first - 1, first + phases);
    show_counters(8'hFF);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, first + 2, 8'hFF, on_hold ? 8'h00 : ~port_bit(port));
    expect_mask(next_phase_zero(first), next_phase_zero(first), 8'hFF, 8'hFF);
    for (int p = 0; p < PORTS; p++)
      if (p != port) expect_counters(p, on_hold ? 1 : 0, on_hold ? 1 : 0, on_hold ? 1 : 0);
    expect_counters(port, -1, 1, -1);
    if (on_hold)
      for (int s = first; s <= first + 2; s++)
        if (published(s) && step_late[ring(s)]) local_fail($sformatf("step %0d sent late", s));

    // A step that dropped port x must not wait for its frame
    if (published(first)) begin
      for (int p = 0; p < PORTS; p++)
        if (egress_seen[r][p] && egress_start_ps[r][p] >= ingress_end_ps[r][port])
          local_fail($sformatf("step %0d dropped port %0d but its egress to port %0d began %0d ns after that frame ended",
                               first, port, p, (egress_start_ps[r][p] - ingress_end_ps[r][port]) / 1000));
    end
    tighten(on_hold ? 8'hFF : port_bit(port));
    show_round_result(what, errors_before);
  endtask

  // Frames of port x from 2 words before to 1 word after the others' next frames at a window
  // close, and from 5 to 7 words after them at the hold limit, in steps of 4 ns
  task automatic run_drop_sweep(input logic on_hold);
    logic [31:0] late_before;
    logic [31:0] late_after;
    int first_delay;
    int delays;
    wait_steps(8);
    read_counter(REG_LATE_STEPS, late_before);
    read_port_counters(1);
    held_rounds = 0;
    closed_rounds = 0;
    first_delay = on_hold ? 5 : -2;
    delays = on_hold ? 3 : 4;
    for (int delay = first_delay; delay < first_delay + delays; delay++)
      for (int port = 0; port < PORTS; port++) drop_round(port, delay, on_hold);
    read_counter(REG_LATE_STEPS, late_after);
    $display("LATE_STEPS %0d before the sweep, %0d after it", late_before, late_after);
    if (late_after != late_before) local_fail($sformatf("LATE_STEPS went from %0d to %0d", late_before, late_after));
    if (on_hold) begin
      $display("port x's record stopped the hold count in %0d rounds, the hold limit closed the step in %0d",
               held_rounds, closed_rounds);
      if (held_rounds == 0 || closed_rounds == 0) local_fail("the sweep did not cross the hold limit's close");
    end
  endtask

  // Lanes of port p static low from inside a frame for 12 us, then the port retrains
  task automatic link_lost_round(input int port, input int phase, input int position, input longint inside_ps);
    int first;
    int r;
    int errors_before;
    longint break_ps;
    longint deadline;
    logic back;
    string what;
    errors_before = errors + local_errors;
    next_round_counters();
    read_link_counts(0);
    first = unplanned_step_at(planned_steps + 2, phase);
    ensure_planned(first);
    r = ring(first);
    what = $sformatf("link lost in a frame, port %0d, L %0d, word %0d + %0d ps", port, plan_length[r], position,
                     inside_ps);
    recovery_from_step = first;
    break_ps = (plan_start_word[r] + position) * WORD_PS + port_skew_ps[port] + inside_ps;
    while (now() < break_ps - 2 * WORD_PS) #(WORD_PS);
    loosen(port_bit(port));
    #(break_ps - now());
    ingress_broken[port] = 1'b1;
    $display("%s: lanes low at %0t ps in step %0d", what, $time, first);
    #(LINK_DEAD_PS);
    ingress_broken[port] = 1'b0;

    // Back once a step published after its link came up has it valid
    deadline = now() + 400_000_000;
    back = 1'b0;
    while (!back && now() < deadline) begin
      #(1_000_000);
      for (int s = first; s <= last_egress_step; s++)
        if (published(s) && egress_mask[ring(s)][port] && egress_seen[ring(s)][port] &&
            image_up_ps[port] > break_ps && egress_start_ps[ring(s)][port] > image_up_ps[port])
          back = 1'b1;
    end
    if (!back) local_fail($sformatf("%s: port not valid again 400 us after the lanes returned", what));
    else check_flushed(what, port, image_down_ps[port], image_up_ps[port]);
    tighten(port_bit(port));
    wait_steps(4);
    read_port_counters(1);
    show_counters(port_bit(port));
    check_untouched(what, port_bit(port), 8'h00);
    expect_others_untouched(port);
    expect_counters(port, -1, 1, -1);
    show_round_result(what, errors_before);
  endtask

  task automatic run_link_lost();
    wait_steps(8);
    read_port_counters(1);
    link_lost_round(0, 0, 2, 0);
    link_lost_round(1, 1, 2, 24_000);
    link_lost_round(2, 0, 9, 16_000);
    link_lost_round(3, 1, 129, 12_000);
    link_lost_round(4, 0, 5, 8_000);
    link_lost_round(5, 1, 64, 4_000);
    link_lost_round(6, 0, 9, 28_000);
    link_lost_round(7, 1, 100, 20_000);
  endtask

  task automatic run_step_case_scenario();
    if (scenario == "early_end_long" || scenario == "early_end_long_p4") run_early_end();
    if (scenario == "pause_extra_crc") run_pause_extra(1'b1);
    if (scenario == "pause_extra_cycle") run_pause_extra(1'b0);
    if (scenario == "hold_mismatch_8" || scenario == "hold_mismatch_16") run_hold_mismatch();
    if (scenario == "drop_at_close_16" || scenario == "drop_at_close_48") run_drop_sweep(1'b0);
    if (scenario == "drop_at_hold") run_drop_sweep(1'b1);
    if (scenario == "link_lost_frame") run_link_lost();
  endtask
`else
  task automatic run_step_case_scenario();
    local_fail("the step rule cases need the RTL hierarchy");
  endtask
`endif
