// =============================================================================
// EHXPLLL.sv : behavioural model of the ECP5 general-purpose PLL
// =============================================================================
`timescale 1ns / 1ps

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // Phases are taken relative to the output in the feedback path, with
  // CPHASE = DIV - 1 as zero degrees and FPHASE in eighths of a VCO cycle.
  // The model locks in a short, fixed number of reference cycles instead of
  // the milliseconds of the device (plusarg ecp5_pll_lock_cycles).
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam real FEEDBACK_PHASE =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? (CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0) :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? (CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0) :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? (CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0) :
                                                              (CLKOP_CPHASE  - (CLKOP_DIV  - 1) + CLKOP_FPHASE  / 8.0);

  localparam real VCO_MIN_MHZ = 400.0;
  localparam real VCO_MAX_MHZ = 800.0;

  integer lock_cycles = 64;

  initial begin
    if ($value$plusargs("ecp5_pll_lock_cycles=%d", lock_cycles))
      $display("%m: lock after %0d reference cycles", lock_cycles);
    if (DPHASE_SOURCE == "ENABLED")
      $fatal(1, "%m: dynamic phase shift is not modelled");
  end

  // ---------------------------------------------------------------------------
  // Reference measurement
  // ---------------------------------------------------------------------------
  // Any edge gap of more than twice the last period, or a period change of more
  // than 2 %, drops lock and stops the outputs until the reference settles.
  real    last_edge   = -1.0;
  real    ref_period  = 0.0;
  real    vco_period  = 0.0;
  integer stable      = 0;
  logic   locked      = 1'b0;
  logic   running     = 1'b0;
  integer run_epoch   = 0;

  wire held = (RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  always @(posedge CLKI or posedge held) begin
    if (held) begin
      stable    = 0;
      locked    = 1'b0;
      running   = 1'b0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_edge) > 0.98 * ref_period
                             && ($realtime - last_edge) < 1.02 * ref_period)
          stable = stable + 1;
        else
          stable = 0;
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;

      if (stable == 2 && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        if (1000.0 / vco_period < VCO_MIN_MHZ || 1000.0 / vco_period > VCO_MAX_MHZ)
          $display("%m: warning, VCO at %0.1f MHz is outside %0.0f to %0.0f MHz",
                   1000.0 / vco_period, VCO_MIN_MHZ, VCO_MAX_MHZ);
        run_epoch = run_epoch + 1;
        running   = 1'b1;
      end else if (running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      end

      if (stable == 0 && running) begin
        running = 1'b0;
        locked  = 1'b0;
      end

      if (stable >= lock_cycles)
        locked = 1'b1;
    end
  end

  // Reference loss
  always begin
    if (ref_period > 0.0 && running) begin
      #(ref_period / 2.0);
      if (running && ($realtime - last_edge) > 2.0 * ref_period) begin
        running = 1'b0;
        locked  = 1'b0;
        stable  = 0;
      end
    end else begin
      @(posedge CLKI or negedge held);
    end
  end

  // ---------------------------------------------------------------------------
  // Output dividers
  // ---------------------------------------------------------------------------
  logic clkop_q  = 1'b0;
  logic clkos_q  = 1'b0;
  logic clkos2_q = 1'b0;
  logic clkos3_q = 1'b0;

  // Each output keeps its own edge time as a real so that rounding to the time
  // precision does not build up over a long run.
  task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                            input integer output_index);
    real    next_edge;
    integer my_epoch;
    logic   level;
    my_epoch  = run_epoch;
    level     = 1'b0;
    next_edge = last_edge + ((cphase - (divider - 1) + fphase / 8.0) - FEEDBACK_PHASE) * vco_period;
    while (next_edge < $realtime)
      next_edge = next_edge + divider * vco_period;
    forever begin
      #(next_edge - $realtime);
      if (!running || run_epoch != my_epoch)
        break;
      level = ~level;
      case (output_index)
        0: clkop_q  = level;
        1: clkos_q  = level;
        2: clkos2_q = level;
        default: clkos3_q = level;
      endcase
      next_edge = next_edge + divider * vco_period / 2.0;
    end
    case (output_index)
      0: clkop_q  = 1'b0;
      1: clkos_q  = 1'b0;
      2: clkos2_q = 1'b0;
      default: clkos3_q = 1'b0;
    endcase
  endtask

  always begin
    wait (running);
    run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  end

  always begin
    wait (running);
    run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  end

  always begin
    wait (running);
    run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  end

  always begin
    wait (running);
    run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // An unconnected clock enable counts as enabled.
  assign CLKOP    = clkop_q  && (CLKOP_ENABLE  == "ENABLED") && (ENCLKOP  !== 1'b0);
  assign CLKOS    = clkos_q  && (CLKOS_ENABLE  == "ENABLED") && (ENCLKOS  !== 1'b0);
  assign CLKOS2   = clkos2_q && (CLKOS2_ENABLE == "ENABLED") && (ENCLKOS2 !== 1'b0);
  assign CLKOS3   = clkos3_q && (CLKOS3_ENABLE == "ENABLED") && (ENCLKOS3 !== 1'b0);
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clkop_q;

endmodule
