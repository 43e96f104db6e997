// =============================================================================
// hlink_tx_phy.sv : host link transmit gearing, X2 DDR outputs
// =============================================================================
module hlink_tx_phy
  import rnic_pkg::*;
(
  input  logic              pll_clk,
  input  logic              eclk_stop,
  input  logic              div_reset,

  output logic              sclk,
  input  logic [39:0]       symbol,

  output logic [LANES-1:0]  lane_out,
  output logic              clk_out
);

  // ===========================================================================
  // Edge and system clocks
  // ===========================================================================
  logic eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (pll_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) sclk_div (
    .CLKI    (eclk),
    .RST     (div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // ===========================================================================
  // Data lanes
  // ===========================================================================
  // D0 leaves first, so bit 4k of the symbol is the first bit of lane k.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ODDRX2F lane_ddr (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (div_reset),
      .D0   (symbol[4*k]),
      .D1   (symbol[4*k+1]),
      .D2   (symbol[4*k+2]),
      .D3   (symbol[4*k+3]),
      .Q    (lane_out[k])
    );
  end

  // ===========================================================================
  // Forwarded clock
  // ===========================================================================
  // The pattern 1010 puts a clock edge on every bit boundary, so the clock is
  // edge aligned with the data. The receiver finds the eye with its DELAYF
  // scan and needs no fixed 90 degree shift.
  ODDRX2F clock_ddr (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (div_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (clk_out)
  );

endmodule
