// =============================================================================
// mac_crc32.sv : Ethernet FCS update, one byte
// =============================================================================
module mac_crc32 (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // Reflected form of the 802.3 polynomial, LSB of each byte first
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  always_comb begin
    crc_out = crc_in ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc_out = crc_out[0] ? ((crc_out >> 1) ^ POLY) : (crc_out >> 1);
  end

endmodule
