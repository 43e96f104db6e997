// =============================================================================
// clock_reset_tb.sv : clock_reset with the ECP5 models
// =============================================================================
`timescale 1ns / 1ps

module clock_reset_tb;

  logic ref_clk       = 1'b0;
  logic ref_running   = 1'b1;
  logic board_reset_n = 1'b0;

  always #20 if (ref_running) ref_clk = ~ref_clk;

  logic core_clk, gtx_clk, sram_clk, sram_clk_shift, htx_pll_clk, ref_clk_global;
  logic core_rst, gtx_rst, sram_rst, htx_reset_request, ref_rst;
  logic ref_tick, ref_us_tick;
  logic pll_core_lock, pll_io_lock, pll_htx_lock, ref_clk_lost;

  clock_reset #(
    .SIM_SHORT (1'b1)
  ) dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (condition) begin
      $display("ok   %s", what);
    end else begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic expect_period(input string what, ref logic clock, input real want);
    real first, last;
    @(posedge clock) first = $realtime;
    repeat (20) @(posedge clock);
    last = $realtime;
    expect_true($sformatf("%s period %0.3f ns", what, (last - first) / 20.0),
                (last - first) / 20.0 > want - 0.01 && (last - first) / 20.0 < want + 0.01);
  endtask

  // A reset is released synchronously: it only falls just after an edge
  real core_edge;
  always @(posedge core_clk) core_edge = $realtime;
  always @(negedge core_rst)
    if ($realtime - core_edge > 1.0) begin
      errors++;
      $display("FAIL core_rst released %0.3f ns after a core_clk edge", $realtime - core_edge);
    end

  // Ticks: one core cycle wide and 1 us apart
  real last_tick = -1.0;
  int  tick_count = 0;
  int  bad_ticks = 0;
  always @(posedge core_clk) begin
    if (ref_tick) begin
      if (last_tick > 0.0 && ($realtime - last_tick < 990.0 || $realtime - last_tick > 1010.0))
        bad_ticks++;
      last_tick = $realtime;
      tick_count++;
    end
  end

  initial begin
    #200 board_reset_n = 1'b1;

    // Power-up
    wait (!core_rst && !gtx_rst && !sram_rst && !ref_rst);
    expect_true("every domain leaves reset after lock", pll_core_lock && pll_io_lock && pll_htx_lock);
    expect_true("host transmit released after lock", !htx_reset_request);
    expect_period("core_clk", core_clk, 12.5);
    expect_period("gtx_clk", gtx_clk, 8.0);
    expect_period("sram_clk", sram_clk, 10.0);
    expect_period("htx_pll_clk", htx_pll_clk, 4.0);
    expect_period("ref_clk_global", ref_clk_global, 40.0);
    begin
      real sram_edge, shift_edge;
      @(posedge sram_clk) sram_edge = $realtime;
      @(posedge sram_clk_shift) shift_edge = $realtime;
      expect_true($sformatf("sram_clk_shift lags by %0.3f ns", shift_edge - sram_edge),
                  shift_edge - sram_edge > 4.99 && shift_edge - sram_edge < 5.01);
    end

    // Microsecond tick
    tick_count = 0;
    #10000;
    expect_true($sformatf("ref_tick count in 10 us (%0d), spacing errors %0d", tick_count, bad_ticks),
                tick_count >= 9 && tick_count <= 11 && bad_ticks == 0);

    // Board reset
    board_reset_n = 1'b0;
    #500;
    expect_true("board reset holds every domain", core_rst && gtx_rst && sram_rst && ref_rst && htx_reset_request);
    board_reset_n = 1'b1;
    wait (!core_rst && !gtx_rst && !sram_rst);
    expect_true("domains leave board reset", 1'b1);

    // Loss of lock of PLL_CORE alone resets core_clk only
    force dut.core_lock_raw = 1'b0;
    #200;
    expect_true("core lock loss resets core only", core_rst && !gtx_rst && !sram_rst && !htx_reset_request);
    release dut.core_lock_raw;
    wait (!core_rst);

    // Loss of lock of PLL_IO resets every domain, because it also makes the
    // reference copy for the other PLLs
    force dut.io_lock_raw = 1'b0;
    #200;
    expect_true("io lock loss resets every domain", core_rst && gtx_rst && sram_rst && ref_rst && htx_reset_request);
    release dut.io_lock_raw;
    wait (!core_rst && !gtx_rst && !sram_rst && !ref_rst);

    // Loss of lock of PLL_HTX raises the host transmit request only
    force dut.htx_lock_raw = 1'b0;
    #200;
    expect_true("htx lock loss requests a host transmit reset only", htx_reset_request && !core_rst && !gtx_rst);
    release dut.htx_lock_raw;
    #100;

    // Reference loss: the oscillator monitor and the PLLs both see it
    ref_running = 1'b0;
    #3000;
    expect_true("reference loss flagged", dut.ref_lost_osc);
    expect_true("reference loss resets every domain", core_rst && gtx_rst && sram_rst && ref_rst && htx_reset_request);
    ref_running = 1'b1;
    wait (!core_rst && !gtx_rst && !sram_rst && !ref_rst && !htx_reset_request);
    expect_true("domains leave reset when the reference returns", pll_core_lock && pll_io_lock && pll_htx_lock);
    #2000;
    expect_true("ref_clk_lost clears", !ref_clk_lost);

    $display("clock_reset_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "clock_reset_tb failed");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "clock_reset_tb: time-out");
  end

endmodule
