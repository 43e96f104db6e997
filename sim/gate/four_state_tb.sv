// =============================================================================
// four_state_tb.sv : unknown outputs and enables after reset, Icarus
// =============================================================================
`timescale 1ns / 1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        ref_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [3:0]  rgmii_rxc = 4'h0;
  logic [15:0] rgmii_rxd = 16'h0;
  logic [3:0]  rgmii_rx_ctl = 4'h0;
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
  wire  [15:0] rgmii_txd;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [3:0]  rgmii_txc;
  wire         mdc;
  wire         mdio;
  wire  [3:0]  phy_reset_n;
  wire  [3:0]  led;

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
    .rgmii_txd     (rgmii_txd),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txc     (rgmii_txc),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxc     (rgmii_rxc),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (phy_int_n),
    .led           (led)
  );

  // The MDIO pull-up sits on the board. The SRAM data bus has none, so a
  // released bus reads Z here.
  pullup (mdio);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // ref_clk 25 MHz, PHY receive clocks 125 MHz, host forwarded clock 250 MHz.
  // The host receive lanes toggle, so that the input gearboxes see both
  // levels. The RGMII receive data stay low (no frame).
  always #20.0 ref_clk = !ref_clk;
  always #4.0  rgmii_rxc = ~rgmii_rxc;
  always #2.0  hrx_clk = !hrx_clk;

  always @(posedge hrx_clk or negedge hrx_clk) hrx_data <= ~hrx_data;

  // ---------------------------------------------------------------------------
  // Tristate enables
  // ---------------------------------------------------------------------------
  // A high level releases the pad. The SRAM data enables sit in the fabric
  // unless sram_ctrl is built with PAD_BUFFERS.
  wire        mdio_release = !dut.core.mdio_oe;
  wire [35:0] dq_release;

  for (genvar pin = 0; pin < 36; pin++) begin : g_dq
`ifdef FOUR_STATE_PAD_BUFFERS
    assign dq_release[pin] = dut.core.sram.g_dq[pin].g_cell.dq_tristate;
`else
    assign dq_release[pin] = dut.core.sram.g_dq[pin].g_fabric.dq_tristate;
`endif
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed;
  int failed;
  int signals_failed;
  bit reported [0:255];
  int failures [0:255];
  realtime last_failure [0:255];
  string names [0:255];
  int signal_id;
  bit quiet;

  // The tasks are static and the values unmasked (narrow signals arrive
  // zero-extended), because Icarus 13 gave a wrong $isunknown result on a
  // masked value inside an automatic task.
  task record(input string name, input bit good, input string value);
    if (good) begin
      passed++;
    end else begin
      failed++;
      failures[signal_id]++;
      last_failure[signal_id] = $realtime;
      names[signal_id] = name;
      if (!reported[signal_id]) begin
        reported[signal_id] = 1'b1;
        signals_failed++;
        if (!quiet) $display("FAIL %0t: %s is %s", $time, name, value);
      end
    end
    signal_id++;
  endtask

  task output_known(input string name, input logic [35:0] value);
    record(name, !$isunknown(value), $sformatf("%b", value));
  endtask

  // A bidirectional pin is either driven to a known level or released.
  task inout_known(input string name, input logic [35:0] value, input logic [35:0] release_pad, input int width);
    for (int pin = 0; pin < width; pin++) begin
      record($sformatf("%s enable[%0d]", name, pin), !$isunknown(release_pad[pin]), $sformatf("%b", release_pad[pin]));
      record($sformatf("%s[%0d] while driven", name, pin),
             release_pad[pin] !== 1'b0 || value[pin] === 1'b0 || value[pin] === 1'b1, $sformatf("%b", value[pin]));
    end
  endtask

  // The checks must reject an unknown and a driven Z before they are trusted.
  initial begin
    quiet     = 1'b1;
    signal_id = 200;
    output_known("self-test known", 36'h0);
    output_known("self-test unknown", {35'h0, 1'bx});
    inout_known("self-test", {34'h0, 2'bz0}, {34'h0, 2'b00}, 2);
    inout_known("self-test", {34'h0, 2'bz0}, {34'h0, 2'b1x}, 2);
    if (passed != 7 || failed != 3) begin
      $display("four_state_tb: check self-test gave %0d passed, %0d failed, expected 7 and 3", passed, failed);
      $fatal(1, "four_state_tb: the checks do not work in this simulator");
    end
    passed         = 0;
    failed         = 0;
    signals_failed = 0;
    quiet          = 1'b0;
  end

  task automatic check_pins();
    signal_id = 0;
    output_known("sram_clk_out", sram_clk_out);
    output_known("sram_addr", sram_addr);
    output_known("sram_bw_n", sram_bw_n);
    output_known("sram_we_n", sram_we_n);
    output_known("sram_ce_n", sram_ce_n);
    output_known("sram_oe_n", sram_oe_n);
    output_known("sram_adv_n", sram_adv_n);
    output_known("htx_data", htx_data);
    output_known("htx_clk", htx_clk);
    output_known("rgmii_txd", rgmii_txd);
    output_known("rgmii_tx_ctl", rgmii_tx_ctl);
    output_known("rgmii_txc", rgmii_txc);
    output_known("mdc", mdc);
    output_known("phy_reset_n", phy_reset_n);
    output_known("led", led);
    inout_known("sram_dq", sram_dq, dq_release, 36);
    inout_known("mdio", mdio, mdio_release, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Reset ends when the last of the domain resets inside rnic_top falls. The
  // pins are then sampled every 0.25 ns, off the clock edges, for 5 us.
  localparam real RESET_LIMIT_NS = 200000.0;
  localparam real IDLE_NS        = 5000.0;

  wire domains_in_reset = dut.core_rst !== 1'b0 || dut.gtx_rst !== 1'b0 || dut.sram_rst !== 1'b0 ||
                          dut.ref_rst !== 1'b0;

  realtime reset_end;

  initial begin
    #(1000.0);
    board_reset_n = 1'b1;

    fork
      wait (!domains_in_reset);
      #(RESET_LIMIT_NS);
    join_any
    disable fork;
    if (domains_in_reset) begin
      $display("FAIL %0t: domain resets still asserted (core %b gtx %b sram %b ref %b)",
               $time, dut.core_rst, dut.gtx_rst, dut.sram_rst, dut.ref_rst);
      $fatal(1, "four_state_tb: reset did not end");
    end
    reset_end = $realtime;
    $display("four_state_tb: reset ended at %0t", $time);

    #0.1;
    while ($realtime - reset_end < IDLE_NS) begin
      check_pins();
      #0.25;
    end

    for (int id = 0; id < 200; id++)
      if (reported[id])
        $display("four_state_tb: %s unknown in %0d of the samples, last at %0t", names[id], failures[id], last_failure[id]);
    $display("four_state_tb: %0d signals failed", signals_failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four_state_tb: unknown outputs or enables after reset");
    $finish;
  end

endmodule
