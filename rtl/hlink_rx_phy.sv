// =============================================================================
// hlink_rx_phy.sv : host link receive gearing and input delays
// =============================================================================
module hlink_rx_phy
  import rnic_pkg::*;
(
  input  logic              clk_in,
  input  logic [LANES-1:0]  lane_in,
  input  logic              eclk_stop,
  input  logic              div_reset,

  output logic              sclk,
  output logic [39:0]       raw,

  input  logic [LANES-1:0]  delay_load_n,
  input  logic [LANES-1:0]  delay_move,
  input  logic              delay_direction,
  output logic [LANES-1:0]  delay_limit
);

  // ===========================================================================
  // Edge and system clocks
  // ===========================================================================
  logic eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (clk_in),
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
  // Word alignment is done in the fabric, so ALIGNWD is tied low. Q0 is the
  // earliest bit of the four.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) lane_delay (
      .A         (lane_in[k]),
      .LOADN     (delay_load_n[k]),
      .MOVE      (delay_move[k]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     (delay_limit[k])
    );

    IDDRX2F lane_ddr (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (div_reset),
      .ALIGNWD (1'b0),
      .Q0      (raw[4*k]),
      .Q1      (raw[4*k+1]),
      .Q2      (raw[4*k+2]),
      .Q3      (raw[4*k+3])
    );
  end

endmodule
