// =============================================================================
// TBUF.sv : Yosys tristate buffer left for the I/O packer
// =============================================================================
`timescale 1ns / 1ps

// synth_ecp5 leaves an inferred tristate on a top-level pin as this generic
// cell, and nextpnr folds it into the pin's I/O buffer. E high drives.
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);

  assign Y = E ? A : 1'bz;

endmodule
