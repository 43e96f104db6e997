// =============================================================================
// TRELLIS_IO.sv : ECP5 programmable I/O buffer, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  initial begin
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "%m: DIR %s is not supported", DIR);
  end

  // T high releases the pad. The T pin of an output buffer is often left
  // open, so there only a high level releases it. On a bidirectional buffer
  // an unknown T drives an unknown level.
  generate
    if (DIR == "INPUT") begin : input_buffer
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_buffer
      assign B = (T === 1'b1) ? 1'bz : I;
      assign O = 1'b0;
    end else begin : bidirectional_buffer
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
