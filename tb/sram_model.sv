// =============================================================================
// sram_model.sv : pipelined synchronous SRAM, 1M x 36
// =============================================================================
`timescale 1ns / 1ps

module sram_model #(
  parameter int  MAX_LATENCY   = 4,
  parameter int  WRITE_LATENCY = 0,
  parameter real TCO_NS        = 2.6,
  parameter real TDOH_NS       = 1.0
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic [3:0]  bw_n,
  input  logic        we_n,
  input  logic        ce_n,
  input  logic        oe_n,
  input  logic        adv_n
);
  import tb_pkg::*;

  logic [35:0] mem[int unsigned];

  // read pipeline and late writes
  int          read_latency = 2;
  logic [35:0] read_pipe[MAX_LATENCY + 1];
  logic        read_valid[MAX_LATENCY + 1];
  logic [19:0] write_addr_pipe[WRITE_LATENCY + 1];
  logic [3:0]  write_bw_pipe[WRITE_LATENCY + 1];
  logic        write_pipe[WRITE_LATENCY + 1];

  logic [35:0] drive_value;
  logic        drive_enable;
  logic [19:0] burst_addr;
  logic        burst_write;
  logic        burst_active;
  int          reads;
  int          writes;
  int          contentions;
  int          unknown_controls;

  assign dq = (drive_enable && !oe_n) ? drive_value : 36'bz;

  initial begin
    if ($value$plusargs("sram_read_latency=%d", read_latency))
      $display("sram_model: read latency %0d cycles", read_latency);
    drive_enable = 1'b0;
    burst_active = 1'b0;
    foreach (read_valid[i]) read_valid[i] = 1'b0;
    foreach (write_pipe[i]) write_pipe[i] = 1'b0;
  end

  function automatic logic [35:0] peek(int unsigned address);
    return mem.exists(address) ? mem[address] : 36'h0;
  endfunction

  function automatic void poke(int unsigned address, logic [35:0] value);
    mem[address] = value;
  endfunction

  function automatic void clear();
    mem.delete();
  endfunction

  task automatic do_write(logic [19:0] address, logic [3:0] lanes, logic [35:0] data);
    logic [35:0] word;
    word = peek(address);
    for (int lane = 0; lane < 4; lane++)
      if (!lanes[lane]) word[9 * lane +: 9] = data[9 * lane +: 9];
    mem[address] = word;
    writes++;
  endtask

  always @(posedge clk) begin
    logic        is_read;
    logic        is_write;
    logic [19:0] address;

    if ($isunknown({ce_n, adv_n}) || (!ce_n && $isunknown(we_n))) begin
      unknown_controls++;
      if (unknown_controls <= 4) check(1'b0, "SRAM: unknown control at a clock edge");
    end

    // command decode
    is_read  = 1'b0;
    is_write = 1'b0;
    address  = addr;
    if (!adv_n) begin
      if (!ce_n) begin
        burst_active = 1'b1;
        burst_write  = !we_n;
        burst_addr   = addr;
        is_write     = !we_n;
        is_read      = we_n;
      end else begin
        burst_active = 1'b0;
      end
    end else if (burst_active) begin
      burst_addr = {burst_addr[19:2], burst_addr[1:0] + 2'd1};
      address    = burst_addr;
      is_write   = burst_write;
      is_read    = !burst_write;
    end
    if (!adv_n) address = addr;

    // write data enters with the address or WRITE_LATENCY cycles later
    for (int i = WRITE_LATENCY; i > 0; i--) begin
      write_pipe[i]      = write_pipe[i - 1];
      write_addr_pipe[i] = write_addr_pipe[i - 1];
      write_bw_pipe[i]   = write_bw_pipe[i - 1];
    end
    write_pipe[0]      = is_write;
    write_addr_pipe[0] = address;
    write_bw_pipe[0]   = bw_n;
    if (write_pipe[WRITE_LATENCY]) begin
      if (drive_enable && !oe_n) begin
        contentions++;
        check(1'b0, $sformatf("SRAM: write to 0x%05h while the SRAM drives the bus", write_addr_pipe[WRITE_LATENCY]));
      end
      if ($isunknown(dq)) check(1'b0, $sformatf("SRAM: unknown write data at 0x%05h", write_addr_pipe[WRITE_LATENCY]));
      do_write(write_addr_pipe[WRITE_LATENCY], write_bw_pipe[WRITE_LATENCY], dq);
    end

    // read pipeline, the word read at edge k is driven tCO after edge k + read_latency
    for (int i = MAX_LATENCY; i > 0; i--) begin
      read_pipe[i]  = read_pipe[i - 1];
      read_valid[i] = read_valid[i - 1];
    end
    read_valid[0] = is_read;
    read_pipe[0]  = peek(address);
    if (is_read) reads++;

    fork
      begin
        logic [35:0] value;
        logic        valid;
        value = read_pipe[read_latency];
        valid = read_valid[read_latency];
        #(TDOH_NS);
        if (!valid) drive_enable = 1'b0;
        #(TCO_NS - TDOH_NS);
        if (valid) begin
          drive_value  = value;
          drive_enable = 1'b1;
        end
      end
    join_none
  end

endmodule
