// =============================================================================
// PFUMX.sv : ECP5 slice wide-function multiplexer, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module PFUMX (
  input  wire ALUT,
  input  wire BLUT,
  input  wire C0,
  output wire Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
