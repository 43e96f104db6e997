// =============================================================================
// transport_table.sv : small simple dual-port table kept in block RAM
// =============================================================================
module transport_table #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // Yosys would put a table this small in distributed RAM, which costs six
  // LUTs per 16 x 4 bits, so block RAM is asked for by attribute.
  (* ram_style = "block" *)
  logic [WIDTH-1:0] memory [DEPTH];

  // Read before write, as ram_sdp
  always_ff @(posedge clk) begin
    if (wr_en)
      memory[wr_addr] <= wr_data;
    if (rd_en)
      rd_data <= memory[rd_addr];
  end

endmodule
