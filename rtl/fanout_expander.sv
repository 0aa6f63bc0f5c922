// Fanout expander: walks one ingress port's copy list for a step and offers each copy to the crossbar
//
// The list of the step's half and phase is read ahead from the program RAMs into a four-entry
// queue. Each RAM is read one cycle early, with the next state of the fetch index, and lands in a
// register of its own, so the merge of the twelve RAMs starts from registers and a word still
// reaches the queue two cycles after its fetch. The head copy issues once its source slot has
// arrived, which reads the ingress buffer, and one cycle later the copy and its value are
// offered to the crossbar. Offers that the crossbar cannot take wait in a two-entry skid buffer.
// The request register that the crossbar reads sits here, next to the ingress data, and a take
// of our own copy loads it.
module fanout_expander
  import nx_pkg::*;
#(
  parameter int EXPANDER = 0
) (
  input  logic        clk_core,
  input  logic        rst_core,

  // step control
  input  logic        start,
  input  logic        start_expand,
  input  logic  [3:0] start_phase,
  input  logic        start_half,
  input  logic  [1:0] start_region,
  input  logic  [8:0] start_base,
  input  logic  [8:0] arrived,
  input  logic        abort,
  output logic        idle,
  output logic        done,
  output logic        parity_error,

  // ingress buffer
  output logic  [8:0] ingress_rd_addr,
  input  logic [31:0] ingress_rd_data,

  // crossbar
  output logic [31:0] offer_onehot,
  output logic [31:0] offer_check,
  output logic  [6:0] request_address,
  output logic [31:0] request_value,
  input  logic        take,
  input  logic        pending,

  // program write, host domain
  input  logic        clk_host,
  input  logic        prog_we,
  input  logic  [1:0] prog_kind,
  input  logic        prog_half,
  input  logic  [2:0] prog_expander,
  input  logic  [3:0] prog_phase,
  input  logic  [8:0] prog_index,
  input  logic [17:0] prog_wdata
);

  localparam int QUEUE_DEPTH = 4;

  // Local reset
  // The core reset comes from one flop at the top of the die. Each expander takes its own
  // copy here and leaves reset a cycle after the sequencer, which starts nothing in its
  // first cycles. The crossbar's request rows use a copy of the same age.
  (* keep *) logic rst_local;

  always_ff @(posedge clk_core) rst_local <= rst_core;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_RUN,
    STEP_DONE
  } step_state_t;

  typedef struct packed {
    logic [6:0] source_slot;
    logic [8:0] ingress_address;
    logic [4:0] bank;
    logic [4:0] row;
    logic       parity_bad;
  } queued_copy_t;

  typedef struct packed {
    logic [4:0]  row;
    logic [31:0] value;
  } skid_entry_t;

  function automatic logic [3:0] ram_number(input logic half, input logic phase_high,
                                            input logic [1:0] group);
    return {1'b0, half, phase_high, 1'b0} + {2'b00, half, phase_high} + {2'b00, group};
  endfunction

  step_state_t state;
  logic        running;
  logic        cancel;

  logic        step_half;
  logic  [3:0] step_phase;
  logic  [1:0] step_region;
  logic  [8:0] step_base;
  logic  [8:0] last_index;
  logic        list_end;
  logic        step_parity_bad;

  // List lengths. Written from clk_host and read in clk_core at `start`. The table is
  // quasi-static: the host writes only the shadow half and the core reads only the active
  // half, so the asynchronous read needs no synchroniser.
  logic  [8:0] list_length [2 * MAX_PHASES];
  logic  [8:0] start_length;

  always_ff @(posedge clk_host) begin
    if (prog_we && prog_kind == 2'd1 && prog_expander == EXPANDER[2:0])
      list_length[{prog_half, prog_phase}] <= (prog_wdata > 18'(LIST_WORDS)) ? 9'(LIST_WORDS)
                                                                             : prog_wdata[8:0];
  end

  assign start_length = list_length[{start_half, start_phase}];

  // Program RAMs, written from clk_host and read in clk_core under the same quasi-static rule.
  // A RAM that is not selected clears its landing register, so the read mux is an OR.
  logic [11:0]       ram_write;
  logic  [9:0]       ram_write_address;
  logic  [8:0]       fetch_index;
  logic  [6:0]       fetch_index_ahead;
  (* keep *) logic   fetch;
  logic              credit_full;
  logic  [6:0]       read_index;
  logic  [2:0]       read_phase;
  logic  [9:0]       read_address;
  logic [11:0]       fetch_select;
  wire  [11:0][17:0] ram_word;

  always_comb begin
    ram_write = '0;
    if (prog_we && prog_kind == 2'd0 && prog_expander == EXPANDER[2:0] && prog_index[8:7] != 2'd3)
      ram_write[ram_number(prog_half, prog_phase[3], prog_index[8:7])] = 1'b1;
  end

  assign ram_write_address = {prog_phase[2:0], prog_index[6:0]};

  always_comb begin
    fetch_select = '0;
    fetch_select[ram_number(step_half, step_phase[3], fetch_index[8:7])] = 1'b1;
  end

  // Read address one cycle ahead, the next state of the fetch index. The index after a fetch
  // waits in fetch_index_ahead, so fetch only selects. The address follows the index in every
  // cycle, because a word read while the queue is empty still reaches ingress_rd_addr.
  // The restart and the fetch are kept wires, so that the index is a single LUT behind them
  // and its fan-out to the twelve RAMs carries no more logic than that one LUT.
  (* keep *) logic read_restart;

  assign read_restart = rst_local || (start && idle);
  assign read_index   = read_restart ? 7'd0 : fetch ? fetch_index_ahead : fetch_index[6:0];
  assign read_phase   = start && idle ? start_phase[2:0] : step_phase[2:0];
  assign read_address = {read_phase, read_index};

  for (genvar r = 0; r < PROGRAM_RAMS; r++) begin : program_ram
    logic [COPY_WORD_BITS-1:0] memory [1024];
    logic [COPY_WORD_BITS-1:0] word;
    logic [COPY_WORD_BITS-1:0] landed;

    always_ff @(posedge clk_host) begin
      if (ram_write[r])
        memory[ram_write_address] <= prog_wdata;
    end

    // The landing register takes the RAM output with no logic in front, so it can be placed
    // next to the RAM. Its select is that of the word read in the cycle before. Note that a
    // host write to the word under the read address is now seen one core cycle later than a
    // read at the fetch would see it, which the quasi-static rule leaves unused.
    always_ff @(posedge clk_core) begin
      word <= memory[read_address];
      if (!fetch_select[r])
        landed <= '0;
      else
        landed <= word;
    end

    assign ram_word[r] = landed;
  end

  // Fetch pipeline
  logic        ram_valid;
  logic        word_valid;
  copy_word_t  fetched;
  logic [17:0] ram_merged;
  logic  [2:0] queue_count;
  logic  [2:0] fetch_credit;

  // The list end is set in every state but the run, so a fetch reads no state: an open
  // list means a running step (asserted below).
  assign running = state == STEP_RUN;
  assign fetch_credit = queue_count + {2'b00, ram_valid} + {2'b00, word_valid};
  assign fetch = !abort && !list_end && !credit_full;

  always_comb begin
    ram_merged = '0;
    for (int r = 0; r < PROGRAM_RAMS; r++)
      ram_merged |= ram_word[r];
  end

  always_ff @(posedge clk_core) begin
    fetched <= ram_merged;
  end

  // Second copy of the source slot for the arrival compare, so that fetched can stay next to
  // the merge and this copy next to the compare. It is kept, because synthesis merges equal
  // registers.
  (* keep *) logic [6:0] fetched_slot;

  (* keep *) always_ff @(posedge clk_core) begin
    fetched_slot <= ram_merged[16:10];
  end

  // Copy queue, with its two oldest entries mirrored in registers (head and second). Each
  // entry keeps its bank decoded as well, so the head's bank vector is a register.
  queued_copy_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0][31:0] queue_onehot;
  queued_copy_t head;
  queued_copy_t second;
  (* keep *) queued_copy_t head_stay;
  (* keep *) queued_copy_t head_move;
  queued_copy_t incoming;
  logic [31:0] head_onehot;
  logic [31:0] second_onehot;
  logic [31:0] incoming_onehot;
  (* keep *) logic [31:0] stay_onehot;
  (* keep *) logic [31:0] move_onehot;
  logic  [1:0] queue_read;
  logic  [1:0] queue_after;
  logic  [1:0] queue_write;
  logic  [8:0] progress;
  logic        issue;
  logic        queue_any;
  logic        queue_more;

  assign incoming.source_slot     = fetched.source_slot;
  assign incoming.ingress_address = step_base + {2'b00, fetched.source_slot};
  assign incoming.bank            = bank_of(fetched);
  assign incoming.row             = fetched.dest_slot[6:2];
  assign incoming.parity_bad      = ^fetched;
  assign incoming_onehot          = 32'd1 << bank_of(fetched);

  always_ff @(posedge clk_core) begin
    if (word_valid) begin
      queue[queue_write]        <= incoming;
      queue_onehot[queue_write] <= incoming_onehot;
    end
  end

  // Second entry, valid while the queue holds two or more. After an issue it is the third
  // entry, or the incoming word that is written there in the same cycle.
  assign queue_after = queue_read + 2'd2;

  always_ff @(posedge clk_core) begin
    if (issue && queue_count > 3'd2) begin
      second        <= queue[queue_after];
      second_onehot <= queue_onehot[queue_after];
    end else if (issue || queue_count < 3'd2) begin
      second        <= incoming;
      second_onehot <= incoming_onehot;
    end
  end

  // Arrival progress. The count comes from the frame tracker across the die, so the
  // subtraction gets a register of its own and a slot is seen one cycle later.
  always_ff @(posedge clk_core) begin
    progress <= arrived - step_base;
  end

  // Head and its arrival for both outcomes of issue. Every candidate is compared with the
  // progress register before the muxes. Both outcomes of the head are kept as wires, so that
  // issue and the abort select in the last LUT.
  (* keep *) logic second_here;
  (* keep *) logic incoming_here;
  (* keep *) logic head_here;

  // Progress above a slot. The low bits are compared by the borrow of a subtraction, which
  // maps onto the carry chain with one LUT after it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic slot_here(input logic [8:0] count, input logic [6:0] slot);
    logic [7:0] difference;
    difference = {1'b0, slot} - {1'b0, count[6:0]};
    return count[8:7] != 2'b00 || difference[7];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign second_here   = slot_here(progress, second.source_slot);
  assign incoming_here = slot_here(progress, fetched_slot);
  assign head_here     = slot_here(progress, head.source_slot);

  assign queue_any   = queue_count != 3'd0;
  assign queue_more  = queue_count[2:1] != 2'b00;
  assign head_stay   = queue_any ? head : incoming;
  assign head_move   = queue_more ? second : incoming;
  assign stay_onehot = queue_any ? head_onehot : incoming_onehot;
  assign move_onehot = queue_more ? second_onehot : incoming_onehot;

  always_ff @(posedge clk_core) begin
    if (issue) begin
      head        <= head_move;
      head_onehot <= move_onehot;
    end else begin
      head        <= head_stay;
      head_onehot <= stay_onehot;
    end
  end

  assign ingress_rd_addr = head.ingress_address;

  // Issue: the head's source slot has arrived and the skid buffer can take the copy.
  // The two ready registers hold that condition, short of the abort, split by whether a copy
  // is already in flight behind the offer (ready_one) or not (ready_empty), and a third holds
  // their OR. They are set from the next queue, arrival and skid state for both outcomes of
  // issue, so issue itself is one gate with the abort. Both outcomes of take are kept as
  // wires, so that take from the crossbar selects in the last LUT, and the abort clears
  // through the reset.
  logic        ready_empty;
  logic        ready_one;
  logic        ready;
  logic  [1:0] in_flight;
  logic        read_valid;
  logic  [4:0] read_row;
  logic  [1:0] skid_count;
  logic        room_none;
  logic        room_one;
  logic        room_some;
  logic        flight_full;
  logic        stay_ready;
  logic        move_ready;
  (* keep *) logic empty_if_take;
  (* keep *) logic empty_if_stall;
  (* keep *) logic one_if_take;
  (* keep *) logic one_if_stall;
  (* keep *) logic ready_if_take;
  (* keep *) logic ready_if_stall;

  assign issue = ready && !abort;

  // Skid state
  assign in_flight   = skid_count + {1'b0, read_valid};
  assign room_none   = !ready && in_flight == 2'd0;
  assign room_one    = !ready && in_flight == 2'd1;
  assign room_some   = !ready && in_flight != 2'd2;
  assign flight_full = in_flight == 2'd2;

  // Arrival of the head for each outcome of issue
  assign stay_ready = queue_any ? head_here : word_valid && incoming_here;
  assign move_ready = queue_more ? second_here : word_valid && incoming_here;

  // Next state for each outcome of take
  assign empty_if_take  = stay_ready && room_some;
  assign empty_if_stall = stay_ready && room_none;
  assign one_if_take    = ready ? move_ready : stay_ready && flight_full;
  assign one_if_stall   = ready_empty ? move_ready : stay_ready && room_one;
  assign ready_if_take  = ready ? move_ready : stay_ready;
  assign ready_if_stall = ready_empty ? move_ready : stay_ready && room_some;

  always_ff @(posedge clk_core) begin
    if (rst_local || abort) begin
      ready_empty <= 1'b0;
      ready_one   <= 1'b0;
      ready       <= 1'b0;
    end else begin
      ready_empty <= take ? empty_if_take : empty_if_stall;
      ready_one   <= take ? one_if_take : one_if_stall;
      ready       <= take ? ready_if_take : ready_if_stall;
    end
  end

  // Offer to the crossbar, oldest first
  skid_entry_t [1:0] skid;
  logic        skid_read;
  logic        skid_write;
  logic        skid_push;
  logic        skid_pop;
  logic  [6:0] offer_address;
  logic [31:0] offer_value;

  always_comb begin
    if (skid_count != 2'd0) begin
      offer_address = {step_region, skid[skid_read].row};
      offer_value   = skid[skid_read].value;
    end else begin
      offer_address = {step_region, read_row};
      offer_value   = ingress_rd_data;
    end
  end

  assign skid_push = read_valid && (skid_count != 2'd0 || !take);
  assign skid_pop  = take && skid_count != 2'd0;

  // Request data, loaded on every take like the crossbar's request bank vector. The
  // crossbar holds it for the grant cycle and then copies it toward the egress banks.
  always_ff @(posedge clk_core) begin
    if (take) begin
      request_address <= offer_address;
      request_value   <= offer_value;
    end
  end

  // Issue leaves at most one skid entry in use while a read is in flight, so the entry at the
  // write pointer is always free and the write needs no stall term
  always_ff @(posedge clk_core) begin
    if (read_valid)
      skid[skid_write] <= {read_row, ingress_rd_data};
  end

  // Bank of the next cycle's offer. The copies not yet taken form a queue of at most two in
  // the skid buffer and the read stage, plus the head if it issues. The next offer is the
  // oldest of them after a take leaves, so we keep the current offer (offer_held) and the copy
  // behind it (offer_behind) as bank vectors, and take selects between two kept wires in the
  // last LUT. An abort clears the offer through the synchronous reset of its registers.
  logic [31:0] offer_held;
  logic [31:0] offer_behind;
  (* keep *) logic [31:0] offer_if_take;
  (* keep *) logic [31:0] offer_if_stall;
  logic [31:0] offer_next;

  assign offer_if_take  = offer_behind | ({32{ready}} & head_onehot);
  assign offer_if_stall = offer_held | ({32{ready_empty}} & head_onehot);
  assign offer_next     = take ? offer_if_take : offer_if_stall;

  always_ff @(posedge clk_core) begin
    if (rst_local || abort || take)
      offer_behind <= '0;
    else
      offer_behind <= offer_behind | ({32{ready_one}} & head_onehot);
  end

  // The crossbar's request rows and its collision check read separate copies, which must not
  // share logic, and the expander reads a third. All are kept, because synthesis merges equal
  // registers.
  (* keep *) always_ff @(posedge clk_core) begin
    if (rst_local || abort)
      offer_onehot <= '0;
    else
      offer_onehot <= offer_next;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    if (rst_local || abort)
      offer_check <= '0;
    else
      offer_check <= offer_next;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    if (rst_local || abort)
      offer_held <= '0;
    else
      offer_held <= offer_next;
  end

  // Step control
  // Done rises two cycles after the last grant, two cycles before that copy is written. A grant
  // made in the abort cycle is the last one, so an abort gives done two cycles later too.
  logic drained;

  assign drained = list_end && !ram_valid && !word_valid && queue_count == 3'd0
                && !read_valid && skid_count == 2'd0 && !pending;

  assign cancel = abort && running;

  always_ff @(posedge clk_core) begin
    if (start && idle) begin
      step_half   <= start_half;
      step_phase  <= start_phase;
      step_region <= start_region;
      step_base   <= start_base;
      last_index  <= start_length - 9'd1;
    end
    if (issue)
      read_row <= head.row;
  end

  always_ff @(posedge clk_core) begin
    if (rst_local) begin
      state           <= STEP_IDLE;
      step_parity_bad <= 1'b0;
      fetch_index     <= '0;
      fetch_index_ahead <= 7'd1;
      credit_full     <= 1'b0;
      list_end        <= 1'b1;
      ram_valid       <= 1'b0;
      word_valid      <= 1'b0;
      queue_count     <= '0;
      queue_read      <= '0;
      queue_write     <= '0;
      read_valid      <= 1'b0;
      skid_count      <= '0;
      skid_read       <= 1'b0;
      skid_write      <= 1'b0;
    end else begin
      case (state)
        STEP_IDLE, STEP_DONE: begin
          state <= STEP_IDLE;
          if (start) begin
            state           <= STEP_DONE;
            if (start_expand)
              state <= STEP_RUN;
            step_parity_bad <= 1'b0;
            fetch_index     <= '0;
            fetch_index_ahead <= 7'd1;
            list_end        <= !start_expand || start_length == 9'd0;
          end
        end
        STEP_RUN: begin
          if (drained)
            state <= STEP_DONE;
        end
        default: state <= STEP_IDLE;
      endcase

      // Abort drops every copy that has not reached the crossbar
      if (cancel) begin
        list_end    <= 1'b1;
        credit_full <= 1'b0;
        ram_valid   <= 1'b0;
        word_valid  <= 1'b0;
        queue_count <= '0;
        queue_read  <= '0;
        queue_write <= '0;
        read_valid  <= 1'b0;
        skid_count  <= '0;
        skid_read   <= 1'b0;
        skid_write  <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_index       <= fetch_index + 9'd1;
          fetch_index_ahead <= fetch_index_ahead + 7'd1;
          list_end          <= fetch_index == last_index;
        end
        credit_full <= !issue && (credit_full || (fetch && fetch_credit == 3'(QUEUE_DEPTH - 1)));
        ram_valid   <= fetch;
        word_valid <= ram_valid;

        if (word_valid)
          queue_write <= queue_write + 2'd1;
        if (issue)
          queue_read <= queue_read + 2'd1;
        queue_count <= queue_count + {2'b00, word_valid} - {2'b00, issue};

        if (issue && head.parity_bad)
          step_parity_bad <= 1'b1;
        read_valid <= issue;

        if (skid_push)
          skid_write <= ~skid_write;
        if (skid_pop)
          skid_read <= ~skid_read;
        skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      end
    end
  end

  assign idle = state == STEP_IDLE || state == STEP_DONE;
  assign done = state == STEP_DONE;
  assign parity_error = done && step_parity_bad;

`ifndef SYNTHESIS
  logic list_armed;

  initial list_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_local)
      list_armed <= 1'b1;
    else if (list_armed)
      assert (running || list_end) else $error("list open in state %0d", state);
  end
`endif

endmodule
