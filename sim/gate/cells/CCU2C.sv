// =============================================================================
// CCU2C.sv : ECP5 two-bit carry-chain slice, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "NO",
  parameter        INJECT1_1 = "NO"
) (
  input  wire CIN,
  input  wire A0,
  input  wire B0,
  input  wire C0,
  input  wire D0,
  input  wire A1,
  input  wire B1,
  input  wire C1,
  input  wire D1,
  output wire S0,
  output wire S1,
  output wire COUT
);

  // Carry injection is never set by synth_ecp5, so it is refused rather than
  // guessed.
  initial begin
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "%m: INJECT1 YES is not modelled");
  end

  // ---------------------------------------------------------------------------
  // Ripple mode
  // ---------------------------------------------------------------------------
  // Each bit uses its LUT4 as the propagate term. The generate term is the
  // two-input function of A and B held in the low four INIT bits, and it is
  // passed on only where the bit does not propagate.
  wire propagate_0 = INIT0[{D0, C0, B0, A0}];
  wire generate_0  = INIT0[{2'b00, B0, A0}];
  wire carry_0     = propagate_0 ? CIN : generate_0;

  wire propagate_1 = INIT1[{D1, C1, B1, A1}];
  wire generate_1  = INIT1[{2'b00, B1, A1}];

  assign S0   = propagate_0 ^ CIN;
  assign S1   = propagate_1 ^ carry_0;
  assign COUT = propagate_1 ? carry_0 : generate_1;

endmodule
