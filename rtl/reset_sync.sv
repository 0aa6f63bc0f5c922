// Reset synchroniser: asserts at once, releases on the third clock edge
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // The last stage is kept once per output, so that each far group of users gets a
  // reset of the same cycle from a flop of its own
  (* async_reg = "true", keep *) logic [COPIES+1:0] chain;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {{COPIES{chain[1]}}, chain[0], 1'b0};
  end

  assign rst_out = chain[COPIES+1:2];

endmodule
