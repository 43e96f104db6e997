// =============================================================================
// LUT4.sv : ECP5 four-input lookup table, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);

  assign Z = INIT[{D, C, B, A}];

endmodule
