// =============================================================================
// ODDRX2F.sv : behavioural model of the ECP5 x2 output gearbox
// =============================================================================
`timescale 1ns / 1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  output wire Q
);

  // D0 leaves first. A word taken on an SCLK rising edge leaves on the four
  // ECLK half cycles from the next ECLK rising edge. SCLK is sampled on the
  // ECLK falling edge, where it is stable, to find the word boundary.
  reg [3:0] word;
  reg [3:0] shifter;
  reg [1:0] phase;
  reg       sclk_last;
  reg       q_bit;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      word <= 4'd0;
    else
      word <= {D3, D2, D1, D0};
  end

  always @(ECLK or posedge RST) begin
    if (RST) begin
      shifter   <= 4'd0;
      phase     <= 2'd0;
      sclk_last <= 1'b0;
      q_bit     <= 1'b0;
    end else if (ECLK === 1'b1) begin
      q_bit <= shifter[phase];
      phase <= phase + 2'd1;
    end else if (ECLK === 1'b0) begin
      q_bit     <= shifter[phase];
      sclk_last <= SCLK;
      if (SCLK && !sclk_last) begin
        shifter <= word;
        phase   <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  assign Q = q_bit;

endmodule
