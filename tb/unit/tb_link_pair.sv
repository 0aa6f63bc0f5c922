// Unit testbench of two link ends connected back to back
`timescale 1ps/1ps

// One end: receive and transmit port with a core stand-in that publishes full
// frames back to back. An end built like the image publishes only while its own
// link is up, as when none of its other ports is live.
module pair_end
  import nx_pkg::*;
#(
  parameter int END = 0,
  parameter bit NEEDS_LINK = 1'b0
) (
  input  logic        clk_eclk,
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        rst_link,
  input  logic [1:0]  rx_pad,
  output logic [1:0]  tx_pad,

  output logic        link_up,
  output logic        link_lit,
  output logic        aligned,
  output logic        partner_training,
  output logic        training,
  output logic [1:0][6:0] tap,
  output logic [15:0] crc_errors,
  output logic [15:0] drops,
  output logic        header_toggle,
  output logic [23:0] header_cycle,
  output logic [7:0]  header_length,
  output logic        end_toggle,
  output logic        end_crc_ok
);

  localparam int LENGTH = 128;
  localparam int STEP_CYCLES = 4 * (LENGTH + 3);

  // Receive port
  logic [31:0]     ingress_rd_data;
  logic [8:0]      arrived_gray;
  logic [8:0]      header_base;
  logic [3:0]      header_phase;

  rx_port #(.PORT(0)) receiver (
    .clk_link, .rst_link, .clk_eclk,
    .lane_pad(rx_pad),
    .clk_core,
    .ingress_rd_addr(9'd0),
    .ingress_rd_data,
    .link_up,
    .link_lit,
    .arrived_gray,
    .header_toggle,
    .header_base,
    .header_phase,
    .header_length,
    .header_cycle,
    .end_toggle,
    .end_crc_ok,
    .tap,
    .crc_errors,
    .drops,
    .aligned,
    .partner_training
  );

  // Lanes training: after the quiet time and before both are aligned
  assign training = !rst_link && !receiver.retrain && !aligned;

  // Transmit port
  logic               ready_toggle = 1'b0;
  logic [1:0]         ready_region = '0;
  step_header_t [3:0] step_header = '0;
  logic [8:0]         egress_rd_addr;
  logic [3:0][35:0]   egress_rd_data;
  logic               active;
  logic [2:0]         sent_gray;

  tx_port #(.PORT(0)) transmitter (
    .clk_link, .rst_link, .clk_eclk,
    .lane_pad(tx_pad),
    .ready_toggle,
    .ready_region,
    .step_header,
    .egress_rd_addr,
    .egress_rd_data,
    .active,
    .sent_gray,
    .receiver_aligned(aligned),
    .partner_training
  );

  // Egress buffer stand-in, two-cycle read. Slot s of a region's step holds
  // the end, the slot and the step number.
  logic [23:0]      region_step [4];
  logic [3:0][35:0] read_stage [2];

  always_ff @(posedge clk_link) begin
    for (int bank = 0; bank < 4; bank++)
      read_stage[0][bank] <= {1'b1, 3'd0, 1'(END), 7'(egress_rd_addr[4:0] * 4 + bank),
                              region_step[egress_rd_addr[6:5]]};
    read_stage[1] <= read_stage[0];
  end

  assign egress_rd_data = read_stage[1];

  // Core stand-in, one step per frame time with at most four in flight
  // The header is written two cycles ahead of the ready toggle.
  int           published = 0;
  int           sent = 0;
  int           timer = 0;
  int           toggle_wait = 0;
  logic [23:0]  step = '0;
  logic [2:0]   sent_seen = '0;
  step_header_t header;

  always @(posedge clk_link) begin
    if (rst_link) begin
      sent_seen = '0;
      published = 0;
      sent = 0;
      timer = 0;
      toggle_wait = 0;
    end else begin
      if (sent_gray != sent_seen) begin
        sent_seen = sent_gray;
        sent++;
      end
      if (toggle_wait > 0) begin
        toggle_wait--;
        if (toggle_wait == 0) ready_toggle <= ~ready_toggle;
      end
      timer++;
      if (timer >= STEP_CYCLES && active && published - sent < 4 && (!NEEDS_LINK || link_up)) begin
        timer = 0;
        header = '0;
        header.phase = 4'(step % 16);
        header.length = 8'(LENGTH);
        header.cycle = step;
        header.valid_mask = 8'h01;
        header.send_mask = 8'h01;
        region_step[step % 4] = step;
        step_header[step % 4] <= header;
        ready_region <= 2'(step % 4);
        toggle_wait = 2;
        published++;
        step++;
      end
    end
  end

endmodule


module tb_link_pair;
  import nx_pkg::*;

  localparam logic [31:0] IDLE_PORT_WORD = {IDLE_LANE_WORD, IDLE_LANE_WORD};
  localparam logic [31:0] TRAIN_PORT_WORD = {TRAIN_LANE_WORD, TRAIN_LANE_WORD};
  localparam longint BIT_PS = 2000;
  localparam longint WORD_PS = 16 * BIT_PS;
  localparam int LENGTH = 128;

  // Line delays per direction and lane, with lane skew of 9 and 11 bits
  function automatic longint line_delay(input int e, input int lane);
    if (e == 0) return (lane == 0) ? 20_700 : 20_700 + 9 * BIT_PS;
    return (lane == 0) ? 15_300 + 11 * BIT_PS : 15_300;
  endfunction

  // The latest frame start after TRAIN reaches an end's pins
  localparam longint REACTION_PS = 256_000;

  // Training from the end of the quiet time to both lanes aligned: a sweep
  // of 128 stable taps at 80 link cycles, centring at 3 link cycles a tap
  // and word alignment with six slips
  localparam longint LINK_PS = 8000;
  localparam longint TRAINING_PS = (128 * 80 + 127 * 3 + 160) * LINK_PS;

  // Both ends up after a loss or reset: a reset of 1 us, a loss seen at the
  // end of a frame, the quiet time, the training and three frame times
  localparam longint FRAME_PS = (LENGTH + 3) * WORD_PS;
  localparam longint QUIET_PS = 1280 * LINK_PS;
  localparam longint RECOVERY_PS = 1_000_000 + FRAME_PS + QUIET_PS + TRAINING_PS + 3 * FRAME_PS;

  // Partner held in reset past the quiet time
  localparam longint LONG_RESET_PS = 100_000_000;
  localparam int TAP_TOLERANCE = 4;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Clocks, one reference with the two ends at their own phases
  logic [1:0] clk_eclk = '0;
  logic [1:0] clk_link = '0;
  logic       clk_core = 1'b0;

  // The image end's clocks can be stopped low, as the PLL output stops in a board reset
  logic image_clock_held = 1'b0;

  initial forever #2000 if (clk_eclk[0] || !image_clock_held) clk_eclk[0] = ~clk_eclk[0];
  initial begin
    #1300;
    forever #2000 clk_eclk[1] = ~clk_eclk[1];
  end
  always @(posedge clk_eclk[0]) clk_link[0] <= ~clk_link[0];
  always @(posedge clk_eclk[1]) clk_link[1] <= ~clk_link[1];
  always #5333 clk_core = ~clk_core;

  // Ends: 0 is built like the image, 1 like a partner board
  logic [1:0]       rst_link = '1;
  logic [1:0][1:0]  tx_pad;
  logic [1:0][1:0]  rx_pad;
  logic [1:0]       kill = '0;
  logic [1:0]       link_up;
  logic [1:0]       link_lit;
  logic [1:0]       aligned;
  logic [1:0]       partner_training;
  logic [1:0]       training;
  logic [1:0][1:0][6:0] tap;
  logic [1:0][15:0] crc_errors;
  logic [1:0][15:0] drops;
  logic [1:0]       header_toggle;
  logic [1:0][23:0] header_cycle;
  logic [1:0][7:0]  header_length;
  logic [1:0]       end_toggle;
  logic [1:0]       end_crc_ok;

  for (genvar e = 0; e < 2; e++) begin : ends
    pair_end #(.END(e), .NEEDS_LINK(e == 0)) link_end (
      .clk_eclk(clk_eclk[e]),
      .clk_link(clk_link[e]),
      .clk_core,
      .rst_link(rst_link[e]),
      .rx_pad(rx_pad[e]),
      .tx_pad(tx_pad[e]),
      .link_up(link_up[e]),
      .link_lit(link_lit[e]),
      .aligned(aligned[e]),
      .partner_training(partner_training[e]),
      .training(training[e]),
      .tap(tap[e]),
      .crc_errors(crc_errors[e]),
      .drops(drops[e]),
      .header_toggle(header_toggle[e]),
      .header_cycle(header_cycle[e]),
      .header_length(header_length[e]),
      .end_toggle(end_toggle[e]),
      .end_crc_ok(end_crc_ok[e])
    );

    // Line from end e to the other end, a dead line held low. Every edge is
    // kept in a ring and replayed after the line delay, because Verilator
    // drops some of the delayed assignments that a transport delay would
    // need.
    for (genvar i = 0; i < 2; i++) begin : lanes
      localparam int EDGES = 64;

      logic   pad;
      logic   delayed = 1'b0;
      longint edge_due [EDGES];
      logic   edge_value [EDGES];
      int     edge_head = 0;
      int     edge_tail = 0;

      assign pad = tx_pad[e][i];

      always @(pad) begin
        edge_due[edge_tail % EDGES] = $time + line_delay(e, i);
        edge_value[edge_tail % EDGES] = pad;
        edge_tail++;
      end

      initial forever begin
        wait (edge_head != edge_tail);
        if (edge_due[edge_head % EDGES] > $time) #(edge_due[edge_head % EDGES] - $time);
        delayed = edge_value[edge_head % EDGES];
        edge_head++;
      end

      assign rx_pad[1 - e][i] = delayed && !kill[e];
    end
  end

  // Transmit monitors
  // Each end's lanes are sampled in the middle of every bit and cut into port
  // words at the boundary found on fill words. Every word is passed on with the
  // time its first bit reaches the other end, and frame starts are kept.
  typedef enum int { WORD_IDLE, WORD_TRAIN, WORD_FRAME } word_kind_t;

  logic [15:0]      monitor_lane0 [2];
  logic [15:0]      monitor_lane1 [2];
  bit               monitor_locked [2] = '{1'b0, 1'b0};
  int               monitor_count [2] = '{0, 0};
  int               monitor_frame_left [2] = '{0, 0};
  int               monitor_errors = 0;
  bit               sender_reset [2] = '{1'b0, 1'b0};

  // Frame word intervals at the far end's pins, every word's arrival there
  // and our own frame starts, each in a ring per end
  localparam int RING = 1024;

  longint frame_from [2][RING];
  longint frame_to [2][RING];
  int     frame_head [2] = '{0, 0};
  int     frame_tail [2] = '{0, 0};
  longint arrival_time [2][RING];
  bit     arrival_train [2][RING];
  int     arrival_head [2] = '{0, 0};
  int     arrival_tail [2] = '{0, 0};
  longint start_time [2][RING];
  int     start_head [2] = '{0, 0};
  int     start_tail [2] = '{0, 0};
  int     frames_sent [2] = '{0, 0};
  int     train_words [2] = '{0, 0};

  function automatic longint earliest(input int e);
    return (line_delay(e, 0) < line_delay(e, 1)) ? line_delay(e, 0) : line_delay(e, 1);
  endfunction

  function automatic longint latest(input int e);
    return (line_delay(e, 0) > line_delay(e, 1)) ? line_delay(e, 0) : line_delay(e, 1);
  endfunction

  function automatic void monitor_word(input int e, input logic [31:0] word, input longint first_bit);
    word_kind_t kind;
    int         far;
    far = 1 - e;
    if (monitor_frame_left[e] > 0) begin
      kind = WORD_FRAME;
      monitor_frame_left[e]--;
    end else if (word == IDLE_PORT_WORD) begin
      kind = WORD_IDLE;
    end else if (word == TRAIN_PORT_WORD) begin
      kind = WORD_TRAIN;
      train_words[e]++;
    end else begin
      kind = WORD_FRAME;
      if (word[31:24] != SYNC_BYTE || word[15:8] != SYNC_BYTE || word[6:0] != 7'(LENGTH - 1)) begin
        monitor_errors++;
        if (monitor_errors <= 10) $display("end %0d sends %h between frames at %0d ps", e, word, first_bit);
      end
      monitor_frame_left[e] = LENGTH + 2;
      start_time[e][start_tail[e] % RING] = first_bit;
      start_tail[e]++;
      frames_sent[e]++;
    end

    // Consecutive frame words make one interval
    if (kind == WORD_FRAME) begin
      if (frame_tail[far] != frame_head[far]
          && frame_to[far][(frame_tail[far] - 1) % RING] >= first_bit + earliest(e) - 1000) begin
        frame_to[far][(frame_tail[far] - 1) % RING] = first_bit + WORD_PS + latest(e);
      end else begin
        frame_from[far][frame_tail[far] % RING] = first_bit + earliest(e);
        frame_to[far][frame_tail[far] % RING] = first_bit + WORD_PS + latest(e);
        frame_tail[far]++;
      end
    end
    arrival_time[far][arrival_tail[far] % RING] = first_bit + latest(e);
    arrival_train[far][arrival_tail[far] % RING] = kind == WORD_TRAIN && !sender_reset[far];
    arrival_tail[far]++;
  endfunction

  function automatic void monitor_bit(input int e, input logic [1:0] pads);
    logic [31:0] word;
    logic [15:0] lane0;
    logic [15:0] lane1;
    lane0 = {monitor_lane0[e][14:0], pads[0]};
    lane1 = {monitor_lane1[e][14:0], pads[1]};
    monitor_lane0[e] = lane0;
    monitor_lane1[e] = lane1;
    if (rst_link[e]) begin
      monitor_locked[e] = 1'b0;
      monitor_frame_left[e] = 0;
    end else if (!monitor_locked[e]) begin
      if ((lane0 == IDLE_LANE_WORD || lane0 == TRAIN_LANE_WORD) && lane1 == lane0) begin
        monitor_locked[e] = 1'b1;
        monitor_count[e] = 0;
      end
    end else begin
      monitor_count[e]++;
      if (monitor_count[e] == 16) begin
        monitor_count[e] = 0;
        word = {lane0, lane1};
        monitor_word(e, word, longint'($time) - 15 * BIT_PS - 1000);
      end
    end
  endfunction

  always @(clk_eclk[0]) begin
    #1000;
    monitor_bit(0, tx_pad[0]);
  end

  always @(clk_eclk[1]) begin
    #1000;
    monitor_bit(1, tx_pad[1]);
  end

  // Receive-side checks at each end
  // No frame word may reach a receiver whose lanes are training, and no frame
  // may start later than REACTION_PS after TRAIN has begun to arrive. TRAIN
  // from an end whose transmitter was reset since we last aligned does not
  // count, because it comes at a new word boundary that we cannot read. We
  // see that loss at the end of the frame we are receiving instead.
  int     training_hits = 0;
  longint train_run_start [2] = '{-1, -1};
  longint reaction_worst = 0;
  int     late_starts = 0;

  function automatic void take_arrival(input int e);
    if (!arrival_train[e][arrival_head[e] % RING])
      train_run_start[e] = -1;
    else if (train_run_start[e] < 0)
      train_run_start[e] = arrival_time[e][arrival_head[e] % RING];
    arrival_head[e]++;
  endfunction

  function automatic void receive_check(input int e);
    longint now;
    longint start;
    now = $time;
    while (frame_head[e] != frame_tail[e] && frame_to[e][frame_head[e] % RING] < now)
      frame_head[e]++;
    if (frame_head[e] != frame_tail[e] && frame_from[e][frame_head[e] % RING] <= now && training[e]) begin
      training_hits++;
      if (training_hits <= 10) $display("FAIL at %0t ps: a frame word reaches end %0d while it trains", now, e);
    end

    // Our frame starts against the TRAIN arriving from the far end
    while (start_head[e] != start_tail[e] && start_time[e][start_head[e] % RING] <= now) begin
      start = start_time[e][start_head[e] % RING];
      while (arrival_head[e] != arrival_tail[e] && arrival_time[e][arrival_head[e] % RING] <= start)
        take_arrival(e);
      if (train_run_start[e] >= 0) begin
        if (start - train_run_start[e] > reaction_worst) reaction_worst = start - train_run_start[e];
        if (start - train_run_start[e] > REACTION_PS) late_starts++;
      end
      start_head[e]++;
    end
    while (arrival_head[e] != arrival_tail[e] && arrival_time[e][arrival_head[e] % RING] <= now - 1_000_000)
      take_arrival(e);
  endfunction

  always @(posedge clk_link[0]) receive_check(0);
  always @(posedge clk_link[1]) receive_check(1);
  always @(posedge aligned[0]) sender_reset[0] = 1'b0;
  always @(posedge aligned[1]) sender_reset[1] = 1'b0;

  // Delivered frames: full length, in order, and consecutive while no loss,
  // reset or TRAIN from the far end has come since the one before and that
  // one was good
  int          events = 0;
  bit          last_good [2] = '{1'b0, 1'b0};
  bit          train_between [2] = '{1'b0, 1'b0};
  int          delivered [2] = '{0, 0};
  int          bad_crc [2] = '{0, 0};
  logic [23:0] last_cycle [2];
  int          last_events [2] = '{-1, -1};
  bit          header_seen [2] = '{1'b0, 1'b0};
  bit          end_seen [2] = '{1'b0, 1'b0};

  task automatic delivery_check(input int e);
      if (partner_training[e]) train_between[e] = 1'b1;
      if (rst_link[e]) begin
        header_seen[e] = 1'b0;
        end_seen[e] = 1'b0;
        last_events[e] = -1;
      end else begin
        if (header_toggle[e] != header_seen[e]) begin
          header_seen[e] = header_toggle[e];
          check(header_length[e] == 8'(LENGTH), $sformatf("end %0d frame length %0d", e, header_length[e]));
          if (last_events[e] >= 0) begin
            check(header_cycle[e] > last_cycle[e],
                  $sformatf("end %0d frame %0d after %0d", e, header_cycle[e], last_cycle[e]));
            if (last_events[e] == events && last_good[e] && !train_between[e])
              check(header_cycle[e] == last_cycle[e] + 24'd1,
                    $sformatf("end %0d frame %0d follows %0d with no loss between", e,
                              header_cycle[e], last_cycle[e]));
          end
          last_cycle[e] = header_cycle[e];
          last_events[e] = events;
          last_good[e] = 1'b0;
          train_between[e] = 1'b0;
          delivered[e]++;
        end
        if (end_toggle[e] != end_seen[e]) begin
          end_seen[e] = end_toggle[e];
          if (!end_crc_ok[e]) bad_crc[e]++;
          last_good[e] = end_crc_ok[e];
        end
      end
  endtask

  always @(posedge clk_link[0]) delivery_check(0);
  always @(posedge clk_link[1]) delivery_check(1);

  // Training times
  // A training in which the far end's line was dead or its transmitter in
  // reset sweeps on a dead lane, so only the recovery bound applies to it.
  longint training_start [2] = '{-1, -1};
  bit     training_dead [2] = '{1'b0, 1'b0};
  longint training_shortest = 0;
  longint training_longest = 0;
  int     trainings = 0;
  int     trainings_dead = 0;

  task automatic training_check(input int e);
    if (training[e]) begin
      if (training_start[e] < 0) begin
        training_start[e] = $time;
        training_dead[e] = 1'b0;
      end
      if (kill[1 - e] || rst_link[1 - e]) training_dead[e] = 1'b1;
    end else if (training_start[e] >= 0) begin
      if (aligned[e] && training_dead[e]) begin
        trainings_dead++;
      end else if (aligned[e]) begin
        trainings++;
        if (trainings == 1 || $time - training_start[e] < training_shortest)
          training_shortest = $time - training_start[e];
        if ($time - training_start[e] > training_longest)
          training_longest = $time - training_start[e];
        check($time - training_start[e] <= TRAINING_PS,
              $sformatf("end %0d training took %0d ns", e, ($time - training_start[e]) / 1000));
      end
      training_start[e] = -1;
    end
  endtask

  always @(posedge clk_link[0]) training_check(0);
  always @(posedge clk_link[1]) training_check(1);

  // Sequence
  longint recovery [$];
  string  recovery_name [$];

  task automatic both_up(input string what, input longint since);
    longint stable;
    stable = 0;
    while (stable < 2_000_000 && $time - since < 2 * RECOVERY_PS) begin
      @(posedge clk_link[0]);
      if (&link_up) stable += 8000;
      else          stable = 0;
    end
    check(stable >= 2_000_000 && $time - stable - since <= RECOVERY_PS,
          $sformatf("%s: both ends up after %0d ns, within %0d ns", what, ($time - stable - since) / 1000,
                    RECOVERY_PS / 1000));
    recovery.push_back($time - stable - since);
    recovery_name.push_back(what);
  endtask

  task automatic traffic(input string what);
    int previous [2];
    previous[0] = delivered[0];
    previous[1] = delivered[1];
    #20_000_000;
    check(&link_up, {what, ": both ends stay up"});
    check(delivered[0] - previous[0] >= 3 && delivered[1] - previous[1] >= 3,
          $sformatf("%s: %0d and %0d frames delivered in 20 us", what, delivered[0] - previous[0],
                    delivered[1] - previous[1]));
  endtask

  // A dead line for 5 us, longer than a frame, so that the receiver sees it
  // between frames
  task automatic cut(input int e);
    events++;
    kill[e] = 1'b1;
    #5_000_000;
    kill[e] = 1'b0;
  endtask

  task automatic reset_end(input int e);
    events++;
    sender_reset[1 - e] = 1'b1;
    @(posedge clk_link[e]);
    rst_link[e] <= 1'b1;
    #1_000_000;
    @(posedge clk_link[e]);
    rst_link[e] <= 1'b0;
  endtask

  // Image end reset while its clocks are stopped. The LED's copy of link up must clear with
  // no link clock edge.
  int image_link_edges = 0;

  always @(posedge clk_link[0]) image_link_edges++;

  task automatic reset_stopped_end();
    int edges;
    events++;
    sender_reset[1] = 1'b1;
    check(link_up[0] && link_lit[0], "image end up before its clocks stop");
    @(posedge clk_link[0]);
    image_clock_held = 1'b1;
    wait (!clk_eclk[0]);
    edges = image_link_edges;
    #20_000;
    rst_link[0] = 1'b1;
    #1;
    check(!link_lit[0], "LED link up clears as the link reset asserts with the link clock stopped");
    #900_000;
    check(image_link_edges == edges, "no image link clock edge while its clocks are stopped");
    check(!link_lit[0], "LED link up stays clear while the link clock is stopped");

    // Clocks back with the reset still held for a few edges
    image_clock_held = 1'b0;
    repeat (8) @(posedge clk_link[0]);
    check(!link_up[0] && !link_lit[0], "link up clear while the reset is held with the clock running");
    rst_link[0] <= 1'b0;
  endtask

  initial begin : run
    longint since;
    logic [1:0][6:0] centre;

    // Power-up, both ends together
    repeat (50) @(posedge clk_link[0]);
    since = $time;
    rst_link <= '0;
    both_up("power-up", since);
    traffic("after power-up");
    centre = tap[0];

    // The image end's receiver loses lock
    since = $time;
    cut(1);
    both_up("image receiver lost", since);
    traffic("after the image receiver");

    // The partner end's receiver loses lock
    since = $time;
    cut(0);
    both_up("partner receiver lost", since);
    traffic("after the partner receiver");

    // Both at once
    since = $time;
    fork
      cut(0);
      cut(1);
    join
    both_up("both receivers lost", since);
    traffic("after both receivers");

    // Each end reset alone
    since = $time;
    reset_end(0);
    both_up("image end reset", since);
    traffic("after the image end reset");
    since = $time;
    reset_end(1);
    both_up("partner end reset", since);
    traffic("after the partner end reset");

    // Image end reset with its clocks stopped, as in a board reset
    since = $time;
    reset_stopped_end();
    both_up("image end reset with its clocks stopped", since);
    traffic("after the reset with the clocks stopped");

    // The partner loses lock while the image trains
    cut(1);
    #50_000_000;
    since = $time;
    cut(0);
    both_up("partner lost during image training", since);
    traffic("after the loss during training");

    // The partner end is reset while the image waits for its deskew frame
    cut(1);
    while (!aligned[0]) @(posedge clk_link[0]);
    since = $time;
    reset_end(1);
    both_up("partner reset during image deskew", since);
    traffic("after the reset during deskew");

    // The partner end held in reset past the quiet time. The image sweeps on a
    // dead lane, and the reset ends when lane 0's sweep is 16 taps short of
    // the centre found at power-up, so a run that began with the first fill
    // would be cut inside the eye.
    events++;
    sender_reset[0] = 1'b1;
    @(posedge clk_link[1]);
    rst_link[1] <= 1'b1;
    #(LONG_RESET_PS);
    while (!training[0] || tap[0][0] != centre[0] - 7'd16) @(posedge clk_link[0]);
    since = $time;
    @(posedge clk_link[1]);
    rst_link[1] <= 1'b0;
    both_up("partner end reset past the quiet time", since);
    for (int i = 0; i < 2; i++)
      check(tap[0][i] >= centre[i] - TAP_TOLERANCE && tap[0][i] <= centre[i] + TAP_TOLERANCE,
            $sformatf("image lane %0d tap %0d after the long partner reset, %0d at power-up", i,
                      tap[0][i], centre[i]));
    traffic("after the long partner reset");

    check(training_hits == 0, $sformatf("%0d link cycles with a frame word at a training receiver",
                                        training_hits));
    check(late_starts == 0, $sformatf("%0d frames started more than %0d ns after TRAIN arrived",
                                      late_starts, REACTION_PS / 1000));
    check(monitor_errors == 0, $sformatf("%0d words between frames that are neither fill nor H0",
                                         monitor_errors));
    check(train_words[0] > 0 && train_words[1] > 0, "both ends sent TRAIN");
    check(bad_crc[0] + bad_crc[1] <= 2 * events,
          $sformatf("%0d and %0d bad frames for %0d losses and resets", bad_crc[0], bad_crc[1], events));
    check(int'(crc_errors[0]) + int'(crc_errors[1]) <= 2 * events, "CRC error counters");
    for (int i = 0; i < recovery.size(); i++)
      $display("%s: both ends up after %0d ns", recovery_name[i], recovery[i] / 1000);
    $display("frames sent %0d and %0d, delivered %0d and %0d, bad %0d and %0d, drops %0d and %0d",
             frames_sent[0], frames_sent[1], delivered[0], delivered[1], bad_crc[0], bad_crc[1],
             drops[0], drops[1]);
    $display("latest frame start after TRAIN arrived: %0d ns", reaction_worst / 1000);
    $display("training %0d to %0d ns in %0d trainings on live lanes, %0d with a dead lane",
             training_shortest / 1000, training_longest / 1000, trainings, trainings_dead);
    $display("image taps %0d and %0d at power-up, %0d and %0d at the end", centre[0], centre[1],
             tap[0][0], tap[0][1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_link_pair failed");
    $finish;
  end

  // Longest run
  localparam longint TIME_LIMIT_PS = 64'd3_000_000_000;

  initial begin
    #(TIME_LIMIT_PS);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_link_pair failed");
  end

endmodule
