module link_crc (
  input  logic [31:0] crc_in,
  input  logic [7:0]  byte_data,
  output logic [31:0] crc_out
);

  import ewa_pkg::*;

  logic [31:0] value;
  logic        feedback;

  // one byte, most significant bit first
  always_comb begin
    value = crc_in;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = value[31] ^ byte_data[bit_index];
      value = {value[30:0], 1'b0} ^ (CRC_POLY & {32{feedback}});
    end
    crc_out = value;
  end

endmodule
