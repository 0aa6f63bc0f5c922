// Copy crossbar: eight expander requests into the 32 egress write banks
//
// Each expander's request is held as a one-hot bank vector. Per bank the lowest-numbered
// requester wins. If any bank holds two or more requests the stall is asserted: winners leave,
// losers keep their request and nobody loads a new one. Only the bank vectors and the stall
// form the single-cycle loop. The winners are registered per bank, the request data is copied
// once per destination port, and the write stage next to each port's banks selects and writes
// them a cycle later. Bank cycles that no copy write uses at the write stage go to the region
// clear.
module copy_xbar
  import nx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,

  // offers and requests of the expanders
  input  logic  [7:0][31:0]      offer_onehot,
  input  logic  [7:0][6:0]       request_address,
  input  logic  [7:0][31:0]      request_value,
  input  logic  [7:0]            cancel,
  output logic  [7:0]            take,
  output logic  [7:0]            pending,
  output logic                   stall,

  // region clear, aligned with the write stage
  output logic [31:0]            bank_used,
  input  logic [31:0]            clear_write,
  input  logic  [1:0]            clear_region,
  input  logic [31:0][4:0]       clear_row,

  // egress buffer write side
  output logic  [7:0][3:0]       egress_wr_en,
  output logic  [7:0][3:0][8:0]  egress_wr_addr,
  output logic  [7:0][3:0][35:0] egress_wr_data
);

  logic [31:0] request_bank [PORTS];
  logic [31:0] loser_bank [PORTS];
  logic [31:0] next_bank [PORTS];
  logic [31:0] next_loser [PORTS];
  logic  [7:0] hold;
  logic  [7:0] cancel_held;
  logic  [7:0] cancel_mask;
  logic        offers_collide;
  logic        losers_collide;
  logic        stall_next;

  // The abort comes from the sequencer across the die. We register it here and keep a
  // separate copy for the loser masks, so that neither register is pulled toward the
  // sequencer. An aborted expander's request is dropped one cycle late, and the expander
  // waits that cycle before it reports done.
  (* keep *) always_ff @(posedge clk_core) begin
    if (rst_core)
      cancel_held <= '0;
    else
      cancel_held <= cancel;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    if (rst_core)
      cancel_mask <= '0;
    else
      cancel_mask <= cancel;
  end

  // Next request set and its losers, for a stall and for a take. Only losers need the held
  // abort. The expander clears its offer in the cycle after an abort, and an idle expander
  // holds no offer, so the offers stay out of the mask and out of a LUT level of the
  // collision check.
  always_comb begin
    logic [31:0] loser_live;
    logic [31:0] offer_lower;
    logic [31:0] loser_lower;
    offer_lower = '0;
    loser_lower = '0;
    for (int e = 0; e < PORTS; e++) begin
      loser_live = cancel_mask[e] ? '0 : loser_bank[e];
      next_bank[e]  = hold[e] ? loser_live : offer_onehot[e];
      next_loser[e] = hold[e] ? loser_live & loser_lower : offer_onehot[e] & offer_lower;
      offer_lower = offer_lower | offer_onehot[e];
      loser_lower = loser_lower | loser_live;
    end
  end

  // Collision of either candidate set, as two of eight per bank over 32-bit columns
  always_comb begin
    logic [31:0] offer_any [2];
    logic [31:0] offer_two [2];
    logic [31:0] loser_any [2];
    logic [31:0] loser_two [2];
    for (int half = 0; half < 2; half++) begin
      offer_any[half] = '0;
      offer_two[half] = '0;
      loser_any[half] = '0;
      loser_two[half] = '0;
      for (int e = 0; e < 4; e++) begin
        offer_two[half] = offer_two[half] | (offer_any[half] & offer_onehot[half * 4 + e]);
        offer_any[half] = offer_any[half] | offer_onehot[half * 4 + e];
        if (!cancel_held[half * 4 + e]) begin
          loser_two[half] = loser_two[half] | (loser_any[half] & loser_bank[half * 4 + e]);
          loser_any[half] = loser_any[half] | loser_bank[half * 4 + e];
        end
      end
    end
    offers_collide = |(offer_two[0] | offer_two[1] | (offer_any[0] & offer_any[1]));
    losers_collide = |(loser_two[0] | loser_two[1] | (loser_any[0] & loser_any[1]));
  end

  // The stall is a register that holds exactly the collision of the current requests. We
  // check the two possible next sets in parallel and let the old stall pick one, which keeps
  // the stall fan-out out of the collision path without changing any cycle.
  assign stall_next = stall ? losers_collide : offers_collide;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

  // Copies of the stall, one per expander for its skid logic and one per request row here.
  // They are kept apart so that each sits next to its own loads.
  for (genvar e = 0; e < PORTS; e++) begin : stall_copy
    (* keep *) always_ff @(posedge clk_core) begin
      if (rst_core)
        take[e] <= 1'b1;
      else
        take[e] <= !stall_next;
    end

    (* keep *) always_ff @(posedge clk_core) begin
      if (rst_core)
        hold[e] <= 1'b0;
      else
        hold[e] <= stall_next;
    end
  end

  // Request registers
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < PORTS; e++) begin
      if (rst_core) begin
        request_bank[e] <= '0;
        loser_bank[e]   <= '0;
      end else begin
        request_bank[e] <= next_bank[e];
        loser_bank[e]   <= next_loser[e];
      end
    end
  end

  // Grant stage: winner per bank, bank use and writes in flight, registered out of the loop
  logic  [7:0] grant [BANKS];
  logic [31:0] used;
  logic  [7:0] in_flight;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++)
      for (int e = 0; e < PORTS; e++)
        grant[b][e] <= request_bank[e][b] && !loser_bank[e][b];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      used      <= '0;
      in_flight <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        used[b] <= 1'b0;
        for (int e = 0; e < PORTS; e++)
          if (request_bank[e][b])
            used[b] <= 1'b1;
      end
      for (int e = 0; e < PORTS; e++)
        in_flight[e] <= |request_bank[e];
    end
  end

  // An expander's copies are written once neither a request nor a grant of it is left
  always_comb begin
    for (int e = 0; e < PORTS; e++)
      pending[e] = |request_bank[e] || in_flight[e];
  end

  assign bank_used = used;

  // Request data, one copy per destination port, taken in the grant cycle. The copies carry
  // the same value, so each is kept to stop synthesis merging them back into one register.
  logic [38:0] port_request [PORTS][PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : port_copy
    for (genvar e = 0; e < PORTS; e++) begin : source
      (* keep *) always_ff @(posedge clk_core) begin
        port_request[p][e] <= {request_address[e], request_value[e]};
      end
    end
  end

  // Write stage, next to the port's banks
  for (genvar b = 0; b < BANKS; b++) begin : write_stage
    logic  [2:0] winner_port;
    logic [38:0] winner;

    always_comb begin
      winner_port = '0;
      winner      = '0;
      for (int e = 0; e < PORTS; e++) begin
        if (grant[b][e]) begin
          winner_port = winner_port | 3'(e);
          winner      = winner | port_request[b / 4][e];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core)
        egress_wr_en[b / 4][b % 4] <= 1'b0;
      else
        egress_wr_en[b / 4][b % 4] <= used[b] | clear_write[b];
      egress_wr_addr[b / 4][b % 4] <= used[b] ? {2'b00, winner[38:32]}
                                              : {2'b00, clear_region, clear_row[b]};
      egress_wr_data[b / 4][b % 4] <= {used[b], winner_port, winner[31:0]};
    end
  end

endmodule
