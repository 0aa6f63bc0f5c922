// Region clear: zeroes the first rows of one egress region in every bank, in cycles the crossbar leaves free
//
// The start and length come from the sequencer across the die, so we register them once per
// group of four banks and keep the last row per group as well. The registered start overrides
// the bank flags and rows for one cycle instead of loading them directly. The flags and rows
// seen by the write stage, the busy flag and every write keep the cycles they had before.
module region_clear
  import nx_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             clear_start,
  input  logic  [1:0]      clear_region,
  input  logic  [7:0]      clear_length,
  output logic             clear_busy,

  input  logic [31:0]      bank_used,
  output logic [31:0]      clear_write,
  output logic  [1:0]      region,
  output logic [31:0][4:0] clear_row
);

  localparam int GROUPS = BANKS / 4;

  logic [31:0]      bank_pending;
  logic [31:0]      pending_now;
  logic [31:0][4:0] row_held;
  logic [31:0]      row_last;
  logic  [5:0]      row_count;

  assign row_count = 6'((9'(clear_length) + 9'd3) >> 2);

  always_ff @(posedge clk_core) begin
    if (clear_start)
      region <= clear_region;
  end

  // Start and non-empty length, one register pair per bank group. The length flag takes the
  // reset that the bank flags had, and the start needs none. The flag follows the six-bit row
  // count, which also reads zero for a length above 252.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* keep *) logic       started;
    (* keep *) logic       filled;
    (* keep *) logic       single;
    (* keep *) logic [7:0] length;
    logic [4:0] last_row;

    (* keep *) always_ff @(posedge clk_core) begin
      started <= clear_start;
      length  <= clear_length;
      single  <= 5'(row_count - 6'd1) == 5'd0;
      if (rst_core)
        filled <= 1'b0;
      else
        filled <= clear_length != 8'd0 && !(&clear_length[7:2] && |clear_length[1:0]);
    end

    // Last row of this group, from the registered length once the start has passed. In the
    // start cycle every row is zero, so the registered single-row flag stands in for it.
    always_ff @(posedge clk_core) begin
      if (started)
        last_row <= 5'(6'((9'(length) + 9'd3) >> 2) - 6'd1);
    end

    for (genvar k = 0; k < 4; k++) begin : bank
      assign pending_now[g * 4 + k] = started ? filled : bank_pending[g * 4 + k];
      assign clear_row[g * 4 + k]   = started ? 5'd0 : row_held[g * 4 + k];
      assign row_last[g * 4 + k]    = started ? single : row_held[g * 4 + k] == last_row;
    end
  end

  assign clear_write = pending_now & ~bank_used;

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_write[b])
        row_held[b] <= clear_row[b] + 5'd1;
      else
        row_held[b] <= clear_row[b];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bank_pending <= '0;
      clear_busy   <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_pending[b] <= pending_now[b] && !(clear_write[b] && row_last[b]);

      // Busy stays up for the cycle in which the last zero is still in the write stage
      clear_busy <= clear_start || |pending_now;
    end
  end

endmodule
