// =============================================================================
// sync_fifo_tb.sv : random traffic and resets on sync_fifo
// =============================================================================
`timescale 1ns / 1ps

module sync_fifo_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [15:0] wr_data;
  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [15:0] rd_data;
  logic [3:0]  level;

  always #5 clk = ~clk;

  sync_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (3)
  ) dut (.*);

  int unsigned sent     = 0;
  int unsigned expected = 0;
  int          errors   = 0;
  int          reads    = 0;
  int          count    = 0;
  int          fullest  = 0;

  assign wr_data = sent[15:0];

  // Inputs change half a cycle after the edge, checks run on the edge
  always @(posedge clk) begin
    automatic bit wrote = wr_valid && wr_ready;
    if (wrote)
      count++;
    if (rd_valid && rd_ready) begin
      reads++;
      count--;
      if (rd_data != expected[15:0]) begin
        errors++;
        $display("%t read %0d, expected %0d", $realtime, rd_data, expected[15:0]);
      end
      expected++;
    end
    if (rst) begin
      count    = 0;
      expected = sent + (wrote ? 1 : 0);
    end

    #0.5;
    if (wrote)
      sent++;
    if (!rst && level != count) begin
      errors++;
      $display("%t level %0d, expected %0d", $realtime, level, count);
    end
    if (rst && (rd_valid || wr_ready)) begin
      errors++;
      $display("%t port open during reset", $realtime);
    end
    if (count > fullest)
      fullest = count;
    wr_valid = ($urandom % 3) != 0;
    rd_ready = ($urandom % 50) > (sent % 50);
    rst      = ($urandom % 500) == 0;
  end

  initial begin
    #200000;
    $display("sync_fifo_tb: %0d reads, fullest %0d, %0d errors", reads, fullest, errors);
    if (errors != 0 || reads < 1000 || fullest != 8)
      $fatal(1, "sync_fifo_tb failed");
    $finish;
  end

endmodule
