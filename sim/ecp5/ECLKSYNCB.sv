// =============================================================================
// ECLKSYNCB.sv : behavioural model of the ECP5 edge clock stop gate
// =============================================================================
`timescale 1ns / 1ps

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP passes two falling edges of ECLKI before it gates the clock, so the
  // output only starts or stops while it is low.
  reg [1:0] stop_sync = 2'b00;

  always @(negedge ECLKI)
    stop_sync <= {stop_sync[0], STOP === 1'b1};

  assign ECLKO = ECLKI && !stop_sync[1];

endmodule
