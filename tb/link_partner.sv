// Link partner of one port: an emulator board's two transmit and two receive lanes
`timescale 1ps/1ps

// Receive side of a port, with the states of the image's receiver. After a
// loss of lock both lanes ignore the line for the quiet time. Each lane then
// trains on its own, on an unbroken run of fill words (IDLE or TRAIN, either
// may follow the other) at one word boundary for the whole training time,
// which stands for the eye sweep and word alignment. Once both lanes have
// trained the port is aligned and deskews on the first frame that follows a
// fill word, and is link up once that frame ends with a good CRC. In deskew
// and link up a word between frames other than a fill word or an H0 loses the
// lock. A frame whose H0 reaches a lane in training after the quiet time
// breaks the interface rules and fails the run.
module port_receiver #(
  parameter int PORT = 0
) (
  input  logic [1:0]          lane,
  output logic                link_up,
  output logic                aligned,
  output logic                peer_training,
  output int                  frames,
  output int                  link_errors,
  output int                  trainings,
  output longint              lock_lost_ps,
  output longint              trained_ps,
  output longint              up_ps,
  output logic [31:0]         h0,
  output logic [31:0]         h1,
  output logic [127:0][31:0]  slots,
  output logic [31:0]         crc,
  output logic                crc_ok,
  output longint              start_ps,
  output longint              end_ps
);

  import nx_ref_model::*;

  localparam int FIFO_DEPTH = 16;

  // The image's figures: 1,280 link cycles of quiet time, then about 82 us of
  // eye sweep and 5 us of word alignment
  longint quiet_ns = 10_240;
  longint train_ns = 87_000;
  longint train_words;
  longint quiet_until_ps = 0;

  longint last_edge [2];
  logic [15:0] shift [2];
  logic lane_trained [2];
  int bit_count [2];
  longint run_words [2];
  int since_match [2];
  longint word_first_bit [2];
  logic [15:0] fifo_word [2][FIFO_DEPTH];
  longint fifo_time [2][FIFO_DEPTH];
  int fifo_write [2];
  int fifo_read [2];

  logic in_frame = 1'b0;
  logic deskew_frame = 1'b0;
  logic last_fill = 1'b0;
  int frame_index;
  int frame_length;
  logic [31:0] running_crc;
  logic [31:0] collect_h0;
  logic [31:0] collect_h1;
  logic [127:0][31:0] collect_slots;
  longint collect_start;

  initial begin
    void'($value$plusargs("partner_quiet_ns=%d", quiet_ns));
    void'($value$plusargs("partner_train_ns=%d", train_ns));
    void'($value$plusargs($sformatf("partner%0d_train_ns=%%d", PORT), train_ns));
    train_words = train_ns * 1000 / WORD_PS;
    link_up = 1'b0;
    aligned = 1'b0;
    peer_training = 1'b0;
    frames = 0;
    link_errors = 0;
    trainings = 0;
    lock_lost_ps = -1;
    trained_ps = -1;
    up_ps = -1;
    crc_ok = 1'b0;
    quiet_until_ps = quiet_ns * 1000;
    for (int i = 0; i < 2; i++) begin
      last_edge[i] = 0;
      shift[i] = '0;
      lane_trained[i] = 1'b0;
      bit_count[i] = 0;
      run_words[i] = 0;
      since_match[i] = 0;
      fifo_write[i] = 0;
      fifo_read[i] = 0;
    end
  end

  function automatic logic fill(input logic [15:0] word);
    return word == IDLE_WORD || word == TRAIN_WORD;
  endfunction

  function automatic void lose_lock();
    link_errors++;
    for (int i = 0; i < 2; i++) begin
      lane_trained[i] = 1'b0;
      run_words[i] = 0;
      since_match[i] = 0;
      fifo_read[i] = fifo_write[i];
    end
    link_up = 1'b0;
    aligned = 1'b0;
    peer_training = 1'b0;
    in_frame = 1'b0;
    lock_lost_ps = now();
    quiet_until_ps = now() + quiet_ns * 1000;
  endfunction

  // Port words, once both lanes have one
  function automatic void port_word(input logic [31:0] word, input longint first_bit);
    if (!in_frame) begin
      if (word == {IDLE_WORD, IDLE_WORD}) begin
        peer_training = 1'b0;
        last_fill = 1'b1;
      end else if (word == {TRAIN_WORD, TRAIN_WORD}) begin
        peer_training = 1'b1;
        last_fill = 1'b1;
      end else if (word[31:24] == SYNC && word[15:8] == SYNC && (link_up || last_fill)) begin
        peer_training = 1'b0;
        last_fill = 1'b0;
        in_frame = 1'b1;
        deskew_frame = !link_up;
        frame_index = 1;
        frame_length = int'(word[6:0]) + 1;
        collect_h0 = word;
        collect_start = first_bit;
        running_crc = crc_word(32'hFFFF_FFFF, word);
      end else begin
        lose_lock();
      end
      return;
    end

    if (frame_index == 1) begin
      collect_h1 = word;
      running_crc = crc_word(running_crc, word);
    end else if (frame_index < frame_length + 2) begin
      collect_slots[frame_index - 2] = word;
      running_crc = crc_word(running_crc, word);
    end else begin
      in_frame = 1'b0;

      // The deskew frame is discarded by the partner, but the bench still checks it
      if (deskew_frame) begin
        if (word != running_crc) begin
          lose_lock();
          return;
        end
        link_up = 1'b1;
        up_ps = now();
      end
      h0 = collect_h0;
      h1 = collect_h1;
      slots = collect_slots;
      crc = word;
      crc_ok = (word == running_crc);
      start_ps = collect_start;
      end_ps = first_bit + WORD_PS;
      frames++;
    end
    frame_index++;
  endfunction

  // Lane deskew: pair words whose first bits lie within half a word
  function automatic void pair_words();
    longint t0;
    longint t1;
    logic [31:0] word;
    while (aligned && fifo_read[0] != fifo_write[0] && fifo_read[1] != fifo_write[1]) begin
      t0 = fifo_time[0][fifo_read[0] % FIFO_DEPTH];
      t1 = fifo_time[1][fifo_read[1] % FIFO_DEPTH];
      if (t0 < t1 - WORD_PS / 2) begin
        fifo_read[0]++;
      end else if (t1 < t0 - WORD_PS / 2) begin
        fifo_read[1]++;
      end else begin
        word = {fifo_word[0][fifo_read[0] % FIFO_DEPTH], fifo_word[1][fifo_read[1] % FIFO_DEPTH]};
        fifo_read[0]++;
        fifo_read[1]++;
        port_word(word, (t0 < t1) ? t0 : t1);
      end
    end
  endfunction

  // Training of one lane. The first fill word fixes the word boundary, and every
  // later one must come exactly one lane word after the one before.
  function automatic void train_bit(input int i);
    if (now() < quiet_until_ps) begin
      run_words[i] = 0;
      return;
    end
    since_match[i]++;
    if (fill(shift[i])) begin
      run_words[i] = (run_words[i] > 0 && since_match[i] == 16) ? run_words[i] + 1 : 1;
      since_match[i] = 0;
      if (run_words[i] >= train_words) begin
        lane_trained[i] = 1'b1;
        bit_count[i] = 0;
      end
    end else if (since_match[i] == 16 && run_words[i] > 0) begin
      if (shift[i][15:8] == SYNC)
        fail($sformatf("port %0d: egress frame started while the partner's receiver trained (lane %0d, %0d us into its run)",
                       PORT, i, run_words[i] * WORD_PS / 1_000_000));
      run_words[i] = 0;
    end

    // Aligned once both lanes have trained, and deskew follows
    if (lane_trained[0] && lane_trained[1] && !aligned) begin
      aligned = 1'b1;
      in_frame = 1'b0;
      peer_training = 1'b0;
      last_fill = 1'b1;
      fifo_read[0] = fifo_write[0];
      fifo_read[1] = fifo_write[1];
      trainings++;
      trained_ps = now();
    end
  endfunction

  // Bits of one lane
  function automatic void lane_bit(input int i, input logic value, input longint bit_start);
    shift[i] = {shift[i][14:0], value};
    if (!lane_trained[i]) begin
      train_bit(i);
      return;
    end
    if (bit_count[i] == 0) word_first_bit[i] = bit_start;
    bit_count[i]++;
    if (bit_count[i] == 16) begin
      bit_count[i] = 0;
      fifo_word[i][fifo_write[i] % FIFO_DEPTH] = shift[i];
      fifo_time[i][fifo_write[i] % FIFO_DEPTH] = word_first_bit[i];
      fifo_write[i]++;

      // Words of a lane that trained first wait for the other lane's
      if (!aligned) fifo_read[i] = fifo_write[i];
      else if (fifo_write[i] - fifo_read[i] > FIFO_DEPTH - 2) lose_lock();
      pair_words();
    end
  endfunction

  // Clock recovery, one sample in the middle of each bit cell
  for (genvar i = 0; i < 2; i++) begin : gen_lane
    // Both edges are named because a plain @(lane[i]) on a port bit never
    // fires in Verilator 5
    always @(posedge lane[i] or negedge lane[i]) last_edge[i] = now();

    initial begin
      longint next_sample;
      next_sample = BIT_PS / 2;
      forever begin
        if (next_sample > now()) #(next_sample - now());
        lane_bit(i, lane[i] === 1'b1 && !egress_broken[PORT], now() - BIT_PS / 2);
        next_sample = last_edge[i] + BIT_PS / 2;
        if (next_sample < now() + BIT_PS / 2)
          next_sample += (now() + BIT_PS / 2 - next_sample + BIT_PS - 1) / BIT_PS * BIT_PS;
      end
    end
  end

endmodule


// Transmit side of the partner. A frame is started only while the partner's
// own receiver is aligned and the latest fill word it received is not TRAIN.
// In place of a frame it sends TRAIN while its receiver is not aligned and IDLE
// otherwise, and a frame already started is always finished.
module link_partner #(
  parameter int PORT = 0
) (
  output logic [1:0] lane_out,
  input  logic [1:0] lane_in
);

  import nx_ref_model::*;

  localparam int RING_WORDS = 64;
  localparam int LEAD_WORDS = 4;
  localparam int NOISE_WORDS = 8;

  logic [31:0] word_ring [RING_WORDS];
  int word_step [RING_WORDS];
  logic word_last [RING_WORDS];
  logic lane0 = 1'b0;
  logic lane1 = 1'b0;

  assign lane_out = {lane1, lane0};

  initial begin
    for (int i = 0; i < RING_WORDS; i++) begin
      word_ring[i] = {TRAIN_WORD, TRAIN_WORD};
      word_step[i] = -1;
      word_last[i] = 1'b0;
    end
  end

  // Receive side and its egress checks
  logic rx_link_up;
  logic rx_aligned;
  logic rx_peer_training;
  int rx_frames;
  int rx_link_errors;
  int rx_trainings;
  longint rx_lock_lost_ps;
  longint rx_trained_ps;
  longint rx_up_ps;
  logic [31:0] rx_h0;
  logic [31:0] rx_h1;
  logic [127:0][31:0] rx_slots;
  logic [31:0] rx_crc;
  logic rx_crc_ok;
  longint rx_start_ps;
  longint rx_end_ps;

  port_receiver #(.PORT(PORT)) receiver (
    .lane(lane_in), .link_up(rx_link_up), .aligned(rx_aligned), .peer_training(rx_peer_training),
    .frames(rx_frames), .link_errors(rx_link_errors), .trainings(rx_trainings),
    .lock_lost_ps(rx_lock_lost_ps), .trained_ps(rx_trained_ps), .up_ps(rx_up_ps), .h0(rx_h0),
    .h1(rx_h1), .slots(rx_slots), .crc(rx_crc), .crc_ok(rx_crc_ok), .start_ps(rx_start_ps),
    .end_ps(rx_end_ps)
  );

  always @(rx_frames)
    if (rx_frames > 0) check_egress(PORT, rx_h0, rx_h1, rx_slots, rx_crc, rx_start_ps);

  always @(rx_link_errors) begin
    if (rx_link_errors > 0) begin
      egress_link_errors[PORT]++;
      if (settled && strict_egress[PORT])
        fail($sformatf("port %0d egress link broke between frames", PORT));
    end
  end

  // Receiver state for the scenarios
  always @(rx_link_up or rx_aligned or rx_peer_training or rx_trainings or rx_lock_lost_ps) begin
    partner_link_up[PORT] = rx_link_up;
    partner_frames_allowed[PORT] = rx_aligned && !rx_peer_training;
    partner_trainings[PORT] = rx_trainings;
    partner_lock_lost_ps[PORT] = rx_lock_lost_ps;
    partner_trained_ps[PORT] = rx_trained_ps;
    partner_up_ps[PORT] = rx_up_ps;
  end

  // Word generator, LEAD_WORDS ahead of the lanes
  int next_step = 0;
  logic in_frame = 1'b0;
  int frame_step;
  int frame_words;
  int frame_position;
  int noise_left = 0;
  logic [31:0] frame_buffer [131];

  // Extra frames after a faulty one: copies of it, a few IDLE words later. Their
  // end is not recorded as the step's ingress end.
  localparam int REPEAT_IDLE_WORDS = 4;
  int repeats_left = 0;
  longint repeat_word = 0;
  logic frame_repeat = 1'b0;

  // A late frame starts some words after its time, past the skew window or with its
  // header after its step has closed
  localparam int LATE_WORDS = 10;
  localparam int VERY_LATE_EXTRA_WORDS = 16;
  int delayed_step = -1;
  longint delayed_word = 0;

  // Wrong lengths beyond one slot. A short or long frame takes the length given here in
  // place of L - 1 or L + 1. A frame that long ends after the skew window by design, so
  // its end does not count as the step's ingress end.
  int short_length = 0;
  int long_length = 0;
  logic end_unrecorded = 1'b0;

  initial begin
    void'($value$plusargs($sformatf("partner%0d_short_length=%%d", PORT), short_length));
    void'($value$plusargs($sformatf("partner%0d_long_length=%%d", PORT), long_length));
  end

  function automatic int faulty_length(input int length, input int fault);
    if (fault == FAULT_SHORT) return (short_length > 0) ? short_length : length - 1;
    if (fault == FAULT_LONG) return (long_length > 0) ? long_length : length + 1;
    return length;
  endfunction

  // Spoilt frames after a hold
  // The first frame after the partner's frames were held is the image's deskew
  // frame. Resumes are counted from 0 at power-up, and +partnerN_resume_fault
  // (drop or crc) spoils resume_count of them from resume_first on.
  int resume_fault = FAULT_NONE;
  int resume_first = 1;
  int resume_count = 1;
  int resumes = 0;
  logic frames_held = 1'b1;
  longint resume_fault_ps = -1;

  initial begin
    string kind;
    #(1);
    if ($value$plusargs($sformatf("partner%0d_resume_fault=%%s", PORT), kind)) begin
      if (kind == "drop") resume_fault = FAULT_DROP;
      else if (kind == "crc") resume_fault = FAULT_CRC;
      else fail($sformatf("partner %0d: no resume fault called %s", PORT, kind));
    end
    void'($value$plusargs($sformatf("partner%0d_resume_first=%%d", PORT), resume_first));
    void'($value$plusargs($sformatf("partner%0d_resume_count=%%d", PORT), resume_count));
  end

  // Lanes whose word boundary slips by one bit per word, set by the bench. Each
  // lane word goes out rotated by its word number, as from a serialiser that
  // drops one bit of every word.
  logic [1:0] slip_lanes = 2'b00;

  function automatic logic [15:0] rotate_lane(input logic [15:0] value, input int bits);
    if (bits == 0) return value;
    return (value << bits) | (value >> (16 - bits));
  endfunction

  function automatic void build_frame(input int step, input int fault);
    int r;
    int phase;
    int cycle;
    int length;
    logic [31:0] crc_value;
    logic [27:0] label;
    r = ring(step);
    length = plan_length[r];
    phase = plan_phase[r];
    cycle = plan_cycle[r];
    if (fault == FAULT_PHASE) phase = (phase + 1) % PHASES;
    if (fault == FAULT_CYCLE) cycle = cycle + 5;
    length = faulty_length(length, fault);
    end_unrecorded = fault == FAULT_LONG && long_length > 0;
    if (length < 1 || length > SLOTS) begin
      fail($sformatf("port %0d step %0d: no frame of %0d slots", PORT, step, length));
      length = plan_length[r];
    end
    if (fault == FAULT_RENUMBERED) begin
      label = moved_label(step, numbering_offset[PORT]);
      phase = int'(label[27:24]);
      cycle = int'(label[23:0]);
    end

    // A repeat of the previous step's header gives the cycle one frame too many
    if (fault == FAULT_COUNT && step > 0) begin
      phase = plan_phase[ring(step - 1)];
      cycle = plan_cycle[ring(step - 1)];
    end
    frame_buffer[0] = {SYNC, 4'(phase), 4'b0000, SYNC, 1'b0, 7'(length - 1)};
    frame_buffer[1] = {8'h00, 24'(cycle)};
    ingress_label[r][PORT] = {4'(phase), 24'(cycle)};
    for (int s = 0; s < length; s++) begin
      frame_buffer[2 + s] = payload(PORT, step, s);
      ingress_value[r][PORT][s] = frame_buffer[2 + s];
    end
    crc_value = 32'hFFFF_FFFF;
    for (int i = 0; i < length + 2; i++) crc_value = crc_word(crc_value, frame_buffer[i]);
    if (fault == FAULT_CRC) crc_value = crc_value ^ 32'h0000_0100;
    frame_buffer[length + 2] = crc_value;
    frame_words = length + 3;
    frame_position = 0;
    frame_step = step;
    in_frame = 1'b1;
    ingress_sent[r][PORT] = 1'b1;
    ingress_good[r][PORT] = (fault == FAULT_NONE || fault == FAULT_EXTRA || fault == FAULT_EXTRA2);
    frame_repeat = 1'b0;
    repeats_left = (fault == FAULT_EXTRA) ? 1 : (fault == FAULT_EXTRA2) ? 2 : 0;
  endfunction

  function automatic void build_script_frame(input int i);
    int step;
    int length;
    int r;
    logic [27:0] label;
    logic [31:0] crc_value;
    step = script_step[PORT][i];
    length = script_length[PORT][i];
    label = script_label[PORT][i];
    frame_buffer[0] = {SYNC, label[27:24], 4'b0000, SYNC, 1'b0, 7'(length - 1)};
    frame_buffer[1] = {8'h00, label[23:0]};
    for (int s = 0; s < length; s++) frame_buffer[2 + s] = payload(PORT, (step >= 0) ? step : RING + i, s);
    crc_value = 32'hFFFF_FFFF;
    for (int k = 0; k < length + 2; k++) crc_value = crc_word(crc_value, frame_buffer[k]);
    if (script_bad_crc[PORT][i]) crc_value = crc_value ^ 32'h0000_0100;
    frame_buffer[length + 2] = crc_value;
    frame_words = length + 3;
    frame_position = 0;
    frame_step = (step >= 0) ? step : 0;
    in_frame = 1'b1;
    frame_repeat = 1'b0;
    repeats_left = 0;
    end_unrecorded = step < 0;
    if (step >= 0) begin
      r = ring(step);
      ingress_sent[r][PORT] = 1'b1;
      ingress_good[r][PORT] = !script_bad_crc[PORT][i];
      ingress_label[r][PORT] = label;
      for (int s = 0; s < length; s++) ingress_value[r][PORT][s] = frame_buffer[2 + s];
    end
  endfunction

  // Word between frames, with bit 32 set where a frame may start. A testbench can
  // force frames out regardless of the link state for a while, against the rules.
  function automatic logic [32:0] gap_word();
    if (now() < frames_forced_until_ps[PORT]) return {1'b1, IDLE_WORD, IDLE_WORD};
    if (!rx_aligned) return {1'b0, TRAIN_WORD, TRAIN_WORD};
    return {!rx_peer_training, IDLE_WORD, IDLE_WORD};
  endfunction

  function automatic void prepare_word(input longint n);
    int slot;
    int r;
    int fault;
    logic [32:0] gap;
    logic frames_allowed;
    slot = int'(n % RING_WORDS);
    gap = gap_word();
    frames_allowed = gap[32];
    if (!frames_allowed) frames_held = 1'b1;
    word_ring[slot] = gap[31:0];
    word_step[slot] = -1;
    word_last[slot] = 1'b0;

    if (noise_left > 0) begin
      word_ring[slot] = $urandom;
      noise_left--;
      return;
    end

    if (!in_frame && repeats_left > 0 && n >= repeat_word) begin
      repeats_left--;
      frame_position = 0;
      frame_repeat = 1'b1;
      in_frame = 1'b1;
      ensure_planned(next_step);
      if (plan_start_word[ring(next_step)] < n + frame_words)
        fail($sformatf("port %0d: repeated frame of step %0d runs into step %0d", PORT, frame_step, next_step));
    end

    if (!in_frame && script_next[PORT] < script_count[PORT] &&
        n >= script_word[PORT][script_next[PORT] % SCRIPT_FRAMES]) begin
      build_script_frame(script_next[PORT] % SCRIPT_FRAMES);
      script_next[PORT]++;
    end

    if (!in_frame && delayed_step >= 0 && n >= delayed_word) begin
      build_frame(delayed_step, plan_fault[ring(delayed_step)][PORT]);
      delayed_step = -1;
    end

    if (!in_frame && first_start_word >= 0 && programs_loaded > 0) begin
      ensure_planned(next_step);
      while (plan_start_word[ring(next_step)] < n) begin
        next_step++;
        ensure_planned(next_step);
      end
      r = ring(next_step);
      if (plan_start_word[r] == n) begin
        fault = plan_fault[r][PORT];
        if (frames_held && frames_allowed && frames_enabled[PORT] && fault != FAULT_MISSING &&
            fault != FAULT_SILENT) begin
          frames_held = 1'b0;
          if (resume_fault != FAULT_NONE && resumes >= resume_first && resumes < resume_first + resume_count) begin
            fault = resume_fault;
            resume_fault_ps = n * WORD_PS + port_skew_ps[PORT];
          end
          resumes++;
        end

        // A frame due while the link does not allow it is dropped, not delayed
        if (!frames_enabled[PORT] || fault == FAULT_MISSING || fault == FAULT_SILENT ||
            !frames_allowed) begin
          next_step++;
        end else if (fault == FAULT_DROP) begin
          noise_left = NOISE_WORDS - 1;
          word_ring[slot] = $urandom;
          next_step++;
          return;
        end else if (fault == FAULT_LATE || fault == FAULT_VERY_LATE) begin
          delayed_step = next_step;
          delayed_word = n + ((fault == FAULT_LATE) ? LATE_WORDS : plan_length[r] + 3 + VERY_LATE_EXTRA_WORDS);
          next_step++;
          ensure_planned(next_step);
          if (plan_start_word[ring(next_step)] < delayed_word + plan_length[r] + 3)
            fail($sformatf("port %0d: late frame of step %0d runs into step %0d", PORT, delayed_step, next_step));
        end else begin
          build_frame(next_step, fault);
          next_step++;
          if (fault == FAULT_LONG) begin
            ensure_planned(next_step);
            if (plan_start_word[ring(next_step)] < n + frame_words)
              fail($sformatf("port %0d: long frame of step %0d runs into step %0d", PORT, frame_step, next_step));
          end
        end
      end
    end

    if (in_frame) begin
      word_ring[slot] = frame_buffer[frame_position];
      word_step[slot] = frame_step;
      frame_position++;
      if (frame_position == frame_words) begin
        word_last[slot] = !frame_repeat && !end_unrecorded;
        in_frame = 1'b0;
        partner_frames_sent[PORT]++;
        repeat_word = n + 1 + (frame_repeat ? 0 : REPEAT_IDLE_WORDS);
      end
    end
  endfunction

  initial begin
    longint n;
    longint t;
    n = 0;
    forever begin
      t = n * WORD_PS + port_skew_ps[PORT] - LEAD_WORDS * WORD_PS;
      if (t > now()) #(t - now());
      prepare_word(n);
      partner_word_now[PORT] = n - LEAD_WORDS;
      n++;
    end
  end

  // Slow phase drift, a triangle wave with its own phase per port
  function automatic longint drift_at(input longint t);
    longint position;
    longint half;
    if (drift_amplitude_ps == 0) return 0;
    half = drift_period_ps / 2;
    position = (t + PORT * drift_period_ps / PORTS) % drift_period_ps;
    if (position < half) return -drift_amplitude_ps + 2 * drift_amplitude_ps * position / half;
    return drift_amplitude_ps - 2 * drift_amplitude_ps * (position - half) / half;
  endfunction

  // Lane serialisers, most significant bit first
  for (genvar i = 0; i < 2; i++) begin : gen_lane
    initial begin
      longint b;
      longint t;
      longint w;
      int j;
      logic [31:0] word;
      logic [15:0] half;
      b = 0;
      forever begin
        t = b * BIT_PS + port_skew_ps[PORT] + lane_offset_ps[PORT][i];
        t = t + drift_at(t);
        if (t > now()) #(t - now());
        w = b / 16;
        j = int'(b % 16);
        word = word_ring[w % RING_WORDS];
        half = (i == 0) ? word[31:16] : word[15:0];
        if (slip_lanes[i]) half = rotate_lane(half, int'(w % 16));
        if (i == 0) lane0 = half[15 - j] && !ingress_broken[PORT];
        else        lane1 = half[15 - j] && !ingress_broken[PORT];
        if (j == 15 && word_last[w % RING_WORDS]) begin
          if (ingress_end_ps[ring(word_step[w % RING_WORDS])][PORT] < now() + BIT_PS)
            ingress_end_ps[ring(word_step[w % RING_WORDS])][PORT] = now() + BIT_PS;
        end
        b++;
      end
    end
  end

endmodule
