// =============================================================================
// ecp5_models_tb.sv : self-check of the ECP5 primitive models
// =============================================================================
`timescale 1ns / 1ps

module ecp5_models_tb;

  integer errors = 0;
  integer checks = 0;

  task automatic expect_near(input string what, input real got, input real want, input real tolerance);
    checks = checks + 1;
    if (got < want - tolerance || got > want + tolerance) begin
      errors = errors + 1;
      $display("FAIL %s: %0.4f, expected %0.4f", what, got, want);
    end else begin
      $display("ok   %s: %0.4f", what, got);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // ===========================================================================
  // PLLs
  // ===========================================================================
  logic ref_clk = 1'b0;
  logic ref_run = 1'b1;
  logic pll_rst = 1'b0;

  always #20 if (ref_run) ref_clk = ~ref_clk;

  wire core_clk, core_lock;
  wire gtx_clk, sram_clk, sram_clk_shift, io_lock;

  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (7),
    .FEEDBK_PATH  ("CLKOP")
  ) pll_core (
    .CLKI (ref_clk), .CLKFB (core_clk), .RST (pll_rst), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (core_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (5),
    .CLKOS2_DIV    (5),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (4),
    .CLKOS2_CPHASE (6),
    .CLKOS2_FPHASE (4),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_io (
    .CLKI (ref_clk), .CLKFB (gtx_clk), .RST (pll_rst), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b0),
    .CLKOP (gtx_clk), .CLKOS (sram_clk), .CLKOS2 (sram_clk_shift), .CLKOS3 (),
    .LOCK (io_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  real last_core_rise = -1.0;
  always @(posedge core_clk) last_core_rise = $realtime;

  real t_first, t_last;
  real sram_rise, shift_rise;

  // ===========================================================================
  // Gearboxes
  // ===========================================================================
  logic fast_clk = 1'b0;
  logic fast_run = 1'b1;
  always #2 if (fast_run) fast_clk = ~fast_clk;

  logic eclk_stop = 1'b0;
  logic div_rst   = 1'b1;
  logic align_tx  = 1'b0;
  wire  eclk, sclk;

  ECLKSYNCB eclk_sync (.ECLKI (fast_clk), .STOP (eclk_stop), .ECLKO (eclk));
  CLKDIVF #(.DIV ("2.0")) sclk_div (.CLKI (eclk), .RST (div_rst), .ALIGNWD (align_tx), .CDIVX (sclk));

  logic [3:0] tx_word = 4'd0;
  logic       gear_rst = 1'b1;
  logic       align_rx = 1'b0;
  wire        serial;
  wire [3:0]  rx_word;

  ODDRX2F tx_gear (.D0 (tx_word[0]), .D1 (tx_word[1]), .D2 (tx_word[2]), .D3 (tx_word[3]),
                   .SCLK (sclk), .ECLK (eclk), .RST (gear_rst), .Q (serial));

  // Half a bit of delay to sample in the middle of the eye
  wire serial_late;
  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (40)) eye_delay (.A (serial), .Z (serial_late));

  IDDRX2F rx_gear (.D (serial_late), .SCLK (sclk), .ECLK (eclk), .RST (gear_rst), .ALIGNWD (align_rx),
                   .Q0 (rx_word[0]), .Q1 (rx_word[1]), .Q2 (rx_word[2]), .Q3 (rx_word[3]));

  // Bit streams, oldest bit in the highest position. The receive stream must
  // equal the transmit stream at a fixed bit offset.
  logic [63:0] tx_bits = '0;
  logic [63:0] rx_bits = '0;

  always @(posedge sclk) begin
    tx_word <= tx_word + 4'd3;
    tx_bits <= {tx_bits[59:0], tx_word[0], tx_word[1], tx_word[2], tx_word[3]};
    rx_bits <= {rx_bits[59:0], rx_word[0], rx_word[1], rx_word[2], rx_word[3]};
  end

  function automatic integer stream_offset();
    stream_offset = -1;
    for (int k = 0; k <= 40; k++)
      if (rx_bits[23:0] == tx_bits[k +: 24])
        stream_offset = k;
  endfunction

  // x1 path
  logic [1:0] x1_word = 2'd0;
  wire        x1_serial;
  wire [1:0]  x1_rx;
  logic       x1_clk = 1'b0;
  always #4 x1_clk = ~x1_clk;

  ODDRX1F x1_tx (.D0 (x1_word[0]), .D1 (x1_word[1]), .SCLK (x1_clk), .RST (1'b0), .Q (x1_serial));
  wire x1_late;
  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (80)) x1_delay (.A (x1_serial), .Z (x1_late));
  IDDRX1F x1_rxr (.D (x1_late), .SCLK (x1_clk), .RST (1'b0), .Q0 (x1_rx[0]), .Q1 (x1_rx[1]));

  logic [1:0] x1_sent [0:3];
  integer     x1_count = 0;
  integer     x1_good  = 0;
  always @(posedge x1_clk) begin
    x1_word <= x1_word + 2'd1;
    x1_sent[x1_count % 4] <= x1_word;
    x1_count <= x1_count + 1;
    if (x1_count > 6 && x1_rx == x1_sent[(x1_count - 2) % 4])
      x1_good <= x1_good + 1;
  end

  // ===========================================================================
  // Delay line, oscillator, global buffer
  // ===========================================================================
  logic delay_in = 1'b0, loadn = 1'b0, move = 1'b0, direction = 1'b0;
  wire  delay_out, cflag;
  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (10)) dyn_delay (
    .A (delay_in), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (delay_out), .CFLAG (cflag));

  wire osc;
  OSCG #(.DIV (31)) oscillator (.OSC (osc));

  logic gate_ce = 1'b1;
  wire  gated;
  DCCA global_buffer (.CLKI (fast_clk), .CE (gate_ce), .CLKO (gated));

  logic pad_drive = 1'b0, pad_tristate = 1'b1, pad_pull = 1'b1;
  wire  pad, pad_in;
  assign (weak0, weak1) pad = pad_pull;
  BB pad_buffer (.I (pad_drive), .T (pad_tristate), .O (pad_in), .B (pad));

  // ===========================================================================
  // Sequence
  // ===========================================================================
  real t0, t1;
  integer edges, match_lag;

  initial begin
    // PLL lock and frequencies
    wait (core_lock && io_lock);
    expect_true("PLLs lock", 1'b1);
    @(posedge core_clk); t0 = $realtime;
    repeat (80) @(posedge core_clk); t1 = $realtime;
    expect_near("core_clk period ns", (t1 - t0) / 80.0, 12.5, 0.01);
    @(posedge gtx_clk); t0 = $realtime;
    repeat (125) @(posedge gtx_clk); t1 = $realtime;
    expect_near("gtx_clk period ns", (t1 - t0) / 125.0, 8.0, 0.01);
    @(posedge sram_clk); t0 = $realtime;
    repeat (100) @(posedge sram_clk); t1 = $realtime;
    expect_near("sram_clk period ns", (t1 - t0) / 100.0, 10.0, 0.01);
    @(posedge sram_clk); sram_rise = $realtime;
    @(posedge sram_clk_shift); shift_rise = $realtime;
    expect_near("sram_clk_shift lag ns (2.5 VCO cycles)", shift_rise - sram_rise, 5.0, 0.01);
    edges = 0;
    for (int i = 0; i < 5; i++) begin
      @(posedge ref_clk);
      t0 = $realtime;
      #0.001 if (last_core_rise == t0) edges++;
    end
    expect_true("core_clk rises with every fifth ref_clk edge", edges == 1);

    // Reference loss drops lock and stops the outputs
    ref_run = 1'b0;
    #400;
    expect_true("lock lost after reference stop", !core_lock && !io_lock);
    edges = 0;
    fork
      begin repeat (20) @(posedge core_clk); end
      #200;
    join_any
    disable fork;
    expect_true("core_clk stopped", core_clk == 1'b0);
    ref_run = 1'b1;
    wait (core_lock);
    expect_true("relock after reference returns", core_lock);

    // Reset
    pll_rst = 1'b1;
    #100;
    expect_true("lock low in reset", !core_lock);
    pll_rst = 1'b0;
    wait (core_lock);
    expect_true("relock after reset", 1'b1);

    // x2 gearbox loopback
    #50 div_rst = 1'b0;
    repeat (4) @(posedge sclk);
    gear_rst = 1'b0;
    repeat (20) @(posedge sclk);
    #0.1 match_lag = stream_offset();
    expect_true($sformatf("x2 gearbox stream found (offset %0d bits)", match_lag), match_lag >= 0);
    begin
      integer good;
      good = 0;
      for (int i = 0; i < 50; i++) begin
        @(posedge sclk); #0.1;
        if (stream_offset() == match_lag) good++;
      end
      expect_true($sformatf("x2 gearbox offset steady over 50 words (%0d)", good), good == 50);
    end

    // ALIGNWD on the gearbox moves the boundary by two bits
    begin
      integer after;
      @(posedge sclk) align_rx <= 1'b1;
      @(posedge sclk) align_rx <= 1'b0;
      repeat (8) @(posedge sclk);
      #0.1 after = stream_offset();
      expect_true($sformatf("IDDRX2F ALIGNWD moves the boundary two bits (%0d to %0d)", match_lag, after),
                  after == match_lag + 2 || after == match_lag - 2);
    end

    // ALIGNWD on the divider stretches one SCLK cycle by one ECLK cycle
    begin
      real longest, previous_rise;
      longest = 0.0;
      @(posedge sclk) previous_rise = $realtime;
      fork
        begin
          @(posedge eclk) align_tx <= 1'b1;
          @(posedge eclk) align_tx <= 1'b0;
        end
        begin
          repeat (6) begin
            @(posedge sclk);
            if ($realtime - previous_rise > longest) longest = $realtime - previous_rise;
            previous_rise = $realtime;
          end
        end
      join
      expect_near("CLKDIVF ALIGNWD longest SCLK period ns", longest, 12.0, 0.01);
    end

    // ECLKSYNCB stop
    eclk_stop = 1'b1;
    repeat (4) @(posedge fast_clk);
    edges = 0;
    fork
      begin forever begin @(posedge eclk) edges++; end end
      #40;
    join_any
    disable fork;
    expect_true("ECLKSYNCB stops the edge clock", edges == 0);
    eclk_stop = 1'b0;

    // x1 loopback
    expect_true($sformatf("x1 DDR loopback (%0d good)", x1_good), x1_good > 100);

    // DELAYF taps
    #10 loadn = 1'b1;
    #10 delay_in = 1'b1; t0 = $realtime;
    @(posedge delay_out); t1 = $realtime;
    expect_near("DELAYF 10 taps ns", t1 - t0, 0.25, 0.002);
    for (int i = 0; i < 20; i++) begin #5 move = 1'b1; #5 move = 1'b0; end
    #10 delay_in = 1'b0; t0 = $realtime;
    @(negedge delay_out); t1 = $realtime;
    expect_near("DELAYF 30 taps ns", t1 - t0, 0.75, 0.002);
    direction = 1'b1;
    for (int i = 0; i < 40; i++) begin #5 move = 1'b1; #5 move = 1'b0; end
    expect_true("DELAYF CFLAG at tap 0", cflag);
    loadn = 1'b0;
    #5 expect_true("DELAYF LOADN clears CFLAG", !cflag);

    // OSCG at 310 / 31 = 10 MHz
    @(posedge osc); t0 = $realtime;
    repeat (10) @(posedge osc); t1 = $realtime;
    expect_near("OSCG DIV 31 period ns", (t1 - t0) / 10.0, 100.0, 0.01);

    // DCCA
    @(posedge fast_clk) #0.5 gate_ce = 1'b0;
    edges = 0;
    fork
      begin forever begin @(posedge gated) edges++; end end
      #40;
    join_any
    disable fork;
    expect_true("DCCA CE low stops the clock", edges == 0);

    // BB
    #1 expect_true("BB released pad follows the pull", pad_in == 1'b1);
    pad_tristate = 1'b0;
    #1 expect_true("BB drives the pad", pad === 1'b0 && pad_in == 1'b0);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "model check failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
