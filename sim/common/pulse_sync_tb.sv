// =============================================================================
// pulse_sync_tb.sv : pulse count and lone resets on pulse_sync
// =============================================================================
`timescale 1ns / 1ps

module pulse_sync_tb;

  logic src_clk   = 1'b0;
  logic dst_clk   = 1'b0;
  logic src_rst   = 1'b0;
  logic dst_rst   = 1'b0;
  logic src_pulse = 1'b0;
  logic dst_pulse;

  always #3   src_clk = ~src_clk;
  always #7.1 dst_clk = ~dst_clk;

  pulse_sync dut (.*);

  int sent     = 0;
  int received = 0;

  always @(posedge dst_clk)
    if (dst_pulse)
      received++;

  // Pulses at least four destination cycles apart (57 ns, 10 source cycles)
  initial begin
    repeat (5) @(posedge src_clk);
    for (int i = 0; i < 500; i++) begin
      @(posedge src_clk) #0.5 src_pulse = 1'b1;
      @(posedge src_clk) #0.5 src_pulse = 1'b0;
      repeat (9 + ($urandom % 10)) @(posedge src_clk);
      sent++;
    end

    // A reset of either side alone must not make a pulse
    repeat (20) @(posedge src_clk);
    @(posedge src_clk) #0.5 src_rst = 1'b1;
    repeat (5) @(posedge src_clk);
    #0.5 src_rst = 1'b0;
    @(posedge dst_clk) #0.5 dst_rst = 1'b1;
    repeat (5) @(posedge dst_clk);
    #0.5 dst_rst = 1'b0;
    repeat (20) @(posedge dst_clk);

    $display("pulse_sync_tb: %0d sent, %0d received", sent, received);
    if (sent != received)
      $fatal(1, "pulse_sync_tb failed");
    $finish;
  end

endmodule
