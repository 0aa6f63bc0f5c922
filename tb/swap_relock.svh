  // Swap pending across a loss of the reference and across a relock request
  function automatic logic relock_swap_scenario(input string name);
    return name == "ref_loss_swap" || name == "relock_swap";
  endfunction

`ifndef NX_TOP_MODEL
  // Traffic back after the previous round, steps paused mid-cycle, the shadow half
  // written again and a swap left pending
  task automatic open_pending_swap(input int round, output logic half, output logic pending);
    logic [31:0] value;
    int valid_step;
    if (round > 0) begin
      for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
      wait_all_valid_step(800, valid_step);
    end
    pause_mid_cycle();

    check_read("host STATUS before the swap request", REG_HOST_STATUS, 8'h00, 32'h2, 32'h0, value);
    half = value[0];
    for (int k = 0; k < program_phases[0]; k++) write_program_value(2, 0, k, program_length[0][k]);
    write_program_value(3, 0, 0, program_phases[0]);
    check_write("swap request in a paused cycle", REG_SWAP, 32'h1, 8'h00);
    check_read("CONTROL with the steps paused", REG_SWAP, 8'h00, 32'h1, 32'h1, value);
    pending = value[0];
  endtask

  // Host STATUS and a copy word written at a fresh pointer, with the core in reset. The
  // word is the one already in the shadow half, so both halves stay alike.
  task automatic queue_outage_accesses(input int expander);
    queue_read(REG_HOST_STATUS);
    queue_write(REG_PROG_ADDR, {14'd0, 2'd0, 3'(expander), 4'd0, 9'd0});
    queue_write(REG_PROG_DATA, {14'd0, program_word[0][expander][0][0]});
    queue_read(REG_PROG_WRITES);
    queue_read(REG_PROG_ADDR);
  endtask

  task automatic take_outage_replies(input string what, input logic half, input int expander,
                                     input logic [31:0] writes);
    logic [31:0] value;
    logic [7:0] status;
    take_read(value, status);
    expect_reply($sformatf("host STATUS %s", what), status, 8'h00, value, 32'h7, {29'd0, !half, 1'b0, half});
    take_status(status);
    expect_reply($sformatf("PROG_ADDR write %s", what), status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_status(status);
    expect_reply($sformatf("PROG_DATA write %s", what), status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(value, status);
    expect_reply($sformatf("PROG_WRITES %s", what), status, 8'h00, value, 32'hFFFF_FFFF, writes + 1);
    take_read(value, status);
    expect_reply($sformatf("PROG_ADDR after the copy word %s", what), status, 8'h00, value, 32'hFFFF_FFFF,
                 {14'd0, 2'd0, 3'(expander), 4'd0, 9'd1});
  endtask

  // After the relock the swap shows as cancelled on the old half, and the host clears it
  task automatic check_cut_swap(input string what, input logic half);
    logic [31:0] value;
    wait_supervisor($sformatf("running again %s", what), 32'h31F, 32'h21F, 400, value);
    check_read($sformatf("CONTROL %s", what), REG_SWAP, 8'h00, 32'h1, 32'h0, value);
    check_read($sformatf("core STATUS %s", what), REG_CORE_STATUS, 8'h00, 32'h7, {29'd0, 1'b1, 1'b0, half}, value);
    check_read($sformatf("host STATUS %s", what), REG_HOST_STATUS, 8'h00, 32'h7, {29'd0, !half, 1'b0, half},
               value);
    check_write("clear swap cancelled", REG_CORE_STATUS, 32'h4, 8'h00);
    check_read("core STATUS after the clear", REG_CORE_STATUS, 8'h00, 32'h7, {29'd0, 3'(half)}, value);
  endtask

  // One round: swap pending, reference stopped, host accesses once the clocks are down
  task automatic ref_loss_swap_round(input int round, input longint lead_ps, input longint act_ps);
    logic [31:0] value;
    logic [31:0] writes;
    logic half;
    logic pending;
    longint stop_ps;
    longint act_at_ps;
    string what;
    int expander;
    expander = round % PORTS;
    open_pending_swap(round, half, pending);
    if (!pending) return;
    check_read("PROG_WRITES before the loss", REG_PROG_WRITES, 8'h00, 32'h0, 32'h0, writes);

    #(lead_ps);
    force refclk = 1'b0;
    stop_ps = now();
    #(act_ps);
    wait_supervisor("clocks stopped and core in reset without the reference", 32'h6, 32'h0, 20, value);
    act_at_ps = now();
    what = $sformatf("%0d ns after the reference stopped (round %0d)", (act_at_ps - stop_ps) / 1000, round);
    queue_outage_accesses(expander);
    take_outage_replies(what, half, expander, writes);
    $display("reference stopped %0d ns after the swap request, host accesses %0d ns after the stop",
             lead_ps / 1000, (act_at_ps - stop_ps) / 1000);

    release refclk;
    check_cut_swap($sformatf("after the reference returned (round %0d)", round), half);
  endtask

  // Request to stop times of 0.3 to 15 us, accesses 3 to 19 us after the stop
  task automatic ref_loss_swap();
    int failed_rounds;
    int errors_before;
    longint lead_ps;
    longint act_ps;
    wait_steps(4);
    loosen(8'hFF);
    load_program(0);

    failed_rounds = 0;
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: begin lead_ps = 300_000; act_ps = 3_000_000; end
        1: begin lead_ps = 15_000_000; act_ps = 19_000_000; end
        2: begin lead_ps = 1_000_000; act_ps = 11_000_000; end
        3: begin lead_ps = 8_000_000; act_ps = 6_000_000; end
        default: begin lead_ps = 4_000_000; act_ps = 15_000_000; end
      endcase
      errors_before = local_errors;
      ref_loss_swap_round(round, lead_ps, act_ps);
      if (local_errors != errors_before) failed_rounds++;
    end
    $display("reference loss with a swap pending: %0d of 5 rounds failed", failed_rounds);

    for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
    wait_all_valid(800);
    tighten(8'hFF);
  endtask

  // One round: swap pending, then a relock request with the accesses right behind it
  task automatic relock_swap_round(input int round, input longint osc_gap_ps, input longint core_gap_ps);
    logic [31:0] value;
    logic [31:0] writes;
    logic [31:0] relocks;
    logic [7:0] status;
    logic half;
    logic pending;
    string what;
    int expander;
    expander = round % PORTS;
    open_pending_swap(round, half, pending);
    if (!pending) return;
    check_read("PROG_WRITES before the relock", REG_PROG_WRITES, 8'h00, 32'h0, 32'h0, writes);
    check_read("RELOCKS before the relock", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);

    wait_edge_gaps(osc_gap_ps, core_gap_ps);
    queue_write(REG_RESET, 32'h10);
    queue_outage_accesses(expander);
    what = $sformatf("right behind the relock request (round %0d)", round);
    take_status(status);
    expect_reply("relock request with a swap pending", status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_outage_replies(what, half, expander, writes);
    $display("relock requested with the next oscillator edge %0d ps and core edge %0d ps away", osc_gap_ps,
             core_gap_ps);

    check_cut_swap($sformatf("after the relock (round %0d)", round), half);
    check_read("RELOCKS after the relock", REG_RELOCKS, 8'h00, 32'hFFFF, relocks + 1, value);
  endtask

  // The request at eight phases of the oscillator and core clocks
  task automatic relock_swap();
    int failed_rounds;
    int errors_before;
    wait_steps(4);
    loosen(8'hFF);
    load_program(0);

    failed_rounds = 0;
    for (int round = 0; round < 8; round++) begin
      errors_before = local_errors;
      relock_swap_round(round, 1_500 + longint'(round) * 5_000, 1_000 + longint'(round * 7 % 10) * 1_000);
      if (local_errors != errors_before) failed_rounds++;
    end
    $display("relock with a swap pending: %0d of 8 rounds failed", failed_rounds);

    for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
    wait_all_valid(800);
    tighten(8'hFF);
  endtask

  task automatic run_relock_swap_scenario();
    if (scenario == "ref_loss_swap") ref_loss_swap();
    if (scenario == "relock_swap") relock_swap();
  endtask
`else
  task automatic run_relock_swap_scenario();
    local_fail("relock scenarios need the RTL");
  endtask
`endif
