// Program swap that changes P and L while every board pauses after a cycle

  // The paused step's start is moved to the resume time once the swap is requested
  localparam longint PAUSE_HELD_WORDS = 64'd1_000_000_000;
  localparam int SWAP_FRAME_ERRORS_SHOWN = 20;

  // +swap_shift=n moves the cycle at which the boards change program by n, against the
  // documented swap step. Frames before the pause is chosen are all on the old program.
  int swap_shift = 0;
  int swap_cycle = 32'h7FFF_FFFF;
  logic swap_watch = 1'b0;
  int swap_frame_errors = 0;
  int swap_frames [PORTS][PROGRAMS];
  int swap_last_cycle [PORTS];
  int swap_last_phase [PORTS];
  int swap_last_id [PORTS];

  function automatic logic paused_swap_scenario(input string name);
    return name == "paused_swap_p1" || name == "paused_swap_p2" || name == "paused_swap_p3" ||
           name == "paused_swap_p4";
  endfunction

  function automatic void swap_frame_fail(input string message);
    swap_frame_errors++;
    if (swap_frame_errors <= SWAP_FRAME_ERRORS_SHOWN) local_fail(message);
    else local_errors++;
  endfunction

  // Every egress frame against the program that the documented swap step gives its cycle
  function automatic void swap_frame(input int port, input logic [31:0] h0, input logic [31:0] h1,
                                     input logic [127:0][31:0] slots);
    int length;
    int phase;
    int cycle;
    int id;
    int step;
    int next_phase;
    int next_cycle;
    logic [7:0] mask;
    logic [31:0] expected;
    length = int'(h0[6:0]) + 1;
    phase = int'(h0[23:20]);
    cycle = int'(h1[23:0]);
    mask = h1[31:24];
    id = (cycle >= swap_cycle) ? 1 : 0;

    if (h0[19] || mask != 8'hFF)
      swap_frame_fail($sformatf("port %0d cycle %0d phase %0d: late %0d, mask %02h", port, cycle, phase,
                                h0[19], mask));

    // Consecutive steps, with the old P up to the swap step
    if (swap_last_cycle[port] >= 0) begin
      next_phase = swap_last_phase[port] + 1;
      next_cycle = swap_last_cycle[port];
      if (next_phase == program_phases[swap_last_id[port]]) begin
        next_phase = 0;
        next_cycle++;
      end
      if (cycle != next_cycle || phase != next_phase)
        swap_frame_fail($sformatf("port %0d sent cycle %0d phase %0d after cycle %0d phase %0d", port, cycle, phase,
                                  swap_last_cycle[port], swap_last_phase[port]));
    end
    swap_last_cycle[port] = cycle;
    swap_last_phase[port] = phase;
    swap_last_id[port] = id;

    if (phase >= program_phases[id]) begin
      swap_frame_fail($sformatf("port %0d cycle %0d phase %0d: L %0d, program %s has P %0d", port, cycle, phase,
                                length, id ? "b" : "a", program_phases[id]));
      return;
    end
    if (length != program_length[id][phase]) begin
      swap_frame_fail($sformatf("port %0d cycle %0d phase %0d: L %0d, program %s has P %0d and L %0d", port, cycle,
                                phase, length, id ? "b" : "a", program_phases[id], program_length[id][phase]));
      return;
    end

    step = find_step(cycle, phase);
    if (step < 0) begin
      swap_frame_fail($sformatf("port %0d cycle %0d phase %0d: no such step sent", port, cycle, phase));
      return;
    end
    for (int s = 0; s < length; s++) begin
      expected = expected_phase_slot(id, step, phase, port, s, mask);
      if (slots[s] !== expected) begin
        swap_frame_fail($sformatf("port %0d cycle %0d phase %0d slot %0d holds %08h, program %s gives %08h", port,
                                  cycle, phase, s, slots[s], id ? "b" : "a", expected));
        return;
      end
    end
    swap_frames[port][id]++;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : gen_swap_watch
    always @(gen_partner[p].partner.rx_frames)
      if (swap_watch)
        swap_frame(p, gen_partner[p].partner.rx_h0, gen_partner[p].partner.rx_h1, gen_partner[p].partner.rx_slots);
  end

  task automatic run_paused_swap();
    int phases;
    int pause_cycle;
    int pause_step;
    int swap_step;
    int saved_gap;
    int reads;
    longint deadline;
    longint word;
    logic [31:0] status_before;
    logic [31:0] value;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [7:0] status;
    logic half;
    logic all_sent;

    void'($value$plusargs("swap_shift=%d", swap_shift));
    phases = program_phases[0];
    for (int p = 0; p < PORTS; p++) begin
      swap_last_cycle[p] = -1;
      for (int id = 0; id < PROGRAMS; id++) swap_frames[p][id] = 0;
    end
    wait_steps(2 * phases + 2);
    swap_watch = 1'b1;
    load_program(1);
    read_counter(REG_CORE_STATUS, status_before);
    half = status_before[0];
    if (status_before[1] || status_before[15:8] != 8'hFF)
      local_fail($sformatf("core STATUS %08h before the swap, expected no swap pending and every port live", status_before));
    read_counter(REG_LATE_STEPS, late_before);
    read_port_counters(0);

    // Steps up to the pause with the usual spacing, and the pause
    pause_cycle = plan_cycle[ring(planned_steps - 1)] + 1;
    swap_cycle = pause_cycle + 1;
    program_switch_cycle = swap_cycle + swap_shift;
    while (plan_cycle[ring(planned_steps - 1)] != pause_cycle || plan_phase[ring(planned_steps - 1)] != phases - 1)
      plan_step(planned_steps);
    pause_step = planned_steps - 1;
    saved_gap = extra_gap_words;
    extra_gap_words = int'(PAUSE_HELD_WORDS);
    plan_step(planned_steps);
    extra_gap_words = saved_gap;
    swap_step = pause_step + 1 + (swap_cycle - pause_cycle - 1) * phases;
    $display("boards pause after cycle %0d phase %0d (step %0d), swap step cycle %0d phase 0 (step %0d), boards change at cycle %0d",
             pause_cycle, phases - 1, pause_step, swap_cycle, swap_step, program_switch_cycle);

    // Request once every egress frame of the paused step has arrived
    deadline = now() + 200_000_000;
    do begin
      #(200_000);
      all_sent = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!egress_seen[ring(pause_step)][p]) all_sent = 1'b0;
    end while (!all_sent && now() < deadline);
    if (!all_sent) local_fail($sformatf("egress of the paused step %0d never arrived on every port", pause_step));
    read_counter(REG_EXPECTED, value);
    if (value[27:0] != {4'd0, 24'(pause_cycle + 1)})
      local_fail($sformatf("EXPECTED reads cycle %0d phase %0d in the pause, expected cycle %0d phase 0",
                           value[23:0], value[27:24], pause_cycle + 1));
    write_register(REG_SWAP, 32'h1, 8'h00);

    // Every expander is idle with every earlier step finished, so pending falls in the pause
    deadline = now() + 20_000_000;
    reads = 0;
    do begin
      read_register(REG_CORE_STATUS, value, status);
      reads++;
      if (status != 8'h00) local_fail($sformatf("core STATUS read: status %02h", status));
      if (!value[1] && value[0] == half) local_fail($sformatf("core STATUS %08h: no swap pending on the old half", value));
    end while (value[1] && now() < deadline);
    $display("swap pending fell by %0t ps in the pause (%0d reads), active half %0d to %0d", $time, reads, half,
             value[0]);
    if (value[1]) local_fail("swap still pending 20 us after the request in the pause");
    else if (value[0] == half) local_fail("active half unchanged after the swap");
    else known_active_half = int'(value[0]);
    if (last_egress_step != pause_step)
      local_fail($sformatf("egress reached step %0d in the pause after step %0d", last_egress_step, pause_step));

    // Resume a few words ahead of the partner furthest on
    word = 0;
    for (int p = 0; p < PORTS; p++) if (partner_word_now[p] > word) word = partner_word_now[p];
    plan_start_word[ring(pause_step + 1)] = word + 16;
    ensure_planned(swap_step);
    $display("swap requested at %0t ps, boards resume at %0d ps", $time, plan_start_word[ring(pause_step + 1)] * WORD_PS);

    // Two cycles of the new program, then the counters
    deadline = now() + 200_000_000;
    while (last_egress_step < swap_step + 2 * program_phases[1] + 1 && now() < deadline) #(500_000);
    read_counter(REG_LATE_STEPS, late_after);
    read_port_counters(1);
    read_counter(REG_CORE_STATUS, value);
    if (value[15:8] != 8'hFF) local_fail($sformatf("live ports %02h after the swap", value[15:8]));
    if (late_after != late_before)
      local_fail($sformatf("LATE_STEPS went from %0d to %0d, late or withheld steps", late_before, late_after));
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++)
        if (port_counters[1][p][k] != port_counters[0][p][k])
          local_fail($sformatf("port %0d: %s went from %0d to %0d", p,
                               (k == 0) ? "COUNT_ERRORS" : (k == 1) ? "FLUSHES" : "DROPS", port_counters[0][p][k],
                               port_counters[1][p][k]));
    for (int p = 0; p < PORTS; p++) begin
      if (swap_frames[p][0] < phases * (swap_cycle - pause_cycle) || swap_frames[p][1] < 2 * program_phases[1])
        local_fail($sformatf("port %0d: %0d frames checked on program a and %0d on b", p, swap_frames[p][0],
                             swap_frames[p][1]));
    end
    $display("frames checked per port on program a %0d, on program b %0d, from cycle %0d phase 0 on", swap_frames[0][0],
             swap_frames[0][1], swap_cycle);
  endtask
