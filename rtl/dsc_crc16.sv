// Frame check sequence over one 32-bit beat per cycle
module dsc_crc16 (
  input  logic        clk,

  input  logic        enable,
  input  logic        start,
  input  logic [31:0] data,

  output logic [15:0] fcs
);

  logic [15:0] remainder;
  logic [15:0] remainder_next;

  // One byte of the reflected CRC-16-CCITT, least significant bit first.
  function automatic logic [15:0] crc_byte(input logic [15:0] value, input logic [7:0] byte_in);
    logic [15:0] result;
    result = value ^ {8'h00, byte_in};
    for (int step = 0; step < 8; step++) begin
      if (result[0]) begin
        result = (result >> 1) ^ 16'h8408;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  // bytes of a beat from bits 31:24 down
  always_comb begin
    remainder_next = start ? 16'hFFFF : remainder;
    remainder_next = crc_byte(remainder_next, data[31:24]);
    remainder_next = crc_byte(remainder_next, data[23:16]);
    remainder_next = crc_byte(remainder_next, data[15:8]);
    remainder_next = crc_byte(remainder_next, data[7:0]);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      remainder <= remainder_next;
    end
  end

  assign fcs = ~remainder;

endmodule
