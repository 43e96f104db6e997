// =============================================================================
// L6MUX21.sv : ECP5 second-level wide multiplexer, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module L6MUX21 (
  input  wire D0,
  input  wire D1,
  input  wire SD,
  output wire Z
);

  assign Z = SD ? D1 : D0;

endmodule
