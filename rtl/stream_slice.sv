// =============================================================================
// stream_slice.sv : registered valid-ready slice with a skid entry
// =============================================================================
module stream_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Both ready and valid leave registers, so no combinational path runs
  // through the slice in either direction. A beat offered while the output
  // stalls is caught in the skid entry, which keeps the full rate. A flush
  // drops what the slice holds and what is offered in its cycle, as the
  // source and the sink both drop their stream then.
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_move;
  logic             in_take;

  assign out_move = out_ready || !out_valid;
  assign in_take  = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      if (out_move) begin
        out_valid  <= skid_valid || in_take;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (in_take) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_move)
      out_data <= skid_valid ? skid_data : in_data;
    if (!out_move && in_take)
      skid_data <= in_data;
  end

endmodule
