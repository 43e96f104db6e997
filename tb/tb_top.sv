// =============================================================================
// tb_top.sv : adapter testbench at the pins of rnic_top
// =============================================================================
`timescale 1ns / 1ps

module tb_top;
  import tb_pkg::*;
  import ref_model_pkg::*;
  import rnic_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic            ref_clk;
  logic            board_reset_n;

  wire             sram_clk_out;
  wire  [19:0]     sram_addr;
  wire  [35:0]     sram_dq;
  wire  [3:0]      sram_bw_n;
  wire             sram_we_n;
  wire             sram_ce_n;
  wire             sram_oe_n;
  wire             sram_adv_n;

  wire  [9:0]      htx_data;
  wire             htx_clk;
  wire  [9:0]      hrx_data;
  wire             hrx_clk;

  wire  [3:0][3:0] rgmii_txd;
  wire  [3:0]      rgmii_tx_ctl;
  wire  [3:0]      rgmii_txc;
  wire  [3:0][3:0] rgmii_rxd;
  wire  [3:0]      rgmii_rx_ctl;
  wire  [3:0]      rgmii_rxc;

  wire             mdc;
  wire             mdio;
  wire  [3:0]      phy_reset_n;
  wire  [3:0]      phy_int_n;
  wire  [3:0]      leds;

  pullup (mdio);

  // The rate runs build with the device's own timer values
`ifdef TB_FULL_TIMERS
  localparam bit SHORT_TIMERS = 1'b0;
