// =============================================================================
// TRELLIS_DPR16X4.sv : ECP5 distributed 16x4 RAM, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module TRELLIS_DPR16X4 #(
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE",
  parameter [63:0] INITVAL = 64'h0
) (
  input  wire [3:0] DI,
  input  wire [3:0] WAD,
  input  wire       WRE,
  input  wire       WCK,
  input  wire [3:0] RAD,
  output wire [3:0] DO
);

  wire clock = (WCKMUX == "INV") ? !WCK : WCK;

  wire write_enable = (WREMUX == "1")   ? 1'b1 :
                      (WREMUX == "0")   ? 1'b0 :
                      (WREMUX == "INV") ? !WRE : WRE;

  // Word w sits in INITVAL bits 4w+3 to 4w.
  reg [3:0] words [0:15];

  integer index;
  initial begin
    for (index = 0; index < 16; index = index + 1)
      words[index] = INITVAL[4 * index +: 4];
  end

  always @(posedge clock) begin
    if (write_enable)
      words[WAD] <= DI;
  end

  // Reads are asynchronous.
  assign DO = words[RAD];

endmodule
