// =============================================================================
// host_link.sv : LVDS host link, gearing and link layer
// =============================================================================
module host_link
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              ref_clk,
  input  logic              ref_rst,
  input  logic              us_tick,

  input  logic              htx_pll_clk,
  input  logic              htx_pll_lock,

  // Pins
  output logic [LANES-1:0]  htx_lane,
  output logic              htx_clk,
  input  logic              hrx_clk,
  input  logic [LANES-1:0]  hrx_lane,

  // Core transmit stream
  input  logic              tx_valid,
  output logic              tx_ready,
  input  logic [63:0]       tx_data,
  input  logic              tx_sop,
  input  logic              tx_eop,
  input  logic              tx_poison,
  input  logic              tx_credit_wait,
  output logic              host_credit_valid,
  output logic [63:0]       host_credit,

  // Core receive streams
  output logic              rx_cpl_valid,
  input  logic              rx_cpl_ready,
  output logic [63:0]       rx_cpl_data,
  output logic              rx_cpl_sop,
  output logic              rx_cpl_eop,

  output logic              rx_reg_valid,
  input  logic              rx_reg_ready,
  output logic [63:0]       rx_reg_data,
  output logic              rx_reg_sop,
  output logic              rx_reg_eop,

  output logic              rx_inval_valid,
  input  logic              rx_inval_ready,
  output logic [63:0]       rx_inval_data,
  output logic              rx_inval_sop,
  output logic              rx_inval_eop,

  // Status
  output logic              link_up,
  output logic              link_down,
  output logic [23:0]       tx_bytes_sent,
  output logic [15:0]       tx_acked_count,
  output logic [15:0]       host_last_seq,
  output logic              rx_overflow
);

  // ===========================================================================
  // Gearing
  // ===========================================================================
  logic              htx_sclk;
  logic              htx_eclk_stop;
  logic              htx_div_reset;
  logic [39:0]       htx_symbol;

  logic              hrx_sclk;
  logic              hrx_eclk_stop;
  logic              hrx_div_reset;
  logic [39:0]       hrx_raw;
  logic [LANES-1:0]  hrx_delay_load_n;
  logic [LANES-1:0]  hrx_delay_move;
  logic              hrx_delay_direction;

  hlink_tx_phy tx_phy (
    .pll_clk   (htx_pll_clk),
    .eclk_stop (htx_eclk_stop),
    .div_reset (htx_div_reset),
    .sclk      (htx_sclk),
    .symbol    (htx_symbol),
    .lane_out  (htx_lane),
    .clk_out   (htx_clk)
  );

  // The delay limit flags are not used, because the scan never steps past
  // the last tap.
  /* verilator lint_off PINCONNECTEMPTY */
  hlink_rx_phy rx_phy (
    .clk_in          (hrx_clk),
    .lane_in         (hrx_lane),
    .eclk_stop       (hrx_eclk_stop),
    .div_reset       (hrx_div_reset),
    .sclk            (hrx_sclk),
    .raw             (hrx_raw),
    .delay_load_n    (hrx_delay_load_n),
    .delay_move      (hrx_delay_move),
    .delay_direction (hrx_delay_direction),
    .delay_limit     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Link logic
  // ===========================================================================
  hlink_link #(
    .SIM_SHORT (SIM_SHORT)
  ) link (
    .clk                 (clk),
    .rst                 (rst),
    .ref_clk             (ref_clk),
    .ref_rst             (ref_rst),
    .us_tick             (us_tick),
    .htx_pll_lock        (htx_pll_lock),
    .htx_eclk_stop       (htx_eclk_stop),
    .htx_div_reset       (htx_div_reset),
    .hrx_eclk_stop       (hrx_eclk_stop),
    .hrx_div_reset       (hrx_div_reset),
    .htx_sclk            (htx_sclk),
    .htx_symbol          (htx_symbol),
    .hrx_sclk            (hrx_sclk),
    .hrx_raw             (hrx_raw),
    .hrx_delay_load_n    (hrx_delay_load_n),
    .hrx_delay_move      (hrx_delay_move),
    .hrx_delay_direction (hrx_delay_direction),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_data             (tx_data),
    .tx_sop              (tx_sop),
    .tx_eop              (tx_eop),
    .tx_poison           (tx_poison),
    .tx_credit_wait      (tx_credit_wait),
    .host_credit_valid   (host_credit_valid),
    .host_credit         (host_credit),
    .rx_cpl_valid        (rx_cpl_valid),
    .rx_cpl_ready        (rx_cpl_ready),
    .rx_cpl_data         (rx_cpl_data),
    .rx_cpl_sop          (rx_cpl_sop),
    .rx_cpl_eop          (rx_cpl_eop),
    .rx_reg_valid        (rx_reg_valid),
    .rx_reg_ready        (rx_reg_ready),
    .rx_reg_data         (rx_reg_data),
    .rx_reg_sop          (rx_reg_sop),
    .rx_reg_eop          (rx_reg_eop),
    .rx_inval_valid      (rx_inval_valid),
    .rx_inval_ready      (rx_inval_ready),
    .rx_inval_data       (rx_inval_data),
    .rx_inval_sop        (rx_inval_sop),
    .rx_inval_eop        (rx_inval_eop),
    .link_up             (link_up),
    .link_down           (link_down),
    .tx_bytes_sent       (tx_bytes_sent),
    .tx_acked_count      (tx_acked_count),
    .host_last_seq       (host_last_seq),
    .rx_overflow         (rx_overflow)
  );

endmodule
