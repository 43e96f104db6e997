// =============================================================================
// hlink_crc32.sv : CRC-32 update over a variable byte count
// =============================================================================
module hlink_crc32 #(
  parameter int BYTES = 8,
  parameter int COUNT_W = $clog2(BYTES + 1)
) (
  input  logic [31:0]          crc_in,
  input  logic [8*BYTES-1:0]   data,
  input  logic [COUNT_W-1:0]   count,
  output logic [31:0]          crc_out
);

  localparam int IN_W = 32 + 8 * BYTES;

  // ===========================================================================
  // Update matrices
  // ===========================================================================
  // The register update is linear, so each output bit is the XOR of a fixed
  // set of inputs. The sets are found at elaboration by running the bit-serial
  // reflected update on every unit vector, which keeps each bit a flat XOR
  // tree instead of a chain of byte steps.
  function automatic logic [31:0] serial(input logic [IN_W-1:0] state, input int bytes);
    logic [31:0] crc;
    logic        feedback;
    crc = state[31:0];
    for (int b = 0; b < 8 * bytes; b++) begin
      feedback = crc[0] ^ state[32 + b];
      crc      = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB8_8320;
    end
    serial = crc;
  endfunction

  function automatic logic [32*IN_W-1:0] matrix(input int bytes);
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < IN_W; j++) begin
      column = serial(IN_W'(1) << j, bytes);
      for (int i = 0; i < 32; i++)
        matrix[i*IN_W + j] = column[i];
    end
  endfunction

  // ===========================================================================
  // Update for each count
  // ===========================================================================
  logic [IN_W-1:0] state;
  logic [31:0]     updated [BYTES+1];

  assign state      = {data, crc_in};
  assign updated[0] = crc_in;

  for (genvar n = 1; n <= BYTES; n++) begin : g_count
    localparam logic [32*IN_W-1:0] TERMS = matrix(n);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign updated[n][i] = ^(TERMS[i*IN_W +: IN_W] & state);
    end
  end

  assign crc_out = (32'(count) <= 32'(BYTES)) ? updated[count] : crc_in;

endmodule
