// Clock and reset supervisor, running on the local oscillator.
// It resets the PLL, waits for lock and for a core clock of the right frequency, then
// starts each side's edge clock (stop, divider reset, restart) and releases that side's
// link reset, and releases the core last. Loss of lock or a core clock out of range puts
// everything behind the PLL back into reset and starts a relock. A link clock that stops
// or leaves its range restarts only its own side, retried until the clock runs. Register
// bits hold single domains in reset, and every reset is synchronised into its own domain.
module clock_supervisor #(
  parameter int PLL_RESET_CYCLES = 25000,
  parameter int LOCK_TIMEOUT_CYCLES = 500000,
  parameter int STEP_CYCLES = 8,
  parameter int WINDOW_CYCLES = 512,
  parameter int RETRY_CYCLES = 512,
  parameter int GAP_CYCLES = 8,
  parameter int JOIN_CYCLES = 32,
  parameter int HOST_RESET_DELAY = 64,
  parameter int HOST_RESET_CYCLES = 16
) (
  input  logic        clk_osc,
  input  logic        board_reset,

  // supervised clocks
  input  logic        clk_core,
  input  logic        clk_link_l,
  input  logic        clk_link_r,
  input  logic        clk_host,

  // clock generation
  input  logic        pll_lock,
  output logic        pll_reset,
  output logic  [1:0] eclk_stop,
  output logic  [1:0] divider_reset,

  // domain resets
  output logic        rst_osc,
  output logic        rst_core,
  output logic        rst_core_sequencer,
  output logic        rst_core_tracker,
  output logic        rst_board_core,
  output logic        rst_link_l,
  output logic        rst_link_r,
  output logic        rst_host,
  output logic  [1:0] side_running,     // [0] left, [1] right
  output logic  [1:0] side_joined,

  // register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic  [7:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        clocks_running
);

  // Activity windows
  // Each window of WINDOW_CYCLES oscillator cycles should see 15/128 core toggle edges
  // per oscillator cycle (93.75 MHz / 64 against 25 MHz, both edges counted), and 5/16
  // link toggle edges (125 MHz / 32).
  localparam int EXPECTED_EDGES = WINDOW_CYCLES * 15 / 128;
  localparam int MIN_EDGES = EXPECTED_EDGES * 7 / 8;
  localparam int MAX_EDGES = EXPECTED_EDGES * 9 / 8 + 1;
  localparam int LINK_EXPECTED_EDGES = WINDOW_CYCLES * 5 / 16;
  localparam int LINK_MIN_EDGES = LINK_EXPECTED_EDGES * 7 / 8;
  localparam int LINK_MAX_EDGES = LINK_EXPECTED_EDGES * 9 / 8 + 1;
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES + 1);
  localparam int TIMER_BITS = $clog2((PLL_RESET_CYCLES > LOCK_TIMEOUT_CYCLES ?
                                      PLL_RESET_CYCLES : LOCK_TIMEOUT_CYCLES) + 1) + 1;
  localparam int SIDE_LIMIT = RETRY_CYCLES > STEP_CYCLES + GAP_CYCLES + JOIN_CYCLES ?
                              RETRY_CYCLES : STEP_CYCLES + GAP_CYCLES + JOIN_CYCLES;
  localparam int SIDE_TIMER_BITS = $clog2(SIDE_LIMIT + 1);
  localparam int GAP_BITS = $clog2(GAP_CYCLES + 1);

  localparam logic [7:0] REG_RESET_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_STICKY        = 8'h02;
  localparam logic [7:0] REG_RELOCKS       = 8'h03;
  localparam logic [7:0] REG_CORE_EDGES    = 8'h04;
  localparam logic [7:0] REG_LINK_EDGES    = 8'h05;
  localparam logic [7:0] REG_LINK_FAULTS   = 8'h06;

  // Oscillator domain reset
  reset_sync osc_reset_sync (.clk(clk_osc), .rst_in(board_reset), .rst_out(rst_osc));

  // Free-running dividers, never reset so that they keep toggling while their domain is
  // held. Only the top bits cross, each as a toggle into a two-flop synchroniser.
  // verilator lint_off PROCASSINIT
  logic [5:0] core_divider = '0;
  logic [4:0] left_divider = '0;
  logic [4:0] right_divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) core_divider <= core_divider + 1'b1;
  always_ff @(posedge clk_link_l) left_divider <= left_divider + 1'b1;
  always_ff @(posedge clk_link_r) right_divider <= right_divider + 1'b1;

  logic       core_toggle;
  logic       core_toggle_last;
  logic       lock_osc;
  logic [1:0] link_toggle;
  logic [1:0] link_toggle_last;
  logic [1:0] link_edge;

  cdc_sync #(.WIDTH(2)) activity_sync (
    .clk(clk_osc), .rst(rst_osc),
    .d({pll_lock, core_divider[5]}),
    .q({lock_osc, core_toggle})
  );

  cdc_sync #(.WIDTH(2)) link_activity_sync (
    .clk(clk_osc), .rst(rst_osc),
    .d({right_divider[4], left_divider[4]}),
    .q(link_toggle)
  );

  assign link_edge = link_toggle ^ link_toggle_last;

  logic [WINDOW_BITS-1:0] window_count;
  logic                   window_end;
  logic [WINDOW_BITS-1:0] edge_count;
  logic [WINDOW_BITS-1:0] last_edges;
  logic                   window_done;
  logic                   window_good;

  assign window_end = window_count == WINDOW_BITS'(WINDOW_CYCLES - 1);

  always_ff @(posedge clk_osc) begin
    window_done <= 1'b0;
    if (rst_osc) begin
      core_toggle_last <= 1'b0;
      link_toggle_last <= '0;
      window_count     <= '0;
      edge_count       <= '0;
      last_edges       <= '0;
      window_good      <= 1'b0;
    end else begin
      core_toggle_last <= core_toggle;
      link_toggle_last <= link_toggle;
      if (window_end) begin
        window_count <= '0;
        edge_count   <= '0;
        last_edges   <= edge_count;
        window_done  <= 1'b1;
        window_good  <= edge_count >= WINDOW_BITS'(MIN_EDGES) && edge_count <= WINDOW_BITS'(MAX_EDGES);
      end else begin
        window_count <= window_count + 1'b1;
        if (core_toggle != core_toggle_last) edge_count <= edge_count + 1'b1;
      end
    end
  end

  // Lock is taken as lost only after four low samples in a row
  logic [1:0] lock_low_count;
  logic       lock_lost;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) lock_low_count <= '0;
    else if (lock_osc) lock_low_count <= '0;
    else if (lock_low_count != 2'd3) lock_low_count <= lock_low_count + 1'b1;
  end

  assign lock_lost = lock_low_count == 2'd3;

  // Register state
  logic [2:0]  hold;                  // core, left link, right link
  logic        relock_request;
  logic        host_reset_request;
  logic [4:0]  sticky;                // right link, left link, lock dropped, lock timeout, reference lost
  logic [15:0] relocks;

  // PLL control
  typedef enum logic [1:0] {G_PLL_RESET, G_LOCK_WAIT, G_RUN} global_state_t;

  global_state_t         global_state;
  logic [TIMER_BITS-1:0] timer;
  logic [1:0]            good_windows;
  logic [1:0]            side_fault;

  assign clocks_running = global_state == G_RUN;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      global_state <= G_PLL_RESET;
      pll_reset    <= 1'b1;
      timer        <= '0;
      good_windows <= '0;
      relocks      <= '0;
      sticky       <= '0;
    end else begin
      // A cause in the same cycle as the clear that would hide it is kept
      if (reg_req && reg_we && reg_addr == REG_STICKY) sticky <= sticky & ~reg_wdata[4:0];

      case (global_state)
        G_PLL_RESET: begin
          pll_reset    <= 1'b1;
          good_windows <= '0;
          timer        <= timer + 1'b1;
          if (timer >= TIMER_BITS'(PLL_RESET_CYCLES - 1)) begin
            pll_reset    <= 1'b0;
            timer        <= '0;
            global_state <= G_LOCK_WAIT;
          end
        end

        // Two good windows in a row after lock, so a window straddling lock is not trusted
        G_LOCK_WAIT: begin
          timer <= timer + 1'b1;
          if (window_done) begin
            if (window_good && lock_osc) good_windows <= good_windows + (good_windows != 2'd2 ? 2'd1 : 2'd0);
            else good_windows <= '0;
          end
          if (good_windows == 2'd2 && lock_osc) begin
            global_state <= G_RUN;
          end else if (timer >= TIMER_BITS'(LOCK_TIMEOUT_CYCLES - 1)) begin
            sticky[1]    <= 1'b1;
            relocks      <= relocks + (relocks != '1 ? 16'd1 : 16'd0);
            timer        <= '0;
            global_state <= G_PLL_RESET;
          end
        end

        G_RUN: begin
          timer <= '0;
          if (lock_lost || (window_done && !window_good) || relock_request) begin
            if (lock_lost) sticky[2] <= 1'b1;
            if (window_done && !window_good) sticky[0] <= 1'b1;
            relocks      <= relocks + (relocks != '1 ? 16'd1 : 16'd0);
            global_state <= G_PLL_RESET;
          end
        end

        default: global_state <= G_PLL_RESET;
      endcase

      if (side_fault[0]) sticky[3] <= 1'b1;
      if (side_fault[1]) sticky[4] <= 1'b1;
    end
  end

  // Edge clock start-up and link clock watch, one of each per side
  // Stop the edge clock, reset the divider while it is stopped, release the divider and
  // then the clock, so the divider and every DDR cell of the side start on one edge. The
  // side runs only once its link clock has been seen, and a gap or a window out of range
  // while it runs sends it round again after a longer hold.
  typedef enum logic [2:0] {S_HELD, S_RELEASE, S_START, S_RUN, S_STOPPING} side_state_t;

  logic [1:0]       side_tried;
  logic [1:0][2:0]  side_code;
  logic [1:0]       link_window_good;
  logic [1:0][15:0] link_edges;
  logic [1:0][15:0] link_faults;

  for (genvar side = 0; side < 2; side++) begin : sides
    side_state_t                side_state;
    logic [SIDE_TIMER_BITS-1:0] side_timer;
    logic                       stop;
    logic                       divider;
    logic                       enable;
    logic                       retry;
    logic                       seen;
    logic [GAP_BITS-1:0]        gap;
    logic [WINDOW_BITS-1:0]     count;
    logic [WINDOW_BITS-1:0]     last_count;
    logic                       in_range;
    logic                       armed;
    logic                       window_bad;
    logic                       clock_seen;
    logic                       start_failed;
    logic                       run_failed;
    logic                       running;
    logic                       joined;
    logic                       tried;
    logic [15:0]                faults;

    assign enable              = global_state == G_RUN && !hold[side + 1];
    assign side_code[side]     = side_state;
    assign eclk_stop[side]     = stop;
    assign divider_reset[side] = divider;
    assign link_window_good[side] = in_range;
    assign link_edges[side]    = 16'(last_count);
    assign side_running[side]  = running;
    assign side_joined[side]   = joined;
    assign side_tried[side]    = tried;
    assign link_faults[side]   = faults;

    // Window count and gap timer
    always_ff @(posedge clk_osc) begin
      window_bad <= 1'b0;
      if (rst_osc) begin
        gap        <= '0;
        count      <= '0;
        last_count <= '0;
        in_range   <= 1'b0;
        armed      <= 1'b0;
      end else begin
        if (link_edge[side]) gap <= '0;
        else if (gap != GAP_BITS'(GAP_CYCLES)) gap <= gap + 1'b1;

        if (window_end) begin
          count      <= WINDOW_BITS'(link_edge[side]);
          last_count <= count;
          in_range   <= count >= WINDOW_BITS'(LINK_MIN_EDGES) && count <= WINDOW_BITS'(LINK_MAX_EDGES);
          window_bad <= armed && side_running[side] &&
                        !(count >= WINDOW_BITS'(LINK_MIN_EDGES) && count <= WINDOW_BITS'(LINK_MAX_EDGES));
          armed      <= side_running[side];
        end else begin
          if (link_edge[side]) count <= count + 1'b1;
          if (!side_running[side]) armed <= 1'b0;
        end
      end
    end

    // Faults count only with lock high, so a lost reference is not taken for one
    assign clock_seen   = seen || link_edge[side];
    assign start_failed = side_state == S_START && enable && lock_osc && !clock_seen &&
                          side_timer >= SIDE_TIMER_BITS'(STEP_CYCLES + GAP_CYCLES - 1);
    assign run_failed   = side_state == S_RUN && enable && lock_osc &&
                          (gap == GAP_BITS'(GAP_CYCLES) || window_bad);
    assign side_fault[side] = start_failed || run_failed;

    always_ff @(posedge clk_osc) begin
      if (rst_osc) begin
        side_state         <= S_HELD;
        side_timer         <= '0;
        stop               <= 1'b1;
        divider            <= 1'b1;
        running            <= 1'b0;
        joined             <= 1'b0;
        tried              <= 1'b0;
        retry              <= 1'b0;
        seen               <= 1'b0;
        faults             <= '0;
      end else begin
        if (side_timer != '1) side_timer <= side_timer + 1'b1;
        if (global_state != G_RUN) tried <= 1'b0;

        if (side_fault[side]) begin
          faults <= faults + (faults != '1 ? 16'd1 : 16'd0);
          tried  <= 1'b1;
          retry  <= 1'b1;
        end

        case (side_state)
          S_HELD: begin
            stop    <= 1'b1;
            divider <= 1'b1;
            if (enable && side_timer >= SIDE_TIMER_BITS'((retry ? RETRY_CYCLES : STEP_CYCLES) - 1)) begin
              side_timer <= '0;
              retry      <= 1'b0;
              side_state <= S_RELEASE;
            end
          end

          S_RELEASE: begin
            divider <= 1'b0;
            if (!enable) begin
              side_timer <= '0;
              side_state <= S_HELD;
            end else if (side_timer >= SIDE_TIMER_BITS'(STEP_CYCLES - 1)) begin
              side_timer <= '0;
              seen       <= 1'b0;
              side_state <= S_START;
            end
          end

          S_START: begin
            stop <= 1'b0;
            if (link_edge[side]) seen <= 1'b1;
            if (!enable || start_failed) begin
              side_timer <= '0;
              side_state <= S_STOPPING;
            end else if (side_timer >= SIDE_TIMER_BITS'(STEP_CYCLES - 1) && clock_seen) begin
              running    <= 1'b1;
              tried      <= 1'b1;
              side_timer <= '0;
              side_state <= S_RUN;
            end
          end

          // The core sees a restarted side only after its framers have sent IDLE for a
          // while, because a framer that starts a frame at once leaves its partner no
          // IDLE to align on, and chained frames never give it any.
          S_RUN: begin
            if (side_timer >= SIDE_TIMER_BITS'(JOIN_CYCLES - 1)) joined <= 1'b1;
            if (!enable || run_failed) begin
              running    <= 1'b0;
              joined     <= 1'b0;
              side_timer <= '0;
              side_state <= S_STOPPING;
            end
          end

          S_STOPPING: begin
            stop <= 1'b1;
            if (side_timer >= SIDE_TIMER_BITS'(STEP_CYCLES - 1)) begin
              side_timer <= '0;
              side_state <= S_HELD;
            end
          end

          default: side_state <= S_STOPPING;
        endcase
      end
    end
  end

  // Core release after each side has started once or failed to
  logic       started;
  logic [7:0] core_timer;
  logic       core_running;
  logic       core_stop_write;

  // A write that holds the core or requests a relock puts the core into reset in the edge
  // that answers it, so that a host that has its answer finds the core in reset
  assign core_stop_write = reg_req && reg_we && reg_addr == REG_RESET_CONTROL &&
                           (reg_wdata[0] || reg_wdata[4]);

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      started      <= 1'b0;
      core_timer   <= '0;
      core_running <= 1'b0;
    end else begin
      if (global_state != G_RUN) started <= 1'b0;
      else if ((side_tried[0] || hold[1]) && (side_tried[1] || hold[2])) started <= 1'b1;

      if (!started || hold[0] || core_stop_write) begin
        core_timer   <= '0;
        core_running <= 1'b0;
      end else if (core_timer >= 8'(STEP_CYCLES - 1)) begin
        core_running <= 1'b1;
      end else begin
        core_timer <= core_timer + 1'b1;
      end
    end
  end

  // Host reset pulse, delayed so that the status byte of its own write can leave first
  logic        host_pulse_active;
  logic [15:0] host_timer;
  logic        host_reset_pending;

  always_ff @(posedge clk_osc) begin
    if (rst_osc) begin
      host_reset_pending <= 1'b0;
      host_pulse_active  <= 1'b0;
      host_timer         <= '0;
    end else if (host_reset_request && !host_reset_pending && !host_pulse_active) begin
      host_reset_pending <= 1'b1;
      host_timer         <= '0;
    end else if (host_reset_pending) begin
      host_timer <= host_timer + 1'b1;
      if (host_timer >= 16'(HOST_RESET_DELAY - 1)) begin
        host_reset_pending <= 1'b0;
        host_pulse_active  <= 1'b1;
        host_timer         <= '0;
      end
    end else if (host_pulse_active) begin
      host_timer <= host_timer + 1'b1;
      if (host_timer >= 16'(HOST_RESET_CYCLES - 1)) host_pulse_active <= 1'b0;
    end
  end

  // Domain resets
  // A side's link reset asserts without its clock, which may be the one that has stopped
  // The step sequencer and the frame trackers take copies of their own, because
  // the core reset runs into many sync resets spread over the die
  reset_sync #(.COPIES(3)) core_reset_sync (
    .clk(clk_core), .rst_in(board_reset || !core_running),
    .rst_out({rst_core_tracker, rst_core_sequencer, rst_core})
  );

  reset_sync board_core_reset_sync (
    .clk(clk_core), .rst_in(board_reset), .rst_out(rst_board_core)
  );

  reset_sync left_reset_sync (
    .clk(clk_link_l), .rst_in(board_reset || !side_running[0]), .rst_out(rst_link_l)
  );

  reset_sync right_reset_sync (
    .clk(clk_link_r), .rst_in(board_reset || !side_running[1]), .rst_out(rst_link_r)
  );

  reset_sync host_reset_sync (
    .clk(clk_host), .rst_in(board_reset || host_pulse_active), .rst_out(rst_host)
  );

  // Register bus
  always_ff @(posedge clk_osc) begin
    reg_ack            <= 1'b0;
    relock_request     <= 1'b0;
    host_reset_request <= 1'b0;
    if (rst_osc) begin
      hold      <= '0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_req) begin
      reg_ack   <= 1'b1;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      case (reg_addr)
        REG_RESET_CONTROL: begin
          if (reg_we) begin
            hold               <= reg_wdata[2:0];
            host_reset_request <= reg_wdata[3];
            relock_request     <= reg_wdata[4];
          end
          reg_rdata <= {29'd0, reg_we ? reg_wdata[2:0] : hold};
        end
        REG_STATUS: begin
          reg_error <= reg_we;
          reg_rdata <= {13'd0, side_code[1], 1'b0, side_code[0], 2'd0, global_state,
                        link_window_good, window_good, side_running, core_running,
                        clocks_running, lock_osc};
        end
        REG_STICKY:     reg_rdata <= {27'd0, sticky};
        REG_RELOCKS: begin
          reg_error <= reg_we;
          reg_rdata <= {16'd0, relocks};
        end
        REG_CORE_EDGES: begin
          reg_error <= reg_we;
          reg_rdata <= 32'(last_edges);
        end
        REG_LINK_EDGES: begin
          reg_error <= reg_we;
          reg_rdata <= {link_edges[1], link_edges[0]};
        end
        REG_LINK_FAULTS: begin
          reg_error <= reg_we;
          reg_rdata <= {link_faults[1], link_faults[0]};
        end
        default: reg_error <= 1'b1;
      endcase
    end
  end

endmodule
