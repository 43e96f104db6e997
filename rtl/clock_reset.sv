// =============================================================================
// clock_reset.sv : PLLs, reference monitor and domain resets
// =============================================================================
module clock_reset #(
  parameter bit SIM_SHORT           = 1'b0,
  parameter int SRAM_SHIFT_EIGHTHS  = 20
) (
  input  logic ref_clk,
  input  logic board_reset_n,

  output logic core_clk,
  output logic gtx_clk,
  output logic sram_clk,
  output logic sram_clk_shift,
  output logic htx_pll_clk,
  output logic ref_clk_global,

  output logic core_rst,
  output logic gtx_rst,
  output logic sram_rst,
  output logic htx_reset_request,
  output logic ref_rst,

  output logic ref_tick,
  output logic ref_us_tick,
  output logic pll_core_lock,
  output logic pll_io_lock,
  output logic pll_htx_lock,
  output logic ref_clk_lost
);

  // ===========================================================================
  // Reference distribution
  // ===========================================================================
  // PLL_IO sits at the lower-left corner and takes ref_clk from its dedicated
  // input pin. The pin has no dedicated path to a global buffer, so the other
  // two PLLs and the ref_clk domain take a 25 MHz copy from PLL_IO (CLKOS3)
  // on a global network. Routing the pin to a buffer would cross about ten
  // general routing segments and add jitter to the link clocks.
  //
  // The global buffer is not instantiated here. nextpnr promotes ref_copy and
  // routes it, whereas the output of a DCCA instance was left unrouted with no
  // error (flow/clock_routes.py catches that case).
  logic ref_copy;
  logic ref_global;

  assign ref_global = ref_copy;

  // Internal feedback keeps the feedback path off the fabric routing
  logic core_feedback;
  logic io_feedback;
  logic htx_feedback;

  // Outputs that are not used
  logic [4:0] core_pll_unused;
  logic [1:0] io_pll_unused;
  logic [4:0] htx_pll_unused;

  // PLL_CORE: 25 MHz / 5 x 16 = VCO 640 MHz, / 8 = 80 MHz
  logic core_clk_raw;
  logic core_lock_raw;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV        (5),
    .CLKFB_DIV       (16),
    .CLKOP_DIV       (8),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_CPHASE    (7),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("INT_OP"),
    .PLL_LOCK_MODE   (0)
  ) pll_core (
    .CLKI         (ref_global),
    .CLKFB        (core_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk_raw),
    .CLKOS        (core_pll_unused[0]),
    .CLKOS2       (core_pll_unused[1]),
    .CLKOS3       (core_pll_unused[2]),
    .LOCK         (core_lock_raw),
    .INTLOCK      (core_pll_unused[3]),
    .REFCLK       (core_pll_unused[4]),
    .CLKINTFB     (core_feedback)
  );

  // PLL_IO: 25 MHz x 5 = VCO 500 MHz, / 4 = 125 MHz, / 5 = 100 MHz twice,
  // / 20 = 25 MHz for the reference copy
  // The read capture copy of sram_clk is delayed by SRAM_SHIFT_EIGHTHS eighths
  // of a VCO cycle (250 ps each), 20 by default, which is 5 ns or 180 degrees.
  localparam int SHIFT_CPHASE = 4 + SRAM_SHIFT_EIGHTHS / 8;
  localparam int SHIFT_FPHASE = SRAM_SHIFT_EIGHTHS % 8;

  logic gtx_clk_raw;
  logic io_lock_raw;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_DIV       (4),
    .CLKOS_DIV       (5),
    .CLKOS2_DIV      (5),
    .CLKOS3_DIV      (20),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0),
    .CLKOS2_CPHASE   (SHIFT_CPHASE),
    .CLKOS2_FPHASE   (SHIFT_FPHASE),
    .CLKOS3_CPHASE   (19),
    .CLKOS3_FPHASE   (0),
    .FEEDBK_PATH     ("INT_OP"),
    .PLL_LOCK_MODE   (0)
  ) pll_io (
    .CLKI         (ref_clk),
    .CLKFB        (io_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (gtx_clk_raw),
    .CLKOS        (sram_clk),
    .CLKOS2       (sram_clk_shift),
    .CLKOS3       (ref_copy),
    .LOCK         (io_lock_raw),
    .INTLOCK      (io_pll_unused[0]),
    .REFCLK       (io_pll_unused[1]),
    .CLKINTFB     (io_feedback)
  );

  // PLL_HTX: 25 MHz x 10 = VCO 500 MHz, / 2 = 250 MHz
  // It sits at the upper-right corner, next to bank 2, so that its output
  // reaches the bank 2 edge clock on dedicated routing.
  logic htx_clk_raw;
  logic htx_lock_raw;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (10),
    .CLKOP_DIV       (2),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("INT_OP"),
    .PLL_LOCK_MODE   (0)
  ) pll_htx (
    .CLKI         (ref_global),
    .CLKFB        (htx_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (htx_clk_raw),
    .CLKOS        (htx_pll_unused[0]),
    .CLKOS2       (htx_pll_unused[1]),
    .CLKOS3       (htx_pll_unused[2]),
    .LOCK         (htx_lock_raw),
    .INTLOCK      (htx_pll_unused[3]),
    .REFCLK       (htx_pll_unused[4]),
    .CLKINTFB     (htx_feedback)
  );

  assign ref_clk_global = ref_global;
  assign core_clk    = core_clk_raw;
  assign gtx_clk     = gtx_clk_raw;
  assign htx_pll_clk = htx_clk_raw;

  // ===========================================================================
  // Reference monitor
  // ===========================================================================
  // ref_clk is divided by 16 and watched from the internal oscillator
  // (310 MHz / 8, about 39 MHz). The divided clock toggles every 320 ns, about
  // 12 oscillator cycles, and the reference counts as lost after 64 cycles
  // without a toggle. The margin covers the wide oscillator tolerance.
  logic osc_clk;

  OSCG #(
    .DIV (8)
  ) monitor_oscillator (
    .OSC (osc_clk)
  );

  logic [3:0] ref_divider;

  initial ref_divider = '0;

  // The monitor counts the pin itself, not the PLL copy, so that a PLL that
  // free-runs without its reference cannot hide the loss.
  always_ff @(posedge ref_clk) begin
    ref_divider <= ref_divider + 1'b1;
  end

  logic       ref_toggle_osc;
  logic       ref_toggle_seen;
  logic [6:0] ref_silence;
  logic       ref_lost_osc;

  initial begin
    ref_toggle_seen = 1'b0;
    ref_silence     = '0;
    ref_lost_osc    = 1'b1;
  end

  sync_bit #(.STAGES(2)) ref_toggle_sync (
    .clk (osc_clk),
    .d   (ref_divider[3]),
    .q   (ref_toggle_osc)
  );

  always_ff @(posedge osc_clk) begin
    ref_toggle_seen <= ref_toggle_osc;
    if (ref_toggle_osc != ref_toggle_seen) begin
      ref_silence  <= '0;
      ref_lost_osc <= 1'b0;
    end else if (!ref_silence[6]) begin
      ref_silence <= ref_silence + 1'b1;
    end else begin
      ref_lost_osc <= 1'b1;
    end
  end

  // ===========================================================================
  // Reset requests
  // ===========================================================================
  // Every request is an asynchronous level. A domain is held while the board
  // reset is low, while the reference is missing or while a PLL that drives
  // it is out of lock. PLL_IO also makes the reference copy for the other two
  // PLLs and the ref_clk domain, so its lock holds every domain.
  logic board_reset_osc;

  sync_bit #(.STAGES(2)) board_reset_sync (
    .clk (osc_clk),
    .d   (!board_reset_n),
    .q   (board_reset_osc)
  );

  logic common_request;

  assign common_request = board_reset_osc || ref_lost_osc || !io_lock_raw;

  assign pll_core_lock     = core_lock_raw;
  assign pll_io_lock       = io_lock_raw;
  assign pll_htx_lock      = htx_lock_raw;
  assign htx_reset_request = common_request || !htx_lock_raw;

  // ===========================================================================
  // Domain resets
  // ===========================================================================
  localparam int STRETCH_LOG2 = SIM_SHORT ? 3 : 8;

  clock_reset_domain #(
    .STRETCH_LOG2 (STRETCH_LOG2)
  ) ref_reset (
    .clk     (ref_global),
    .request (common_request),
    .rst     (ref_rst)
  );

  clock_reset_domain #(
    .STRETCH_LOG2 (STRETCH_LOG2)
  ) core_reset (
    .clk     (core_clk_raw),
    .request (common_request || !core_lock_raw),
    .rst     (core_rst)
  );

  clock_reset_domain #(
    .STRETCH_LOG2 (STRETCH_LOG2)
  ) gtx_reset (
    .clk     (gtx_clk_raw),
    .request (common_request),
    .rst     (gtx_rst)
  );

  clock_reset_domain #(
    .STRETCH_LOG2 (STRETCH_LOG2)
  ) sram_reset (
    .clk     (sram_clk),
    .request (common_request),
    .rst     (sram_rst)
  );

  // ===========================================================================
  // Microsecond tick
  // ===========================================================================
  // ref_clk / 25 gives a single-cycle tick once per microsecond in ref_clk
  // (ref_us_tick) and toggles a flag. The edge of the flag, seen in core_clk,
  // is ref_tick, so timers that count it keep their time whatever the core
  // clock is.
  logic [4:0] tick_divider;
  logic       tick_toggle;

  initial begin
    tick_divider = '0;
    tick_toggle  = 1'b0;
  end

  always_ff @(posedge ref_global) begin
    ref_us_tick <= !ref_rst && (tick_divider == 5'd24);
    if (tick_divider == 5'd24) begin
      tick_divider <= '0;
      tick_toggle  <= ~tick_toggle;
    end else begin
      tick_divider <= tick_divider + 1'b1;
    end
  end

  logic tick_core;
  logic tick_seen;

  sync_bit #(.STAGES(2)) tick_sync (
    .clk (core_clk_raw),
    .d   (tick_toggle),
    .q   (tick_core)
  );

  always_ff @(posedge core_clk_raw) begin
    tick_seen <= tick_core;
    ref_tick  <= !core_rst && (tick_core != tick_seen);
  end

  sync_bit #(.STAGES(2)) ref_lost_sync (
    .clk (core_clk_raw),
    .d   (ref_lost_osc),
    .q   (ref_clk_lost)
  );

endmodule
