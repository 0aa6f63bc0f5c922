// CRC-32 register update over WIDTH data bits, most significant bit first
module crc32
  import nx_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  function automatic logic [31:0] shift(input logic [31:0] crc, input logic [WIDTH-1:0] data_bits);
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (crc[31] ^ data_bits[i]) crc = {crc[30:0], 1'b0} ^ CRC_POLY;
      else                        crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // Input masks of one output bit
  // The update is linear, so running it on one-hot inputs gives the bits each
  // output depends on. Written as one XOR per output, the trees come out
  // balanced, which the bit-serial loop does not guarantee.
  function automatic logic [31:0] crc_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    logic [31:0] response;
    for (int j = 0; j < 32; j++) begin
      response = shift(32'd1 << j, '0);
      mask[j]  = response[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [WIDTH-1:0] data_mask(input logic [4:0] bit_index);
    logic [WIDTH-1:0] mask;
    logic [31:0]      response;
    for (int j = 0; j < WIDTH; j++) begin
      response = shift('0, WIDTH'(1) << j);
      mask[j]  = response[bit_index];
    end
    return mask;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : bits
    localparam logic [31:0] CRC_MASK = crc_mask(5'(i));
    localparam logic [WIDTH-1:0] DATA_MASK = data_mask(5'(i));

    assign crc_out[i] = ^(crc_in & CRC_MASK) ^ ^(data & DATA_MASK);
  end

endmodule
