// =============================================================================
// transport_host.sv : work-request fetch and completion ring writes
// =============================================================================
module transport_host
  import rnic_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,

  // ---------------------------------------------------------------------------
  // Host packets out, read completions in
  // ---------------------------------------------------------------------------
  output logic         host_valid,
  input  logic         host_ready,
  output logic [63:0]  host_data,
  output logic         host_sop,
  output logic         host_eop,
  output logic         host_poison,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [63:0]  cpl_data,
  input  logic         cpl_sop,
  input  logic         cpl_eop,

  // ---------------------------------------------------------------------------
  // Registers and link
  // ---------------------------------------------------------------------------
  input  logic [63:0]  sq_base_in,
  input  logic         sq_doorbell,
  input  logic [15:0]  sq_producer,
  input  logic [63:0]  cq_base_in,
  input  logic [15:0]  cq_head_in,

  input  logic         link_up,
  input  logic         link_down,
  input  logic [15:0]  arb_passed_count,
  input  logic [15:0]  tx_acked_count,
  input  logic [15:0]  host_accepted_count,
  input  logic         host_accepted_valid,

  // ---------------------------------------------------------------------------
  // Work-request cache fill
  // ---------------------------------------------------------------------------
  output logic         cache_wr_en,
  output logic [7:0]   cache_wr_addr,
  output logic [31:0]  cache_wr_data,
  output logic [5:0]   fill_slot,
  input  logic [5:0]   head_slot,

  // ---------------------------------------------------------------------------
  // Completions to post
  // ---------------------------------------------------------------------------
  input  logic         scpl_valid,
  output logic         scpl_ready,
  input  logic [127:0] scpl_entry,
  input  logic         rcpl_valid,
  output logic         rcpl_ready,
  input  logic [127:0] rcpl_entry
);

  // ---------------------------------------------------------------------------
  // Register copies
  // ---------------------------------------------------------------------------
  // The ring registers are copied into this unit, so that the paths from
  // the register bridge end here and the ring arithmetic starts at a flop.
  logic [63:0] sq_base;
  logic [63:0] cq_base;
  logic [15:0] cq_head;

  always_ff @(posedge clk) begin
    sq_base <= sq_base_in;
    cq_base <= cq_base_in;
    cq_head <= cq_head_in;
  end

  localparam int         WR_SLOTS    = 32;
  localparam int         FETCH_MAX   = FETCH_READ_BYTES / 32;
  localparam int         STORE_LOG2  = 3;
  localparam int         STORE_DEPTH = 1 << STORE_LOG2;
  localparam logic [4:0] HOST_ID     = {1'b0, 4'(REQ_TRANSPORT + PORT)};

  // Modular count compare, true once count has reached mark
  // The sign is taken from the subtraction itself, so that synthesis
  // uses the carry chain rather than a LUT compare.
  function automatic logic reached(input logic [15:0] count, input logic [15:0] mark);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = count - mark;
    reached    = !difference[15];
  endfunction

  // ===========================================================================
  // Fetch sizing
  // ===========================================================================
  logic [15:0] producer;
  logic [15:0] fetch_index;
  logic        fetch_busy;
  logic [3:0]  fetch_count;
  logic [2:0]  fetch_tag;
  logic        fetch_stopped;

  logic [15:0] sq_mask;
  logic [15:0] sq_position;
  logic [16:0] sq_to_wrap;
  logic [6:0]  sq_page_entry;
  logic [7:0]  sq_to_page;
  logic [15:0] sq_available;
  logic [5:0]  slots_free;
  logic [3:0]  batch;

  assign sq_mask       = 16'((17'd1 << sq_base[63:60]) - 17'd1);
  assign sq_position   = fetch_index & sq_mask;
  assign sq_to_wrap    = (17'd1 << sq_base[63:60]) - {1'b0, sq_position};
  assign sq_to_page    = 8'd128 - {1'b0, sq_page_entry};

  // The page position is registered ahead of its clamp, because the ring
  // mask, the add and the subtract in one cycle missed the core clock. The
  // index moves only when a fetch completes, and fetch_settle then holds
  // the next fetch for exactly the three cycles that the position, the
  // clamp and the batch size take to follow it.
  always_ff @(posedge clk)
    sq_page_entry <= sq_base[11:5] + sq_position[6:0];
  assign sq_available  = producer - fetch_index;
  assign slots_free    = 6'(WR_SLOTS) - (fill_slot - head_slot);

  // One batch stops at the ring end, at a 4 KB host address boundary, at
  // the free slots and at one read. The sizing is pipelined over two
  // cycles, and a fetch waits three cycles after the fill pointer moves so
  // that no stale size is used. A fetch also waits until the free slots
  // hold every request that the ring offers, up to eight, because a fetch
  // per freed slot at large frames costs a read and a completion header
  // per request on the host link.
  logic [3:0] available_clamp;
  logic [3:0] free_clamp;
  logic [3:0] wrap_clamp;
  logic [3:0] page_clamp;
  logic [3:0] ring_limit;
  logic [3:0] slot_limit;
  logic [3:0] offer_limit;
  logic       batch_whole;
  logic [1:0] fetch_settle;

  assign ring_limit = (wrap_clamp < page_clamp) ? wrap_clamp : page_clamp;
  assign slot_limit = (free_clamp < available_clamp) ? free_clamp : available_clamp;
  assign offer_limit = (ring_limit < available_clamp) ? ring_limit : available_clamp;

  always_ff @(posedge clk) begin
    available_clamp <= (sq_available < 16'(FETCH_MAX)) ? sq_available[3:0] : 4'(FETCH_MAX);
    free_clamp      <= (slots_free < 6'(FETCH_MAX)) ? slots_free[3:0] : 4'(FETCH_MAX);
    wrap_clamp      <= (sq_to_wrap < 17'(FETCH_MAX)) ? sq_to_wrap[3:0] : 4'(FETCH_MAX);
    page_clamp      <= (sq_to_page < 8'(FETCH_MAX)) ? sq_to_page[3:0] : 4'(FETCH_MAX);
    batch           <= (ring_limit < slot_limit) ? ring_limit : slot_limit;
    batch_whole     <= free_clamp >= offer_limit;
  end

  // ===========================================================================
  // Completion store
  // ===========================================================================
  // Completions stay here until the host link has acknowledged them, so a
  // drop can send them again to the same ring slot.
  logic [127:0]          store_entry  [STORE_DEPTH];
  logic [15:0]           store_slot   [STORE_DEPTH];
  logic [15:0]           store_passed [STORE_DEPTH];
  logic [STORE_LOG2:0]   store_head;
  logic [STORE_LOG2:0]   store_send;
  logic [STORE_LOG2:0]   store_tail;
  logic [15:0]           cq_tail;
  logic [15:0]           cq_mask;
  logic                  store_room;
  logic                  cq_room;
  logic                  append;
  logic                  append_send;
  logic [127:0]          append_entry;
  logic                  prefer_send;
  logic                  head_acked;
  logic [127:0]          send_entry;

  assign cq_mask    = 16'((17'd1 << cq_base[63:60]) - 17'd1);
  assign store_room = (store_tail - store_head) != (STORE_LOG2 + 1)'(STORE_DEPTH);
  // The ring room is registered, and an append waits a cycle after the one
  // before it, so the room it sees is never stale. The host's head only
  // adds room.
  logic append_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_room  <= 1'b0;
      append_q <= 1'b0;
    end else begin
      cq_room  <= {1'b0, cq_tail - cq_head} < (17'd1 << cq_base[63:60]);
      append_q <= append;
    end
  end

  // Each source is taken into its own register first, so its ready is a
  // flop and the retire logic behind it does not reach the store.
  logic         scpl_held;
  logic         rcpl_held;
  logic [127:0] scpl_hold;
  logic [127:0] rcpl_hold;

  assign scpl_ready = !scpl_held;
  assign rcpl_ready = !rcpl_held;

  // Send and receive completions alternate when both wait
  assign append_send  = scpl_held && (prefer_send || !rcpl_held);
  assign append       = (scpl_held || rcpl_held) && store_room && cq_room && !append_q;
  assign append_entry = append_send ? scpl_hold : rcpl_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      scpl_held <= 1'b0;
      rcpl_held <= 1'b0;
    end else begin
      if (scpl_valid && scpl_ready)
        scpl_held <= 1'b1;
      else if (append && append_send)
        scpl_held <= 1'b0;
      if (rcpl_valid && rcpl_ready)
        rcpl_held <= 1'b1;
      else if (append && !append_send)
        rcpl_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scpl_valid && scpl_ready)
      scpl_hold <= scpl_entry;
    if (rcpl_valid && rcpl_ready)
      rcpl_hold <= rcpl_entry;
  end

  assign head_acked = store_head != store_send &&
                      reached(tx_acked_count, store_passed[store_head[STORE_LOG2-1:0]]);
  assign send_entry    = store_entry[store_send[STORE_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (append) begin
      store_entry[store_tail[STORE_LOG2-1:0]] <= append_entry;
      store_slot[store_tail[STORE_LOG2-1:0]]  <= cq_tail;
    end
  end

  // ===========================================================================
  // Packet sender
  // ===========================================================================
  logic       intake_data;
  logic       intake_high;
  logic       intake_error;
  logic       intake_stale;
  logic [7:0] intake_address;
  logic       intake_fire;
  logic       intake_end;
  logic [7:0] intake_words;
  logic       intake_complete;
  logic       intake_first;
  logic       intake_last;
  logic       intake_final;
  logic       intake_done;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_READ,
    SEND_WRITE
  } send_state_t;

  send_state_t send_state;

  logic [1:0]  send_beat;
  logic        send_fire;
  logic        passed_pending;
  logic        send_advance;
  logic        link_up_q;
  logic        resume;
  logic [STORE_LOG2-1:0] passed_index;
  logic [15:0] send_slot;
  logic        address_stale;
  logic        address_settle;
  logic [15:0] accepted_count;
  logic        accepted_valid;

  // Every beat is offered from a register, because the arbiter sizes every
  // beat it is offered, and the store read and the beat select would
  // otherwise run on into its grant path. The register is loaded with the
  // beat that stands next in either outcome of the handshake, so the
  // arbiter's ready only selects between two prepared words. The address
  // words are taken from registers that lag their sources by one cycle.
  // The fetch index is held for at least three cycles before a read
  // starts, and the slot of a waiting completion is settled two cycles
  // before its address beat. A packet that has not started when the link
  // drops is withdrawn, and a completion withdrawn this way is sent again
  // after the resume. Only the resume can move store_send under a waiting
  // packet, so every beat after the header waits two cycles after it.
  logic [47:0] read_address;
  logic [47:0] write_address;
  logic        send_start_read;
  logic        send_start_write;
  logic [63:0] beat_stay;
  logic [63:0] beat_advance;
  logic [63:0] beat_word;

  assign send_slot = (append && store_tail == store_send) ? cq_tail :
                     store_slot[store_send[STORE_LOG2-1:0]];

  // The low bits of both bases are ignored, so a ring entry never straddles
  // a 4 KB boundary and a completion entry never crosses one.
  always_ff @(posedge clk) begin
    read_address  <= {sq_base[47:5] + 43'(sq_position), 5'd0};
    write_address <= {cq_base[47:4] + 44'(send_slot & cq_mask), 4'd0};
  end

  assign send_start_read  = link_up && !link_down && !resume && link_up_q && !fetch_stopped &&
                            !fetch_busy && fetch_settle == 2'd0 && batch != 4'd0 &&
                            batch_whole;
  assign send_start_write = link_up && !link_down && !resume && link_up_q && !send_advance &&
                            !send_start_read && store_send != store_tail;

  // Beat words as they will stand in the next cycle
  always_comb begin
    beat_stay    = '0;
    beat_advance = '0;
    case (send_state)
      SEND_IDLE: begin
        if (send_start_read)
          beat_stay = make_header(PKT_MRD, {HOST_ID, 3'(fetch_tag + 3'd1)}, 13'({batch, 5'd0}), 3'd0, 32'd0);
        else if (send_start_write)
          beat_stay = make_header(PKT_MWR, {HOST_ID, 3'd0}, 13'd16, 3'd0, 32'd0);
      end
      SEND_READ: begin
        beat_stay    = (send_beat == 2'd0) ?
                       make_header(PKT_MRD, {HOST_ID, fetch_tag}, 13'({fetch_count, 5'd0}), 3'd0, 32'd0) :
                       {16'd0, read_address};
        beat_advance = (send_beat == 2'd0) ? {16'd0, read_address} : 64'd0;
      end
      default: begin
        case (send_beat)
          2'd0: begin
            beat_stay    = make_header(PKT_MWR, {HOST_ID, 3'd0}, 13'd16, 3'd0, 32'd0);
            beat_advance = {16'd0, write_address};
          end
          2'd1: begin
            beat_stay    = {16'd0, write_address};
            beat_advance = send_entry[63:0];
          end
          2'd2: begin
            beat_stay    = send_entry[63:0];
            beat_advance = send_entry[127:64];
          end
          default: begin
            beat_stay    = send_entry[127:64];
            beat_advance = 64'd0;
          end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_word <= '0;
    else
      beat_word <= send_fire ? beat_advance : beat_stay;
  end

  always_comb begin
    host_valid  = 1'b0;
    host_data   = beat_word;
    host_sop    = send_beat == 2'd0;
    host_eop    = 1'b0;
    host_poison = 1'b0;
    case (send_state)
      SEND_READ: begin
        host_valid = 1'b1;
        host_eop   = send_beat == 2'd1;
      end
      SEND_WRITE: begin
        host_valid = !(send_beat != 2'd0 && (address_stale || address_settle));
        host_eop   = send_beat == 2'd3;
      end
      default: ;
    endcase
  end

  assign send_fire = host_valid && host_ready;

  // Release judging
  // The head entry is judged against the host counts in one cycle and
  // released in the next, so an entry takes two cycles. The judgement is
  // used only if the store pointers and the passed counts held still in
  // between, and not after a link_up edge. The counts only grow, except at
  // link_up, so an older judgement can only be late.
  logic                  release_acked;
  logic                  release_accepted;
  logic [STORE_LOG2:0]   store_head_q;
  logic [STORE_LOG2:0]   store_send_q;
  logic                  passed_pending_q;
  logic                  link_rise_q;
  logic                  store_quiet;

  always_ff @(posedge clk) begin
    release_acked    <= head_acked;
    release_accepted <= store_head != store_send && accepted_valid &&
                        reached(accepted_count, store_passed[store_head[STORE_LOG2-1:0]]);
    store_head_q     <= store_head;
    store_send_q     <= store_send;
    passed_pending_q <= passed_pending;
    link_rise_q      <= link_up && !link_up_q;
  end

  assign store_quiet = store_head == store_head_q && store_send == store_send_q && !passed_pending_q &&
                       !link_rise_q && !send_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state     <= SEND_IDLE;
      send_beat      <= '0;
      prefer_send    <= 1'b0;
      fetch_busy     <= 1'b0;
      fetch_settle   <= 2'd3;
      fetch_tag      <= '0;
      passed_pending <= 1'b0;
      address_stale  <= 1'b0;
      address_settle <= 1'b0;
      send_advance   <= 1'b0;
      link_up_q      <= 1'b0;
      resume         <= 1'b0;
      store_head     <= '0;
      store_send     <= '0;
      store_tail     <= '0;
      cq_tail        <= '0;
    end else begin
      if (append) begin
        store_tail  <= store_tail + 1'b1;
        cq_tail     <= cq_tail + 16'd1;
        prefer_send <= !append_send;
      end

      // The passed count includes this packet from the cycle after its end
      passed_pending <= 1'b0;
      address_stale  <= 1'b0;
      address_settle <= address_stale;
      // The send pointer moves in the cycle after an end beat, to keep the
      // arbiter's ready out of its update, and no write starts meanwhile
      send_advance   <= 1'b0;
      if (send_advance)
        store_send <= store_send + 1'b1;
      if (passed_pending)
        store_passed[passed_index] <= arb_passed_count;

      if (release_acked && store_quiet && !passed_pending && !(link_up && !link_up_q) && !resume)
        store_head <= store_head + 1'b1;

      case (send_state)
        SEND_IDLE: begin
          send_beat <= '0;
          if (send_start_read) begin
            send_state  <= SEND_READ;
            fetch_count <= batch;
            fetch_tag   <= fetch_tag + 3'd1;
            fetch_busy  <= 1'b1;
          end else if (send_start_write) begin
            send_state <= SEND_WRITE;
          end
        end

        SEND_READ: begin
          if (send_fire) begin
            send_beat <= send_beat + 2'd1;
            if (host_eop)
              send_state <= SEND_IDLE;
          end else if (link_down && send_beat == 2'd0) begin
            send_state <= SEND_IDLE;
          end
        end

        default: begin
          if (send_fire) begin
            send_beat <= send_beat + 2'd1;
            if (host_eop) begin
              send_state     <= SEND_IDLE;
              send_advance   <= 1'b1;
              passed_pending <= 1'b1;
              passed_index   <= store_send[STORE_LOG2-1:0];
            end
          end else if (link_down && send_beat == 2'd0) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase

      if (intake_done && !intake_stale)
        fetch_busy <= 1'b0;

      if (intake_end || link_down)
        fetch_settle <= 2'd3;
      else if (fetch_settle != 2'd0)
        fetch_settle <= fetch_settle - 2'd1;

      if (link_down)
        fetch_busy <= 1'b0;

      // The link holds its acknowledged count while down and counts every
      // packet lost at the drop as acknowledged from link_up. Entries are
      // therefore released on the held count until then. When the link is
      // up again, entries the host reports accepted are released, one a
      // cycle, and the rest are sent again from the oldest. A completion
      // cut off by the drop is among them.
      link_up_q <= link_up;
      if (link_up && !link_up_q) begin
        resume <= 1'b1;
      end else if (resume && store_quiet) begin
        if (release_accepted) begin
          store_head <= store_head + 1'b1;
        end else begin
          store_send    <= store_head;
          resume        <= 1'b0;
          address_stale <= 1'b1;
        end
      end
    end
  end

  // The host's report is sampled in the first cycle of link_up. From the
  // next cycle the core counts it from the base of the new session. A
  // resume that a second drop cut short goes on with the report it began
  // with, since its entries all passed before the first drop.
  always_ff @(posedge clk) begin
    if (link_up && !link_up_q && !resume) begin
      accepted_count <= host_accepted_count;
      accepted_valid <= host_accepted_valid;
    end
  end

  // ===========================================================================
  // Read completions into the cache
  // ===========================================================================
  // A fetch of more than 128 bytes comes back in two completions. The first
  // one of a read opens the intake, so a packet cut off by a drop leaves
  // nothing behind, and a later one continues it where its bytes to come
  // say. The read fills its slots only if every completion answers the
  // read outstanding (local tag) and the last one brings the count to
  // exactly the words that were asked for.
  assign cpl_ready      = !rst && (cpl_sop || !intake_data || intake_high || intake_error || intake_stale);
  assign intake_fire    = cpl_valid && cpl_ready;
  assign intake_end     = intake_fire && cpl_eop;
  assign cache_wr_en    = cpl_valid && !cpl_sop && intake_data && !intake_error && !intake_stale;
  assign cache_wr_addr  = intake_address;
  assign intake_complete = cache_wr_en ? intake_words + 8'd1 == {1'b0, fetch_count, 3'd0} :
                                         intake_words == {1'b0, fetch_count, 3'd0};
  assign cache_wr_data  = intake_high ? cpl_data[63:32] : cpl_data[31:0];
  assign intake_first   = cpl_to_come(cpl_data) == 13'({fetch_count, 5'd0});
  assign intake_final   = cpl_sop ? cpl_final(cpl_data) : intake_last;
  assign intake_done    = intake_end && intake_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_data   <= 1'b0;
      intake_high   <= 1'b0;
      intake_error  <= 1'b0;
      intake_stale  <= 1'b0;
      fill_slot     <= '0;
      fetch_index   <= '0;
      producer      <= '0;
    end else begin
      if (sq_doorbell)
        producer <= sq_producer;

      if (cache_wr_en) begin
        intake_address <= intake_address + 8'd1;
        intake_words   <= intake_words + 8'd1;
        intake_high    <= !intake_high;
      end

      if (intake_fire) begin
        if (cpl_sop) begin
          intake_data  <= 1'b0;
          intake_last  <= cpl_final(cpl_data);
          intake_stale <= !fetch_busy || cpl_data[10:8] != fetch_tag;
          intake_high  <= 1'b0;
          if (intake_first) begin
            intake_error   <= cpl_data[31:29] != 3'd0;
            intake_address <= {fill_slot[4:0], 3'd0};
            intake_words   <= '0;
          end else begin
            intake_error <= intake_error || cpl_data[31:29] != 3'd0 ||
                            cpl_to_come(cpl_data) != 13'({fetch_count, 5'd0}) - 13'({intake_words, 2'b00});
          end
        end else if (!intake_data) begin
          intake_data <= 1'b1;
        end
        if (cpl_eop) begin
              intake_data   <= 1'b0;
          if (intake_final && !intake_error && !intake_stale && !link_down && intake_complete) begin
            fill_slot   <= fill_slot + 6'(fetch_count);
            fetch_index <= fetch_index + 16'(fetch_count);
          end
        end
      end

      if (link_down) begin
          intake_data   <= 1'b0;
        intake_stale  <= 1'b1;
      end
    end
  end

  // A fetch completed in error is read again only after the next doorbell
  // write. Reading at once would repeat the error without end and take the
  // non-posted credits of the link from the other requesters.
  always_ff @(posedge clk) begin
    if (rst || sq_doorbell)
      fetch_stopped <= 1'b0;
    else if (intake_end && intake_error && !intake_stale)
      fetch_stopped <= 1'b1;
  end

  logic unused;
  assign unused = ^{sq_base[59:48], sq_base[4:0], cq_base[59:48], cq_base[3:0]};

endmodule
