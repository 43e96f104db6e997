// =============================================================================
// clock_reset_domain.sv : reset synchronizer with release stretch
// =============================================================================
module clock_reset_domain #(
  parameter int STRETCH_LOG2 = 8
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // The request is asserted asynchronously and released through two flops,
  // then held for 2**STRETCH_LOG2 cycles more so that a chattering lock
  // signal gives one clean reset.
  (* async_reg = "true" *) logic [1:0] chain;
  logic [STRETCH_LOG2:0] stretch;
  // The output also asserts resets of other domains asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic                  held;
  /* verilator lint_on SYNCASYNCNET */

  initial begin
    chain   = 2'b11;
    stretch = '0;
    held    = 1'b1;
  end

  always_ff @(posedge clk or posedge request) begin
    if (request) begin
      chain   <= 2'b11;
      stretch <= '0;
      held    <= 1'b1;
    end else begin
      chain <= {chain[0], 1'b0};
      if (chain[1])
        stretch <= '0;
      else if (!stretch[STRETCH_LOG2])
        stretch <= stretch + 1'b1;
      held <= chain[1] || !stretch[STRETCH_LOG2];
    end
  end

  assign rst = held;

endmodule
