// =============================================================================
// hlink_tx_link.sv : link transmit framing, replay buffer and credits
// =============================================================================
module hlink_tx_link
  import rnic_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_poison,

  input  logic [1:0]   mode,
  input  logic         send_retrain,
  input  logic [15:0]  done_seq,

  input  logic         peer_ack_valid,
  input  logic [15:0]  peer_ack_seq,
  input  logic [3:0]   peer_nak_serial,
  input  logic [15:0]  peer_nak_seq,
  input  logic         peer_credit_valid,
  input  logic [63:0]  peer_credit,

  input  logic         rx_ack_valid,
  input  logic [15:0]  rx_ack_seq,
  input  logic [3:0]   rx_ack_serial,
  input  logic [3:0]   rx_nak_serial,
  input  logic [15:0]  rx_nak_seq,
  // Only the low 12 bits of each count are sent, the peer extends them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  local_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [39:0]  symbol,

  output logic [23:0]  session_bytes,
  output logic [15:0]  session_acked,
  output logic         unacked,
  output logic         credit_blocked,
  output logic [7:0]   credit_progress
);

  // ===========================================================================
  // Sizes and timers
  // ===========================================================================
  // The replay buffer holds whole frames as wire symbols, 1,024 symbols or
  // 5,120 bytes. A frame to the host is at most 36 symbols (160-byte write),
  // and a frame is started only with 64 symbols free.
  localparam int REPLAY_DEPTH          = 1024;
  localparam int ADDR_W                = $clog2(REPLAY_DEPTH);
  localparam int FRAME_SYMBOLS_MAX     = 64;
  localparam int SEQ_SLOTS             = 64;
  localparam int SLOT_W                = $clog2(SEQ_SLOTS);
  localparam int REPLAY_TIMEOUT_CYCLES = 1024;
  localparam int STATE_INTERVAL        = 128;
  localparam int STATE_RESEND_CYCLES   = 512;
  localparam int STATE_TLPS            = 32;
  localparam int PACK_BYTES            = 20;

  // A frame may leave before its last beat has arrived. The core fills the
  // buffer at 8 bytes per 12.5 ns, faster than the 5 bytes per 8 ns that
  // leave, but in bursts, and the crossing adds a cycle of jitter, so the
  // writer can fall up to 16 bytes behind its average. A frame therefore
  // starts with 5 symbols of lead, and an underrun still costs one replay.
  localparam int START_SYMBOLS         = 5;

  localparam logic [1:0] MODE_DONE  = 2'd1;
  localparam logic [1:0] MODE_UP    = 2'd3;

  logic up;
  logic sending;
  logic rewind_apply;
  logic busy;

  // Registered, since mode comes straight from its synchronizers. After a
  // drop (mode CLOSE) the frame on the wire ends and only RETRAIN may
  // follow, so the peer sees no acknowledge that the DONE report could
  // fall behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      up      <= 1'b0;
      sending <= 1'b0;
    end else begin
      up      <= mode[1];
      sending <= mode == MODE_UP;
    end
  end

  // ===========================================================================
  // Sequence state
  // ===========================================================================
  // una is the oldest unacknowledged frame, send_seq the next to put on the
  // wire, high_seq the next never sent, write_seq the next to be committed
  // and build_seq the frame being written.
  logic [15:0] una;
  logic [15:0] send_seq;
  logic [15:0] high_seq;
  logic [15:0] write_seq;
  logic [15:0] build_seq;

  // Every read of start, length and FCS is registered, so the three go to
  // block RAM. Yosys keeps the read-before-write of the frame being written
  // with a bypass. The poison bit is read without a register.
  (* ram_style = "block" *) logic [ADDR_W-1:0] slot_start  [SEQ_SLOTS];
  (* ram_style = "block" *) logic [5:0]        slot_length [SEQ_SLOTS];
  (* ram_style = "block" *) logic [8:0]        slot_fcs    [SEQ_SLOTS];
  logic                                        slot_poison [SEQ_SLOTS];

  logic [ADDR_W-1:0] write_addr;
  logic [ADDR_W-1:0] tail_addr;
  logic [ADDR_W-1:0] used_symbols;

  // The oldest frame's address is read into a register first, so room is
  // two cycles old when a frame starts, which the margins cover.
  logic [ADDR_W-1:0] una_start;
  logic              una_all_acked;

  always_ff @(posedge clk) begin
    una_start     <= slot_start[una[SLOT_W-1:0]];
    una_all_acked <= una == write_seq;
  end

  assign tail_addr    = una_all_acked ? write_addr : una_start;
  assign used_symbols = write_addr - tail_addr;


  // ===========================================================================
  // Credits
  // ===========================================================================
  logic [15:0] credit_used   [4];
  logic [15:0] credit_margin [4];
  logic [3:0]  credit_open;
  logic [63:0] peer_credit_seen;

  always_comb begin
    for (int c = 0; c < 4; c++)
      credit_margin[c] = peer_credit[16*c +: 16] - credit_used[c];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      credit_open[c] <= peer_credit_valid && credit_margin[c] != 16'd0 && !credit_margin[c][15];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_credit_seen <= '0;
      credit_progress  <= '0;
    end else begin
      peer_credit_seen <= peer_credit;
      if (peer_credit_valid && peer_credit != peer_credit_seen)
        credit_progress <= credit_progress + 8'd1;
    end
  end

  // ===========================================================================
  // Beat preparation
  // ===========================================================================
  // The crossing FIFO's data comes straight from a RAM, so beats pass a
  // two-entry skid with a registered ready first. The prepared beat then
  // carries its byte count, its data masked to that count and, for a start
  // of packet, its credit class.
  logic [66:0] skid_head;
  logic [66:0] skid_spare;
  logic        skid_head_valid;
  logic        skid_spare_valid;
  logic        skid_accept;
  logic        skid_pop;

  logic        prep_valid;
  logic        prep_take;
  logic [63:0] prep_data;
  logic        prep_sop;
  logic        prep_eop;
  logic        prep_poison;
  logic [3:0]  prep_bytes;
  logic [1:0]  prep_credit;
  logic        prep_dropped;

  assign in_ready    = !skid_spare_valid;
  assign skid_accept = in_valid && in_ready;
  assign skid_pop    = skid_head_valid && (!prep_valid || prep_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head_valid  <= 1'b0;
      skid_spare_valid <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_head_valid  <= skid_spare_valid || skid_accept;
        skid_spare_valid <= skid_spare_valid && skid_accept;
      end else if (skid_accept) begin
        skid_head_valid  <= 1'b1;
        skid_spare_valid <= skid_head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop)
      skid_head <= skid_spare_valid ? skid_spare : {in_poison, in_eop, in_sop, in_data};
    else if (!skid_head_valid)
      skid_head <= {in_poison, in_eop, in_sop, in_data};
    if (skid_accept && (skid_head_valid && !(skid_pop && !skid_spare_valid)))
      skid_spare <= {in_poison, in_eop, in_sop, in_data};
  end

  // Byte count of each beat, from the payload length in the header. The
  // beat count also comes from the header, so the frame is framed to the
  // length that the receiver and the arbiter take from it, whatever the
  // position of eop.
  logic [63:0] head_data;
  logic        head_sop;
  logic        head_eop;
  logic [1:0]  head_index;
  logic [2:0]  head_tail;
  logic [2:0]  head_tail_now;
  logic [3:0]  head_type;
  logic [3:0]  head_type_now;
  logic [3:0]  head_bytes;
  logic        head_dropped;
  logic [12:0] head_payload;
  logic [9:0]  head_expect;
  logic [9:0]  head_expect_now;
  logic        head_last;

  assign head_data     = skid_head[63:0];
  assign head_sop      = skid_head[64];
  assign head_eop      = skid_head[65];
  assign head_payload  = (head_data[3:0] == PKT_MWR || head_data[3:0] == PKT_CPLD) ? head_data[28:16] : 13'd0;
  assign head_tail_now = head_sop ? head_payload[2:0] : head_tail;
  assign head_type_now = head_sop ? head_data[3:0] : head_type;
  assign head_last     = !head_sop && head_expect == 10'd1;

  // The two header beats keep only the bytes that the link header of their
  // type carries, a low part of each beat
  always_comb begin
    if (head_sop)
      case (head_type_now)
        PKT_CPLD:                         head_bytes = 4'd8;
        PKT_REGWR, PKT_REGRD, PKT_REGCPL: head_bytes = 4'd6;
        default:                          head_bytes = 4'd4;
      endcase
    else if (head_index == 2'd1)
      case (head_type_now)
        PKT_MWR, PKT_MRD:                 head_bytes = 4'd6;
        PKT_CPLD, PKT_REGRD:              head_bytes = 4'd0;
        PKT_INVAL, PKT_RETIRE:            head_bytes = 4'd4;
        default:                          head_bytes = 4'd8;
      endcase
    else if (head_last && head_tail != 3'd0)
      head_bytes = {1'b0, head_tail};
    else
      head_bytes = 4'd8;
  end

  always_comb begin
    head_dropped = 1'b0;
    for (int b = 0; b < 8; b++)
      if (4'(b) >= head_bytes && head_data[8*b +: 8] != 8'h00 && (head_sop || head_index == 2'd1))
        head_dropped = 1'b1;
  end

  // Beats still expected after this one
  always_comb begin
    if (head_sop)
      head_expect_now = 10'd1 + 10'((head_payload + 13'd7) >> 3);
    else if (head_expect != 10'd0)
      head_expect_now = head_expect - 10'd1;
    else
      head_expect_now = 10'd0;
  end

  logic        prep_last;
  logic [9:0]  prep_left;
  logic [2:0]  prep_tail;
  logic [9:0]  prep_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid  <= 1'b0;
      head_index  <= '0;
      head_tail   <= '0;
      head_expect <= '0;
    end else if (skid_pop) begin
      prep_valid  <= 1'b1;
      prep_sop    <= head_sop;
      prep_eop    <= head_eop;
      prep_poison <= skid_head[66];
      prep_bytes  <= head_bytes;
      prep_credit <= credit_index(head_data[3:0]);
      prep_dropped <= head_dropped;
      prep_last   <= head_last;
      prep_left   <= head_expect_now;
      prep_tail   <= head_tail_now;
      prep_span   <= 10'(head_payload) + 10'(16 + header_part_bytes(head_data[3:0]));
      for (int b = 0; b < 8; b++)
        prep_data[8*b +: 8] <= (4'(b) < head_bytes) ? head_data[8*b +: 8] : 8'h00;
      head_tail   <= head_tail_now;
      head_type   <= head_type_now;
      head_expect <= head_expect_now;
      head_index  <= head_sop ? 2'd1 : (head_index == 2'd2) ? 2'd2 : head_index + 2'd1;
    end else if (prep_take) begin
      prep_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Frame writer
  // ===========================================================================
  // Frames are stored without their FCS, which the sender fills in on every
  // transmission. The tail chunk carries the FCS place, EOF and the idle
  // padding, so every frame ends on a symbol boundary inside the packer and
  // the next frame can follow at once. A packet that ends early (a poisoned
  // end after an abort) is padded with zero beats to its header length, and
  // one that runs past it is cut, so the sender can trust the header length
  // before the frame is complete.
  typedef enum logic [2:0] {W_IDLE, W_PREFIX, W_BODY, W_PAD, W_DRAIN, W_TAIL} writer_t;

  writer_t      writer;
  logic [1:0]   head_credit;
  logic         can_start;
  logic         room_open;
  logic         start;
  logic [8:0]   tlp_bytes;
  logic [2:0]   frame_mod5;
  logic         poison_frame;

  logic         chunk_valid;
  logic [71:0]  chunk_data;
  logic [3:0]   chunk_bytes;
  logic         chunk_room;

  logic         body_take;
  logic         body_end;
  logic         pad_push;
  logic [9:0]   pad_left;
  logic [2:0]   pad_tail;
  logic [3:0]   pad_bytes;
  logic         pad_last;
  logic         padding;
  logic [3:0]   fill_bytes;
  logic [2:0]   tail_pad;
  logic         tail_push;

  logic         commit_pending;
  logic         commit_now;
  logic [3:0]        start_mark;
  logic [3:0]        end_mark;
  logic [3:0]        start_shifted;
  logic [3:0]        end_shifted;
  logic [3:0]        start_effective;
  logic [3:0]        end_effective;
  logic [5:0]        frame_symbols;

  // Frame length and FCS place from the header, published with the first
  // symbol
  logic [5:0]   build_length;
  logic [8:0]   build_fcs;

  logic [4:0]   pack_count;
  logic         pack_out;
  logic [4:0]   pack_remain;

  assign head_credit = prep_credit;
  assign can_start   = up && !send_retrain && prep_valid && prep_sop
                    && credit_open[head_credit] && room_open;
  assign start       = writer == W_IDLE && can_start;

  // A start is counted one cycle later. The open flags then follow one more
  // cycle later, which is before the next start can come, since a frame
  // takes at least four cycles to write.
  logic       started;
  logic [1:0] started_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      for (int c = 0; c < 4; c++)
        credit_used[c] <= '0;
    end else begin
      started        <= start;
      started_credit <= head_credit;
      if (started)
        credit_used[started_credit] <= credit_used[started_credit] + 16'd1;
    end
  end

  // Registered, so a start can see room one cycle late. A frame takes at
  // least four cycles to write, and the margins cover one extra frame.
  always_ff @(posedge clk) begin
    room_open <= 7'(build_seq[6:0] - una[6:0]) < 7'(SEQ_SLOTS - 2)
              && used_symbols <= ADDR_W'(REPLAY_DEPTH - 2 * FRAME_SYMBOLS_MAX)
              && !start;
  end

  assign credit_blocked = writer == W_IDLE && up && prep_valid && prep_sop && !credit_open[head_credit];

  // Idle bytes that bring FCS and EOF to a symbol boundary. The tail chunk
  // is built with the last body chunk, so it is ready masked.
  logic [2:0]  frame_mod5_next;
  logic [71:0] tail_chunk;
  logic [3:0]  tail_bytes;

  assign fill_bytes      = padding ? pad_bytes : prep_bytes;
  assign frame_mod5_next = 3'(({1'b0, frame_mod5} + fill_bytes) % 4'd5);

  always_comb begin
    case (frame_mod5_next)
      3'd0:    tail_pad = 3'd0;
      3'd1:    tail_pad = 3'd4;
      3'd2:    tail_pad = 3'd3;
      3'd3:    tail_pad = 3'd2;
      default: tail_pad = 3'd1;
    endcase
  end

  assign body_take  = writer == W_BODY && prep_valid && chunk_room;
  assign pad_push   = writer == W_PAD && chunk_room;
  assign body_end   = (body_take && prep_last) || (pad_push && pad_last);
  assign commit_now = commit_pending && pack_out && end_effective[0];
  assign tail_push  = writer == W_TAIL && chunk_room && !commit_pending;

  always_ff @(posedge clk) begin
    if (body_end) begin
      tail_bytes <= 4'd5 + {1'b0, tail_pad};
      for (int b = 0; b < 9; b++)
        tail_chunk[8*b +: 8] <= (b < 4) ? 8'h00 : (b == 4) ? LINK_EOF : (b < 5 + int'(tail_pad)) ? LINK_IDLE : 8'h00;
    end
  end

  // Beats outside a frame are dropped, so a stream that starts mid-packet
  // after a reset cannot be framed.
  assign prep_take = body_take || (writer == W_DRAIN && prep_valid)
                  || (writer == W_IDLE && prep_valid && !prep_sop);

  always_comb begin
    chunk_valid = 1'b0;
    chunk_data  = '0;
    chunk_bytes = 4'd0;
    case (writer)
      W_PREFIX: begin
        chunk_valid = chunk_room;
        chunk_data  = {48'd0, build_seq, START_TLP};
        chunk_bytes = 4'd3;
      end
      W_BODY: begin
        chunk_valid = body_take;
        chunk_data  = {8'd0, prep_data};
        chunk_bytes = prep_bytes;
      end
      W_PAD: begin
        chunk_valid = pad_push;
        chunk_bytes = pad_bytes;
      end
      W_TAIL: begin
        chunk_valid = tail_push;
        chunk_data  = tail_chunk;
        chunk_bytes = tail_bytes;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writer         <= W_IDLE;
      padding        <= 1'b0;
      build_seq      <= '0;
      write_seq      <= '0;
      commit_pending <= 1'b0;
    end else begin
      // Commit once the last symbol of the frame is in the buffer. The next
      // frame may already be under way, but its tail waits for this commit.
      if (commit_now) begin
        commit_pending <= 1'b0;
        write_seq      <= write_seq + 16'd1;
      end

      if (body_take || pad_push) begin
        tlp_bytes  <= tlp_bytes + 9'(fill_bytes);
        frame_mod5 <= frame_mod5_next;
      end

      case (writer)
        // The start is decided one cycle before the prefix goes in, which
        // keeps the credit and room checks off the packer path.
        W_IDLE: begin
          if (start) begin
            tlp_bytes  <= '0;
            frame_mod5 <= 3'd3;
            writer     <= W_PREFIX;
          end
        end
        W_PREFIX: begin
          if (chunk_room)
            writer <= W_BODY;
        end
        W_BODY: begin
          if (body_take) begin
            if (prep_sop) begin
              build_length <= 6'((18'(prep_span) * 18'd205) >> 10);
              build_fcs    <= 9'(prep_span) - 9'd9;
              poison_frame <= prep_dropped;
            end else if (prep_dropped) begin
              poison_frame <= 1'b1;
            end
            if (prep_last) begin
              poison_frame <= poison_frame || prep_poison || prep_dropped || !prep_eop;
              writer       <= prep_eop ? W_TAIL : W_DRAIN;
            end else if (prep_eop) begin
              poison_frame <= 1'b1;
              pad_left     <= prep_left;
              pad_last     <= prep_left == 10'd1;
              pad_bytes    <= (prep_left == 10'd1 && prep_tail != 3'd0) ? {1'b0, prep_tail} : 4'd8;
              pad_tail     <= prep_tail;
              padding      <= 1'b1;
              writer       <= W_PAD;
            end
          end
        end
        W_PAD: begin
          if (pad_push) begin
            pad_left  <= pad_left - 10'd1;
            pad_last  <= pad_left == 10'd2;
            pad_bytes <= (pad_left == 10'd2 && pad_tail != 3'd0) ? {1'b0, pad_tail} : 4'd8;
            if (pad_last) begin
              padding <= 1'b0;
              writer  <= W_TAIL;
            end
          end
        end
        W_DRAIN: begin
          if (prep_valid && prep_eop)
            writer <= W_TAIL;
        end
        W_TAIL: begin
          if (tail_push) begin
            commit_pending <= 1'b1;
            slot_poison[build_seq[SLOT_W-1:0]] <= poison_frame;
            build_seq      <= build_seq + 16'd1;
            writer         <= W_IDLE;
          end
        end
        default: writer <= W_IDLE;
      endcase

    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && commit_now && frame_symbols >= 6'd63)
      $error("hlink_tx_link: frame longer than 63 symbols");
    if (!rst && commit_now && frame_symbols + 6'd1 != slot_length[write_seq[SLOT_W-1:0]])
      $error("hlink_tx_link: frame of %0d symbols, header gives %0d", frame_symbols + 6'd1,
             slot_length[write_seq[SLOT_W-1:0]]);
    if (!rst && body_end && tlp_bytes + 9'(fill_bytes) + 9'd3 != build_fcs)
      $error("hlink_tx_link: frame body of %0d bytes, header gives %0d", tlp_bytes + 9'(fill_bytes),
             build_fcs - 9'd3);
  end
`endif

  // ===========================================================================
  // Byte packer, up to 9 bytes in and one symbol out per cycle
  // ===========================================================================
  // Bytes above pack_count are kept zero, so the shift needs no mask. Every
  // chunk arrives masked to its length.
  logic [8*PACK_BYTES-1:0] pack_buffer;
  logic [8*PACK_BYTES-1:0] pack_shifted;

  // pack_out and chunk_room are kept as registered copies of their
  // conditions on the next count (pack_count >= 5, and pack_count <= 16,
  // which is pack_remain <= PACK_BYTES - 9), so both come straight from flops.
  logic [4:0] pack_count_next;

  assign pack_remain     = pack_out ? pack_count - 5'd5 : pack_count;
  assign pack_shifted    = pack_out ? (pack_buffer >> 40) : pack_buffer;
  assign pack_count_next = pack_remain + (chunk_valid ? {1'b0, chunk_bytes} : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_out   <= 1'b0;
      chunk_room <= 1'b1;
    end else begin
      pack_out   <= pack_count_next >= 5'd5;
      chunk_room <= pack_count_next <= 5'(PACK_BYTES - 4);
    end
  end

  // Marks on the four symbol places of the buffer show where a frame starts
  // and ends, so the first address and the length of a frame are taken as
  // its symbols are written, without address arithmetic. A mark is placed
  // in the cycle after its push, from the registered byte count, which then
  // holds only the prefix or the tail and what was before it.
  logic       start_pushed;
  logic       tail_pushed;
  logic [3:0] start_place;
  logic [3:0] end_place;

  always_comb begin
    case (pack_count)
      5'd8:    start_place = 4'b0010;
      5'd13:   start_place = 4'b0100;
      5'd18:   start_place = 4'b1000;
      default: start_place = 4'b0001;
    endcase
    case (pack_count)
      5'd10:   end_place = 4'b0010;
      5'd15:   end_place = 4'b0100;
      5'd20:   end_place = 4'b1000;
      default: end_place = 4'b0001;
    endcase
  end

  assign start_effective = start_mark | (start_pushed ? start_place : 4'd0);
  assign end_effective   = end_mark | (tail_pushed ? end_place : 4'd0);
  assign start_shifted   = pack_out ? start_effective >> 1 : start_effective;
  assign end_shifted     = pack_out ? end_effective >> 1 : end_effective;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_mark   <= '0;
      end_mark     <= '0;
      start_pushed <= 1'b0;
      tail_pushed  <= 1'b0;
    end else begin
      start_mark   <= start_shifted;
      end_mark     <= end_shifted;
      start_pushed <= writer == W_PREFIX && chunk_room;
      tail_pushed  <= tail_push;
    end
    if (pack_out) begin
      if (start_effective[0]) begin
        frame_symbols    <= 6'd1;
        slot_start[write_seq[SLOT_W-1:0]]  <= write_addr;
        slot_length[write_seq[SLOT_W-1:0]] <= build_length;
        slot_fcs[write_seq[SLOT_W-1:0]]    <= build_fcs;
      end else begin
        frame_symbols <= frame_symbols + 6'd1;
      end
    end
  end

  // The frame being written may be sent once START_SYMBOLS of it are in the
  // buffer. Both flags drop in the commit cycle, so the next frame never
  // sees them.
  logic open_started;
  logic open_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_started <= 1'b0;
      open_ready   <= 1'b0;
    end else begin
      if (commit_now)
        open_started <= 1'b0;
      else if (pack_out && start_effective[0])
        open_started <= 1'b1;
      open_ready <= open_started && !commit_now && frame_symbols >= 6'(START_SYMBOLS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_buffer <= '0;
      pack_count  <= '0;
      write_addr  <= '0;
    end else begin
      pack_buffer <= pack_shifted
                   | (chunk_valid ? ((8*PACK_BYTES)'(chunk_data) << (8 * pack_remain)) : '0);
      pack_count  <= pack_count_next;
      if (pack_out)
        write_addr <= write_addr + 1'b1;
    end
  end

  // ===========================================================================
  // Replay buffer
  // ===========================================================================
  logic              read_enable;
  logic [ADDR_W-1:0] read_addr;
  logic [39:0]       read_data;

  ram_sdp #(
    .WIDTH (40),
    .DEPTH (REPLAY_DEPTH)
  ) replay_ram (
    .clk     (clk),
    .wr_en   (pack_out),
    .wr_addr (write_addr),
    .wr_data (pack_buffer[39:0]),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // ===========================================================================
  // Acknowledge, NAK and replay time-out
  // ===========================================================================
  logic [15:0] ack_next;
  logic        ack_good;
  logic [3:0]  peer_nak_seen;
  logic        nak_event;
  logic        rewind;
  logic [10:0] replay_timer;
  logic        timer_clear;

  // The peer's acknowledge is taken one cycle after it arrives. Spans are
  // on seven bits, since at most 63 frames are open, and an old value
  // shows as a span beyond the frames sent.
  logic [15:0] ack_taken;
  logic        ack_taken_valid;
  logic [6:0]  ack_span7;
  logic [6:0]  sent_span7;

  assign nak_event  = peer_nak_serial != peer_nak_seen;
  assign ack_next   = nak_event ? peer_nak_seq : peer_ack_seq + 16'd1;
  assign ack_span7  = 7'(ack_taken[6:0] - una[6:0]);
  assign sent_span7 = 7'(high_seq[6:0] - una[6:0]);
  assign ack_good   = ack_taken_valid && ack_span7 != 7'd0 && ack_span7 <= sent_span7;

  logic nak_taken;

  always_ff @(posedge clk) begin
    ack_taken <= ack_next;
    if (rst) begin
      ack_taken_valid <= 1'b0;
      nak_taken       <= 1'b0;
    end else begin
      ack_taken_valid <= nak_event || peer_ack_valid;
      nak_taken       <= nak_event;
    end
  end

  assign session_acked = una;
  assign unacked       = una != high_seq;

  // A NAK first acknowledges the frames before it. Go-back-N then restarts
  // at the oldest unacknowledged frame once the current frame has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      una           <= '0;
      peer_nak_seen <= '0;
      rewind        <= 1'b0;
      replay_timer  <= '0;
      timer_clear   <= 1'b1;
    end else begin
      if (ack_good)
        una <= ack_taken;
      if (nak_event)
        peer_nak_seen <= peer_nak_serial;

      // The clear is registered, so the timer may run one cycle long
      timer_clear <= ack_good || !unacked || rewind_apply;
      if (timer_clear)
        replay_timer <= '0;
      else if (replay_timer != 11'(REPLAY_TIMEOUT_CYCLES))
        replay_timer <= replay_timer + 11'd1;

      if (nak_taken || replay_timer == 11'(REPLAY_TIMEOUT_CYCLES))
        rewind <= 1'b1;
      else if (rewind_apply)
        rewind <= 1'b0;
    end
  end

  // ===========================================================================
  // Sender decisions
  // ===========================================================================
  // Everything the sender picks from at a frame boundary is registered
  // ahead. While a TLP frame is out, the candidate is the frame after it. A
  // candidate can be three cycles older than an acknowledge, which at worst
  // resends a frame that the peer then drops as a duplicate. The slot of
  // such a frame is not reused for at least four cycles, so the stale
  // candidate still points at its own symbols. A TLP frame is at least five
  // symbols long, so the candidate behind it is always current.
  logic               frame_is_tlp;
  logic [5:0]         remaining;
  logic [ADDR_W-1:0]  next_addr;
  logic [SLOT_W-1:0]  frame_slot;
  logic [15:0]        frame_seq_next;
  logic [2:0]         train_phase;
  logic [1:0]         control_index;
  logic [159:0]       control_buffer;
  logic signed [9:0]  fcs_rel;

  logic [15:0] ack_sent;
  logic [3:0]  ack_sent_serial;
  logic [3:0]  nak_sent_serial;
  logic [35:0] credit_sent;
  logic [9:0]  state_timer;
  logic        state_sent_any;

  logic        boundary;
  logic        pick_retrain;
  logic        pick_nak;
  logic        pick_state;
  logic        pick_tlp;
  logic        pick_any;

  logic        nak_due;
  logic        state_due;

  logic [15:0]       candidate_seq;
  logic [6:0]        candidate_span;
  logic [15:0]       candidate_from;
  logic [SLOT_W-1:0] candidate_slot;
  logic              candidate_valid;
  logic              candidate_due;
  logic [15:0]       candidate_pick;
  logic [ADDR_W-1:0] candidate_start;
  logic [5:0]        candidate_length;
  logic [8:0]        candidate_fcs;
  logic signed [9:0] candidate_fcs_next;

  assign rewind_apply = !busy && up && rewind;
  assign boundary     = !busy && up && !rewind;
  assign pick_any     = pick_retrain || pick_nak || pick_state || pick_tlp;

  assign pick_retrain = boundary && send_retrain;
  assign pick_nak     = boundary && !send_retrain && nak_due;
  assign pick_state   = boundary && !send_retrain && !nak_due && state_due;
  assign pick_tlp     = boundary && !send_retrain && !nak_due && !state_due
                     && candidate_valid && candidate_due;

  // Window arithmetic on seven bits, since at most 63 frames are open. A
  // candidate behind una has been acknowledged meanwhile.
  assign candidate_seq  = (busy && frame_is_tlp) ? frame_seq_next : send_seq;
  assign candidate_span = 7'(una[6:0] - candidate_seq[6:0]);
  assign candidate_from = (candidate_span != 7'd0 && !candidate_span[6]) ? una : candidate_seq;

  // Byte cover of a symbol from its FCS position. The cover of every symbol
  // that can be issued next is worked out a cycle ahead, so the issue only
  // selects one of them.
  function automatic logic [8:0] cover_of(input logic signed [9:0] fcs_position);
    logic [4:0] covered;
    logic [2:0] zeros;
    for (int b = 0; b < 5; b++)
      covered[b] = $signed(10'(b)) < fcs_position;
    zeros = (fcs_position > 10'sd0 && fcs_position < 10'sd5) ? 3'(10'sd5 - fcs_position) : 3'd0;
    cover_of = {covered != 5'd0, zeros, covered};
  endfunction

  localparam logic [8:0] COVER_SHORT      = cover_of(10'sd3);
  localparam logic [8:0] COVER_SHORT_NEXT = cover_of(-10'sd2);
  localparam logic [8:0] COVER_STATE      = cover_of(10'sd9);
  localparam logic [8:0] COVER_STATE_NEXT = cover_of(10'sd4);

  logic [8:0] busy_cover;
  logic [8:0] candidate_cover;
  logic [8:0] candidate_cover_next;
  logic [8:0] issue_cover;

  // Three stages, the sequence number, the slot contents, then the values
  // derived from them
  logic [15:0]       candidate_seq_q;
  logic [1:0]        candidate_age;
  logic [15:0]       slot_seq;
  logic [ADDR_W-1:0] slot_start_q;
  logic [5:0]        slot_length_q;
  logic [8:0]        slot_fcs_q;
  logic              slot_due;
  logic [6:0]        slot_behind;

  assign candidate_slot = candidate_seq_q[SLOT_W-1:0];
  assign slot_behind    = 7'(write_seq[6:0] - candidate_seq_q[6:0]);

  always_ff @(posedge clk) begin
    candidate_seq_q <= candidate_from;

    slot_seq      <= candidate_seq_q;
    slot_start_q  <= slot_start[candidate_slot];
    slot_length_q <= slot_length[candidate_slot];
    slot_fcs_q    <= slot_fcs[candidate_slot];
    slot_due      <= (slot_behind != 7'd0 && !slot_behind[6]) || (slot_behind == 7'd0 && open_ready);

    candidate_pick       <= slot_seq;
    candidate_start      <= slot_start_q;
    candidate_length     <= slot_length_q;
    candidate_fcs        <= slot_fcs_q;
    candidate_fcs_next   <= $signed({1'b0, slot_fcs_q}) - 10'sd5;
    candidate_due        <= slot_due && sending;
    candidate_cover      <= cover_of($signed({1'b0, slot_fcs_q}));
    candidate_cover_next <= cover_of($signed({1'b0, slot_fcs_q}) - 10'sd5);

    if (rst || rewind_apply || pick_tlp)
      candidate_age <= 2'd0;
    else if (candidate_age != 2'd3)
      candidate_age <= candidate_age + 2'd1;
  end

  assign candidate_valid = candidate_age == 2'd3;

  // STATE frames carry the low 12 bits of each count, the fourth count zero
  logic [47:0] state_counts;

  assign state_counts = {12'd0, local_credit[43:32], local_credit[27:16], local_credit[11:0]};

  // The compares are registered on their own. They are a cycle late after a
  // STATE frame is picked, which the interval covers, because the timer
  // restarts then and holds the next change for 128 cycles.
  logic        state_changed;
  logic [15:0] accepted_since;
  logic        accepted_many;

  assign accepted_since = rx_ack_seq - ack_sent;

  always_ff @(posedge clk) begin
    state_changed <= state_counts[35:0] != credit_sent || rx_ack_seq != ack_sent
                  || rx_ack_serial != ack_sent_serial;
    accepted_many <= rx_ack_valid && state_sent_any && !accepted_since[15]
                  && accepted_since >= 16'(STATE_TLPS);
  end

  // Control frames are due from registered state, cleared when picked
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_due   <= 1'b0;
      state_due <= 1'b0;
    end else begin
      nak_due   <= sending && rx_nak_serial != nak_sent_serial && !pick_nak;
      state_due <= sending && !pick_state
                && (!state_sent_any || accepted_many || state_timer >= 10'(STATE_RESEND_CYCLES - 1)
                    || (state_changed && state_timer >= 10'(STATE_INTERVAL)));
    end
  end

  // ===========================================================================
  // Sender issue stage
  // ===========================================================================
  logic               issue_ram;
  logic               issue_frame;
  logic               issue_first;
  logic signed [9:0]  issue_fcs_rel;
  logic               issue_poison;
  logic               issue_broken;
  logic               issue_count;
  logic [39:0]        issue_symbol;
  logic [159:0]       pick_control;
  logic [39:0]        train_symbol;
  logic [39:0]        done_symbol;
  logic               control_due;

  assign done_symbol = {done_seq[7:0] ^ done_seq[15:8], done_seq, TRAIN_DONE_ID};
  assign control_due = send_retrain || nak_due || state_due;

  // The control frame of highest priority, chosen from registered flags
  // alone. It is only loaded when a control frame is picked. Control frames
  // carry a zero FCS place, filled in like any other frame.
  always_comb begin
    if (send_retrain)
      pick_control = {80'd0, LINK_IDLE, LINK_IDLE, LINK_EOF, 32'd0, 16'd0, START_RETRAIN};
    else if (nak_due)
      pick_control = {80'd0, LINK_IDLE, LINK_IDLE, LINK_EOF, 32'd0, rx_nak_seq, START_NAK};
    else
      pick_control = {40'd0, LINK_IDLE, LINK_EOF, 32'd0, state_counts, rx_ack_seq, START_STATE};
  end

  always_comb begin
    if (train_phase == 3'd0)
      train_symbol = TRAIN_MARK;
    else if (train_phase == 3'd1 && mode == MODE_DONE)
      train_symbol = done_symbol;
    else
      train_symbol = TRAIN_FILL;
  end

  // The replay buffer is read every cycle, at the next address of the frame
  // going out or at the start of the candidate, so the address does not
  // wait for the pick. A read that is not used does no harm.
  assign read_enable = 1'b1;
  assign read_addr   = busy ? next_addr : candidate_start;

  // Underrun of a frame sent while it is written. The symbol read at the
  // write address is stale, so the rest of the frame goes out with its
  // EOF and idles made up and its FCS spoiled, and the peer NAKs it.
  logic underrun;
  logic frame_broken;
  logic frame_first;

  assign underrun = busy && frame_is_tlp && next_addr == write_addr;

  assign issue_ram     = busy ? frame_is_tlp : pick_tlp;
  assign issue_frame   = busy || pick_any;
  assign issue_first   = !busy && pick_any;
  assign issue_poison  = busy && frame_is_tlp && slot_poison[frame_slot];
  assign issue_broken  = busy && frame_is_tlp && (frame_broken || underrun);
  assign issue_count   = busy && frame_is_tlp && frame_first;
  assign issue_fcs_rel = busy       ? fcs_rel
                       : pick_state ? 10'sd9
                       : pick_tlp   ? $signed({1'b0, candidate_fcs})
                       :              10'sd3;

  always_comb begin
    if (busy)
      issue_symbol = control_buffer[40*control_index +: 40];
    else if (!up)
      issue_symbol = train_symbol;
    else if (boundary && control_due)
      issue_symbol = pick_control[39:0];
    else
      issue_symbol = IDLE_WORD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy            <= 1'b0;
      send_seq        <= '0;
      high_seq        <= '0;
      frame_broken    <= 1'b0;
      ack_sent        <= '0;
      ack_sent_serial <= '0;
      nak_sent_serial <= '0;
      state_sent_any  <= 1'b0;
      credit_sent     <= '0;
      state_timer     <= '0;
      train_phase     <= '0;
    end else begin
      train_phase <= train_phase + 3'd1;
      if (state_timer != 10'h3FF)
        state_timer <= state_timer + 10'd1;

      if (rewind_apply)
        send_seq <= una;

      if (busy) begin
        if (frame_is_tlp)
          next_addr <= next_addr + 1'b1;
        control_index <= control_index + 2'd1;
        fcs_rel       <= fcs_rel - 10'sd5;
        remaining     <= remaining - 6'd1;
        if (underrun)
          frame_broken <= 1'b1;
        if (remaining == 6'd1) begin
          busy <= 1'b0;
          if (frame_is_tlp) begin
            send_seq <= frame_seq_next;
            if (frame_first)
              high_seq <= high_seq + 16'd1;
          end
        end
      end else if (pick_any) begin
        busy          <= 1'b1;
        control_index <= 2'd1;
        frame_is_tlp  <= pick_tlp;
        frame_broken  <= 1'b0;
        if (pick_state) begin
          remaining <= 6'd2;
          fcs_rel   <= 10'sd4;
        end else if (pick_tlp) begin
          remaining <= candidate_length - 6'd1;
          fcs_rel   <= candidate_fcs_next;
        end else begin
          remaining <= 6'd1;
          fcs_rel   <= -10'sd2;
        end
      end

      // Loaded in every cycle between frames, so the pick is not its enable
      if (!busy)
        control_buffer <= pick_control;

      if (pick_nak)
        nak_sent_serial <= rx_nak_serial;
      if (pick_state) begin
        ack_sent        <= rx_ack_seq;
        ack_sent_serial <= rx_ack_serial;
        credit_sent     <= state_counts[35:0];
        state_sent_any  <= 1'b1;
        state_timer     <= '0;
      end
      if (pick_tlp) begin
        frame_slot     <= candidate_pick[SLOT_W-1:0];
        frame_seq_next <= candidate_pick + 16'd1;
        frame_first    <= candidate_pick == high_seq;
        next_addr      <= candidate_start + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Symbol pipeline
  // ===========================================================================
  // The FCS is computed as the symbols leave, so the replay buffer holds no
  // FCS and a poisoned frame needs no second copy. The CRC loop always takes
  // five bytes, with the bytes outside the covered range set to zero. A
  // leading zero byte is absorbed by starting from the register value one
  // zero byte before all ones, and trailing zero bytes are undone afterwards
  // outside the loop.
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] zero_step(input logic [31:0] value, input int bits);
    zero_step = value;
    for (int i = 0; i < bits; i++)
      zero_step = zero_step[0] ? (zero_step >> 1) ^ POLY : (zero_step >> 1);
  endfunction

  function automatic logic [31:0] zero_unstep(input logic [31:0] value, input int bits);
    zero_unstep = value;
    for (int i = 0; i < bits; i++)
      zero_unstep = {zero_unstep[30:0] ^ (zero_unstep[31] ? POLY[30:0] : 31'd0), zero_unstep[31]};
  endfunction

  function automatic logic [1023:0] undo_matrix(input int bytes);
    logic [31:0] column;
    undo_matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = zero_unstep(32'd1 << j, 8 * bytes);
      for (int i = 0; i < 32; i++)
        undo_matrix[32*i + j] = column[i];
    end
  endfunction

  localparam logic [31:0] CRC_START_AHEAD = zero_step(32'hFFFF_FFFF, 40);

  // Issue register, with the RAM read in flight
  logic              t1_ram;
  logic [39:0]       t1_symbol;
  logic [4:0]        t1_cover;
  logic              t1_first;
  logic              t1_update;
  logic [2:0]        t1_zeros;
  logic              t1_frame;
  logic signed [9:0] t1_fcs_rel;
  logic              t1_poison;
  logic              t1_broken;
  logic              t1_count;
  logic              t1_pick;


  always_ff @(posedge clk) begin
    if (busy)
      busy_cover <= cover_of(fcs_rel - 10'sd5);
    else if (pick_retrain || pick_nak)
      busy_cover <= COVER_SHORT_NEXT;
    else if (pick_state)
      busy_cover <= COVER_STATE_NEXT;
    else
      busy_cover <= candidate_cover_next;
  end

  always_comb begin
    issue_cover = '0;
    if (busy)
      issue_cover = busy_cover;
    else if (pick_retrain || pick_nak)
      issue_cover = COVER_SHORT;
    else if (pick_state)
      issue_cover = COVER_STATE;
    else if (pick_tlp)
      issue_cover = candidate_cover;
  end

  always_ff @(posedge clk) begin
    t1_ram     <= issue_ram;
    t1_symbol  <= issue_symbol;
    t1_first   <= issue_first;
    t1_frame   <= issue_frame;
    t1_fcs_rel <= issue_fcs_rel;
    t1_poison  <= issue_poison;
    t1_broken  <= issue_broken;
    t1_count   <= issue_count;
    t1_pick    <= pick_tlp;
    t1_update  <= issue_cover[8];
    t1_zeros   <= issue_cover[7:5];
    t1_cover   <= issue_cover[4:0];
  end

  // RAM data registered
  logic              t2_ram;
  logic [39:0]       t2_ram_data;
  logic [39:0]       t2_symbol;
  logic [4:0]        t2_cover;
  logic              t2_first;
  logic              t2_update;
  logic [2:0]        t2_zeros;
  logic              t2_frame;
  logic signed [9:0] t2_fcs_rel;
  logic              t2_poison;
  logic              t2_broken;
  logic              t2_count;

  always_ff @(posedge clk) begin
    t2_ram     <= t1_ram;
    t2_ram_data <= read_data;
    t2_symbol  <= t1_symbol;
    t2_cover   <= t1_cover;
    t2_first   <= t1_first;
    t2_update  <= t1_update;
    t2_zeros   <= t1_zeros;
    t2_frame   <= t1_frame;
    t2_fcs_rel <= t1_fcs_rel;
    t2_poison  <= t1_poison;
    t2_broken  <= t1_broken;
    t2_count   <= t1_count || (t1_pick && frame_first);
  end

  // Symbol chosen and masked to the covered bytes
  logic [39:0]       t3_symbol;
  logic [39:0]       t3_masked;
  logic              t3_first;
  logic              t3_update;
  logic [2:0]        t3_zeros;
  logic              t3_frame;
  logic signed [9:0] t3_fcs_rel;
  logic              t3_poison;
  logic              t3_broken;
  logic              t3_count;
  logic [39:0]       t2_chosen;

  assign t2_chosen = t2_ram ? t2_ram_data : t2_symbol;

  always_ff @(posedge clk) begin
    t3_symbol  <= t2_chosen;
    for (int b = 0; b < 5; b++)
      t3_masked[8*b +: 8] <= t2_cover[b] ? t2_chosen[8*b +: 8] : 8'h00;
    t3_first   <= t2_first;
    t3_update  <= t2_update;
    t3_zeros   <= t2_zeros;
    t3_frame   <= t2_frame;
    t3_fcs_rel <= t2_fcs_rel;
    t3_poison  <= t2_poison;
    t3_broken  <= t2_broken;
    t3_count   <= t2_count;
  end

  // Data part of the CRC step
  logic [31:0]       data_term;
  logic [31:0]       t4_data_term;
  logic [39:0]       t4_symbol;
  logic              t4_first;
  logic              t4_update;
  logic [2:0]        t4_zeros;
  logic              t4_frame;
  logic signed [9:0] t4_fcs_rel;
  logic              t4_poison;
  logic              t4_broken;
  logic              t4_count;

  hlink_crc32 #(.BYTES(5)) data_crc (
    .crc_in  (32'd0),
    .data    (t3_masked),
    .count   (3'd5),
    .crc_out (data_term)
  );

  always_ff @(posedge clk) begin
    t4_data_term <= data_term;
    t4_symbol    <= t3_symbol;
    t4_first     <= t3_first;
    t4_update    <= t3_update;
    t4_zeros     <= t3_zeros;
    t4_frame     <= t3_frame;
    t4_fcs_rel   <= t3_fcs_rel;
    t4_poison    <= t3_poison;
    t4_broken    <= t3_broken;
    t4_count     <= t3_count;
  end

  // CRC loop
  logic [31:0]       crc;
  logic [31:0]       crc_ahead;
  logic [2:0]        crc_zeros;
  logic [39:0]       t5_symbol;
  logic              t5_frame;
  logic signed [9:0] t5_fcs_rel;
  logic              t5_poison;
  logic              t5_broken;
  logic              t5_count;

  hlink_crc32 #(.BYTES(5)) state_crc (
    .crc_in  (crc),
    .data    (40'd0),
    .count   (3'd5),
    .crc_out (crc_ahead)
  );

  always_ff @(posedge clk) begin
    if (t4_update) begin
      crc       <= (t4_first ? CRC_START_AHEAD : crc_ahead) ^ t4_data_term;
      crc_zeros <= t4_zeros;
    end
    t5_symbol  <= t4_symbol;
    t5_frame   <= t4_frame;
    t5_fcs_rel <= t4_fcs_rel;
    t5_poison  <= t4_poison;
    t5_broken  <= t4_broken;
    t5_count   <= t4_count;
  end

  // Trailing zero bytes undone
  logic [31:0]       undone [5];
  logic [31:0]       fcs_raw;
  logic [39:0]       t6_symbol;
  logic              t6_frame;
  logic signed [9:0] t6_fcs_rel;
  logic              t6_poison;
  logic              t6_broken;
  logic              t6_count;

  assign undone[0] = crc;
  for (genvar k = 1; k < 5; k++) begin : g_undo
    localparam logic [1023:0] UNDO = undo_matrix(k);
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign undone[k][i] = ^(UNDO[32*i +: 32] & crc);
    end
  end

  always_ff @(posedge clk) begin
    fcs_raw    <= (crc_zeros <= 3'd4) ? undone[crc_zeros[2:0]] : crc;
    t6_symbol  <= t5_symbol;
    t6_frame   <= t5_frame;
    t6_fcs_rel <= t5_fcs_rel;
    t6_poison  <= t5_poison;
    t6_broken  <= t5_broken;
    t6_count   <= t5_count;
  end

  // ===========================================================================
  // FCS insert
  // ===========================================================================
  // A poisoned frame carries the FCS inverted once more, which is the CRC
  // register itself. A broken frame has a bit of every FCS byte flipped, so
  // it matches neither residue.
  logic [31:0] fcs;
  logic [39:0] inserted;

  assign fcs = (t6_poison ? fcs_raw : ~fcs_raw) ^ (t6_broken ? 32'h0101_0101 : 32'd0);

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      logic signed [9:0] position;
      position = $signed(10'(b)) - t6_fcs_rel;
      if (t6_frame && position >= 10'sd0 && position <= 10'sd3)
        inserted[8*b +: 8] = fcs[8*position[1:0] +: 8];
      else if (t6_broken && position == 10'sd4)
        inserted[8*b +: 8] = LINK_EOF;
      else if (t6_broken && position > 10'sd4)
        inserted[8*b +: 8] = LINK_IDLE;
      else
        inserted[8*b +: 8] = t6_symbol[8*b +: 8];
    end
  end

  // The gearing takes the first word on the divider's first edge, before any
  // reset can reach this register, so it starts at its reset value.
  initial symbol = IDLE_WORD;

  // Wire bytes of new TLP frames, counted as each symbol leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol        <= IDLE_WORD;
      session_bytes <= '0;
    end else begin
      symbol <= inserted;
      if (t6_count)
        session_bytes <= session_bytes + 24'd5;
    end
  end

endmodule
