// =============================================================================
// DELAYF.sv : behavioural model of the ECP5 dynamic input delay
// =============================================================================
`timescale 1ns / 1ps

module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  // ---------------------------------------------------------------------------
  // Tap control
  // ---------------------------------------------------------------------------
  // LOADN low restores DEL_VALUE. Each rising edge of MOVE steps one tap, up
  // when DIRECTION is low and down when it is high. CFLAG is raised when a
  // step would pass either end of the 128 taps. The tap size is a nominal
  // figure for simulation (plusarg ecp5_delay_tap_ps).
  integer tap     = DEL_VALUE;
  integer tap_ps  = 25;
  reg     at_limit = 1'b0;

  initial begin
    void'($value$plusargs("ecp5_delay_tap_ps=%d", tap_ps));
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (LOADN === 1'b0) begin
      tap      = DEL_VALUE;
      at_limit = 1'b0;
    end else if (DIRECTION === 1'b1) begin
      at_limit = (tap == 0);
      if (tap > 0)
        tap = tap - 1;
    end else begin
      at_limit = (tap == 127);
      if (tap < 127)
        tap = tap + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  reg delayed = 1'b0;

  always @(A) begin
    delayed <= #(tap * tap_ps / 1000.0) A;
  end

  assign Z     = delayed;
  assign CFLAG = at_limit;

endmodule
