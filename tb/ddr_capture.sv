// =============================================================================
// ddr_capture.sv : samples a source-synchronous DDR bus mid-eye
// =============================================================================
`timescale 1ns / 1ps

module ddr_capture #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q,
  output logic             q_rise,
  output logic             strobe
);

  // The eye centre follows the phase of the last data transition against the
  // clock, so the bench captures edge-aligned and centre-aligned senders alike.
  realtime last_change;
  realtime previous_edge;
  realtime ui;
  realtime phase_held;

  initial begin
    strobe        = 1'b0;
    last_change   = 0;
    previous_edge = 0;
    ui            = 0;
    phase_held    = 0;
  end

  // a timed process, because Verilator folds a plain always @(data) into logic
  initial forever begin
    @(data);
    last_change = $realtime;
  end

  always @(clk) begin
    realtime edge_time;
    realtime phase;
    realtime wait_time;
    logic    rising;
    edge_time = $realtime;
    rising    = clk;
    if (previous_edge > 0 && edge_time - previous_edge < 100.0) ui = edge_time - previous_edge;
    previous_edge = edge_time;
    if (ui > 0) begin
      // The measured UI is rounded to the time precision, so a phase taken
      // from a transition many UIs back drifts with the clock offset. The
      // phase is therefore taken only from a transition of the last four
      // UIs and held otherwise.
      if (edge_time - last_change < 4 * ui) begin
        phase = edge_time - last_change;
        while (phase >= ui) phase -= ui;
        if (ui - phase < 0.02) phase = 0;
        phase_held = phase;
      end else begin
        phase = phase_held;
      end
      wait_time = ui / 2 - phase;
      if (wait_time > 0.001) #(wait_time);
      q      = data;
      q_rise = rising;
      strobe = !strobe;
    end
  end

endmodule
