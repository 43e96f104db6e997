// =============================================================================
// transport_rx.sv : transport receive, node frames to host writes
// =============================================================================
module transport_rx
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // ---------------------------------------------------------------------------
  // MAC receive
  // ---------------------------------------------------------------------------
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [2:0]   rx_bytes,
  input  logic         rx_error,

  // ---------------------------------------------------------------------------
  // Registers and status
  // ---------------------------------------------------------------------------
  input  logic [47:0]  port_mac,
  input  logic         conn_ctrl_write,
  input  logic [31:0]  conn_ctrl,
  input  logic         link_up,
  input  logic         link_down,
  input  logic         flush,
  input  logic         tick_us,

  // ---------------------------------------------------------------------------
  // Receive mover
  // ---------------------------------------------------------------------------
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [31:0]  cmd_key,
  output logic [47:0]  cmd_va,
  output logic [15:0]  cmd_len,
  output logic [15:0]  cmd_tag,

  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [63:0]  pay_data,
  output logic         pay_last,
  output logic [2:0]   pay_bytes,

  input  logic         done_valid,
  input  logic [2:0]   done_status,
  input  logic [15:0]  done_tag,
  input  logic [15:0]  done_passed_count,

  input  logic [15:0]  tx_acked_count,
  input  logic [15:0]  host_accepted_count,
  input  logic         host_accepted_valid,

  // ---------------------------------------------------------------------------
  // Acknowledges received from the node
  // ---------------------------------------------------------------------------
  output logic         node_ack_valid,
  output logic [5:0]   node_ack_conn,
  output logic [23:0]  node_ack_psn,
  output logic         node_nak_valid,
  output logic         node_reply_valid,
  output logic [23:0]  node_reply_psn,
  output logic [7:0]   node_reply_tag,

  // ---------------------------------------------------------------------------
  // Acknowledges owed to the node
  // ---------------------------------------------------------------------------
  output logic         control_valid,
  input  logic         control_take,
  output logic         control_nak,
  output logic [5:0]   control_conn,
  output logic [23:0]  control_psn,

  input  logic [5:0]   piggy_conn,
  output logic         piggy_valid,
  output logic [23:0]  piggy_psn,
  input  logic         piggy_take,

  // ---------------------------------------------------------------------------
  // Receive completions
  // ---------------------------------------------------------------------------
  output logic         rcpl_valid,
  input  logic         rcpl_ready,
  output logic [127:0] rcpl_entry
);

  localparam int ACK_SLOTS    = 4;
  localparam int PENDING_LOG2 = 4;
  localparam int PAYLOAD_LOG2 = 9;
  localparam int SHORT_BYTES  = 22;

  // An owed ack waits this long for a data frame to carry it before a
  // standalone ACK is sent. A maximum frame takes 12.3 us on the wire, so
  // sends of any size carry the acks of their own connection.
  localparam int ACK_DELAY_US = SIM_SHORT ? 2 : 16;

  // A command is never offered in the cycle of a drop, when the mover
  // aborts and takes nothing.
  logic cmd_pending;

  assign cmd_valid = cmd_pending && !flush;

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
  // Connection table
  // ===========================================================================
  // Entry: {enable, nak_sent, expected psn}
  logic        table_wr_en;
  logic [5:0]  table_wr_addr;
  logic [25:0] table_wr_data;
  logic        table_write;
  logic [5:0]  table_write_addr;
  logic [25:0] table_write_data;
  logic        table_rd_en;
  logic [5:0]  table_rd_addr;
  logic [25:0] table_rd_data;

  ram_sdp #(
    .WIDTH (26),
    .DEPTH (CONNECTIONS)
  ) connection_table (
    .clk     (clk),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (table_wr_data),
    .rd_en   (table_rd_en),
    .rd_addr (table_rd_addr),
    .rd_data (table_rd_data)
  );

  // The entry is registered before any use, since the EBR output is slow.
  // It is read at beat 2 and used at beat 4, two cycles later at least.
  logic        entry_enable;
  logic        entry_nak_sent;
  logic [23:0] entry_expected;
  logic        entry_in_order;
  logic        entry_behind;
  logic [23:0] psn;
  logic [23:0] psn_distance;
  logic        table_rd_en_q;
  logic        conn_write_q;
  logic        conn_write_land;
  logic [31:0] conn_ctrl_q;
  logic [5:0]  conn;

  // A CONN_CTRL write to the connection of the frame in flight replaces the
  // entry it was read with, so the frame is judged against the new state.
  // The parser takes no beat until the write has landed, so every read is
  // either older than this replacement or sees the written word.
  logic        entry_replace;

  assign entry_replace = conn_write_q && conn_ctrl_q[5:0] == conn;

  always_ff @(posedge clk)
    table_rd_en_q <= table_rd_en;

  always_ff @(posedge clk) begin
    if (table_rd_en_q) begin
      entry_enable   <= table_rd_data[25];
      entry_nak_sent <= table_rd_data[24];
      entry_expected <= table_rd_data[23:0];
    end else if (entry_replace) begin
      entry_enable   <= conn_ctrl_q[6];
      entry_nak_sent <= 1'b0;
      entry_expected <= conn_ctrl_q[31:8];
    end
  end

  // The psn is taken at beat 2 and its successor is first needed at beat 4
  logic [23:0] psn_next;

  always_ff @(posedge clk)
    psn_next <= psn + 24'd1;

  assign psn_distance   = psn - entry_expected;
  assign entry_in_order = psn_distance == 24'd0;
  assign entry_behind   = psn_distance[23];

  // Registered copies for the table write and the NAK, which act a cycle
  // after beat 4. The entry is settled from beat 4 on, so they are too.
  logic entry_in_order_q;
  logic entry_behind_q;

  always_ff @(posedge clk) begin
    entry_in_order_q <= entry_in_order;
    entry_behind_q   <= entry_behind;
  end

  // ===========================================================================
  // Frame parser
  // ===========================================================================
  typedef enum logic [1:0] {
    PARSE_FRAME,
    PARSE_FLUSH,
    PARSE_REWIND
  } parse_state_t;

  parse_state_t parse_state;

  logic [2:0]  beat;
  logic        in_frame;
  logic        discard;
  logic        dst_ok;
  logic        type_ok;
  logic [7:0]  opcode;
  logic [7:0]  flags;
  logic        ack_valid;
  logic [7:0]  ack_high;
  logic [23:0] ack_psn;
  logic [31:0] rkey;
  logic [47:0] va;
  logic [15:0] carry;
  logic [15:0] length;
  logic        write_frame;
  logic        duplicate_frame;
  logic [23:0] duplicate_psn;

  // Padding of a short WRITE
  logic [4:0]  pad;
  logic        pad_ok;
  logic        padded;
  logic [1:0]  pad_words;
  logic [1:0]  payload_word;
  logic        pad_skip;
  logic        pad_cut;

  logic        frame_ok;
  logic        rx_fire;
  logic        eop_short;
  logic        beat_ready;

  logic        payload_wr_valid;
  logic        payload_wr_ready;
  logic [67:0] payload_wr_data;
  logic        pending_wr_valid;
  logic        pending_wr_ready;
  logic [96:0] pending_wr_data;

  logic        nak_valid;
  logic [5:0]  nak_conn;
  logic [23:0] nak_psn;
  logic        nak_set;

  logic        rewind_done;
  logic        at_payload;
  logic        classify;
  logic [2:0]  rx_bytes_last;
  logic        commit;
  logic [15:0] frame_length;

  // Wire order puts the first byte of a MAC address in lane 0
  function automatic logic [47:0] wire_mac(input logic [47:0] mac);
    wire_mac = {mac[7:0], mac[15:8], mac[23:16], mac[31:24], mac[39:32], mac[47:40]};
  endfunction

  assign frame_ok     = dst_ok && type_ok && pad_ok;
  assign classify     = rx_fire && in_frame && !discard && beat == 3'd4 && !rx_eop && frame_ok;
  assign eop_short    = rx_bytes != 3'd7 && rx_bytes != 3'd0;

  // Beat roles
  logic payload_beat;
  logic write_beat;
  logic write_end;
  logic write_cut;
  logic duplicate_end;

  assign payload_beat  = rx_valid && at_payload;
  assign write_beat    = payload_beat && write_frame;
  assign write_end     = write_beat && rx_eop && !rx_error && !pad_cut;
  assign write_cut     = write_beat && rx_eop && (rx_error || pad_cut);
  assign duplicate_end = payload_beat && duplicate_frame && rx_eop && !rx_error && !pad_cut;

  // A padded WRITE must end at byte 60, in its third payload word. Its
  // second and third words are not stored when they hold only padding
  // (pad_words), because the mover takes exactly the words of its length.
  assign pad_skip = (payload_word == 2'd1 && pad_words[0]) || (payload_word == 2'd2 && pad_words[1]);
  assign pad_cut  = padded && !(payload_word == 2'd2 && rx_bytes == 3'd4);

  // Classification and a cut write are acted on in the next cycle, in their
  // own order, since a cut comes at an end beat after beat 4. A register
  // write reaches the table two cycles late and never meets them, because
  // the parser takes no beat from a register write until it has landed.
  // Both use link_up as it stood at the classification, which decided
  // whether the write is taken. A newer link_up would move the expected psn
  // past a WRITE that was never taken.
  logic        classify_q;
  logic        classify_up_q;
  logic        cut_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      classify_q      <= 1'b0;
      cut_q           <= 1'b0;
      conn_write_q    <= 1'b0;
      conn_write_land <= 1'b0;
    end else begin
      classify_q      <= classify;
      cut_q           <= rx_fire && write_cut;
      conn_write_q    <= conn_ctrl_write;
      conn_write_land <= conn_write_q;
    end
    conn_ctrl_q   <= conn_ctrl;
    classify_up_q <= link_up;
  end

  // A write that was judged before a CONN_CTRL write to its connection is
  // finished as judged, but a cut or a rewind of it no longer writes the
  // table, because its psn belongs to the entry that was replaced.
  logic superseded;

  always_ff @(posedge clk) begin
    if (rst || table_rd_en)
      superseded <= 1'b0;
    else if (entry_replace && write_frame)
      superseded <= 1'b1;
  end

  // The ready is judged from the beat position alone, without rx_valid,
  // to keep it short. It only matters with a beat offered. at_payload is
  // kept equal to in_frame && !discard && beat == 5 by the frame logic.
  logic write_position;
  logic duplicate_position;

  assign write_position     = at_payload && write_frame;
  assign duplicate_position = at_payload && duplicate_frame;

  always_comb begin
    beat_ready = 1'b1;
    if (write_position && !(rx_eop && rx_error))
      beat_ready = payload_wr_ready && (!rx_eop || !eop_short || (!cmd_pending && pending_wr_ready));
    else if (duplicate_position && rx_eop && !rx_error)
      beat_ready = pending_wr_ready && !cmd_pending;
  end

  // A register write owns the table until it lands, so the parser waits
  // three cycles
  assign rx_ready = !rst && parse_state == PARSE_FRAME && !flush && beat_ready &&
                    !conn_ctrl_write && !conn_write_q && !conn_write_land;
  assign rx_fire  = rx_valid && rx_ready;

  // Payload shifted by six lanes, since it starts at byte 38 of the frame.
  // The closing word of a frame that ends on a full beat is written in its
  // commit cycle only, because the parser can wait here for the mover, and
  // a word written on every cycle of the wait is read as the payload of the
  // frames after it.
  logic flush_word;

  assign flush_word = parse_state == PARSE_FLUSH && !flush && !cmd_pending && pending_wr_ready;

  always_comb begin
    payload_wr_valid = 1'b0;
    payload_wr_data  = {1'b0, 3'd0, rx_data[47:0], carry};
    if (parse_state == PARSE_FLUSH) begin
      payload_wr_valid = flush_word;
      payload_wr_data  = {1'b1, 3'(rx_bytes_last + 3'd2), 48'd0, carry};
    end else if (write_beat && !write_cut && !pad_skip && rx_ready) begin
      payload_wr_valid = 1'b1;
      payload_wr_data  = {rx_eop && eop_short, 3'(rx_bytes + 3'd2), rx_data[47:0], carry};
    end
  end

  assign frame_length = length + ((rx_bytes == 3'd0) ? 16'd8 : 16'(rx_bytes));

  // Commit a write once its payload is stored
  assign commit = (flush_word && payload_wr_ready) ||
                  (rx_fire && write_end && eop_short);

  always_comb begin
    pending_wr_valid = commit || (rx_fire && duplicate_end);
    if (duplicate_end)
      pending_wr_data = {1'b0, 1'b0, 1'b1, conn, duplicate_psn, 16'd0, 48'd0};
    else if (parse_state == PARSE_FLUSH)
      pending_wr_data = {1'b1, flags[0], flags[1], conn, psn_next, length, va};
    else
      pending_wr_data = {1'b1, flags[0], flags[1], conn, psn_next, frame_length, va};
  end

  // Frame position and classification
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state     <= PARSE_FRAME;
      beat            <= '0;
      in_frame        <= 1'b0;
      discard         <= 1'b0;
      write_frame     <= 1'b0;
      duplicate_frame <= 1'b0;
      at_payload      <= 1'b0;
      cmd_pending     <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_pending <= 1'b0;

      case (parse_state)
        PARSE_FRAME: begin
          if (flush) begin
            parse_state <= PARSE_REWIND;
            cmd_pending <= 1'b0;
          end else if (rx_fire) begin
            if (rx_sop)
              discard <= 1'b0;
            else if (!in_frame)
              discard <= 1'b1;
            in_frame   <= !rx_eop;
            at_payload <= !rx_eop && (beat == 3'd4 || beat == 3'd5) && (rx_sop || (in_frame && !discard));

            if (rx_eop)
              beat <= '0;
            else if (beat != 3'd5)
              beat <= beat + 3'd1;

            if (beat == 3'd4) begin
              length <= 16'd2 - 16'(pad);
              if (classify && opcode == OP_WRITE && entry_enable && link_up) begin
                write_frame     <= entry_in_order;
                duplicate_frame <= entry_behind;
              end
            end

            if (write_beat && !rx_eop)
              length <= length + 16'd8;
            if (write_end) begin
              length        <= frame_length;
              rx_bytes_last <= rx_bytes;
              if (!eop_short)
                parse_state <= PARSE_FLUSH;
            end
            // A write that still owes its last word keeps write_frame, so a
            // drop before the commit rewinds it
            if (rx_eop) begin
              write_frame     <= write_end && !eop_short;
              duplicate_frame <= 1'b0;
            end
          end
        end

        PARSE_FLUSH: begin
          if (flush) begin
            parse_state <= PARSE_REWIND;
            cmd_pending <= 1'b0;
          end else if (commit) begin
            parse_state <= PARSE_FRAME;
            write_frame <= 1'b0;
          end
        end

        // A drop in the last cycle of a rewind keeps the parser here, so
        // link_lost is cleared again by a rewind and cannot stay set.
        default: begin
          if (rewind_done && !flush) begin
            parse_state     <= PARSE_FRAME;
            discard         <= in_frame;
            at_payload      <= 1'b0;
            write_frame     <= 1'b0;
            duplicate_frame <= 1'b0;
          end
        end
      endcase

      if (commit)
        cmd_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_fire) begin
      case (beat)
        3'd0: dst_ok <= rx_data[47:0] == wire_mac(port_mac);
        3'd1: begin
          type_ok <= {rx_data[39:32], rx_data[47:40]} == ETHERTYPE_RNIC;
          opcode  <= rx_data[55:48];
          flags   <= rx_data[63:56];
        end
        3'd2: begin
          conn      <= rx_data[13:8];
          pad       <= rx_data[20:16];
          padded    <= rx_data[23:16] != 8'd0;
          pad_ok    <= opcode != OP_WRITE || rx_data[23:16] < 8'(SHORT_BYTES);
          pad_words <= {rx_data[23:16] >= 8'(SHORT_BYTES - 16), rx_data[23:16] >= 8'(SHORT_BYTES - 8)};
          psn       <= {rx_data[31:24], rx_data[39:32], rx_data[47:40]};
          ack_valid <= rx_data[55];
          ack_high  <= rx_data[63:56];
        end
        3'd3: begin
          ack_psn <= {ack_high, rx_data[7:0], rx_data[15:8]};
          rkey    <= {rx_data[23:16], rx_data[31:24], rx_data[39:32], rx_data[47:40]};
        end
        3'd4: begin
          va            <= {rx_data[7:0], rx_data[15:8], rx_data[23:16], rx_data[31:24],
                            rx_data[39:32], rx_data[47:40]};
          duplicate_psn <= entry_expected;
        end
        default: ;
      endcase
      if (beat >= 3'd4)
        carry <= rx_data[63:48];
      if (beat == 3'd4)
        payload_word <= '0;
      else if (at_payload && !rx_eop && payload_word != 2'd3)
        payload_word <= payload_word + 2'd1;
    end
    if (commit) begin
      cmd_key <= rkey;
      cmd_va  <= va;
      cmd_len <= (parse_state == PARSE_FLUSH) ? length : frame_length;
      cmd_tag <= psn[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Node acknowledges
  // ---------------------------------------------------------------------------
  // The ack field of a NAK is not taken, because it lies 32 below the psn
  // that the NAK asks for.
  always_ff @(posedge clk) begin
    if (rst) begin
      node_ack_valid   <= 1'b0;
      node_nak_valid   <= 1'b0;
      node_reply_valid <= 1'b0;
    end else begin
      node_ack_valid   <= classify && ack_valid && opcode != OP_NAK;
      node_nak_valid   <= classify && opcode == OP_NAK;
      node_reply_valid <= classify && opcode == OP_ACK && flags[2];
    end
  end

  // A probe reply gives the node's expected psn and the probe's tag
  always_ff @(posedge clk) begin
    node_ack_conn  <= conn;
    node_ack_psn   <= ack_psn;
    node_reply_psn <= psn;
    node_reply_tag <= rkey[7:0];
  end

  // ---------------------------------------------------------------------------
  // Gap answered with one NAK until the expected frame arrives
  // ---------------------------------------------------------------------------
  logic gap;

  assign gap     = classify_q && opcode == OP_WRITE && entry_enable && classify_up_q &&
                   !entry_in_order_q && !entry_behind_q;
  assign nak_set = gap && !entry_nak_sent && !nak_valid;

  // ===========================================================================
  // Payload and pending frames
  // ===========================================================================
  // Words of a frame are released to the mover only when the frame ends
  // good, and a cut frame is taken back. The store is emptied for a whole
  // rewind, because the mover drops the payload of the writes it aborted.
  logic [PAYLOAD_LOG2:0]   payload_wr_ptr;
  logic [PAYLOAD_LOG2:0]   payload_commit_ptr;
  logic [PAYLOAD_LOG2:0]   payload_fetch_ptr;
  logic [PAYLOAD_LOG2:0]   payload_wr_next;
  logic [PAYLOAD_LOG2:0]   payload_wr_step;
  logic                    payload_fetch;
  logic                    payload_out_valid;
  logic                    payload_wr_fire;
  logic                    payload_rollback;
  logic [67:0]             payload_rd_data;
  logic                    payload_clear;

  assign payload_clear     = rst || parse_state == PARSE_REWIND;

  // Room is registered one cycle behind the pointers, with two words kept
  // spare for the write of the current cycle and the one before.
  logic payload_room;

  always_ff @(posedge clk) begin
    if (payload_clear)
      payload_room <= 1'b0;
    else
      payload_room <= (payload_wr_ptr - payload_fetch_ptr) <= (PAYLOAD_LOG2 + 1)'((1 << PAYLOAD_LOG2) - 3);
  end

  assign payload_wr_ready  = payload_room;
  assign payload_wr_fire   = payload_wr_valid && payload_wr_ready;
  // The write pointer keeps its successor in payload_wr_step, so that the
  // write only selects between two flops.
  assign payload_wr_next   = payload_wr_fire ? payload_wr_step : payload_wr_ptr;
  assign payload_fetch     = payload_commit_ptr != payload_fetch_ptr && (!payload_out_valid || (pay_valid && pay_ready));
  assign payload_rollback  = rx_fire && ((rx_eop && rx_error) || write_cut);

  always_ff @(posedge clk) begin
    if (payload_clear) begin
      payload_wr_ptr     <= '0;
      payload_wr_step    <= (PAYLOAD_LOG2 + 1)'(1);
      payload_commit_ptr <= '0;
      payload_fetch_ptr  <= '0;
      payload_out_valid  <= 1'b0;
    end else begin
      if (payload_rollback) begin
        payload_wr_ptr  <= payload_commit_ptr;
        payload_wr_step <= payload_commit_ptr + 1'b1;
      end else begin
        payload_wr_ptr <= payload_wr_next;
        if (payload_wr_fire)
          payload_wr_step <= payload_wr_step + 1'b1;
      end
      if (commit)
        payload_commit_ptr <= payload_wr_next;
      if (payload_fetch)
        payload_fetch_ptr <= payload_fetch_ptr + 1'b1;
      if (payload_fetch)
        payload_out_valid <= 1'b1;
      else if (pay_valid && pay_ready)
        payload_out_valid <= 1'b0;
    end
  end

  // Fetches stop at the commit pointer and writes stay inside the room
  // bound, so a write never meets the fetch address.
  ram_sdp #(
    .WIDTH        (68),
    .DEPTH        (1 << PAYLOAD_LOG2),
    .NO_COLLISION (1'b1)
  ) payload_store (
    .clk     (clk),
    .wr_en   (payload_wr_fire),
    .wr_addr (payload_wr_ptr[PAYLOAD_LOG2-1:0]),
    .wr_data (payload_wr_data),
    .rd_en   (payload_fetch),
    .rd_addr (payload_fetch_ptr[PAYLOAD_LOG2-1:0]),
    .rd_data (payload_rd_data)
  );

  assign pay_valid = payload_out_valid && !flush && parse_state != PARSE_REWIND;
  assign pay_last  = payload_rd_data[67];
  assign pay_bytes = payload_rd_data[66:64];
  assign pay_data  = payload_rd_data[63:0];

  logic        pending_rd_valid;
  logic        pending_rd_ready;
  logic [96:0] pending_rd_data;
  logic [PENDING_LOG2:0] pending_level;
  logic        done_wr_ready;
  logic [PENDING_LOG2:0] done_level;

  // Entries are pushed a cycle after their commit. The room was judged in
  // the commit cycle, and no second entry can follow in the next one,
  // because a commit leaves cmd_pending set and a frame spans many beats.
  // The entry is visible to the retire and the rewind a cycle later than
  // the commit's command, which only delays them.
  logic        pending_push;
  logic [96:0] pending_push_data;

  always_ff @(posedge clk) begin
    if (rst)
      pending_push <= 1'b0;
    else
      pending_push <= pending_wr_valid;
    pending_push_data <= pending_wr_data;
  end

  sync_fifo #(
    .WIDTH      (97),
    .DEPTH_LOG2 (PENDING_LOG2)
  ) pending_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (pending_push),
    .wr_ready (pending_wr_ready),
    .wr_data  (pending_push_data),
    .rd_valid (pending_rd_valid),
    .rd_ready (pending_rd_ready),
    .rd_data  (pending_rd_data),
    .level    (pending_level)
  );

  // Every command has one done to come, an aborted one included (status 7),
  // so the done queue is as deep as the pending queue and never overflows.
  // It is never flushed, so that it stays in step with the pending queue.
  logic        done_rd_valid;
  logic        done_rd_ready;
  logic [18:0] done_rd_data;

  sync_fifo #(
    .WIDTH      (19),
    .DEPTH_LOG2 (PENDING_LOG2)
  ) done_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (done_valid),
    .wr_ready (done_wr_ready),
    .wr_data  ({done_status, done_passed_count}),
    .rd_valid (done_rd_valid),
    .rd_ready (done_rd_ready),
    .rd_data  (done_rd_data),
    .level    (done_level)
  );

  logic        head_write;
  logic        head_notify;
  logic        head_urgent;
  logic [5:0]  head_conn;
  logic [23:0] head_next_psn;
  logic [15:0] head_length;
  logic [47:0] head_va;
  logic [2:0]  head_status;
  logic [15:0] head_passed;

  assign {head_write, head_notify, head_urgent, head_conn, head_next_psn, head_length, head_va} =
    pending_rd_data;
  assign {head_status, head_passed} = done_rd_data;

  // ===========================================================================
  // Retire in order
  // ===========================================================================
  // A write retires once the host link has acknowledged its last packet. A
  // failed write retires at once with an error completion, so the node is
  // not held on a key the host has withdrawn.
  localparam logic [2:0] DONE_ABORT = 3'd7;

  logic head_ready;
  logic head_completion;
  logic head_host_acked;
  logic rewind_ok;
  logic drop_ok;
  logic head_aborted;
  logic retire;
  logic slot_room;
  logic slot_room_q;
  logic rewind_entry;
  logic drop_entry;
  logic head_orphan;
  logic head_rewound;
  logic link_lost;
  logic [15:0] acked_at_drop;
  logic        link_up_q;
  logic        report_taken;
  logic        report_valid;
  logic [15:0] report_count;

  assign head_aborted    = head_status == DONE_ABORT;
  assign head_host_acked = reached(link_lost ? acked_at_drop : tx_acked_count, head_passed) ||
                           (link_lost && report_taken && report_valid &&
                            reached(report_count, head_passed));
  assign head_ready      = pending_rd_valid && !(parse_state == PARSE_REWIND && (head_rewound || head_orphan || !head_write)) &&
                           (!head_write || (done_rd_valid && !head_aborted &&
                                            (head_status != 3'd0 || head_host_acked)));
  assign head_completion = head_write && (head_notify || head_status != 3'd0);

  // The head is settled in one cycle, judged in the next and acted on in
  // the third, for timing. Its readiness is registered in the settle cycle
  // and the slot room is added in the judging cycle. Nothing the judgement
  // reads can turn false in between: the head and its done stay until
  // popped here, the host counts only grow, and ready and slot room only
  // shrink by this logic's own action.
  logic [1:0] retire_phase;
  logic       head_ready_q;
  logic       rewind_ok_q;
  logic       drop_ok_q;

  always_ff @(posedge clk) begin
    head_ready_q <= head_ready;
    rewind_ok_q  <= rewind_ok;
    drop_ok_q    <= drop_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_phase <= '0;
      retire       <= 1'b0;
      rewind_entry <= 1'b0;
      drop_entry   <= 1'b0;
    end else begin
      retire_phase <= (retire_phase == 2'd2) ? 2'd0 : retire_phase + 2'd1;
      retire       <= retire_phase == 2'd1 && head_ready_q && slot_room_q &&
                      (!head_completion || rcpl_ready);
      rewind_entry <= retire_phase == 2'd1 && rewind_ok_q;
      drop_entry   <= retire_phase == 2'd1 && drop_ok_q;
    end
  end

  assign pending_rd_ready = retire || rewind_entry || drop_entry;
  assign done_rd_ready    = (retire && head_write) ||
                            ((rewind_entry || drop_entry) && head_write && !head_orphan);

  assign rcpl_valid = retire && head_completion;
  assign rcpl_entry = {16'd0, head_va, 16'd0, head_length, 5'd0, head_status,
                       (head_status != 3'd0) ? 2'd2 : 2'd1, head_conn, 16'(head_next_psn - 24'd1)};

  // ===========================================================================
  // Acknowledge slots
  // ===========================================================================
  logic [ACK_SLOTS-1:0] slot_valid;
  logic [ACK_SLOTS-1:0] slot_urgent;
  logic [5:0]           slot_conn [ACK_SLOTS];
  logic [23:0]          slot_psn  [ACK_SLOTS];

  logic                 slot_match;
  logic [1:0]           slot_match_index;
  logic                 slot_free;
  logic [1:0]           slot_free_index;
  logic                 piggy_match;
  logic [1:0]           piggy_index;
  logic                 urgent_any;
  logic [1:0]           urgent_index;
  logic [4:0]           ack_age;

  always_comb begin
    slot_match       = 1'b0;
    slot_match_index = '0;
    slot_free        = 1'b0;
    slot_free_index  = '0;
    piggy_match      = 1'b0;
    piggy_index      = '0;
    urgent_any       = 1'b0;
    urgent_index     = '0;
    for (int i = ACK_SLOTS - 1; i >= 0; i--) begin
      if (slot_valid[i] && slot_conn[i] == head_conn) begin
        slot_match       = 1'b1;
        slot_match_index = 2'(i);
      end
      if (!slot_valid[i]) begin
        slot_free       = 1'b1;
        slot_free_index = 2'(i);
      end
      if (slot_valid[i] && slot_conn[i] == piggy_conn) begin
        piggy_match = 1'b1;
        piggy_index = 2'(i);
      end
      if (slot_valid[i] && slot_urgent[i]) begin
        urgent_any   = 1'b1;
        urgent_index = 2'(i);
      end
    end
  end

  assign slot_room = slot_match || slot_free;

  // Room as it stood a cycle ago. Only a retire fills a slot, so the
  // registered room can only be smaller than the present one.
  always_ff @(posedge clk)
    slot_room_q <= slot_room;

  // The slot search is registered in the judging cycle and used by the
  // retire in the next. Only a retire makes a slot valid, so no match or
  // free slot appears in between. A matched slot taken in between is still
  // written with its own connection, and keeps no stale urgent bit.
  logic       retire_match;
  logic [1:0] retire_match_index;
  logic [1:0] retire_free_index;

  always_ff @(posedge clk) begin
    retire_match       <= slot_match;
    retire_match_index <= slot_match_index;
    retire_free_index  <= slot_free_index;
  end

  // The piggyback lookup is registered, and the slot it found is checked
  // again when it is read, because a retire or a take may have changed it.
  // The transmit side holds piggy_conn for two cycles.
  logic       piggy_seen;
  logic [1:0] piggy_slot;

  always_ff @(posedge clk) begin
    piggy_seen <= piggy_match;
    piggy_slot <= piggy_index;
  end

  assign piggy_valid = piggy_seen && slot_valid[piggy_slot] && slot_conn[piggy_slot] == piggy_conn;
  assign piggy_psn   = slot_psn[piggy_slot];

  // Control offer
  // The control frame owed is offered from registers. Any event that can
  // change the NAK or the slots blanks the offer for a cycle, so a take
  // always acts on the state that the offer was made from.
  logic        offer_valid;
  logic        offer_stale;
  logic [1:0]  offer_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      offer_stale <= 1'b1;
    end else begin
      offer_valid <= nak_valid || urgent_any;
      offer_stale <= control_take || (piggy_take && piggy_valid) || retire || nak_set || tick_us ||
                     (head_ready_q && !slot_room_q);
    end
    offer_index  <= urgent_index;
    control_nak  <= nak_valid;
    control_conn <= nak_valid ? nak_conn : slot_conn[urgent_index];
    control_psn  <= nak_valid ? nak_psn : slot_psn[urgent_index];
  end

  assign control_valid = offer_valid && !offer_stale;

  // A slot taken and refreshed in one cycle stays valid with the newer psn
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid  <= '0;
      slot_urgent <= '0;
      ack_age     <= '0;
      nak_valid   <= 1'b0;
    end else begin
      if (control_take && control_nak)
        nak_valid <= 1'b0;
      else if (control_take)
        slot_valid[offer_index] <= 1'b0;
      if (piggy_take && piggy_valid)
        slot_valid[piggy_slot] <= 1'b0;

      if (nak_set) begin
        nak_valid <= 1'b1;
        nak_conn  <= conn;
        nak_psn   <= entry_expected;
      end

      if (slot_valid == '0)
        ack_age <= '0;
      else if (tick_us) begin
        ack_age <= ack_age + 5'd1;
        if (int'(ack_age) + 1 >= ACK_DELAY_US) begin
          slot_urgent <= '1;
          ack_age     <= '0;
        end
      end

      // Slots full, so drain them before the next retire
      if (head_ready_q && !slot_room_q)
        slot_urgent <= '1;

      if (retire) begin
        if (retire_match) begin
          slot_valid[retire_match_index]  <= 1'b1;
          slot_psn[retire_match_index]    <= head_next_psn;
          slot_urgent[retire_match_index] <= (slot_valid[retire_match_index] &&
                                              slot_urgent[retire_match_index]) || head_urgent;
        end else begin
          slot_valid[retire_free_index]  <= 1'b1;
          slot_conn[retire_free_index]   <= head_conn;
          slot_psn[retire_free_index]    <= head_next_psn;
          slot_urgent[retire_free_index] <= head_urgent;
        end
      end
    end
  end

  // ===========================================================================
  // Rewind after a drop
  // ===========================================================================
  // The entries queued at the drop are taken in order as their dones come
  // back. A write the host has acknowledged retires as usual. After a host
  // link drop, a write still unacknowledged waits for the link to train
  // again and is then judged by the host's report of the last packet it
  // accepted: a write the host accepted retires, so it is not executed
  // twice. The first write of a connection that was aborted, or that the
  // host did not accept, rewinds that connection's expected psn to it, so
  // the node resends from there and nothing is skipped. Later entries of a
  // rewound connection, and every duplicate, are dropped. A write waiting
  // for the host link after a port drop alone is held until acknowledged.
  // Without a valid report (host_accepted_valid low at link_up) every
  // unacknowledged write is rewound.
  logic [CONNECTIONS-1:0] rewound;
  logic                   rewind_current;
  logic                   rewind_current_done;
  logic                   orphan;
  logic                   head_lost;

  // A command not yet taken by the mover at the drop will get no done. It
  // is the newest entry, because a duplicate waits for the command.
  assign head_orphan  = orphan && pending_level == (PENDING_LOG2 + 1)'(1);
  assign head_rewound = rewound[head_conn];
  assign head_lost    = head_orphan ||
                        (done_rd_valid && (head_aborted ||
                                           (head_status == 3'd0 && !head_host_acked && link_lost && report_taken)));

  assign rewind_ok      = parse_state == PARSE_REWIND && pending_rd_valid && head_write && !head_rewound &&
                          head_lost;
  assign drop_ok        = parse_state == PARSE_REWIND && pending_rd_valid &&
                          (!head_write || (head_rewound && (head_orphan || done_rd_valid)));
  // The frame in progress is judged once the queue has been empty for a
  // cycle, so that the rewound bit of its connection can be read from a
  // register and includes the last entry taken.
  logic rewind_settled;
  logic conn_rewound;

  always_ff @(posedge clk) begin
    rewind_settled <= parse_state == PARSE_REWIND && !pending_rd_valid;
    conn_rewound   <= rewound[conn];
  end

  assign rewind_current = parse_state == PARSE_REWIND && !pending_rd_valid && rewind_settled &&
                          !rewind_current_done && write_frame && !conn_rewound;
  assign rewind_done    = parse_state == PARSE_REWIND && !pending_rd_valid && rewind_current_done;

  always_ff @(posedge clk) begin
    if (rst || parse_state != PARSE_REWIND) begin
      rewound             <= '0;
      rewind_current_done <= 1'b0;
    end else begin
      if (rewind_entry)
        rewound[head_conn] <= 1'b1;
      if (!pending_rd_valid && rewind_settled)
        rewind_current_done <= 1'b1;
    end
  end

  // The link counts the packets it dropped as acknowledged from its next
  // link_up, so entries queued at a drop are judged by the count at the drop.
  always_ff @(posedge clk)
    if (link_down && !link_lost)
      acked_at_drop <= tx_acked_count;

  // The host's report is sampled in the first cycle of link_up. From the
  // next cycle the core counts it from the base of the new session. A
  // report taken for a rewind is kept through a second drop until that
  // rewind ends, because every entry it judges passed before the first
  // drop and a later report counts from a later session base, which would
  // take them all as accepted.
  always_ff @(posedge clk) begin
    if (link_up && !link_up_q && !report_taken) begin
      report_count <= host_accepted_count;
      report_valid <= host_accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_lost    <= 1'b0;
      link_up_q    <= 1'b0;
      report_taken <= 1'b0;
      orphan       <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (link_down)
        link_lost <= 1'b1;
      else if (rewind_done)
        link_lost <= 1'b0;
      if (link_down && (!link_lost || rewind_done))
        report_taken <= 1'b0;
      else if (link_up && !link_up_q)
        report_taken <= 1'b1;
      if (flush && cmd_pending)
        orphan <= 1'b1;
      else if (head_orphan && (rewind_entry || drop_entry))
        orphan <= 1'b0;
    end
  end

  // ===========================================================================
  // Table port
  // ===========================================================================
  always_comb begin
    table_rd_en   = rx_fire && beat == 3'd2;
    table_rd_addr = rx_data[13:8];

    table_write      = 1'b0;
    table_write_addr = conn;
    table_write_data = {1'b1, 1'b0, psn_next};
    if (conn_write_q) begin
      table_write      = 1'b1;
      table_write_addr = conn_ctrl_q[5:0];
      table_write_data = {conn_ctrl_q[6], 1'b0, conn_ctrl_q[31:8]};
    end else if (rewind_entry) begin
      table_write      = 1'b1;
      table_write_addr = head_conn;
      table_write_data = {1'b1, 1'b0, head_next_psn - 24'd1};
    end else if ((rewind_current || cut_q) && !superseded) begin
      table_write      = 1'b1;
      table_write_data = {1'b1, 1'b0, psn};
    end else if (classify_q && opcode == OP_WRITE && entry_enable && classify_up_q && entry_in_order_q) begin
      table_write      = 1'b1;
    end else if (nak_set) begin
      table_write      = 1'b1;
      table_write_data = {1'b1, 1'b1, entry_expected};
    end
  end

  // The write is registered for timing and lands two cycles after beat 4.
  // The next read of the same connection comes at beat 2 of a later frame,
  // four cycles after beat 4 at least.
  always_ff @(posedge clk) begin
    if (rst)
      table_wr_en <= 1'b0;
    else
      table_wr_en <= table_write;
    table_wr_addr <= table_write_addr;
    table_wr_data <= table_write_data;
  end

  // The tag is returned in order and carries nothing that is checked
  logic unused;
  assign unused = ^{done_tag, flags[7:3], conn_ctrl_q[7], done_wr_ready, done_level};

endmodule
