// =============================================================================
// mover_buffer.sv : payload buffer, first-word fall-through read
// =============================================================================
module mover_buffer #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,

  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,

  output logic [DEPTH_LOG2:0] level
);

  logic [DEPTH_LOG2-1:0] wr_addr;
  logic [DEPTH_LOG2-1:0] rd_addr;
  logic [DEPTH_LOG2:0]   stored;
  logic [DEPTH_LOG2:0]   count;
  logic [WIDTH-1:0]      ram_data;
  logic                  ram_valid;
  logic                  fetch;
  logic                  pop;
  logic                  write;

  // The EBR output is slow, so read words pass through two fabric
  // registers. A word is only fetched when a register is sure to be free
  // for it when it arrives.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next;
  logic [1:0]       held;
  logic [1:0]       held_after_pop;

  // Writers check level before writing, so a write never meets a full buffer.
  assign write          = wr_en && !rst && !clear;
  assign pop            = held != 2'd0 && rd_ready;
  assign held_after_pop = held - 2'(pop);
  assign fetch          = !rst && !clear && (stored != '0) && ((held_after_pop + 2'(ram_valid)) < 2'd2);
  assign rd_valid       = held != 2'd0;
  assign rd_data        = head;
  assign level          = count;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_addr   <= '0;
      rd_addr   <= '0;
      stored    <= '0;
      count     <= '0;
      ram_valid <= 1'b0;
      held      <= '0;
    end else begin
      if (write)
        wr_addr <= wr_addr + 1'b1;
      if (fetch)
        rd_addr <= rd_addr + 1'b1;
      stored    <= stored + (DEPTH_LOG2 + 1)'(write) - (DEPTH_LOG2 + 1)'(fetch);
      count     <= count + (DEPTH_LOG2 + 1)'(write) - (DEPTH_LOG2 + 1)'(pop);
      ram_valid <= fetch;
      held      <= held_after_pop + 2'(ram_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      head <= next;
    if (ram_valid) begin
      if (held_after_pop == 2'd0)
        head <= ram_data;
      else
        next <= ram_data;
    end
  end

  ram_sdp #(
    .WIDTH (WIDTH),
    .DEPTH (1 << DEPTH_LOG2)
  ) storage (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (fetch),
    .rd_addr (rd_addr),
    .rd_data (ram_data)
  );

endmodule
