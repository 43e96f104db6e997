// =============================================================================
// ODDRX1F.sv : behavioural model of the ECP5 x1 output DDR register
// =============================================================================
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);

  // D0 is driven while SCLK is high and D1 while it is low, both taken on the
  // same rising edge.
  reg first_bit;
  reg second_bit;
  reg second_hold;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_bit  <= 1'b0;
      second_bit <= 1'b0;
    end else begin
      first_bit  <= D0;
      second_bit <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      second_hold <= 1'b0;
    else
      second_hold <= second_bit;
  end

  assign Q = SCLK ? first_bit : second_hold;

endmodule
