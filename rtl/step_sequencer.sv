// Step sequencer of the core domain
//
// Steps are numbered mod 8 and live in a four-entry table indexed by step mod 4, which is
// also the step's egress region. Each port's header records are attached to steps in
// arrival order, and each expander starts the steps in order with its own frame's base.
// The oldest step closes on its skew window, is voted on for acquisition, drained and
// published to the framers. Decisions that fan out widely (record pop, window close,
// deadline, retire, start, abort, region clear) are made from registers into a register and
// take effect one cycle later, so none of them chains into another within a cycle.
module step_sequencer
  import nx_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  rst_board_core,

  // Frame trackers
  input  logic [7:0]            link_up,
  input  logic [7:0]            record_valid,
  input  logic [7:0][8:0]       record_base,
  input  logic [7:0][3:0]       record_phase,
  input  logic [7:0][7:0]       record_length,
  input  logic [7:0][23:0]      record_cycle,
  input  logic [7:0]            record_ended,
  input  logic [7:0]            record_crc_ok,
  output logic [7:0]            record_pop,
  input  logic [7:0]            frame_end,
  input  logic [7:0]            frame_crc_ok,
  input  logic [7:0]            record_overflow,

  // Framers, link domain
  input  logic [7:0]            tx_active,
  input  logic [7:0][2:0]       tx_sent_gray,

  // Program tables, quasi-static. Lengths are looked up by phase in both halves.
  output logic [3:0]            lookup_phase,
  input  logic [1:0][7:0]       lookup_length,
  output logic [3:0]            rename_phase,
  input  logic [1:0][7:0]       rename_length,
  input  logic [1:0][4:0]       phase_count,

  // Copy engine
  output logic [7:0]            start,
  output logic [7:0]            start_expand,
  output logic [7:0][3:0]       start_phase,
  output logic [7:0]            start_half,
  output logic [7:0][1:0]       start_region,
  output logic [7:0][8:0]       start_base,
  output logic [7:0]            abort,
  input  logic [7:0]            idle,
  input  logic [7:0]            done,
  input  logic [7:0]            parity_error,
  output logic                  clear_start,
  output logic [1:0]            clear_region,
  output logic [7:0]            clear_length,
  input  logic                  clear_busy,

  // Publication
  output logic                  ready_toggle,
  output logic [1:0]            ready_region,
  output step_header_t [3:0]    step_header,

  // Control and status
  input  logic                  swap_request,
  input  logic                  swap_cancelled_clear,
  output logic                  active_half,
  output logic                  swap_pending,
  output logic                  swap_cancelled,
  output logic                  acquired,
  output logic [7:0]            live,
  output logic [7:0]            framer_active,
  output logic [3:0]            expect_phase,
  output logic [23:0]           expect_cycle,

  // Counter events
  output logic [7:0]            event_frame,
  output logic [7:0]            event_crc_error,
  output logic [7:0]            event_flush,
  output logic [7:0]            event_drop,
  output logic [7:0]            event_count_error,
  output logic                  event_step,
  output logic                  event_late,
  output logic                  event_parity
);

  localparam int WINDOW = SKEW_WINDOW_CYCLES;
  localparam int DEADLINE = DEADLINE_CYCLES;
  localparam int SWAP_RELEASE = 8;
  localparam int HOLD = 15;
  localparam int EGRESS_CYCLES = 74;

  function automatic logic [27:0] next_expect(input logic [3:0] phase, input logic [23:0] cycle,
                                              input logic [3:0] last);
    if (phase >= last) return {4'd0, cycle + 24'd1};
    return {phase + 4'd1, cycle};
  endfunction

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) total = total + 4'(bits[i]);
    return total;
  endfunction

  // ---------------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------------

  // Step pointers
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] clear_next;

  // Context table
  logic [3:0]  context_valid;
  logic [3:0]  context_expect;
  logic [3:0]  context_half;
  logic [2:0]  context_step [4];
  logic [3:0]  context_phase [4];
  logic [23:0] context_cycle [4];
  logic [7:0]  context_length [4];
  logic [3:0]  context_next_phase [4];
  logic [3:0]  cleared;
  logic [3:0]  closing;
  logic [3:0]  closing_quiet;
  logic [3:0]  closing_ports;
  logic        acquire_ports;
  logic        acquire_entries;
  logic        lose_ports;
  logic        lose_entries;
  logic [3:0]  closed;
  logic [3:0]  late;
  logic [3:0]  parity;

  // Window and deadline per step
  logic [3:0]  hard_open;
  logic [3:0]  hard_count [4];
  logic [3:0]  soft_open;
  logic [3:0]  soft_count [4];
  logic [6:0]  end_count [4];

  // Frames per step and port
  logic [7:0]  has_record [4];
  logic [7:0]  matched [4];
  logic [7:0]  ended [4];
  logic [7:0]  crc_good [4];
  logic [7:0]  dropped [4];
  logic [7:0]  good [4];
  logic [7:0]  finished [4];
  logic [7:0]  off_step [4];
  logic [7:0]  early_vote [4];
  logic [7:0]  candidate_flags [4];

  // Per port
  logic [2:0]  attach_step [8];
  logic [3:0]  attach_at [8];
  logic [7:0]  attach_tail;
  logic [3:0]  expander_at [8];
  logic [7:0]  expander_tail;
  logic [7:0]  ahead;
  logic [7:0]  open_valid;
  logic [2:0]  open_step [8];
  logic [2:0]  expander_step [8];
  logic [7:0]  busy;
  logic [2:0]  busy_step [8];
  logic [7:0]  expanding;
  logic [7:0]  aborting;
  logic [7:0]  link_seen;
  logic [7:0]  flush_all_last;
  logic [7:0]  flushed;
  logic [7:0]  ahead_held;
  logic [7:0]  open_ahead;
  logic [7:0]  stale_open;
  logic [2:0]  stale_step [8];
  logic [7:0]  stale_ended;
  logic [7:0]  record_held;
  logic [7:0]  heard;
  logic [7:0]  silent;
  logic [7:0]  counted;

  // Each port keeps its own copy of the context it attaches to, loaded from a rotating
  // broadcast of the table. The steps either side of a context follow from its phase, so
  // their cycles are not kept.
  logic [1:0]  broadcast_entry;
  logic        broadcast_valid;
  logic [2:0]  broadcast_step;
  logic        broadcast_expect;
  logic [3:0]  broadcast_phase;
  logic [7:0]  broadcast_length;
  logic [23:0] broadcast_cycle;
  logic [3:0]  broadcast_next_phase;
  logic [7:0]  copy_valid;
  logic [7:0]  copy_drop;
  logic [7:0]  copy_expect;
  logic [3:0]  copy_phase [8];
  logic [7:0]  copy_length [8];
  logic [23:0] copy_cycle [8];
  logic [3:0]  copy_next_phase [8];

  // Running expectation, for the next context to be made
  logic [3:0]  run_phase;
  logic [23:0] run_cycle;
  logic        run_fresh;
  logic [2:0]  catch_up_left;
  logic [2:0]  catch_up_step;

  // Oldest step
  logic        late_hit;
  logic [1:0]  late_trail;
  logic        retire;
  logic        retired_last;
  logic [3:0]  vote_count [4];
  logic [3:0]  vote_records [4];
  logic [3:0]  vote_expect;
  logic [3:0]  vote_total;
  logic [3:0]  counted_total;

  // Vote on the oldest step
  logic [3:0]  vote_index;
  logic        vote_found;
  logic        vote_reacquire;
  logic        vote_valid_a;
  logic        vote_valid_b;
  logic [27:0] vote_candidate_a;
  logic [27:0] vote_candidate_b;
  logic [7:0]  vote_agree_b;
  logic [3:0]  vote_phase;
  logic [23:0] vote_cycle;
  logic        vote_differs_b;
  logic        head_has_expect;

  // Region clear
  typedef enum logic [1:0] {CLEAR_IDLE, CLEAR_ISSUED, CLEAR_WAIT} clear_state_t;
  clear_state_t clear_state;
  logic [2:0]   clear_step;

  // Swap
  logic        swap_named;
  logic [2:0]  swap_step;
  logic        new_half;
  logic        swap_acknowledged;
  logic [3:0]  swap_release_count;
  logic        rename_hold;
  logic        rename_go;

  // Publication and framer release, board reset only
  logic [7:0]  active_sync;
  logic [7:0]  active_seen;
  logic [23:0] sent_gray_sync;
  logic [23:0] sent_gray_late;
  logic [2:0]  sent [8];
  logic [2:0]  sent_seen [8];
  logic [7:0]  sent_event;
  logic [3:0]  region_owed [8];
  logic [1:0]  oldest_owed [8];
  logic [8:0]  spacing_count;
  logic [8:0]  spacing_target;
  logic [7:0]  head_length;
  logic [8:0]  head_spacing;

  // ---------------------------------------------------------------------------------
  // Step arithmetic
  // ---------------------------------------------------------------------------------

  logic [2:0] depth;
  logic [1:0] head_entry;
  logic [1:0] tail_entry;
  logic [1:0] newest_entry;
  logic [3:0] entry_live;

  assign depth = tail - head;

  // After a core reset the steps go on from the region after the last one published, which
  // is the one published longest ago. The clear ahead then takes the region after that,
  // which every framer has sent by the release. Numbered from 0, it could be the region of
  // a long frame still going out, and hold the first start for up to a frame.
  logic [2:0] reset_step;

  assign reset_step = {1'b0, 2'(ready_region + 2'd1)};

  assign head_entry = head[1:0];
  assign tail_entry = tail[1:0];
  assign newest_entry = 2'(tail - 3'd1);
  assign entry_live = context_valid;

  // ---------------------------------------------------------------------------------
  // Framer crossings and region release
  // ---------------------------------------------------------------------------------

  // Board reset for the registers below that take it synchronously. Its synchroniser sits
  // by the oscillator logic, so we register it here to keep that route out of the
  // sequencer's logic paths. It releases one core edge later, long before the core reset.
  logic rst_board_sequencer;

  always_ff @(posedge clk_core) rst_board_sequencer <= rst_board_core;

  cdc_sync #(.WIDTH(8)) active_crossing (
    .clk(clk_core), .rst(rst_board_sequencer), .d(tx_active), .q(active_sync)
  );

  cdc_sync #(.WIDTH(24)) sent_crossing (
    .clk(clk_core), .rst(rst_board_sequencer), .d(tx_sent_gray), .q(sent_gray_sync)
  );

  // The count takes one more flop, so that a framer reset shows active low first
  always_ff @(posedge clk_core) begin
    if (rst_board_sequencer) begin
      sent_gray_late <= '0;
      active_seen <= '0;
    end else begin
      sent_gray_late <= sent_gray_sync;
      active_seen <= active_sync;
    end
  end

  logic [7:0] active_rise;

  assign active_rise = active_sync & ~active_seen;
  assign framer_active = active_sync;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sent[p][2] = sent_gray_late[3 * p + 2];
      sent[p][1] = sent_gray_late[3 * p + 2] ^ sent_gray_late[3 * p + 1];
      sent[p][0] = sent_gray_late[3 * p + 2] ^ sent_gray_late[3 * p + 1] ^ sent_gray_late[3 * p];
    end
  end

  // Each framer owes the regions it was given and has not sent yet. It sends them in
  // step order, so every change of its sent count releases its oldest owed region, one
  // cycle after the change is seen.
  function automatic logic [1:0] next_owed(input logic [3:0] owed, input logic [1:0] from);
    logic [1:0] found;
    logic [1:0] region;
    found = from;
    for (int i = 3; i >= 0; i--) begin
      region = from + 2'(i);
      if (owed[region]) found = region;
    end
    return found;
  endfunction

  logic [3:0] region_free;
  logic [3:0] owed_after_send [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      owed_after_send[p] = region_owed[p];
      if (sent_event[p]) owed_after_send[p][oldest_owed[p]] = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      region_free[r] = 1'b1;
      for (int p = 0; p < 8; p++)
        if (active_sync[p] && region_owed[p][r]) region_free[r] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------
  // Record attachment
  // ---------------------------------------------------------------------------------

  // Records are matched on content as well as order. A record of any earlier step is a
  // late or extra frame and is dropped, and the next record is tried on the same step, so
  // a port whose records fell behind catches up within one step. A record that belongs
  // to the following step means the port sent nothing for this one. Its header can
  // arrive inside this step's window, so without this rule the port would stay one step
  // out of line for good.
  // The comparisons take one cycle and the pop decision a second, so the pop and its
  // effects run from registers. The record stays at the head of the tracker until the
  // pop, so the comparisons still describe it then. The tracker's copy of the new head
  // and the cycle difference are ready a cycle after a pop or a copy load, and no
  // comparison is taken before.
  // A context follows the one before it, so the previous and the next step are in the
  // same cycle or one cycle away, and which of the two follows from the phase (phase 0
  // starts a cycle). One subtraction per port then serves all three comparisons.
  logic [7:0] checked;
  logic [7:0] popped;
  logic [7:0] copy_load;
  logic [7:0] copy_loaded;
  logic [7:0] check_match;
  logic [7:0] check_stale;
  logic [7:0] check_prior;
  logic [7:0] check_ahead;
  logic [7:0] take;
  logic [7:0] pop_next;
  logic [7:0] ahead_next;
  logic [1:0] attach_entry [8];
  logic [3:0] entry_shut;

  logic [23:0] cycle_difference [8];
  logic [7:0]  same_cycle;
  logic [7:0]  next_cycle;
  logic [7:0]  prior_cycle;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) cycle_difference[p] <= record_cycle[p] - copy_cycle[p];
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      same_cycle[p] = cycle_difference[p] == 24'd0;
      next_cycle[p] = cycle_difference[p] == 24'd1;
      prior_cycle[p] = cycle_difference[p] == 24'hFF_FFFF;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      checked <= '0;
      popped <= '0;
      copy_loaded <= '0;
    end else begin
      popped <= record_pop;
      copy_loaded <= copy_load;
      for (int p = 0; p < 8; p++) begin
        checked[p] <= record_valid[p] && copy_valid[p] && !copy_drop[p] && !record_pop[p]
          && !popped[p] && !copy_loaded[p] && !take[p];
        check_match[p] <= copy_expect[p] && record_phase[p] == copy_phase[p]
          && record_length[p] == copy_length[p] && same_cycle[p];
        check_stale[p] <= copy_expect[p]
          && (prior_cycle[p] || (same_cycle[p] && record_phase[p] < copy_phase[p]));
        check_prior[p] <= prior_cycle[p];
        check_ahead[p] <= copy_expect[p] && record_phase[p] == copy_next_phase[p]
          && (copy_next_phase[p] == 4'd0 ? next_cycle[p] : same_cycle[p]);
      end
    end
  end

  // One-hot copies of the attach and expander entries, and whether each pointer is at the
  // tail, kept beside the step pointers for the wide decisions
  logic [7:0] leave;
  logic [7:0] start_now;
  logic       create;

  // A pointer is at the tail after this cycle when its step plus its move equals the tail
  // plus the create. The three compares of the registers alone are kept wires, so the move
  // and the create, which come late, meet them only in the last LUTs.
  (* keep *) logic [7:0] attach_even;
  (* keep *) logic [7:0] attach_up;
  (* keep *) logic [7:0] attach_down;
  (* keep *) logic [7:0] expander_even;
  (* keep *) logic [7:0] expander_up;
  (* keep *) logic [7:0] expander_down;

  for (genvar p = 0; p < 8; p++) begin : tail_compare
    assign attach_even[p]   = attach_step[p] == tail;
    assign attach_up[p]     = attach_step[p] + 3'd1 == tail;
    assign attach_down[p]   = attach_step[p] == tail + 3'd1;
    assign expander_even[p] = expander_step[p] == tail;
    assign expander_up[p]   = expander_step[p] + 3'd1 == tail;
    assign expander_down[p] = expander_step[p] == tail + 3'd1;
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (rst_core) begin
        attach_at[p] <= 4'd1 << reset_step[1:0];
        expander_at[p] <= 4'd1 << reset_step[1:0];
        attach_tail[p] <= 1'b1;
        expander_tail[p] <= 1'b1;
      end else begin
        if (leave[p]) attach_at[p] <= {attach_at[p][2:0], attach_at[p][3]};
        if (start_now[p]) expander_at[p] <= {expander_at[p][2:0], expander_at[p][3]};
        attach_tail[p] <= leave[p] == create ? attach_even[p] : leave[p] ? attach_up[p] : attach_down[p];
        expander_tail[p] <= start_now[p] == create ? expander_even[p]
                          : start_now[p] ? expander_up[p] : expander_down[p];
      end
    end
  end

  // A closing step takes no new record, and neither does the newest step while a rename
  // is decided
  always_comb begin
    for (int r = 0; r < 4; r++) entry_shut[r] = closed[r] || closing[r];
    for (int p = 0; p < 8; p++) begin
      attach_entry[p] = attach_step[p][1:0];
      take[p] = checked[p] && record_valid[p] && link_up[p] && !(|((closed | closing_ports) & attach_at[p]))
        && !record_held[p] && !((rename_hold || rename_go) && attach_entry[p] == newest_entry);
      ahead_next[p] = take[p] && !check_match[p] && check_ahead[p];
      pop_next[p] = take[p] && !ahead_next[p];
    end
  end

  logic [7:0] pop_matched;
  logic [3:0] pop_entry [8];
  logic [3:0] pop_matched_entry [8];

  // The entry of a pop is registered with it, one-hot. A port cannot move on to its next
  // step in the cycle of a pop decision, because the take found its step open and no
  // earlier pop or ahead record in flight.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      record_pop <= '0;
      pop_matched <= '0;
      ahead <= '0;
      for (int p = 0; p < 8; p++) begin
        pop_entry[p] <= '0;
        pop_matched_entry[p] <= '0;
      end
    end else begin
      record_pop <= pop_next;
      pop_matched <= pop_next & check_match;
      ahead <= ahead_next;
      for (int p = 0; p < 8; p++) begin
        pop_entry[p] <= {4{pop_next[p]}} & attach_at[p];
        pop_matched_entry[p] <= {4{pop_next[p] && check_match[p]}} & attach_at[p];
      end
    end
  end

  logic [7:0] attach;
  logic [7:0] discard;
  logic [7:0] ahead_now;
  logic [7:0] attach_match;
  logic [3:0] pop_into;
  logic [3:0] pop_matched_into;

  // A pop decided with the record present still finds it, because only a link drop
  // empties the tracker and the pop then waits for link up
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      attach[p] = record_pop[p] && link_up[p] && !check_stale[p];
      discard[p] = record_pop[p] && link_up[p] && check_stale[p];
      ahead_now[p] = ahead[p] && link_up[p];
      attach_match[p] = check_match[p];
    end
    for (int r = 0; r < 4; r++) begin
      pop_into[r] = 1'b0;
      pop_matched_into[r] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (pop_entry[p][r]) pop_into[r] = 1'b1;
        if (pop_matched_entry[p][r]) pop_matched_into[r] = 1'b1;
      end
    end
  end

  logic [27:0] vote_header [8];
  logic [27:0] vote_header_held [8];

  // ---------------------------------------------------------------------------------
  // Frame ends and the skew window
  // ---------------------------------------------------------------------------------

  logic [7:0] attach_end [4];
  logic [7:0] later_end [4];
  logic [7:0] early_seen [4];
  logic [7:0] early_now [4];
  logic [7:0] early_good_seen [4];
  logic [7:0] early_good_now [4];
  logic [7:0] early_port_now;
  logic [3:0] prior_open;
  logic [7:0] end_seen [4];
  logic [7:0] end_bad_seen [4];
  logic [7:0] end_now [4];
  logic [1:0] end_any [4];
  logic [7:0] end_bad_now [4];
  logic [7:0] match_end_bits [4];
  logic [7:0] match_end_seen_bits [4];
  logic [3:0] match_end_now;
  logic [3:0] any_end_now;
  logic [3:0] outstanding;
  logic [3:0] window_due;
  logic [3:0] prior_closed;
  logic [3:0] close_next;
  logic [7:0] drop_now [4];
  logic [7:0] gone [4];
  logic [3:0] stranded;
  logic [3:0] stranded_unlinked;
  logic       lose_now;

  // Frame ends take effect one cycle after they are seen, the same for every port, which
  // keeps record attachment out of the window logic. An end seen as its step closes is
  // too late and is not taken.
  // The frame of a port that left a step as ahead must end after that step has closed,
  // and when its own step is the longer one, also after three cycles per slot of the
  // difference (early_hold). An earlier end belongs to a frame sent in the step it left
  // under a wrong header. It would open its own step's window a whole frame early and
  // close it before the other ports' frames end, so it opens nothing and drops the port
  // from its step instead. The closed state of the step before is taken from a register,
  // a cycle late.
  logic [8:0] early_hold [4];

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++) prior_open[r] <= !prior_closed[r] || early_hold[r] != 9'd0;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 8; p++) begin
        early_seen[r][p] = prior_open[r]
          && ((attach[p] && attach_at[p][r] && record_ended[p] && ahead_held[p])
              || (frame_end[p] && open_valid[p] && open_step[p][1:0] == 2'(r) && open_ahead[p]
                  && !dropped[r][p]));
        early_good_seen[r][p] = early_seen[r][p]
          && (attach[p] && attach_at[p][r] ? record_crc_ok[p] : frame_crc_ok[p]);
        attach_end[r][p] = attach[p] && attach_at[p][r] && record_ended[p]
                           && !(ahead_held[p] && prior_open[r]);
        later_end[r][p] = frame_end[p] && open_valid[p] && open_step[p][1:0] == 2'(r)
                          && !dropped[r][p] && !(open_ahead[p] && prior_open[r]);
        end_seen[r][p] = attach_end[r][p] || later_end[r][p];
        end_bad_seen[r][p] = (attach_end[r][p] && !record_crc_ok[p])
                             || (later_end[r][p] && !frame_crc_ok[p]);
        match_end_seen_bits[r][p] = (((attach_end[r][p] && attach_match[p])
                                      || (later_end[r][p] && matched[r][p])) && !end_bad_seen[r][p])
                                    || (end_seen[r][p] && !context_expect[r]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++) begin
      if (rst_core) begin
        end_now[r] <= '0;
        end_any[r] <= '0;
        end_bad_now[r] <= '0;
        match_end_bits[r] <= '0;
        early_now[r] <= '0;
        early_good_now[r] <= '0;
      end else if (closed[r] || closing[r]) begin
        end_now[r] <= '0;
        end_any[r] <= '0;
        end_bad_now[r] <= '0;
        match_end_bits[r] <= '0;
        early_now[r] <= '0;
        early_good_now[r] <= '0;
      end else begin
        end_now[r] <= end_seen[r];
        end_any[r] <= {|end_seen[r][7:4], |end_seen[r][3:0]};
        end_bad_now[r] <= end_bad_seen[r];
        match_end_bits[r] <= match_end_seen_bits[r];
        early_now[r] <= early_seen[r];
        early_good_now[r] <= early_good_seen[r];
      end
    end
  end

  // The ends are registered per port and only ORed where the window counters use them.
  // Any end of a step also has its own register, in two halves, for the counters and flags
  // that restart on it.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      match_end_now[r] = |match_end_bits[r];
      any_end_now[r] = |end_any[r];
    end
  end

  // The close is decided a cycle ahead, at a count of WINDOW - 1, so that it still lands
  // on the cycle in which the count reaches WINDOW. Only a matched end with a good CRC
  // opens the hard window. Without one the window also waits for the outstanding frames
  // (a record being popped now counts as one) and for more than half of the counted ports
  // to have ended a frame in the step or left it, so that a stray frame while the boards
  // pause does not close the step on them. With no counted port left, as when every link
  // is lost inside a frame, the window closes on its count.
  logic [3:0] closed_before;
  logic [3:0] settled_majority;

  assign closed_before = {closed[2:0], closed[3]};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      outstanding[r] = |(has_record[r] & (matched[r] | {8{!context_expect[r]}})
                         & ~ended[r] & ~end_now[r] & ~dropped[r]);

      window_due[r] = hard_open[r] ? hard_count[r] >= 4'(WINDOW - 1)
        : soft_open[r] && soft_count[r] >= 4'(WINDOW - 1) && !outstanding[r] && !pop_into[r]
          && settled_majority[r];
      prior_closed[r] = 2'(r) == head_entry || closed_before[r];
      close_next[r] = entry_live[r] && !entry_shut[r] && prior_closed[r]
                      && (window_due[r] || stranded[r]);
      drop_now[r] = closing[r] ? has_record[r] & ~ended[r] & ~end_now[r] & ~dropped[r] : 8'h00;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) closing <= '0;
    else closing <= close_next;
  end

  // The ports take the close, the acquisition and the loss from copies of their own, and
  // the per-step flags take the acquisition and the loss from another, because their
  // logic sits far apart in the sequencer. The copies are kept, because synthesis merges
  // equal registers.
  (* keep *) always_ff @(posedge clk_core) closing_ports <= rst_core ? 4'd0 : close_next;

  // Ports with no record when a step closes move on to the next step
  logic [7:0] missing_now;
  logic [7:0] dropped_port_now;
  logic [7:0] crc_error_now;

  // A port is never behind the oldest open step, so its entry names its step unless the
  // port has already reached the tail
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      missing_now[p] = |(closing_ports & attach_at[p]) && !attach_tail[p];
      dropped_port_now[p] = 1'b0;
      crc_error_now[p] = 1'b0;
      early_port_now[p] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if (drop_now[r][p]) dropped_port_now[p] = 1'b1;
        if (end_bad_now[r][p]) crc_error_now[p] = 1'b1;
        if (early_now[r][p]) early_port_now[p] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Oldest step: deadline, vote, retire
  // ---------------------------------------------------------------------------------

  logic       head_valid;
  logic [3:0] all_finished;
  logic [7:0] finished_next [4];
  logic       head_all_finished;
  logic [3:0] deadline_next;
  logic       late_next;
  logic       late_now;
  logic [7:0] vote_candidates;
  logic       vote_majority;
  logic       vote_done;
  logic       publish_allowed;
  logic       retire_next;
  logic       publish;
  logic       acquire_now;
  logic [7:0] head_valid_mask;

  // all_finished follows finished exactly, from the next state of the flags
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      deadline_next[r] = soft_open[r] && !any_end_now[r] && end_count[r] >= 7'(DEADLINE - 1);
      for (int p = 0; p < 8; p++)
        finished_next[r][p] = finished[r][p] || (busy[p] && done[p] && busy_step[p][1:0] == 2'(r));
    end
  end

  assign head_valid = entry_live[head_entry];
  assign head_all_finished = all_finished[head_entry];

  // The deadline is decided a cycle ahead as well. Expanders that are still on the step
  // then are aborted, and the step is marked late unless the last of them finished in
  // between.
  assign late_next = head_valid && entry_shut[head_entry] && !late[head_entry] && !late_hit
                     && deadline_next[head_entry] && !head_all_finished;
  assign late_now = late_hit && !head_all_finished;

  // With an expectation a port without a record in the step votes with its off-step
  // header, and only ports with link up vote. A port whose own record was dropped as early
  // votes with the header of its next record if that one matched the next step and ended
  // early as well, because it was sent in the time of this step. The flags of a closed step no longer change, so
  // they are registered per entry and the head only selects them.
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++)
      candidate_flags[r] <= ((has_record[r] & ended[r] & crc_good[r] & ~dropped[r])
                             | (off_step[r] & ~has_record[r]) | early_vote[r])
                            & (context_expect[r] ? link_up : 8'hFF);
  end

  assign vote_candidates = candidate_flags[head_entry];

  // Strict majority, of the ports with link up when the step has an expectation and of
  // the records attached to it and not dropped when not, one candidate per cycle in a
  // three-stage pipeline: pick the candidate, compare, count
  // Without an expectation a port that comes up a frame after the others attaches its
  // first record, of the next step, to the step whose window the others opened, and its
  // frame is dropped there. Dropped records stay out of the total, because counting them
  // blocks this vote and leaves the early ports one record behind in every later step.
  // A candidate always agrees with itself, so its own agree bit in stage b says whether
  // it was a valid candidate
  logic [2:0] vote_index_b;

  // The voter count of a step with an expectation is the registered count of the counted
  // ports, which is the same one cycle on
  always_comb begin
    for (int r = 0; r < 4; r++) vote_count[r] = vote_expect[r] ? counted_total : vote_records[r];
  end

  assign vote_index_b = 3'(vote_index - 4'd2);
  assign vote_majority = vote_valid_b && vote_agree_b[vote_index_b]
    && {popcount(vote_agree_b), 1'b0} > {1'b0, vote_total};
  assign vote_done = vote_index == 4'd10;

  assign publish_allowed = context_expect[head_entry] && !vote_reacquire;
  assign head_valid_mask = good[head_entry] & ended[head_entry] & crc_good[head_entry]
                           & ~dropped[head_entry];

  // Without an expectation the vote acquires as soon as it has a majority, rather than at
  // the retire, so that the next step's context is made while its records are still
  // arriving. The acquisition step itself is never published, so nothing waits for it.
  logic acquire_first;

  assign acquire_first = vote_reacquire && !head_has_expect && !acquired && !acquire_now;

  logic acquire_next;

  assign acquire_next = (retire_next && vote_reacquire && head_has_expect) || acquire_first;

  (* keep *) always_ff @(posedge clk_core) acquire_ports <= !rst_core && acquire_next;
  (* keep *) always_ff @(posedge clk_core) acquire_entries <= !rst_core && acquire_next;

  // The spacing flag runs two cycles ahead of its count because the retire is registered.
  // Steps retire at most every third cycle, so that neither flag belongs to the step before.
  logic spacing_done;

  always_ff @(posedge clk_core) begin
    if (rst_board_sequencer) spacing_done <= 1'b1;
    else spacing_done <= {1'b0, spacing_count} + 10'd2 >= {1'b0, spacing_target};
  end

  // Egress wait. A step whose ready toggle would change more than EGRESS_CYCLES after the
  // frame_end of its latest in-time frame, or one cycle less after its close if it had
  // none, is retired unpublished. Its egress would start more than 1 us after its last ingress bit, and
  // every frame chained behind it would stay as late.
  // The sum is registered a cycle ahead. Wait and spacing move by one per cycle while the
  // step is held, so it is exact once the retire guard has passed.
  // The comparison runs on two counters kept beside the wait and the spacing, so that no
  // adder sits in front of it (two adders and the compare were 11.3 ns on -7). egress_room
  // is EGRESS_CYCLES - 4 less the wait, spacing_rest the spacing still to run, never
  // below zero. egress_due stays for the testbenches, and the assertions below hold both
  // counters to it.
  logic [6:0]        egress_wait [4];
  logic signed [7:0] egress_room [4];
  logic [3:0]        egress_stop;
  logic [8:0]        spacing_rest;
  logic [10:0]       spacing_left;
  logic [10:0]       egress_due;
  logic              overdue;
  logic              withheld;

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++) begin
      if (rst_core || any_end_now[r] || closing_quiet[r]) begin
        egress_wait[r] <= 7'd1;
        egress_room[r] <= 8'(EGRESS_CYCLES - 5);
        egress_stop[r] <= 1'b0;
      end else if (!egress_stop[r]) begin
        egress_wait[r] <= egress_wait[r] + 7'd1;
        egress_room[r] <= egress_room[r] - 8'sd1;
        egress_stop[r] <= egress_wait[r] == 7'h7E;
      end
    end
  end

  always_comb begin
    spacing_left = {2'b00, spacing_target} - {2'b00, spacing_count} - 11'd2;
    egress_due = {4'b0000, egress_wait[head_entry]} + 11'd1 + (spacing_left[10] ? 11'd0 : spacing_left);
  end

  // Each entry is compared before the head picks one, so the head pointer is not in front
  // of the comparators
  logic [3:0] overdue_entry;

  always_comb begin
    for (int r = 0; r < 4; r++) overdue_entry[r] = $signed({2'b00, spacing_rest}) > 11'(egress_room[r]);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) overdue <= 1'b0;
    else overdue <= overdue_entry[head_entry];
  end

`ifndef SYNTHESIS
  logic overdue_sum;
  logic overdue_armed;

  always_ff @(posedge clk_core) begin
    overdue_sum <= egress_due > 11'(EGRESS_CYCLES - 3);
    overdue_armed <= !rst_core;
    if (!rst_core && overdue_armed)
      assert (overdue == overdue_sum) else $error("overdue %0b, sum %0b", overdue, overdue_sum);
    if (!rst_core) begin
      for (int r = 0; r < 4; r++)
        assert (32'(egress_room[r]) == 32'(EGRESS_CYCLES - 4) - 32'(egress_wait[r]))
          else $error("egress room %0d of entry %0d, wait %0d", egress_room[r], r, egress_wait[r]);
    end
    if (!rst_board_sequencer)
      assert ({2'b00, spacing_rest} == (spacing_left[10] ? 11'd0 : spacing_left))
        else $error("spacing rest %0d, spacing left %0d", spacing_rest, $signed(spacing_left));
  end
`endif

  // An empty step (closed without an in-time frame end, so mask 00 and nothing to send)
  // is withheld when the next step is shorter. Its egress frame would hold the next ready
  // D(L) - D(L') late and chain that on, and withholding it gives the whole frame back at
  // the cost of a zero frame. When the next context is not made yet the step is sent, and
  // the egress wait above still applies. Both stages see the head settled, because the
  // vote takes 11 cycles after it moves.
  logic [7:0] next_length;
  logic       drop_empty;

  always_ff @(posedge clk_core) begin
    next_length <= context_length[2'(head_entry + 2'd1)];
    if (rst_core) drop_empty <= 1'b0;
    else drop_empty <= !soft_open[head_entry] && depth >= 3'd2 && next_length < head_length;
  end

  assign retire_next = head_valid && closed[head_entry] && vote_done && head_all_finished
                       && (!publish_allowed || spacing_done || overdue || drop_empty)
                       && !retire && !retired_last;
  // The outcome of the retire is registered with it. Nothing it depends on can change
  // once the vote is done and every expander has finished.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      late_hit <= 1'b0;
      late_trail <= '0;
      retire <= 1'b0;
      publish <= 1'b0;
      withheld <= 1'b0;
      acquire_now <= 1'b0;
      retired_last <= 1'b0;
      for (int r = 0; r < 4; r++) vote_records[r] <= '0;
      vote_expect <= '0;
      vote_total <= '0;
    end else begin
      late_hit <= late_next;
      late_trail <= {late_trail[0], late_hit};
      retire <= retire_next;
      publish <= retire_next && publish_allowed && !overdue && !drop_empty;
      withheld <= retire_next && publish_allowed && (overdue || drop_empty);
      acquire_now <= acquire_next;
      retired_last <= retire;
      for (int r = 0; r < 4; r++) vote_records[r] <= popcount(has_record[r] & ~dropped[r]);
      vote_expect <= context_expect;
      vote_total <= vote_count[head_entry];
    end
  end

  step_header_t head_header;

  always_comb begin
    head_header.phase = context_phase[head_entry];
    head_header.length = context_length[head_entry];
    head_header.cycle = context_cycle[head_entry];
    head_header.valid_mask = head_valid_mask;
    head_header.late = late[head_entry];
    head_header.parity_error = parity[head_entry];
    head_header.send_mask = active_sync;
  end

  // ---------------------------------------------------------------------------------
  // Expander starts and aborts
  // ---------------------------------------------------------------------------------

  logic [7:0] expand_now;
  logic [1:0] start_entry [8];
  logic [7:0] started_newest;
  logic       unstarted;
  logic       rename_now;
  logic       rename_wanted;
  logic       rename_hold_next;
  logic       rename_go_next;
  logic       rename_wished;
  logic [7:0] link_lost;
  logic [7:0] abort_now;

  // Per step first, so that each expander picks two bits rather than a whole entry. An
  // entry is ready for starts once it is live and cleared, and ready for skips once it
  // is also closed or late. Both are registered from the next state of those flags.
  logic [3:0] entry_ready;
  logic [3:0] entry_skip;
  logic [7:0] startable [4];
  logic [7:0] expandable [4];
  logic [3:0] phase_zero;
  logic       starts_held;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      phase_zero[r] = context_phase[r] == 4'd0;
      startable[r] = ({8{entry_ready[r]}} & has_record[r]) | {8{entry_skip[r]}};
      expandable[r] = has_record[r] & matched[r] & ~dropped[r] & ~(ended[r] & ~crc_good[r])
                      & {8{context_expect[r] && !late[r]}};
    end
  end

  // An expander that reports done now is idle next cycle, when its registered start
  // arrives, so the next start is decided in the done cycle. An expander never falls
  // behind the oldest step, so its next step has a context unless it is the tail.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      started_newest[p] = expander_tail[p];
      start_entry[p] = expander_step[p][1:0];
      start_now[p] = |({startable[3][p], startable[2][p], startable[1][p], startable[0][p]} & expander_at[p])
        && idle[p] && (!busy[p] || done[p])
        && !starts_held && !started_newest[p];
      expand_now[p] = expandable[start_entry[p]][p] && link_up[p]
        && ((live[p] && !flushed[p]) || phase_zero[start_entry[p]]);

      // The dropped flag aborts too, because a drop in the cycle of the start decision is
      // not seen by expand_now and is over before the expander is busy
      link_lost[p] = link_seen[p] && !link_up[p];
      abort_now[p] = busy[p] && expanding[p] && !aborting[p] && !done[p]
        && (drop_now[busy_step[p][1:0]][p] || early_now[busy_step[p][1:0]][p]
            || dropped[busy_step[p][1:0]][p]
            || ((late_hit || late[head_entry]) && busy_step[p] == head)
            || link_lost[p]);
    end
  end

  assign unstarted = depth != 0 && !(|started_newest);

  // Records of attached frames: headers for the vote, bases for the expanders. A discarded
  // or ahead record leaves its header as the port's off-step header of the step until one
  // has been given, and a record attached later overwrites it.
  logic [8:0] stored_base [8];
  logic [1:0] vote_entry [8];

  // A port that votes with its early next record reads that record's header from the
  // next entry, where it was stored when the record was attached. The header is read for
  // the head of the next cycle and registered, so the vote starts from flops. The store
  // can still be written in the cycle in which the head step closes, but only for a port
  // whose record there is dropped or which has none, so that port is no candidate.
  logic [1:0] vote_head;

  assign vote_head = 2'(head + 3'(retire));

  always_comb begin
    for (int p = 0; p < 8; p++)
      vote_entry[p] = early_vote[vote_head][p] ? 2'(vote_head + 2'd1) : vote_head;
  end

  for (genvar p = 0; p < 8; p++) begin : record_store
    logic [27:0] header_store [4];
    logic [8:0]  base_store [4];

    always_ff @(posedge clk_core) begin
      if (attach[p] || ((discard[p] || ahead_now[p]) && !off_step[attach_entry[p]][p]))
        header_store[attach_entry[p]] <= {record_phase[p], record_cycle[p]};
      if (attach[p]) base_store[attach_entry[p]] <= record_base[p];
    end

    assign vote_header[p] = header_store[vote_entry[p]];
    assign stored_base[p] = base_store[start_entry[p]];
  end

  // Copy engine controls, straight from flops. A start is given only with the expander
  // idle and never together with an abort, because an abort needs the expander busy.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      start <= '0;
      abort <= '0;
      start_expand <= '0;
      start_phase <= '0;
      start_half <= '0;
      start_region <= '0;
      start_base <= '0;
    end else begin
      start <= start_now;
      abort <= abort_now;
      for (int p = 0; p < 8; p++) begin
        if (start_now[p]) begin
          start_expand[p] <= expand_now[p];
          start_phase[p] <= context_phase[start_entry[p]];
          start_half[p] <= context_half[start_entry[p]];
          start_region[p] <= start_entry[p];
          start_base[p] <= stored_base[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Flushes
  // ---------------------------------------------------------------------------------

  logic [7:0] flush_port;
  logic [7:0] flush_all;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      flush_all[p] = link_lost[p] || record_overflow[p] || acquire_ports || lose_ports;
      flush_port[p] = flush_all[p] || crc_error_now[p] || missing_now[p] || dropped_port_now[p]
        || early_port_now[p] || (attach[p] && context_expect[attach_entry[p]] && !attach_match[p])
        || discard[p] || ahead_now[p];
    end
  end

  // Silent ports count neither in the vote nor in the hold limit, so that ports sending
  // only IDLE cannot stop the others from being followed or from closing a step
  assign counted = link_up & ~silent;

  // Context copies

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      copy_drop[p] = attach[p] || ahead_now[p] || missing_now[p] || acquire_ports || lose_ports
        || (rename_now && attach_entry[p] == newest_entry);
      copy_load[p] = !copy_valid[p] && broadcast_valid && attach_step[p] == broadcast_step;
    end
  end

  // The broadcast passes through a register stage. An entry read in a cycle that
  // changes the table is not offered, because the register would hold the old contents.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      broadcast_entry <= '0;
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_entry <= broadcast_entry + 2'd1;
      broadcast_valid <= entry_live[broadcast_entry] && !retire && !rename_now && !acquire_now
                         && !lose_now;
    end
    broadcast_step <= context_step[broadcast_entry];
    broadcast_expect <= context_expect[broadcast_entry];
    broadcast_phase <= context_phase[broadcast_entry];
    broadcast_length <= context_length[broadcast_entry];
    broadcast_cycle <= context_cycle[broadcast_entry];
    broadcast_next_phase <= context_next_phase[broadcast_entry];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      copy_valid <= '0;
      copy_expect <= '0;
      for (int p = 0; p < 8; p++) begin
        copy_phase[p] <= '0;
        copy_length[p] <= '0;
        copy_cycle[p] <= '0;
        copy_next_phase[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        // The load leaves out the drop, which only clears the valid flag
        if (copy_load[p]) begin
          copy_expect[p] <= broadcast_expect;
          copy_phase[p] <= broadcast_phase;
          copy_length[p] <= broadcast_length;
          copy_cycle[p] <= broadcast_cycle;
          copy_next_phase[p] <= broadcast_next_phase;
        end
        if (copy_drop[p]) copy_valid[p] <= 1'b0;
        else if (copy_load[p]) copy_valid[p] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Frame count per cycle
  // ---------------------------------------------------------------------------------

  // Each port counts the frames attached to the steps of a cycle and notes any discarded
  // record or step left without a frame. Leaving the last step of a cycle compares the
  // count with P and keeps the outcome, and leaving the next phase-0 step reports it,
  // because a late record of the old cycle is discarded at that step, ahead of the new
  // phase-0 record. The events are registered first and the counts follow a cycle later.
  // The count is only read after a whole cycle, so it needs no saturation.
  logic [3:0] entry_first;
  logic [3:0] entry_last;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      entry_first[r] = context_expect[r] && context_phase[r] == 4'd0;
      entry_last[r] = context_expect[r] && context_next_phase[r] == 4'd0;
    end
    for (int p = 0; p < 8; p++) leave[p] = attach[p] || ahead_now[p] || missing_now[p];
  end

  logic [7:0] count_leave;
  logic [7:0] count_attach;
  logic [7:0] count_gap;
  logic [7:0] count_extra;
  logic [7:0] count_extra_old;
  logic [7:0] count_first;
  logic [7:0] count_last;
  logic [4:0] count_phases [8];
  logic [7:0] count_clear;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      count_leave <= '0;
      count_attach <= '0;
      count_gap <= '0;
      count_extra <= '0;
      count_extra_old <= '0;
      count_clear <= '1;
    end else begin
      for (int p = 0; p < 8; p++) begin
        count_leave[p] <= leave[p];
        count_attach[p] <= attach[p];
        count_gap[p] <= (ahead_now[p] || missing_now[p]) && !attach[p];
        count_extra[p] <= discard[p] && !(check_prior[p] && entry_first[attach_entry[p]]);
        count_extra_old[p] <= discard[p] && check_prior[p] && entry_first[attach_entry[p]];
        count_clear[p] <= acquire_ports || lose_ports || !link_up[p] || record_overflow[p];
      end
    end
    for (int p = 0; p < 8; p++) begin
      count_first[p] <= entry_first[attach_entry[p]];
      count_last[p] <= entry_last[attach_entry[p]];
      count_phases[p] <= phase_count[context_half[attach_entry[p]]];
    end
  end

  logic [4:0] frames_now [8];
  logic [4:0] frames_next [8];
  logic [7:0] bad_now;
  logic [7:0] armed_now;
  logic [7:0] good_old;
  logic [7:0] armed_old;

  always_comb begin
    for (int p = 0; p < 8; p++)
      frames_next[p] = frames_now[p] + 5'(count_attach[p]);
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      if (count_clear[p]) begin
        frames_now[p] <= '0;
        bad_now[p] <= 1'b0;
        armed_now[p] <= 1'b0;
        good_old[p] <= 1'b0;
        armed_old[p] <= 1'b0;
        event_count_error[p] <= 1'b0;
      end else begin
        event_count_error[p] <= count_leave[p] && count_first[p] && armed_old[p]
          && !(good_old[p] && !count_extra_old[p]);

        frames_now[p] <= frames_next[p];
        if (count_gap[p] || count_extra[p]) bad_now[p] <= 1'b1;
        if (count_extra_old[p]) good_old[p] <= 1'b0;
        if (count_leave[p] && count_first[p]) armed_old[p] <= 1'b0;

        // A cycle ends. With P = 1 the same step also checked the cycle before.
        if (count_leave[p] && count_last[p]) begin
          good_old[p] <= frames_next[p] == count_phases[p] && !bad_now[p] && !count_gap[p]
                         && !count_extra[p];
          armed_old[p] <= armed_now[p];
          frames_now[p] <= '0;
          bad_now[p] <= 1'b0;
          armed_now[p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Context creation and the swap
  // ---------------------------------------------------------------------------------

  logic       create_next;
  logic       create_pending;
  logic       create_swap;
  logic       create_half;
  logic       swap_candidate;
  logic       passed_all;
  logic       acknowledge;

  // A context is made in the cycle after it is decided, unless an acquisition or a loss
  // of the expectation comes in between. The running expectation is 0 until the first
  // acquisition, so it also serves as the phase of a context made without one. Without an
  // expectation the table holds the oldest step only, so that the step after the
  // acquisition step is made with the expectation and can be published. Its records wait
  // in the trackers until then.
  assign create_next = (acquired ? depth < 3'd4 : depth == 3'd0) && catch_up_left == 0 && !acquire_now
                       && !lose_now && run_fresh && !rename_hold && !rename_go && !create_pending
                       && (depth == 0 || |started_newest);
  assign create = create_pending && !acquire_now && !lose_now;

  // The same decision per entry for the wide fan-out into the per-step flags. The pending
  // creation is registered per entry with the next tail, and the cancel is applied after
  // the register, so that the retire decision stays out of its input.
  logic [3:0] create_entry;
  logic [3:0] create_into;
  logic [1:0] tail_next;

  assign tail_next = 2'(tail + 3'(create));

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++)
      create_entry[r] <= !rst_core && create_next && tail_next == 2'(r);
  end

  assign create_into = create_entry & {4{!acquire_entries && !lose_entries}};

  // A step closing without a soft window restarts its egress wait. The flag is registered
  // from the close decision and the next state of the window.
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++)
      closing_quiet[r] <= !rst_core && close_next[r] && (create_into[r] || !(soft_open[r] || any_end_now[r]));
  end

  // The rename per entry, registered like the create. Its decision needs no create
  // pending, so the newest entry does not move in between.
  logic [3:0] rename_entry;
  logic [3:0] rename_into;

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++)
      rename_entry[r] <= !rst_core && rename_go_next && newest_entry == 2'(r);
  end

  assign rename_into = rename_entry & {4{!acquire_entries}};

  // Early-end hold after the step before closes. The margin is registered from the
  // lengths, so for two cycles after a create or a rename it would still be the old one.
  // The hold is then kept at zero, which is the rule without the margin. The create and
  // rename are taken before their cancel by an acquisition or a loss, which keeps those
  // decisions off the hold, and a cancelled one only clears it needlessly.
  logic [8:0] early_margin [4];
  logic [7:0] length_gain [4];
  logic [3:0] length_change;
  logic [3:0] margin_stale;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      length_gain[r] = context_length[r] - context_length[(r + 3) % 4];
      length_change[r] = create_entry[r] || rename_entry[r];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++) begin
      early_margin[r] <= context_length[r] > context_length[(r + 3) % 4]
                         ? {length_gain[r], 1'b0} + {1'b0, length_gain[r]} : 9'd0;
      margin_stale[r] <= length_change[r];
      if (rst_core || length_change[r] || margin_stale[r]) early_hold[r] <= 9'd0;
      else if (!prior_closed[r]) early_hold[r] <= early_margin[r];
      else if (early_hold[r] != 9'd0) early_hold[r] <= early_hold[r] - 9'd1;
    end
  end

`ifndef SYNTHESIS
  // Registered terms: the matched pop is the pop with its comparison, and a hold loads the
  // margin of the lengths in force
  logic margin_armed;
  int   margin_expected [4];

  always_comb begin
    for (int r = 0; r < 4; r++)
      margin_expected[r] = context_length[r] > context_length[(r + 3) % 4]
        ? 3 * (int'(context_length[r]) - int'(context_length[(r + 3) % 4])) : 0;
  end

  always_ff @(posedge clk_core) begin
    margin_armed <= !rst_core;
    if (!rst_core && margin_armed) begin
      assert (pop_matched == (record_pop & check_match))
        else $error("matched pops %02h, pops %02h with matches %02h", pop_matched, record_pop, check_match);
      for (int r = 0; r < 4; r++)
        if (entry_live[r] && !prior_closed[r] && !length_change[r] && !margin_stale[r])
          assert (int'(early_margin[r]) == margin_expected[r])
            else $error("early margin %0d of entry %0d, lengths give %0d", early_margin[r], r,
                        margin_expected[r]);
    end
  end
`endif

  assign swap_candidate = swap_pending && !swap_named && !swap_acknowledged;
  // The swap and the half of a new context are decided with it
  always_ff @(posedge clk_core) begin
    create_swap <= swap_candidate && (!acquired || run_phase == 4'd0);
    create_half <= swap_candidate && (!acquired || run_phase == 4'd0) ? !active_half : new_half;
  end

  // A context made before the request can still take the new half if nothing used it yet.
  // The wish is registered and holds starts and clears for two cycles, and the rename is
  // decided again in the first of them.
  assign rename_wanted = swap_candidate && unstarted && catch_up_left == 0
    && has_record[newest_entry] == 8'h00 && clear_state == CLEAR_IDLE
    && (!acquired || (context_expect[newest_entry] && context_phase[newest_entry] == 4'd0));
  assign rename_now = rename_go && !acquire_now;
  assign rename_hold_next = rename_wished && !create_pending && !acquire_now
                            && !rename_hold && !rename_go;
  assign rename_go_next = rename_hold && rename_wanted && !create_pending && !acquire_now
                          && !pop_into[newest_entry];

  // An expander has left the old half once it started the swap step, or once it is idle
  // with nothing left before the swap step. Both stay true, so the acknowledge can be
  // registered.
  logic [7:0] swap_passed;

  always_comb begin
    passed_all = swap_named && !acknowledge;
    for (int p = 0; p < 8; p++)
      if (!swap_passed[p] && !(expander_step[p] == swap_step && !busy[p] && idle[p]))
        passed_all = 1'b0;
  end

  // ---------------------------------------------------------------------------------
  // Steps that no port can end
  // ---------------------------------------------------------------------------------

  // A step whose window has not opened closes once no port can still end a frame in it:
  // every port is link down, or has left the step with no frame or a dropped one. Ports
  // are never more than four steps past the oldest step, so the step difference tells
  // ahead from behind. An expected step with no link up at all drops the expectation,
  // because nothing paces the steps until the links return. A new context or a change
  // of expectation masks the flags for a cycle, as they were taken from the old entry.
  // Whether a port has left each step is registered from the step pointers in front of
  // their registers. A port that moves on now has one step more of difference.
  logic [7:0] beyond [4];
  logic [2:0] context_step_next [4];
  logic [2:0] offset_next [4][8];
  logic       link_any;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      context_step_next[r] = create_into[r] ? tail : context_step[r];
      for (int p = 0; p < 8; p++) offset_next[r][p] = attach_step[p] - context_step_next[r];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 8; p++)
        if (rst_core) beyond[r][p] <= 1'b1;
        else if (leave[p]) beyond[r][p] <= offset_next[r][p] <= 3'd3;
        else beyond[r][p] <= offset_next[r][p] != 3'd0 && offset_next[r][p] <= 3'd4;
  end

  always_comb begin
    link_any = |link_up;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 8; p++)
        gone[r][p] = !link_up[p] || (beyond[r][p] && (!has_record[r][p] || dropped[r][p]));
  end

  // Hold limit. Once more than half of the ports with link up have left an expected step
  // whose window is shut and no port is inside a matched frame of it, the step closes
  // after HOLD cycles, so that a port sending only IDLE cannot hold it for good. The
  // leaves are registered and then counted into a second register, and a new context
  // masks both for two cycles.
  logic [7:0] left_step [4];
  logic [7:0] left_seen [4];
  logic [7:0] settled_seen [4];
  logic [7:0] in_frame [4];
  logic [3:0] left_majority;
  logic [3:0] none_in_frame;
  logic [3:0] created;
  logic [3:0] created_late;
  logic [3:0] held;
  logic [4:0] hold_count [4];
  logic [3:0] hold_expired;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 8; p++) begin
        left_step[r][p] = counted[p] && beyond[r][p]
                          && (!has_record[r][p] || dropped[r][p]);
        in_frame[r][p] = link_up[p] && has_record[r][p] && matched[r][p] && !ended[r][p]
                       && !dropped[r][p];
      end
      held[r] = context_expect[r] && entry_live[r] && !entry_shut[r] && !soft_open[r]
                && !hard_open[r] && !any_end_now[r] && left_majority[r] && none_in_frame[r]
                && !pop_matched_into[r] && !created[r] && !created_late[r] && !create_into[r];
    end
  end

  always_ff @(posedge clk_core) begin
    counted_total <= popcount(counted);
    for (int r = 0; r < 4; r++) begin
      left_seen[r] <= left_step[r];
      left_majority[r] <= {popcount(left_seen[r]), 1'b0} > {1'b0, counted_total};
      settled_seen[r] <= left_step[r] | (counted & has_record[r] & ended[r]);
      settled_majority[r] <= {popcount(settled_seen[r]), 1'b0} > {1'b0, counted_total}
                             || counted_total == 4'd0;
      none_in_frame[r] <= !(|in_frame[r]);
    end
    if (rst_core) begin
      created <= '0;
      created_late <= '0;
      for (int r = 0; r < 4; r++) hold_count[r] <= '0;
      hold_expired <= '0;
    end else begin
      created_late <= created;
      for (int r = 0; r < 4; r++) begin
        created[r] <= create_into[r];
        if (!held[r]) begin
          hold_count[r] <= '0;
          hold_expired[r] <= 1'b0;
        end else if (!hold_expired[r]) begin
          hold_count[r] <= hold_count[r] + 5'd1;
          hold_expired[r] <= hold_count[r] == 5'(HOLD - 1);
        end
      end
    end
  end

  // A loss needs a stranded entry, and a stranded entry that may close closes whatever its
  // window says, so the loss reads the close without its window term: close_next & stranded
  // is close_ready & stranded. The frame and window logic then stays out of the loss.
  logic [3:0] close_ready;
  logic       lose_next;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stranded <= '0;
      stranded_unlinked <= '0;
      lose_now <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        stranded[r] <= (&gone[r] || (hold_expired[r] && held[r])) && !soft_open[r] && !hard_open[r]
          && (link_any || context_expect[r])
          && !create_into[r] && !lose_now && !acquire_now;
        stranded_unlinked[r] <= !link_any && context_expect[r];
      end
      lose_now <= lose_next;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      close_ready[r] = entry_live[r] && !entry_shut[r] && prior_closed[r];
    lose_next = |(close_ready & stranded & stranded_unlinked);
  end

  (* keep *) always_ff @(posedge clk_core) lose_ports <= !rst_core && lose_next;
  (* keep *) always_ff @(posedge clk_core) lose_entries <= !rst_core && lose_next;

  // ---------------------------------------------------------------------------------
  // Region clear
  // ---------------------------------------------------------------------------------

  logic [1:0] clear_entry;
  logic       clear_go;
  logic       clear_ahead;
  logic       cleared_ahead;
  logic [3:0] cleared_next;
  (* keep *) logic [3:0] cleared_kept;
  (* keep *) logic [3:0] ahead_at;

  // Without an expectation the table holds the acquisition step alone. The region of the
  // step after it is cleared ahead, over all 32 rows because its length is not known
  // before the vote, so that the first step after an acquisition does not wait for a
  // clear. The clear is never issued in the cycle of a create, so the flag names the
  // region that the next create makes.
  assign clear_ahead = !acquired && depth == 3'd1 && clear_next == tail && !create_pending
                       && !cleared_ahead;
  assign clear_entry = clear_next[1:0];

  // A step without an expectation never expands, so nothing writes or sends its region.
  // It is passed over without a clear, and after a core reset the clear ahead starts at
  // once instead of behind a clear of the acquisition step's own region.
  logic clear_skip;

  assign clear_skip = clear_state == CLEAR_IDLE && !rename_hold && !rename_go
                      && clear_next != tail && !cleared_ahead && !context_expect[clear_entry];

  // Which framers owe the region to be cleared next is registered from the next owed
  // regions and the next clear pointer, so only the framers' active flags are left in
  // front of the clear decision
  logic [3:0] owed_next [8];
  logic [1:0] clear_entry_next;
  logic [7:0] owed_at_clear;
  logic       clear_region_free;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (active_rise[p]) owed_next[p] = publish ? 4'd1 << head_entry : 4'd0;
      else owed_next[p] = owed_after_send[p] | (publish && active_sync[p] ? 4'd1 << head_entry : 4'd0);
    end
    clear_entry_next = clear_entry;
    if (clear_state == CLEAR_IDLE && clear_skip) clear_entry_next = clear_entry + 2'd1;
    if (clear_state != CLEAR_IDLE && clear_state != CLEAR_ISSUED && !clear_busy)
      clear_entry_next = clear_step[1:0] + 2'd1;
    if (rename_now && (clear_next == tail || clear_next == tail + 3'd1)) clear_entry_next = newest_entry;
    if (rst_core) clear_entry_next = reset_step[1:0];
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++)
      owed_at_clear[p] <= !rst_board_sequencer && owed_next[p][clear_entry_next];
  end

  assign clear_region_free = !(|(active_sync & owed_at_clear));

  assign clear_go = clear_state == CLEAR_IDLE && !rename_hold && !rename_go
                    && ((clear_next != tail && !cleared_ahead && context_expect[clear_entry])
                        || clear_ahead)
                    && clear_region_free;

  // The engine raises clear_busy in the cycle after the registered clear_start, which is
  // the cycle the state machine enters CLEAR_WAIT
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clear_start <= 1'b0;
      clear_region <= '0;
      clear_length <= '0;
    end else begin
      clear_start <= clear_go;
      clear_region <= clear_entry;
      clear_length <= clear_ahead ? 8'd128 : context_length[clear_entry];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clear_state <= CLEAR_IDLE;
      clear_step <= '0;
      clear_next <= reset_step;
      cleared <= '0;
      cleared_ahead <= 1'b0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_go) begin
            clear_state <= CLEAR_ISSUED;
            clear_step <= clear_next;
          end else if (clear_skip) begin
            clear_next <= clear_next + 3'd1;
          end
        end
        CLEAR_ISSUED: clear_state <= CLEAR_WAIT;
        default: begin
          if (!clear_busy) begin
            clear_state <= CLEAR_IDLE;
            clear_next <= clear_step + 3'd1;
          end
        end
      endcase
      if (rename_now && (clear_next == tail || clear_next == tail + 3'd1)) clear_next <= tail - 3'd1;

      // Clear ahead of the table
      if (create || rename_now) cleared_ahead <= 1'b0;
      if (clear_go && clear_ahead) cleared_ahead <= 1'b1;

      for (int r = 0; r < 4; r++) begin
        if ((clear_state == CLEAR_WAIT && !clear_busy && clear_step[1:0] == 2'(r))
            || (clear_skip && clear_entry == 2'(r)))
          cleared[r] <= 1'b1;
        if ((create_into[r] && !cleared_ahead) || rename_into[r]
            || (clear_go && clear_ahead && clear_entry == 2'(r)))
          cleared[r] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Step pointers, contexts and the running expectation
  // ---------------------------------------------------------------------------------

  // Lengths and successors are looked up a cycle ahead, for both halves of the running
  // expectation and for the renamed context. run_fresh says that the running expectation
  // has not moved since, so the lookups belong to it. The renamed successor takes two
  // cycles, which the rename hold covers because the newest context is fixed from the
  // cycle before the hold.
  logic [1:0][7:0]  run_length;
  logic [1:0][27:0] run_successor;
  logic [7:0]       renamed_length;
  logic [3:0]       renamed_phase;
  logic [23:0]      renamed_cycle;
  logic [3:0]       renamed_last;
  logic [1:0][3:0]  last_phase;
  logic [27:0]      renamed_successor;

  logic [27:0]      create_successor;

  assign create_successor = run_successor[create_half];
  assign lookup_phase = run_phase;
  assign rename_phase = context_phase[newest_entry];

  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) last_phase[h] <= 4'(phase_count[h] - 5'd1);
    run_length <= lookup_length;
    renamed_length <= rename_length[!active_half];
    for (int h = 0; h < 2; h++)
      run_successor[h] <= next_expect(run_phase, run_cycle, last_phase[h]);
    renamed_phase <= context_phase[newest_entry];
    renamed_cycle <= context_cycle[newest_entry];
    renamed_last <= last_phase[!active_half];
    renamed_successor <= next_expect(renamed_phase, renamed_cycle, renamed_last);
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      head <= reset_step;
      tail <= reset_step;
      acquired <= 1'b0;
      run_phase <= '0;
      run_cycle <= '0;
      run_fresh <= 1'b0;
      catch_up_left <= '0;
      catch_up_step <= '0;
      swap_named <= 1'b0;
      swap_step <= '0;
      swap_passed <= '0;
      acknowledge <= 1'b0;
      rename_hold <= 1'b0;
      rename_go <= 1'b0;
      rename_wished <= 1'b0;
      create_pending <= 1'b0;
      new_half <= active_half;
      context_valid <= '0;
      context_expect <= '0;
      context_half <= '0;
      for (int r = 0; r < 4; r++) begin
        context_step[r] <= '0;
        context_phase[r] <= '0;
        context_cycle[r] <= '0;
        context_length[r] <= '0;
        context_next_phase[r] <= '0;
      end
    end else begin
      if (retire) head <= head + 3'd1;
      if (create) tail <= tail + 3'd1;

      // Running expectation. Catch-up moves it every other cycle, so that each step
      // reads a fresh successor.
      run_fresh <= 1'b1;
      if (lose_now) begin
        acquired <= 1'b0;
        run_phase <= '0;
        run_cycle <= '0;
        run_fresh <= 1'b0;
      end else if (acquire_now) begin
        acquired <= 1'b1;
        run_phase <= vote_phase;
        run_cycle <= vote_cycle;
        run_fresh <= 1'b0;
        catch_up_left <= depth;
        catch_up_step <= head;
      end else if (catch_up_left != 0) begin
        if (run_fresh) begin
          {run_phase, run_cycle} <= run_successor[context_half[catch_up_step[1:0]]];
          run_fresh <= 1'b0;
          catch_up_left <= catch_up_left - 3'd1;
          catch_up_step <= catch_up_step + 3'd1;
        end
      end else if (create && acquired) begin
        {run_phase, run_cycle} <= create_successor;
        run_fresh <= 1'b0;
      end else if (rename_now && acquired) begin
        {run_phase, run_cycle} <= renamed_successor;
        run_fresh <= 1'b0;
      end

      // Swap naming
      acknowledge <= passed_all;
      create_pending <= create_next;
      rename_wished <= rename_wanted;
      rename_hold <= rename_hold_next;
      rename_go <= rename_go_next;
      for (int p = 0; p < 8; p++)
        if (start[p] && busy_step[p] == swap_step) swap_passed[p] <= 1'b1;
      if ((create && create_swap) || rename_now) swap_passed <= '0;
      if (create && create_swap) begin
        swap_named <= 1'b1;
        swap_step <= tail;
        new_half <= !active_half;
      end else if (rename_now) begin
        swap_named <= 1'b1;
        swap_step <= tail - 3'd1;
        new_half <= !active_half;
      end else if (acknowledge) begin
        swap_named <= 1'b0;
      end

      // Context entries
      for (int r = 0; r < 4; r++) begin
        if (retire && head_entry == 2'(r)) context_valid[r] <= 1'b0;
        if (acquire_now || (lose_now && !closed[r])) context_expect[r] <= 1'b0;
        if (create_into[r]) begin
          context_valid[r] <= 1'b1;
          context_expect[r] <= acquired;
          context_half[r] <= create_half;
          context_step[r] <= tail;
          context_phase[r] <= run_phase;
          context_cycle[r] <= acquired ? run_cycle : 24'd0;
          context_length[r] <= run_length[create_half];
          context_next_phase[r] <= create_successor[27:24];
        end
        if (rename_into[r]) begin
          context_half[r] <= !active_half;
          context_length[r] <= renamed_length;
          context_next_phase[r] <= renamed_successor[27:24];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------
  // Frames, windows and deadlines per step
  // ---------------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      closed <= '0;
      late <= '0;
      parity <= '0;
      hard_open <= '0;
      soft_open <= '0;
      for (int r = 0; r < 4; r++) begin
        hard_count[r] <= '0;
        soft_count[r] <= '0;
        end_count[r] <= '0;
        has_record[r] <= '0;
        matched[r] <= '0;
        ended[r] <= '0;
        crc_good[r] <= '0;
        dropped[r] <= '0;
        good[r] <= '0;
        finished[r] <= '0;
        off_step[r] <= '0;
        early_vote[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        // Window and deadline counters
        if (match_end_now[r] && !hard_open[r]) begin
          hard_open[r] <= 1'b1;
          hard_count[r] <= 4'd1;
        end else if (hard_open[r] && hard_count[r] != 4'(WINDOW)) begin
          hard_count[r] <= hard_count[r] + 4'd1;
        end
        if (any_end_now[r] && !soft_open[r]) begin
          soft_open[r] <= 1'b1;
          soft_count[r] <= 4'd1;
        end else if (soft_open[r] && soft_count[r] != 4'(WINDOW)) begin
          soft_count[r] <= soft_count[r] + 4'd1;
        end
        if (any_end_now[r]) end_count[r] <= 7'd1;
        else if (end_count[r] != 7'(DEADLINE)) end_count[r] <= end_count[r] + 7'd1;

        if (closing[r]) closed[r] <= 1'b1;
        if (late_now && head_entry == 2'(r)) late[r] <= 1'b1;

        for (int p = 0; p < 8; p++) begin
          if (attach[p] && attach_at[p][r]) begin
            has_record[r][p] <= 1'b1;
            matched[r][p] <= attach_match[p];
          end
          if (end_now[r][p]) begin
            ended[r][p] <= 1'b1;
            crc_good[r][p] <= !end_bad_now[r][p];
          end

          // Dropped at the window, attached as it closes, or the link went away under the
          // frame. A port that attaches as its step closes also counts as missing.
          if (drop_now[r][p] || early_now[r][p] || (attach[p] && attach_at[p][r] && closing[r])
              || (!link_up[p] && has_record[r][p] && !ended[r][p]))
            dropped[r][p] <= 1'b1;

          // Expander reports. The good flag follows the registered start, and a flush in
          // the cycle of the start decision still clears it.
          if (start[p] && start_region[p] == 2'(r))
            good[r][p] <= start_expand[p] && !flush_all_last[p] && !late[r];
          if (busy[p] && done[p] && busy_step[p][1:0] == 2'(r)) begin
            finished[r][p] <= 1'b1;
            if (parity_error[p]) parity[r] <= 1'b1;
          end
          if (flush_all[p]) good[r][p] <= 1'b0;
          // A port stays valid in a late step if its last grant came by the deadline cycle.
          // Its done then comes within two cycles, while the abort reaches the expander a
          // cycle after the deadline and gives a done two cycles later still.
          if (late_trail[1] && late[r] && head_entry == 2'(r) && !finished_next[r][p])
            good[r][p] <= 1'b0;

          // Off-step headers, only while the step is open: a stale record whose frame
          // ended good, and the early end of a record that left this step as ahead
          if (!entry_shut[r]) begin
            if (discard[p] && attach_at[p][r] && record_ended[p] && record_crc_ok[p])
              off_step[r][p] <= 1'b1;
            if (frame_end[p] && frame_crc_ok[p] && stale_open[p] && stale_step[p] == context_step[r]
                && entry_live[r])
              off_step[r][p] <= 1'b1;
            // The next entry is indexed as (r + 1) % 4, because Icarus 13 picked the
            // wrong entry for the cast 2'(r + 1) here
            if (early_good_now[(r + 1) % 4][p]) off_step[r][p] <= 1'b1;
            if (early_good_now[(r + 1) % 4][p] && matched[(r + 1) % 4][p] && has_record[r][p]
                && dropped[r][p])
              early_vote[r][p] <= 1'b1;
          end
        end

        // A new context starts clean
        if (create_into[r]) begin
          late[r] <= 1'b0;
          parity[r] <= 1'b0;
          closed[r] <= 1'b0;
          hard_open[r] <= 1'b0;
          soft_open[r] <= 1'b0;
          has_record[r] <= '0;
          matched[r] <= '0;
          ended[r] <= '0;
          crc_good[r] <= '0;
          dropped[r] <= '0;
          good[r] <= '0;
          finished[r] <= '0;
          off_step[r] <= '0;
          early_vote[r] <= '0;
        end
      end
    end
  end

  // Entry readiness for starts and the finished summary, from the next state of the flags.
  // The clear decision only takes the cleared flag away from the entry it clears ahead, so
  // readiness is formed without it as kept wires and the clear decision comes in last.
  logic [3:0] live_next;
  logic [3:0] shut_next;
  (* keep *) logic [3:0] ready_if_kept;
  (* keep *) logic [3:0] skip_if_kept;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cleared_kept[r] = (cleared[r] || (clear_state == CLEAR_WAIT && !clear_busy
                                        && clear_step[1:0] == 2'(r))
                         || (clear_skip && clear_entry == 2'(r)))
        && !(create_into[r] && !cleared_ahead) && !rename_into[r];
      ahead_at[r] = clear_ahead && clear_entry == 2'(r);
      cleared_next[r] = cleared_kept[r] && !(clear_go && ahead_at[r]);
      live_next[r] = (entry_live[r] && !(retire && head_entry == 2'(r)))
        || create_into[r];
      shut_next[r] = (closed[r] || closing[r] || late[r] || (late_now && head_entry == 2'(r)))
        && !create_into[r];
      ready_if_kept[r] = cleared_kept[r] && live_next[r];
      skip_if_kept[r] = cleared_kept[r] && live_next[r] && shut_next[r];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      entry_ready <= '0;
      entry_skip <= '0;
      all_finished <= '0;
      starts_held <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        entry_ready[r] <= ready_if_kept[r] && !(clear_go && ahead_at[r]);
        entry_skip[r] <= skip_if_kept[r] && !(clear_go && ahead_at[r]);
        all_finished[r] <= &finished_next[r] && !create_into[r];
      end
      starts_held <= rename_hold_next || rename_hold;
    end
  end

  // ---------------------------------------------------------------------------------
  // Ports, expanders and the vote
  // ---------------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      open_valid <= '0;
      busy <= '0;
      expanding <= '0;
      aborting <= '0;
      live <= '0;
      link_seen <= '0;
      flush_all_last <= '0;
      flushed <= '0;
      ahead_held <= '0;
      open_ahead <= '0;
      stale_open <= '0;
      stale_ended <= '0;
      record_held <= '0;
      heard <= '0;
      silent <= '0;
      vote_index <= '0;
      vote_reacquire <= 1'b0;
      vote_valid_a <= 1'b0;
      vote_valid_b <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        attach_step[p] <= reset_step;
        open_step[p] <= '0;
        expander_step[p] <= reset_step;
        busy_step[p] <= '0;
        stale_step[p] <= '0;
      end
    end else begin
      link_seen <= link_up;
      flush_all_last <= flush_all;
      flushed <= flush_port;

      for (int p = 0; p < 8; p++) begin
        // Records move on by one step each, attached or missing
        if (attach[p] || ahead_now[p] || missing_now[p]) attach_step[p] <= attach_step[p] + 3'd1;

        // A record taken as ahead, until its step takes it. A port whose frame ended early
        // stays ahead for its next frame too, so that a port whose count runs one step
        // ahead never opens a window a frame early.
        if (ahead_now[p] || early_port_now[p]) ahead_held[p] <= 1'b1;
        else if (attach[p] || missing_now[p] || link_lost[p] || acquire_ports) ahead_held[p] <= 1'b0;

        // The newest frame of the port, until it ends
        if (attach[p]) begin
          open_valid[p] <= !record_ended[p];
          open_step[p] <= attach_step[p];
          open_ahead[p] <= ahead_held[p];
        end else if (frame_end[p] || dropped_port_now[p] || !link_up[p]) begin
          open_valid[p] <= 1'b0;
        end

        // A discarded record whose frame is still arriving
        if (discard[p]) begin
          stale_open[p] <= !record_ended[p];
          stale_step[p] <= attach_step[p];
        end else if (attach[p] || frame_end[p] || !link_up[p]) begin
          stale_open[p] <= 1'b0;
        end

        // Once a stale frame has ended in a step whose window is open, the port's next
        // frame belongs to the step after, so its record waits for the close. Otherwise it
        // would be discarded here as well and the port would stay a step behind.
        if (attach[p] || ahead_now[p] || missing_now[p] || !link_up[p] || acquire_ports || lose_ports)
          stale_ended[p] <= 1'b0;
        else if ((discard[p] && record_ended[p])
                 || (frame_end[p] && stale_open[p] && stale_step[p] == attach_step[p]))
          stale_ended[p] <= 1'b1;
        record_held[p] <= stale_ended[p] && |((hard_open | soft_open) & attach_at[p]);

        // Silent with link up: sent nothing in the time of a step that closed on the
        // other ports' frames, and no header since
        heard[p] <= (record_valid[p] && !record_pop[p]) || (heard[p] && !leave[p]);
        if (record_valid[p] || !link_up[p])
          silent[p] <= 1'b0;
        else if (missing_now[p] && !heard[p]
                 && |((hard_open | soft_open) & attach_at[p]))
          silent[p] <= 1'b1;

        // Expander. A start needs the previous step done, which has already cleared the
        // abort flag.
        if (start_now[p]) begin
          expander_step[p] <= expander_step[p] + 3'd1;
          busy_step[p] <= expander_step[p];
          busy[p] <= 1'b1;
          expanding[p] <= expand_now[p];
        end else if (busy[p] && done[p]) begin
          busy[p] <= 1'b0;
        end
        if (busy[p] && done[p]) aborting[p] <= 1'b0;
        else if (abort_now[p]) aborting[p] <= 1'b1;

        // Live from a good phase-0 start until any flush. Both act from registers a cycle
        // after the decision, and a start in between does not see a flushed port live.
        if (flushed[p]) live[p] <= 1'b0;
        else if (start[p] && start_expand[p] && start_phase[p] == 4'd0) live[p] <= 1'b1;
      end

      // Vote once the oldest step has closed, then keep the outcome
      if (retire) begin
        vote_index <= '0;
        vote_reacquire <= 1'b0;
        vote_valid_a <= 1'b0;
        vote_valid_b <= 1'b0;
      end else if (head_valid && closed[head_entry] && !vote_done) begin
        vote_index <= vote_index + 4'd1;
        vote_valid_a <= !vote_index[3];
        vote_valid_b <= vote_valid_a;
        // A void step retiring after acquisition carries no vote, so it cannot undo it. A
        // step that closed before the expectation was dropped keeps its own. The outcome
        // is taken from the majority itself rather than from the found flag, so that the
        // vote takes 11 cycles and a retire every 12 keeps up with steps of L = 1.
        if (vote_majority && (head_has_expect ? vote_differs_b : !acquired)) vote_reacquire <= 1'b1;
      end
    end
  end

  logic [27:0] head_expect;

  // The pipeline data and the majority run every cycle. Only the index and the valid bits
  // follow the vote, so outside it stage b is invalid or already counted.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) vote_header_held[p] <= vote_header[p];
    vote_candidate_a <= vote_header_held[vote_index[2:0]];
    vote_candidate_b <= vote_candidate_a;
    vote_differs_b <= vote_candidate_a != head_expect;
    for (int q = 0; q < 8; q++)
      vote_agree_b[q] <= vote_candidates[q] && vote_header_held[q] == vote_candidate_a;
  end

  // The result follows stage b until a majority is found, so only the found flag waits
  // for the count
  always_ff @(posedge clk_core) begin
    head_expect <= {context_phase[head_entry], context_cycle[head_entry]};
    head_has_expect <= context_expect[head_entry];
    if (rst_core || retire) vote_found <= 1'b0;
    else if (vote_majority) vote_found <= 1'b1;
    if (!vote_found) {vote_phase, vote_cycle} <= vote_candidate_b;
  end

  assign expect_phase = context_phase[head_entry];
  assign expect_cycle = context_cycle[head_entry];

  // ---------------------------------------------------------------------------------
  // Active half and swap handshake
  // ---------------------------------------------------------------------------------

  // The host bridge sees the half and swap pending. A board reset, a loss of the reference
  // and a relock can all stop the core clock before its next edge, so the half is cleared
  // as the board reset asserts and swap pending as the core reset asserts. Otherwise the
  // host would see the old half, or swap pending with its program writes refused, until
  // the PLL has locked again. Whether a swap was cut is kept in swap_open, which only the
  // board reset clears at once, and becomes swap cancelled at the first core edge of the
  // core reset, which comes before its release.
  logic swap_open;

  always_ff @(posedge clk_core or posedge rst_board_core) begin
    if (rst_board_core) active_half <= 1'b0;
    else if (!rst_core && acknowledge) active_half <= !active_half;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      swap_pending <= 1'b0;
      swap_acknowledged <= 1'b0;
      swap_release_count <= '0;
    end else begin
      if (swap_request && !swap_pending) swap_pending <= 1'b1;

      // The half flips first and pending falls later, so the host never sees both old
      if (acknowledge) begin
        swap_acknowledged <= 1'b1;
        swap_release_count <= 4'(SWAP_RELEASE);
      end else if (swap_acknowledged) begin
        if (swap_release_count == 0) begin
          swap_pending <= 1'b0;
          swap_acknowledged <= 1'b0;
        end else begin
          swap_release_count <= swap_release_count - 4'd1;
        end
      end
    end
  end

  // A swap is open from its request until it takes effect
  always_ff @(posedge clk_core or posedge rst_board_core) begin
    if (rst_board_core) begin
      swap_open <= 1'b0;
      swap_cancelled <= 1'b0;
    end else if (rst_core) begin
      // A core reset cancels a swap that has not yet taken effect
      if (swap_open) swap_cancelled <= 1'b1;
      swap_open <= 1'b0;
    end else begin
      if (swap_cancelled_clear) swap_cancelled <= 1'b0;
      if (swap_request && !swap_pending) swap_open <= 1'b1;
      if (acknowledge) swap_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------
  // Publication, board reset only
  // ---------------------------------------------------------------------------------

  // Spacing of the oldest step, three core cycles per word, as shift and add so that no
  // multiplier is inferred. It takes two cycles, and the oldest step has stood for at
  // least three when it is published.
  always_ff @(posedge clk_core) begin
    head_length <= context_length[head_entry];
    head_spacing <= {head_length + 8'd3, 1'b0} + {1'b0, head_length + 8'd3};
  end

  // These keep their values over a core reset, so that no framer sees a ready edge and no
  // region is cleared under a framer that still has to send it.
  always_ff @(posedge clk_core) begin
    if (rst_board_sequencer) begin
      ready_toggle <= 1'b0;
      ready_region <= '0;
      step_header <= '0;
      spacing_count <= '0;
      spacing_target <= '0;
      spacing_rest <= '0;
      for (int p = 0; p < 8; p++) begin
        sent_seen[p] <= '0;
        sent_event[p] <= 1'b0;
        region_owed[p] <= '0;
        oldest_owed[p] <= '0;
      end
    end else begin
      if (spacing_count != 9'h1FF) spacing_count <= spacing_count + 9'd1;
      if (spacing_rest != '0) spacing_rest <= spacing_rest - 9'd1;

      if (publish) begin
        step_header[head_entry] <= head_header;
        ready_region <= head_entry;
        ready_toggle <= !ready_toggle;
        spacing_count <= 9'd1;
        spacing_target <= head_spacing;
        spacing_rest <= head_spacing - 9'd3;
      end

      // A framer that comes out of reset owes nothing
      for (int p = 0; p < 8; p++) begin
        sent_seen[p] <= sent[p];
        sent_event[p] <= sent[p] != sent_seen[p];
        if (active_rise[p]) begin
          region_owed[p] <= '0;
          oldest_owed[p] <= head_entry;
          if (publish) region_owed[p][head_entry] <= 1'b1;
        end else begin
          region_owed[p] <= owed_after_send[p];
          oldest_owed[p] <= next_owed(owed_after_send[p], oldest_owed[p]);
          if (publish && active_sync[p]) begin
            region_owed[p][head_entry] <= 1'b1;
            if (owed_after_send[p] == 4'd0) oldest_owed[p] <= head_entry;
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Registered splits against the terms they stand for
  logic       split_armed;
  logic [7:0] counted_last;
  logic [2:0] offset_now [4][8];

  always_comb begin
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 8; p++) offset_now[r][p] = attach_step[p] - context_step[r];
  end

  logic [3:0] cleared_last;
  logic [3:0] live_last;
  logic [3:0] shut_last;

  always_ff @(posedge clk_core) begin
    split_armed <= !rst_core;
    counted_last <= counted;
    cleared_last <= cleared_next;
    live_last <= live_next;
    shut_last <= shut_next;
    if (!rst_core && split_armed) begin
      for (int r = 0; r < 4; r++)
        assert (egress_stop[r] == (egress_wait[r] == 7'h7F) && hold_expired[r] == (hold_count[r] == 5'(HOLD)))
          else $error("stop flags of entry %0d: egress %0b, hold %0b", r, egress_stop[r], hold_expired[r]);
      assert (closing_ports == closing && acquire_ports == acquire_now && acquire_entries == acquire_now
              && lose_ports == lose_now && lose_entries == lose_now)
        else $error("copies of the close, acquisition or loss differ");
      assert (lose_next == |(close_next & stranded & stranded_unlinked))
        else $error("loss %0b without the window term", lose_next);
      assert (entry_ready == (cleared_last & live_last) && entry_skip == (cleared_last & live_last & shut_last))
        else $error("entry ready %b, skip %b", entry_ready, entry_skip);
      assert (clear_region_free == region_free[clear_entry])
        else $error("free flag %0b of region %0d to clear", clear_region_free, clear_entry);
      assert (counted_total == popcount(counted_last))
        else $error("counted total %0d, ports %02h", counted_total, counted_last);
      for (int r = 0; r < 4; r++) begin
        assert (any_end_now[r] == |end_now[r])
          else $error("any end %0b of entry %0d, ends %02h", any_end_now[r], r, end_now[r]);
        assert (closing_quiet[r] == (closing[r] && !soft_open[r]))
          else $error("quiet close %0b of entry %0d", closing_quiet[r], r);
        assert (create_into[r] == (create && tail_entry == 2'(r)))
          else $error("create into %0b of entry %0d", create_into[r], r);
        assert (rename_into[r] == (rename_now && newest_entry == 2'(r)))
          else $error("rename into %0b of entry %0d", rename_into[r], r);
        for (int p = 0; p < 8; p++) begin
          if (r == 0) begin
            assert (attach_at[p] == 4'd1 << attach_step[p][1:0] && expander_at[p] == 4'd1 << expander_step[p][1:0])
              else $error("entries of port %0d: attach %b, expander %b", p, attach_at[p], expander_at[p]);
            assert (attach_tail[p] == (attach_step[p] == tail) && expander_tail[p] == (expander_step[p] == tail))
              else $error("tail flags of port %0d: attach %0b, expander %0b", p, attach_tail[p], expander_tail[p]);
          end
          assert (beyond[r][p] == (offset_now[r][p] != 3'd0 && offset_now[r][p] <= 3'd4))
            else $error("port %0d beyond entry %0d is %0b, offset %0d", p, r, beyond[r][p],
                        offset_now[r][p]);
          assert (pop_entry[p][r] == (record_pop[p] && attach_entry[p] == 2'(r)))
            else $error("pop of port %0d into entry %0d", p, r);
          assert (pop_matched_entry[p][r] == (pop_matched[p] && attach_entry[p] == 2'(r)))
            else $error("matched pop of port %0d into entry %0d", p, r);
        end
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------------

  assign event_frame = attach;
  assign event_crc_error = crc_error_now;
  // Live falls in the cycle after flushed, so a second cause in that cycle is not counted
  assign event_flush = live & flushed;
  assign event_drop = dropped_port_now | early_port_now | ahead_now | (missing_now & link_up);
  assign event_step = publish;
  assign event_late = (publish && late[head_entry]) || withheld;
  assign event_parity = publish && parity[head_entry];

endmodule
