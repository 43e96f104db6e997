// =============================================================================
// ram_sdp_2clk.sv : simple dual-port RAM, separate clocks
// =============================================================================
module ram_sdp_2clk #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      memory[wr_addr] <= wr_data;
  end

  // A read of a word being written in the same instant returns undefined
  // data. Both FIFOs only read words whose write is already visible through
  // the synchronized pointer.
  always_ff @(posedge rd_clk) begin
    if (rd_en)
      rd_data <= memory[rd_addr];
  end

endmodule
