// =============================================================================
// CLKDIVF.sv : behavioural model of the ECP5 edge clock divider
// =============================================================================
`timescale 1ns / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------
  // The divider counts CLKI half cycles: 4 for DIV 2.0 and 7 for DIV 3.5, high
  // for the first 2 or 4 of them. RST holds the output low and restarts the
  // count. A rising edge on ALIGNWD drops one CLKI cycle from the next output
  // cycle, which moves the word boundary of the gearboxes by two bits.
  localparam integer HALF_CYCLES = (DIV == "3.5") ? 7 : 4;
  localparam integer HIGH_HALVES = (DIV == "3.5") ? 4 : 2;

  initial begin
    if (DIV != "2.0" && DIV != "3.5")
      $fatal(1, "%m: DIV %s is not supported", DIV);
  end

  integer count      = 0;
  reg     level      = 1'b0;
  reg     started    = 1'b0;
  reg     align_last = 1'b0;
  reg     skip       = 1'b0;

  always @(CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      count   = 0;
      level   = 1'b0;
      started = 1'b0;
      skip    = 1'b0;
    end else if (CLKI === 1'b1 || (CLKI === 1'b0 && started)) begin
      if (CLKI === 1'b1) begin
        started = 1'b1;
        if (ALIGNWD === 1'b1 && !align_last)
          skip = 1'b1;
        align_last = (ALIGNWD === 1'b1);
      end
      if (count == 0 && skip) begin
        skip  = 1'b0;
        count = HALF_CYCLES - 2;
      end
      level = count < HIGH_HALVES;
      count = (count + 1) % HALF_CYCLES;
    end
  end

  assign CDIVX = level;

endmodule
