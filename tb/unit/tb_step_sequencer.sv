`timescale 1ps / 1ps
// Step sequencer unit testbench: frame trackers, sequencer and core registers
module tb_step_sequencer;
  import nx_pkg::*;

  localparam int LENGTH = 8;
  localparam int PHASES = 4;
  localparam int WORD = 32000;
  localparam int FRAME = (LENGTH + 3) * WORD;
  localparam int SPACING = 3 * (LENGTH + 3);
  localparam int MAX_STEPS = 4096;
  localparam int MAX_STARTS = 512;
  localparam int NORMAL_TAIL = 4;
  localparam int LATE_SKEW = 250000;
  localparam int STALE_SKEW = 600000;
  localparam int CLOCK_PERIOD = 10666;

  // Control latencies in core cycles, counted from the core cycle in which the link-domain
  // toggle changes to the one in which the result is sampled
  localparam int HEADER_TO_START = 8;
  localparam int END_TO_ABORT = 17;
  localparam int DONE_TO_READY = 3;
  localparam int REQUEST_TO_ACK = 4;
  localparam int HOLD_TO_CLOSE = 20;
  localparam int ACQUIRE_TO_START = 32;

  // Latest ready of the step after a held one, from its last frame end toggle
  localparam int HELD_NEXT_READY = 520000;

  // Frame length per phase, LENGTH unless a case changes it over a core reset
  int phase_length [PHASES];

  initial for (int k = 0; k < PHASES; k++) phase_length[k] = LENGTH;

  function automatic longint frame_time(input int length);
    return longint'(length + 3) * WORD;
  endfunction

  bit verbose;
  initial verbose = $test$plusargs("verbose");

  int passed = 0;
  int failed = 0;

  bit check_log;
  initial check_log = $test$plusargs("checklog");

  task automatic check(input bit condition, input string what);
    if (check_log) $display("check %0d: %s", passed + failed, what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Clocks and resets
  // The clock stops only while low, as the PLL output does in a board reset
  logic clk_core = 1'b0;
  logic core_clock_held = 1'b0;
  always #5333 if (clk_core || !core_clock_held) clk_core = ~clk_core;

  int core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  logic rst_core = 1'b1;
  logic rst_board_core = 1'b1;

  // Receive port stand-ins, link-domain levels
  logic        rx_link_up [8];
  logic [8:0]  rx_arrived_gray [8];
  logic        rx_header_toggle [8];
  logic [8:0]  rx_header_base [8];
  logic [3:0]  rx_header_phase [8];
  logic [7:0]  rx_header_length [8];
  logic [23:0] rx_header_cycle [8];
  logic        rx_end_toggle [8];
  logic        rx_end_crc_ok [8];
  int          write_pointer [8];

  initial begin
    for (int p = 0; p < 8; p++) begin
      rx_link_up[p] = 1'b0;
      rx_arrived_gray[p] = '0;
      rx_header_toggle[p] = 1'b0;
      rx_header_base[p] = '0;
      rx_header_phase[p] = '0;
      rx_header_length[p] = '0;
      rx_header_cycle[p] = '0;
      rx_end_toggle[p] = 1'b0;
      rx_end_crc_ok[p] = 1'b0;
      write_pointer[p] = 0;
    end
  end

  // Core cycle of each frame's header toggle, by frame base, and of the latest end toggle.
  // A toggle on a clock edge is not timed, because either simulator may sample it first.
  int header_cycle_at [8][512];
  int end_cycle_at [8];

  function automatic bit off_edge();
    return ($time % CLOCK_PERIOD) != CLOCK_PERIOD / 2;
  endfunction

  // As in the receiver, a frame whose header comes while the link is down is not taken,
  // and a frame cut by a link drop writes no more slots and never ends
  task automatic send_frame(input int p, input int cycle, input int phase, input bit crc_ok);
    bit taken;
    int length;
    length = phase_length[phase % PHASES];
    #(2 * WORD);
    taken = rx_link_up[p];
    if (taken) begin
      rx_header_base[p] = 9'(write_pointer[p]);
      rx_header_phase[p] = 4'(phase);
      rx_header_length[p] = 8'(length);
      rx_header_cycle[p] = 24'(cycle);
      rx_header_toggle[p] = !rx_header_toggle[p];
      header_cycle_at[p][write_pointer[p]] = off_edge() ? core_cycle : -1;
    end
    for (int s = 0; s < length; s++) begin
      #(WORD);
      taken = taken && rx_link_up[p];
      if (taken) begin
        write_pointer[p] = (write_pointer[p] + 1) % 512;
        rx_arrived_gray[p] = 9'(write_pointer[p] ^ (write_pointer[p] >> 1));
      end
    end
    #(WORD);
    if (taken && rx_link_up[p]) begin
      rx_end_crc_ok[p] = crc_ok;
      rx_end_toggle[p] = !rx_end_toggle[p];
      end_cycle_at[p] = off_edge() ? core_cycle : -1;
    end
  endtask

  // Frame plan of the step being sent
  event step_go;
  int   ports_done = 0;
  bit   plan_send [8];
  bit   plan_crc_ok [8];
  int   plan_cycle [8];
  int   plan_phase [8];
  int   plan_skew [8];
  time  last_end_time = 0;

  for (genvar g = 0; g < 8; g++) begin : port_model
    initial begin
      forever begin
        @(step_go);
        #(plan_skew[g]);
        if (plan_send[g]) send_frame(g, plan_cycle[g], plan_phase[g], plan_crc_ok[g]);
        else #(frame_time(phase_length[plan_phase[g] % PHASES]));
        if ($time > last_end_time) last_end_time = $time;
        ports_done++;
      end
    end
  end

  // Framer stand-ins: a frame starts 40 ns after its ready or right after the previous one
  logic [7:0] tx_active = '0;
  int         sent_count [8];
  int         queued_count [8];
  time        frame_done [8][8];
  time        framer_free [8];
  logic [2:0] sent_gray [8];

  initial begin
    for (int p = 0; p < 8; p++) begin
      sent_count[p] = 0;
      queued_count[p] = 0;
      framer_free[p] = 0;
      sent_gray[p] = '0;
    end
  end

  // Frame number, per framer, of the last step published in each region
  int region_frame [8][4];

  initial for (int p = 0; p < 8; p++) for (int r = 0; r < 4; r++) region_frame[p][r] = 0;

  time egress_begin;

  task automatic queue_frame(input int p, input int length);
    time begin_time;
    begin_time = $time + 40000;
    if (framer_free[p] > begin_time) begin_time = framer_free[p];
    egress_begin = begin_time;
    framer_free[p] = begin_time + frame_time(length);
    frame_done[p][queued_count[p] % 8] = framer_free[p];
    queued_count[p]++;
  endtask

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (sent_count[p] < queued_count[p] && frame_done[p][sent_count[p] % 8] <= $time) begin
        sent_count[p]++;
        sent_gray[p] = 3'((sent_count[p] % 8) ^ ((sent_count[p] % 8) >> 1));
      end
    end
  end

  // Packed views for the design
  logic [7:0]       link_up_in;
  logic [7:0][8:0]  arrived_gray_in;
  logic [7:0]       header_toggle_in;
  logic [7:0]       end_toggle_in;
  logic [7:0]       end_crc_ok_in;
  logic [7:0][2:0]  sent_gray_in;

  for (genvar g = 0; g < 8; g++) begin : pack
    assign link_up_in[g] = rx_link_up[g];
    assign arrived_gray_in[g] = rx_arrived_gray[g];
    assign header_toggle_in[g] = rx_header_toggle[g];
    assign end_toggle_in[g] = rx_end_toggle[g];
    assign end_crc_ok_in[g] = rx_end_crc_ok[g];
    assign sent_gray_in[g] = sent_gray[g];
  end

  // Frame trackers
  logic [7:0]       link_up;
  logic [7:0][8:0]  arrived;
  logic [7:0]       record_valid;
  logic [7:0][8:0]  record_base;
  logic [7:0][3:0]  record_phase;
  logic [7:0][7:0]  record_length;
  logic [7:0][23:0] record_cycle;
  logic [7:0]       record_ended;
  logic [7:0]       record_crc_ok;
  logic [7:0]       record_pop;
  logic [7:0]       frame_end;
  logic [7:0]       frame_crc_ok;
  logic [7:0]       record_overflow;

  for (genvar g = 0; g < 8; g++) begin : tracker
    frame_tracker port (
      .clk_core        (clk_core),
      .rst_core        (rst_core),
      .rst_board_core  (rst_board_core),
      .link_up         (link_up_in[g]),
      .arrived_gray    (arrived_gray_in[g]),
      .header_toggle   (header_toggle_in[g]),
      .header_base     (rx_header_base[g]),
      .header_phase    (rx_header_phase[g]),
      .header_length   (rx_header_length[g]),
      .header_cycle    (rx_header_cycle[g]),
      .end_toggle      (end_toggle_in[g]),
      .end_crc_ok      (end_crc_ok_in[g]),
      .link_up_core    (link_up[g]),
      .arrived         (arrived[g]),
      .record_valid    (record_valid[g]),
      .record_base     (record_base[g]),
      .record_phase    (record_phase[g]),
      .record_length   (record_length[g]),
      .record_cycle    (record_cycle[g]),
      .record_ended    (record_ended[g]),
      .record_crc_ok   (record_crc_ok[g]),
      .record_pop      (record_pop[g]),
      .frame_end       (frame_end[g]),
      .frame_crc_ok    (frame_crc_ok[g]),
      .record_overflow (record_overflow[g])
    );
  end

  // Program tables, read asynchronously by phase
  logic [7:0]      length_memory [2][16];
  logic [1:0][4:0] phase_count;
  logic [3:0]      lookup_phase;
  logic [1:0][7:0] lookup_length;
  logic [3:0]      rename_phase;
  logic [1:0][7:0] rename_length;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lookup_length[h] = length_memory[h][lookup_phase];
      rename_length[h] = length_memory[h][rename_phase];
    end
  end

  // Sequencer
  logic [7:0]       start;
  logic [7:0]       start_expand;
  logic [7:0][3:0]  start_phase;
  logic [7:0]       start_half;
  logic [7:0][1:0]  start_region;
  logic [7:0][8:0]  start_base;
  logic [7:0]       abort;
  logic [7:0]       idle;
  logic [7:0]       done;
  logic [7:0]       parity_error;
  logic             clear_start;
  logic [1:0]       clear_region;
  logic [7:0]       clear_length;
  logic             clear_busy;
  logic             ready_toggle;
  logic [1:0]       ready_region;
  step_header_t [3:0] step_header;
  logic             swap_request;
  logic             swap_cancelled_clear;
  logic             active_half;
  logic             swap_pending;
  logic             swap_cancelled;
  logic             acquired;
  logic [7:0]       live;
  logic [7:0]       framer_active;
  logic [3:0]       expect_phase;
  logic [23:0]      expect_cycle;
  logic [7:0]       event_frame;
  logic [7:0]       event_crc_error;
  logic [7:0]       event_flush;
  logic [7:0]       event_drop;
  logic [7:0]       event_count_error;
  logic             event_step;
  logic             event_late;
  logic             event_parity;

  step_sequencer dut (
    .clk_core, .rst_core, .rst_board_core,
    .link_up, .record_valid, .record_base, .record_phase, .record_length, .record_cycle,
    .record_ended, .record_crc_ok, .record_pop, .frame_end, .frame_crc_ok, .record_overflow,
    .tx_active, .tx_sent_gray(sent_gray_in),
    .lookup_phase, .lookup_length, .rename_phase, .rename_length, .phase_count,
    .start, .start_expand, .start_phase, .start_half, .start_region, .start_base, .abort,
    .idle, .done, .parity_error,
    .clear_start, .clear_region, .clear_length, .clear_busy,
    .ready_toggle, .ready_region, .step_header,
    .swap_request, .swap_cancelled_clear, .active_half, .swap_pending, .swap_cancelled,
    .acquired, .live, .framer_active, .expect_phase, .expect_cycle,
    .event_frame, .event_crc_error, .event_flush, .event_drop, .event_count_error, .event_step,
    .event_late, .event_parity
  );

  // Core registers
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  core_regs registers (
    .clk_core, .rst_core,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .swap_request, .swap_cancelled_clear,
    .active_half, .swap_pending, .swap_cancelled, .acquired, .live, .link_up, .framer_active,
    .expect_phase, .expect_cycle, .last_header(step_header[ready_region]),
    .event_frame, .event_crc_error, .event_flush, .event_drop, .event_count_error, .event_step,
    .event_late, .event_parity, .event_stall(1'b0)
  );

  // Count error events
  int count_error_events [8];

  initial for (int p = 0; p < 8; p++) count_error_events[p] = 0;

  always @(posedge clk_core) begin
    if (!rst_board_core && $isunknown(event_count_error))
      check(1'b0, $sformatf("count error events unknown: %b", event_count_error));
    for (int p = 0; p < 8; p++) if (event_count_error[p] === 1'b1) count_error_events[p]++;
  end

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] result,
                                 output bit error);
    int waited;
    @(posedge clk_core);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack && waited < 8) begin
      @(posedge clk_core);
      #1;
      waited++;
    end
    result = reg_rdata;
    error = reg_error;
    check(reg_ack, "register access acknowledged");
    check(waited == REQUEST_TO_ACK, $sformatf("register acknowledge after %0d cycles", waited));
    reg_req = 1'b0;
    @(posedge clk_core);
    #1;
    check(!reg_ack, "acknowledge falls after the request");
  endtask

  // Copy engine stand-in
  logic [7:0] engine_done = '0;
  bit         engine_busy [8];
  bit         engine_expand [8];
  bit         engine_hang [8];
  bit         engine_drain [8];
  int         engine_wait [8];
  int         engine_extra [8];
  int         engine_base [8];
  int         engine_length [8];
  bit         hang_armed [8];
  int         finish_armed [8];
  bit         engine_finishing [8];
  int         slow_armed [8];
  bit         aborted_seen [8];
  bit         region_clean [4];
  int         clear_left = 0;
  int         clear_target = 0;
  int         clear_cycles = 3;
  bit         clear_by_rows = 1'b0;
  int         clean_cycle [4];
  int         starts_on_fresh_clear = 0;
  int         start_count [8];
  int         engine_region [8];
  int         header_start_min = 1000;
  int         done_cycle [4];
  int         abort_cycle [8];
  bit         start_half_log [8][MAX_STARTS];
  int         start_phase_log [8][MAX_STARTS];
  int         start_time_log [8][MAX_STARTS];

  assign idle = ~{engine_busy[7], engine_busy[6], engine_busy[5], engine_busy[4],
                  engine_busy[3], engine_busy[2], engine_busy[1], engine_busy[0]};
  assign done = engine_done;
  assign parity_error = '0;
  assign clear_busy = clear_left != 0;

  initial begin
    for (int e = 0; e < 8; e++) begin
      engine_busy[e] = 1'b0;
      engine_expand[e] = 1'b0;
      engine_hang[e] = 1'b0;
      engine_drain[e] = 1'b0;
      engine_wait[e] = 0;
      engine_extra[e] = 0;
      engine_base[e] = 0;
      hang_armed[e] = 1'b0;
      finish_armed[e] = 0;
      engine_finishing[e] = 1'b0;
      slow_armed[e] = 0;
      aborted_seen[e] = 1'b0;
      start_count[e] = 0;
      engine_region[e] = 0;
      abort_cycle[e] = -1;
    end
    for (int r = 0; r < 4; r++) begin
      region_clean[r] = 1'b0;
      done_cycle[r] = -1;
      clean_cycle[r] = -1000;
    end
  end

  always @(posedge clk_core) begin
    engine_done <= '0;
    if (rst_core) begin
      for (int e = 0; e < 8; e++) begin
        engine_busy[e] = 1'b0;
        engine_drain[e] = 1'b0;
      end
      clear_left = 0;
    end else begin
      // Region clear
      if (clear_left != 0) begin
        clear_left--;
        if (clear_left == 0) begin
          region_clean[clear_target] = 1'b1;
          clean_cycle[clear_target] = core_cycle;
        end
      end
      if (clear_start) begin
        check(clear_left == 0, "clear started only when the previous one is over");
        for (int p = 0; p < 8; p++)
          check(sent_count[p] >= region_frame[p][clear_region],
                "region cleared only after every framer sent its last step there");
        // By rows, busy as in the region clear with no crossbar write in the way
        clear_left = clear_by_rows ? (int'(clear_length) + 3) / 4 + 1 : clear_cycles;
        clear_target = clear_region;
      end

      for (int e = 0; e < 8; e++) begin
        // A hung list that completes 1, 2 or 3 cycles after the deadline cycle
        if (finish_armed[e] != 0 && engine_busy[e] && dut.late_hit) begin
          engine_hang[e] = 1'b0;
          engine_drain[e] = 1'b1;
          engine_finishing[e] = 1'b1;
          engine_wait[e] = finish_armed[e];
          finish_armed[e] = 0;
        end

        if (start[e]) begin
          check(!engine_busy[e], "start only when idle");
          check(!abort[e], "abort never with start");
          // A skip writes nothing, so only an expanding start needs its region cleared
          if (start_expand[e]) begin
            check(region_clean[start_region[e]], "expanding start only after its region was cleared");
            if (core_cycle - clean_cycle[start_region[e]] <= 4) starts_on_fresh_clear++;
          end
          if (start_count[e] < MAX_STARTS) begin
            start_half_log[e][start_count[e]] = start_half[e];
            start_phase_log[e][start_count[e]] = start_phase[e];
            start_time_log[e][start_count[e]] = core_cycle;
          end
          start_count[e]++;
          engine_region[e] = start_region[e];
          if (start_expand[e] && header_cycle_at[e][start_base[e]] >= 0
              && core_cycle - header_cycle_at[e][start_base[e]] < header_start_min)
            header_start_min = core_cycle - header_cycle_at[e][start_base[e]];
          engine_busy[e] = 1'b1;
          engine_expand[e] = start_expand[e];
          engine_base[e] = start_base[e];
          engine_length[e] = phase_length[start_phase[e] % PHASES];
          engine_drain[e] = !start_expand[e];
          engine_wait[e] = start_expand[e] ? NORMAL_TAIL + slow_armed[e] : 1;
          engine_hang[e] = start_expand[e] && hang_armed[e];
          engine_finishing[e] = 1'b0;
          if (start_expand[e]) begin
            hang_armed[e] = 1'b0;
            slow_armed[e] = 0;
          end
        end else if (abort[e] && !engine_finishing[e]) begin
          if (engine_busy[e]) begin
            aborted_seen[e] = 1'b1;
            abort_cycle[e] = core_cycle;
            engine_hang[e] = 1'b0;
            engine_drain[e] = 1'b1;
            engine_wait[e] = 2;
          end
        end else if (engine_busy[e]) begin
          if (!engine_drain[e] && !engine_hang[e]
              && ((int'(arrived[e]) - engine_base[e] + 512) % 512) >= engine_length[e])
            engine_drain[e] = 1'b1;
          if (engine_drain[e]) begin
            engine_wait[e]--;
            if (engine_wait[e] <= 0) begin
              engine_busy[e] = 1'b0;
              engine_done[e] <= 1'b1;
              done_cycle[engine_region[e]] = core_cycle + 1;
            end
          end
        end
      end
    end
  end

  // Header toggle to the expander start of the step after an acquisition, for headers
  // that came within a step before it. Later ones start as in any step.
  int acquire_region = -1;
  int acquire_cycle = 0;
  bit acquire_watch [8];
  int acquire_start_min = 1000;
  int acquire_start_max = 0;
  int acquire_starts = 0;

  initial for (int e = 0; e < 8; e++) acquire_watch[e] = 1'b0;

  always @(posedge clk_core) begin
    int waited;
    if (!rst_core && dut.acquire_now) begin
      acquire_region = dut.head_entry;
      acquire_cycle = core_cycle;
      for (int e = 0; e < 8; e++) acquire_watch[e] = 1'b1;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (!rst_core && start[e] && acquire_watch[e] && start_region[e] != acquire_region) begin
          acquire_watch[e] = 1'b0;
          if (header_cycle_at[e][start_base[e]] >= acquire_cycle - SPACING
              && header_cycle_at[e][start_base[e]] <= acquire_cycle) begin
            waited = core_cycle - header_cycle_at[e][start_base[e]];
            if (waited < acquire_start_min) acquire_start_min = waited;
            if (waited > acquire_start_max) acquire_start_max = waited;
            acquire_starts++;
          end
        end
      end
    end
  end

  // Header toggle to the first expanding start of every expander after an acquisition taken
  // with an expectation in force
  bit reacquire_watch [8];
  int reacquire_start_max = 0;
  int reacquire_starts = 0;

  initial for (int e = 0; e < 8; e++) reacquire_watch[e] = 1'b0;

  always @(posedge clk_core) begin
    int waited;
    if (rst_core) begin
      for (int e = 0; e < 8; e++) reacquire_watch[e] = 1'b0;
    end else if (dut.acquire_now && dut.head_has_expect) begin
      for (int e = 0; e < 8; e++) reacquire_watch[e] = 1'b1;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (start[e] && start_expand[e] && reacquire_watch[e]) begin
          reacquire_watch[e] = 1'b0;
          if (header_cycle_at[e][start_base[e]] >= 0) begin
            waited = core_cycle - header_cycle_at[e][start_base[e]];
            if (waited > reacquire_start_max) reacquire_start_max = waited;
            reacquire_starts++;
          end
        end
      end
    end
  end

  // Core cycles of the latest tracker frame end of each port and of the latest close of each
  // entry, as sampled on the clock edge, for the egress wait at its limits
  int fe_last [8];
  int close_cycle_at [4];
  int withheld_close = -1;

  initial begin
    for (int p = 0; p < 8; p++) fe_last[p] = -1;
    for (int r = 0; r < 4; r++) close_cycle_at[r] = -1;
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) if (frame_end[p]) fe_last[p] = core_cycle;
    for (int r = 0; r < 4; r++) if (!rst_core && dut.closing[r]) close_cycle_at[r] = core_cycle;
    if (!rst_core && dut.withheld) withheld_close = close_cycle_at[dut.head_entry];
  end

  // Step sequence sent by the majority of the ports
  int  majority_cycle;
  int  majority_phase;
  int  steps_sent = 0;
  int  sent_cycle [MAX_STEPS];
  int  sent_phase [MAX_STEPS];
  bit  port_good [MAX_STEPS][8];
  bit  expect_late [MAX_STEPS];
  bit  mask_clear [MAX_STEPS][8];
  time step_end_time [MAX_STEPS];

  // Changes for the next step only
  bit  next_skip [8];
  bit  next_stale [8];
  bit  next_late_end [8];
  bit  next_crc_bad [8];
  bit  next_cut [8];
  int  next_cycle_offset [8];
  int  next_delay [8];
  bit  alternate [8];
  int  alternate_cycle;
  int  alternate_phase;

  initial begin
    for (int p = 0; p < 8; p++) begin
      next_skip[p] = 1'b0;
      next_stale[p] = 1'b0;
      next_late_end[p] = 1'b0;
      next_crc_bad[p] = 1'b0;
      next_cut[p] = 1'b0;
      next_cycle_offset[p] = 0;
      next_delay[p] = 0;
      alternate[p] = 1'b0;
      plan_skew[p] = 2500 * p;
    end
  end

  int last_sent_length = LENGTH;
  int next_idle_words = -1;

  // A stale frame comes so late that its header arrives after the step has closed
  task automatic run_step();
    int k;
    k = steps_sent;
    sent_cycle[k] = majority_cycle;
    sent_phase[k] = majority_phase;
    for (int p = 0; p < 8; p++) begin
      plan_send[p] = !next_skip[p];
      plan_crc_ok[p] = !next_crc_bad[p];
      plan_skew[p] = 2500 * p + (next_late_end[p] ? LATE_SKEW : 0) + (next_stale[p] ? STALE_SKEW : 0)
                     + next_delay[p];
      plan_cycle[p] = (alternate[p] ? alternate_cycle : majority_cycle) + next_cycle_offset[p];
      plan_phase[p] = alternate[p] ? alternate_phase : majority_phase;
      port_good[k][p] = plan_send[p] && plan_crc_ok[p] && rx_link_up[p] && !next_late_end[p]
                        && !next_stale[p] && !next_cut[p] && plan_cycle[p] == majority_cycle
                        && plan_phase[p] == majority_phase;
    end
    ports_done = 0;
    #1;

    // IDLE words ahead of a frame shorter than the one before, or as many as a case asks
    if (next_idle_words >= 0)
      #(longint'(next_idle_words) * WORD);
    else if (phase_length[majority_phase % PHASES] < last_sent_length)
      #(longint'(last_sent_length - phase_length[majority_phase % PHASES]) * WORD);
    next_idle_words = -1;
    last_sent_length = phase_length[majority_phase % PHASES];
    -> step_go;
    wait (ports_done == 8);
    step_end_time[k] = last_end_time;
    steps_sent++;
    for (int p = 0; p < 8; p++) begin
      next_skip[p] = 1'b0;
      next_stale[p] = 1'b0;
      next_late_end[p] = 1'b0;
      next_crc_bad[p] = 1'b0;
      next_cut[p] = 1'b0;
      next_cycle_offset[p] = 0;
      next_delay[p] = 0;
    end
    if (majority_phase == PHASES - 1) begin
      majority_phase = 0;
      majority_cycle++;
    end else begin
      majority_phase++;
    end
    if (alternate_phase == PHASES - 1) begin
      alternate_phase = 0;
      alternate_cycle++;
    end else begin
      alternate_phase++;
    end
  endtask

  // Publication monitor
  logic ready_seen = 1'b0;
  int   published_steps = 0;
  int   last_publish_cycle = -1000;
  int   last_publish_length = LENGTH;
  int   last_match = -2;
  int   gaps = 0;
  int   spacing_held = 0;
  bit   joined [8];
  int   acquisition_step = 0;
  int   last_published_step = -1;
  int   late_published = 0;
  int   done_ready_min = 1000;
  int   withheld_since = 0;

  step_header_t header;
  int           matched_step;
  logic [7:0]   expected;
  logic [7:0]   send_bits;

  bit           step_published [MAX_STEPS];
  bit           step_withheld [MAX_STEPS];
  logic [7:0]   published_mask [MAX_STEPS];
  time          publish_time [MAX_STEPS];
  int           publish_cycle [MAX_STEPS];
  int           publish_close [MAX_STEPS];
  time          egress_time [MAX_STEPS];

  initial for (int p = 0; p < 8; p++) joined[p] = 1'b0;
  initial for (int i = 0; i < MAX_STEPS; i++) begin
    step_published[i] = 1'b0;
    step_withheld[i] = 1'b0;
  end

  always @(posedge clk_core) begin
    ready_seen <= ready_toggle;
    if (!rst_core && dut.withheld) begin
      withheld_since++;
      if (verbose) $display("%0t withheld, egress due %0d cycles", $time, dut.egress_due);
    end
    if (!rst_board_core && ready_toggle != ready_seen) begin
      header = step_header[ready_region];
      region_clean[ready_region] = 1'b0;
      if (done_cycle[ready_region] >= 0 && core_cycle - done_cycle[ready_region] < done_ready_min)
        done_ready_min = core_cycle - done_cycle[ready_region];
      done_cycle[ready_region] = -1;

      // Spacing
      check(core_cycle - last_publish_cycle >= 3 * (last_publish_length + 3), "ready spacing");
      if (core_cycle - last_publish_cycle == 3 * (last_publish_length + 3)) spacing_held++;
      last_publish_cycle = core_cycle;
      last_publish_length = header.length;

      // Which sent step this is
      matched_step = -1;
      for (int i = last_match + 1; i < steps_sent + 1 && i < MAX_STEPS; i++)
        if (matched_step < 0 && sent_cycle[i] == int'(header.cycle) && sent_phase[i] == int'(header.phase))
          matched_step = i;
      if (matched_step < 0)
        for (int i = 0; i <= last_match && i < MAX_STEPS; i++)
          if (step_published[i] && sent_cycle[i] == int'(header.cycle) && sent_phase[i] == int'(header.phase))
            check(1'b0, $sformatf("step %0d (cycle %0d phase %0d) published twice", i, header.cycle, header.phase));
      check(matched_step >= 0, "published step is one that was sent");
      check(matched_step != acquisition_step, "acquisition step is never published");
      if (matched_step >= 0) begin
        // Steps left out by the egress wait still run, so their phase-0 frames join
        if (matched_step != last_match + 1 && matched_step - last_match - 1 <= withheld_since) begin
          for (int i = last_match + 1; i < matched_step; i++) begin
            step_withheld[i] = 1'b1;
            for (int p = 0; p < 8; p++)
              joined[p] = sent_phase[i] == 0 ? port_good[i][p] : joined[p] && port_good[i][p];
          end
        end else if (matched_step != last_match + 1) begin
          gaps++;
          for (int p = 0; p < 8; p++) joined[p] = 1'b0;
        end
        for (int p = 0; p < 8; p++) begin
          if (header.phase == 0) joined[p] = port_good[matched_step][p];
          else joined[p] = joined[p] && port_good[matched_step][p];
          expected[p] = joined[p] && !mask_clear[matched_step][p];
        end
        check(header.valid_mask == expected,
              $sformatf("valid mask of step %0d (cycle %0d phase %0d): %02h, expected %02h",
                        matched_step, header.cycle, header.phase, header.valid_mask, expected));
        check(header.late == expect_late[matched_step], $sformatf("late flag of step %0d", matched_step));
        if (header.late) late_published++;
        check(header.length == phase_length[header.phase % PHASES], "published length");
        check(header.send_mask == tx_active, "send mask is the active framers");
        last_match = matched_step;
        last_published_step = matched_step;
        step_published[matched_step] = 1'b1;
        published_mask[matched_step] = header.valid_mask;
        publish_time[matched_step] = $time;
        publish_cycle[matched_step] = core_cycle;
        publish_close[matched_step] = close_cycle_at[ready_region];
      end
      withheld_since = 0;
      if (verbose)
        $display("%0t publish step %0d cycle %0d phase %0d mask %02h late %0d live %02h",
                 $time, matched_step, header.cycle, header.phase, header.valid_mask, header.late,
                 live);
      published_steps++;
      send_bits = header.send_mask;
      for (int p = 0; p < 8; p++) begin
        if (send_bits[p]) begin
          queue_frame(p, header.length);
          region_frame[p][ready_region] = queued_count[p];
          if (matched_step >= 0) egress_time[matched_step] = egress_begin;
        end
      end
    end
  end

  // Swap observation
  int pending_rise_cycle = -1;
  int pending_fall_cycle = -1;
  int half_change_cycle = -1;
  logic pending_seen = 1'b0;
  logic half_seen = 1'b0;
  bit  busy_old_half_at_fall = 1'b0;

  always @(posedge clk_core) begin
    pending_seen <= swap_pending;
    half_seen <= active_half;
    if (!rst_board_core) begin
      if (swap_pending && !pending_seen) pending_rise_cycle = core_cycle;
      if (!swap_pending && pending_seen && !rst_core) begin
        pending_fall_cycle = core_cycle;
        for (int e = 0; e < 8; e++)
          if (engine_busy[e] && start_count[e] > 0
              && start_half_log[e][start_count[e] - 1] != active_half)
            busy_old_half_at_fall = 1'b1;
      end
      if (active_half != half_seen) half_change_cycle = core_cycle;
    end
  end

  // Ready toggle must hold over a core reset
  logic toggle_at_reset;
  bit   toggle_moved_in_reset = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core && !rst_board_core && ready_toggle != toggle_at_reset) toggle_moved_in_reset = 1'b1;
    if (!rst_core) toggle_at_reset <= ready_toggle;
  end

  // Helpers
  // Side processes that run along with one step. They are separate processes rather
  // than fork blocks, which Verilator 5.046 fails to build in a long initial block.
  event side_late_end;
  event side_core_reset;
  int   late_port = 0;
  bit   side_done = 1'b0;

  initial forever begin
    int first_end;
    @(side_late_end);
    wait (ports_done == 7);
    first_end = 1 << 30;
    for (int p = 0; p < 8; p++)
      if (p != late_port && end_cycle_at[p] >= 0 && end_cycle_at[p] < first_end)
        first_end = end_cycle_at[p];
    wait (aborted_seen[late_port]);
    check(abort_cycle[late_port] - first_end == END_TO_ABORT,
          $sformatf("first frame end to the abort of a frame past the window: %0d cycles",
                    abort_cycle[late_port] - first_end));
    side_done = 1'b1;
  end

  initial forever begin
    @(side_core_reset);
    #(5 * WORD);
    check(swap_pending, "swap still pending before the core reset");
    @(posedge clk_core);
    #1;
    rst_core = 1'b1;
    repeat (20) @(posedge clk_core);
    #1;
    rst_core = 1'b0;
    side_done = 1'b1;
  end

  task automatic run_late_end_step(input int port);
    late_port = port;
    side_done = 1'b0;
    -> side_late_end;
    run_step();
    wait (side_done);
  endtask

  task automatic run_core_reset_step();
    side_done = 1'b0;
    -> side_core_reset;
    run_step();
    wait (side_done);
  endtask

  // Every link down halfway through the next step's frames, up again two frames later
  event side_link_cut;

  initial forever begin
    @(side_link_cut);
    #(FRAME / 2);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b0;
    #(2 * FRAME);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b1;
    side_done = 1'b1;
  end

  task automatic run_link_cut_step();
    side_done = 1'b0;
    for (int p = 0; p < 8; p++) next_cut[p] = 1'b1;
    -> side_link_cut;
    run_step();
  endtask

  task automatic run_steps(input int count);
    for (int i = 0; i < count; i++) run_step();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  int first_new_half [8];

  // COUNT_ERRORS, DROPS and FLUSHES of every port, before and after a case
  localparam int COUNT_ERRORS = 0;
  localparam int DROPS = 1;
  localparam int FLUSHES = 2;

  int    counter_value [2][3][8];
  int    event_value [2][8];
  string counter_name [3] = '{"COUNT_ERRORS", "DROPS", "FLUSHES"};

  task automatic read_port_counters(input int set);
    logic [31:0] value;
    bit error;
    logic [11:0] address [3];
    for (int p = 0; p < 8; p++) begin
      address = '{12'h180 + 12'(p), 12'h103 + 12'(4 * p), 12'h102 + 12'(4 * p)};
      for (int k = 0; k < 3; k++) begin
        register_access(1'b0, address[k], 32'h0, value, error);
        check(!error, $sformatf("%s(%0d) readable", counter_name[k], p));
        counter_value[set][k][p] = int'(value);
      end
      event_value[set][p] = count_error_events[p];
    end
  endtask

  // Counter change of every port in the ports given, and none elsewhere. A change of -1
  // leaves the counter unchecked.
  task automatic check_counters(input string what, input logic [7:0] ports, input int count_errors,
                                input int drops, input int flushes);
    int expected [3];
    int change;
    expected = '{count_errors, drops, flushes};
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (expected[k] < 0) continue;
        change = counter_value[1][k][p] - counter_value[0][k][p];
        check(change == (ports[p] ? expected[k] : 0),
              $sformatf("%s: %s(%0d) went up by %0d, expected %0d", what, counter_name[k], p, change,
                        ports[p] ? expected[k] : 0));
      end
      if (count_errors >= 0)
        check(event_value[1][p] - event_value[0][p] == counter_value[1][COUNT_ERRORS][p] - counter_value[0][COUNT_ERRORS][p],
              $sformatf("%s: %0d count error events of port %0d against COUNT_ERRORS", what,
                        event_value[1][p] - event_value[0][p], p));
    end
  endtask

  // A sequencer that has not published again is core reset, so that the next case
  // starts from running traffic
  task automatic recover(input string what);
    $display("%s: last published step %0d of %0d sent, core reset to go on", what,
             last_published_step, steps_sent);
    @(posedge clk_core);
    #1;
    rst_core = 1'b1;
    repeat (20) @(posedge clk_core);
    #1;
    rst_core = 1'b0;
    wait_cycles(4);
    acquisition_step = steps_sent;
    run_steps(3 * PHASES);
  endtask

  // Steps from the one given over two cycles: the first ones not published, the next
  // ones published with mask 00, the rest with the mask given
  task automatic check_masks(input string what, input int step, input int unpublished,
                             input int clear, input logic [7:0] after_mask);
    logic [7:0] expected;
    for (int i = 0; i < 2 * PHASES; i++) begin
      expected = (i < unpublished + clear) ? 8'h00 : after_mask;
      if (i < unpublished)
        check(!step_published[step + i], $sformatf("%s: step %0d published with mask %02h, expected none",
                                                   what, step + i, published_mask[step + i]));
      else if (!step_published[step + i])
        check(1'b0, $sformatf("%s: step %0d not published", what, step + i));
      else
        check(published_mask[step + i] == expected,
              $sformatf("%s: step %0d published with mask %02h, expected %02h", what, step + i,
                        published_mask[step + i], expected));
    end
  endtask

  // Publication must have resumed within P + 1 steps of the first step without frames
  task automatic check_resumed(input string what, input int step, output bit resumed);
    wait_cycles(120);
    resumed = last_published_step >= step + PHASES + 1;
    check(resumed, $sformatf("%s: step %0d published within %0d steps of step %0d, last published %0d",
                             what, step + PHASES + 1, PHASES + 1, step, last_published_step));
  endtask

  // Steps that no live port ends
  task automatic all_ports_skip();
    string what;
    int step;
    bit resumed;
    what = "every port misses (c, 1)";
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
    run_steps(PHASES + 2);
    check_resumed(what, step, resumed);
    if (!resumed) begin
      recover(what);
      return;
    end
    run_steps(PHASES);
    wait_cycles(120);
    check_masks(what, step, 0, 3, 8'hFF);
    check(live == 8'hFF, $sformatf("%s: every port live again", what));
    read_port_counters(1);
    check_counters(what, 8'hFF, 1, 1, 1);
  endtask

  task automatic single_port_skip();
    string what;
    int step;
    bit resumed;
    what = "port 0 alone misses (c, 1)";
    wait_cycles(120);
    for (int p = 1; p < 8; p++) rx_link_up[p] = 1'b0;
    run_steps(2 * PHASES);
    check(live == 8'h01, $sformatf("%s: port 0 alone live, live %02h", what, live));
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    next_skip[0] = 1'b1;
    run_steps(PHASES + 2);
    check_resumed(what, step, resumed);
    if (resumed) begin
      run_steps(PHASES);
      wait_cycles(120);
      check_masks(what, step, 0, 3, 8'h01);
      check(live == 8'h01, $sformatf("%s: port 0 live again", what));
      read_port_counters(1);
      check_counters(what, 8'h01, 1, 1, 1);
    end
    for (int p = 1; p < 8; p++) rx_link_up[p] = 1'b1;
    wait_cycles(5);
    if (!resumed) recover(what);
    run_steps(2 * PHASES);
    check(live == 8'hFF, $sformatf("%s: every port live once the links are back", what));
  endtask

  // The expectation is dropped, (c + 1, 0) acquires and publication resumes at (c + 1, 1)
  task automatic all_links_cut();
    string what;
    int step;
    bit resumed;
    what = "every link drops in (c, 1) for two frames";
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    step = steps_sent;
    acquisition_step = step + 3;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    run_link_cut_step();
    run_steps(PHASES + 1);
    wait (side_done);
    check_resumed(what, step, resumed);
    if (!resumed) begin
      recover(what);
      return;
    end
    run_steps(PHASES);
    wait_cycles(120);
    check_masks(what, step, PHASES, 3, 8'hFF);
    check(live == 8'hFF, $sformatf("%s: every port live again", what));
    read_port_counters(1);
    check_counters(what, 8'hFF, 0, -1, 1);
  endtask

  // The step after (c, 0) closes with no link up, (c, 3) acquires and publication
  // resumes at (c + 1, 0), where every port joins
  task automatic all_links_gap();
    string what;
    int step;
    bit resumed;
    what = "every link down between frames for two steps";
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b0;
    step = steps_sent;
    acquisition_step = step + 2;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
      run_step();
    end
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b1;
    wait_cycles(5);
    run_steps(PHASES);
    check_resumed(what, step, resumed);
    if (!resumed) begin
      recover(what);
      return;
    end
    run_steps(PHASES);
    wait_cycles(120);
    check_masks(what, step, 3, 0, 8'hFF);
    check(live == 8'hFF, $sformatf("%s: every port live again", what));
    read_port_counters(1);
    check_counters(what, 8'hFF, 0, -1, 1);
  endtask

  // Counter change of the ports given only. A change of -1 leaves the counter unchecked.
  task automatic check_port_counters(input string what, input logic [7:0] ports,
                                     input int count_errors, input int drops, input int flushes);
    int expected [3];
    int change;
    expected = '{count_errors, drops, flushes};
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      for (int k = 0; k < 3; k++) begin
        if (expected[k] < 0) continue;
        change = counter_value[1][k][p] - counter_value[0][k][p];
        check(change == expected[k], $sformatf("%s: %s(%0d) went up by %0d, expected %0d", what,
                                               counter_name[k], p, change, expected[k]));
      end
    end
  endtask

  // Leaves of ports as ahead, and the close of the step they left, for the hold limit
  int  hold_leaves = 0;
  int  hold_majority_cycle = -1;
  int  hold_close_cycle = -1;
  bit  hold_armed = 1'b0;
  int  hold_entry = 0;
  int  hold_majority = 5;

  always @(posedge clk_core) begin
    if (hold_armed && !rst_core) begin
      for (int p = 0; p < 8; p++) begin
        if (dut.ahead_now[p]) begin
          hold_leaves++;
          if (hold_leaves == hold_majority) begin
            hold_majority_cycle = core_cycle;
            hold_entry = dut.attach_entry[p];
          end
        end
      end
      if (hold_majority_cycle >= 0 && hold_close_cycle < 0 && dut.closing[hold_entry])
        hold_close_cycle = core_cycle;
    end
  end

  // Port 3 keeps its link up and sends nothing from (c, 1) to (c + 2, 2). The other seven
  // send every frame, or skip (c + 1, 2) together. Every step is published, and port 3
  // rejoins at (c + 3, 0).
  task automatic silent_port(input bit others_skip);
    string what;
    int step;
    int held;
    longint latency;
    longint normal;
    what = others_skip ? "port 3 silent, the other seven skip (c + 1, 2)"
                       : "port 3 silent, the other seven on time";
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    step = steps_sent;
    held = step + 5;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int i = 0; i < 10; i++) begin
      next_skip[3] = 1'b1;
      if (others_skip && i == 5) begin
        for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
        hold_leaves = 0;
        hold_majority_cycle = -1;
        hold_close_cycle = -1;
        hold_armed = 1'b0;
      end
      // Port 3 is silent by then and not counted, so four of seven make the majority
      if (others_skip && i == 6) begin
        hold_majority = 4;
        hold_armed = 1'b1;
      end
      run_step();
    end
    run_steps(PHASES + 1);
    wait_cycles(120);
    hold_armed = 1'b0;
    hold_majority = 5;
    for (int i = 0; i < 10 + PHASES; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
    read_port_counters(1);
    check_port_counters(what, 8'h08, 3, 10, 1);
    if (!others_skip) begin
      check_counters(what, 8'h08, 3, 10, 1);
      for (int i = 0; i < 10; i++)
        check(published_mask[step + i] == 8'hF7, $sformatf("%s: step %0d mask %02h", what, step + i,
                                                         published_mask[step + i]));
      return;
    end
    check_port_counters(what, 8'hF7, 1, 1, 1);
    check(published_mask[held] == 8'h00 && published_mask[held + 1] == 8'h00,
          $sformatf("%s: masks %02h %02h in the held step and the next", what,
                    published_mask[held], published_mask[held + 1]));
    check(hold_majority_cycle >= 0 && hold_close_cycle - hold_majority_cycle == HOLD_TO_CLOSE,
          $sformatf("%s: fourth leave to the close of the held step: %0d cycles", what,
                    hold_close_cycle - hold_majority_cycle));
    latency = publish_time[held + 1] - step_end_time[held + 1];
    normal = publish_time[held - 1] - step_end_time[held - 1];
    $display("%s: last frame end to ready %0d ps after the held step, %0d ps before it", what,
             latency, normal);
    for (int i = 2; i < 5; i++)
      $display("%s: last frame end to ready %0d ps in the step %0d after the held one", what,
               publish_time[held + i] - step_end_time[held + i], i);
    check(latency <= HELD_NEXT_READY, $sformatf("%s: ready of the step after the held one %0d ps after its last frame end",
                                                what, latency));
  endtask

  // Ports move to another count in the time of (c, 2), by the number of steps given, and
  // carry on from there. When they are a majority the image follows them, the step of
  // (c, 2) is the acquisition step, at most three more go unpublished and the moved
  // ports are valid from the next phase-0 step. A minority is flushed alone.
  task automatic move_ports(input logic [7:0] moved, input int offset);
    string what;
    int step;
    int gaps_before;
    int first_after;
    int label;
    int old_cycle;
    int old_phase;
    bit follows;
    follows = $countones(moved) > 4;
    what = $sformatf("ports %02h move by %0d steps", moved, offset);
    while (majority_phase != 2) run_step();
    read_port_counters(0);
    step = steps_sent;
    gaps_before = gaps;
    old_cycle = majority_cycle;
    old_phase = majority_phase;
    label = majority_cycle * PHASES + majority_phase + offset;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int p = 0; p < 8; p++) alternate[p] = follows ? !moved[p] : moved[p];
    if (follows) begin
      acquisition_step = step;
      majority_cycle = label / PHASES;
      majority_phase = label % PHASES;
      alternate_cycle = old_cycle;
      alternate_phase = old_phase;
    end else begin
      alternate_cycle = label / PHASES;
      alternate_phase = label % PHASES;
    end
    run_steps(2 * PHASES + 4);
    wait_cycles(120);
    check(gaps == gaps_before + (follows ? 1 : 0),
          $sformatf("%s: %0d reacquisitions", what, gaps - gaps_before));
    check(live == (follows ? moved : ~moved), $sformatf("%s: live %02h", what, live));
    first_after = -1;
    for (int i = 1; i <= 2 * PHASES; i++)
      if (first_after < 0 && step_published[step + i]) first_after = step + i;
    if (follows) begin
      check(!step_published[step], $sformatf("%s: acquisition step not published", what));
      check(first_after > 0 && first_after - step <= 4,
            $sformatf("%s: publication resumes at step %0d", what, first_after));
      $display("%s: acquisition step %0d, publication resumes at step %0d", what, step, first_after);
    end else begin
      for (int i = 0; i < 2 * PHASES; i++)
        check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    end
    read_port_counters(1);
    if (follows && offset < 0) check_port_counters(what, moved, 0, 2, 1);
    // Ports that move ahead are dropped in the acquisition step and in every step whose
    // context was made before it, which depends on how far the image had run ahead of the
    // move (two or three steps here)
    if (follows && offset > 0) begin
      check(first_after - step == 3 || first_after - step == 4,
            $sformatf("%s: %0d steps from the acquisition to publication", what, first_after - step));
      check_port_counters(what, moved, 1, first_after - step, 2);
    end
    if (follows) check_port_counters(what, ~moved, -1, -1, offset == -1 ? -1 : 1);
    if (!follows) check_port_counters(what, ~moved, 0, 0, 0);
    if (!follows && offset < 0) check_port_counters(what, moved, -1, -1, 1);
    if (!follows && offset > 0) check_port_counters(what, moved, -1, -1, 4);

    // Every port on the count of the image again
    for (int p = 0; p < 8; p++) alternate[p] = 1'b0;
    run_steps(PHASES + 2);
    check(live == 8'hFF, $sformatf("%s: every port live once all follow one count", what));
  endtask

  // Every port but port 6 sends nothing in the time of (c, 1), and port 6 sends (c, 0)
  // again. Its off-step header is the only one in the step and must not move the
  // expectation.
  task automatic lone_stale_port();
    string what;
    int gaps_before;
    int step;
    what = "port 6 alone repeats (c, 0) while the others skip (c, 1)";
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    gaps_before = gaps;
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int p = 0; p < 8; p++) next_skip[p] = p != 6;
    alternate[6] = 1'b1;
    alternate_cycle = majority_cycle;
    alternate_phase = 0;
    run_step();
    alternate[6] = 1'b0;
    run_steps(PHASES + 2);
    wait_cycles(120);
    check(gaps == gaps_before, $sformatf("%s: no reacquisition", what));
    for (int i = 0; i < PHASES + 2; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(live == 8'hFF, $sformatf("%s: every port live again", what));
    read_port_counters(1);
    check_counters(what, 8'hFF, 1, 1, 1);
  endtask

  // Steps closed on the hold limit
  int hold_closes = 0;

  always @(posedge clk_core) if (!rst_core && |(dut.held & dut.hold_expired)) hold_closes++;

  // Port 7 runs one step ahead, then ports 0 to 3 join it, so that five ports share one
  // count and the image follows them. Every port then pauses for one step, which must not
  // close on the hold limit.
  task automatic ahead_one_by_one();
    string what;
    int step;
    int gaps_before;
    int holds_before;
    int label;
    what = "port 7 one step ahead, then ports 0 to 3";
    while (majority_phase != 1) run_step();
    label = majority_cycle * PHASES + majority_phase + 1;
    for (int p = 0; p < 8; p++) alternate[p] = p == 7;
    alternate_cycle = label / PHASES;
    alternate_phase = label % PHASES;
    run_steps(2);
    gaps_before = gaps;
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    acquisition_step = step;
    label = majority_cycle * PHASES + majority_phase;
    for (int p = 0; p < 8; p++) alternate[p] = p >= 4 && p < 7;
    alternate_cycle = label / PHASES;
    alternate_phase = label % PHASES;
    label = label + 1;
    majority_cycle = label / PHASES;
    majority_phase = label % PHASES;
    run_steps(2 * PHASES + 4);
    wait_cycles(120);
    check(gaps == gaps_before + 1, $sformatf("%s: %0d reacquisitions", what, gaps - gaps_before));
    check(live == 8'h8F, $sformatf("%s: live %02h", what, live));

    holds_before = hold_closes;
    while (majority_phase != 1) run_step();
    for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
    run_steps(PHASES);
    wait_cycles(120);
    check(hold_closes == holds_before, $sformatf("%s: %0d steps closed on the hold limit while every board paused",
                                                 what, hold_closes - holds_before));
    for (int p = 0; p < 8; p++) alternate[p] = 1'b0;
    run_steps(PHASES + 2);
    check(live == 8'hFF, $sformatf("%s: every port live once all follow one count", what));
  endtask

  // Ports 4 to 7 keep link up and send nothing, so they are silent after the first step
  // that closes on ports 0 to 3. Ports 0 to 3 then restart at another cycle (all four,
  // or only ports 0 and 1), or skip one step together. Four agreeing ports of four
  // counted are followed and close a step on the hold limit, two are not.
  task automatic silent_half(input logic [7:0] moved, input bit skip);
    string what;
    int step;
    int gaps_before;
    bit follows;
    bit resumed;
    follows = moved == 8'h0F;
    if (skip) what = "ports 4 to 7 silent, ports 0 to 3 skip (c, 1)";
    else what = $sformatf("ports 4 to 7 silent, ports %02h restart", moved);
    while (majority_phase != (skip ? 0 : 1)) run_step();
    read_port_counters(0);
    for (int i = 0; i < 2; i++) begin
      for (int p = 4; p < 8; p++) next_skip[p] = 1'b1;
      run_step();
    end
    gaps_before = gaps;
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    check(dut.silent == 8'hF0, $sformatf("%s: silent ports %02h", what, dut.silent));
    if (!skip) begin
      for (int p = 0; p < 8; p++) alternate[p] = follows ? 1'b0 : moved[p];
      alternate_cycle = 7000 + majority_cycle;
      alternate_phase = 0;
      if (follows) begin
        acquisition_step = step;
        majority_cycle = alternate_cycle;
        majority_phase = 0;
      end
    end else begin
      for (int p = 0; p < 4; p++) next_skip[p] = 1'b1;
      hold_leaves = 0;
      hold_majority = 3;
      hold_majority_cycle = -1;
      hold_close_cycle = -1;
      hold_armed = 1'b1;
    end
    for (int i = 0; i < 2 * PHASES + 1; i++) begin
      for (int p = 4; p < 8; p++) next_skip[p] = 1'b1;
      run_step();
    end
    wait_cycles(120);
    hold_armed = 1'b0;
    hold_majority = 5;
    check(gaps == gaps_before + (follows ? 1 : 0),
          $sformatf("%s: %0d reacquisitions", what, gaps - gaps_before));
    if (follows) check(!step_published[step], $sformatf("%s: acquisition step not published", what));
    for (int i = (follows ? 4 : 0); i < 2 * PHASES + 1; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(live == (follows || skip ? 8'h0F : ~moved & 8'h0F), $sformatf("%s: live %02h", what, live));
    if (skip)
      check(hold_majority_cycle >= 0 && hold_close_cycle - hold_majority_cycle == HOLD_TO_CLOSE,
            $sformatf("%s: third leave to the close of the held step: %0d cycles", what,
                      hold_close_cycle - hold_majority_cycle));
    resumed = last_published_step >= step + 2 * PHASES;
    for (int p = 0; p < 8; p++) alternate[p] = 1'b0;
    run_steps(PHASES + 2);
    check(live == 8'hFF, $sformatf("%s: every port live once the four send again", what));
    if (!resumed) recover(what);
  endtask


  // Ports 1 and 3 come up one frame before the others after a core reset. The others'
  // first records, of the next step, attach to the step that the early frames opened and
  // are dropped there. The image must still acquire from the early ports.
  event side_late_links;

  initial forever begin
    @(side_late_links);
    #(FRAME / 2);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b1;
    side_done = 1'b1;
  end

  task automatic staggered_links();
    string what;
    int step;
    what = "ports 1 and 3 up one frame before the others";
    while (majority_phase != PHASES - 1) run_step();
    run_step();
    rst_core = 1'b1;
    for (int p = 0; p < 8; p++) rx_link_up[p] = p == 1 || p == 3;
    wait_cycles(20);
    rst_core = 1'b0;
    wait_cycles(20);
    step = steps_sent;
    acquisition_step = step;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    side_done = 1'b0;
    -> side_late_links;
    run_step();
    wait (side_done);
    run_steps(2 * PHASES);
    wait_cycles(120);
    check(acquired, $sformatf("%s: acquired", what));
    check(!step_published[step], $sformatf("%s: acquisition step not published", what));
    for (int i = PHASES; i <= 2 * PHASES; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(live == 8'hFF, $sformatf("%s: live %02h", what, live));
  endtask


  // While every board pauses after (c, 0), one port sends an extra frame 15 words after
  // its frame of (c, 0): the header of (c, 1) with a bad CRC, or a good frame of cycle
  // c + 7. Neither may close (c, 1) before the others have sent it. Only that port is
  // flushed, until (c + 1, 0).
  event side_stray;
  int   stray_port = 0;
  int   stray_cycle = 0;
  int   stray_phase = 0;
  bit   stray_crc_ok = 1'b0;

  initial forever begin
    @(side_stray);
    #(15 * WORD);
    send_frame(stray_port, stray_cycle, stray_phase, stray_crc_ok);
    side_done = 1'b1;
  end

  task automatic stray_frame_in_pause(input int port, input bit crc_bad);
    string what;
    int step;
    int gaps_before;
    logic [7:0] others;
    what = crc_bad ? $sformatf("port %0d sends (c, 1) with a bad CRC while every board pauses", port)
                   : $sformatf("port %0d sends a frame of cycle c + 7 while every board pauses", port);
    others = ~(8'h01 << port);
    while (majority_phase != 0) run_step();
    read_port_counters(0);
    gaps_before = gaps;
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    run_step();
    stray_port = port;
    stray_cycle = crc_bad ? majority_cycle : majority_cycle + 7;
    stray_phase = majority_phase;
    stray_crc_ok = !crc_bad;
    side_done = 1'b0;
    -> side_stray;
    for (int i = 1; i < PHASES; i++) mask_clear[step + i][port] = 1'b1;
    next_idle_words = 60;
    run_step();
    wait (side_done);
    run_steps(PHASES + 1);
    wait_cycles(120);
    check(gaps == gaps_before, $sformatf("%s: %0d reacquisitions", what, gaps - gaps_before));
    for (int i = 0; i < PHASES + 2; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(published_mask[step + 1] == others, $sformatf("%s: (c, 1) published with mask %02h, expected %02h",
                                                        what, published_mask[step + 1], others));
    check(published_mask[step + PHASES] == 8'hFF,
          $sformatf("%s: (c + 1, 0) published with mask %02h", what, published_mask[step + PHASES]));
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
    read_port_counters(1);
    check_port_counters(what, others, 0, 0, 0);
    check_port_counters(what, ~others, -1, -1, 1);
  endtask

  // Every port's frame of (c, 1) fails its CRC and every link drops about 60 ns after the
  // frames end, for two frames. The failed ends are in by then and no port is counted
  // before the window count runs out, so (c, 1) must still close on the count and go out
  // with mask 00, and publication resumes after the acquisition.
  event side_links_after_end;

  initial forever begin
    @(side_links_after_end);
    #(frame_time(phase_length[majority_phase % PHASES]) + 80000);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b0;
    #(2 * FRAME);
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b1;
    side_done = 1'b1;
  end

  task automatic failed_frames_links_lost();
    string what;
    int step;
    bit resumed;
    what = "every frame of (c, 1) fails its CRC and every link drops as it ends";
    while (majority_phase != 1) run_step();
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int p = 0; p < 8; p++) next_crc_bad[p] = 1'b1;
    side_done = 1'b0;
    -> side_links_after_end;
    run_step();
    wait (side_done);
    wait_cycles(5);
    run_steps(PHASES + 1);
    check_resumed(what, step, resumed);
    if (!resumed) begin
      recover(what);
      return;
    end
    check(step_published[step] && published_mask[step] == 8'h00,
          $sformatf("%s: (c, 1) published with mask 00", what));
    run_steps(PHASES);
    wait_cycles(120);
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
  endtask

  // The other seven send nothing in the time of (c, 1) and go on with (c, 2). Port p sends a
  // frame of cycle c + 7 in place of its own, beginning a little after the others' frames
  // of (c, 2). Its record attaches to (c, 1) as a mismatch while the hold limit runs, which
  // must not restart the count, so (c, 1) closes 20 cycles after the fifth leave with the
  // port dropped.
  task automatic mismatch_in_hold(input int port, input int delay);
    string what;
    int step;
    int gaps_before;
    what = $sformatf("port %0d sends cycle c + 7 %0d ns after the others' (c, 2), which skipped (c, 1)",
                     port, delay / 1000);
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    gaps_before = gaps;
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
    run_step();
    hold_leaves = 0;
    hold_majority = 5;
    hold_majority_cycle = -1;
    hold_close_cycle = -1;
    hold_armed = 1'b1;
    next_cycle_offset[port] = 7;
    next_delay[port] = delay;
    run_step();
    run_steps(PHASES + 1);
    wait_cycles(120);
    hold_armed = 1'b0;
    check(gaps == gaps_before, $sformatf("%s: %0d reacquisitions", what, gaps - gaps_before));
    for (int i = 0; i < PHASES + 2; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(hold_majority_cycle >= 0 && hold_close_cycle - hold_majority_cycle == HOLD_TO_CLOSE,
          $sformatf("%s: fifth leave to the close of the held step: %0d cycles", what,
                    hold_close_cycle - hold_majority_cycle));
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
    read_port_counters(1);
    check_port_counters(what, ~(8'h01 << port), 1, 1, 1);
  endtask

  // Port p sends a frame of (c, 1), at the longer length of phase 1, in the time of (c, 0),
  // and its own (c, 1) frame right behind it. That frame ends after (c, 0) has closed but
  // still counts as early, so it drops port p from (c, 1) and opens no window there.
  task automatic long_frame_ahead(input int port, input int long_length, input int short_length);
    string what;
    int step;
    logic [7:0] others;
    what = $sformatf("port %0d sends (c, 1) at L = %0d in the time of (c, 0) at L = %0d", port,
                     long_length, short_length);
    others = ~(8'h01 << port);
    set_lengths(long_length, short_length);
    while (majority_phase != 0) run_step();
    read_port_counters(0);
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);
    alternate[port] = 1'b1;
    alternate_cycle = majority_cycle;
    alternate_phase = 1;
    run_step();
    alternate[port] = 1'b0;
    run_steps(PHASES + 1);
    wait_cycles(120);
    for (int i = 0; i < PHASES + 1; i++)
      check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
    check(published_mask[step + 1] == others, $sformatf("%s: (c, 1) published with mask %02h, expected %02h",
                                                        what, published_mask[step + 1], others));
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
    read_port_counters(1);
    check_port_counters(what, others, 0, 0, 0);
  endtask

  // Phase 1 runs at a longer frame than the other phases. Every port misses (c, 1), or
  // every port sends (c, 2) in the time of (c, 1) and carries on one step ahead, or port 3
  // misses (c, 0) and (c, 1), so that it is silent, and the other seven miss (c, 1), which
  // then closes on the hold limit. (c, 1) is then empty and longer than (c, 2), so it is
  // withheld and the shorter steps behind it go out as in running traffic. Every step that
  // is published starts its egress within the bound, and LATE_STEPS counts the withheld
  // one.
  localparam longint EGRESS_BOUND = 1_000_000 - 48_000 - 64_000;

  task automatic set_lengths(input int long_length, input int short_length, input int long_phase = 1);
    while (majority_phase != 0) run_step();
    wait_cycles(150);
    rst_core = 1'b1;
    for (int k = 0; k < PHASES; k++) begin
      phase_length[k] = k == long_phase ? long_length : short_length;
      for (int h = 0; h < 2; h++) length_memory[h][k] = 8'(phase_length[k]);
    end
    wait_cycles(20);
    rst_core = 1'b0;
    wait_cycles(4);
    acquisition_step = steps_sent;
    run_steps(3 * PHASES);
    check(live == 8'hFF, $sformatf("lengths %0d and %0d: every port live, live %02h", long_length,
                                   short_length, live));
  endtask

  localparam int MISSED = 0;
  localparam int AHEAD = 1;
  localparam int HELD = 2;

  task automatic latency_recovery(input int long_length, input int short_length, input int mode,
                                  input int withheld_expected);
    string what;
    int step;
    int withheld;
    int first_after;
    longint latency;
    longint worst;
    logic [31:0] value;
    bit error;
    int late_before;
    what = $sformatf("%s at L = %0d, then L = %0d", mode == AHEAD ? "every port one step ahead from (c, 1)"
                     : mode == HELD ? "(c, 1) held by silent port 3" : "every port misses (c, 1)",
                     long_length, short_length);
    set_lengths(long_length, short_length);
    while (majority_phase != (mode == HELD ? 0 : 1)) run_step();
    if (mode == HELD) begin
      next_skip[3] = 1'b1;
      run_step();
    end
    register_access(1'b0, 12'h011, 32'h0, value, error);
    late_before = int'(value);
    step = steps_sent;
    $display("%s: step %0d, cycle %0d", what, step, majority_cycle);

    // One step ahead: (c, 1) is never sent, and (c, 2) follows (c, 0) at once
    if (mode == AHEAD) begin
      sent_cycle[step] = majority_cycle;
      sent_phase[step] = majority_phase;
      for (int p = 0; p < 8; p++) port_good[step][p] = 1'b0;
      steps_sent++;
      majority_phase++;
      alternate_phase++;
    end else begin
      for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
    end
    run_steps(3 * PHASES);
    wait_cycles(200);
    register_access(1'b0, 12'h011, 32'h0, value, error);

    check(step_published[step] || step_withheld[step],
          $sformatf("%s: step %0d published or withheld", what, step));
    withheld = step_withheld[step] ? 1 : 0;
    first_after = -1;
    worst = 0;
    for (int i = step + 1; i < step + 3 * PHASES - 1; i++) begin
      if (step_withheld[i]) begin
        check(first_after < 0, $sformatf("%s: step %0d withheld after step %0d was published", what,
                                         i, first_after));
        withheld++;
        continue;
      end
      check(step_published[i], $sformatf("%s: step %0d published or withheld", what, i));
      if (first_after < 0) first_after = i;
      latency = egress_time[i] - step_end_time[i];
      if (latency > worst) worst = latency;
      check(latency <= EGRESS_BOUND, $sformatf("%s: step %0d egress %0d ps after its last end toggle",
                                               what, i, latency));
      if (i < step + 6)
        $display("%s: step %0d ready %0d ps, egress %0d ps after its last end toggle", what, i,
                 publish_time[i] - step_end_time[i], latency);
    end
    $display("%s: %0d steps withheld, first published step %0d, worst egress %0d ps after the end toggle",
             what, withheld, first_after, worst);
    for (int i = step; i < first_after; i++)
      if (step_withheld[i])
        $display("%s: step %0d (cycle %0d phase %0d) withheld", what, i, sent_cycle[i], sent_phase[i]);
    check(withheld == withheld_expected, $sformatf("%s: %0d steps withheld, expected %0d", what,
                                                   withheld, withheld_expected));
    check(step_withheld[step], $sformatf("%s: (c, 1) withheld", what));
    check(step_published[step + 3] && published_mask[step + 3] == 8'hFF,
          $sformatf("%s: (c + 1, 0) published with mask %02h, expected ff", what, published_mask[step + 3]));
    check(!error && int'(value) - late_before == withheld,
          $sformatf("%s: LATE_STEPS went up by %0d", what, int'(value) - late_before));
    check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
  endtask


  // Core reset between frames at L = 1, released 0 to 8 core cycles after the first frame
  // begins, so that its header toggle comes just after the release or is lost in the reset.
  // The resets come before phase 3 and before phase 1 in turn, so that with phase 0 at
  // L = 128 its frame is still going out at the release, from the region that the first
  // steps after a reset would take if they were numbered from 0. Clears take one cycle per
  // row. The start-up bound holds if the first start after the acquisition comes at most
  // 30 cycles later than in a running step.
  localparam int START_UP_BOUND = HEADER_TO_START + 30;

  event side_release;
  int   release_delay = 0;
  int   release_cycle = -1;
  int   ahead_clear_start = -1;
  int   ahead_clear_end = -1;
  int   first_start_cycle = -1;

  initial forever begin
    @(side_release);
    repeat (release_delay) @(posedge clk_core);
    #1;
    rst_core = 1'b0;
    release_cycle = core_cycle;
  end

  // First clear after the release, and the first start of the step after the acquisition
  always @(posedge clk_core) begin
    if (release_cycle >= 0 && !rst_core) begin
      if (clear_start && ahead_clear_start < 0) ahead_clear_start = core_cycle - release_cycle;
      if (ahead_clear_start >= 0 && ahead_clear_end < 0 && !clear_busy
          && core_cycle - release_cycle > ahead_clear_start + 1)
        ahead_clear_end = core_cycle - release_cycle;
      if (first_start_cycle < 0 && acquire_region >= 0)
        for (int e = 0; e < 8; e++)
          if (start[e] && start_region[e] != acquire_region && acquire_cycle >= release_cycle
              && first_start_cycle < 0)
            first_start_cycle = core_cycle - release_cycle;
    end
  end

  task automatic reset_start_up(input int long_length, input int long_phase);
    string what;
    int worst;
    int offset;
    what = $sformatf("core reset at L = 1, phase %0d at L = %0d", long_phase, long_length);
    set_lengths(long_length, 1, long_phase);
    clear_by_rows = 1'b1;
    worst = 0;
    for (int trial = 0; trial < 18; trial++) begin
      offset = trial / 2;
      while (majority_phase != (trial % 2 == 0 ? 3 : 1)) run_step();

      // The IDLE words after a longer frame pass before the reset, so the first frame
      // still begins at the release
      if (phase_length[majority_phase % PHASES] < last_sent_length) begin
        #(longint'(last_sent_length - phase_length[majority_phase % PHASES]) * WORD);
        last_sent_length = phase_length[majority_phase % PHASES];
      end

      // Off the clock edge, so that both simulators cut the same starts
      wait_cycles(1);
      rst_core = 1'b1;
      wait_cycles(20);
      release_delay = offset;
      release_cycle = -1;
      ahead_clear_start = -1;
      ahead_clear_end = -1;
      first_start_cycle = -1;
      acquire_region = -1;
      acquisition_step = steps_sent;
      acquire_start_min = 1000;
      acquire_start_max = 0;
      acquire_starts = 0;
      -> side_release;
      run_steps(3 * PHASES);
      wait_cycles(60);
      $display("%s, release %0d cycles into the first frame of phase %0d: clear ahead from %0d to %0d, first start at %0d cycles after the release, first starts %0d to %0d cycles after the header toggle (%0d starts)",
               what, offset, trial % 2 == 0 ? 3 : 1, ahead_clear_start, ahead_clear_end, first_start_cycle, acquire_start_min,
               acquire_start_max, acquire_starts);
      check(ahead_clear_end >= 0 && first_start_cycle > ahead_clear_end,
            $sformatf("%s: clear ahead ended at %0d, first start at %0d", what, ahead_clear_end,
                      first_start_cycle));
      check(acquire_starts > 0, $sformatf("%s: %0d first starts seen", what, acquire_starts));
      if (acquire_start_max > worst) worst = acquire_start_max;
      check(live == 8'hFF, $sformatf("%s: every port live, live %02h", what, live));
    end
    clear_by_rows = 1'b0;
    check(worst <= START_UP_BOUND, $sformatf("%s: first start %0d cycles after its header toggle, bound %0d",
                                             what, worst, START_UP_BOUND));
  endtask

  // Egress wait at its limit. Phase 1 at L = 40 is followed by (c, 2) at L = 8 with fewer
  // IDLE words than the spacing rule asks, so the ready spacing of (c, 1) holds (c, 2). The
  // expanders of (c, 1) are slowed past the vote a cycle at a time, so over the sweep the
  // ready of (c, 2) falls due on either side of 74 cycles after its latest tracker frame end.
  int edge_sent_due = -1;
  int edge_withheld_due = 1000;

  task automatic egress_edge_end(input int idle_words, input int slow);
    string what;
    int first;
    int second;
    int frame_end_cycle;
    int due;
    what = $sformatf("egress wait edge, %0d IDLE words, (c, 1) slower by %0d cycles", idle_words, slow);
    while (majority_phase != 1) run_step();
    for (int e = 0; e < 8; e++) slow_armed[e] = slow;
    first = steps_sent;
    run_step();
    next_idle_words = idle_words;
    second = steps_sent;
    run_step();
    wait_cycles(6);
    frame_end_cycle = -1;
    for (int p = 0; p < 8; p++) if (fe_last[p] > frame_end_cycle) frame_end_cycle = fe_last[p];
    run_steps(PHASES);
    wait_cycles(100);
    check(step_published[first], $sformatf("%s: (c, 1) published", what));
    if (step_published[second]) begin
      due = publish_cycle[second] - frame_end_cycle;
      check(due <= 74, $sformatf("%s: (c, 2) sent with its ready %0d cycles after its frame end", what, due));
      if (due > edge_sent_due) edge_sent_due = due;
    end else begin
      due = publish_cycle[first] + 3 * (phase_length[1] + 3) - frame_end_cycle;
      check(step_withheld[second] && due >= 75,
            $sformatf("%s: (c, 2) withheld with its ready due %0d cycles after its frame end", what, due));
      if (due < edge_withheld_due) edge_withheld_due = due;
    end
    $display("%s: (c, 2) %s, ready due %0d cycles after its latest frame end", what,
             step_published[second] ? "sent" : "withheld", due);
    check(live == 8'hFF, $sformatf("%s: every port live, live %02h", what, live));
  endtask

  // The same after a close without a frame end. Every port sends (c, 2) right after (c, 0)
  // at equal lengths, so (c, 1) is empty but not longer than the next step, and the
  // expanders of (c, 0) are slowed so that the spacing holds (c, 1) to either side of 73
  // cycles after its close.
  int close_sent_due = -1;
  int close_withheld_due = 1000;

  task automatic egress_edge_close(input int slow);
    string what;
    int leading;
    int skipped;
    int due;
    what = $sformatf("egress wait edge after a close, (c, 0) slower by %0d cycles", slow);
    while (majority_phase != 0) run_step();
    for (int e = 0; e < 8; e++) slow_armed[e] = slow;
    leading = steps_sent;
    run_step();
    skipped = steps_sent;
    sent_cycle[skipped] = majority_cycle;
    sent_phase[skipped] = majority_phase;
    for (int p = 0; p < 8; p++) port_good[skipped][p] = 1'b0;
    steps_sent++;
    majority_phase++;
    alternate_phase++;
    withheld_close = -1;
    run_steps(2 * PHASES);
    wait_cycles(100);
    check(step_published[leading], $sformatf("%s: (c, 0) published", what));
    if (step_published[skipped]) begin
      due = publish_cycle[skipped] - publish_close[skipped];
      check(due <= 73, $sformatf("%s: (c, 1) sent with its ready %0d cycles after its close", what, due));
      if (due > close_sent_due) close_sent_due = due;
    end else begin
      due = publish_cycle[leading] + 3 * (phase_length[0] + 3) - withheld_close;
      check(step_withheld[skipped] && withheld_close >= 0 && due >= 74,
            $sformatf("%s: (c, 1) withheld with its ready due %0d cycles after its close", what, due));
      if (due < close_withheld_due) close_withheld_due = due;
    end
    $display("%s: (c, 1) %s, ready due %0d cycles after its close", what,
             step_published[skipped] ? "sent" : "withheld", due);
    check(live == 8'hFF, $sformatf("%s: every port live, live %02h", what, live));
  endtask

  // Drops and flushes around an expander start. An expander that expands a step from which
  // its port is dropped must be aborted, at the latest in the cycle after the drop or after
  // its start, unless its list has drained by then.
  int abandon_wait [8];
  int start_on_drop = 0;
  int flush_twice = 0;

  initial for (int e = 0; e < 8; e++) abandon_wait[e] = 0;

  always @(negedge clk_core) begin
    if (rst_core) begin
      for (int e = 0; e < 8; e++) abandon_wait[e] = 0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (engine_busy[e] && engine_expand[e] && !engine_drain[e] && dut.dropped[engine_region[e]][e])
          abandon_wait[e]++;
        else
          abandon_wait[e] = 0;
        if (abandon_wait[e] == 3)
          check(1'b0, $sformatf("expander %0d still on step of region %0d two cycles after its port was dropped",
                                e, engine_region[e]));
        if (dut.start_now[e] && dut.expand_now[e] && dut.drop_now[dut.start_entry[e]][e]) start_on_drop++;
        if (dut.flush_port[e] && dut.flushed[e] && dut.live[e]) flush_twice++;
      end
    end
  end

  // Port 7 sends nothing in the time of (c, 1), then its frame of (c, 1) in the time of
  // (c, 2), up to 100 ns after its usual place. Its record attaches to (c, 1) in the last
  // cycles before the window closes, or comes after the close. (c, 1) goes out on time
  // without port 7, which rejoins at (c + 1, 0) and counts one flush.
  task automatic window_drop_sweep();
    string what;
    int step;
    int hits_before;
    hits_before = start_on_drop;
    for (int delay = 0; delay <= 100_000; delay += 2500) begin
      what = $sformatf("port 7 sends (c, 1) %0d ps late in the time of (c, 2)", delay);
      while (majority_phase != 1) run_step();
      read_port_counters(0);
      step = steps_sent;
      next_skip[7] = 1'b1;
      run_step();
      alternate[7] = 1'b1;
      alternate_cycle = sent_cycle[step];
      alternate_phase = sent_phase[step];
      next_delay[7] = delay;
      run_step();
      alternate[7] = 1'b0;
      run_steps(PHASES);
      wait_cycles(120);
      for (int i = 0; i < PHASES + 2; i++)
        check(step_published[step + i],
              $sformatf("%s: step %0d published", what, step + i));
      check(published_mask[step] == 8'h7F, $sformatf("%s: (c, 1) mask %02h", what, published_mask[step]));
      check(published_mask[step + 3] == 8'hFF,
            $sformatf("%s: (c + 1, 0) mask %02h", what, published_mask[step + 3]));
      check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
      read_port_counters(1);
      check_counters(what, 8'h80, -1, -1, 1);
      check_port_counters(what, 8'h7F, 0, 0, 0);
    end
    $display("late (c, 1) of port 7: %0d expander starts decided as the port was dropped",
             start_on_drop - hits_before);
    check(start_on_drop > hits_before, "late (c, 1) of port 7: a start decided in the cycle of the drop");
  endtask

  // The other seven skip (c, 1), so it closes on the hold limit. Port 7 sends nothing in its
  // time either, and then a frame with the header of (c, 1), or of cycle c + 7, 190 to
  // 240 ns into the time of (c, 2). Its record attaches from the cycle after the limit is
  // reached, so that the frame is dropped as its expander start is decided, or is flushed
  // twice in a row. An earlier matched record would stop the count.
  localparam int HOLD_CLOSE_TO_READY = 16;

  task automatic hold_drop_sweep(input bit mismatch);
    string what;
    int step;
    int hits_before;
    int ready;
    hits_before = mismatch ? flush_twice : start_on_drop;
    for (int delay = 190_000; delay <= 240_000; delay += 2500) begin
      if (mismatch) what = $sformatf("port 7 sends (c + 7, 1) %0d ps into (c, 2) after a hold close", delay);
      else what = $sformatf("port 7 sends (c, 1) %0d ps into (c, 2) after a hold close", delay);
      while (majority_phase != 1) run_step();
      read_port_counters(0);
      step = steps_sent;
      for (int p = 0; p < 8; p++) next_skip[p] = 1'b1;
      hold_leaves = 0;
      hold_majority_cycle = -1;
      hold_close_cycle = -1;
      hold_armed = 1'b1;
      run_step();
      alternate[7] = 1'b1;
      alternate_cycle = sent_cycle[step] + (mismatch ? 7 : 0);
      alternate_phase = sent_phase[step];
      next_delay[7] = delay;
      run_step();
      alternate[7] = 1'b0;
      run_steps(PHASES);
      wait_cycles(120);
      hold_armed = 1'b0;
      check(hold_majority_cycle >= 0 && hold_close_cycle - hold_majority_cycle == HOLD_TO_CLOSE,
            $sformatf("%s: fifth leave to the close of (c, 1): %0d cycles", what,
                      hold_close_cycle - hold_majority_cycle));
      for (int i = 0; i < PHASES + 2; i++)
        check(step_published[step + i], $sformatf("%s: step %0d published", what, step + i));
      check(published_mask[step] == 8'h00 && published_mask[step + 3] == 8'hFF,
            $sformatf("%s: masks %02h in (c, 1) and %02h in (c + 1, 0)", what, published_mask[step],
                      published_mask[step + 3]));
      ready = publish_cycle[step] - hold_close_cycle;
      check(ready <= HOLD_CLOSE_TO_READY, $sformatf("%s: (c, 1) ready %0d cycles after its close", what, ready));
      check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
      read_port_counters(1);
      check_port_counters(what, 8'h80, -1, -1, 1);
      check_port_counters(what, 8'h7F, 1, 1, 1);
    end
    if (mismatch)
      $display("mismatched header of port 7 after a hold close: %0d flush causes in consecutive cycles",
               flush_twice - hits_before);
    else
      $display("matched header of port 7 after a hold close: %0d starts decided as the port was dropped",
               start_on_drop - hits_before);
    if (mismatch) check(flush_twice > hits_before, "hold close with a late mismatched record: two causes in a row");
    else check(start_on_drop > hits_before, "hold close with a late matched record: a start decided in the cycle of the drop");
  endtask

  // Port 7's frame of (c, 1) ends with a bad CRC and its link drops 0 to 40 ns after the
  // end, for two steps. The two flush causes come in consecutive cycles in some rounds,
  // and FLUSHES must still rise by one.
  int link_drop_delay = 0;
  event side_link_drop;

  initial forever begin
    @(side_link_drop);
    @(rx_end_toggle[7]);
    #(link_drop_delay);
    rx_link_up[7] = 1'b0;
  end

  task automatic crc_link_drop_sweep();
    string what;
    int hits_before;
    hits_before = flush_twice;
    for (int delay = 0; delay <= 40_000; delay += 2000) begin
      what = $sformatf("port 7 fails its CRC and drops its link %0d ps later", delay);
      while (majority_phase != 1) run_step();
      read_port_counters(0);
      link_drop_delay = delay;
      -> side_link_drop;
      next_crc_bad[7] = 1'b1;
      run_step();
      wait (!rx_link_up[7]);
      run_steps(2);
      rx_link_up[7] = 1'b1;
      wait_cycles(5);
      run_steps(PHASES);
      wait_cycles(120);
      check(live == 8'hFF, $sformatf("%s: every port live again, live %02h", what, live));
      read_port_counters(1);
      check_counters(what, 8'h80, -1, -1, 1);
      check_port_counters(what, 8'h7F, 0, 0, 0);
    end
    $display("bad CRC then link drop on port 7: %0d flush causes in consecutive cycles", flush_twice - hits_before);
    check(flush_twice > hits_before, "bad CRC then link drop: two causes in a row");
  endtask

  // Core reset and the swap state
  // A loss of the reference or a relock stops the core clock before the core reset
  // asserts, so these cases stop it first and check with no core edge at all.
  int edges_at_stop;

  task automatic stop_core_clock();
    core_clock_held = 1'b1;
    wait (!clk_core);
    edges_at_stop = core_cycle;
  endtask

  task automatic clear_swap_cancelled(input string what);
    logic [31:0] value;
    bit error;
    register_access(1'b1, 12'h001, 32'h4, value, error);
    register_access(1'b0, 12'h001, 32'h0, value, error);
    check(!error && !value[2], $sformatf("%s: swap cancelled clears on write", what));
  endtask

  // Pending swap held by an expectation with no traffic to reach a cycle boundary
  task automatic open_swap(input string what);
    logic [31:0] value;
    bit error;
    while (majority_phase != 1) run_step();
    check(acquired, $sformatf("%s: acquired before the swap request", what));
    register_access(1'b1, 12'h000, 32'h1, value, error);
    check(!error, $sformatf("%s: swap request accepted", what));
    wait_cycles(20);
    check(swap_pending && !dut.swap_acknowledged,
          $sformatf("%s: swap pending and not acknowledged before the core reset", what));
  endtask

  task automatic check_swap_status(input string what, input bit half, input bit cancelled);
    logic [31:0] value;
    bit error;
    register_access(1'b0, 12'h001, 32'h0, value, error);
    check(!error && value[0] == half && !value[1] && value[2] == cancelled,
          $sformatf("%s: STATUS %08h, expected half %0d, no swap pending and cancelled %0d", what,
                    value, half, cancelled));
  endtask

  task automatic swap_cut_clock_stopped();
    string what;
    bit half;
    what = "core reset with the core clock stopped";
    clear_swap_cancelled(what);
    run_steps(PHASES);
    open_swap(what);
    half = active_half;

    stop_core_clock();
    #20_000;
    rst_core = 1'b1;
    #1;
    check(!swap_pending, $sformatf("%s: swap pending clears as the core reset asserts", what));
    check(active_half == half, $sformatf("%s: active half kept", what));
    #50_000;
    check(core_cycle == edges_at_stop, $sformatf("%s: no core edge while stopped", what));
    check(!swap_pending && active_half == half,
          $sformatf("%s: swap pending stays clear while the clock is stopped", what));

    // Clock back with the reset still held
    core_clock_held = 1'b0;
    wait_cycles(4);
    check(swap_cancelled && !swap_pending && active_half == half,
          $sformatf("%s: swap cancelled before the release", what));
    rst_core = 1'b0;
    wait_cycles(4);
    check(swap_cancelled && !swap_pending && active_half == half,
          $sformatf("%s: swap cancelled, no swap pending and the half kept after the release", what));
    check_swap_status(what, half, 1'b1);
    clear_swap_cancelled(what);
  endtask

  // Hold core: the clock runs through the reset
  task automatic swap_cut_clock_running();
    string what;
    bit half;
    what = "core reset with the core clock running";
    acquisition_step = steps_sent;
    run_steps(3 * PHASES);
    open_swap(what);
    half = active_half;

    rst_core = 1'b1;
    #1;
    check(!swap_pending, $sformatf("%s: swap pending clears as the core reset asserts", what));
    wait_cycles(20);
    check(swap_cancelled && !swap_pending && active_half == half,
          $sformatf("%s: swap cancelled before the release", what));
    rst_core = 1'b0;
    wait_cycles(4);
    check(swap_cancelled && !swap_pending && active_half == half,
          $sformatf("%s: swap cancelled, no swap pending and the half kept after the release", what));
    check_swap_status(what, half, 1'b1);
    clear_swap_cancelled(what);
  endtask

  // The half has flipped but pending has not yet fallen. With no expectation the swap
  // completes at once, so the request is raised here and the half watched every cycle.
  task automatic swap_done_clock_stopped();
    string what;
    bit half;
    bit flipped;
    int waited;
    what = "core reset between the half change and the fall of swap pending";
    check(!acquired && !swap_pending && !swap_cancelled,
          $sformatf("%s: no expectation, no swap pending and none cancelled", what));
    half = active_half;
    wait_cycles(1);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 12'h000;
    reg_wdata = 32'h1;
    flipped = 1'b0;
    waited = 0;
    while (!flipped && waited < 100) begin
      @(posedge clk_core);
      #1;
      waited++;
      if (reg_ack) reg_req = 1'b0;
      flipped = active_half != half;
    end
    reg_req = 1'b0;
    $display("%s: half changed %0d cycles after the request", what, waited);
    check(flipped && swap_pending && dut.swap_acknowledged,
          $sformatf("%s: half changed with swap pending still set", what));

    stop_core_clock();
    #20_000;
    rst_core = 1'b1;
    #1;
    check(!swap_pending, $sformatf("%s: swap pending clears as the core reset asserts", what));
    check(active_half == !half, $sformatf("%s: new half kept", what));
    #50_000;
    check(core_cycle == edges_at_stop, $sformatf("%s: no core edge while stopped", what));

    core_clock_held = 1'b0;
    wait_cycles(4);
    check(!swap_cancelled && !swap_pending && active_half == !half,
          $sformatf("%s: acknowledged swap not cancelled", what));
    rst_core = 1'b0;
    wait_cycles(4);
    check(!swap_cancelled && !swap_pending && active_half == !half,
          $sformatf("%s: new half kept and nothing cancelled after the release", what));
    check_swap_status(what, !half, 1'b0);
  endtask

  // Back to the half and the expectation that the board reset case starts from
  task automatic swap_back(input bit half);
    logic [31:0] value;
    bit error;
    if (active_half != half) begin
      register_access(1'b1, 12'h000, 32'h1, value, error);
      wait_cycles(30);
    end
    check(active_half == half && !swap_pending, "half restored after the core reset cases");
    acquisition_step = steps_sent;
    run_steps(3 * PHASES);
    check(acquired, "reacquired after the core reset cases");
  endtask

  // Scenario
  initial begin
    logic [31:0] value;
    bit error;
    int published_before;
    int drops_before;
    int frames_before;
    int gaps_before;
    int late_before;
    int swap_index;
    bit swap_consistent;
    bit half_before_resets;

    phase_count = {2{5'(PHASES)}};
    for (int h = 0; h < 2; h++) for (int k = 0; k < 16; k++) length_memory[h][k] = 8'(LENGTH);
    for (int i = 0; i < MAX_STEPS; i++) begin
      expect_late[i] = 1'b0;
      for (int p = 0; p < 8; p++) mask_clear[i][p] = 1'b0;
    end

    // Board reset
    wait_cycles(8);
    rst_board_core = 1'b0;
    wait_cycles(4);
    rst_core = 1'b0;
    check(active_half == 1'b0, "board reset clears the active half");
    check(!acquired, "no expectation after reset");

    // Swaps with no traffic complete at once, there and back
    for (int i = 0; i < 2; i++) begin
      register_access(1'b1, 12'h000, 32'h1, value, error);
      wait_cycles(30);
      check(!swap_pending && active_half == 1'(i == 0), "swap without traffic acknowledged");
    end
    for (int e = 0; e < 8; e++) check(start_count[e] == 0, "no expander started without traffic");

    // Links and framers up, emulators already at phase 2 of cycle 100
    for (int p = 0; p < 8; p++) rx_link_up[p] = 1'b1;
    tx_active = 8'hFF;
    majority_cycle = 100;
    majority_phase = 2;
    alternate_cycle = 100;
    alternate_phase = 2;
    wait_cycles(20);

    // Acquisition
    acquisition_step = steps_sent;
    run_steps(12);
    check(acquired, "acquired from the majority");
    check(published_steps > 0, "steps published after acquisition");
    check(last_published_step >= 9, "publication keeps up with the steps");
    check(live == 8'hFF, "every port live after its phase-0 frame");

    // A missing frame: port 5 sends nothing in one step
    while (majority_phase != 1) run_step();
    read_port_counters(0);
    next_skip[5] = 1'b1;
    run_step();
    run_steps(2);
    check(live[5] == 1'b0, "port with a missing frame is flushed");
    check(live[4:0] == 5'h1F && live[7:6] == 2'h3, "other ports stay live after a missing frame");
    run_steps(PHASES + 1);
    check(live == 8'hFF, "flushed port rejoins at phase 0");
    read_port_counters(1);
    check_counters("port 5 misses (c, 1)", 8'h20, 1, 1, 1);

    // A CRC error on port 4
    next_crc_bad[4] = 1'b1;
    run_steps(PHASES + 2);

    // Port 5 sends nothing in the last phase of a cycle. Its next header arrives while
    // that step's window is still open, so the port leaves the step at once and its
    // phase-0 frame goes to the next step, where the port rejoins.
    while (majority_phase != PHASES - 1) run_step();
    register_access(1'b0, 12'h117, 32'h0, value, error);
    drops_before = value;
    next_skip[5] = 1'b1;
    run_steps(2);
    register_access(1'b0, 12'h117, 32'h0, value, error);
    check(!error && value == drops_before + 1, "a missing frame drops the port from one step");
    check(live == 8'hFF, "a port that missed the last phase rejoins at the next phase 0");

    // Port 3's frame of the last phase arrives after its step has closed. It is discarded
    // as stale, and the port's phase-0 frame of the next cycle is attached and valid.
    while (majority_phase != PHASES - 1) run_step();
    register_access(1'b0, 12'h10C, 32'h0, value, error);
    frames_before = value;
    next_stale[3] = 1'b1;
    run_steps(2);
    register_access(1'b0, 12'h10C, 32'h0, value, error);
    check(!error && value == frames_before + 1, "a stale frame is not attached to a later step");
    check(live == 8'hFF, "a port with a stale frame rejoins at the next phase 0");

    // One port with a wrong cycle: flushed alone, no reacquisition
    gaps_before = gaps;
    for (int i = 0; i < 6; i++) begin
      next_cycle_offset[3] = -1;
      run_step();
    end
    run_steps(PHASES + 2);
    check(gaps == gaps_before, "a single port with a wrong cycle causes no reacquisition");
    check(live == 8'hFF, "port with a wrong cycle rejoins");

    // Region clears slower than a step: the clears fall behind and the starts wait for them
    clear_cycles = 36;
    run_steps(PHASES + 1);
    clear_cycles = 3;
    run_steps(PHASES);
    check(starts_on_fresh_clear > 0, "starts waited for their region clear");
    check(live == 8'hFF, "slow region clears flush no port");

    // A slow step: ready spacing holds back the next one
    slow_armed[6] = 28;
    run_steps(3);
    check(spacing_held > 0, "ready spacing held a step back");

    // A frame that ends after the skew window: dropped, its expander aborted, the port
    // flushed until it rejoins at phase 0
    while (majority_phase != 1) run_step();
    aborted_seen[6] = 1'b0;
    next_late_end[6] = 1'b1;
    run_late_end_step(6);
    check(aborted_seen[6], "a frame past the skew window aborts its expander");
    check(!live[6], "a port dropped at the window is flushed");
    run_steps(PHASES + 1);
    check(live == 8'hFF, "a port dropped at the window rejoins at phase 0");

    // A late step: expander 2 never finishes, and expanders 3, 4 and 5 have their last
    // copy granted in the cycle before the deadline, in the deadline cycle and in the
    // cycle after it, so their done comes 1, 2 and 3 cycles after the deadline. Only
    // expander 5 was cut short.
    late_before = late_published;
    hang_armed[2] = 1'b1;
    for (int e = 3; e <= 5; e++) begin
      hang_armed[e] = 1'b1;
      finish_armed[e] = e - 2;
    end
    expect_late[steps_sent] = 1'b1;
    mask_clear[steps_sent][2] = 1'b1;
    mask_clear[steps_sent][5] = 1'b1;
    run_step();
    run_steps(3);
    check(aborted_seen[2], "deadline aborts the expander still on the step");
    check(late_published == late_before + 1, "exactly one late step published");
    check(live[2], "a late step does not flush its port");

    // Swap on a phase-0 step
    check(!swap_pending && active_half == 1'b0, "no swap yet");
    register_access(1'b1, 12'h000, 32'h1, value, error);
    check(!error, "swap request write accepted");
    wait_cycles(2);
    check(swap_pending, "swap pending after the request");
    for (int e = 0; e < 8; e++) first_new_half[e] = -1;
    run_steps(2 * PHASES + 2);
    check(!swap_pending, "swap acknowledged");
    check(active_half == 1'b1, "active half flipped");
    check(half_change_cycle >= 0 && pending_fall_cycle - half_change_cycle == 9,
          "active half changes 9 cycles before pending falls");
    check(!busy_old_half_at_fall, "no expander on the old half when pending falls");
    swap_consistent = 1'b1;
    swap_index = -1;
    for (int e = 0; e < 8; e++) begin
      for (int n = 0; n < start_count[e] && n < MAX_STARTS; n++)
        if (first_new_half[e] < 0 && start_half_log[e][n]) first_new_half[e] = n;
      if (first_new_half[e] < 0) swap_consistent = 1'b0;
      else begin
        if (swap_index < 0) swap_index = first_new_half[e];
        if (first_new_half[e] != swap_index) swap_consistent = 1'b0;
        for (int n = first_new_half[e]; n < start_count[e] && n < MAX_STARTS; n++)
          if (!start_half_log[e][n]) swap_consistent = 1'b0;
      end
    end
    check(swap_consistent, "every expander changes half at the same step and stays there");
    check(swap_index >= 0 && start_phase_log[0][swap_index] == 0, "swap step is a phase-0 step");
    check(swap_index >= 0 && start_time_log[0][swap_index] > pending_rise_cycle,
          "swap step starts after the request");
    register_access(1'b0, 12'h001, 32'h0, value, error);
    check(!error && value[0] == 1'b1 && value[1] == 1'b0, "status shows the new half");

    // Reacquisition: ports 1 to 7 move to a new cycle, port 0 stays live on the old one
    while (majority_phase != 0) run_step();
    gaps_before = gaps;
    for (int p = 0; p < 8; p++) alternate[p] = 1'b0;
    alternate[0] = 1'b1;
    alternate_cycle = majority_cycle;
    alternate_phase = majority_phase;
    majority_cycle = 5000;
    run_steps(3 * PHASES);
    check(gaps == gaps_before + 1, "reacquired once from the majority");
    check(int'(expect_cycle) >= 5000, "expectation follows the majority");
    check(live[0] == 1'b0, "disagreeing port is flushed");
    check(live[7:1] == 7'h7F, "majority ports live again after reacquisition");
    alternate[0] = 1'b0;
    run_steps(PHASES + 2);
    check(live == 8'hFF, "disagreeing port rejoins once it follows the majority");

    // Core reset with a swap pending, in the middle of a frame
    register_access(1'b1, 12'h000, 32'h1, value, error);
    run_core_reset_step();
    check(!toggle_moved_in_reset, "ready toggle holds during the core reset");
    check(active_half == 1'b1, "core reset keeps the active half");
    check(!swap_pending && swap_cancelled, "core reset cancels the swap and says so");
    register_access(1'b0, 12'h001, 32'h0, value, error);
    check(!error && value[2] && value[0], "status shows the cancelled swap and the kept half");
    register_access(1'b1, 12'h001, 32'h4, value, error);
    register_access(1'b0, 12'h001, 32'h0, value, error);
    check(!value[2], "cancelled bit clears on write");
    register_access(1'b1, 12'h123, 32'h0, value, error);
    check(error, "unmapped register refused");

    // Traffic resumes after the core reset
    acquisition_step = steps_sent;
    published_before = published_steps;
    run_steps(3 * PHASES);
    check(acquired, "reacquired after the core reset");
    check(published_steps > published_before + PHASES, "publication resumes after the core reset");
    check(live == 8'hFF, "ports rejoin after the core reset");
    register_access(1'b0, 12'h010, 32'h0, value, error);
    check(!error && value != 0, "step counter counts after the core reset");
    register_access(1'b0, 12'h116, 32'h0, value, error);
    check(!error, "per-port counter readable");

    // No live port ends the step
    all_ports_skip();
    single_port_skip();
    all_links_cut();
    all_links_gap();

    // A port silent with link up, and a majority that moves by less than a cycle
    silent_port(1'b0);
    silent_port(1'b1);
    move_ports(8'h1F, -1);
    move_ports(8'h1F, -6);
    move_ports(8'h07, -6);
    move_ports(8'h1F, 1);
    move_ports(8'h07, 1);
    lone_stale_port();
    silent_half(8'h0F, 1'b0);
    silent_half(8'h03, 1'b0);
    silent_half(8'h00, 1'b1);
    ahead_one_by_one();

    // Extra and mismatched frames while the other boards pause or skip a step
    stray_frame_in_pause(2, 1'b1);
    stray_frame_in_pause(5, 1'b0);
    for (int delay = 60_000; delay <= 180_000; delay += 40_000) mismatch_in_hold(6, delay);
    failed_frames_links_lost();
    $display("%0d steps sent, %0d published", steps_sent, published_steps);

    // Control latencies, best case over the run
    check(header_start_min == HEADER_TO_START,
          $sformatf("header toggle to expander start: %0d cycles", header_start_min));
    check(done_ready_min == DONE_TO_READY,
          $sformatf("last done to ready toggle: %0d cycles", done_ready_min));
    $display("header toggle to start after an acquisition: %0d to %0d cycles over %0d starts",
             acquire_start_min, acquire_start_max, acquire_starts);
    check(acquire_starts > 0 && acquire_start_max <= ACQUIRE_TO_START,
          $sformatf("header toggle to start after an acquisition: up to %0d cycles", acquire_start_max));
    $display("header toggle to the first expanding start after a reacquisition: up to %0d cycles over %0d starts",
             reacquire_start_max, reacquire_starts);
    check(reacquire_starts > 0 && reacquire_start_max <= HEADER_TO_START + 30,
          $sformatf("header toggle to the first expanding start after a reacquisition: up to %0d cycles",
                    reacquire_start_max));

    // Acquisition with ports that come up one frame apart
    staggered_links();

    // Egress wait after a step at a longer frame
    latency_recovery(40, 8, MISSED, 1);
    latency_recovery(128, 32, MISSED, 1);
    latency_recovery(40, 8, AHEAD, 1);
    latency_recovery(128, 32, AHEAD, 1);
    latency_recovery(40, 8, HELD, 1);
    latency_recovery(128, 32, HELD, 1);

    // A frame of the next, longer step sent in place of one
    long_frame_ahead(1, 44, 9);
    long_frame_ahead(4, 17, 9);
    long_frame_ahead(7, 69, 9);

    // Egress wait at 74 cycles after a frame end and 73 after a close
    set_lengths(40, 8);
    egress_edge_end(16, 0);
    egress_edge_end(14, 0);
    for (int slow = 16; slow < 28; slow++) egress_edge_end(15, slow);
    $display("egress wait edge: latest ready sent %0d cycles after the frame end, earliest withheld due %0d",
             edge_sent_due, edge_withheld_due);
    check(edge_sent_due == 74 && edge_withheld_due == 75,
          $sformatf("egress wait edge reached on both sides: sent %0d, withheld %0d", edge_sent_due,
                    edge_withheld_due));
    set_lengths(LENGTH, LENGTH);
    for (int slow = 44; slow < 60; slow++) egress_edge_close(slow);
    $display("egress wait edge after a close: latest ready sent %0d cycles after the close, earliest withheld due %0d",
             close_sent_due, close_withheld_due);
    check(close_sent_due == 73 && close_withheld_due == 74,
          $sformatf("egress wait edge after a close reached on both sides: sent %0d, withheld %0d",
                    close_sent_due, close_withheld_due));

    // Start-up after a core reset at short frames
    reset_start_up(1, 1);
    reset_start_up(128, 0);
    set_lengths(LENGTH, LENGTH);

    // Drops and flushes around an expander start
    crc_link_drop_sweep();
    hold_drop_sweep(1'b0);
    hold_drop_sweep(1'b1);
    set_lengths(24, 24);
    window_drop_sweep();

    // Core reset alone with a swap pending or just acknowledged
    half_before_resets = active_half;
    swap_cut_clock_stopped();
    swap_cut_clock_running();
    swap_done_clock_stopped();
    swap_back(half_before_resets);
    $display("end of cases at %0t ps", $time);

    // Board reset with a swap pending and the swap-cancelled bit set, the core clock
    // stopped before the reset asserts. Nothing may wait for a clock edge.
    register_access(1'b1, 12'h000, 32'h1, value, error);
    wait_cycles(2);
    rst_core = 1'b1;
    wait_cycles(20);
    rst_core = 1'b0;
    wait_cycles(4);
    register_access(1'b1, 12'h000, 32'h1, value, error);
    wait_cycles(2);
    check(swap_pending && swap_cancelled && active_half == 1'b1,
          "swap pending, swap cancelled and half 1 before the board reset");
    core_clock_held = 1'b1;
    wait (!clk_core);
    #20_000;
    rst_core = 1'b1;
    rst_board_core = 1'b1;
    #20_000;
    check(active_half == 1'b0, "board reset clears the active half without a clock edge");
    check(!swap_pending, "board reset clears swap pending without a clock edge");
    check(!swap_cancelled, "board reset clears swap cancelled without a clock edge");
    check(!dut.swap_acknowledged && dut.swap_release_count == 0,
          "board reset clears the swap release without a clock edge");
    core_clock_held = 1'b0;
    wait_cycles(4);
    check(active_half == 1'b0 && !swap_pending && !swap_cancelled,
          "half and swap state stay clear once the clock runs again");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_step_sequencer failed");
    $finish;
  end

  initial begin
    #(4_000_000_000);
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_step_sequencer timed out");
  end

endmodule
