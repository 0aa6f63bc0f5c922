// Register pair whose launch or capture clock passes through a chain of LUTs
module hold_pair #(
  parameter LAUNCH_STAGES = 0,
  parameter CAPTURE_STAGES = 0
) (
  input  clk,
  input  d,
  output q
);

  wire clk_launch;
  wire clk_capture;

  clock_chain #(.STAGES(LAUNCH_STAGES)) launch_chain (.clk(clk), .delayed(clk_launch));
  clock_chain #(.STAGES(CAPTURE_STAGES)) capture_chain (.clk(clk), .delayed(clk_capture));

  // The second capture register gives the capture clock a path of its own, so
  // nextpnr reports an Fmax line in every case.
  reg launch;
  reg capture;
  reg held;

  always @(posedge clk_launch) launch <= d;

  always @(posedge clk_capture) begin
    capture <= launch;
    held    <= capture;
  end

  assign q = held;

endmodule

module clock_chain #(
  parameter STAGES = 0
) (
  input  clk,
  output delayed
);

  wire [STAGES:0] chain;

  assign chain[0] = clk;
  assign delayed  = chain[STAGES];

  genvar i;
  generate
    for (i = 0; i < STAGES; i = i + 1) begin : stage
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end
  endgenerate

endmodule
