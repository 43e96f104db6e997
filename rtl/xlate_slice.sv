// =============================================================================
// xlate_slice.sv : translation cache, lookups and stamp FIFO
// =============================================================================
module xlate_slice
  import rnic_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  // The port name is fixed by the unit interface.
  /* verilator lint_off SYMRSVDWORD */
  input  logic                      abort,
  /* verilator lint_on SYMRSVDWORD */

  input  logic                      xl_req_valid,
  output logic                      xl_req_ready,
  input  logic [31:0]               xl_req_key,
  input  logic [VA_W-1:0]           xl_req_va,
  input  logic [15:0]               xl_req_len,
  input  logic                      xl_req_first,
  output logic                      xl_rsp_valid,
  output logic                      xl_rsp_ok,
  output logic [2:0]                xl_rsp_error,
  output logic [PA_W-1:0]           xl_rsp_pa,
  input  logic                      stamp_release,

  output logic                      hub_req_valid,
  input  logic                      hub_req_ready,
  output logic [KEY_INDEX_W-1:0]    hub_req_index,
  output logic [HUB_TAG_W-1:0]      hub_req_tag,

  input  logic [EPOCH_W-1:0]        bus_epoch,
  input  logic                      bus_lookup,
  input  logic [2:0]                bus_slice,
  input  logic [HUB_TAG_W-1:0]      bus_tag,
  input  logic                      bus_flush,
  // Reserved context bits are not looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               bus_ctx_word0,
  input  logic [63:0]               bus_ctx_word1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      bus_ctx_error,

  output logic [EPOCH_W-1:0]        low_water,
  output logic                      stamp_parity_error,

  output logic                      fill_req_valid,
  input  logic                      fill_req_ready,
  output logic [ENTRY_INDEX_W-1:0]  fill_req_index,
  output logic [FILL_TAG_W-1:0]     fill_req_tag,
  input  logic                      fill_rsp_valid,
  input  logic [63:0]               fill_rsp_data,
  input  logic [7:0]                fill_rsp_check,
  input  logic [FILL_TAG_W-1:0]     fill_rsp_tag
);

  localparam int SLOTS       = 4;
  localparam int SLOT_W      = 2;
  localparam int HUB_GEN_W   = HUB_TAG_W - SLOT_W;
  localparam int FILL_GEN_W  = FILL_TAG_W - SLOT_W;
  localparam int LINES       = 512;
  localparam int LINE_W      = 9;
  localparam int TAG_W       = 1 + KEY_INDEX_W + GEN_W + ENTRY_INDEX_W - LINE_W;
  localparam int STAMPS      = 512;
  localparam int STAMP_PTR_W = 9;
  localparam int STAMP_W     = EPOCH_W + 1;
  localparam int REQUEST_W   = KEY_INDEX_W + GEN_W + 1 + VA_W + 16;
  localparam int RESULT_W    = 3 + ENTRY_INDEX_W + KEY_INDEX_W + GEN_W + PAGE_SHIFT;
  localparam int RIGHT_BIT   = (SLICE % 2 == 0) ? CTX_RIGHT_WRITE : CTX_RIGHT_READ;
  localparam int CONTEXT_W   = 2 * ENTRY_INDEX_W + GEN_W + 3;

  localparam logic [2:0] SLOT_FREE  = 3'd0;
  localparam logic [2:0] SLOT_HUB   = 3'd1;
  localparam logic [2:0] SLOT_BEAT  = 3'd2;
  localparam logic [2:0] SLOT_CHECK = 3'd3;
  localparam logic [2:0] SLOT_FILL  = 3'd4;
  localparam logic [2:0] SLOT_DONE  = 3'd5;

  // ===========================================================================
  // Reset, abort generation and hub guard
  // ===========================================================================
  // An abort bumps the generation that every hub request and fill carries.
  // New hub requests then wait until every older one has come back, so a hub
  // tag value is never reused while a request with it is outstanding. Fills
  // carry a 6-bit generation instead, because a fill dropped by an SRAM
  // resync never returns and cannot be waited for.
  logic                  alive;
  logic                  abort_last;
  logic [FILL_GEN_W-1:0] abort_gen;
  logic [2:0]            hub_outstanding;
  logic                  hub_hold;
  logic                  hub_fire;
  logic                  beat_mine;

  always_ff @(posedge clk) begin
    alive      <= !rst;
    abort_last <= abort;
    if (rst) begin
      abort_gen       <= '0;
      hub_outstanding <= '0;
      hub_hold        <= 1'b0;
    end else begin
      if (abort && !abort_last)
        abort_gen <= abort_gen + 1'b1;

      case ({hub_fire, beat_mine})
        2'b10:   hub_outstanding <= hub_outstanding + 1'b1;
        2'b01:   hub_outstanding <= hub_outstanding - 1'b1;
        default: ;
      endcase

      if (abort)
        hub_hold <= 1'b1;
      else if (hub_outstanding == '0 || (hub_outstanding == 3'd1 && beat_mine && !hub_fire))
        hub_hold <= 1'b0;
    end
  end

  // ===========================================================================
  // Lookup slots
  // ===========================================================================
  logic [2:0]        slot_state   [SLOTS];
  logic [SLOTS-1:0]  slot_first;
  logic [SLOTS-1:0]  slot_waiting;
  logic [SLOTS-1:0]  slot_flushed;
  logic [SLOTS-1:0]  slot_from_fill;
  logic [SLOT_W-1:0] alloc_ptr;
  logic [SLOT_W-1:0] hub_ptr;
  logic [SLOT_W-1:0] retire_ptr;

  logic [REQUEST_W-1:0]   request_mem [SLOTS];
  logic [KEY_INDEX_W-1:0] hub_key_mem [SLOTS];
  logic                 stamp_space;
  logic                 accept;

  // A lookup taken in an abort cycle is dropped with every other slot by
  // the abort, as it is in the mover, so the ready leaves the abort out and
  // comes from registers only.
  assign xl_req_ready = alive && slot_state[alloc_ptr] == SLOT_FREE && stamp_space;
  assign accept       = xl_req_valid && xl_req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      request_mem[alloc_ptr] <= {key_index(xl_req_key), key_generation(xl_req_key),
                                 xl_req_key[31:19] != '0, xl_req_va, xl_req_len};
      hub_key_mem[alloc_ptr] <= key_index(xl_req_key);
    end
  end

  // hub request
  assign hub_req_valid = alive && !abort && !hub_hold && slot_state[hub_ptr] == SLOT_HUB;
  assign hub_req_index = hub_key_mem[hub_ptr];
  assign hub_req_tag   = {abort_gen[HUB_GEN_W-1:0], hub_ptr};
  assign hub_fire      = hub_req_valid && hub_req_ready;

  // ===========================================================================
  // Bus input
  // ===========================================================================
  // The bus is registered at the slice input, so the slice takes every beat,
  // flushes and idle epochs included, one cycle after the hub bus output.
  // The generation is compared on the way in. An abort between that compare
  // and the beat sets hub_hold, which drops the beat anyway. The registers
  // are kept, and the lookup fields load only on this slice's beats, so
  // that each slice has its own copy beside it. Synthesis otherwise merges
  // the eight equal copies into one that spans the die.
  logic                   beat_lookup;
  logic                   beat_gen_ok;
  logic                   beat_flush;
  logic [EPOCH_W-1:0]     beat_epoch;
  logic [SLOT_W-1:0]      beat_slot;
  logic [CONTEXT_W-1:0]   beat_context;
  logic [VA_W-1:0]        beat_va_start;
  logic                   beat_error;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      beat_lookup <= 1'b0;
      beat_flush  <= 1'b0;
    end else begin
      beat_lookup <= bus_lookup && bus_slice == 3'(SLICE);
      beat_flush  <= bus_flush;
    end
    beat_gen_ok   <= bus_tag[HUB_TAG_W-1:SLOT_W] == abort_gen[HUB_GEN_W-1:0];
    beat_epoch    <= bus_epoch;
    if (bus_lookup && bus_slice == 3'(SLICE)) begin
      beat_slot     <= bus_tag[SLOT_W-1:0];
      beat_context  <= {bus_ctx_word0[CTX_COUNT_LSB +: ENTRY_INDEX_W], bus_ctx_word0[CTX_BASE_LSB +: ENTRY_INDEX_W],
                        bus_ctx_word0[CTX_GEN_LSB +: GEN_W], bus_ctx_word0[RIGHT_BIT],
                        bus_ctx_word0[CTX_PAGE_SIZE], bus_ctx_word0[CTX_VALID]};
      beat_va_start <= bus_ctx_word1[VA_W-1:0];
      beat_error    <= bus_ctx_error;
    end
  end

  logic              beat_live;
  logic              stamp_push;

  assign beat_mine  = beat_lookup;
  assign beat_live  = beat_mine && beat_gen_ok && !hub_hold && !abort && slot_waiting[beat_slot];
  assign stamp_push = beat_live && slot_first[beat_slot];

  // ===========================================================================
  // Context checks
  // ===========================================================================
  // check 1: key, rights, lower bound and region end
  logic                     c1_valid;
  logic [SLOT_W-1:0]        c1_slot;
  logic [ENTRY_INDEX_W-1:0] c1_count;
  logic [ENTRY_INDEX_W-1:0] c1_base;
  logic [GEN_W-1:0]         c1_ctx_gen;
  logic                     c1_right;
  logic                     c1_page_size;
  logic                     c1_ctx_valid;
  logic [VA_W-1:0]          c1_va_start;
  logic                     c1_error;
  logic [REQUEST_W-1:0]     c1_request;

  always_ff @(posedge clk) begin
    if (rst || abort)
      c1_valid <= 1'b0;
    else
      c1_valid <= beat_live;
    c1_slot     <= beat_slot;
    {c1_count, c1_base, c1_ctx_gen, c1_right, c1_page_size, c1_ctx_valid} <= beat_context;
    c1_va_start <= beat_va_start;
    c1_error    <= beat_error;
    c1_request  <= request_mem[beat_slot];
  end

  logic [KEY_INDEX_W-1:0]   c1_key;
  logic [GEN_W-1:0]         c1_gen;
  logic                     c1_key_bad;
  logic [VA_W-1:0]          c1_va;
  logic [15:0]              c1_len;
  logic                     c1_key_ok;

  assign {c1_key, c1_gen, c1_key_bad, c1_va, c1_len} = c1_request;
  assign c1_key_ok = c1_ctx_valid && !c1_key_bad && c1_ctx_gen == c1_gen;

  logic                     c2_valid;
  logic [SLOT_W-1:0]        c2_slot;
  logic [2:0]               c2_error;
  logic                     c2_range_low;
  logic [VA_W:0]            c2_va_end;
  logic [VA_W-PAGE_SHIFT:0] c2_region_end;
  logic [ENTRY_INDEX_W-1:0] c2_page;
  logic [ENTRY_INDEX_W-1:0] c2_base;
  logic [KEY_INDEX_W-1:0]   c2_key;
  logic [GEN_W-1:0]         c2_gen;
  logic [PAGE_SHIFT-1:0]    c2_offset;

  always_ff @(posedge clk) begin
    if (rst || abort)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
    c2_slot <= c1_slot;

    if (c1_error)
      c2_error <= XL_ERR_CONTEXT;
    else if (!c1_key_ok)
      c2_error <= XL_ERR_KEY;
    else if (!c1_right)
      c2_error <= XL_ERR_RIGHTS;
    else if (c1_page_size)
      c2_error <= XL_ERR_PAGE;
    else if (c1_len == '0)
      c2_error <= XL_ERR_RANGE;
    else
      c2_error <= XL_OK;

    c2_range_low  <= c1_va >= c1_va_start;
    c2_va_end     <= {1'b0, c1_va} + (VA_W+1)'(c1_len);
    c2_region_end <= {1'b0, c1_va_start[VA_W-1:PAGE_SHIFT]} + (VA_W-PAGE_SHIFT+1)'(c1_count);
    c2_page       <= c1_va[PAGE_SHIFT +: ENTRY_INDEX_W] - c1_va_start[PAGE_SHIFT +: ENTRY_INDEX_W];
    c2_base       <= c1_base;
    c2_key        <= c1_key;
    c2_gen        <= c1_gen;
    c2_offset     <= c1_va[PAGE_SHIFT-1:0];
  end

  // check 2: upper bound and entry index
  logic                     c3_valid;
  logic [SLOT_W-1:0]        c3_slot;
  logic [2:0]               c3_error;
  logic [ENTRY_INDEX_W-1:0] c3_entry;
  logic [KEY_INDEX_W-1:0]   c3_key;
  logic [GEN_W-1:0]         c3_gen;
  logic [PAGE_SHIFT-1:0]    c3_offset;
  logic                     c2_range_ok;

  assign c2_range_ok = c2_range_low && c2_va_end <= {c2_region_end, {PAGE_SHIFT{1'b0}}};

  always_ff @(posedge clk) begin
    if (rst || abort)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid;
    c3_slot   <= c2_slot;
    c3_error  <= (c2_error == XL_OK && !c2_range_ok) ? XL_ERR_RANGE : c2_error;
    c3_entry  <= c2_base + c2_page;
    c3_key    <= c2_key;
    c3_gen    <= c2_gen;
    c3_offset <= c2_offset;
  end

  // ===========================================================================
  // Cache probe
  // ===========================================================================
  // The probe happens in the c3 cycle. The valid bits sampled in that cycle
  // show the state before that cycle's install and flush. The block RAM
  // leaves a read of the line being written undefined, so a probe of the
  // line installed in its own cycle is taken as a miss, and the tag and
  // data RAMs need no bypass.
  logic [LINE_W-1:0]      probe_line;
  logic [TAG_W-1:0]       probe_tag;
  logic [TAG_W-1:0]       tag_read;
  logic [71:0]            data_read;

  logic                   install;
  logic [LINE_W-1:0]      install_line;
  logic [TAG_W-1:0]       install_tag;
  logic [71:0]            install_data;

  assign probe_line = c3_entry[LINE_W-1:0];
  assign probe_tag  = {1'b0, c3_key, c3_gen, c3_entry[ENTRY_INDEX_W-1:LINE_W]};

  ram_sdp #(
    .WIDTH        (TAG_W),
    .DEPTH        (LINES),
    .NO_COLLISION (1'b1)
  ) tag_ram (
    .clk     (clk),
    .wr_en   (install),
    .wr_addr (install_line),
    .wr_data (install_tag),
    .rd_en   (c3_valid),
    .rd_addr (probe_line),
    .rd_data (tag_read)
  );

  ram_sdp #(
    .WIDTH        (72),
    .DEPTH        (LINES),
    .NO_COLLISION (1'b1)
  ) data_ram (
    .clk     (clk),
    .wr_en   (install),
    .wr_addr (install_line),
    .wr_data (install_data),
    .rd_en   (c3_valid),
    .rd_addr (probe_line),
    .rd_data (data_read)
  );

  // valid bits
  // A line is valid when its word flag and its bit in the word are both
  // set. The 64 word flags are flip-flops, so every flush clears all lines
  // in one cycle, and the 8-bit words sit in distributed RAM. An install
  // rewrites its whole word and drops the bits that a flush left behind in
  // it. A flush wins over an install in the same cycle.
  localparam int WORDS  = LINES / 8;
  localparam int WORD_W = LINE_W - 3;

  logic [WORDS-1:0]  word_valid;
  logic [7:0]        word_bits [WORDS];
  logic [WORD_W-1:0] install_word;
  logic [7:0]        install_bits;
  logic [WORD_W-1:0] probe_word;
  logic              probe_word_valid;
  logic [7:0]        probe_bits;
  logic              probe_collide;

  assign install_word = install_line[LINE_W-1:3];
  assign install_bits = (word_valid[install_word] ? word_bits[install_word] : 8'd0) |
                        (8'd1 << install_line[2:0]);
  assign probe_word   = probe_line[LINE_W-1:3];

  always_ff @(posedge clk) begin
    if (install)
      word_bits[install_word] <= install_bits;

    if (rst || beat_flush)
      word_valid <= '0;
    else if (install)
      word_valid[install_word] <= 1'b1;

    probe_word_valid <= word_valid[probe_word];
    probe_bits       <= word_bits[probe_word];
    probe_collide    <= install && install_line == probe_line;
  end

  logic                     c4_valid;
  logic [SLOT_W-1:0]        c4_slot;
  logic [2:0]               c4_error;
  logic [ENTRY_INDEX_W-1:0] c4_entry;
  logic [TAG_W-1:0]         c4_tag;
  logic [PAGE_SHIFT-1:0]    c4_offset;

  always_ff @(posedge clk) begin
    if (rst || abort)
      c4_valid <= 1'b0;
    else
      c4_valid <= c3_valid;
    c4_slot   <= c3_slot;
    c4_error  <= c3_error;
    c4_entry  <= c3_entry;
    c4_tag    <= probe_tag;
    c4_offset <= c3_offset;
  end

  logic                     c5_valid;
  logic [SLOT_W-1:0]        c5_slot;
  logic [2:0]               c5_error;
  logic [ENTRY_INDEX_W-1:0] c5_entry;
  logic [TAG_W-1:0]         c5_tag;
  logic [PAGE_SHIFT-1:0]    c5_offset;
  logic                     c5_line_valid;
  logic [TAG_W-1:0]         c5_tag_read;
  logic [71:0]              c5_data_read;

  always_ff @(posedge clk) begin
    if (rst || abort)
      c5_valid <= 1'b0;
    else
      c5_valid <= c4_valid;
    c5_slot       <= c4_slot;
    c5_error      <= c4_error;
    c5_entry      <= c4_entry;
    c5_tag        <= c4_tag;
    c5_offset     <= c4_offset;
    c5_line_valid <= probe_word_valid && probe_bits[c4_entry[2:0]] && !probe_collide;
    c5_tag_read   <= tag_read;
    c5_data_read  <= data_read;
  end

  logic c5_hit;
  logic c5_miss;

  assign c5_hit  = c5_valid && c5_error == XL_OK && c5_line_valid && c5_tag_read == c5_tag;
  assign c5_miss = c5_valid && c5_error == XL_OK && !c5_hit;

  // results per slot
  // The check is linear, so its data and index parts are formed as words
  // are stored and only joined at r1. Each memory keeps its part beside
  // the word.
  logic [7:0]          index_part_mem  [SLOTS];
  logic [7:0]          hit_part_mem    [SLOTS];
  logic [RESULT_W-1:0] result_read;
  logic [71:0]         hit_read;

  always_ff @(posedge clk) begin
    if (c5_valid)
      index_part_mem[c5_slot] <= ecc_pkg::entry_parity('0, c5_entry);
    if (c5_hit)
      hit_part_mem[c5_slot] <= ecc_pkg::entry_parity(c5_data_read[63:0], '0) ^ ~c5_data_read[71:64];
  end

  // Hit and fill words sit in block RAM, read at retire_ptr every cycle
  // into r1 like the result. A slot is written while it is still checking
  // or filling, so no write meets the read of a slot that retires.
  ram_sdp #(
    .WIDTH        (72),
    .DEPTH        (SLOTS),
    .RAM_STYLE    ("block"),
    .NO_COLLISION (1'b1)
  ) hit_ram (
    .clk     (clk),
    .wr_en   (c5_hit),
    .wr_addr (c5_slot),
    .wr_data (c5_data_read),
    .rd_en   (1'b1),
    .rd_addr (retire_ptr),
    .rd_data (hit_read)
  );

  // The result sits in block RAM, read at retire_ptr every cycle into r1.
  // A slot is written at c5 while it is still checking, so the write never
  // meets the read of a slot that retires. The index part stays in a fabric
  // register, because the syndrome behind it is too deep for the EBR output.
  ram_sdp #(
    .WIDTH        (RESULT_W),
    .DEPTH        (SLOTS),
    .RAM_STYLE    ("block"),
    .NO_COLLISION (1'b1)
  ) result_ram (
    .clk     (clk),
    .wr_en   (c5_valid),
    .wr_addr (c5_slot),
    .wr_data ({c5_error, c5_entry, c5_tag[TAG_W-2 -: KEY_INDEX_W + GEN_W], c5_offset}),
    .rd_en   (1'b1),
    .rd_addr (retire_ptr),
    .rd_data (result_read)
  );

  // ===========================================================================
  // Fills
  // ===========================================================================
  logic [SLOT_W-1:0]        fill_head;
  logic [SLOT_W-1:0]        fill_tail;
  logic [SLOT_W:0]          fill_count;
  logic                     fill_offer;
  logic                     fill_fire;
  logic [FILL_GEN_W-1:0]    fill_req_gen;
  logic [SLOT_W-1:0]        fill_req_slot;

  // The request leaves from a register, so the SRAM controller's pick sees
  // a registered valid and its ready only clears that register. A request
  // is loaded only into an empty register, one every second cycle at most,
  // which is still above the SRAM rate. A request held there in an abort
  // cycle can be taken with the old generation, and its fill is then
  // dropped on return like any other late fill.
  assign fill_offer = alive && !abort && fill_count != '0;
  assign fill_fire  = fill_offer && !fill_req_valid;

  always_ff @(posedge clk) begin
    if (rst)
      fill_req_valid <= 1'b0;
    else if (fill_req_valid)
      fill_req_valid <= !fill_req_ready && !abort;
    else
      fill_req_valid <= fill_fire;

    if (fill_fire)
      fill_req_gen <= abort_gen;
  end

  // The queue holds slot and entry of every miss. The request register is
  // the RAM output, read once per taken request. Tail and head meet only
  // with the queue empty or holding all four slots, when no miss can be
  // written. The queue stays in LUT RAM, because its EBR frees less logic
  // than one of the hit and fill word EBRs.
  ram_sdp #(
    .WIDTH        (SLOT_W + ENTRY_INDEX_W),
    .DEPTH        (SLOTS),
    .NO_COLLISION (1'b1)
  ) fill_queue (
    .clk     (clk),
    .wr_en   (c5_miss),
    .wr_addr (fill_tail),
    .wr_data ({c5_slot, c5_entry}),
    .rd_en   (fill_fire),
    .rd_addr (fill_head),
    .rd_data ({fill_req_slot, fill_req_index})
  );

  assign fill_req_tag = {fill_req_gen, fill_req_slot};

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      fill_head  <= '0;
      fill_tail  <= '0;
      fill_count <= '0;
    end else begin
      if (c5_miss)
        fill_tail <= fill_tail + 1'b1;
      if (fill_fire)
        fill_head <= fill_head + 1'b1;
      case ({c5_miss, fill_fire})
        2'b10:   fill_count <= fill_count + 1'b1;
        2'b01:   fill_count <= fill_count - 1'b1;
        default: ;
      endcase
    end
  end

  // fill return, kept per slice as the bus input is
  logic                  return_valid;
  logic [63:0]           return_data;
  logic [7:0]            return_check;
  logic [SLOT_W-1:0]     return_slot;
  logic                  return_gen_ok;
  logic                  return_live;
  logic [SLOTS-1:0]      return_hot;
  logic [SLOTS-1:0]      return_hit;
  logic [SLOTS-1:0]      slot_filling;

  // The generation is compared and the slot decoded on the way in, as for
  // the bus. An abort in that cycle fails the compare, because the
  // generation moves only in the cycle after it.
  (* keep *) always_ff @(posedge clk) begin
    if (rst)
      return_valid <= 1'b0;
    else
      return_valid <= fill_rsp_valid;
    if (fill_rsp_valid) begin
      return_data   <= fill_rsp_data;
      return_check  <= fill_rsp_check;
      return_slot   <= fill_rsp_tag[SLOT_W-1:0];
      return_gen_ok <= fill_rsp_tag[FILL_TAG_W-1:SLOT_W] == abort_gen && !abort;
      return_hot    <= SLOTS'(1) << fill_rsp_tag[SLOT_W-1:0];
    end
  end

  assign return_hit  = {SLOTS{return_valid && return_gen_ok && !abort}} & return_hot & slot_filling;
  assign return_live = |return_hit;

  logic [71:0] fill_read;
  logic [7:0]  fill_part_mem [SLOTS];

  always_ff @(posedge clk) begin
    if (return_live)
      fill_part_mem[return_slot] <= ecc_pkg::entry_parity(return_data, '0) ^ ~return_check;
  end

  ram_sdp #(
    .WIDTH        (72),
    .DEPTH        (SLOTS),
    .RAM_STYLE    ("block"),
    .NO_COLLISION (1'b1)
  ) fill_ram (
    .clk     (clk),
    .wr_en   (return_live),
    .wr_addr (return_slot),
    .wr_data ({return_check, return_data}),
    .rd_en   (1'b1),
    .rd_addr (retire_ptr),
    .rd_data (fill_read)
  );

  // ===========================================================================
  // Responses, entry check and install
  // ===========================================================================
  logic                     retire;
  logic                     r1_valid;
  logic [2:0]               r1_error;
  logic [ENTRY_INDEX_W-1:0] r1_entry;
  logic [KEY_INDEX_W+GEN_W-1:0] r1_key;
  logic [PAGE_SHIFT-1:0]    r1_offset;
  logic [71:0]              r1_raw;
  logic [7:0]               r1_data_part;
  logic [7:0]               r1_index_part;
  logic                     r1_install;
  logic                     r1_flushed;

  assign retire = alive && !abort && slot_state[retire_ptr] == SLOT_DONE;
  assign {r1_error, r1_entry, r1_key, r1_offset} = result_read;
  assign r1_raw = r1_install ? fill_read : hit_read;

  always_ff @(posedge clk) begin
    if (rst || abort)
      r1_valid <= 1'b0;
    else
      r1_valid <= retire;
    r1_data_part  <= slot_from_fill[retire_ptr] ? fill_part_mem[retire_ptr] : hit_part_mem[retire_ptr];
    r1_index_part <= index_part_mem[retire_ptr];
    r1_install    <= slot_from_fill[retire_ptr];
    r1_flushed    <= slot_flushed[retire_ptr] || beat_flush;
  end

  logic                     r2_valid;
  logic [2:0]               r2_error;
  logic [ENTRY_INDEX_W-1:0] r2_entry;
  logic [KEY_INDEX_W+GEN_W-1:0] r2_key;
  logic [PAGE_SHIFT-1:0]    r2_offset;
  logic [71:0]              r2_raw;
  logic                     r2_install;
  logic                     r2_flushed;
  logic [63:0]              r2_flip;
  logic [ENTRY_INDEX_W-1:0] r2_index_change;
  logic                     r2_weight_one;
  logic                     r2_syndrome_zero;
  logic [7:0]               r1_syndrome;
  logic [63:0]              r1_flip;

  // Syndrome and correction vector are taken from r1, so the r2 cycle only
  // applies them and checks the corrected word.
  assign r1_syndrome = r1_data_part ^ r1_index_part;

  for (genvar data_bit = 0; data_bit < 64; data_bit++) begin : g_correct
    localparam logic [7:0] COLUMN = ecc_pkg::entry_parity(64'd1 << data_bit, '0);
    assign r1_flip[data_bit] = r1_syndrome == COLUMN;
  end

  always_ff @(posedge clk) begin
    if (rst || abort)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
    r2_error    <= r1_error;
    r2_entry    <= r1_entry;
    r2_key      <= r1_key;
    r2_offset   <= r1_offset;
    r2_raw      <= r1_raw;
    r2_install  <= r1_install && r1_error == XL_OK;
    r2_flushed  <= r1_flushed || beat_flush;
    r2_flip          <= r1_flip;
    r2_index_change  <= {r1_raw[56:48], r1_raw[11:2]} ^ r1_entry;
    r2_weight_one    <= $countones(r1_syndrome) == 1;
    r2_syndrome_zero <= r1_syndrome == '0;
  end

  // correction, as ecc_pkg::entry_decode does it from the syndrome
  logic [63:0] r2_fixed;
  logic        r2_single;
  logic        r2_double;
  logic        r2_entry_bad;

  assign r2_fixed  = r2_raw[63:0] ^ r2_flip;
  assign r2_single = (|r2_flip) || r2_weight_one;
  assign r2_double = !r2_syndrome_zero && !r2_single;

  // The corrected word must hold the index it was read at. The raw index
  // bits are compared at r1, so r2 only applies the correction to the
  // difference, as it does to the reserved bits.
  assign r2_entry_bad = r2_double || !r2_fixed[ENTRY_VALID] ||
                        (r2_index_change ^ {r2_flip[56:48], r2_flip[11:2]}) != '0 || r2_fixed[63:57] != '0;

  logic [2:0] r2_result;

  always_comb begin
    if (r2_error != XL_OK)
      r2_result = r2_error;
    else if (r2_entry_bad)
      r2_result = XL_ERR_ENTRY;
    else if (r2_fixed[ENTRY_PAGE_SIZE])
      r2_result = XL_ERR_PAGE;
    else
      r2_result = XL_OK;
  end

  // A response due in the cycle of an abort belongs to a discarded lookup
  // and is held back.
  logic response_valid;

  assign xl_rsp_valid = response_valid && !abort;

  always_ff @(posedge clk) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= r2_valid && !abort;
    xl_rsp_ok    <= r2_result == XL_OK;
    xl_rsp_error <= r2_result;
    xl_rsp_pa    <= {r2_fixed[ENTRY_PFN_LSB +: PFN_W], r2_offset};
  end

  // A fill is installed with its raw check bits one cycle after its check,
  // and only if no flush has reached the slice since its lookup beat.
  logic install_pending;

  always_ff @(posedge clk) begin
    if (rst)
      install_pending <= 1'b0;
    else
      install_pending <= r2_valid && r2_install && !abort && r2_result == XL_OK &&
                         !r2_flushed && !beat_flush;
    install_line <= r2_entry[LINE_W-1:0];
    install_tag  <= {1'b0, r2_key, r2_entry[ENTRY_INDEX_W-1:LINE_W]};
    install_data <= r2_raw;
  end

  assign install = install_pending && !beat_flush && !abort;

  // ===========================================================================
  // Slot states
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      for (int slot = 0; slot < SLOTS; slot++)
        slot_state[slot] <= SLOT_FREE;
      alloc_ptr  <= '0;
      hub_ptr    <= '0;
      retire_ptr <= '0;
    end else begin
      if (accept) begin
        slot_state[alloc_ptr] <= SLOT_HUB;
        alloc_ptr             <= alloc_ptr + 1'b1;
      end
      if (hub_fire) begin
        slot_state[hub_ptr] <= SLOT_BEAT;
        hub_ptr             <= hub_ptr + 1'b1;
      end
      if (beat_live)
        slot_state[beat_slot] <= SLOT_CHECK;
      if (c5_valid)
        slot_state[c5_slot] <= c5_miss ? SLOT_FILL : SLOT_DONE;
      for (int slot = 0; slot < SLOTS; slot++)
        if (return_hit[slot])
          slot_state[slot] <= SLOT_DONE;
      if (retire) begin
        slot_state[retire_ptr] <= SLOT_FREE;
        retire_ptr             <= retire_ptr + 1'b1;
      end
    end

    if (accept)
      slot_first[alloc_ptr] <= xl_req_first;

    // copy of the SLOT_BEAT state, one bit per slot, for the beat decode
    if (rst || abort) begin
      slot_waiting <= '0;
    end else begin
      if (hub_fire)
        slot_waiting[hub_ptr] <= 1'b1;
      if (beat_live)
        slot_waiting[beat_slot] <= 1'b0;
    end

    // copy of the SLOT_FILL state for the fill return
    if (rst || abort) begin
      slot_filling <= '0;
    end else begin
      slot_filling <= (slot_filling | (c5_valid && c5_miss ? SLOTS'(1) << c5_slot : '0)) & ~return_hit;
    end

    // Each outstanding lookup keeps a sticky flush flag from its beat on, so
    // that any number of flushes before its install is seen.
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (beat_live && beat_slot == SLOT_W'(slot))
        slot_flushed[slot] <= 1'b0;
      else if (beat_flush && (slot_state[slot] == SLOT_CHECK || slot_state[slot] == SLOT_FILL ||
                              slot_state[slot] == SLOT_DONE))
        slot_flushed[slot] <= 1'b1;
    end

    if (c5_valid)
      slot_from_fill[c5_slot] <= 1'b0;
    if (return_live)
      slot_from_fill[return_slot] <= 1'b1;
  end

  // ===========================================================================
  // Stamp FIFO and low-water mark
  // ===========================================================================
  // The oldest stamp is held in stamp_head and the next one is read ahead
  // from the RAM, with a bypass for a stamp written in the same cycle. The
  // low-water mark is loaded from the next-state values, so a stamp counts
  // from the cycle its beat is accepted.
  logic [STAMP_PTR_W:0]   stamp_count;
  logic [STAMP_PTR_W:0]   stamp_used;
  logic                   stamp_empty;
  logic                   stamp_single;
  logic                   stamp_empty_next;
  logic                   stamp_single_next;
  logic [STAMP_PTR_W:0]   stamp_count_next;
  logic [STAMP_PTR_W-1:0] stamp_wr_ptr;
  logic [STAMP_PTR_W-1:0] stamp_rd_ptr;
  logic [STAMP_PTR_W-1:0] stamp_rd_ptr_next;
  logic [STAMP_PTR_W-1:0] stamp_ahead;
  logic [STAMP_PTR_W-1:0] stamp_ahead_two;
  logic [STAMP_PTR_W-1:0] stamp_read_addr;
  logic [STAMP_PTR_W-1:0] stamp_ahead_two_next;
  logic [STAMP_W-1:0]     stamp_head;
  logic [STAMP_W-1:0]     stamp_head_next;
  logic [STAMP_W-1:0]     stamp_word;
  logic [STAMP_W-1:0]     stamp_read;
  logic [STAMP_W-1:0]     stamp_bypass;
  logic                   stamp_bypass_valid;
  logic [STAMP_W-1:0]     stamp_second;
  logic                   stamp_pop;

  assign stamp_word   = {^beat_epoch, beat_epoch};
  assign stamp_pop    = stamp_release && !stamp_empty;
  assign stamp_second = stamp_bypass_valid ? stamp_bypass : stamp_read;

  // The release comes from the mover through the arbiter grant, late in
  // the cycle, so the read pointer and the read-ahead address are kept as
  // registered copies one and two ahead. The release then only selects
  // between them, and no adder follows it.
  always_comb begin
    stamp_count_next     = stamp_count + (STAMP_PTR_W+1)'(stamp_push) - (STAMP_PTR_W+1)'(stamp_pop);
    stamp_rd_ptr_next    = stamp_pop ? stamp_ahead : stamp_rd_ptr;
    stamp_read_addr      = stamp_pop ? stamp_ahead_two : stamp_ahead;
    stamp_ahead_two_next = stamp_pop ? stamp_ahead_two + 1'b1 : stamp_ahead_two;

    // An empty FIFO takes the beat's stamp whether or not it is pushed,
    // because the head is not looked at while the FIFO stays empty. This
    // keeps the beat decode out of the head and mark selects.
    if (stamp_empty || (stamp_single && stamp_pop))
      stamp_head_next = stamp_word;
    else if (stamp_pop)
      stamp_head_next = stamp_second;
    else
      stamp_head_next = stamp_head;

    stamp_empty_next = !stamp_push && (stamp_empty || (stamp_single && stamp_pop));

    // one stamp next cycle, picked from compares of the present count
    case ({stamp_push, stamp_pop})
      2'b10:   stamp_single_next = stamp_empty;
      2'b01:   stamp_single_next = stamp_count == (STAMP_PTR_W+1)'(2);
      default: stamp_single_next = stamp_single;
    endcase

    if (rst || abort) begin
      stamp_count_next     = '0;
      stamp_rd_ptr_next    = '0;
      stamp_read_addr      = STAMP_PTR_W'(1);
      stamp_ahead_two_next = STAMP_PTR_W'(2);
      stamp_empty_next     = 1'b1;
      stamp_single_next    = 1'b0;
      stamp_head_next      = stamp_word;
    end
  end

  // A read of the address being written is replaced by stamp_bypass, so
  // the RAM's own collision result is never used.
  ram_sdp #(
    .WIDTH        (STAMP_W),
    .DEPTH        (STAMPS),
    .NO_COLLISION (1'b1)
  ) stamp_ram (
    .clk     (clk),
    .wr_en   (stamp_push),
    .wr_addr (stamp_wr_ptr),
    .wr_data (stamp_word),
    .rd_en   (1'b1),
    .rd_addr (stamp_read_addr),
    .rd_data (stamp_read)
  );

  always_ff @(posedge clk) begin
    stamp_count        <= stamp_count_next;
    stamp_empty        <= stamp_empty_next;
    stamp_single       <= stamp_single_next;
    stamp_rd_ptr       <= stamp_rd_ptr_next;
    stamp_ahead        <= stamp_read_addr;
    stamp_ahead_two    <= stamp_ahead_two_next;
    stamp_head         <= stamp_head_next;
    stamp_bypass       <= stamp_word;
    stamp_bypass_valid <= stamp_push && stamp_wr_ptr == stamp_read_addr;
    low_water          <= stamp_head_next[EPOCH_W-1:0];

    // Stamps held plus stamps reserved. A push moves a stamp from one to
    // the other, so only accepts and releases change the sum. The space
    // flag lags it by a cycle, which the margin of two covers.
    if (rst || abort)
      stamp_used <= '0;
    else
      stamp_used <= stamp_used + (STAMP_PTR_W+1)'(accept && xl_req_first) - (STAMP_PTR_W+1)'(stamp_pop);
    stamp_space <= stamp_used < (STAMP_PTR_W+1)'(STAMPS - 2);

    if (rst || abort)
      stamp_wr_ptr <= '0;
    else if (stamp_push)
      stamp_wr_ptr <= stamp_wr_ptr + 1'b1;

    // A parity error is held until reset, which holds the fence.
    if (rst)
      stamp_parity_error <= 1'b0;
    else if (!stamp_empty && ^stamp_head)
      stamp_parity_error <= 1'b1;
  end

endmodule
