// =============================================================================
// hlink_rx_link.sv : link receive deframing, CRC and sequence check
// =============================================================================
module hlink_rx_link
  import rnic_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [39:0]  symbol,
  input  logic         aligned,
  input  logic         mode_up,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [67:0]  out_data,

  output logic         peer_ack_valid,
  output logic [15:0]  peer_ack_seq,
  output logic [3:0]   peer_nak_serial,
  output logic [15:0]  peer_nak_seq,
  output logic         peer_credit_valid,
  output logic [63:0]  peer_credit,

  output logic         rx_ack_valid,
  output logic [15:0]  rx_ack_seq,
  output logic [3:0]   rx_ack_serial,
  output logic [3:0]   rx_nak_serial,
  output logic [15:0]  rx_nak_seq,

  output logic         peer_done,
  output logic [15:0]  peer_last_seq,
  output logic         peer_retrain
);

  // ===========================================================================
  // Constants
  // ===========================================================================
  // Running the CRC over the received FCS as well leaves a fixed residue. A
  // poisoned frame carries the register value itself, which leaves zero,
  // and zero stays zero when trailing zero bytes are stepped in.
  localparam logic [31:0] RESIDUE_GOOD   = 32'hDEBB_20E3;
  localparam logic [31:0] RESIDUE_POISON = 32'h0000_0000;
  localparam int          MAX_PAYLOAD    = 4096;
  localparam logic [12:0] EOF_UNKNOWN    = 13'h1FFF;

  // ===========================================================================
  // Input register
  // ===========================================================================
  logic [39:0] sym;
  logic        sym_valid;

  // Byte decodes of each symbol are registered with it. For a TLP start
  // that is the EOF position relative to the next symbol, known from the
  // type alone except for MWR and CPLD, whose length arrives in symbol 1.
  logic        sym_sof;
  logic        sym_tlp;
  logic        sym_mark;
  logic        sym_state;
  logic        sym_variable;
  logic [4:0]  sym_first_rel;

  always_ff @(posedge clk) begin
    sym          <= symbol;
    sym_valid    <= aligned && !rst;
    sym_sof      <= symbol[7:0] == START_TLP || symbol[7:0] == START_STATE || symbol[7:0] == START_NAK ||
                    symbol[7:0] == START_RETRAIN;
    sym_tlp      <= symbol[7:0] == START_TLP;
    sym_mark     <= symbol == TRAIN_MARK;
    sym_state    <= symbol[7:0] == START_STATE;
    sym_variable <= symbol[27:24] == PKT_MWR || symbol[27:24] == PKT_CPLD;
    sym_first_rel <= 5'(6 + header_part_bytes(symbol[27:24]));
  end

  // ===========================================================================
  // Frame tracking
  // ===========================================================================
  logic        in_frame;
  logic [7:0]  frame_type;
  logic        frame_is_tlp;
  logic        frame_variable;
  logic [15:0] frame_seq;
  logic [2:0]  sym_index;
  logic [12:0] eof_rel;
  logic [3:0]  tlp_type;
  logic        forward;
  logic        overflow;
  logic [31:0] crc;
  logic [159:0] capture;

  logic [15:0] expected;
  logic [15:0] expected_plus;
  logic        nak_armed;

  logic        sof_here;
  logic        eof_here;
  logic        eof_is_here;
  logic [2:0]  eof_index;
  logic [2:0]  tlp_count;
  logic        tlp_count_end;
  logic [2:0]  tlp_bytes;
  logic        tlp_last;
  logic [12:0] length_field;
  logic [12:0] payload;
  logic        length_bad;
  logic        frame_abort;

  assign sof_here   = sym_valid && !in_frame && sym_sof;
  assign eof_here   = in_frame && eof_is_here;

  // Payload length from TLP bytes 2 and 3, the first two bytes of symbol 1.
  // The EOF position of symbol 2 is worked out from it at once, because a
  // short MWR or CPLD ends its TLP bytes in symbol 2.
  logic [12:0] payload_held;
  logic [2:0]  variable_base;

  assign length_field  = {sym[12:8], sym[7:0]};
  assign payload       = frame_variable ? length_field : 13'd0;
  assign variable_base = (tlp_type == PKT_MWR) ? 3'd7 : 3'd5;

  always_ff @(posedge clk) begin
    if (sym_index == 3'd1) begin
      payload_held <= payload;
      length_bad   <= payload > 13'(MAX_PAYLOAD);
    end
  end

  // Position of EOF in the next symbol, and what it means for that symbol.
  // The decode is registered with the position, so the symbol's own cycle
  // starts from flags.
  logic [12:0] eof_rel_next;
  logic [2:0]  tlp_end_next;

  always_comb begin
    if (!in_frame) begin
      eof_rel_next = !sym_tlp ? (sym_state ? 13'd8 : 13'd2) : sym_variable ? EOF_UNKNOWN : 13'(sym_first_rel);
    end else if (frame_variable && sym_index == 3'd1) begin
      eof_rel_next = 13'(variable_base) + length_field;
    end else begin
      eof_rel_next = eof_rel - 13'd5;
    end
  end

  // The decode of the next position is worked out from the present one or
  // from the payload length, without waiting for the add
  logic       next_below_5;
  logic       next_below_10;
  logic [2:0] next_low;

  always_comb begin
    if (!in_frame) begin
      next_below_5  = !sym_tlp && !sym_state;
      next_below_10 = !sym_tlp || (!sym_variable && sym_first_rel < 5'd10);
      next_low      = !sym_tlp ? (sym_state ? 3'd0 : 3'd2) : sym_first_rel[2:0];
    end else if (frame_variable && sym_index == 3'd1) begin
      next_below_5  = 1'b0;
      next_below_10 = length_field[12:3] == '0 && length_field[2:0] < ((tlp_type == PKT_MWR) ? 3'd3 : 3'd5);
      next_low      = length_field[2:0] + variable_base;
    end else begin
      next_below_5  = eof_rel[12:4] == '0 && eof_rel[3:0] < 4'd10;
      next_below_10 = eof_rel[12:4] == '0 && eof_rel[3:0] < 4'd15;
      next_low      = eof_rel[2:0] - 3'd5;
    end
  end

  assign tlp_end_next = next_low - 3'd4;

  always_ff @(posedge clk) begin
    eof_rel     <= eof_rel_next;
    eof_is_here <= next_below_5;
    eof_index   <= next_low;
    if (!next_below_10) begin
      tlp_count     <= 3'd5;
      tlp_count_end <= 1'b0;
    end else if (!next_below_5) begin
      tlp_count     <= tlp_end_next;
      tlp_count_end <= 1'b1;
    end else begin
      tlp_count     <= 3'd0;
      tlp_count_end <= 1'b0;
    end
  end

  // Payload bytes in this symbol, ending four bytes before EOF. The payload
  // of an MWR starts at byte 3 of symbol 2 and that of a CPLD at byte 1.
  logic [2:0] payload_skip;
  logic       payload_first;

  assign payload_skip  = (tlp_type == PKT_MWR) ? 3'd3 : 3'd1;
  assign payload_first = sym_index == 3'd2;

  always_comb begin
    tlp_bytes = 3'd0;
    tlp_last  = 1'b0;
    if (in_frame && frame_variable && payload_held != '0 && sym_index >= 3'd2) begin
      tlp_bytes = payload_first ? tlp_count - payload_skip : tlp_count;
      tlp_last  = tlp_count_end;
    end
  end

  // ===========================================================================
  // CRC from the start byte to the end of the FCS
  // ===========================================================================
  // Every update takes five bytes, with the bytes outside the frame set to
  // zero. k trailing zero bytes leave the residue stepped by k zero bytes, so
  // the check compares against one of five residues instead of undoing them.
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] zero_step(input logic [31:0] value, input int bits);
    zero_step = value;
    for (int i = 0; i < bits; i++)
      zero_step = zero_step[0] ? (zero_step >> 1) ^ POLY : (zero_step >> 1);
  endfunction

  function automatic logic [159:0] residues(input logic [31:0] value);
    for (int k = 0; k < 5; k++)
      residues[32*k +: 32] = zero_step(value, 8 * k);
  endfunction

  localparam logic [31:0]  CRC_START_AHEAD = zero_step(32'hFFFF_FFFF, 40);
  localparam logic [159:0] GOOD_RESIDUES   = residues(RESIDUE_GOOD);

  logic [39:0] crc_masked;
  logic        crc_update;
  logic [31:0] crc_ahead;
  logic [31:0] crc_data_term;
  logic [31:0] crc_next;
  logic [2:0]  crc_zeros;

  // Byte mask, update and zero count of a frame symbol are decoded with the
  // EOF position, a cycle ahead
  logic [4:0] frame_mask;
  logic       frame_update;
  logic [2:0] frame_zeros;
  logic [4:0] crc_mask;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++)
      frame_mask[b] <= !next_below_5 || 3'(b) < next_low;
    frame_update <= !(next_below_5 && next_low == 3'd0);
    frame_zeros  <= (next_below_5 && next_low != 3'd0) ? 3'd5 - next_low : 3'd0;
  end

  assign crc_mask   = in_frame ? frame_mask : 5'b11111;
  assign crc_update = !in_frame || frame_update;
  assign crc_zeros  = in_frame ? frame_zeros : 3'd0;

  always_comb begin
    for (int b = 0; b < 5; b++)
      crc_masked[8*b +: 8] = crc_mask[b] ? sym[8*b +: 8] : 8'h00;
  end

  hlink_crc32 #(.BYTES(5)) state_crc (
    .crc_in  (crc),
    .data    (40'd0),
    .count   (3'd5),
    .crc_out (crc_ahead)
  );

  hlink_crc32 #(.BYTES(5)) data_crc (
    .crc_in  (32'd0),
    .data    (crc_masked),
    .count   (3'd5),
    .crc_out (crc_data_term)
  );

  assign crc_next = crc_update ? ((in_frame ? crc_ahead : CRC_START_AHEAD) ^ crc_data_term) : crc;

  // ===========================================================================
  // Unpacker, payload bytes to 64-bit beats
  // ===========================================================================
  // The unpacker works one cycle behind the frame tracking, from registered
  // inputs. The last beat of a TLP is held until the CRC verdict, so its end
  // marker carries the verdict. Beats never meet the verdict in one cycle,
  // because the FCS and EOF follow the last TLP byte. The header beats are
  // built apart from the payload (below).
  logic        unpack_valid;
  logic        unpack_sof;
  logic        unpack_last;
  logic [2:0]  unpack_bytes;
  logic [39:0] unpack_in;
  logic [95:0] unpack_buffer;
  logic [3:0]  unpack_count;
  logic [95:0] unpack_merged;
  logic [95:0] unpack_merged_masked;
  logic [3:0]  unpack_total;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [63:0] final_data;
  logic        beat_lost;

  // Whether a beat fills (8 bytes or more) or overflows (more than 8), for
  // every count the buffer can hold, so the decision is a lookup on the
  // count rather than an add and a compare
  logic [7:0]  fill_at;
  logic [7:0]  over_at;
  logic [2:0]  unpack_base;
  logic        unpack_full;
  logic        unpack_over;

  always_ff @(posedge clk) begin
    unpack_valid <= !rst && tlp_bytes != 3'd0;
    unpack_sof   <= payload_first;
    unpack_last  <= tlp_last;
    unpack_bytes <= tlp_bytes;
    unpack_in    <= !payload_first ? sym : (tlp_type == PKT_MWR) ? {24'd0, sym[39:24]} : {8'd0, sym[39:8]};
    for (int c = 0; c < 8; c++) begin
      fill_at[c] <= 4'(tlp_bytes) >= 4'(8 - c);
      over_at[c] <= 4'(tlp_bytes) > 4'(8 - c);
    end
  end

  assign unpack_base = unpack_sof ? 3'd0 : unpack_count[2:0];
  assign unpack_full = fill_at[unpack_base];
  assign unpack_over = over_at[unpack_base];

  assign unpack_merged = (unpack_sof ? 96'd0 : unpack_buffer)
                       | ({56'd0, unpack_in} << (8 * (unpack_sof ? 4'd0 : unpack_count)));
  assign unpack_total  = (unpack_sof ? 4'd0 : unpack_count) + {1'b0, unpack_bytes};

  always_comb begin
    for (int b = 0; b < 12; b++)
      if (4'(b) >= unpack_total)
        unpack_merged_masked[8*b +: 8] = 8'h00;
      else
        unpack_merged_masked[8*b +: 8] = unpack_merged[8*b +: 8];
  end

  // ===========================================================================
  // Header beats
  // ===========================================================================
  // The link header holds beat 0 bits 31:0 and then the part that its type
  // uses. Both beats are rebuilt with every other bit zero. Beat 0 leaves
  // three cycles after the start symbol and beat 1 of an MWR or CPLD one
  // cycle later, ahead of the first payload beat. Beat 1 of any other type
  // is the last beat and waits for the verdict.
  logic [159:0] head_now;
  logic [63:0]  header_beat0;
  logic [63:0]  header_beat1;
  logic         header_valid;
  logic         header_sop;
  logic [63:0]  header_data;
  logic [63:0]  header_next;
  logic         header_next_due;
  logic [63:0]  final_header;

  always_comb begin
    head_now = capture;
    case (sym_index)
      3'd1:    head_now[79:40]   = sym;
      3'd2:    head_now[119:80]  = sym;
      3'd3:    head_now[159:120] = sym;
      default: ;
    endcase
  end

  // Link header byte k is frame byte 3 + k
  always_comb begin
    header_beat0 = {32'd0, head_now[55:24]};
    header_beat1 = '0;
    case (tlp_type)
      PKT_MWR, PKT_MRD:      header_beat1 = {16'd0, head_now[103:56]};
      PKT_CPLD:              header_beat0 = head_now[87:24];
      PKT_REGWR, PKT_REGCPL: begin
        header_beat0 = {16'd0, head_now[71:24]};
        header_beat1 = head_now[135:72];
      end
      PKT_REGRD:             header_beat0 = {16'd0, head_now[71:24]};
      PKT_INVAL, PKT_RETIRE: header_beat1 = {32'd0, head_now[87:56]};
      default:               header_beat1 = head_now[135:72];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid    <= 1'b0;
      header_next_due <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      if (in_frame && frame_is_tlp && sym_index == 3'd2) begin
        header_valid    <= 1'b1;
        header_sop      <= 1'b1;
        header_data     <= header_beat0;
        header_next     <= header_beat1;
        header_next_due <= frame_variable && payload_held != '0;
      end else if (header_next_due) begin
        header_valid    <= 1'b1;
        header_sop      <= 1'b0;
        header_data     <= header_next;
        header_next_due <= 1'b0;
      end
    end
    if (in_frame && frame_is_tlp && (sym_index == 3'd2 || sym_index == 3'd3))
      final_header <= header_beat1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && header_valid && beat_valid)
      $error("hlink_rx_link: header beat and payload beat in one cycle");
`endif

  assign beat_lost = (beat_valid || header_valid) && forward && !out_ready;

  // ===========================================================================
  // Verdict stages
  // ===========================================================================
  // The FCS residue is compared one cycle after EOF, and the frame is judged
  // one cycle later. A frame that starts while the previous TLP is still
  // being judged assumes that TLP is accepted, and loses its forwarding if
  // it is not.
  logic        close_valid;
  logic [7:0]  close_type;
  logic [15:0] close_seq;
  logic        close_eof_ok;
  logic [31:0] close_crc;
  logic [2:0]  close_zeros;
  logic        close_forward;
  logic        close_overflow;
  logic        close_payload;
  logic [63:0] close_capture;

  logic        end_valid;
  logic [7:0]  end_type;
  logic [15:0] end_seq;
  logic        end_forward;
  logic        end_overflow;
  logic        end_payload;
  logic        verdict_good;
  logic        verdict_poison;
  logic [63:0] end_capture;

  logic        final_write;
  logic        accept;
  logic        nak_request;
  logic        duplicate;
  logic        seq_behind;
  logic        pending_forward;
  logic        forward_assumed;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid      <= close_valid;
      end_type       <= close_type;
      end_seq        <= close_seq;
      end_forward    <= close_forward;
      end_overflow   <= close_overflow || beat_lost;
      end_payload    <= close_payload;
      end_capture    <= close_capture;
      verdict_good   <= close_eof_ok && close_zeros <= 3'd4
                     && close_crc == GOOD_RESIDUES[32*close_zeros +: 32];
      verdict_poison <= close_eof_ok && close_crc == RESIDUE_POISON && close_type == START_TLP;
    end
  end

  assign pending_forward = close_valid && close_type == START_TLP && close_forward && !close_overflow;
  assign final_write     = end_valid && end_type == START_TLP && end_forward && !end_overflow;
  assign accept          = final_write && (verdict_good || verdict_poison) && out_ready && mode_up;
  assign seq_behind      = 16'(end_seq - expected) >= 16'h8000;
  assign duplicate       = end_valid && end_type == START_TLP && verdict_good && !end_forward && seq_behind;

  always_comb begin
    nak_request = 1'b0;
    if (end_valid && end_type == START_TLP) begin
      if (end_forward && !accept)
        nak_request = 1'b1;
      if (!end_forward && !(verdict_good && seq_behind))
        nak_request = 1'b1;
    end
    if (end_valid && !verdict_good && !verdict_poison)
      nak_request = 1'b1;
    if (frame_abort)
      nak_request = 1'b1;
    if (!mode_up)
      nak_request = 1'b0;
  end

  // ===========================================================================
  // Receive FIFO write
  // ===========================================================================
  always_comb begin
    out_valid = 1'b0;
    out_data  = header_valid ? {3'b000, header_sop, header_data} : {4'b0000, beat_data};
    if ((beat_valid || header_valid) && forward && !overflow) begin
      out_valid = 1'b1;
    end else if (final_write) begin
      // A good frame that is not accepted (the link leaving the up mode
      // while the pipeline still holds it, when the clock returns after a
      // drop) is written bad, so the class buffers never execute a packet
      // that the DONE report does not count.
      out_valid = 1'b1;
      out_data  = {verdict_poison && accept, !(verdict_good && accept), 1'b1, 1'b0,
                   end_payload ? final_data : final_header};
    end
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================
  assign frame_abort = in_frame && frame_is_tlp && sym_index == 3'd2 && length_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      forward     <= 1'b0;
      overflow    <= 1'b0;
      close_valid <= 1'b0;
      sym_index   <= '0;
    end else begin
      close_valid <= 1'b0;

      if (beat_lost)
        overflow <= 1'b1;
      if (frame_abort || (forward_assumed && end_valid && !accept))
        forward <= 1'b0;
      if (end_valid)
        forward_assumed <= 1'b0;

      if (sof_here) begin
        in_frame   <= 1'b1;
        frame_type <= sym[7:0];
        frame_is_tlp <= sym_tlp;
        frame_variable <= sym_tlp && sym_variable;
        frame_seq  <= sym[23:8];
        tlp_type   <= sym[27:24];
        sym_index  <= 3'd1;
        crc        <= crc_next;
        forward    <= mode_up && sym_tlp
                   && ((pending_forward || accept) ? sym[23:8] == expected_plus : sym[23:8] == expected);
        forward_assumed <= pending_forward;
        overflow   <= 1'b0;
        capture    <= {120'd0, sym};
      end else if (in_frame) begin
        crc <= crc_next;
        if (sym_index != 3'd4)
          sym_index <= sym_index + 3'd1;
        if (sym_index != 3'd4)
          capture <= head_now;

        // An abort only happens in symbol 2, where only a REGRD, which has
        // no length to check, ends
        if (frame_abort || eof_here)
          in_frame <= 1'b0;
        if (eof_here) begin
          close_valid    <= 1'b1;
          close_type     <= frame_type;
          close_seq      <= frame_seq;
          close_eof_ok   <= sym[8*eof_index +: 8] == LINK_EOF;
          close_crc      <= crc_next;
          close_zeros    <= crc_zeros;
          close_forward  <= forward && !(forward_assumed && end_valid && !accept);
          close_overflow <= overflow || beat_lost;
          close_payload  <= frame_variable && payload_held != '0;
          close_capture  <= head_now[71:8];
        end
      end

    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid   <= 1'b0;
      unpack_count <= '0;
    end else begin
      beat_valid <= 1'b0;
      if (unpack_valid) begin
        if (unpack_last && !unpack_over) begin
          final_data   <= unpack_merged_masked[63:0];
          unpack_count <= '0;
        end else if (unpack_full) begin
          beat_valid   <= 1'b1;
          beat_data    <= unpack_merged_masked[63:0];
          if (unpack_last) begin
            final_data   <= {32'd0, unpack_merged_masked[95:64]};
            unpack_count <= '0;
          end else begin
            unpack_buffer <= {64'd0, unpack_merged_masked[95:64]};
            unpack_count  <= unpack_total - 4'd8;
          end
        end else begin
          unpack_buffer <= unpack_merged_masked;
          unpack_count  <= unpack_total;
        end
      end
    end
  end

  // ===========================================================================
  // Sequence, acknowledge and NAK
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      expected      <= '0;
      expected_plus <= 16'd1;
      nak_armed     <= 1'b1;
      rx_ack_valid  <= 1'b0;
      rx_ack_serial <= '0;
      rx_nak_serial <= '0;
      rx_nak_seq    <= '0;
    end else begin
      if (accept) begin
        expected      <= expected_plus;
        expected_plus <= expected_plus + 16'd1;
        nak_armed    <= 1'b1;
        rx_ack_valid <= 1'b1;
      end else if (nak_request && nak_armed) begin
        rx_nak_serial <= rx_nak_serial + 4'd1;
        rx_nak_seq    <= expected;
        nak_armed     <= 1'b0;
      end
      if (duplicate)
        rx_ack_serial <= rx_ack_serial + 4'd1;
    end
  end

  assign rx_ack_seq = expected - 16'd1;

  // ===========================================================================
  // Peer STATE, NAK and retrain
  // ===========================================================================
  logic [1:0] mark_count;
  logic       peer_up_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_ack_valid    <= 1'b0;
      peer_ack_seq      <= '0;
      peer_nak_serial   <= '0;
      peer_nak_seq      <= '0;
      peer_credit_valid <= 1'b0;
      peer_credit       <= '0;
      peer_retrain      <= 1'b0;
      mark_count        <= '0;
      peer_up_seen      <= 1'b0;
    end else begin
      if (end_valid && verdict_good)
        peer_up_seen <= 1'b1;

      if (end_valid && verdict_good) begin
        case (end_type)
          START_STATE: begin
            peer_ack_valid    <= 1'b1;
            peer_ack_seq      <= end_capture[15:0];
            peer_credit_valid <= 1'b1;
            for (int c = 0; c < 4; c++)
              peer_credit[16*c +: 16] <= peer_credit[16*c +: 16]
                                       + 16'(12'(end_capture[16 + 12*c +: 12] - peer_credit[16*c +: 12]));
          end
          START_NAK: begin
            peer_nak_serial <= peer_nak_serial + 4'd1;
            peer_nak_seq    <= end_capture[15:0];
          end
          START_RETRAIN: peer_retrain <= 1'b1;
          default: ;
        endcase
      end

      // Marks after the first good frame mean that the peer has dropped the
      // link. Marks before it are the tail of the peer's own DONE symbols.
      if (mode_up && peer_up_seen && sym_valid && !in_frame && sym_mark) begin
        if (mark_count == 2'd1)
          peer_retrain <= 1'b1;
        else
          mark_count <= mark_count + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Training done from the peer
  // ===========================================================================
  // Two DONE symbols with the same sequence number and a good check byte are
  // needed, because a single symbol has no CRC.
  logic        done_candidate;
  logic [15:0] done_value;
  logic        done_symbol;

  assign done_symbol = sym_valid && !mode_up && sym[15:0] == TRAIN_DONE_ID
                    && sym[39:32] == (sym[23:16] ^ sym[31:24]);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_candidate <= 1'b0;
      done_value     <= '0;
      peer_done      <= 1'b0;
      peer_last_seq  <= '0;
    end else if (done_symbol && !peer_done) begin
      done_candidate <= 1'b1;
      done_value     <= sym[31:16];
      if (done_candidate && done_value == sym[31:16]) begin
        peer_done     <= 1'b1;
        peer_last_seq <= sym[31:16];
      end
    end
  end

endmodule
