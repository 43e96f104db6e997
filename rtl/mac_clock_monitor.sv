// =============================================================================
// mac_clock_monitor.sv : receive clock frequency window check
// =============================================================================
module mac_clock_monitor #(
  parameter int WINDOW_TICKS = 8,
  parameter int EXPECTED     = 1000,
  parameter int TOLERANCE    = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_tick,
  input  logic [10:0] count_gray,
  output logic        clock_ok
);

  // ---------------------------------------------------------------------------
  // Synchronized count
  // ---------------------------------------------------------------------------
  // The count is Gray coded at the source and changes by one step per receive
  // clock, so each bit is synchronized alone.
  logic [10:0] gray_sync;

  for (genvar i = 0; i < 11; i++) begin : g_sync
    sync_bit #(.STAGES(2)) count_sync (
      .clk (clk),
      .d   (count_gray[i]),
      .q   (gray_sync[i])
    );
  end

  function automatic logic [10:0] from_gray(input logic [10:0] value);
    from_gray = value;
    for (int i = 9; i >= 0; i--)
      from_gray[i] = from_gray[i + 1] ^ value[i];
  endfunction

  logic [10:0] count_now;

  assign count_now = from_gray(gray_sync);

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // The first window after reset has no valid start count and is ignored.
  logic [3:0]  ticks;
  logic [10:0] start_count;
  logic [10:0] measured;
  logic        primed;
  logic        in_window;
  logic        good_before;

  assign measured  = count_now - start_count;
  assign in_window = (measured >= 11'(EXPECTED - TOLERANCE)) &&
                     (measured <= 11'(EXPECTED + TOLERANCE));

  always_ff @(posedge clk) begin
    if (rst) begin
      ticks       <= '0;
      start_count <= '0;
      primed      <= 1'b0;
      good_before <= 1'b0;
      clock_ok    <= 1'b0;
    end else if (ref_tick) begin
      if (ticks == 4'(WINDOW_TICKS - 1)) begin
        ticks       <= '0;
        start_count <= count_now;
        primed      <= 1'b1;
        if (primed) begin
          good_before <= in_window;
          clock_ok    <= in_window && good_before;
        end
      end else begin
        ticks <= ticks + 1'b1;
      end
    end
  end

endmodule
