// =============================================================================
// DCCA.sv : behavioural model of the ECP5 global clock buffer
// =============================================================================
`timescale 1ns / 1ps

module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // CE is taken while CLKI is low, so the buffer never cuts a high phase.
  reg enable = 1'b1;

  always @(CLKI or CE) begin
    if (CLKI === 1'b0)
      enable = (CE !== 1'b0);
  end

  assign CLKO = CLKI && enable;

endmodule
