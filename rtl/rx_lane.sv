// Receive lane: delay line, 1:4 input gearing, eye search and word alignment
//
// After reset or a retrain request the lane sweeps its DELAYF over taps 0 to
// 127 on the fill stream, IDLE or TRAIN. A tap counts as stable once 16 lane
// words in a row sit at one bit offset from either fill word, and we keep the
// longest run of stable taps that share an offset. The partner may change
// from TRAIN to IDLE in the middle of the sweep, which keeps the offset, so
// the run goes on. A sweep that meets a dead lane is never used, so every run
// is bounded by the eye's own edges. The delay is then reloaded and stepped to
// the middle of the run, and bit slips (IDDRX2F ALIGNWD) and nibble slips (one
// held count of the word counter) turn the lane word into an unrotated fill
// word. From then on the lane only delivers words, and nothing moves the tap
// until the next retrain.
module rx_lane
  import nx_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        clk_eclk,
  input  logic        pad,
  input  logic        retrain,
  output logic [15:0] word,
  output logic [15:0] word_prev,
  output logic        word_idle,
  output logic        word_train,
  output logic        word_sync,
  output logic        word_prev_idle,
  output logic        word_prev_train,
  output logic        word_prev_sync,
  output logic        word_h0,
  output logic        word_prev_h0,
  output logic        word_expected,
  output logic        word_valid,
  output logic        word_load,
  output logic        trained,
  output logic [6:0]  tap
);

  localparam logic [3:0] WINDOW_LAST = 4'd15;
  localparam logic [1:0] SETTLE_LAST = 2'd2;
  localparam logic [1:0] GOOD_LAST = 2'd3;
  localparam logic [3:0] MAX_SLIPS = 4'd12;
  localparam logic [8:0] ALIGN_TIMEOUT_LAST = 9'd511;

  // About 200 ps at the assumed 25 ps per tap
  localparam logic [7:0] MIN_EYE_TAPS = 8'd8;

  function automatic logic [15:0] rotate_left(input logic [15:0] value, input int bits);
    return (value << bits) | (value >> (16 - bits));
  endfunction

  // IDLE or TRAIN rotated by whole nibbles, one flag per rotation
  function automatic logic [3:0] nibble_rotations(input logic [15:0] value);
    logic [3:0] match;
    for (int n = 0; n < 4; n++)
      match[n] = value == rotate_left(IDLE_LANE_WORD, 4 * n)
                 || value == rotate_left(TRAIN_LANE_WORD, 4 * n);
    return match;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    return {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  // I/O cell
  logic       delay_loadn;
  logic       delay_move;
  logic       align_word;
  logic       pad_delayed;
  logic [3:0] nibble;

  // Only upward steps are used, so DIRECTION is tied low and never has to be
  // set up ahead of a MOVE pulse. The centre is reached by reloading tap 0.
  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay_line (
    .A(pad),
    .LOADN(delay_loadn),
    .MOVE(delay_move),
    .DIRECTION(1'b0),
    .Z(pad_delayed),
    .CFLAG()
  );

  // Q0 is the earliest bit, and the lane is sent most significant bit first
  IDDRX2F gearing (
    .D(pad_delayed),
    .ECLK(clk_eclk),
    .SCLK(clk_link),
    .RST(rst_link),
    .ALIGNWD(align_word),
    .Q0(nibble[3]),
    .Q1(nibble[2]),
    .Q2(nibble[1]),
    .Q3(nibble[0])
  );

  // Lane word assembly
  // The I/O cell's nibble is registered in the fabric before anything reads
  // it, because the logic behind it may be placed far from the pin. Fill and
  // sync flags are registered with each word to keep the compares out of the
  // port's deskew and CRC paths. The port's H0 and expected-word terms are
  // registered here too, from the flags of the word being replaced.
  logic [3:0]  nibble_reg;
  logic [11:0] history;
  logic [15:0] assembled;
  logic [1:0]  count;
  logic        hold_count;
  logic        load;
  logic        word_static;

  assign assembled = {history, nibble_reg};
  assign load      = count == 2'd3 && !hold_count;
  assign word_load = load;

  always_ff @(posedge clk_link) begin
    nibble_reg <= nibble;
    history    <= {history[7:0], nibble_reg};
    if (rst_link)        count <= '0;
    else if (!hold_count) count <= count + 2'd1;
  end

  // Upper bits of the next word, compared a cycle early
  // The history shifts every cycle, so the history of the next cycle is
  // {history[7:0], nibble_reg}, and at a load only the newest nibble is left
  // to compare.
  logic upper_idle;
  logic upper_train;
  logic upper_sync;
  logic upper_zero;
  logic upper_ones;
  logic next_idle;
  logic next_train;
  logic next_h0;

  always_ff @(posedge clk_link) begin
    upper_idle  <= {history[7:0], nibble_reg} == IDLE_LANE_WORD[15:4];
    upper_train <= {history[7:0], nibble_reg} == TRAIN_LANE_WORD[15:4];
    upper_sync  <= history[7:0] == SYNC_BYTE;
    upper_zero  <= {history[7:0], nibble_reg} == 12'h000;
    upper_ones  <= {history[7:0], nibble_reg} == 12'hFFF;
  end

  assign next_idle  = upper_idle && nibble_reg == IDLE_LANE_WORD[3:0];
  assign next_train = upper_train && nibble_reg == TRAIN_LANE_WORD[3:0];
  assign next_h0    = upper_sync && (word_idle || word_train);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      word            <= '0;
      word_prev       <= '0;
      word_idle       <= 1'b0;
      word_train      <= 1'b0;
      word_sync       <= 1'b0;
      word_prev_idle  <= 1'b0;
      word_prev_train <= 1'b0;
      word_prev_sync  <= 1'b0;
      word_h0         <= 1'b0;
      word_prev_h0    <= 1'b0;
      word_expected   <= 1'b0;
      word_static     <= 1'b0;
      word_valid      <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (load) begin
        word            <= assembled;
        word_prev       <= word;
        word_idle       <= next_idle;
        word_train      <= next_train;
        word_sync       <= upper_sync;
        word_prev_idle  <= word_idle;
        word_prev_train <= word_train;
        word_prev_sync  <= word_sync;
        word_h0         <= next_h0;
        word_prev_h0    <= word_h0;
        word_expected   <= next_idle || next_train || next_h0 || word_h0;
        word_static     <= upper_zero && nibble_reg == 4'h0 || upper_ones && nibble_reg == 4'hF;
        word_valid      <= 1'b1;
      end
    end
  end

  // Rotation check, one word behind
  // The rotor starts with the word and turns it by one bit per cycle. Its
  // nibble matches are registered, so the whole-nibble flags of the word and
  // the matches of three rotor steps reach the seen flags in the three
  // cycles after word_valid. A match of nibble rotation n at rotor step k
  // puts the word at offset 4n - k from the fill word, that is n - 1 in the
  // upper bits and -k in the lower. On each word_valid the seen flags and the
  // offset describe word_prev.
  logic [15:0] rotor;
  logic [1:0]  rotor_step;
  logic [3:0]  word_rotations;
  logic [3:0]  rotor_match;
  logic [1:0]  match_step;
  logic        match_live;
  logic        scan_first;
  logic        seen_rotation;
  logic        seen_bit_aligned;
  logic        seen_fill;
  logic [3:0]  seen_offset;
  logic        seen_in_window;
  logic [3:0]  window_offset;
  logic [3:0]  word_offset;
  logic [3:0]  rotor_offset;

  always_ff @(posedge clk_link) begin
    word_rotations <= nibble_rotations(word);
    rotor_match    <= nibble_rotations(rotor);
    match_step     <= rotor_step;
    match_live     <= rotor_step != 2'd0;
    if (load) begin
      rotor      <= rotate_left(assembled, 1);
      rotor_step <= 2'd1;
    end else begin
      rotor      <= rotate_left(rotor, 1);
      rotor_step <= rotor_step + 2'd1;
    end
  end

  // The offset is compared with the window offset as it is stored. The window offset only
  // changes on a lane word, when the seen flags are cleared, or on a restart, after which
  // the flags are stored again before the training reads them.
  assign word_offset  = {encode(word_rotations[3:1]), 2'b00};
  assign rotor_offset = {encode(rotor_match[3:1]) - 2'd1, 2'd0 - match_step};

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      scan_first       <= 1'b0;
      seen_rotation    <= 1'b0;
      seen_bit_aligned <= 1'b0;
      seen_fill        <= 1'b0;
      seen_offset      <= '0;
      seen_in_window   <= 1'b0;
    end else begin
      scan_first <= word_valid;
      if (word_valid) begin
        seen_rotation    <= 1'b0;
        seen_bit_aligned <= 1'b0;
        seen_fill        <= 1'b0;
      end else begin
        if (scan_first && |word_rotations) begin
          seen_rotation    <= 1'b1;
          seen_bit_aligned <= 1'b1;
          seen_fill        <= word_rotations[0];
          seen_offset      <= word_offset;
          seen_in_window   <= word_offset == window_offset;
        end

        // A slip holds the count for a cycle, and the rotor's fourth step
        // is then a whole-nibble turn that the word's own flags cover
        if (match_live && |rotor_match) begin
          seen_rotation  <= 1'b1;
          seen_offset    <= rotor_offset;
          seen_in_window <= rotor_offset == window_offset;
        end
      end
    end
  end

  // Training
  typedef enum logic [3:0] {
    LOAD_ZERO,
    SETTLE,
    WINDOW,
    TAP_DONE,
    TAP_BEST,
    STEP_HIGH,
    STEP_LOW,
    EYE_PICK,
    CENTRE_LOAD,
    CENTRE,
    ALIGN_SETTLE,
    ALIGN_CHECK,
    SLIP_BIT,
    SLIP_NIBBLE,
    TRAINED
  } state_t;

  state_t      state;
  logic        centring;
  logic [1:0]  words;
  logic [8:0]  align_words;
  logic [3:0]  window_count;
  logic        window_stable;
  logic        window_missed;
  logic        tap_fill;
  logic        tap_live;
  logic        dead_seen;
  logic [6:0]  run_start;
  logic [7:0]  run_length;
  logic [3:0]  run_offset;
  logic [6:0]  best_start;
  logic [7:0]  best_length;
  logic [6:0]  target;
  logic        eye_short;
  logic [3:0]  slips;
  logic [1:0]  good_words;
  logic        run_continues;
  logic        run_longer;
  logic [6:0]  next_run_start;
  logic [7:0]  next_run_length;

  // Restart and run compare, registered
  // The restart reaches about a hundred flops, so it is taken a cycle late
  // and only trained drops at once, which keeps the port from seeing a stale
  // trained flag. The run compare lags a cycle, which matters only on the
  // edge into TAP_DONE. The window offset changes there only on a timeout,
  // when the window is not stable and the compare is not used.
  logic restart;
  logic prev_in_window;
  logic window_in_run;

  assign prev_in_window = seen_rotation && seen_in_window;

`ifndef SYNTHESIS
  // The registered match must equal the comparison whenever the sweep reads it
  always @(posedge clk_link)
    if (!restart && state == WINDOW && word_valid && seen_rotation
        && seen_in_window != (seen_offset == window_offset))
      $fatal(1, "rx_lane: window match %b against offsets %h and %h", seen_in_window,
             seen_offset, window_offset);
`endif

  always_ff @(posedge clk_link) begin
    restart       <= rst_link || retrain;
    window_in_run <= window_offset == run_offset;
  end

  // Run and best lengths, compared a cycle early
  // Neither length changes in the WINDOW cycle before TAP_DONE, so their flags
  // are current there. TAP_BEST takes the compare of the new run length from
  // TAP_DONE, where a continued run is longer than the best one if it was at
  // least as long before, and a new run of one tap only if there is no best.
  logic run_started;
  logic run_not_shorter;
  logic best_empty;

  always_ff @(posedge clk_link) begin
    run_started     <= run_length != 8'd0;
    run_not_shorter <= run_length >= best_length;
    best_empty      <= best_length == 8'd0;
    run_longer      <= run_continues ? run_not_shorter : window_stable && best_empty;
  end

  assign run_continues = window_stable && run_started && window_in_run;

  // Centre compare, one step early
  // CENTRE follows CENTRE_LOAD, which loads tap 0, or STEP_LOW, which moves the
  // tap up by one, so the compare is made on the tap that CENTRE will see. The
  // target is set two cycles before the first CENTRE and then holds.
  logic [6:0] target_before;
  logic       step_hit;
  logic       centre_hit;

  always_ff @(posedge clk_link) begin
    target_before <= target - 7'd1;
    step_hit      <= tap == target_before;
    centre_hit    <= state == CENTRE_LOAD ? target == 7'd0 : step_hit;
  end

  // Alignment limits, a cycle late
  // Both counts change only on a lane word, and ALIGN_CHECK reads the flag on
  // the next one, at least four cycles later.
  logic align_give_up;

  always_ff @(posedge clk_link)
    align_give_up <= slips == MAX_SLIPS || align_words == ALIGN_TIMEOUT_LAST;

`ifndef SYNTHESIS
  // Every early flag must equal its compare in the state that reads it
  always @(posedge clk_link) begin
    if (!restart && state == TAP_DONE && run_started != (run_length != 8'd0))
      $fatal(1, "rx_lane: run started %b with run length %0d", run_started, run_length);
    if (!restart && state == TAP_BEST && run_longer != (run_length > best_length))
      $fatal(1, "rx_lane: run longer %b with lengths %0d and %0d", run_longer, run_length,
             best_length);
    if (!restart && state == CENTRE && centre_hit != (tap == target))
      $fatal(1, "rx_lane: centre hit %b at tap %0d for target %0d", centre_hit, tap, target);
    if (!restart && state == ALIGN_CHECK && word_valid
        && align_give_up != (slips == MAX_SLIPS || align_words == ALIGN_TIMEOUT_LAST))
      $fatal(1, "rx_lane: give-up %b after %0d slips and %0d words", align_give_up, slips,
             align_words);
  end
`endif

  always_comb begin
    next_run_start  = run_start;
    next_run_length = 8'd0;
    if (run_continues) begin
      next_run_length = run_length + 8'd1;
    end else if (window_stable) begin
      next_run_start  = tap;
      next_run_length = 8'd1;
    end
  end

  // I/O cell controls
  // These flops sit by the pin, far from the training logic, so they take their
  // own copy of the restart and leave the main one to the state machine.
  logic restart_io;

  (* keep *) always_ff @(posedge clk_link) restart_io <= rst_link || retrain;

  always_ff @(posedge clk_link) begin
    delay_loadn <= restart_io || !(state == LOAD_ZERO || (state == CENTRE_LOAD && !eye_short));
    delay_move  <= !restart_io && state == STEP_HIGH;
    align_word  <= !restart_io && state == SLIP_BIT;
  end

  always_ff @(posedge clk_link) begin
    hold_count  <= 1'b0;

    if (restart) begin
      state         <= LOAD_ZERO;
      trained       <= 1'b0;
      tap           <= '0;
      centring      <= 1'b0;
      words         <= '0;
      align_words   <= '0;
      window_count  <= '0;
      window_offset <= '0;
      window_stable <= 1'b0;
      window_missed <= 1'b0;
      tap_fill      <= 1'b0;
      tap_live      <= 1'b0;
      dead_seen     <= 1'b0;
      run_start     <= '0;
      run_length    <= '0;
      run_offset    <= '0;
      best_start    <= '0;
      best_length   <= '0;
      target        <= '0;
      eye_short     <= 1'b0;
      slips         <= '0;
      good_words    <= '0;
    end else begin
      case (state)

        // Sweep
        LOAD_ZERO: begin
          tap         <= '0;
          run_length  <= '0;
          best_length <= '0;
          best_start  <= '0;
          dead_seen   <= 1'b0;
          centring    <= 1'b0;
          words       <= '0;
          state       <= SETTLE;
        end

        SETTLE: if (word_valid) begin
          words <= words + 2'd1;
          if (words == SETTLE_LAST) begin
            words         <= '0;
            window_count  <= '0;
            window_stable <= 1'b0;
            window_missed <= 1'b0;
            tap_fill      <= 1'b0;
            tap_live      <= 1'b0;
            state         <= WINDOW;
          end
        end

        // Two different offsets in one window, or a second word that is no
        // rotation of a fill word, mark the tap unstable at once. The first
        // such word only restarts the window, because the one word across a
        // change of fill word is no rotation either. A tap therefore ends
        // within 32 words.
        WINDOW: if (word_valid) begin
          if (!word_static)  tap_live <= 1'b1;
          if (seen_rotation) tap_fill <= 1'b1;
          if (window_count != 0 && prev_in_window) begin
            window_count <= window_count + 4'd1;
            if (window_count == WINDOW_LAST) begin
              window_stable <= 1'b1;
              state         <= TAP_DONE;
            end
          end else if (window_count != 0 && seen_rotation) begin
            state <= TAP_DONE;
          end else if (seen_rotation) begin
            window_offset <= seen_offset;
            window_count  <= 4'd1;
          end else if (window_missed) begin
            state <= TAP_DONE;
          end else begin
            window_missed <= 1'b1;
            window_count  <= '0;
          end
        end

        TAP_DONE: begin
          run_start  <= next_run_start;
          run_length <= next_run_length;
          if (window_stable && !run_continues) run_offset <= window_offset;
          if (!tap_live) dead_seen <= 1'b1;
          state <= TAP_BEST;
        end

        // Fill after a dead tap means that the partner has just started
        // sending, so the run that begins here would be cut by the start of
        // fill rather than by the eye. The sweep starts again from tap 0.
        TAP_BEST: begin
          if (run_longer) begin
            best_start  <= run_start;
            best_length <= run_length;
          end
          if (dead_seen && tap_fill) state <= LOAD_ZERO;
          else if (tap == 7'd127)    state <= EYE_PICK;
          else                       state <= STEP_HIGH;
        end

        STEP_HIGH: begin
          state <= STEP_LOW;
        end

        STEP_LOW: begin
          tap   <= tap + 7'd1;
          words <= '0;
          if (centring) state <= CENTRE;
          else          state <= SETTLE;
        end

        // Centre of the longest run
        // A sweep with a dead tap may hold a run that the lane going dead cut
        // short, so it is not used either
        EYE_PICK: begin
          eye_short <= best_length < MIN_EYE_TAPS || dead_seen;
          target    <= best_start + 7'((best_length - 8'd1) >> 1);
          state     <= CENTRE_LOAD;
        end

        CENTRE_LOAD: begin
          if (eye_short) begin
            state <= LOAD_ZERO;
          end else begin
            tap         <= '0;
            centring    <= 1'b1;
            state       <= CENTRE;
          end
        end

        CENTRE: begin
          if (centre_hit) begin
            words       <= '0;
            align_words <= '0;
            slips       <= '0;
            good_words  <= '0;
            state       <= ALIGN_SETTLE;
          end else begin
            state <= STEP_HIGH;
          end
        end

        // Word alignment
        ALIGN_SETTLE: if (word_valid) begin
          words       <= words + 2'd1;
          align_words <= align_words + 9'd1;
          if (words == SETTLE_LAST) state <= ALIGN_CHECK;
        end

        ALIGN_CHECK: if (word_valid) begin
          align_words <= align_words + 9'd1;
          if (align_give_up) begin
            state <= LOAD_ZERO;
          end else if (!seen_rotation) begin
            good_words <= '0;
          end else if (!seen_bit_aligned) begin
            slips <= slips + 4'd1;
            state <= SLIP_BIT;
          end else if (!seen_fill) begin
            slips <= slips + 4'd1;
            state <= SLIP_NIBBLE;
          end else begin
            good_words <= good_words + 2'd1;
            if (good_words == GOOD_LAST) begin
              trained <= 1'b1;
              state   <= TRAINED;
            end
          end
        end

        SLIP_BIT: begin
          words      <= '0;
          good_words <= '0;
          state      <= ALIGN_SETTLE;
        end

        SLIP_NIBBLE: begin
          hold_count <= 1'b1;
          words      <= '0;
          good_words <= '0;
          state      <= ALIGN_SETTLE;
        end

        TRAINED: ;

        default: state <= LOAD_ZERO;

      endcase
    end

    if (rst_link || retrain) trained <= 1'b0;
  end

endmodule
