// =============================================================================
// hlink_bus_sync.sv : latest-value bus crossing by handshake
// =============================================================================
module hlink_bus_sync #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  // ===========================================================================
  // Source
  // ===========================================================================
  // The held word changes only while request and acknowledge are equal, so it
  // is stable whenever the destination samples it. Intermediate values are
  // skipped, which suits cumulative counts and levels only.
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;

  initial begin
    request     = 1'b0;
    acknowledge = 1'b0;
  end

  sync_bit #(.STAGES(2)) acknowledge_sync_bit (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The toggles are never reset, so a reset of one side alone cannot leave
  // the pair waiting on each other.
  always_ff @(posedge src_clk) begin
    if (acknowledge_sync == request) begin
      held    <= src_rst ? '0 : src_data;
      request <= ~request;
    end
  end

  // ===========================================================================
  // Destination
  // ===========================================================================
  logic request_sync;

  sync_bit #(.STAGES(2)) request_sync_bit (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (request_sync != acknowledge)
      acknowledge <= request_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst)
      dst_data <= '0;
    else if (request_sync != acknowledge)
      dst_data <= held;
  end

endmodule
