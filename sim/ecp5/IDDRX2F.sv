// =============================================================================
// IDDRX2F.sv : behavioural model of the ECP5 x2 input gearbox
// =============================================================================
`timescale 1ns / 1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0,
  output reg  Q1,
  output reg  Q2,
  output reg  Q3
);

  // ---------------------------------------------------------------------------
  // Edge capture
  // ---------------------------------------------------------------------------
  // Bits are taken on both ECLK edges, newest in bit 0. SCLK is sampled on the
  // ECLK falling edge, where it is stable, to find the word boundary. A pulse
  // on ALIGNWD moves the boundary by one ECLK cycle (two bits), and any finer
  // alignment is left to the fabric.
  reg [7:0] history;
  reg [3:0] word;
  reg [1:0] slip;
  reg       sclk_last;

  always @(ECLK or posedge RST) begin
    if (RST) begin
      history   <= 8'd0;
      word      <= 4'd0;
      sclk_last <= 1'b0;
    end else if (ECLK === 1'b1) begin
      history <= {history[6:0], D};
    end else if (ECLK === 1'b0) begin
      history   <= {history[6:0], D};
      sclk_last <= SCLK;
      if (SCLK && !sclk_last)
        word <= history[{1'b0, slip} +: 4];
    end
  end

  // ---------------------------------------------------------------------------
  // Word transfer
  // ---------------------------------------------------------------------------
  reg align_seen;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip       <= 2'd0;
      align_seen <= 1'b0;
      {Q0, Q1, Q2, Q3} <= 4'd0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen)
        slip <= slip + 2'd2;
      {Q0, Q1, Q2, Q3} <= word;
    end
  end

endmodule
