// Receive port: two lanes, deskew, frame check and ingress slot buffer
//
// After a reset or a loss of lock the lanes are held quiet while frames in
// flight pass, then train on their own on IDLE or TRAIN. The port waits for
// the first H0 after a fill word, delays the lane that is ahead by one lane
// word and checks that frame without delivering it. From then on the frame
// state machine works one cycle behind a registered port word: slots go to the
// ingress buffer at a free-running write pointer, each frame reports its header
// and end by toggles, and a word between frames other than IDLE, TRAIN or an H0
// is a drop. TRAIN means that the partner's receiver is down, so link up stays
// low until IDLE or a frame follows.
module rx_port
  import nx_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic            clk_link,
  input  logic            rst_link,
  input  logic            clk_eclk,
  input  logic [1:0]      lane_pad,

  input  logic            clk_core,
  input  logic [8:0]      ingress_rd_addr,
  output logic [31:0]     ingress_rd_data,

  output logic            link_up,
  output logic            link_lit,
  output logic [8:0]      arrived_gray,
  output logic            header_toggle,
  output logic [8:0]      header_base,
  output logic [3:0]      header_phase,
  output logic [7:0]      header_length,
  output logic [23:0]     header_cycle,
  output logic            end_toggle,
  output logic            end_crc_ok,

  output logic [1:0][6:0] tap,
  output logic [15:0]     crc_errors,
  output logic [15:0]     drops,

  output logic            aligned,
  output logic            partner_training
);

  // Quiet time after a reset or a loss of lock, 10.24 us. It covers a frame
  // from each end still in flight, the partner's 256 ns to answer TRAIN and
  // the line delay both ways.
  localparam int QUIET_CYCLES = 1280;

  // Port reset
  // The side's reset crosses the die to every port, so each port registers it
  // once and drives its own wide fanout from there. The register is kept,
  // because synthesis would otherwise merge the equal registers of all ports
  // back into one.
  logic rst_port;

  (* keep *) always_ff @(posedge clk_link) rst_port <= rst_link;

  // Lanes
  logic             retrain;
  logic [1:0][15:0] lane_word;
  logic [1:0][15:0] lane_word_prev;
  logic [1:0]       lane_idle;
  logic [1:0]       lane_train;
  logic [1:0]       lane_sync;
  logic [1:0]       lane_prev_idle;
  logic [1:0]       lane_prev_train;
  logic [1:0]       lane_prev_sync;
  logic [1:0]       lane_prev2_fill;
  logic [1:0]       lane_word_valid;
  logic [1:0]       lane_trained;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    rx_lane lane (
      .clk_link(clk_link),
      .rst_link(rst_port),
      .clk_eclk(clk_eclk),
      .pad(lane_pad[i]),
      .retrain(retrain),
      .word(lane_word[i]),
      .word_prev(lane_word_prev[i]),
      .word_idle(lane_idle[i]),
      .word_train(lane_train[i]),
      .word_sync(lane_sync[i]),
      .word_prev_idle(lane_prev_idle[i]),
      .word_prev_train(lane_prev_train[i]),
      .word_prev_sync(lane_prev_sync[i]),
      .word_prev2_fill(lane_prev2_fill[i]),
      .word_valid(lane_word_valid[i]),
      .trained(lane_trained[i]),
      .tap(tap[i])
    );
  end

  typedef enum logic [2:0] {
    QUIET,
    TRAIN,
    SEEK,
    GAP,
    HEADER,
    SLOTS,
    CHECK
  } state_t;

  state_t state;
  logic   discard;

  // Deskew
  // Each lane offers its newest and its previous word on lane 0's strobe, and
  // the deskew picks one per lane. When lane 0 turns out to be ahead, port
  // words move to lane 1's strobe at the CRC word of the deskew frame, which
  // takes both lanes' newest words and saves up to three cycles of latency.
  logic       strobe;
  logic       strobe_lane1;
  logic       lane1_later;
  logic [1:0] delay_lane;
  logic [1:0] h0_now;
  logic [1:0] h0_before;
  logic [1:0] lane_expected;
  logic       deskew_found;
  logic       deskew_lost;
  logic       seeking;
  logic [1:0] lane_select;

  assign strobe  = strobe_lane1 ? lane_word_valid[1] : lane_word_valid[0];
  assign seeking = state == SEEK;

  for (genvar i = 0; i < LANES; i++) begin : h0_search
    assign h0_now[i]        = lane_sync[i] && (lane_prev_idle[i] || lane_prev_train[i]);
    assign h0_before[i]     = lane_prev_sync[i] && lane_prev2_fill[i];
    assign lane_expected[i] = lane_idle[i] || lane_train[i] || h0_now[i] || h0_before[i];
  end

  // At least one lane must be undelayed, which keeps the latency to one word.
  // Before the deskew frame a lane may show only fill words and the H0 that
  // follows them, so anything else means that the lane has lost its word
  // boundary, for example because the partner was reset.
  assign deskew_found = (h0_now[0] || h0_before[0]) && (h0_now[1] || h0_before[1])
                        && (h0_now[0] || h0_now[1]);
  assign deskew_lost  = !(&lane_expected);

  assign lane_select = seeking ? ~h0_now : delay_lane;

  always_ff @(posedge clk_link) begin
    if (rst_port || state == QUIET) begin
      strobe_lane1 <= 1'b0;
      lane1_later  <= 1'b0;
      delay_lane   <= '0;
    end else if (strobe && seeking && deskew_found) begin
      lane1_later <= !h0_now[0] && !lane_word_valid[1];
      delay_lane  <= ~h0_now;
    end else if (strobe && state == CHECK && discard && lane1_later) begin
      strobe_lane1 <= 1'b1;
      delay_lane   <= '0;
    end
  end

  // Port word register
  // The frame logic reads each word in the cycle after its strobe. The word
  // then shifts up by a half per cycle to feed the CRC, which has gone through
  // both halves two cycles before the next strobe. That leaves the strobe
  // cycle of a CRC word to compare it, lane by lane, with the finished CRC.
  // Whether a word enters the CRC is also decided at its strobe. The state does
  // not change between a strobe and the read of its word, except that the first
  // strobe on lane 1 can fall in the read cycle of the CRC word, so CHECK counts
  // as a gap there.
  logic        select_h0;
  logic        port_valid;
  logic [31:0] port_word;
  logic        port_idle;
  logic        port_train;
  logic        port_lost;
  logic        port_h0;
  logic        port_found;
  logic        port_in_crc;
  logic [1:0]  port_crc_match;
  logic [31:0] crc;

  assign select_h0 = (lane_select[0] ? lane_prev_sync[0] : lane_sync[0])
                     && (lane_select[1] ? lane_prev_sync[1] : lane_sync[1]);

  always_ff @(posedge clk_link) begin
    if (rst_port) begin
      port_valid     <= 1'b0;
      port_word      <= '0;
      port_idle      <= 1'b0;
      port_train     <= 1'b0;
      port_lost      <= 1'b0;
      port_h0        <= 1'b0;
      port_found     <= 1'b0;
      port_in_crc    <= 1'b0;
      port_crc_match <= '0;
    end else begin
      port_valid <= strobe;
      if (strobe) begin
        port_word   <= {lane_select[0] ? lane_word_prev[0] : lane_word[0],
                        lane_select[1] ? lane_word_prev[1] : lane_word[1]};
        port_idle   <= (lane_select[0] ? lane_prev_idle[0] : lane_idle[0])
                       && (lane_select[1] ? lane_prev_idle[1] : lane_idle[1]);
        port_train  <= seeking ? &lane_train
                               : (lane_select[0] ? lane_prev_train[0] : lane_train[0])
                                 && (lane_select[1] ? lane_prev_train[1] : lane_train[1]);
        port_lost   <= deskew_lost;
        port_h0     <= select_h0;
        port_found  <= seeking && deskew_found;
        port_in_crc <= state == HEADER || state == SLOTS || (seeking && deskew_found)
                       || ((state == GAP || state == CHECK) && select_h0);
        port_crc_match[0] <= (delay_lane[0] ? lane_word_prev[0] : lane_word[0]) == crc[31:16];
        port_crc_match[1] <= (delay_lane[1] ? lane_word_prev[1] : lane_word[1]) == crc[15:0];
      end else begin
        port_word <= {port_word[15:0], 16'h0000};
      end
    end
  end

  // CRC, one half word per link cycle
  // The register holds the initial value between frames, so a frame needs no
  // load step.
  logic        crc_take;
  logic        crc_second;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        frame_end;

  assign crc_take  = port_valid && port_in_crc;
  assign frame_end = port_valid && state == CHECK;
  assign crc_good  = &port_crc_match;

  crc32 #(
    .WIDTH(16)
  ) crc_step (
    .crc_in(crc),
    .data(port_word[31:16]),
    .crc_out(crc_next)
  );

  // Quiet also restarts the CRC. A deskew frame that fails its CRC with lane 1 a cycle
  // behind can fold the next frame's H0 into the register on the way to quiet.
  always_ff @(posedge clk_link) begin
    if (rst_port || frame_end || state == QUIET) begin
      crc        <= CRC_INIT;
      crc_second <= 1'b0;
    end else begin
      crc_second <= crc_take;
      if (crc_take || crc_second) crc <= crc_next;
    end
  end

  // Ingress slot buffer
  logic [31:0] ingress [INGRESS_WORDS];
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic        write_slot;

  assign write_slot         = port_valid && state == SLOTS && !discard;
  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge clk_link) begin
    if (write_slot) ingress[write_pointer] <= port_word;
  end

  always_ff @(posedge clk_core) begin
    ingress_rd_data <= ingress[ingress_rd_addr];
  end

  // Frames
  // A link lost inside a frame cannot be told from slot data, which may hold
  // any value. The frame runs on for its L slots with whatever the lanes give
  // (zero from a dead line) and fails its CRC, and a dead line is then a drop
  // on the next word.
  logic [3:0] frame_phase;
  logic [6:0] last_slot;
  logic [6:0] slots_left;

  // Receiver up and what the partner sends
  // The partner counts as training from a reset or loss until it shows IDLE
  // or a frame, so that no frame starts towards it in the cycles before the
  // first fill word has been classified. Link up is registered from both
  // because the core takes it through a synchroniser.
  logic        receiver_up;
  logic [10:0] quiet_count;

  always_ff @(posedge clk_link) begin
    if (rst_port) link_up <= 1'b0;
    else          link_up <= receiver_up && !partner_training;
  end

  // Link up for the LED. A board reset or a link clock fault can stop the link
  // clock before its reset reaches the port, so this copy clears as the link
  // reset asserts. The core's copy falls on the edge at which the receiver
  // stops writing slots.
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) link_lit <= 1'b0;
    else          link_lit <= receiver_up && !partner_training && !rst_port;
  end

  always_ff @(posedge clk_link) begin
    if (rst_port) begin
      state            <= QUIET;
      quiet_count      <= '0;
      retrain          <= 1'b1;
      aligned          <= 1'b0;
      partner_training <= 1'b1;
      receiver_up      <= 1'b0;
      discard          <= 1'b0;
      frame_phase      <= '0;
      last_slot        <= '0;
      slots_left       <= '0;
      write_pointer    <= '0;
      arrived_gray     <= '0;
      header_toggle    <= 1'b0;
      header_base      <= '0;
      header_phase     <= '0;
      header_length    <= '0;
      header_cycle     <= '0;
      end_toggle       <= 1'b0;
      end_crc_ok       <= 1'b0;
      crc_errors       <= '0;
      drops            <= '0;
    end else begin
      case (state)

        // Lanes held in reset while frames in flight pass
        QUIET: begin
          quiet_count <= quiet_count + 11'd1;
          if (quiet_count == 11'(QUIET_CYCLES - 1)) begin
            retrain <= 1'b0;
            state   <= TRAIN;
          end
        end

        TRAIN: if (&lane_trained) begin
          aligned <= 1'b1;
          state   <= SEEK;
        end

        // The deskew frame is checked but not delivered
        SEEK: if (port_valid) begin
          if (port_found) begin
            partner_training <= 1'b0;
            discard          <= 1'b1;
            frame_phase      <= port_word[23:20];
            last_slot        <= port_word[6:0];
            state            <= HEADER;
          end else if (port_lost) begin
            aligned          <= 1'b0;
            partner_training <= 1'b1;
            quiet_count      <= '0;
            retrain          <= 1'b1;
            state            <= QUIET;
          end else if (port_idle) begin
            partner_training <= 1'b0;
          end else if (port_train) begin
            partner_training <= 1'b1;
          end
        end

        GAP: if (port_valid) begin
          if (port_h0) begin
            partner_training <= 1'b0;
            frame_phase      <= port_word[23:20];
            last_slot        <= port_word[6:0];
            state            <= HEADER;
          end else if (port_idle) begin
            partner_training <= 1'b0;
          end else if (port_train) begin
            partner_training <= 1'b1;
          end else begin
            receiver_up      <= 1'b0;
            aligned          <= 1'b0;
            partner_training <= 1'b1;
            quiet_count      <= '0;
            retrain          <= 1'b1;
            if (drops != '1) drops <= drops + 16'd1;
            state <= QUIET;
          end
        end

        HEADER: if (port_valid) begin
          if (!discard) begin
            header_toggle <= ~header_toggle;
            header_base   <= write_pointer;
            header_phase  <= frame_phase;
            header_length <= {1'b0, last_slot} + 8'd1;
            header_cycle  <= port_word[23:0];
          end
          slots_left <= last_slot;
          state      <= SLOTS;
        end

        SLOTS: if (port_valid) begin
          if (!discard) begin
            write_pointer <= write_pointer_next;
            arrived_gray  <= write_pointer_next ^ (write_pointer_next >> 1);
          end
          slots_left <= slots_left - 7'd1;
          if (slots_left == '0) state <= CHECK;
        end

        CHECK: if (port_valid) begin
          discard <= 1'b0;
          if (discard) begin
            receiver_up <= crc_good;
            if (crc_good) begin
              state <= GAP;
            end else begin
              aligned          <= 1'b0;
              partner_training <= 1'b1;
              quiet_count      <= '0;
              retrain          <= 1'b1;
              state            <= QUIET;
            end
          end else begin
            end_toggle <= ~end_toggle;
            end_crc_ok <= crc_good;
            if (!crc_good && crc_errors != '1) crc_errors <= crc_errors + 16'd1;
            state <= GAP;
          end
        end

        default: begin
          receiver_up      <= 1'b0;
          aligned          <= 1'b0;
          partner_training <= 1'b1;
          quiet_count      <= '0;
          retrain          <= 1'b1;
          state            <= QUIET;
        end

      endcase
    end
  end

endmodule
