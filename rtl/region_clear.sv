// Region clear: zeroes the first rows of one egress region in every bank, in cycles the crossbar leaves free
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
  output logic [7:0][1:0]  region,
  output logic [31:0][4:0] clear_row
);

  logic [31:0] bank_pending;
  logic  [4:0] last_row [8];
  logic  [5:0] row_count;
  logic  [4:0] row_last;
  logic        rows_any;

  // The region's rows are ceil(length / 4) in six bits. The flag of any row and the last row
  // are formed from the length directly, without the adder of the count, so that the 32
  // pending flags see no carry chain: the count is zero for a length of zero and, from the
  // six-bit wrap, for 253 to 255, and its last row is (length - 1) / 4 in five bits.
  assign row_count = 6'((9'(clear_length) + 9'd3) >> 2);
  assign rows_any  = |clear_length && !(&clear_length[7:2] && |clear_length[1:0]);
  assign row_last  = 5'((clear_length - 8'd1) >> 2);
  assign clear_write = bank_pending & ~bank_used;

  // One copy of the last row and of the region per port's four banks, because a single
  // register reached every bank across the die
  for (genvar group = 0; group < PORTS; group++) begin : last_row_copy
    (* keep *) logic [4:0] copy;
    (* keep *) logic [1:0] region_copy;

    (* keep *) always_ff @(posedge clk_core) begin
      if (clear_start) begin
        copy        <= row_last;
        region_copy <= clear_region;
      end
    end

    assign last_row[group] = copy;
    assign region[group] = region_copy;
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_start)
        clear_row[b] <= '0;
      else if (clear_write[b])
        clear_row[b] <= clear_row[b] + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bank_pending <= '0;
      clear_busy   <= 1'b0;
    end else begin
      if (clear_start)
        bank_pending <= rows_any ? '1 : '0;
      else
        for (int b = 0; b < BANKS; b++)
          if (clear_write[b] && clear_row[b] == last_row[b / 4])
            bank_pending[b] <= 1'b0;

      // Busy stays up for the cycle in which the last zero is still in the write stage
      clear_busy <= clear_start || |bank_pending;
    end
  end

`ifndef SYNTHESIS
  // The direct forms against the count they stand for
  always_ff @(posedge clk_core) begin
    if (rst_core === 1'b0)
      assert (rows_any == (row_count != 6'd0) && row_last == 5'(row_count - 6'd1))
        else $error("rows of length %0d: any %0b, last %0d", clear_length, rows_any, row_last);
  end
`endif

endmodule