`else
  localparam bit SHORT_TIMERS = 1'b1;
`endif

  rnic_top #(
    .SIM_SHORT (SHORT_TIMERS)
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
    .led           (leds)
  );

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------
  host_bridge bridge (
    .hrx_data (hrx_data),
    .hrx_clk  (hrx_clk),
    .htx_data (htx_data),
    .htx_clk  (htx_clk)
  );

  // CKE#, CE2, CE3#, ZZ and MODE are strapped on the board
  sram_model sram (
    .clk              (sram_clk_out),
    .cke_n            (1'b0),
    .addr             (sram_addr),
    .dq               (sram_dq),
    .bw_n             (sram_bw_n),
    .we_n             (sram_we_n),
    .ce_n             (sram_ce_n),
    .ce2              (1'b1),
    .ce3_n            (1'b0),
    .oe_n             (sram_oe_n),
    .adv_n            (sram_adv_n),
    .zz               (1'b0),
    .mode             (1'b0),
    .capture_clk      (`TB_SRAM_CAPTURE_CLOCK),
    .fpga_drive       (!`TB_SRAM_TRISTATE),
    .controller_reset (`TB_SRAM_SIDE_RESET)
  );

  rgmii_phy #(.PORT(0)) phy0 (.rxc(rgmii_rxc[0]), .rxd(rgmii_rxd[0]), .rx_ctl(rgmii_rx_ctl[0]), .txc(rgmii_txc[0]),
                              .txd(rgmii_txd[0]), .tx_ctl(rgmii_tx_ctl[0]), .int_n(phy_int_n[0]), .reset_n(phy_reset_n[0]));
  rgmii_phy #(.PORT(1)) phy1 (.rxc(rgmii_rxc[1]), .rxd(rgmii_rxd[1]), .rx_ctl(rgmii_rx_ctl[1]), .txc(rgmii_txc[1]),
                              .txd(rgmii_txd[1]), .tx_ctl(rgmii_tx_ctl[1]), .int_n(phy_int_n[1]), .reset_n(phy_reset_n[1]));
  rgmii_phy #(.PORT(2)) phy2 (.rxc(rgmii_rxc[2]), .rxd(rgmii_rxd[2]), .rx_ctl(rgmii_rx_ctl[2]), .txc(rgmii_txc[2]),
                              .txd(rgmii_txd[2]), .tx_ctl(rgmii_tx_ctl[2]), .int_n(phy_int_n[2]), .reset_n(phy_reset_n[2]));
  rgmii_phy #(.PORT(3)) phy3 (.rxc(rgmii_rxc[3]), .rxd(rgmii_rxd[3]), .rx_ctl(rgmii_rx_ctl[3]), .txc(rgmii_txc[3]),
                              .txd(rgmii_txd[3]), .tx_ctl(rgmii_tx_ctl[3]), .int_n(phy_int_n[3]), .reset_n(phy_reset_n[3]));

  // ---------------------------------------------------------------------------
  // Slice aborts
  // ---------------------------------------------------------------------------
  // Each slice registers its own abort copy inside the core, so the copies
  // are gathered here into one vector, slice 2 x port + direction.
  // The flat netlist has no such nets, so the gate-level build leaves them out.
`ifndef TB_GATE_NETLIST
  logic [7:0] slice_abort;

  for (genvar port = 0; port < 4; port++) begin : g_abort_port
    for (genvar direction = 0; direction < 2; direction++) begin : g_abort_dir
      assign slice_abort[2 * port + direction] = dut.core.g_port[port].g_dir[direction].slice_abort;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reference clock with drift
  // ---------------------------------------------------------------------------
  real ref_ppm;

  initial begin
    ref_clk = 1'b0;
    forever #(20.0 * (1.0 + ref_ppm * 1.0e-6)) ref_clk = !ref_clk;
  end

  `include "tb_driver.svh"
  `include "tb_tests.svh"
  `include "tb_edge_tests.svh"
  `include "tb_window_tests.svh"
  `include "tb_link_tests.svh"
`ifndef TB_GATE_NETLIST
  `include "tb_reset_tests.svh"
  `include "tb_epoch_tests.svh"
  `include "tb_rate_tests.svh"
  `include "tb_bound_tests.svh"
`else
  localparam string RESET_TEST_NAMES = " ";
  localparam string EPOCH_TEST_NAMES = " ";
`endif

`ifdef TB_WAVES
`ifndef TB_WAVES_SCOPE
`define TB_WAVES_SCOPE tb_top
`endif
  // ---------------------------------------------------------------------------
  // Waveform window
  // ---------------------------------------------------------------------------
  initial begin
    string  wave_file;
    longint from_ns;
    longint to_ns;
    if (!$value$plusargs("waves=%s", wave_file)) wave_file = "tb_top.vcd";
    if (!$value$plusargs("waves_from_ns=%d", from_ns)) from_ns = 0;
    if (!$value$plusargs("waves_to_ns=%d", to_ns)) to_ns = 0;
    #(from_ns * 1.0);
    $dumpfile(wave_file);
    $dumpvars(0, `TB_WAVES_SCOPE);
    if (to_ns > from_ns) begin
      #((to_ns - from_ns) * 1.0);
      $dumpflush;
      $dumpoff;
    end
  end

`endif
  // ---------------------------------------------------------------------------
  // Control outputs after reset
  // ---------------------------------------------------------------------------
  task automatic check_controls_known();
    check(!$isunknown({sram_we_n, sram_ce_n, sram_oe_n, sram_adv_n, sram_bw_n}),
          "SRAM control outputs unknown after reset");
    check(!$isunknown({rgmii_tx_ctl, rgmii_txc}), "RGMII transmit controls unknown after reset");
    check(!$isunknown({htx_clk, htx_data}), "host link outputs unknown after reset");
    check(!$isunknown({mdc, phy_reset_n}), "PHY management outputs unknown after reset");
    check(!$isunknown(leds), "LED outputs unknown after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  string   test_name;
  longint  timeout_us;
  int      seed;
  int      expect_model_errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "ci";
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 4000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbosity)) verbosity = 0;
    loopback = $test$plusargs("loopback");
    expect_model_errors = $test$plusargs("expect_model_errors");
    expecting_violation = expect_model_errors;
    expect_stream_violation = $test$plusargs("expect_stream_violation");
    void'($urandom(seed));
    model = new("ref_model");
    model.allow_region(LIST_AREA, 64'(NUM_KEYS) * 4096, 1'b1, 1'b0, "page lists");
    configure_clocks();
    $display("tb_top: test %s, seed %0d%s", test_name, seed, loopback ? ", loopback" : "");

    fork
      watchdog();
    join_none
    run_test(test_name);
    finish_run();
  end

  task automatic watchdog();
    #(timeout_us * 1000.0);
    check(1'b0, $sformatf("time-out after %0d us", timeout_us));
    finish_run();
  endtask

  task automatic finish_run();
    int model_errors;
    model.report();
    model_errors = model.error_count();
    if (expect_model_errors)
      check(model_errors > 0, "the planted violation was not flagged by the reference model");
    else
      check(model_errors == 0, $sformatf("the reference model recorded %0d errors", model_errors));
    if (expect_stream_violation)
      check(stream_violations > 0, "the planted stream violation was not caught");
    $display("tb_top: port frames  sent/received  %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             phy0.frames_sent, phy0.frames_received, phy1.frames_sent, phy1.frames_received,
             phy2.frames_sent, phy2.frames_received, phy3.frames_sent, phy3.frames_received);
    $display("tb_top: host link    sessions %0d, TLPs in %0d out %0d, CRC errors seen %0d, NAKs in %0d out %0d, replays %0d, retires %0d",
             bridge.session, bridge.tlps_received, bridge.tlps_sent, bridge.crc_errors_seen,
             bridge.naks_received, bridge.naks_sent, bridge.replays, bridge.retires_seen);
    $display("tb_top: host reads   %0d answered in %0d completions, %0d of them followed by another of the same read",
             bridge.reads_executed, bridge.completions_checked, bridge.completions_followed);
    $display("tb_top: SRAM         %s", sram.summary());
    $display("tb_top: streams      %0d hold violations, latency jitter %s", stream_violations,
             $test$plusargs("latency_jitter") ? "on" : "off");
    $display("tb_top: nodes        WRITEs acked %0d checked %0d, sends checked %0d, probes %0d, completions %0d (%0d in error)",
             phy0.writes_acked + phy1.writes_acked + phy2.writes_acked + phy3.writes_acked,
             phy0.writes_checked + phy1.writes_checked + phy2.writes_checked + phy3.writes_checked,
             phy0.sends_checked + phy1.sends_checked + phy2.sends_checked + phy3.sends_checked,
             phy0.probes_seen + phy1.probes_seen + phy2.probes_seen + phy3.probes_seen,
             completions_seen[0] + completions_seen[1] + completions_seen[2] + completions_seen[3],
             error_completions[0] + error_completions[1] + error_completions[2] + error_completions[3]);
    if (failures.size() > 0) begin
      $display("tb_top: failed checks");
      foreach (failures[i]) if (i < 40) $display("  %s", failures[i]);
    end
    $display("tb_top: simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_top: test %s failed", test_name);
    $finish;
  endtask

endmodule
