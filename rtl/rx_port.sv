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
  // once and drives its own wide fanout from there. The registers are kept,
  // because synthesis would otherwise merge the equal registers of all ports
  // back into one. The CRC and each lane take their own copy, registered in the
  // same cycle.
  logic       rst_port;
  logic       rst_crc;
  logic [1:0] rst_lane;

  (* keep *) always_ff @(posedge clk_link) rst_port <= rst_link;
  (* keep *) always_ff @(posedge clk_link) rst_crc <= rst_link;
  (* keep *) always_ff @(posedge clk_link) rst_lane <= {2{rst_link}};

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
  logic [1:0]       lane_h0;
  logic [1:0]       lane_prev_h0;
  logic [1:0]       lane_expected;
  logic [1:0]       lane_word_valid;
  logic [1:0]       lane_load;
  logic [1:0]       lane_trained;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    rx_lane lane (
      .clk_link(clk_link),
      .rst_link(rst_lane[i]),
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
      .word_h0(lane_h0[i]),
      .word_prev_h0(lane_prev_h0[i]),
      .word_expected(lane_expected[i]),
      .word_valid(lane_word_valid[i]),
      .word_load(lane_load[i]),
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
  logic       strobe_word;
  logic       strobe_lane1;
  logic       strobe_lane1_next;
  logic       lane1_later;
  logic [1:0] delay_lane;
  logic       deskew_found;
  logic       deskew_lost;
  logic       seeking;
  logic [1:0] lane_select;

  assign seeking = state == SEEK;

  // Strobe, registered from the lane loads
  // The strobe enables every port register, so it is set in the cycle in which
  // the chosen lane loads its word, from the lane select that the next cycle
  // will have. The port word takes its own copy.
  assign strobe_lane1_next = rst_port || state == QUIET ? 1'b0
                           : strobe && state == CHECK && discard && lane1_later ? 1'b1
                           : strobe_lane1;

  (* keep *) always_ff @(posedge clk_link)
    strobe <= !rst_port && (strobe_lane1_next ? lane_load[1] : lane_load[0]);
  (* keep *) always_ff @(posedge clk_link)
    strobe_word <= !rst_port && (strobe_lane1_next ? lane_load[1] : lane_load[0]);

`ifndef SYNTHESIS
  always @(posedge clk_link)
    if (!rst_port && strobe != (strobe_lane1 ? lane_word_valid[1] : lane_word_valid[0]))
      $fatal(1, "rx_port: strobe %b against lane strobes %b", strobe, lane_word_valid);
`endif

  // At least one lane must be undelayed, which keeps the latency to one word.
  // Before the deskew frame a lane may show only fill words and the H0 that
  // follows them, so anything else means that the lane has lost its word
  // boundary, for example because the partner was reset.
  assign deskew_found = (lane_h0[0] || lane_prev_h0[0]) && (lane_h0[1] || lane_prev_h0[1])
                        && (lane_h0[0] || lane_h0[1]);
  assign deskew_lost  = !(&lane_expected);

  assign lane_select = seeking ? ~lane_h0 : delay_lane;

  always_ff @(posedge clk_link) begin
    if (rst_port || state == QUIET) begin
      strobe_lane1 <= 1'b0;
      lane1_later  <= 1'b0;
      delay_lane   <= '0;
    end else if (strobe && seeking && deskew_found) begin
      lane1_later <= !lane_h0[0] && !lane_word_valid[1];
      delay_lane  <= ~lane_h0;
    end else if (strobe && state == CHECK && discard && lane1_later) begin
      strobe_lane1 <= 1'b1;
      delay_lane   <= '0;
    end
  end

  // Port word register
  // The frame logic and the CRC read each word in the cycle after its strobe.
  // Between a strobe and the read of its word the state only moves to QUIET,
  // which reads no word and restarts the CRC, on from QUIET or TRAIN, which
  // read no words, or from CHECK to GAP when the first
  // strobe on lane 1 falls in the read cycle of the CRC word. GAP only reads
  // words strobed in GAP or CHECK, so it takes fill and H0 flags selected by
  // the lane delay alone, which do not wait for the lane select.
  logic        select_h0;
  logic        port_valid;
  logic [31:0] port_word;
  logic        port_idle;
  logic        port_train;
  logic        seek_idle;
  logic        seek_train;
  logic        port_lost;
  logic        port_h0;
  logic        port_found;
  logic [1:0]  port_crc_match;
  logic [31:0] crc;

  assign select_h0 = (delay_lane[0] ? lane_prev_sync[0] : lane_sync[0])
                     && (delay_lane[1] ? lane_prev_sync[1] : lane_sync[1]);

  always_ff @(posedge clk_link) begin
    if (rst_port) begin
      port_valid     <= 1'b0;
      port_idle      <= 1'b0;
      port_train     <= 1'b0;
      seek_idle      <= 1'b0;
      seek_train     <= 1'b0;
      port_lost      <= 1'b0;
      port_h0        <= 1'b0;
      port_found     <= 1'b0;
      port_crc_match <= '0;
    end else begin
      port_valid <= strobe;
      if (strobe) begin
        port_idle   <= (delay_lane[0] ? lane_prev_idle[0] : lane_idle[0])
                       && (delay_lane[1] ? lane_prev_idle[1] : lane_idle[1]);
        port_train  <= (delay_lane[0] ? lane_prev_train[0] : lane_train[0])
                       && (delay_lane[1] ? lane_prev_train[1] : lane_train[1]);
        seek_idle   <= (lane_select[0] ? lane_prev_idle[0] : lane_idle[0])
                       && (lane_select[1] ? lane_prev_idle[1] : lane_idle[1]);
        seek_train  <= seeking ? &lane_train
                               : (lane_select[0] ? lane_prev_train[0] : lane_train[0])
                                 && (lane_select[1] ? lane_prev_train[1] : lane_train[1]);
        port_lost   <= deskew_lost;
        port_h0     <= select_h0;
        port_found  <= seeking && deskew_found;
        port_crc_match[0] <= (delay_lane[0] ? lane_word_prev[0] : lane_word[0]) == crc[31:16];
        port_crc_match[1] <= (delay_lane[1] ? lane_word_prev[1] : lane_word[1]) == crc[15:0];
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_port)         port_word <= '0;
    else if (strobe_word) port_word <= {lane_select[0] ? lane_word_prev[0] : lane_word[0],
                                        lane_select[1] ? lane_word_prev[1] : lane_word[1]};
  end

  // CRC, one word in three link cycles
  // Over a whole word the update only depends on the CRC XOR the word, so we
  // register that sum, then the two halves of the shift through it, and then
  // their XOR. The CRC is final in the strobe cycle of the next word, in time
  // to compare the CRC word lane by lane. Words are four cycles apart except
  // across the move to lane 1's strobe, which happens at a CRC word, whose
  // frame end clears the steps. The register holds the initial value between
  // frames, so a frame needs no load step.
  logic        crc_take;
  logic        crc_good;
  logic        frame_end;
  logic [31:0] crc_sum;
  logic        crc_sum_valid;
  logic [31:0] crc_upper_next;
  logic [31:0] crc_lower_next;
  logic [31:0] crc_upper;
  logic [31:0] crc_lower;
  logic        crc_halves_valid;

  // A word enters the CRC by the state that reads it, CHECK counting as a gap
  assign crc_take  = port_valid && (state == HEADER || state == SLOTS || (seeking && port_found)
                                    || ((state == GAP || state == CHECK) && port_h0));
  assign frame_end = port_valid && state == CHECK;
  assign crc_good  = &port_crc_match;

  crc32 #(
    .WIDTH(32)
  ) crc_upper_shift (
    .crc_in('0),
    .data({crc_sum[31:16], 16'h0000}),
    .crc_out(crc_upper_next)
  );

  crc32 #(
    .WIDTH(32)
  ) crc_lower_shift (
    .crc_in('0),
    .data({16'h0000, crc_sum[15:0]}),
    .crc_out(crc_lower_next)
  );

  always_ff @(posedge clk_link) begin
    crc_sum   <= crc ^ port_word;
    crc_upper <= crc_upper_next;
    crc_lower <= crc_lower_next;
  end

  // Quiet also restarts the CRC. A deskew frame that fails its CRC with lane 1 a cycle
  // behind can fold the next frame's H0 into the register on the way to quiet.
  always_ff @(posedge clk_link) begin
    if (rst_crc || frame_end || state == QUIET) begin
      crc              <= CRC_INIT;
      crc_sum_valid    <= 1'b0;
      crc_halves_valid <= 1'b0;
    end else begin
      crc_sum_valid    <= crc_take;
      crc_halves_valid <= crc_sum_valid;
      if (crc_halves_valid) crc <= crc_upper ^ crc_lower;
    end
  end

`ifndef SYNTHESIS
  // The frame logic reads each word in the state of its strobe, but for the moves above
  // and a move to QUIET, which reads no word and restarts the CRC
  state_t strobe_state;

  always @(posedge clk_link) begin
    if (!rst_port && port_valid && state != strobe_state && state != QUIET
        && !(strobe_state == CHECK && state == GAP)
        && !(strobe_state == QUIET && state == TRAIN)
        && !(strobe_state == TRAIN && state == SEEK))
      $fatal(1, "rx_port: word strobed in %s read in %s", strobe_state.name(), state.name());
    if (strobe) strobe_state <= state;
  end

  // No word may reach the CRC, or a CRC word its compare, with a word still in the steps
  always @(posedge clk_link)
    if (!rst_port && (crc_take || (strobe && state == CHECK))
        && (crc_sum_valid || crc_halves_valid))
      $fatal(1, "rx_port: CRC read with a word in its steps");
`endif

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
  logic        quiet_end;

  // Quiet count, cleared in every other state
  // The end compare lags a cycle. It is only read in QUIET, which starts from
  // zero and counts one a cycle.
  always_ff @(posedge clk_link) begin
    if (!rst_port && state == QUIET) quiet_count <= quiet_count + 11'd1;
    else                             quiet_count <= '0;
    quiet_end <= quiet_count == 11'(QUIET_CYCLES - 2);
  end

`ifndef SYNTHESIS
  always @(posedge clk_link)
    if (!rst_port && state == QUIET && quiet_end != (quiet_count == 11'(QUIET_CYCLES - 1)))
      $fatal(1, "rx_port: quiet end %b at count %0d", quiet_end, quiet_count);
`endif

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
          if (quiet_end) begin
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
            retrain          <= 1'b1;
            state            <= QUIET;
          end else if (seek_idle) begin
            partner_training <= 1'b0;
          end else if (seek_train) begin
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
          retrain          <= 1'b1;
          state            <= QUIET;
        end

      endcase
    end
  end

endmodule
