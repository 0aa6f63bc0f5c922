// Copy crossbar: eight expander requests into the 32 egress write banks
//
// Each expander's request is held as a one-hot bank vector. Per bank the lowest-numbered
// requester wins. If any bank holds two or more requests the stall is asserted: winners leave,
// losers keep their request and nobody loads a new one. Only the bank vectors and the stall
// form the single-cycle loop. The winners and the request data are registered in the middle,
// copied once per side and once more next to the banks, and the write stage selects and
// writes them three cycles after the grant. Bank cycles that no copy write uses at the write
// stage go to the region clear. An expander is released as soon as its row is empty, while
// its last grants are still on their way to the banks.
module copy_xbar
  import nx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,

  // offers and requests of the expanders
  input  logic  [7:0][31:0]      offer_onehot,
  input  logic  [7:0][31:0]      offer_check,
  input  logic  [7:0][6:0]       request_address,
  input  logic  [7:0][31:0]      request_value,
  input  logic  [7:0]            cancel,
  output logic  [7:0]            take,
  output logic  [7:0]            pending,
  output logic                   stall,

  // region clear, aligned with the write stage
  output logic [31:0]            bank_used,
  input  logic [31:0]            clear_write,
  input  logic  [7:0][1:0]       clear_region,
  input  logic [31:0][4:0]       clear_row,

  // egress buffer write side
  output logic  [7:0][3:0]       egress_wr_en,
  output logic  [7:0][3:0][8:0]  egress_wr_addr,
  output logic  [7:0][3:0][35:0] egress_wr_data
);

  logic [PORTS-1:0][31:0] request_bank;
  logic [PORTS-1:0][31:0] loser_bank;
  logic [31:0] next_bank [PORTS];
  logic [31:0] next_loser [PORTS];
  logic  [7:0] hold;
  logic        stall_next;

  // Next request set and its losers, for a stall and for a take. An abort clears the
  // expander's row as it is loaded, so the abort passes one LUT and stays out of the
  // collision check. The check of this cycle may still count the aborted request. A stall
  // it causes holds the other requests for one more cycle and drops nothing.
  always_comb begin
    logic [31:0] offer_lower;
    logic [31:0] loser_lower;
    offer_lower = '0;
    loser_lower = '0;
    for (int e = 0; e < PORTS; e++) begin
      next_bank[e]  = cancel[e] ? '0 : hold[e] ? loser_bank[e] : offer_onehot[e];
      next_loser[e] = cancel[e] ? '0 : hold[e] ? loser_bank[e] & loser_lower
                                               : offer_onehot[e] & offer_lower;
      offer_lower = offer_lower | offer_onehot[e];
      loser_lower = loser_lower | loser_bank[e];
    end
  end

  // Collision of either candidate set, as two of eight per bank. The check reads its own
  // copies of the offer and loser registers, and every level of the tree is kept as a wire
  // of at most four inputs. Synthesis otherwise shares the check with the lower-requester
  // chains above and maps it eight LUT levels deep.
  logic [PORTS-1:0][31:0] loser_check;

  // The core reset comes from the top of the die and met the abort in one LUT in front of the
  // request and loser rows. A local copy keeps that route out of the cycle. The rows leave
  // reset in the same cycle as the expanders, which take their own copy.
  (* keep *) logic rst_rows;

  always_ff @(posedge clk_core) begin
    rst_rows <= rst_core;
  end

  for (genvar e = 0; e < PORTS; e++) begin : loser_copy
    (* keep *) logic [31:0] copy;

    (* keep *) always_ff @(posedge clk_core) begin
      if (rst_rows)
        copy <= '0;
      else
        copy <= next_loser[e];
    end

    assign loser_check[e] = copy;
  end

  (* keep *) logic [1:0][31:0] offer_any;
  (* keep *) logic [1:0][31:0] offer_two;
  (* keep *) logic [1:0][31:0] loser_any;
  (* keep *) logic [1:0][31:0] loser_two;
  (* keep *) logic [31:0] offer_bank_collide;
  (* keep *) logic [31:0] loser_bank_collide;
  (* keep *) logic  [7:0] offer_group_collide;
  (* keep *) logic  [7:0] loser_group_collide;
  (* keep *) logic  [1:0] offer_side_collide;
  (* keep *) logic  [1:0] loser_side_collide;
  (* keep *) logic        losers_collide;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      offer_any[half] = '0;
      offer_two[half] = '0;
      loser_any[half] = '0;
      loser_two[half] = '0;
      for (int e = 0; e < 4; e++) begin
        offer_any[half] = offer_any[half] | offer_check[half * 4 + e];
        loser_any[half] = loser_any[half] | loser_check[half * 4 + e];
        for (int f = 0; f < 4; f++) begin
          if (f > e) begin
            offer_two[half] = offer_two[half]
                              | (offer_check[half * 4 + e] & offer_check[half * 4 + f]);
            loser_two[half] = loser_two[half]
                              | (loser_check[half * 4 + e] & loser_check[half * 4 + f]);
          end
        end
      end
    end
    offer_bank_collide = offer_two[0] | offer_two[1] | (offer_any[0] & offer_any[1]);
    loser_bank_collide = loser_two[0] | loser_two[1] | (loser_any[0] & loser_any[1]);
    for (int g = 0; g < 8; g++) begin
      offer_group_collide[g] = |offer_bank_collide[g * 4 +: 4];
      loser_group_collide[g] = |loser_bank_collide[g * 4 +: 4];
    end
    for (int g = 0; g < 2; g++) begin
      offer_side_collide[g] = |offer_group_collide[g * 4 +: 4];
      loser_side_collide[g] = |loser_group_collide[g * 4 +: 4];
    end
    losers_collide = |loser_side_collide;
  end

  // The stall is a register that holds exactly the collision of the current requests. We
  // check the two possible next sets in parallel and let the old stall pick one, which keeps
  // the stall fan-out out of the collision path without changing any cycle. The offers end
  // in two wires and the losers in one, so the pick is a single LUT.
  assign stall_next = stall ? losers_collide : |offer_side_collide;

  // The stall and its copies have no reset, which would cost a LUT level here. The core reset
  // clears the offers and losers and lasts at least three cycles, and the stall reads no
  // stall from the second reset cycle on.
  always_ff @(posedge clk_core) begin
    stall <= stall_next;
  end

  // Copies of the stall, one per expander for its skid logic and one per request row here.
  // They are kept apart so that each sits next to its own loads. Each holds the stall itself,
  // so the inversion to take lands in the expander's own LUTs.
  logic [7:0] expander_stall;

  for (genvar e = 0; e < PORTS; e++) begin : stall_copy
    (* keep *) logic for_expander;
    (* keep *) logic for_row;

    (* keep *) always_ff @(posedge clk_core) begin
      for_expander <= stall_next;
      for_row      <= stall_next;
    end

    assign expander_stall[e] = for_expander;
    assign hold[e]           = for_row;
  end

  assign take = ~expander_stall;

  // Request registers, kept apart from the check's copies of the losers
  for (genvar e = 0; e < PORTS; e++) begin : request_row
    (* keep *) logic [31:0] bank;
    (* keep *) logic [31:0] loser;

    (* keep *) always_ff @(posedge clk_core) begin
      if (rst_rows) begin
        bank  <= '0;
        loser <= '0;
      end else begin
        bank  <= next_bank[e];
        loser <= next_loser[e];
      end
    end

    assign request_bank[e] = bank;
    assign loser_bank[e]   = loser;
  end

  // Grant stage: winner per bank and bank use, registered out of the loop, then once per side
  // and once more at the bank. The route from the middle to the banks is split in two.
  localparam int GRANT_COPIES = 4;

  logic [BANKS-1:0][7:0]                   won;
  logic [BANKS-1:0][7:0]                   grant;
  logic [BANKS-1:0][7:0]                   grant_side;
  logic [BANKS-1:0][GRANT_COPIES-1:0][7:0] grant_local;
  logic [31:0] used;
  logic [31:0] used_side;
  logic [31:0] used_local;

  for (genvar b = 0; b < BANKS; b++) begin : bank_won
    for (genvar e = 0; e < PORTS; e++) begin : source
      assign won[b][e] = request_bank[e][b] && !loser_bank[e][b];
    end
  end

  always_ff @(posedge clk_core) begin
    grant      <= won;
    grant_side <= grant;
  end

  // Four copies at each bank, one per quarter of the written word, to keep each net short
  for (genvar b = 0; b < BANKS; b++) begin : grant_copy
    for (genvar k = 0; k < GRANT_COPIES; k++) begin : quarter
      (* keep *) logic [7:0] copy;

      (* keep *) always_ff @(posedge clk_core) begin
        copy <= grant_side[b];
      end

      assign grant_local[b][k] = copy;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      used       <= '0;
      used_side  <= '0;
      used_local <= '0;
    end else begin
      // A bank whose only requester lost to an aborted one has no grant this cycle
      for (int b = 0; b < BANKS; b++)
        used[b] <= |won[b];
      used_side  <= used;
      used_local <= used_side;
    end
  end

  assign bank_used = used_local;

  // An empty row means every copy of the expander has been granted. The last of them reaches
  // its bank three cycles later, and the step sequencer's own registers keep the step's ready
  // and the next clear of its region behind that write. The flag follows the row exactly,
  // from registers of the row's next contents and of its clear by an abort or the reset, so
  // that the abort's route from the sequencer does not meet the OR of the row.
  // Each of the two candidate rows is ORed on its own, as a kept wire, and the row's copy of
  // the stall picks one of them in the last LUT. The stall then reaches one LUT per flag
  // instead of the 32 bank terms of the row, and the loop's stall has no more loads.
  logic [7:0] row_any;
  logic [7:0] row_cleared;
  (* keep *) logic [7:0] loser_row_any;
  (* keep *) logic [7:0] offer_row_any;

  always_comb begin
    for (int e = 0; e < PORTS; e++) begin
      loser_row_any[e] = |loser_bank[e];
      offer_row_any[e] = |offer_onehot[e];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < PORTS; e++) begin
      row_any[e]     <= hold[e] ? loser_row_any[e] : offer_row_any[e];
      row_cleared[e] <= rst_rows || cancel[e];
    end
  end

  assign pending = row_any & ~row_cleared;

  // Request data, held for the grant cycle, copied once per side and then once per
  // destination port. The copies carry the same value, so each is kept to stop synthesis
  // merging them back into one register.
  logic [38:0] request_held [PORTS];
  logic [1:0][PORTS-1:0][38:0] side_request;
  logic [PORTS-1:0][PORTS-1:0][38:0] port_request;

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < PORTS; e++)
      request_held[e] <= {request_address[e], request_value[e]};
  end

  for (genvar side = 0; side < 2; side++) begin : side_copy
    for (genvar e = 0; e < PORTS; e++) begin : source
      (* keep *) logic [38:0] copy;

      (* keep *) always_ff @(posedge clk_core) begin
        copy <= request_held[e];
      end

      assign side_request[side][e] = copy;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : port_copy
    for (genvar e = 0; e < PORTS; e++) begin : source
      (* keep *) logic [38:0] copy;

      (* keep *) always_ff @(posedge clk_core) begin
        copy <= side_request[p / PORTS_PER_SIDE][e];
      end

      assign port_request[p][e] = copy;
    end
  end

  // Write stage, next to the port's banks. The grants are one-hot, so the winner is an AND-OR
  // over the eight sources, built as four kept pair terms and an OR of them. Synthesis
  // otherwise folds the mux with the clear address and maps it four LUTs deep.
  for (genvar b = 0; b < BANKS; b++) begin : write_stage
    (* keep *) logic [3:0][38:0] pair;
    logic  [2:0] winner_port;
    logic [38:0] winner;

    always_comb begin
      logic [38:0] source;
      logic [38:0] term;
      winner_port = '0;
      for (int e = 0; e < PORTS; e++)
        if (grant_local[b][0][e])
          winner_port = winner_port | 3'(e);
      for (int j = 0; j < 4; j++) begin
        term = '0;
        for (int i = 0; i < 2; i++) begin
          source = port_request[b / 4][2 * j + i];
          if (grant_local[b][0][2 * j + i])
            term[9:0] = term[9:0] | source[9:0];
          if (grant_local[b][1][2 * j + i])
            term[19:10] = term[19:10] | source[19:10];
          if (grant_local[b][2][2 * j + i])
            term[29:20] = term[29:20] | source[29:20];
          if (grant_local[b][3][2 * j + i])
            term[38:30] = term[38:30] | source[38:30];
        end
        pair[j] = term;
      end
      winner = pair[0] | pair[1] | pair[2] | pair[3];
    end

    always_ff @(posedge clk_core) begin
      if (rst_core)
        egress_wr_en[b / 4][b % 4] <= 1'b0;
      else
        egress_wr_en[b / 4][b % 4] <= used_local[b] | clear_write[b];
      egress_wr_addr[b / 4][b % 4] <= used_local[b] ? {2'b00, winner[38:32]}
                                                    : {2'b00, clear_region[b / 4], clear_row[b]};
      egress_wr_data[b / 4][b % 4] <= {used_local[b], winner_port, winner[31:0]};
    end
  end

endmodule
