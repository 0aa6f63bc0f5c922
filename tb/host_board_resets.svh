  // Host reset across a block write, board reset with a swap pending and the link LED
  function automatic logic reset_meet_scenario(input string name);
    return name == "host_reset_cut" || name == "board_reset_swap";
  endfunction

`ifndef NX_TOP_MODEL
  // Data bytes of the cut block write. Seven bytes that read as a write of 0xDEADBEEF to
  // SCRATCH, so any of them carried out as commands shows in SCRATCH.
  function automatic logic [7:0] cut_byte(input int index);
    case (index % 7)
      0: return 8'h01;
      1: return 8'h00;
      2: return 8'h01;
      3: return 8'hDE;
      4: return 8'hAD;
      5: return 8'hBE;
      default: return 8'hEF;
    endcase
  endfunction

  // Device bytes handed to the image when the host reset starts
  int cut_taken_at_reset = -1;

  always @(posedge dut.rst_host) cut_taken_at_reset = host.to_image_read;

  // Reply bytes that reach the device by a deadline, or fewer
  task automatic take_reply_by(input int count, input longint deadline_ps, output logic [39:0] reply,
                               output int received);
    logic [7:0] part;
    logic timed_out;
    while (host.to_host_write - host.to_host_read < count && now() < deadline_ps) @(posedge host_clk);
    received = host.to_host_write - host.to_host_read;
    if (received > count) received = count;
    reply = '0;
    for (int i = 0; i < received; i++) begin
      host.receive_byte(part, timed_out);
      reply = {reply[31:0], part};
    end
  endtask

  // Over twice the longest answer of Registers, Bus timing (512 host cycles, 8.53 us), so
  // that only a reply that never comes counts as late
  localparam longint ANSWER_LIMIT_PS = 20_000_000;

  // A read whose five reply bytes are checked in full
  task automatic check_read_reply(input string what, input logic [15:0] address, input logic [39:0] wanted,
                                  output logic good);
    logic [39:0] reply;
    int received;
    longint sent_ps;
    queue_read(address);
    sent_ps = now();
    take_reply_by(5, now() + ANSWER_LIMIT_PS, reply, received);
    good = received == 5 && reply == wanted;
    $display("%s: %0d reply bytes %010h, %0d ns after the read was queued", what, received, reply,
             (now() - sent_ps) / 1000);
    if (received < 5)
      local_fail($sformatf("%s: %0d of 5 reply bytes within %0d ns", what, received, ANSWER_LIMIT_PS / 1000));
    else if (reply != wanted)
      local_fail($sformatf("%s: reply %010h, expected %010h", what, reply, wanted));
  endtask

  // Leftover bytes in the bridge make the following rounds fail as well, so a failed round
  // is followed by zero bytes, which end any part command, and a purge
  task automatic resync_host(output logic good);
    logic [39:0] reply;
    int received;
    good = 1'b0;
    for (int attempt = 0; attempt < 4 && !good; attempt++) begin
      host.purge();
      for (int i = 0; i < 8; i++) host.send_byte(8'h00);
      #(5_000_000);
      host.purge();
      queue_read(REG_ID);
      take_reply_by(5, now() + ANSWER_LIMIT_PS, reply, received);
      #(2_000_000);
      good = received == 5 && reply == {8'h00, DEVICE_ID} && host.to_host_write == host.to_host_read;
    end
  endtask

  // One round: reset request, block write at once, wait, purge, then reads
  task automatic host_reset_cut_round(input int words, input longint wait_ps, output logic good);
    logic [7:0] status;
    logic read_good;
    int block_first;
    int block_last;
    int replies_at_status;
    int stray_replies;
    longint status_ps;
    longint purge_ps;
    good = 1'b1;
    cut_taken_at_reset = -1;

    queue_write(REG_RESET, 32'h8);
    block_first = host.to_image_write;
    host.send_byte(8'h03);
    host.send_address(REG_SCRATCH);
    host.send_byte(8'(words >> 8));
    host.send_byte(8'(words));
    for (int i = 0; i < 4 * words; i++) host.send_byte(cut_byte(i));
    block_last = host.to_image_write;

    take_status(status);
    status_ps = now();
    replies_at_status = host.to_host_write;
    if (status != 8'h00) begin
      local_fail($sformatf("host reset request before a block write of %0d words: status %02h", words, status));
      good = 1'b0;
      return;
    end

    // Host procedure after the reset (Interface, Commands and status). The host sent bytes
    // behind the request, so after the purge it sends nothing for longer than the bridge's
    // idle timeout, and drops what came in meanwhile.
    #(status_ps + wait_ps - now());
    host.purge();
    purge_ps = now();
    repeat (HOST_IDLE_CYCLES + 16) @(posedge host_clk);
    stray_replies = host.to_host_write - replies_at_status;
    host.to_host_read = host.to_host_write;

    $display("host reset cut: %0d words, purge %0d ns after the status byte and read after the idle timeout, reset %0d to %0d ns after it, %0d of %0d block bytes taken, %0d reply bytes before the read",
             words, wait_ps / 1000, (host_reset_start_ps - status_ps) / 1000, (host_reset_end_ps - status_ps) / 1000,
             cut_taken_at_reset - block_first, block_last - block_first, stray_replies);
    if (cut_taken_at_reset <= block_first + 5 || cut_taken_at_reset >= block_last) begin
      local_fail($sformatf("host reset at block byte %0d of %0d, not inside the data of the block write",
                           cut_taken_at_reset - block_first, block_last - block_first));
      good = 1'b0;
    end
    if (host_reset_end_ps < status_ps || host_reset_end_ps > purge_ps) begin
      local_fail("host reset not over by the purge");
      good = 1'b0;
    end

    // The cut block write has no reply under way, so nothing may be sent
    if (stray_replies != 0) begin
      local_fail($sformatf("%0d reply bytes between the host reset request's status and the read (%0d words, %0d ns)",
                           stray_replies, words, wait_ps / 1000));
      good = 1'b0;
    end

    // SCRATCH as the host reset left it, then the bridge still in step
    check_read_reply($sformatf("SCRATCH after the cut block write (%0d words, %0d ns)", words, wait_ps / 1000),
                     REG_SCRATCH, 40'h00_0000_0000, read_good);
    good &= read_good;
    if (read_good) begin
      check_read_reply("ID after the cut block write", REG_ID, {8'h00, DEVICE_ID}, read_good);
      good &= read_good;
    end
    #(2_000_000);
    if (host.to_host_write != host.to_host_read) begin
      local_fail($sformatf("%0d reply bytes that no command asked for after the reads",
                           host.to_host_write - host.to_host_read));
      good = 1'b0;
    end
  endtask

  // Block writes of 60 to 100 words, purged 3.2 to 3.5 us after the status byte
  task automatic host_reset_cut();
    logic good;
    logic synced;
    int failed_rounds;
    int rounds;
    longint wait_ps;
    failed_rounds = 0;
    rounds = 0;
    wait_steps(4);
    for (int words = 60; words <= 100; words += 10) begin
      for (int step = 0; step < 4; step++) begin
        wait_ps = 3_200_000 + longint'(step) * 100_000;
        host_reset_cut_round(words, wait_ps, good);
        rounds++;
        if (!good) begin
          failed_rounds++;
          resync_host(synced);
          if (!synced) begin
            local_fail("the host bridge did not answer in step again, rounds stopped");
            return;
          end
        end
      end
    end
    $display("host reset cut: %0d of %0d rounds failed", failed_rounds, rounds);
  endtask

  // Oscillator and core clock edges seen by the bench
  longint osc_rise_ps = -1;
  longint osc_period_ps = OSC_PS;
  int core_edges_in_reset = 0;

  always @(posedge osc_clk) begin
    if (osc_rise_ps >= 0) osc_period_ps = now() - osc_rise_ps;
    osc_rise_ps = now();
  end

  longint board_release_ps = -1;
  longint core_back_ps = -1;

  always @(posedge dut.clk_core) begin
    if (board_reset_n === 1'b0) core_edges_in_reset++;
    else if (board_release_ps >= 0 && core_back_ps < 0) core_back_ps = now();
  end

  // Link LED from a board reset until a port has link up again, dark from three oscillator
  // cycles after the assertion. The watch ends at the first rising link up, because a link
  // up left high from before the reset would otherwise end it at once.
  int link_edges_in_reset [2] = '{0, 0};
  logic led_watch = 1'b0;
  longint led_reset_ps = -1;
  logic [7:0] link_up_before = 8'h00;

  always @(posedge dut.clk_link_l) if (board_reset_n === 1'b0) link_edges_in_reset[0]++;
  always @(posedge dut.clk_link_r) if (board_reset_n === 1'b0) link_edges_in_reset[1]++;

  always @(dut.rx_link_up) begin
    if (led_watch && (dut.rx_link_up & ~link_up_before) != 8'h00) led_watch = 1'b0;
    link_up_before = dut.rx_link_up;
  end

  // Sampled on the falling oscillator edge, clear of the LED synchroniser's changes
  always @(negedge osc_clk) begin
    if (led_watch && now() - led_reset_ps > 3 * OSC_PS && led[1] !== 1'b0) begin
      local_fail($sformatf("link LED lit %0d ns after the board reset asserted, and no link up since",
                           (now() - led_reset_ps) / 1000));
      led_watch = 1'b0;
    end
  end

  // Steps pause after the frames of a phase-1 step, so the cycle stays open
  task automatic pause_mid_cycle();
    int step;
    longint skew_ps;
    step = next_unstarted_step();
    ensure_planned(step);
    while (plan_phase[ring(step)] != 1) begin
      step++;
      ensure_planned(step);
    end
    skew_ps = 0;
    for (int p = 0; p < PORTS; p++) if (port_skew_ps[p] > skew_ps) skew_ps = port_skew_ps[p];
    while (now() < plan_start_word[ring(step)] * WORD_PS + skew_ps + 1_000) #(1_000);
    for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b0;
    $display("steps paused after step %0d (cycle %0d phase 1) at %0t ps", step, plan_cycle[ring(step)], $time);
  endtask

  // Waits for a moment at which the next oscillator edge comes osc_gap_ps later and the
  // next core clock edge core_gap_ps later. The core clock steps through the oscillator
  // period 2.67 ns at a time, so a match within 1.4 ns comes soon.
  task automatic wait_edge_gaps(input longint osc_gap_ps, input longint core_gap_ps);
    longint core_rise_ps;
    longint core_period_ps;
    longint assert_ps;
    longint osc_next_ps;
    longint miss_ps;
    @(posedge dut.clk_core);
    core_rise_ps = now();
    forever begin
      @(posedge dut.clk_core);
      core_period_ps = now() - core_rise_ps;
      core_rise_ps = now();
      assert_ps = core_rise_ps + core_period_ps - core_gap_ps;
      osc_next_ps = osc_rise_ps + osc_period_ps;
      while (osc_next_ps <= assert_ps) osc_next_ps += osc_period_ps;
      miss_ps = osc_next_ps - assert_ps - osc_gap_ps;
      if (miss_ps < 0) miss_ps = -miss_ps;
      if (miss_ps <= 1_400) break;
    end
    #(assert_ps - now());
  endtask

  // Board reset asserted with the next oscillator edge, which restarts the PLL, osc_gap_ps
  // away
  task automatic assert_board_reset(input longint osc_gap_ps, input longint core_gap_ps);
    wait_edge_gaps(osc_gap_ps, core_gap_ps);
    core_edges_in_reset = 0;
    link_edges_in_reset = '{0, 0};
    led_reset_ps = now();
    led_watch = 1'b1;
    board_reset_n = 1'b0;
  endtask

  // One round: swap pending in a paused cycle, board reset, access at once after it
  task automatic board_reset_swap_round(input int round, input longint length_ps, input longint osc_gap_ps,
                                        input longint core_gap_ps, output int edges);
    logic [31:0] value;
    logic [7:0] status;
    int valid_step;
    edges = -1;

    // Traffic back after the previous board reset
    if (round > 0) begin
      for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
      wait_all_valid_step(800, valid_step);
    end
    pause_mid_cycle();

    // New program in the shadow half, the same values as the active one, and a swap
    for (int k = 0; k < program_phases[0]; k++) write_program_value(2, 0, k, program_length[0][k]);
    write_program_value(3, 0, 0, program_phases[0]);
    check_write("swap request in a paused cycle", REG_SWAP, 32'h1, 8'h00);
    check_read("CONTROL with the steps paused", REG_SWAP, 8'h00, 32'h1, 32'h1, value);
    check_read("host STATUS before the board reset", REG_HOST_STATUS, 8'h00, 32'h2, 32'h2, value);
    if (value[1] !== 1'b1) return;
    if (led[1] !== 1'b1) local_fail($sformatf("link LED dark before board reset %0d with the links up", round));

    // Reset, with the first accesses waiting in the device. With FAST_SIM the core clock
    // runs again about 0.45 us after the release, so one program word goes first, at the
    // pointer's reset value, to be decided before that.
    assert_board_reset(osc_gap_ps, core_gap_ps);
    host.purge();
    queue_write(REG_PROG_DATA, {14'd0, program_word[0][0][0][0]});
    queue_read(REG_HOST_STATUS);
    queue_write(REG_PROG_ADDR, {14'd0, 2'd3, 16'd0});
    queue_write(REG_PROG_DATA, program_phases[0]);
    queue_read(REG_PROG_WRITES);
    #(length_ps);
    core_back_ps = -1;
    board_release_ps = now();
    board_reset_n = 1'b1;
    edges = core_edges_in_reset;

    take_status(status);
    expect_reply($sformatf("first PROG_DATA write after board reset %0d (%0d core edges)", round, edges), status,
                 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(value, status);
    expect_reply($sformatf("host STATUS right after board reset %0d (%0d core edges)", round, edges), status, 8'h00,
                 value, 32'hFFFF_FFFF, 32'h4);
    take_status(status);
    expect_reply("PROG_ADDR write right after the board reset", status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_status(status);
    expect_reply($sformatf("PROG_DATA write of P right after board reset %0d (%0d core edges)", round, edges),
                 status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(value, status);
    expect_reply("PROG_WRITES after the two program writes", status, 8'h00, value, 32'hFFFF_FFFF, 32'h2);
    $display("board reset %0d ns with a swap pending, oscillator edge %0d ps and core edge %0d ps after it: %0d core edges in the reset, core clock back %0d ns after the release",
             length_ps / 1000, osc_gap_ps, core_gap_ps, edges, (core_back_ps - board_release_ps) / 1000);
    $display("board reset %0d: %0d left and %0d right link clock edges in the reset", round, link_edges_in_reset[0],
             link_edges_in_reset[1]);

    // Once the core runs again the swap is gone, neither pending nor cancelled
    wait_supervisor("core out of reset after the board reset", 32'h4, 32'h4, 400, value);
    check_read("CONTROL after the board reset", REG_SWAP, 8'h00, 32'h1, 32'h0, value);
    check_read("core STATUS after the board reset", REG_CORE_STATUS, 8'h00, 32'h7, 32'h0, value);
    check_read("host STATUS once the core runs", REG_HOST_STATUS, 8'h00, 32'hFFFF_FFFF, 32'h4, value);
  endtask

  // Reset lengths of 0.2 to 3 us, with and without a core clock edge before the PLL stops
  task automatic board_reset_swap();
    logic [31:0] value;
    int edges;
    int no_edge_rounds;
    int edge_rounds;
    int quiet_link_rounds;
    longint length_ps;
    longint osc_gap_ps;
    longint core_gap_ps;
    wait_steps(4);
    loosen(8'hFF);

    // Both halves hold the same program, so traffic goes on after the return to half 0
    load_program(0);
    check_read("host STATUS with both halves loaded", REG_HOST_STATUS, 8'h00, 32'h7, 32'h1, value);

    no_edge_rounds = 0;
    edge_rounds = 0;
    quiet_link_rounds = 0;
    for (int round = 0; round < 6; round++) begin
      // Oscillator edge first in the even rounds
      case (round)
        0: begin length_ps = 200_000; osc_gap_ps = 3_000; core_gap_ps = 8_000; end
        1: begin length_ps = 3_000_000; osc_gap_ps = 20_000; core_gap_ps = 5_000; end
        2: begin length_ps = 1_000_000; osc_gap_ps = 5_000; core_gap_ps = 10_000; end
        3: begin length_ps = 500_000; osc_gap_ps = 8_000; core_gap_ps = 2_000; end
        4: begin length_ps = 3_000_000; osc_gap_ps = 2_000; core_gap_ps = 9_000; end
        default: begin length_ps = 2_000_000; osc_gap_ps = 36_000; core_gap_ps = 7_000; end
      endcase
      edges = -1;
      board_reset_swap_round(round, length_ps, osc_gap_ps, core_gap_ps, edges);
      if (edges == 0) no_edge_rounds++;
      else if (edges > 0) edge_rounds++;
      if (edges >= 0 && link_edges_in_reset[0] == 0 && link_edges_in_reset[1] == 0) quiet_link_rounds++;
    end
    $display("board reset with a swap pending: %0d rounds without a core edge in the reset, %0d with", no_edge_rounds,
             edge_rounds);
    if (no_edge_rounds == 0) local_fail("no board reset fell without a core clock edge");
    if (edge_rounds == 0) local_fail("no board reset had a core clock edge");
    $display("board reset with a swap pending: %0d rounds without a link clock edge in the reset", quiet_link_rounds);
    if (quiet_link_rounds == 0) local_fail("no board reset fell without a link clock edge");

    known_active_half = 0;
    for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
    wait_all_valid(800);
    tighten(8'hFF);
  endtask

  task automatic run_reset_meet_scenario();
    if (scenario == "host_reset_cut") host_reset_cut();
    if (scenario == "board_reset_swap") board_reset_swap();
  endtask
`else
  task automatic run_reset_meet_scenario();
    local_fail("reset scenarios need the RTL");
  endtask
`endif
