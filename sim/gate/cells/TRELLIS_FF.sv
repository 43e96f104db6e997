// =============================================================================
// TRELLIS_FF.sv : ECP5 slice flip-flop, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter LSRMODE = "LSR"
) (
  input  wire CLK,
  input  wire CE,
  input  wire LSR,
  input  wire DI,
  input  wire M,
  output reg  Q
);

  initial begin
    if (SRMODE != "ASYNC" && SRMODE != "LSR_OVER_CE")
      $fatal(1, "%m: SRMODE %s is not supported", SRMODE);
    if (LSRMODE != "LSR" && LSRMODE != "PRLD")
      $fatal(1, "%m: LSRMODE %s is not supported", LSRMODE);
    if (REGSET != "SET" && REGSET != "RESET")
      $fatal(1, "%m: REGSET %s is not supported", REGSET);
  end

  // ---------------------------------------------------------------------------
  // Control multiplexers
  // ---------------------------------------------------------------------------
  wire clock = (CLKMUX == "INV") ? !CLK : CLK;

  wire enable = (CEMUX == "1")   ? 1'b1 :
                (CEMUX == "0")   ? 1'b0 :
                (CEMUX == "INV") ? !CE  : CE;

  wire local_reset = (LSRMUX == "0")   ? 1'b0 :
                     (LSRMUX == "1")   ? 1'b1 :
                     (LSRMUX == "INV") ? !LSR : LSR;

  // PRLD loads the M input instead of the REGSET value.
  wire reset_value = (LSRMODE == "PRLD") ? M : (REGSET == "SET");

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------
  // Configuration leaves every register at its REGSET value.
  initial Q = (REGSET == "SET");

  generate
    if (SRMODE == "ASYNC") begin : async_reset
      always @(posedge clock or posedge local_reset) begin
        if (local_reset)
          Q <= reset_value;
        else if (enable)
          Q <= DI;
      end
    end else begin : sync_reset
      always @(posedge clock) begin
        if (local_reset)
          Q <= reset_value;
        else if (enable)
          Q <= DI;
      end
    end
  endgenerate

endmodule
