// Egress slot buffer of one port: four 512 x 36 banks, written by the core and read by the framer
//
// Each bank is one DP16KD in 36-bit pseudo-dual-port mode with the output
// register on, so a read takes two link cycles and the framer's first register
// sees the short clock-to-out of that register. Yosys infers the block RAM only
// without its output register, so synthesis instantiates it. Simulation uses
// the equivalent memory below, because no simulation model of the DP16KD is
// installed, and a flow test compares the two after synthesis.
module egress_buffer (
  input  logic              clk_core,
  input  logic  [3:0]       wr_en,
  input  logic  [3:0][8:0]  wr_addr,
  input  logic  [3:0][35:0] wr_data,
  input  logic              clk_link,
  input  logic  [8:0]       rd_addr,
  output logic  [3:0][35:0] rd_data
);

  for (genvar k = 0; k < 4; k++) begin : bank
`ifdef SYNTHESIS
    // Same connections as the inferred block RAM, write enable on the four
    // byte enables. In 36-bit mode OCEB enables the output register of the
    // whole read word; OCEA is tied high as well, so neither half can hold.
    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("ASYNC"),
      .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"),
      .CLKBMUX("CLKB"),
      .GSR("DISABLED")
    ) memory (
      .CLKA(clk_core), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(wr_en[k]), .ADA1(wr_en[k]), .ADA2(wr_en[k]), .ADA3(wr_en[k]), .ADA4(1'b0),
      .ADA5(wr_addr[k][0]), .ADA6(wr_addr[k][1]), .ADA7(wr_addr[k][2]), .ADA8(wr_addr[k][3]),
      .ADA9(wr_addr[k][4]), .ADA10(wr_addr[k][5]), .ADA11(wr_addr[k][6]),
      .ADA12(wr_addr[k][7]), .ADA13(wr_addr[k][8]),
      .DIA0(wr_data[k][0]), .DIA1(wr_data[k][1]), .DIA2(wr_data[k][2]),
      .DIA3(wr_data[k][3]), .DIA4(wr_data[k][4]), .DIA5(wr_data[k][5]),
      .DIA6(wr_data[k][6]), .DIA7(wr_data[k][7]), .DIA8(wr_data[k][8]),
      .DIA9(wr_data[k][9]), .DIA10(wr_data[k][10]), .DIA11(wr_data[k][11]),
      .DIA12(wr_data[k][12]), .DIA13(wr_data[k][13]), .DIA14(wr_data[k][14]),
      .DIA15(wr_data[k][15]), .DIA16(wr_data[k][16]), .DIA17(wr_data[k][17]),
      .DIB0(wr_data[k][18]), .DIB1(wr_data[k][19]), .DIB2(wr_data[k][20]),
      .DIB3(wr_data[k][21]), .DIB4(wr_data[k][22]), .DIB5(wr_data[k][23]),
      .DIB6(wr_data[k][24]), .DIB7(wr_data[k][25]), .DIB8(wr_data[k][26]),
      .DIB9(wr_data[k][27]), .DIB10(wr_data[k][28]), .DIB11(wr_data[k][29]),
      .DIB12(wr_data[k][30]), .DIB13(wr_data[k][31]), .DIB14(wr_data[k][32]),
      .DIB15(wr_data[k][33]), .DIB16(wr_data[k][34]), .DIB17(wr_data[k][35]),

      .CLKB(clk_link), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
      .ADB5(rd_addr[0]), .ADB6(rd_addr[1]), .ADB7(rd_addr[2]), .ADB8(rd_addr[3]),
      .ADB9(rd_addr[4]), .ADB10(rd_addr[5]), .ADB11(rd_addr[6]), .ADB12(rd_addr[7]),
      .ADB13(rd_addr[8]),
      .DOA0(rd_data[k][0]), .DOA1(rd_data[k][1]), .DOA2(rd_data[k][2]),
      .DOA3(rd_data[k][3]), .DOA4(rd_data[k][4]), .DOA5(rd_data[k][5]),
      .DOA6(rd_data[k][6]), .DOA7(rd_data[k][7]), .DOA8(rd_data[k][8]),
      .DOA9(rd_data[k][9]), .DOA10(rd_data[k][10]), .DOA11(rd_data[k][11]),
      .DOA12(rd_data[k][12]), .DOA13(rd_data[k][13]), .DOA14(rd_data[k][14]),
      .DOA15(rd_data[k][15]), .DOA16(rd_data[k][16]), .DOA17(rd_data[k][17]),
      .DOB0(rd_data[k][18]), .DOB1(rd_data[k][19]), .DOB2(rd_data[k][20]),
      .DOB3(rd_data[k][21]), .DOB4(rd_data[k][22]), .DOB5(rd_data[k][23]),
      .DOB6(rd_data[k][24]), .DOB7(rd_data[k][25]), .DOB8(rd_data[k][26]),
      .DOB9(rd_data[k][27]), .DOB10(rd_data[k][28]), .DOB11(rd_data[k][29]),
      .DOB12(rd_data[k][30]), .DOB13(rd_data[k][31]), .DOB14(rd_data[k][32]),
      .DOB15(rd_data[k][33]), .DOB16(rd_data[k][34]), .DOB17(rd_data[k][35])
    );
`else
    logic [35:0] memory [512];
    logic [35:0] word;

    always_ff @(posedge clk_core) begin
      if (wr_en[k])
        memory[wr_addr[k]] <= wr_data[k];
    end

    always_ff @(posedge clk_link) begin
      word       <= memory[rd_addr];
      rd_data[k] <= word;
    end
`endif
  end

endmodule

`ifdef SYNTHESIS
// The installed library declares the DP16KD only in its simulation cells,
// which the synthesis scripts do not read, so the ports are declared here.
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED"
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
         DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
         ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
         DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
         DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
         ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
         DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule
`endif
