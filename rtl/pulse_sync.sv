// =============================================================================
// pulse_sync.sv : toggle handshake for single-cycle events
// =============================================================================
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // ---------------------------------------------------------------------------
  // Source toggle
  // ---------------------------------------------------------------------------
  // The toggle is never reset. A reset of one side alone would otherwise be
  // seen as an event on the other side.
  logic toggle;

  initial toggle = 1'b0;

  always_ff @(posedge src_clk) begin
    if (src_pulse && !src_rst)
      toggle <= ~toggle;
  end

  // ---------------------------------------------------------------------------
  // Destination edge detect
  // ---------------------------------------------------------------------------
  logic toggle_sync;
  logic toggle_seen;
  logic pulse_out;

  initial begin
    toggle_seen = 1'b0;
    pulse_out   = 1'b0;
  end

  sync_bit #(.STAGES(2)) toggle_sync_bit (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // Events in flight while the destination is in reset are dropped.
  always_ff @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
    pulse_out   <= !dst_rst && (toggle_sync != toggle_seen);
  end

  assign dst_pulse = pulse_out;

endmodule
