// =============================================================================
// key_table.sv : key context hub and ordered broadcast bus
// =============================================================================
module key_table
  import rnic_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [NUM_SLICES-1:0]             hub_req_valid,
  output logic [NUM_SLICES-1:0]             hub_req_ready,
  input  logic [NUM_SLICES*KEY_INDEX_W-1:0] hub_req_index,
  input  logic [NUM_SLICES*HUB_TAG_W-1:0]   hub_req_tag,

  input  logic                              reg_ctx_valid,
  output logic                              reg_ctx_ready,
  input  logic [KEY_INDEX_W-1:0]            reg_ctx_index,
  input  logic [63:0]                       reg_ctx_word0,
  input  logic [63:0]                       reg_ctx_word1,
  output logic                              reg_ctx_done,
  output logic                              reg_ctx_ok,
  output logic [GEN_W-1:0]                  reg_ctx_generation,

  input  logic                              inval_valid,
  output logic                              inval_ready,
  input  logic [KEY_INDEX_W-1:0]            inval_index,
  input  logic [GEN_W-1:0]                  inval_generation,

  output logic                              inval_issued,
  output logic [EPOCH_W-1:0]                inval_epoch,
  output logic [KEY_INDEX_W-1:0]            inval_issued_index,
  input  logic                              pending_clear,
  output logic                              pending_clear_ready,
  input  logic [KEY_INDEX_W-1:0]            pending_clear_index,
  input  logic [EPOCH_W-1:0]                pending_clear_epoch,
  input  logic [EPOCH_W-1:0]                retired_through,

  output logic [EPOCH_W-1:0]                bus_epoch,
  output logic                              bus_lookup,
  output logic [2:0]                        bus_slice,
  output logic [HUB_TAG_W-1:0]              bus_tag,
  output logic                              bus_flush,
  output logic [63:0]                       bus_ctx_word0,
  output logic [63:0]                       bus_ctx_word1,
  output logic                              bus_ctx_error,

  output logic [EPOCH_W-1:0]                epoch,
  output logic                              sweep_done,
  output logic [15:0]                       ecc_single_count,
  output logic [15:0]                       ecc_double_count
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // Word 0 bit 4 marks a quarantined index. It is written only into an
  // invalid context, which no lookup accepts.
  localparam int CTX_QUARANTINE = 4;
  localparam int SCRUB_INTERVAL = 256;
  localparam int REQUESTERS     = NUM_SLICES + 2;
  localparam int REQ_INVAL      = NUM_SLICES;
  localparam int REQ_REG        = NUM_SLICES + 1;

  typedef enum logic [1:0] {
    RMW_NONE  = 2'd0,
    RMW_INVAL = 2'd1,
    RMW_REG   = 2'd2,
    RMW_SCRUB = 2'd3
  } rmw_kind_t;

  // invalidate generation is ignored by design
  logic unused_inval_generation;
  assign unused_inval_generation = ^inval_generation;

  // Correction from a registered syndrome. The columns are taken from the
  // encoder, so the result equals ecc_pkg::ecc64_decode: {double, single, data}.
  function automatic logic [65:0] key_table_correct(input logic [63:0] data,
                                                    input logic [7:0]  syndrome);
    logic [63:0] fixed;
    logic        single;
    fixed  = data;
    single = ($countones(syndrome) == 1);
    for (int i = 0; i < 64; i++) begin
      if (syndrome == ecc_pkg::ecc64_encode(64'd1 << i)) begin
        fixed[i] = ~data[i];
        single   = 1'b1;
      end
    end
    key_table_correct = {(syndrome != 8'h00) && !single, single, fixed};
  endfunction

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  // Reads and writes of the context RAM never meet in one cycle: a write slot
  // grants no read and the sweep runs before the first grant. The collision
  // bypass is therefore left out, and the assertion below checks the rule.
  (* no_rw_check *)
  logic [143:0]           context_mem [NUM_KEYS];
  logic [143:0]           context_read;
  logic                   context_wr_en;
  logic [KEY_INDEX_W-1:0] context_wr_addr;
  logic [143:0]           context_wr_data;
  logic                   context_rd_en;
  logic [KEY_INDEX_W-1:0] context_rd_addr;

  always_ff @(posedge clk) begin
    if (context_wr_en)
      context_mem[context_wr_addr] <= context_wr_data;
    if (context_rd_en)
      context_read <= context_mem[context_rd_addr];
  end

  // Pending bit and invalidate epoch, {bit, epoch}. The hub reads on one
  // port. The other port writes sets and clears and reads the word that a
  // clear compares, one access a cycle. A set never meets a hub read,
  // because the write slot grants none. A clear can meet a hub read of the
  // same index, whose data is then undefined, so that read is taken as a
  // clear bit. The clear writes only a bit whose invalidate has retired,
  // so the old and the new value give the same decision.
  (* no_rw_check *)
  logic [EPOCH_W:0]       pending_mem [NUM_KEYS];
  logic [EPOCH_W:0]       pending_read;
  logic [EPOCH_W:0]       pending_probe_read;
  logic                   pending_wr_en;
  logic                   pending_probe_en;
  logic [KEY_INDEX_W-1:0] pending_port_addr;
  logic [EPOCH_W:0]       pending_wr_data;

  always_ff @(posedge clk) begin
    if (pending_wr_en)
      pending_mem[pending_port_addr] <= pending_wr_data;
    else if (pending_probe_en)
      pending_probe_read <= pending_mem[pending_port_addr];
  end

  always_ff @(posedge clk) begin
    if (context_rd_en)
      pending_read <= pending_mem[context_rd_addr];
  end

  // ---------------------------------------------------------------------------
  // Sweep after core reset
  // ---------------------------------------------------------------------------
  logic [KEY_INDEX_W-1:0] sweep_index;
  logic                   sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      sweeping    <= 1'b1;
      sweep_done  <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) begin
        sweeping   <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]             slice_held;
  logic [NUM_SLICES*KEY_INDEX_W-1:0] slice_index;
  logic [NUM_SLICES*HUB_TAG_W-1:0]   slice_tag;
  logic                              inval_held;
  logic [KEY_INDEX_W-1:0]            inval_index_q;
  logic                              reg_held;
  logic [KEY_INDEX_W-1:0]            reg_index_q;
  logic [63:0]                       reg_word0_q;
  logic [63:0]                       reg_word1_q;

  assign hub_req_ready = sweep_done ? ~slice_held : '0;
  assign inval_ready   = sweep_done && !inval_held;
  assign reg_ctx_ready = sweep_done && !reg_held;

  // ---------------------------------------------------------------------------
  // Read-modify-write sequence
  // ---------------------------------------------------------------------------
  // One sequence at a time: read in slot t, decide at t+3, write in slot t+4.
  rmw_kind_t              slot_rmw;
  rmw_kind_t              rmw_kind;
  logic [2:0]             rmw_age;
  logic [KEY_INDEX_W-1:0] rmw_index;
  logic [3:0]             rmw_busy;
  logic                   rmw_write_next;
  logic                   rmw_start_ok;

  // rmw_busy is loaded with ones when a sequence is granted and shifts down
  // once a cycle, so its last one marks the arbitration for the write slot.
  assign rmw_write_next = rmw_busy[0] && !rmw_busy[1];
  assign rmw_start_ok   = !rmw_busy[0];

  // ---------------------------------------------------------------------------
  // Scrub timer
  // ---------------------------------------------------------------------------
  logic [$clog2(SCRUB_INTERVAL)-1:0] scrub_timer;
  logic                              scrub_due;
  logic [KEY_INDEX_W-1:0]            scrub_index;

  // ---------------------------------------------------------------------------
  // Arbitration for the next slot
  // ---------------------------------------------------------------------------
  logic [REQUESTERS-1:0]  request;
  logic [REQUESTERS-1:0]  grant;
  logic [REQUESTERS-1:0]  ahead      [REQUESTERS];
  logic [REQUESTERS-1:0]  ahead_next [REQUESTERS];
  logic                   grant_any;
  logic                   grant_rmw;
  logic                   grant_scrub;
  logic [2:0]             grant_slice;
  logic [KEY_INDEX_W-1:0] grant_index;
  logic [HUB_TAG_W-1:0]   grant_tag;

  always_comb begin
    request = '0;
    if (sweep_done && !rmw_write_next) begin
      request[NUM_SLICES-1:0] = slice_held;
      request[REQ_INVAL]      = inval_held && rmw_start_ok;
      request[REQ_REG]        = reg_held && rmw_start_ok;
    end

    // Round robin: the lowest request above the last winner, else the
    // lowest overall. The order is kept as a registered matrix, ahead[i]
    // holding the requesters that come before i, so a grant is one masked
    // OR deep and no priority chain follows the request flops.
    for (int i = 0; i < REQUESTERS; i++)
      grant[i] = request[i] && !(|(request & ahead[i]));

    // order after winner w: those above w come first, each part by index
    for (int i = 0; i < REQUESTERS; i++)
      for (int j = 0; j < REQUESTERS; j++) begin
        ahead_next[i][j] = 1'b0;
        for (int w = 0; w < REQUESTERS; w++)
          if ((j > w && i <= w) || ((j > w) == (i > w) && j < i))
            ahead_next[i][j] |= grant[w];
      end

    grant_any   = |request;
    grant_scrub = !grant_any && sweep_done && !rmw_write_next && rmw_start_ok && scrub_due;
    grant_rmw   = grant[REQ_INVAL] || grant[REQ_REG] || grant_scrub;

    // one-hot select
    grant_slice = '0;
    grant_tag   = '0;
    grant_index = grant_scrub ? scrub_index : '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      grant_slice |= grant[i] ? 3'(i) : 3'd0;
      grant_tag   |= grant[i] ? slice_tag[i*HUB_TAG_W +: HUB_TAG_W] : '0;
      grant_index |= grant[i] ? slice_index[i*KEY_INDEX_W +: KEY_INDEX_W] : '0;
    end
    grant_index |= grant[REQ_INVAL] ? inval_index_q : '0;
    grant_index |= grant[REQ_REG] ? reg_index_q : '0;
  end

  // ---------------------------------------------------------------------------
  // Slot register
  // ---------------------------------------------------------------------------
  logic                   slot_read;
  logic                   slot_lookup;
  logic [2:0]             slot_slice;
  logic [HUB_TAG_W-1:0]   slot_tag;
  logic [KEY_INDEX_W-1:0] slot_index;

  always_ff @(posedge clk) begin
    slot_slice <= grant_slice;
    slot_tag   <= grant_tag;
    slot_index <= grant_index;

    if (rst) begin
      slot_read   <= 1'b0;
      slot_lookup <= 1'b0;
      slot_rmw    <= RMW_NONE;
      for (int i = 0; i < REQUESTERS; i++)
        for (int j = 0; j < REQUESTERS; j++)
          ahead[i][j] <= j < i;
      rmw_busy    <= '0;
    end else begin
      rmw_busy    <= grant_rmw ? 4'b1111 : (rmw_busy >> 1);
      slot_read   <= grant_any || grant_scrub;
      slot_lookup <= |grant[NUM_SLICES-1:0];
      if (grant[REQ_INVAL])
        slot_rmw <= RMW_INVAL;
      else if (grant[REQ_REG])
        slot_rmw <= RMW_REG;
      else if (grant_scrub)
        slot_rmw <= RMW_SCRUB;
      else
        slot_rmw <= RMW_NONE;
      if (grant_any)
        for (int i = 0; i < REQUESTERS; i++)
          ahead[i] <= ahead_next[i];
    end
  end

  assign context_rd_en   = slot_read;
  assign context_rd_addr = slot_index;

  // ---------------------------------------------------------------------------
  // Input capture
  // ---------------------------------------------------------------------------
  logic                   decide_inval;
  logic                   decide_reg;
  logic                   clear_write;
  logic                   clear_held;
  logic [KEY_INDEX_W-1:0] clear_held_index;
  logic [KEY_INDEX_W-1:0] clear_index_q;
  logic [EPOCH_W-1:0]     clear_epoch_q;
  logic                   clear_pending_q;
  logic                   clear_room;
  logic [4:0]             clear_level;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (hub_req_valid[s] && hub_req_ready[s]) begin
        slice_index[s*KEY_INDEX_W +: KEY_INDEX_W] <= hub_req_index[s*KEY_INDEX_W +: KEY_INDEX_W];
        slice_tag[s*HUB_TAG_W +: HUB_TAG_W]       <= hub_req_tag[s*HUB_TAG_W +: HUB_TAG_W];
      end
    end
    if (inval_valid && inval_ready)
      inval_index_q <= inval_index;
    if (reg_ctx_valid && reg_ctx_ready) begin
      reg_index_q <= reg_ctx_index;
      reg_word0_q <= reg_ctx_word0;
      reg_word1_q <= reg_ctx_word1;
    end

    if (rst) begin
      slice_held <= '0;
      inval_held <= 1'b0;
      reg_held   <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (hub_req_valid[s] && hub_req_ready[s])
          slice_held[s] <= 1'b1;
        else if (grant[s])
          slice_held[s] <= 1'b0;
      end

      if (inval_valid && inval_ready)
        inval_held <= 1'b1;
      else if (decide_inval)
        inval_held <= 1'b0;

      if (reg_ctx_valid && reg_ctx_ready)
        reg_held <= 1'b1;
      else if (decide_reg)
        reg_held <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic                 read_valid;
  logic                 read_lookup;
  logic [2:0]           read_slice;
  logic [HUB_TAG_W-1:0] read_tag;
  logic                 read_flush;
  logic [EPOCH_W-1:0]   read_epoch;
  logic                 flush_slot;
  logic [EPOCH_W-1:0]   slot_epoch;
  logic                 read_met_clear;

  always_ff @(posedge clk) begin
    read_slice     <= slot_slice;
    read_tag       <= slot_tag;
    read_met_clear <= context_rd_en && clear_write && context_rd_addr == clear_held_index;
    if (rst) begin
      read_valid  <= 1'b0;
      read_lookup <= 1'b0;
      read_flush  <= 1'b0;
      read_epoch  <= '0;
    end else begin
      read_valid  <= slot_read;
      read_lookup <= slot_lookup;
      read_flush  <= flush_slot;
      read_epoch  <= slot_epoch;
    end
  end

  // The EBR clock-to-output leaves room only for the syndrome in t+1, so
  // correction takes t+2 and the bus has one register stage after it. Each
  // syndrome is registered as two halves, one per half of the data word,
  // and the halves are joined at the start of t+2.
  logic [7:0]           syndrome0_low;
  logic [7:0]           syndrome0_high;
  logic [7:0]           syndrome1_low;
  logic [7:0]           syndrome1_high;
  logic                 raw_valid;
  logic                 raw_lookup;
  logic [2:0]           raw_slice;
  logic [HUB_TAG_W-1:0] raw_tag;
  logic                 raw_flush;
  logic [EPOCH_W-1:0]   raw_epoch;
  logic [63:0]          raw_word0;
  logic [63:0]          raw_word1;
  logic [7:0]           raw_syndrome0_low;
  logic [7:0]           raw_syndrome0_high;
  logic [7:0]           raw_syndrome1_low;
  logic [7:0]           raw_syndrome1_high;
  logic                 raw_pending;
  logic [EPOCH_W-1:0]   raw_pending_epoch;
  logic [EPOCH_W-1:0]   retired_q;
  logic [EPOCH_W-1:0]   pending_age;

  assign syndrome0_low  = ecc_pkg::ecc64_encode({32'd0, context_read[31:0]}) ^ context_read[71:64];
  assign syndrome0_high = ecc_pkg::ecc64_encode({context_read[63:32], 32'd0});
  assign syndrome1_low  = ecc_pkg::ecc64_encode({32'd0, context_read[103:72]}) ^ context_read[143:136];
  assign syndrome1_high = ecc_pkg::ecc64_encode({context_read[135:104], 32'd0});

  always_ff @(posedge clk) begin
    raw_slice     <= read_slice;
    raw_tag       <= read_tag;
    raw_word0     <= context_read[63:0];
    raw_word1     <= context_read[135:72];
    raw_syndrome0_low  <= syndrome0_low;
    raw_syndrome0_high <= syndrome0_high;
    raw_syndrome1_low  <= syndrome1_low;
    raw_syndrome1_high <= syndrome1_high;
    raw_pending       <= pending_read[EPOCH_W] && !read_met_clear;
    raw_pending_epoch <= pending_read[EPOCH_W-1:0];
    retired_q         <= retired_through;
    if (rst) begin
      raw_valid  <= 1'b0;
      raw_lookup <= 1'b0;
      raw_flush  <= 1'b0;
      raw_epoch  <= '0;
    end else begin
      raw_valid  <= read_valid;
      raw_lookup <= read_lookup;
      raw_flush  <= read_flush;
      raw_epoch  <= read_epoch;
    end
  end

  logic [65:0]          correct0;
  logic [65:0]          correct1;
  logic                 dec_valid;
  logic                 dec_lookup;
  logic [2:0]           dec_slice;
  logic [HUB_TAG_W-1:0] dec_tag;
  logic                 dec_flush;
  logic [EPOCH_W-1:0]   dec_epoch;
  logic [63:0]          dec_word0;
  logic [63:0]          dec_word1;
  logic                 dec_single;
  logic                 dec_double;
  logic                 dec_unretired;

  // A set bit counts for a registration only while its invalidate has not
  // retired. Unretired epochs lie at most 512 ahead of the retired-through
  // epoch and a bit whose clear is still on its way at most 640 behind, so
  // bit 15 of the difference tells them apart.
  assign pending_age = retired_q - raw_pending_epoch;

  assign correct0 = key_table_correct(raw_word0, raw_syndrome0_low ^ raw_syndrome0_high);
  assign correct1 = key_table_correct(raw_word1, raw_syndrome1_low ^ raw_syndrome1_high);

  always_ff @(posedge clk) begin
    dec_slice   <= raw_slice;
    dec_tag     <= raw_tag;
    dec_word0   <= correct0[63:0];
    dec_word1   <= correct1[63:0];
    dec_double  <= correct0[65] || correct1[65];
    dec_single  <= (correct0[64] || correct1[64]) && !(correct0[65] || correct1[65]);
    dec_unretired <= raw_pending && pending_age[EPOCH_W-1];
    if (rst) begin
      dec_valid  <= 1'b0;
      dec_lookup <= 1'b0;
      dec_flush  <= 1'b0;
      dec_epoch  <= '0;
    end else begin
      dec_valid  <= raw_valid;
      dec_lookup <= raw_lookup;
      dec_flush  <= raw_flush;
      dec_epoch  <= raw_epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision at t+3
  // ---------------------------------------------------------------------------
  logic             old_valid;
  logic             old_quarantine;
  logic [GEN_W-1:0] old_generation;
  logic [GEN_W-1:0] new_generation;
  logic [63:0]      new_word0;
  logic [63:0]      new_word1;
  logic             decide_write;
  logic             decide_scrub;

  assign old_valid      = dec_word0[CTX_VALID];
  assign old_quarantine = dec_word0[CTX_QUARANTINE];
  assign old_generation = dec_word0[CTX_GEN_LSB +: GEN_W];
  assign new_generation = old_generation + 1'b1;

  assign decide_inval = (rmw_kind == RMW_INVAL) && (rmw_age == 3'd3);
  assign decide_reg   = (rmw_kind == RMW_REG)   && (rmw_age == 3'd3);
  assign decide_scrub = (rmw_kind == RMW_SCRUB) && (rmw_age == 3'd3);

  always_comb begin
    new_word0    = dec_word0;
    new_word1    = dec_word1;
    decide_write = 1'b0;

    if (decide_inval) begin
      decide_write = 1'b1;
      new_word0[CTX_VALID] = 1'b0;
      if (dec_double) begin
        new_word0 = '0;
        new_word1 = '0;
        new_word0[CTX_QUARANTINE] = 1'b1;
      end
    end

    if (decide_reg) begin
      decide_write = !old_valid && !dec_unretired && !old_quarantine && !dec_double;
      new_word0 = reg_word0_q;
      new_word0[CTX_VALID] = 1'b1;
      new_word0[CTX_QUARANTINE] = 1'b0;
      new_word0[CTX_GEN_LSB +: GEN_W] = new_generation;
      new_word1 = reg_word1_q;
    end

    if (decide_scrub)
      decide_write = dec_single;
  end

  // ---------------------------------------------------------------------------
  // Check bytes of the written words
  // ---------------------------------------------------------------------------
  // The code is linear, so each candidate's check byte is built from parts
  // known before the decision, and the decision only selects among them.
  localparam logic [63:0] FIELDS_SET = (64'd1 << CTX_VALID) | (64'd1 << CTX_QUARANTINE) |
                                       (64'(GEN_W'('1)) << CTX_GEN_LSB);

  logic [7:0] check0_keep;
  logic [7:0] check0_cleared;
  logic [7:0] check0_registered;
  logic [7:0] check1_keep;
  logic [7:0] check0;
  logic [7:0] check1;

  assign check0_keep       = ecc_pkg::ecc64_encode(dec_word0);
  assign check0_cleared    = check0_keep ^ ((old_valid ^ new_word0[CTX_VALID]) ?
                                            ecc_pkg::ecc64_encode(64'd1 << CTX_VALID) : 8'd0);
  assign check0_registered = ecc_pkg::ecc64_encode(reg_word0_q & ~FIELDS_SET) ^
                             ecc_pkg::ecc64_encode(64'd1 << CTX_VALID) ^
                             ecc_pkg::ecc64_encode(64'(new_generation) << CTX_GEN_LSB);
  assign check1_keep       = ecc_pkg::ecc64_encode(dec_word1);

  always_comb begin
    if (decide_reg) begin
      check0 = check0_registered;
      check1 = ecc_pkg::ecc64_encode(reg_word1_q);
    end else if (decide_inval && dec_double) begin
      check0 = ecc_pkg::ecc64_encode(64'd1 << CTX_QUARANTINE);
      check1 = 8'd0;
    end else if (decide_inval) begin
      check0 = check0_cleared;
      check1 = check1_keep;
    end else begin
      check0 = check0_keep;
      check1 = check1_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Write slot
  // ---------------------------------------------------------------------------
  logic                   write_q;
  logic [KEY_INDEX_W-1:0] write_index_q;
  logic [143:0]           write_data_q;
  logic                   issue_q;
  logic                   reg_done_q;
  logic                   reg_ok_q;
  logic [GEN_W-1:0]       reg_generation_q;

  always_ff @(posedge clk) begin
    write_index_q    <= rmw_index;
    write_data_q     <= {check1, new_word1, check0, new_word0};
    reg_ok_q         <= decide_write;
    reg_generation_q <= decide_write ? new_generation : old_generation;
    if (rst) begin
      write_q    <= 1'b0;
      issue_q    <= 1'b0;
      reg_done_q <= 1'b0;
    end else begin
      write_q    <= decide_write;
      issue_q    <= decide_inval;
      reg_done_q <= decide_reg;
    end
  end

  assign flush_slot = issue_q;
  assign slot_epoch = issue_q ? epoch + 1'b1 : epoch;

  always_comb begin
    if (sweeping) begin
      context_wr_en   = 1'b1;
      context_wr_addr = sweep_index;
      context_wr_data = '0;
    end else begin
      context_wr_en   = write_q;
      context_wr_addr = write_index_q;
      context_wr_data = write_data_q;
    end
  end

  assign inval_issued       = issue_q;
  assign inval_epoch        = epoch;
  assign inval_issued_index = write_index_q;

  assign reg_ctx_done       = reg_done_q;
  assign reg_ctx_ok         = reg_ok_q;
  assign reg_ctx_generation = reg_generation_q;

  // ---------------------------------------------------------------------------
  // Pending bits
  // ---------------------------------------------------------------------------
  // A set writes {1, epoch} in the write slot, so a second invalidate of an
  // index is taken at once and its epoch replaces the first one's. A clear
  // reads the word, registers it once more and compares it with its own
  // epoch, and writes zero only on a match, so the late clear of an older
  // invalidate leaves the newer one pending. The extra register keeps the
  // compare off the EBR clock-to-output. A set takes the port first. A set
  // of the same index between a clear's read and its write cancels the
  // clear, because the word then holds a newer epoch.
  logic                   probe_start;
  logic                   probe_valid;
  logic                   probe_loaded;
  logic                   probe_cancel;
  logic                   probe_meets_set;
  logic [EPOCH_W:0]       probe_word;
  logic [KEY_INDEX_W-1:0] probe_index;
  logic [EPOCH_W-1:0]     probe_epoch;

  assign probe_start     = clear_pending_q && !sweeping && !issue_q && !probe_valid && !probe_loaded && !clear_held;
  assign probe_meets_set = issue_q && write_index_q == probe_index;
  assign clear_write     = clear_held && !sweeping && !issue_q;

  always_ff @(posedge clk) begin
    if (probe_start) begin
      probe_index <= clear_index_q;
      probe_epoch <= clear_epoch_q;
    end
    probe_word <= pending_probe_read;
    if (probe_loaded)
      clear_held_index <= probe_index;

    if (probe_start)
      probe_cancel <= 1'b0;
    else if (probe_meets_set)
      probe_cancel <= 1'b1;

    if (rst) begin
      probe_valid  <= 1'b0;
      probe_loaded <= 1'b0;
      clear_held   <= 1'b0;
    end else begin
      probe_valid  <= probe_start;
      probe_loaded <= probe_valid;
      if (probe_loaded)
        clear_held <= probe_word == {1'b1, probe_epoch} && !probe_cancel && !probe_meets_set;
      else if (clear_write || (issue_q && write_index_q == clear_held_index))
        clear_held <= 1'b0;
    end
  end

  always_comb begin
    pending_probe_en = probe_start;
    if (sweeping) begin
      pending_wr_en     = 1'b1;
      pending_port_addr = sweep_index;
      pending_wr_data   = '0;
    end else if (issue_q) begin
      pending_wr_en     = 1'b1;
      pending_port_addr = write_index_q;
      pending_wr_data   = {1'b1, epoch};
    end else if (clear_held) begin
      pending_wr_en     = 1'b1;
      pending_port_addr = clear_held_index;
      pending_wr_data   = '0;
    end else begin
      pending_wr_en     = 1'b0;
      pending_port_addr = clear_index_q;
      pending_wr_data   = '0;
    end
  end

  // A clear takes three or four cycles here, so the fence is held while
  // fewer than three places are free. Two more clears can be on their way
  // when the flag falls.
  assign pending_clear_ready = clear_level < 5'd14;

  sync_fifo #(
    .WIDTH      (KEY_INDEX_W + EPOCH_W),
    .DEPTH_LOG2 (4)
  ) clear_queue (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (pending_clear),
    .wr_ready (clear_room),
    .wr_data  ({pending_clear_index, pending_clear_epoch}),
    .rd_valid (clear_pending_q),
    .rd_ready (probe_start),
    .rd_data  ({clear_index_q, clear_epoch_q}),
    .level    (clear_level)
  );

  // ---------------------------------------------------------------------------
  // Sequence state, epoch and scrub
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (slot_rmw != RMW_NONE)
      rmw_index <= slot_index;

    if (rst) begin
      rmw_kind    <= RMW_NONE;
      rmw_age     <= '0;
      epoch       <= '0;
      scrub_timer <= '0;
      scrub_due   <= 1'b0;
      scrub_index <= '0;
    end else begin
      if (slot_rmw != RMW_NONE) begin
        rmw_kind <= slot_rmw;
        rmw_age  <= 3'd1;
      end else if (rmw_kind != RMW_NONE) begin
        if (rmw_age == 3'd4) begin
          rmw_kind <= RMW_NONE;
          rmw_age  <= '0;
        end else begin
          rmw_age <= rmw_age + 1'b1;
        end
      end

      if (issue_q)
        epoch <= epoch + 1'b1;

      scrub_timer <= scrub_timer + 1'b1;
      if (&scrub_timer)
        scrub_due <= 1'b1;
      else if (grant_scrub)
        scrub_due <= 1'b0;
      if (grant_scrub)
        scrub_index <= scrub_index + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bus_slice     <= dec_slice;
    bus_tag       <= dec_tag;
    bus_ctx_word0 <= dec_word0;
    bus_ctx_word1 <= dec_word1;
    bus_ctx_error <= dec_double;
    if (rst) begin
      bus_lookup <= 1'b0;
      bus_flush  <= 1'b0;
      bus_epoch  <= '0;
    end else begin
      bus_lookup <= dec_lookup;
      bus_flush  <= dec_flush;
      bus_epoch  <= dec_epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_single_count <= '0;
      ecc_double_count <= '0;
    end else if (dec_valid) begin
      if (dec_single && !(&ecc_single_count))
        ecc_single_count <= ecc_single_count + 1'b1;
      if (dec_double && !(&ecc_double_count))
        ecc_double_count <= ecc_double_count + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(context_wr_en && context_rd_en))
        else $error("key_table: context read and write in one cycle");
      assert (!(pending_clear && !clear_room))
        else $error("key_table: pending clear queue overflow");
      assert (!(slot_lookup && issue_q))
        else $error("key_table: lookup granted in a write slot");
    end
  end
`endif

endmodule
