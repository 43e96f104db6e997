// =============================================================================
// IDDRX1F.sv : behavioural model of the ECP5 x1 input DDR register
// =============================================================================
`timescale 1ns / 1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  // Q0 is the bit taken on the rising edge and Q1 the bit taken on the
  // following falling edge. Both appear together on the next rising edge.
  reg rise_bit;
  reg fall_bit;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      Q0       <= rise_bit;
      Q1       <= fall_bit;
      rise_bit <= D;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      fall_bit <= 1'b0;
    else
      fall_bit <= D;
  end

endmodule
