// Reset synchroniser: asserts at once, releases on the third clock edge
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // The chain's nets are kept, so that each copy keeps the synchroniser's name and mark
  (* async_reg = "true", keep *) logic chain [COPIES + 2];

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) begin
      chain[0] <= 1'b1;
      chain[1] <= 1'b1;
    end else begin
      chain[0] <= 1'b0;
      chain[1] <= chain[0];
    end
  end

  // The last stage is kept once per output, so that each far group of users gets a
  // reset of the same cycle from a flop of its own
  for (genvar i = 0; i < COPIES; i++) begin : last
    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) chain[2 + i] <= 1'b1;
      else        chain[2 + i] <= chain[1];
    end

    assign rst_out[i] = chain[2 + i];
  end

endmodule
