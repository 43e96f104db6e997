// =============================================================================
// OSCG.sv : behavioural model of the ECP5 internal oscillator
// =============================================================================
`timescale 1ns / 1ps

module OSCG #(
  parameter integer DIV = 128
) (
  output reg OSC
);

  // 310 MHz nominal divided by DIV. The device figure has a wide tolerance,
  // so a testbench can scale it (plusarg ecp5_oscg_ppm, signed).
  real    half_period;
  integer error_ppm = 0;

  initial begin
    if (DIV < 2 || DIV > 128)
      $fatal(1, "%m: DIV %0d is outside 2 to 128", DIV);
    void'($value$plusargs("ecp5_oscg_ppm=%d", error_ppm));
    half_period = DIV * 1000.0 / 310.0 / 2.0 / (1.0 + error_ppm / 1.0e6);
    OSC = 1'b0;
    forever #(half_period) OSC = ~OSC;
  end

endmodule
