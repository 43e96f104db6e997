// =============================================================================
// tb_four_state.sv : unknown control outputs after reset, Icarus
// =============================================================================
`timescale 1ns / 1ps

module tb_four_state;

  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [3:0]  rxc = 4'h0;
  logic [15:0] rxd = {4{4'b1101}};
  logic [3:0]  rx_ctl = 4'h0;
  logic [9:0]  hrx_data = 10'h0;
  logic        hrx_clk = 1'b0;
  logic [3:0]  phy_int_n = 4'hF;

  wire         sram_clk_out;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_we_n;
  wire         sram_ce_n;
  wire         sram_oe_n;
  wire         sram_adv_n;
  wire  [9:0]  htx_data;
  wire         htx_clk;
  wire  [15:0] txd;
  wire  [3:0]  tx_ctl;
  wire  [3:0]  txc;
  wire         mdc;
  wire         mdio;
  wire  [3:0]  phy_reset_n;
  wire  [3:0]  led;

  pullup (mdio);

  rnic_top #(
    .SIM_SHORT (1'b1)
  ) dut (
    .ref_clk       (ref_clk),
    .board_reset_n (board_reset_n),
    .sram_clk_out  (sram_clk_out),
    .sram_addr     (sram_addr),
    .sram_dq       (sram_dq),
    .sram_bw_n     (sram_bw_n),
    .sram_we_n     (sram_we_n),
    .sram_ce_n     (sram_ce_n),
    .sram_oe_n     (sram_oe_n),
    .sram_adv_n    (sram_adv_n),
    .htx_data      (htx_data),
    .htx_clk       (htx_clk),
    .hrx_data      (hrx_data),
    .hrx_clk       (hrx_clk),
    .rgmii_txd     (txd),
    .rgmii_tx_ctl  (tx_ctl),
    .rgmii_txc     (txc),
    .rgmii_rxd     (rxd),
    .rgmii_rx_ctl  (rx_ctl),
    .rgmii_rxc     (rxc),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (phy_int_n),
    .led           (led)
  );

  // clocks
  always #20.0 ref_clk = !ref_clk;
  always #4.0 rxc = ~rxc;
  always #1.0 hrx_clk = !hrx_clk;

  // checks
  int passed;
  int failed;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failed++;
      $display("FAIL %0t: %s is unknown (%b)", $time, name, value);
    end else begin
      passed++;
    end
  endtask

  task automatic check_controls();
    expect_known("sram_we_n", sram_we_n);
    expect_known("sram_ce_n", sram_ce_n);
    expect_known("sram_oe_n", sram_oe_n);
    expect_known("sram_adv_n", sram_adv_n);
    expect_known("sram_bw_n", sram_bw_n);
    expect_known("htx_clk", htx_clk);
    expect_known("htx_data", htx_data);
    expect_known("rgmii_tx_ctl", tx_ctl);
    expect_known("rgmii_txc", txc);
    expect_known("mdc", mdc);
    expect_known("phy_reset_n", phy_reset_n);
    expect_known("led", led);
  endtask

  // The outputs are sampled at several points after the reset, because a
  // register released late by a slow domain may stay unknown for a while.
  initial begin
    #(2000.0);
    board_reset_n = 1'b1;
    repeat (8) begin
      #(2500.0);
      check_controls();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_four_state: unknown control outputs after reset");
    $finish;
  end

endmodule
