// =============================================================================
// global_clocks.sv : twelve-clock global network reproduction
// =============================================================================
// Eight clocks reach block RAM, and four reach only flip-flops and an output
// DDR register. The load counts are in the same order as in rnic_top, so the
// smallest clock-only nets are promoted last and routed first. BLOCK_RAM =
// 12'hffe gives eleven block RAM clocks, which no order of the networks can
// carry. Clock 0 comes from the oscillator, as osc_clk does, and the others
// from PCLKT pins.
module global_clocks #(
  parameter bit [11:0] BLOCK_RAM = 12'b1110_0111_1010
) (
  input  logic [11:1] clk_in,
  input  logic [11:0] d,
  output logic [11:0] q
);

  logic [11:0] clk;

  OSCG #(
    .DIV (8)
  ) oscillator (
    .OSC (clk[0])
  );

  assign clk[11:1] = clk_in;

  // Clock order: osc_clk, ref_clk_global, sram_clk_shift, rx_clk 0 to 3,
  // sram_clk, hrx_sclk, gtx_clk, htx_sclk, core_clk
  localparam int LOADS [12] = '{13, 20, 40, 60, 64, 68, 72, 120, 150, 200, 250, 300};

  for (genvar i = 0; i < 12; i++) begin : gc
    logic [LOADS[i]-1:0] chain;

    always_ff @(posedge clk[i]) begin
      chain <= {chain[LOADS[i]-2:0], d[i]};
    end

    if (BLOCK_RAM[i]) begin : ram
      logic [8:0] mem [0:1023];
      logic [8:0] read_data;

      always_ff @(posedge clk[i]) begin
        mem[chain[9:0]] <= chain[18:10];
        read_data       <= mem[chain[19:10]];
        q[i]            <= ^read_data ^ chain[LOADS[i]-1];
      end
    end else begin : flops
      ODDRX1F out_ddr (
        .D0   (chain[LOADS[i]-1]),
        .D1   (chain[LOADS[i]-2]),
        .SCLK (clk[i]),
        .RST  (1'b0),
        .Q    (q[i])
      );
    end
  end

endmodule
