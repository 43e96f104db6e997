// =============================================================================
// fence_engine.sv : epoch fence, pending queue and retire packets
// =============================================================================
module fence_engine
  import rnic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [NUM_SLICES*EPOCH_W-1:0] low_water,
  input  logic [NUM_SLICES-1:0]         stamp_parity_error,
  input  logic [EPOCH_W-1:0]            epoch,

  input  logic                          inval_issued,
  input  logic [EPOCH_W-1:0]            inval_epoch,
  input  logic [KEY_INDEX_W-1:0]        inval_issued_index,
  output logic                          pending_clear,
  input  logic                          pending_clear_ready,
  output logic [KEY_INDEX_W-1:0]        pending_clear_index,
  output logic [EPOCH_W-1:0]            pending_clear_epoch,
  output logic                          queue_full,

  output logic                          retire_valid,
  input  logic                          retire_ready,
  output logic [63:0]                   retire_data,
  output logic                          retire_sop,
  output logic                          retire_eop,
  input  logic                          link_up,

  output logic [31:0]                   epoch32,
  output logic [31:0]                   retired_through,
  output logic [9:0]                    pending_count
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int                 QUEUE_W     = $clog2(PENDING_DEPTH);
  localparam int                 ENTRY_W     = EPOCH_W + KEY_INDEX_W;
  localparam logic [EPOCH_W-1:0] HALF_RANGE  = 16'h8000;

  // ---------------------------------------------------------------------------
  // Sample: E_s and the slice low-water marks at one edge
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES*EPOCH_W-1:0] sample_low;
  logic [EPOCH_W-1:0]            sample_epoch;
  logic                          held;

  always_ff @(posedge clk) begin
    sample_low   <= low_water;
    sample_epoch <= epoch;
    if (rst)
      held <= 1'b0;
    else if (|stamp_parity_error)
      held <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Distance tree, E_s carried alongside
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES*EPOCH_W-1:0] distance;
  logic [4*EPOCH_W-1:0]          max4;
  logic [2*EPOCH_W-1:0]          max2;
  logic [EPOCH_W-1:0]            distance_epoch;
  logic [EPOCH_W-1:0]            max4_epoch;
  logic [EPOCH_W-1:0]            max2_epoch;
  logic [EPOCH_W-1:0]            max1;
  logic [EPOCH_W-1:0]            max1_epoch;
  logic [EPOCH_W-1:0]            candidate;
  logic [EPOCH_W-1:0]            max1_candidate;
  logic                          max1_in_range;

  function automatic logic [EPOCH_W-1:0] larger(input logic [EPOCH_W-1:0] a,
                                                input logic [EPOCH_W-1:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // The last level of the tree is not registered as such. Its E_s - D - 1
  // and the range check of D are, so the retire decision starts from
  // registers.
  assign max1       = larger(max2[EPOCH_W-1:0], max2[2*EPOCH_W-1:EPOCH_W]);
  assign max1_epoch = max2_epoch;
  assign candidate  = max1_epoch - max1 - 1'b1;

  // The tree is reset so that the first decisions after reset see D = 0 at
  // E_s = 0, which retires nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      distance       <= '0;
      distance_epoch <= '0;
      max4           <= '0;
      max4_epoch     <= '0;
      max2           <= '0;
      max2_epoch     <= '0;
      max1_candidate <= '1;
      max1_in_range  <= 1'b1;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++)
        distance[s*EPOCH_W +: EPOCH_W] <= sample_epoch - sample_low[s*EPOCH_W +: EPOCH_W];
      distance_epoch <= sample_epoch;

      for (int i = 0; i < 4; i++)
        max4[i*EPOCH_W +: EPOCH_W] <= larger(distance[2*i*EPOCH_W +: EPOCH_W],
                                             distance[(2*i+1)*EPOCH_W +: EPOCH_W]);
      max4_epoch <= distance_epoch;

      for (int i = 0; i < 2; i++)
        max2[i*EPOCH_W +: EPOCH_W] <= larger(max4[2*i*EPOCH_W +: EPOCH_W],
                                             max4[(2*i+1)*EPOCH_W +: EPOCH_W]);
      max2_epoch <= max4_epoch;

      max1_candidate <= candidate;
      max1_in_range  <= max1 < HALF_RANGE - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Retire decision
  // ---------------------------------------------------------------------------
  // Every epoch e with 0 < E_s - e < 2^15 and E_s - e > D retires. Epochs are
  // consecutive, one per invalidate, so the newest such epoch, E_s - D - 1,
  // becomes the retired-through epoch in one step. The pending clears
  // follow from the queue, because the key table judges a set pending bit
  // against this epoch.
  logic [EPOCH_W-1:0] advance_by;
  logic               advance;
  logic [31:0]        retired_next;

  assign advance_by   = max1_candidate - retired_through[EPOCH_W-1:0];
  assign advance      = !held && max1_in_range && (max1_candidate != retired_through[EPOCH_W-1:0])
                        && !advance_by[EPOCH_W-1];
  assign retired_next = retired_through + {16'd0, advance_by};

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch32         <= '0;
      retired_through <= '1;
    end else begin
      if (inval_issued)
        epoch32 <= epoch32 + 1'b1;
      if (advance)
        retired_through <= retired_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending_count <= '0;
    else
      pending_count <= 10'(epoch32 - retired_through - 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Pending queue
  // ---------------------------------------------------------------------------
  // The RAM output register is the head of the queue, and the next entry is
  // read in the cycle the head pops, so the queue pops once per cycle. A
  // read never meets a write of the same entry, because the read address
  // equals the write address only when the RAM is empty or full, and then
  // there is no read or no write.
  //
  // The head always holds the epoch after cleared_through, so the head has
  // retired whenever cleared_through trails the retired-through epoch, and
  // the pop does not wait for the RAM output. Each clear carries its epoch,
  // and the pop waits while the key table's clear queue is nearly full.
  (* no_rw_check *)
  logic [ENTRY_W-1:0]     queue_mem [PENDING_DEPTH];
  logic [ENTRY_W-1:0]     queue_read;
  logic [QUEUE_W-1:0]     tail;
  logic [QUEUE_W-1:0]     head;
  logic [QUEUE_W:0]       stored;
  logic [QUEUE_W:0]       count;
  logic                   read_en;
  logic                   head_valid;
  logic [EPOCH_W-1:0]     head_epoch;
  logic [KEY_INDEX_W-1:0] head_index;
  logic [QUEUE_W:0]       count_next;
  logic                   full_now;
  logic                   full_on_issue;
  logic [EPOCH_W-1:0]     cleared_through;
  logic                   pop;

  assign head_epoch = queue_read[EPOCH_W-1:0];
  assign head_index = queue_read[ENTRY_W-1:EPOCH_W];
  assign pop        = head_valid && (cleared_through != retired_through[EPOCH_W-1:0]) && pending_clear_ready;
  assign read_en    = (stored != '0) && (!head_valid || pop);
  assign count_next = count + (QUEUE_W+1)'(inval_issued) - (QUEUE_W+1)'(pending_clear);

  // The hub takes its next invalidate in the cycle the previous one
  // issues, so the flag also counts an issue in its own cycle. The count
  // falls with the clear output, one cycle after the pop.
  assign queue_full = full_now || (full_on_issue && inval_issued);

  always_ff @(posedge clk) begin
    if (inval_issued)
      queue_mem[tail] <= {inval_issued_index, inval_epoch};
    if (read_en)
      queue_read <= queue_mem[head];
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pending_clear_index <= head_index;
      pending_clear_epoch <= head_epoch;
    end

    if (rst) begin
      tail          <= '0;
      head          <= '0;
      stored        <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      pending_clear <= 1'b0;
      full_now      <= 1'b0;
      full_on_issue <= 1'b0;

      cleared_through <= '1;
    end else begin
      if (inval_issued)
        tail <= tail + 1'b1;
      if (read_en)
        head <= head + 1'b1;
      stored <= stored + (QUEUE_W+1)'(inval_issued) - (QUEUE_W+1)'(read_en);

      if (read_en)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;

      if (pop)
        cleared_through <= cleared_through + 1'b1;

      pending_clear <= pop;
      count         <= count_next;
      full_now      <= int'(count_next) >= PENDING_DEPTH;
      full_on_issue <= int'(count_next) >= PENDING_DEPTH - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Retire packet
  // ---------------------------------------------------------------------------
  // The valid, start and end flags are registers of their own, because
  // the arbiter's pick starts from them.
  logic        send_needed;
  logic        link_up_q;
  logic [31:0] packet_epoch;
  logic        start;
  logic        absorb;

  // A retire whose header beat has not been taken takes the newest R, so
  // at most one retire waits at the arbiter
  assign start  = !retire_valid && link_up && (send_needed || advance);
  assign absorb = retire_sop && !retire_ready && advance;

  always_ff @(posedge clk) begin
    if (start)
      packet_epoch <= advance ? retired_next : retired_through;
    else if (absorb)
      packet_epoch <= retired_next;

    if (rst) begin
      retire_valid <= 1'b0;
      retire_sop   <= 1'b0;
      retire_eop   <= 1'b0;
      send_needed  <= 1'b0;
      link_up_q    <= 1'b0;
    end else begin
      link_up_q <= link_up;

      // a new value or a fresh link asks for one more packet
      if (start)
        send_needed <= 1'b0;
      else if ((advance && !absorb) || (link_up && !link_up_q))
        send_needed <= 1'b1;

      if (start) begin
        retire_valid <= 1'b1;
        retire_sop   <= 1'b1;
      end else if (retire_sop && retire_ready) begin
        retire_sop <= 1'b0;
        retire_eop <= 1'b1;
      end else if (retire_eop && retire_ready) begin
        retire_valid <= 1'b0;
        retire_eop   <= 1'b0;
      end
    end
  end

  assign retire_data = retire_eop ? {32'd0, packet_epoch}
                                  : make_header(PKT_RETIRE, 8'd0, 13'd0, 3'd0, 32'd0);

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [EPOCH_W-1:0] head_age;

  assign head_age = retired_through[EPOCH_W-1:0] - head_epoch;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(inval_issued && int'(count) == PENDING_DEPTH))
        else $error("fence_engine: pending queue overflow");
      assert (!(inval_issued && inval_epoch != epoch32[EPOCH_W-1:0]))
        else $error("fence_engine: invalidate epoch out of step with E");
      if (pop) begin
        assert (head_epoch == cleared_through + 1'b1)
          else $error("fence_engine: pending queue epochs not consecutive");
        assert (head_age < HALF_RANGE)
          else $error("fence_engine: pending clear of an invalidate that has not retired");
      end
    end
  end
`endif

endmodule
