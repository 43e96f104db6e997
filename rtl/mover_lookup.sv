// =============================================================================
// mover_lookup.sv : page walk and in-order lookup results
// =============================================================================
module mover_lookup #(
  parameter int SLOTS_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slice_abort,

  // Command
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [31:0] start_key,
  input  logic [47:0] start_va,
  input  logic [15:0] start_len,

  // Slice
  output logic        xl_req_valid,
  input  logic        xl_req_ready,
  output logic [31:0] xl_req_key,
  output logic [47:0] xl_req_va,
  output logic [15:0] xl_req_len,
  output logic        xl_req_first,
  input  logic        xl_rsp_valid,
  input  logic        xl_rsp_ok,
  input  logic [2:0]  xl_rsp_error,
  input  logic [35:0] xl_rsp_frame,

  // Pages in command order
  output logic        page_valid,
  input  logic        page_ready,
  output logic [12:0] page_len,
  output logic [11:0] page_offset,
  output logic        page_first,
  output logic        page_last,
  output logic        page_ok,
  output logic [2:0]  page_error,
  output logic [35:0] page_frame
);

  localparam int SLOTS = 1 << SLOTS_LOG2;

  // ===========================================================================
  // Walk
  // ===========================================================================
  logic        busy;
  logic [31:0] key;
  logic [47:0] va;
  logic [15:0] left;
  logic        first;
  logic [12:0] to_boundary;
  logic [12:0] step_len;
  logic        step_last;
  logic        step_valid;
  logic        issue;
  logic        full;

  // The length of the next lookup is registered one cycle after the walk
  // moves, so the boundary subtract and compare never feed the address add.
  // Every lookup after the first starts on a page boundary, so the address
  // then only steps its page number. This costs one idle cycle per page.
  assign to_boundary = 13'd4096 - {1'b0, va[11:0]};

  assign start_ready  = !busy && !slice_abort && !rst;
  // A lookup offered in an abort cycle may be taken, and both this walk and
  // the slice then drop it with the rest of their state, so the offer
  // leaves the abort out and comes from registers only.
  assign xl_req_valid = busy && step_valid && !full;
  assign xl_req_key   = key;
  assign xl_req_va    = va;
  assign xl_req_len   = {3'd0, step_len};
  assign xl_req_first = first;
  assign issue        = xl_req_valid && xl_req_ready;

  always_ff @(posedge clk) begin
    if (rst || slice_abort) begin
      busy       <= 1'b0;
      step_valid <= 1'b0;
    end else if (start_valid && start_ready) begin
      busy       <= 1'b1;
      step_valid <= 1'b0;
      key        <= start_key;
      va         <= start_va;
      left       <= start_len;
      first      <= 1'b1;
    end else if (issue) begin
      step_valid <= 1'b0;
      va         <= {va[47:12] + 1'b1, 12'd0};
      left       <= left - 16'(step_len);
      first      <= 1'b0;
      if (step_last)
        busy <= 1'b0;
    end else if (busy) begin
      step_valid <= 1'b1;
    end

    step_last <= {1'b0, left} <= 17'(to_boundary);
    step_len  <= ({1'b0, left} <= 17'(to_boundary)) ? left[12:0] : to_boundary;
  end

  // ===========================================================================
  // Page slots
  // ===========================================================================
  // A slot is taken when its lookup is issued and filled when the answer
  // comes back, so at most SLOTS lookups are outstanding. An abort drops them
  // all, because the slice answers none of them.
  logic [12:0] slot_len    [SLOTS];
  logic [11:0] slot_offset [SLOTS];
  logic        slot_first  [SLOTS];
  logic        slot_last   [SLOTS];
  logic        slot_ok     [SLOTS];
  logic [2:0]  slot_error  [SLOTS];
  logic [35:0] slot_frame  [SLOTS];

  logic [SLOTS_LOG2:0] head;
  logic [SLOTS_LOG2:0] answer;
  logic [SLOTS_LOG2:0] tail;
  logic                take;
  logic                fill;

  assign full = (tail - head) == (SLOTS_LOG2 + 1)'(SLOTS);
  assign fill = xl_rsp_valid && !slice_abort && (answer != tail);
  assign take = page_valid && page_ready;

  always_ff @(posedge clk) begin
    if (rst || slice_abort) begin
      head   <= '0;
      answer <= '0;
      tail   <= '0;
    end else begin
      if (issue)
        tail <= tail + 1'b1;
      if (fill)
        answer <= answer + 1'b1;
      if (take)
        head <= head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_len[tail[SLOTS_LOG2-1:0]]    <= step_len;
      slot_offset[tail[SLOTS_LOG2-1:0]] <= va[11:0];
      slot_first[tail[SLOTS_LOG2-1:0]]  <= first;
      slot_last[tail[SLOTS_LOG2-1:0]]   <= step_last;
    end
    if (fill) begin
      slot_ok[answer[SLOTS_LOG2-1:0]]    <= xl_rsp_ok;
      slot_error[answer[SLOTS_LOG2-1:0]] <= xl_rsp_error;
      slot_frame[answer[SLOTS_LOG2-1:0]] <= xl_rsp_frame;
    end
  end

  assign page_valid  = (head != answer) && !slice_abort;
  assign page_len    = slot_len[head[SLOTS_LOG2-1:0]];
  assign page_offset = slot_offset[head[SLOTS_LOG2-1:0]];
  assign page_first  = slot_first[head[SLOTS_LOG2-1:0]];
  assign page_last   = slot_last[head[SLOTS_LOG2-1:0]];
  assign page_ok     = slot_ok[head[SLOTS_LOG2-1:0]];
  assign page_error  = slot_error[head[SLOTS_LOG2-1:0]];
  assign page_frame  = slot_frame[head[SLOTS_LOG2-1:0]];

endmodule
