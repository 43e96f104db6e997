// =============================================================================
// DELAYG.sv : behavioural model of the ECP5 fixed input delay
// =============================================================================
`timescale 1ns / 1ps

module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);

  // Only the user-defined tap count gives a delay here. The named modes carry
  // no figure that the place-and-route flow honours, so the model treats them
  // as zero taps and says so.
  integer tap_ps = 25;
  integer taps   = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  initial begin
    void'($value$plusargs("ecp5_delay_tap_ps=%d", tap_ps));
    if (DEL_MODE != "USER_DEFINED")
      $display("%m: DEL_MODE %s modelled as zero taps", DEL_MODE);
  end

  reg delayed = 1'b0;

  always @(A) begin
    delayed <= #(taps * tap_ps / 1000.0) A;
  end

  assign Z = delayed;

endmodule
