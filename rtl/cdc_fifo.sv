// =============================================================================
// cdc_fifo.sv : dual-clock FIFO with coupled resets
// =============================================================================
module cdc_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    from_gray = value;
    for (int i = PW - 2; i >= 0; i--)
      from_gray[i] = from_gray[i + 1] ^ value[i];
  endfunction

  // ===========================================================================
  // Coupled reset
  // ===========================================================================
  // A reset round is run by three toggles. The write side opens a round on
  // wr_rst or on a read side request and stops writing. The read side clears
  // its pointer and echoes the round. The write side then clears its own
  // pointer and echoes again, which lets the read side go. A pointer is thus
  // only cleared while the other side ignores it, because a pointer that
  // jumps back to zero is not a Gray step and cannot be synchronized.
  //
  // The toggles start from their power-up values and are never reset, because
  // clearing them with a local reset would close a round that the other side
  // has not seen.
  logic wr_round;
  logic wr_release;
  logic rd_done;
  logic rd_request;
  logic request_round;

  initial begin
    wr_round   = 1'b0;
    wr_release = 1'b0;
    rd_done    = 1'b0;
    rd_request = 1'b0;
  end

  logic rd_done_wsync;
  logic rd_request_wsync;
  logic wr_round_rsync;
  logic wr_release_rsync;

  sync_bit #(.STAGES(2)) rd_done_sync_bit (
    .clk (wr_clk),
    .d   (rd_done),
    .q   (rd_done_wsync)
  );

  sync_bit #(.STAGES(2)) rd_request_sync_bit (
    .clk (wr_clk),
    .d   (rd_request),
    .q   (rd_request_wsync)
  );

  sync_bit #(.STAGES(2)) wr_round_sync_bit (
    .clk (rd_clk),
    .d   (wr_round),
    .q   (wr_round_rsync)
  );

  sync_bit #(.STAGES(2)) wr_release_sync_bit (
    .clk (rd_clk),
    .d   (wr_release),
    .q   (wr_release_rsync)
  );

  // Write side round
  logic round_start;
  logic round_open;
  logic wr_clear;
  logic wr_hold;

  assign round_start = wr_rst || rd_request_wsync;
  assign round_open  = wr_round != rd_done_wsync;
  assign wr_clear    = !round_open && (wr_release != wr_round);
  assign wr_hold     = round_start || round_open || (wr_release != wr_round);

  always_ff @(posedge wr_clk) begin
    if (round_start && !round_open && (wr_release == wr_round))
      wr_round <= ~wr_round;
    if (wr_clear)
      wr_release <= wr_round;
  end

  // Read side request and echo
  // A request is dropped once any round starts after it was raised. The write
  // side stops writing for the whole of such a round, so the read side reset
  // is still covered.
  logic rd_clear;
  logic rd_hold;

  assign rd_clear = wr_round_rsync != rd_done;
  assign rd_hold  = rd_rst || rd_request || rd_clear || (wr_release_rsync != rd_done);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      if (!rd_request) begin
        rd_request    <= 1'b1;
        request_round <= wr_round_rsync;
      end
    end else if (rd_request && (wr_round_rsync != request_round)) begin
      rd_request <= 1'b0;
    end

    if (rd_clear)
      rd_done <= wr_round_rsync;
  end

  // ===========================================================================
  // Write side
  // ===========================================================================
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_meta;
  logic [PW-1:0] rd_gray_wsync;
  logic [PW-1:0] rd_bin_wsync;
  logic          wr_fire;

  logic [PW-1:0] used;

  // Pointers start at zero, so a side that is never reset still agrees with
  // the other after configuration
  initial begin
    wr_bin        = '0;
    wr_gray       = '0;
    rd_gray_meta  = '0;
    rd_gray_wsync = '0;
    rd_bin_wsync  = '0;
  end

  // The read pointer is decoded from Gray into a register of its own,
  // which keeps the decode out of the write enable path. The extra cycle
  // only makes the FIFO look fuller.
  assign used     = wr_bin - rd_bin_wsync;
  assign wr_level = wr_hold ? '0 : used;
  assign wr_ready = !wr_hold && !used[DEPTH_LOG2];
  assign wr_fire  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

    if (wr_hold) begin
      rd_gray_meta  <= '0;
      rd_gray_wsync <= '0;
      rd_bin_wsync  <= '0;
    end else begin
      rd_gray_meta  <= rd_gray;
      rd_gray_wsync <= rd_gray_meta;
      rd_bin_wsync  <= from_gray(rd_gray_wsync);
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] wr_gray_meta;
  logic [PW-1:0] wr_gray_rsync;
  logic          out_valid;
  logic          fetch;

  initial begin
    rd_bin        = '0;
    rd_gray       = '0;
    wr_gray_meta  = '0;
    wr_gray_rsync = '0;
    out_valid     = 1'b0;
  end

  assign fetch    = !rd_hold && (rd_gray != wr_gray_rsync) && (!out_valid || rd_ready);
  assign rd_valid = out_valid && !rd_hold;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

    if (rd_hold) begin
      wr_gray_meta  <= '0;
      wr_gray_rsync <= '0;
      out_valid     <= 1'b0;
    end else begin
      wr_gray_meta  <= wr_gray;
      wr_gray_rsync <= wr_gray_meta;
      if (fetch)
        out_valid <= 1'b1;
      else if (rd_ready)
        out_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================
  ram_sdp_2clk #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) storage (
    .wr_clk  (wr_clk),
    .wr_en   (wr_fire),
    .wr_addr (wr_bin[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_bin[DEPTH_LOG2-1:0]),
    .rd_data (rd_data)
  );

endmodule
