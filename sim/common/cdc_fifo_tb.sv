// =============================================================================
// cdc_fifo_tb.sv : random traffic and lone resets on cdc_fifo
// =============================================================================
`timescale 1ns / 1ps

module cdc_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst = 1'b1;
  logic        rd_rst = 1'b1;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [31:0] wr_data;
  logic [4:0]  wr_level;
  logic        rd_valid;
  logic        rd_ready = 1'b0;
  logic [31:0] rd_data;

  // Clock periods change every 50 resets to sweep the ratio
  real wr_half = 4.0;
  real rd_half = 6.25;

  // The read clock can be stopped, as the forwarded link clock stops when
  // the link drops
  logic rd_running = 1'b1;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) if (rd_running || rd_clk) rd_clk = ~rd_clk;

  cdc_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (4)
  ) dut (.*);

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  // Words carry a sequence number that never restarts. Without a reset in
  // between, reads must follow each other by one. After a reset round, no
  // word written before the write side held may come out.
  int unsigned sequence_number = 1;
  int unsigned last_read       = 0;
  int unsigned barrier         = 0;
  int unsigned round_barrier   = 0;
  int          errors          = 0;
  int          reads           = 0;
  int          writes          = 0;
  int          resets          = 0;
  int          longest_hold    = 0;
  int          stops           = 0;
  bit          reset_since_read = 1'b0;

  assign wr_data = sequence_number;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_rst || dut.wr_hold) begin
        errors++;
        $display("%t write accepted while the write side holds", $realtime);
      end
      sequence_number <= sequence_number + 1;
      writes++;
    end
    wr_valid <= ($urandom % 4) != 0;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      reads++;
      if (rd_data < barrier) begin
        errors++;
        $display("%t stale word %0d from before a reset (barrier %0d)", $realtime, rd_data, barrier);
      end
      if (rd_data <= last_read) begin
        errors++;
        $display("%t word %0d after %0d", $realtime, rd_data, last_read);
      end
      if (!reset_since_read && last_read != 0 && rd_data != last_read + 1) begin
        errors++;
        $display("%t word %0d lost before %0d", $realtime, last_read + 1, rd_data);
      end
      last_read        = rd_data;
      reset_since_read = 1'b0;
    end
    rd_ready <= ($urandom % 3) != 0;
  end

  // ---------------------------------------------------------------------------
  // Reset rounds
  // ---------------------------------------------------------------------------
  logic wr_hold_seen = 1'b0;
  logic rd_hold_seen = 1'b0;
  int   wr_hold_cycles = 0;
  int   rd_hold_cycles = 0;

  always @(posedge wr_clk) begin
    wr_hold_cycles = (dut.wr_hold && !wr_rst && rd_running) ? wr_hold_cycles + 1 : 0;
    if (wr_hold_cycles > longest_hold)
      longest_hold = wr_hold_cycles;
    if (wr_hold_cycles == 40) begin
      errors++;
      $display("%t write side still held 40 cycles after its reset", $realtime);
    end
    if (wr_level > 5'd16) begin
      errors++;
      $display("%t wr_level %0d", $realtime, wr_level);
    end
    wr_hold_seen <= dut.wr_hold;
    if (dut.wr_hold && !wr_hold_seen)
      round_barrier = sequence_number;
  end

  always @(posedge rd_clk) begin
    rd_hold_cycles = (dut.rd_hold && !rd_rst) ? rd_hold_cycles + 1 : 0;
    if (rd_hold_cycles == 40) begin
      errors++;
      $display("%t read side still held 40 cycles after its reset", $realtime);
    end
    if (rd_valid && rd_rst) begin
      errors++;
      $display("%t rd_valid during rd_rst", $realtime);
    end
    rd_hold_seen <= dut.rd_hold;
    if (!dut.rd_hold && rd_hold_seen) begin
      barrier          = round_barrier;
      reset_since_read = 1'b1;
    end
  end

  task automatic pulse_reset(input bit write_side, input int cycles);
    resets++;
    if (write_side) begin
      @(posedge wr_clk);
      #0.5 wr_rst = 1'b1;
      repeat (cycles) @(posedge wr_clk);
      #0.5 wr_rst = 1'b0;
    end else begin
      @(posedge rd_clk);
      #0.5 rd_rst = 1'b1;
      repeat (cycles) @(posedge rd_clk);
      #0.5 rd_rst = 1'b0;
    end
  endtask

  initial begin
    repeat (3) @(posedge rd_clk);
    #0.5;
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    for (int round = 0; round < 400; round++) begin
      repeat ($urandom_range(5, 200)) @(posedge wr_clk);
      if (round % 50 == 25) begin
        wr_half = 2.0 + ($urandom % 80) / 10.0;
        rd_half = 2.0 + ($urandom % 80) / 10.0;
      end
      if (round % 40 == 39) begin
        // Write side reset while the read clock is stopped. The write side
        // must hold until the read clock returns, then both recover.
        @(negedge rd_clk) rd_running = 1'b0;
        pulse_reset(1'b1, 3);
        repeat (100) @(posedge wr_clk);
        if (wr_ready) begin
          errors++;
          $display("%t wr_ready high while the read side cannot clear", $realtime);
        end
        rd_running = 1'b1;
        stops++;
      end else begin
        pulse_reset($urandom % 2, $urandom_range(1, 4));
      end
    end
    repeat (200) @(posedge wr_clk);

    $display("cdc_fifo_tb: %0d writes, %0d reads, %0d resets (%0d with the read clock stopped), longest hold %0d write cycles, %0d errors",
             writes, reads, resets, stops, longest_hold, errors);
    if (errors != 0 || reads < 1000)
      $fatal(1, "cdc_fifo_tb failed");
    $finish;
  end

endmodule
