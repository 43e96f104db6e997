// =============================================================================
// transport_tx.sv : transport transmit, work requests to node frames
// =============================================================================
module transport_tx
  import rnic_pkg::*;
#(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // ---------------------------------------------------------------------------
  // MAC transmit
  // ---------------------------------------------------------------------------
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [2:0]   tx_bytes,
  output logic         tx_error,

  // ---------------------------------------------------------------------------
  // Registers and status
  // ---------------------------------------------------------------------------
  input  logic [47:0]  port_mac,
  input  logic [47:0]  port_peer,
  input  logic         conn_ctrl_write,
  input  logic [31:0]  conn_ctrl,
  input  logic         run,
  input  logic         flush,
  input  logic         tick_us,
  input  logic         receive_held,

  // ---------------------------------------------------------------------------
  // Transmit mover
  // ---------------------------------------------------------------------------
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [31:0]  cmd_key,
  output logic [47:0]  cmd_va,
  output logic [15:0]  cmd_len,
  output logic [15:0]  cmd_tag,

  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [63:0]  pay_data,
  input  logic         pay_last,
  input  logic [2:0]   pay_bytes,
  input  logic         pay_error,

  input  logic         done_valid,
  input  logic [2:0]   done_status,
  input  logic [15:0]  done_tag,

  // ---------------------------------------------------------------------------
  // Acknowledges from and to the node
  // ---------------------------------------------------------------------------
  input  logic         node_ack_valid,
  input  logic [5:0]   node_ack_conn,
  input  logic [23:0]  node_ack_psn,
  input  logic         node_nak_valid,
  input  logic         node_reply_valid,
  input  logic [23:0]  node_reply_psn,
  input  logic [7:0]   node_reply_tag,

  input  logic         control_valid,
  output logic         control_take,
  input  logic         control_nak,
  input  logic [5:0]   control_conn,
  input  logic [23:0]  control_psn,

  output logic [5:0]   piggy_conn,
  input  logic         piggy_valid,
  input  logic [23:0]  piggy_psn,
  output logic         piggy_take,

  // ---------------------------------------------------------------------------
  // Work-request cache fill
  // ---------------------------------------------------------------------------
  input  logic         cache_wr_en,
  input  logic [7:0]   cache_wr_addr,
  input  logic [31:0]  cache_wr_data,
  input  logic [5:0]   fill_slot,
  output logic [5:0]   head_slot,

  // ---------------------------------------------------------------------------
  // Send completions
  // ---------------------------------------------------------------------------
  output logic         scpl_valid,
  input  logic         scpl_ready,
  output logic [127:0] scpl_entry
);

  localparam int         WR_SLOTS         = 32;
  localparam int         QUEUE_LOG2       = 3;
  localparam int         RETRY_TIMEOUT_US = SIM_SHORT ? 40 : 200;
  localparam logic [5:0]  MAC_DRAIN_US     = 6'd35;
  localparam logic [31:0] FRAME_BYTES     = 32'(MAX_FRAME_PAYLOAD);
  localparam logic [31:0] SHORT_BYTES     = 32'd22;

  // A NAK carries a valid ack this far behind its psn. A node that reads
  // the NAK psn itself as an ack would take frames whose host writes are
  // still open, and at most 16 pending frames and one frame in the parser
  // can be open, so this ack covers only frames the host link has taken.
  localparam logic [23:0] NAK_ACK_LAG     = 24'd32;

  // Mover done status of an aborted DMA
  localparam logic [2:0]  DONE_ABORT      = 3'd7;

  // Header flag of a probe
  localparam logic [7:0]  FLAG_PROBE      = 8'h04;

  // A command is never offered in the cycle of a drop, when the mover
  // aborts and takes nothing.
  logic cmd_pending;

  assign cmd_valid = cmd_pending && !flush;

  // ===========================================================================
  // Work-request cache and per-slot first psn
  // ===========================================================================
  // Slot s holds its request in words 8s to 8s+7, word k = bits [32k+31:32k].
  logic        cache_rd_en;
  logic [7:0]  cache_rd_addr;
  logic [31:0] cache_rd_data;

  ram_sdp #(
    .WIDTH (32),
    .DEPTH (WR_SLOTS * 8)
  ) request_cache (
    .clk     (clk),
    .wr_en   (cache_wr_en),
    .wr_addr (cache_wr_addr),
    .wr_data (cache_wr_data),
    .rd_en   (cache_rd_en),
    .rd_addr (cache_rd_addr),
    .rd_data (cache_rd_data)
  );

  logic [23:0] first_psn [WR_SLOTS];
  logic [5:0]  first_conn [WR_SLOTS];
  logic [4:0]  first_psn_addr;
  logic [23:0] first_psn_read;

  // ===========================================================================
  // Head of the send window
  // ===========================================================================
  typedef enum logic [2:0] {
    HEAD_LOAD,
    HEAD_LOAD_WAIT,
    HEAD_RUN,
    HEAD_RENUMBER,
    HEAD_FAIL
  } head_state_t;

  head_state_t head_state;
  logic [5:0]  head_conn;
  logic [23:0] head_psn;
  logic [31:0] head_offset;
  logic [31:0] head_remaining;
  logic [31:0] head_remaining_next;
  logic [31:0] head_length;
  logic        head_signal;
  logic [15:0] head_wr_id;
  logic [1:0]  head_word;
  logic        head_word_valid_q;
  logic        head_word_high_q;
  logic [2:0]  acked_track;
  logic        acked_fresh;
  logic [23:0] acked_value;
  logic        frame_acked;
  logic        head_last;
  logic        head_retire;
  logic        head_started;
  logic [7:0]  retry_timer;
  logic        timeout;

  // Failed send and renumbering
  logic        fault_valid;
  logic [5:0]  fault_slot;
  logic [23:0] fault_psn;
  logic [2:0]  fault_status;
  logic        fault_known;
  logic        fault_take;
  logic        head_fault;
  logic        renumber;
  logic [1:0]  numbering;
  logic [5:0]  sweep_slot;
  logic        sweep_read;
  logic        sweep_write;
  logic [4:0]  sweep_target;
  logic [23:0] sweep_value;
  logic [23:0] sweep_psn;
  logic        shift_valid;
  logic [23:0] shift;
  logic        next_fix_read;
  logic        fail_settled;
  logic        fail_post;
  logic [23:0] fail_next_psn;

  // ===========================================================================
  // Connection psn tables
  // ===========================================================================
  typedef enum logic [1:0] {
    REPLY_IDLE,
    REPLY_WAIT,
    REPLY_CHECK,
    REPLY_WRITE
  } reply_state_t;

  reply_state_t reply_state;
  logic        reply_write;
  logic [23:0] sent_rd_data;

  logic        next_wr_en;
  logic [5:0]  next_wr_addr;
  logic [23:0] next_wr_data;
  logic        next_rd_en;
  logic [5:0]  next_rd_addr;
  logic [23:0] next_rd_data;

  transport_table #(
    .WIDTH (24),
    .DEPTH (CONNECTIONS)
  ) next_psn_table (
    .clk     (clk),
    .wr_en   (next_wr_en),
    .wr_addr (next_wr_addr),
    .wr_data (next_wr_data),
    .rd_en   (next_rd_en),
    .rd_addr (next_rd_addr),
    .rd_data (next_rd_data)
  );

  logic        acked_wr_en;
  logic [5:0]  acked_wr_addr;
  logic [23:0] acked_wr_data;
  logic [23:0] acked_rd_data;

  transport_table #(
    .WIDTH (24),
    .DEPTH (CONNECTIONS)
  ) acked_psn_table (
    .clk     (clk),
    .wr_en   (acked_wr_en),
    .wr_addr (acked_wr_addr),
    .wr_data (acked_wr_data),
    .rd_en   (1'b1),
    .rd_addr (node_ack_valid ? node_ack_conn : head_conn),
    .rd_data (acked_rd_data)
  );

  // Node acks
  // An ack is written only if it is ahead of the entry, so an older one
  // (the header of a resent WRITE) never moves the window back. Its check
  // takes the read port from the head for one cycle and lands three cycles
  // later. Acks come from beat 4 of a frame of six beats or more, so two
  // of them are at least six cycles apart and their checks never overlap.
  logic        ack_read;
  logic        ack_check;
  logic        ack_write;
  logic [5:0]  ack_conn;
  logic [23:0] ack_psn;
  logic [23:0] ack_advance;

  assign ack_advance = ack_psn - acked_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_read  <= 1'b0;
      ack_check <= 1'b0;
      ack_write <= 1'b0;
    end else begin
      ack_read  <= node_ack_valid && !conn_ctrl_write;
      ack_check <= ack_read && !conn_ctrl_write;
      ack_write <= ack_check && !conn_ctrl_write && !ack_advance[23];
    end
    if (node_ack_valid) begin
      ack_conn <= node_ack_conn;
      ack_psn  <= node_ack_psn;
    end
  end

  // A register write takes precedence, and an ack lost to it comes again
  always_comb begin
    acked_wr_en   = conn_ctrl_write || ack_write;
    acked_wr_addr = conn_ctrl_write ? conn_ctrl[5:0] : ack_conn;
    acked_wr_data = conn_ctrl_write ? conn_ctrl[31:8] : ack_psn;
  end

  // ===========================================================================
  // Frame builder
  // ===========================================================================
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_LOAD,
    BUILD_PSN,
    BUILD_PSN_WAIT,
    BUILD_FRAME
  } build_state_t;

  build_state_t build_state;

  logic [5:0]  cursor_slot;
  logic [5:0]  issue_slot;
  logic [3:0]  load_word;
  logic        resume;
  logic [23:0] cursor_psn;
  logic [31:0] cursor_offset;

  logic [47:0] local_va;
  logic [31:0] local_key;
  logic [31:0] request_length;
  logic [47:0] remote_va;
  logic [31:0] remote_key;
  logic [5:0]  request_conn;
  logic        request_notify;

  logic [31:0] remaining;
  logic        last_frame;
  logic [15:0] frame_length;
  logic [4:0]  length_pad;
  logic        queue_wr_valid;
  logic        queue_wr_ready;
  logic [124:0] queue_wr_data;
  logic        issue;
  logic        cache_grant_build;
  logic        rewind_request;
  logic        rewind_apply;
  logic        rewind_skip;
  logic        cursor_behind;
  logic        build_settled;

  // Frame sizing
  // The length of the next frame is registered in two steps from the
  // request length and the cursor offset. Both hold still in BUILD_FRAME
  // until an issue, so the sizing is current from the third cycle of the
  // state, and an issue waits for it. A payload below SHORT_BYTES is
  // padded by the MAC to a 64-byte frame, so its header states the pad.
  logic frame_settle;
  logic frame_sized;

  always_ff @(posedge clk) begin
    remaining    <= request_length - cursor_offset;
    last_frame   <= remaining <= FRAME_BYTES;
    frame_length <= (remaining <= FRAME_BYTES) ? remaining[15:0] : FRAME_BYTES[15:0];
    length_pad   <= (remaining < SHORT_BYTES) ? 5'(SHORT_BYTES[4:0] - remaining[4:0]) : 5'd0;
  end

  // A cursor behind the head may hold fields of a freed slot, so it never
  // issues and is moved to the head first. The flag is registered for
  // timing. The one cycle of lag is safe because a freed slot is refilled
  // only after a host read, hundreds of cycles later.
  always_ff @(posedge clk) begin
    if (rst)
      cursor_behind <= 1'b0;
    else
      cursor_behind <= 6'(cursor_slot - head_slot) > 6'(fill_slot - head_slot) &&
                       !rewind_apply && !rewind_skip;
  end
  assign build_settled = build_state == BUILD_IDLE || build_state == BUILD_PSN ||
                         build_state == BUILD_FRAME;

  assign issue = build_state == BUILD_FRAME && frame_sized && !rewind_request && !cursor_behind && run &&
                 !conn_ctrl_write && queue_wr_ready && !cmd_pending && !renumber;

  assign queue_wr_valid = issue;
  assign queue_wr_data  = {numbering, cursor_slot, length_pad, request_conn, cursor_psn,
                           last_frame && request_notify, last_frame || cursor_psn[2:0] == 3'd7, remote_key,
                           remote_va + 48'(cursor_offset)};

  // A rewind in the cycle the head retires its slot points the cursor at
  // that slot. The cursor is then behind the head, and the flag above stops
  // it before it issues, since a load takes nine cycles.
  assign rewind_apply = rewind_request && build_settled && head_state == HEAD_RUN;

  // Slot compares of the builder, registered. A move of the cursor, head
  // or issue slot blanks them for a cycle. The fill slot only grows, so a
  // stale compare with it only delays a load.
  logic slot_moved;
  logic head_started_q;
  logic cursor_at_head;
  logic cursor_at_fill;

  assign rewind_skip  = rewind_request && !slot_moved && !head_started_q &&
                        (build_settled || cursor_at_head);

  always_ff @(posedge clk) begin
    if (rst)
      slot_moved <= 1'b1;
    else
      slot_moved <= rewind_apply || (rewind_skip && !cursor_at_head) || (issue && last_frame) ||
                    build_state == BUILD_PSN_WAIT || (head_state == HEAD_RUN && head_retire) ||
                    (head_state == HEAD_FAIL && fail_post && scpl_ready);
    head_started_q <= head_slot != issue_slot;
    cursor_at_head <= cursor_slot == head_slot;
    cursor_at_fill <= cursor_slot == fill_slot;
  end

  assign cache_grant_build = build_state == BUILD_LOAD && load_word < 4'd8;

  logic [3:0] load_word_q;
  logic       load_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      cursor_slot <= '0;
      issue_slot  <= '0;
      resume      <= 1'b0;
      cmd_pending <= 1'b0;
      load_valid_q <= 1'b0;
      frame_settle <= 1'b0;
      frame_sized  <= 1'b0;
    end else begin
      load_valid_q <= cache_grant_build;
      load_word_q  <= load_word;
      frame_settle <= 1'b0;
      frame_sized  <= 1'b0;

      if (cmd_valid && cmd_ready)
        cmd_pending <= 1'b0;

      if (flush) begin
        build_state <= BUILD_IDLE;
        cmd_pending <= 1'b0;
      end else if (rewind_apply) begin
        build_state   <= BUILD_LOAD;
        load_word     <= '0;
        cursor_slot   <= head_slot;
        cursor_psn    <= head_psn;
        cursor_offset <= head_offset;
        resume        <= 1'b1;
      end else if (rewind_skip && !cursor_at_head) begin
        build_state <= BUILD_IDLE;
        cursor_slot <= head_slot;
        resume      <= 1'b0;
      end else begin
        case (build_state)
          BUILD_IDLE: begin
            if (!rewind_request && run && !slot_moved && !cursor_at_fill) begin
              build_state <= BUILD_LOAD;
              load_word   <= '0;
            end
          end

          BUILD_LOAD: begin
            if (load_word < 4'd8)
              load_word <= load_word + 4'd1;
            if (load_valid_q && load_word_q == 4'd7)
              build_state <= BUILD_PSN;
          end

          BUILD_PSN: begin
            if (resume) begin
              resume      <= 1'b0;
              build_state <= BUILD_FRAME;
            end else if (cursor_slot == issue_slot) begin
              if (!renumber)
                build_state <= BUILD_PSN_WAIT;
            end else if (head_state != HEAD_LOAD_WAIT && !renumber) begin
              cursor_psn    <= first_psn_read;
              cursor_offset <= '0;
              build_state   <= BUILD_FRAME;
            end
          end

          BUILD_PSN_WAIT: begin
            cursor_psn    <= next_rd_data;
            cursor_offset <= '0;
            issue_slot    <= issue_slot + 6'd1;
            build_state   <= BUILD_FRAME;
          end

          default: begin
            frame_settle <= !issue;
            frame_sized  <= frame_settle && !issue;
            if (issue) begin
              cmd_pending   <= 1'b1;
              cmd_key       <= local_key;
              cmd_va        <= local_va + 48'(cursor_offset);
              cmd_len       <= frame_length;
              cmd_tag       <= cursor_psn[15:0];
              cursor_psn    <= cursor_psn + 24'd1;
              cursor_offset <= cursor_offset + FRAME_BYTES;
              if (last_frame) begin
                cursor_slot <= cursor_slot + 6'd1;
                build_state <= BUILD_IDLE;
              end
            end
          end
        endcase
      end
    end
  end

  // One read port, shared by the builder and the head. The head goes first
  // and the builder waits a cycle.
  assign first_psn_addr = (head_state == HEAD_LOAD_WAIT) ? head_slot[4:0] :
                          (head_state == HEAD_RENUMBER)  ? sweep_slot[4:0] : cursor_slot[4:0];
  assign first_psn_read = first_psn[first_psn_addr];

  // New slots take the connection's next psn
  always_ff @(posedge clk) begin
    if (build_state == BUILD_PSN_WAIT) begin
      first_psn[cursor_slot[4:0]]  <= next_rd_data;
      first_conn[cursor_slot[4:0]] <= request_conn;
    end else if (sweep_write) begin
      first_psn[sweep_target] <= sweep_psn;
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (load_valid_q) begin
      case (load_word_q[2:0])
        3'd0: local_va[31:0]   <= cache_rd_data;
        3'd1: local_va[47:32]  <= cache_rd_data[15:0];
        3'd2: local_key        <= cache_rd_data;
        3'd3: request_length   <= cache_rd_data;
        3'd4: remote_va[31:0]  <= cache_rd_data;
        3'd5: remote_va[47:32] <= cache_rd_data[15:0];
        3'd6: remote_key       <= cache_rd_data;
        default: begin
          request_conn   <= cache_rd_data[5:0];
          request_notify <= cache_rd_data[8];
        end
      endcase
    end
  end

  // Only the newest started slot moves the next psn. A replay of an older
  // slot must not write, because a rewind can later move the cursor past
  // the newer slots of the same connection without replaying them.
  always_comb begin
    next_rd_en    = next_fix_read || (build_state == BUILD_PSN && !resume && cursor_slot == issue_slot &&
                                      !renumber);
    next_rd_addr  = next_fix_read ? head_conn : request_conn;
    next_wr_en    = conn_ctrl_write || fail_post || (issue && last_frame && cursor_slot == issue_slot - 6'd1);
    next_wr_addr  = conn_ctrl_write ? conn_ctrl[5:0] : fail_post ? head_conn : request_conn;
    next_wr_data  = conn_ctrl_write ? conn_ctrl[31:8] : fail_post ? fail_next_psn : cursor_psn + 24'd1;
  end

  // ===========================================================================
  // Frame queue
  // ===========================================================================
  logic         queue_rd_valid;
  logic         queue_rd_ready;
  logic [124:0] queue_rd_data;
  logic [QUEUE_LOG2:0] queue_level;

  sync_fifo #(
    .WIDTH      (125),
    .DEPTH_LOG2 (QUEUE_LOG2),
    .RAM_STYLE  ("block")
  ) frame_queue (
    .clk      (clk),
    .rst      (rst || flush),
    .wr_valid (queue_wr_valid),
    .wr_ready (queue_wr_ready),
    .wr_data  (queue_wr_data),
    .rd_valid (queue_rd_valid),
    .rd_ready (queue_rd_ready),
    .rd_data  (queue_rd_data),
    .level    (queue_level)
  );


  // ===========================================================================
  // Frame emitter
  // ===========================================================================
  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_HEADER,
    EMIT_BODY,
    EMIT_TAIL,
    EMIT_ABORT
  } emit_state_t;

  emit_state_t emit_state;

  logic [3:0]  emit_beat;
  logic        frame_payload;
  logic [4:0]  frame_pad;
  logic [7:0]  frame_opcode;
  logic [7:0]  frame_flags;
  logic [5:0]  frame_conn;
  logic [23:0] frame_psn;
  logic        frame_ack_valid;
  logic [23:0] frame_ack_psn;
  logic [31:0] frame_rkey;
  logic [47:0] frame_va;
  logic [47:0] carry;
  logic [2:0]  tail_bytes;
  logic        frame_error;
  logic [5:0]  frame_slot;
  logic [1:0]  frame_numbering;
  logic        frame_stale;
  logic        frame_probe;

  logic [47:0] peer_wire;
  logic [47:0] port_wire;
  logic [63:0] header_beat;
  logic        start_control;
  logic        start_data;
  logic        start_probe;
  logic        pay_short;

  // Probe frame waiting, at most one, and the probe last sent
  logic        probe_valid;
  logic [5:0]  probe_conn;
  logic [23:0] probe_psn;
  logic [2:0]  probe_status;
  logic [7:0]  probe_tag;
  logic        open_valid;
  logic [5:0]  open_conn;
  logic [23:0] open_psn;
  logic [2:0]  open_status;

  // A probe stays in the header state and sends zero beats after its
  // header up to 68 bytes, the last beat holding four
  localparam logic [3:0] PROBE_LAST_BEAT = 4'd8;

  function automatic logic [47:0] wire_mac(input logic [47:0] mac);
    wire_mac = {mac[7:0], mac[15:8], mac[23:16], mac[31:24], mac[39:32], mac[47:40]};
  endfunction

  assign peer_wire = wire_mac(port_peer);
  assign port_wire = wire_mac(port_mac);

  always_comb begin
    case (emit_beat)
      4'd0: header_beat = {port_wire[15:0], peer_wire};
      4'd1: header_beat = {frame_flags, frame_opcode, ETHERTYPE_RNIC[7:0], ETHERTYPE_RNIC[15:8],
                           port_wire[47:16]};
      4'd2: header_beat = {frame_ack_psn[23:16], frame_ack_valid, 7'd0, frame_psn[7:0],
                           frame_psn[15:8], frame_psn[23:16], 3'd0, frame_pad, 2'd0, frame_conn, 8'd0};
      4'd3: header_beat = {16'd0, frame_rkey[7:0], frame_rkey[15:8], frame_rkey[23:16],
                           frame_rkey[31:24], frame_ack_psn[7:0], frame_ack_psn[15:8]};
      default: header_beat = {16'd0, frame_va[7:0], frame_va[15:8], frame_va[23:16],
                              frame_va[31:24], frame_va[39:32], frame_va[47:40]};
    endcase
  end

  // Control frames go first, since a held ack stalls the node. Nothing
  // else starts while a probe reply is judged.
  assign start_control  = emit_state == EMIT_IDLE && !flush && run && control_valid;
  assign start_probe    = emit_state == EMIT_IDLE && !flush && run && !control_valid && probe_valid &&
                          reply_state == REPLY_IDLE;
  assign start_data     = emit_state == EMIT_IDLE && !flush && run && !control_valid && !probe_valid &&
                          queue_rd_valid && reply_state == REPLY_IDLE;
  assign control_take   = start_control;
  assign queue_rd_ready = start_data;

  // The ack to piggyback is looked up for frame_conn over the first two
  // header cycles and taken in the second, before beat 2 carries it.
  logic [1:0] piggy_phase;
  logic       piggy_load;

  assign piggy_conn = frame_conn;
  assign piggy_load = piggy_phase == 2'd2 && emit_state == EMIT_HEADER && !flush;
  assign piggy_take = piggy_load && piggy_valid;

  always_ff @(posedge clk) begin
    if (rst)
      piggy_phase <= '0;
    else if (start_data)
      piggy_phase <= 2'd1;
    else if (piggy_phase == 2'd1)
      piggy_phase <= 2'd2;
    else
      piggy_phase <= '0;
  end

  // Payload of one or two bytes ends in the beat that carries it
  assign pay_short = pay_bytes == 3'd1 || pay_bytes == 3'd2;

  // A frame built before the last renumbering is closed with an error beat,
  // so the MAC drops it. Its psn may have been given to other data, and the
  // node would see a gap and NAK. The rewind of the renumbering builds it
  // again.
  assign frame_stale = frame_numbering != numbering;

  always_comb begin
    tx_valid  = 1'b0;
    tx_data   = header_beat;
    tx_sop    = emit_state == EMIT_HEADER && emit_beat == 4'd0;
    tx_eop    = 1'b0;
    tx_bytes  = 3'd0;
    tx_error  = 1'b0;
    pay_ready = 1'b0;
    case (emit_state)
      EMIT_HEADER: begin
        if (frame_probe) begin
          tx_valid = 1'b1;
          tx_eop   = emit_beat == PROBE_LAST_BEAT;
          tx_bytes = tx_eop ? 3'd4 : 3'd0;
        end else if (emit_beat != 4'd4) begin
          tx_valid = 1'b1;
        end else if (!frame_payload) begin
          tx_valid = 1'b1;
          tx_eop   = 1'b1;
          tx_bytes = 3'd6;
        end else begin
          tx_valid  = pay_valid;
          tx_data   = {pay_data[15:0], header_beat[47:0]};
          tx_eop    = pay_last && pay_short;
          tx_bytes  = pay_bytes + 3'd6;
          tx_error  = frame_error || frame_stale || pay_error;
          pay_ready = tx_ready;
        end
      end
      EMIT_BODY: begin
        tx_valid  = pay_valid;
        tx_data   = {pay_data[15:0], carry};
        tx_eop    = pay_last && pay_short;
        tx_bytes  = pay_bytes + 3'd6;
        tx_error  = frame_error || frame_stale || pay_error;
        pay_ready = tx_ready;
      end
      EMIT_TAIL: begin
        tx_valid = 1'b1;
        tx_data  = {16'd0, carry};
        tx_eop   = 1'b1;
        tx_bytes = tail_bytes - 3'd2;
        tx_error = frame_error || frame_stale;
      end
      EMIT_ABORT: begin
        tx_valid = 1'b1;
        tx_data  = '0;
        tx_eop   = 1'b1;
        tx_bytes = 3'd0;
        tx_error = 1'b1;
      end
      default: ;
    endcase

    // Nothing is taken in the cycle of a drop, so the frame state below
    // knows exactly whether the frame was opened.
    if (flush && (emit_state == EMIT_HEADER || emit_state == EMIT_BODY)) begin
      tx_valid  = 1'b0;
      pay_ready = 1'b0;
    end
  end

  // A drop in mid-frame ends the frame with an error beat, because the
  // mover sends no more payload for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_state <= EMIT_IDLE;
      emit_beat  <= '0;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          emit_beat <= '0;
          if (start_control || start_data || start_probe)
            emit_state <= EMIT_HEADER;
        end

        EMIT_HEADER: begin
          if (flush && emit_beat != 4'd0) begin
            emit_state <= EMIT_ABORT;
          end else if (flush) begin
            emit_state <= EMIT_IDLE;
          end else if (tx_valid && tx_ready) begin
            emit_beat <= emit_beat + 4'd1;
            if (tx_eop)
              emit_state <= EMIT_IDLE;
            else if (emit_beat == 4'd4 && !frame_probe)
              emit_state <= pay_last ? EMIT_TAIL : EMIT_BODY;
          end
        end

        EMIT_BODY: begin
          if (flush)
            emit_state <= EMIT_ABORT;
          else if (tx_valid && tx_ready) begin
            if (tx_eop)
              emit_state <= EMIT_IDLE;
            else if (pay_last)
              emit_state <= EMIT_TAIL;
          end
        end

        default: begin
          if (tx_ready)
            emit_state <= EMIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_control || start_probe) begin
      frame_payload   <= 1'b0;
      frame_probe     <= start_probe;
      frame_pad       <= {4'd0, start_probe};
      frame_opcode    <= start_probe ? OP_WRITE : control_nak ? OP_NAK : OP_ACK;
      frame_flags     <= start_probe ? FLAG_PROBE : 8'd0;
      frame_conn      <= start_probe ? probe_conn : control_conn;
      frame_psn       <= start_probe ? probe_psn : control_nak ? control_psn : 24'd0;
      frame_ack_valid <= !start_probe;
      frame_ack_psn   <= start_probe ? 24'd0 : control_nak ? 24'(control_psn - NAK_ACK_LAG) : control_psn;
      frame_rkey      <= start_probe ? {24'd0, 8'(probe_tag + 8'd1)} : 32'd0;
      frame_va        <= '0;
      frame_error     <= 1'b0;
    end else if (start_data) begin
      {frame_pad, frame_conn, frame_psn, frame_flags[0], frame_flags[1], frame_rkey, frame_va} <=
        queue_rd_data[116:0];
      frame_payload    <= 1'b1;
      frame_probe      <= 1'b0;
      frame_flags[7:2] <= '0;
      frame_slot       <= queue_rd_data[122:117];
      frame_numbering  <= queue_rd_data[124:123];
      frame_opcode     <= OP_WRITE;
      frame_ack_valid  <= 1'b0;
      frame_error      <= 1'b0;
    end else if (pay_valid && pay_ready) begin
      frame_error <= frame_error || pay_error;
    end

    if (piggy_load) begin
      frame_ack_valid <= piggy_valid;
      frame_ack_psn   <= piggy_psn;
    end
    if (pay_valid && pay_ready) begin
      carry      <= pay_data[63:16];
      tail_bytes <= pay_bytes;
    end
  end

  // ===========================================================================
  // Window head advance
  // ===========================================================================
  assign head_started   = head_slot != issue_slot;
  // The acked psn of head_conn passes the table read, acked_value and the
  // registered compare (four groups of six bits and the sign), so the
  // compare shows the head's connection from the fourth cycle of HEAD_RUN.
  // acked_track follows a read through the three stages and drops a read
  // taken by an ack check. A step of the head psn blanks the compare for
  // one cycle.
  logic [3:0] acked_differs;
  logic       acked_behind;
  logic       acked_ahead;
  logic       acked_level;
  logic       head_stepped;

  always_ff @(posedge clk)
    acked_value <= acked_rd_data;

  logic [23:0] acked_gap;

  assign acked_gap = acked_value - head_psn;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      acked_differs[g] <= acked_value[6*g +: 6] != head_psn[6*g +: 6];
    acked_behind <= acked_gap[23];
  end

  assign acked_level = acked_differs == 4'd0;
  assign acked_fresh = acked_track[2];
  assign acked_ahead = !acked_level && !acked_behind;

  assign frame_acked    = head_state == HEAD_RUN && acked_fresh && !head_stepped && acked_ahead;
  assign head_remaining_next = head_remaining - FRAME_BYTES;
  assign head_retire    = frame_acked && head_last && (!head_signal || scpl_ready);

  // An error completion is posted whether or not the request asked for one,
  // and counts the bytes acknowledged before the failed frame.
  assign scpl_valid = (frame_acked && head_last && head_signal) || fail_post;
  assign scpl_entry = fail_post ? {64'd0, head_offset, 5'd0, fault_status, 2'd2, head_conn, head_wr_id} :
                                  {64'd0, head_length, 8'd0, 2'd0, head_conn, head_wr_id};

  always_comb begin
    cache_rd_en   = 1'b0;
    cache_rd_addr = {cursor_slot[4:0], load_word[2:0]};
    if (cache_grant_build) begin
      cache_rd_en = 1'b1;
    end else if (head_state == HEAD_LOAD && head_started && head_word != 2'd2) begin
      cache_rd_en   = 1'b1;
      cache_rd_addr = {head_slot[4:0], head_word[0] ? 3'd7 : 3'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state        <= HEAD_LOAD;
      head_slot         <= '0;
      head_word         <= '0;
      head_word_valid_q <= 1'b0;
      head_stepped      <= 1'b0;
      acked_track       <= '0;
    end else begin
      head_word_valid_q <= 1'b0;
      head_stepped      <= frame_acked && !head_last;
      acked_track       <= {acked_track[1:0], !node_ack_valid} & {3{head_state == HEAD_RUN}};
      case (head_state)
        HEAD_LOAD: begin
          if (cache_rd_en && !cache_grant_build) begin
            head_word_valid_q <= 1'b1;
            head_word_high_q  <= head_word[0];
            head_word         <= head_word + 2'd1;
            if (head_word == 2'd1)
              head_state <= HEAD_LOAD_WAIT;
          end
        end

        HEAD_LOAD_WAIT: begin
          head_word      <= '0;
          head_psn       <= first_psn_read;
          head_offset    <= '0;
          head_remaining <= head_length;
          head_last      <= head_length <= FRAME_BYTES;
          head_state     <= HEAD_RUN;
        end

        HEAD_RUN: begin
          if (head_retire) begin
            head_slot   <= head_slot + 6'd1;
            head_state  <= HEAD_LOAD;
          end else if (frame_acked && !head_last) begin
            head_psn       <= head_psn + 24'd1;
            head_offset    <= head_offset + FRAME_BYTES;
            head_remaining <= head_remaining_next;
            head_last      <= head_remaining_next <= FRAME_BYTES;
          end else if (head_fault) begin
            head_state  <= HEAD_RENUMBER;
            sweep_slot  <= head_slot + 6'd1;
            shift_valid <= 1'b0;
          end
        end

        // A slot being numbered by the builder finishes first, then every
        // started slot of the connection moves down to close the gap. A slot
        // is read in one cycle and written in the next, for timing.
        HEAD_RENUMBER: begin
          if (sweep_read)
            sweep_slot <= sweep_slot + 6'd1;
          else if (next_fix_read)
            head_state <= HEAD_FAIL;
          if (sweep_write && !shift_valid) begin
            shift_valid <= 1'b1;
            shift       <= sweep_value - head_psn;
          end
        end

        default: begin
          if (fail_post && scpl_ready) begin
            head_slot    <= head_slot + 6'd1;
            head_state   <= HEAD_LOAD;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Failed sends
  // ===========================================================================
  // A send whose DMA fails on its key or range never reaches the node, and
  // its lkey will not be valid again under the same generation. The failure
  // is recorded from the error beat of the frame. When the head stops on
  // that frame, the request ends with an error completion and the psns it
  // would still have used are given back, so that the node sees no gap.
  // Only the earliest failure in the window is kept, and a resend records a
  // lost one again. An aborted DMA (DONE_ABORT, from a link, port or SRAM
  // abort) is forgotten once its done shows it, and go-back-N sends the
  // frame again as a new DMA. The head waits for that done before it ends a
  // request, because the error beat alone does not tell the two apart.
  assign renumber  = head_state == HEAD_RENUMBER || head_state == HEAD_FAIL;
  assign fail_post = head_state == HEAD_FAIL && fail_settled && !conn_ctrl_write;
  // The failed frame is compared with the head one cycle early. A step of
  // the head is covered by the acked flags, a new failure by fault_moved.
  logic fault_at_head;
  logic fault_moved;

  always_ff @(posedge clk) begin
    fault_at_head <= fault_slot == head_slot && fault_psn == head_psn;
    fault_moved   <= fault_take || reply_write;
  end

  assign head_fault = head_state == HEAD_RUN && fault_valid && fault_known && fault_at_head && !fault_moved &&
                      acked_fresh && !head_stepped && acked_level;

  assign sweep_read    = head_state == HEAD_RENUMBER && build_state != BUILD_PSN_WAIT &&
                         sweep_slot != issue_slot;
  assign sweep_psn     = shift_valid ? sweep_value - shift : head_psn;
  assign next_fix_read = head_state == HEAD_RENUMBER && build_state != BUILD_PSN_WAIT &&
                         sweep_slot == issue_slot;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_write <= 1'b0;
    else
      sweep_write <= sweep_read && first_conn[sweep_slot[4:0]] == head_conn;
    sweep_target <= sweep_slot[4:0];
    sweep_value  <= first_psn_read;
  end

  // The next psn is registered twice after the table read, which is held
  // while the head waits, so the post starts in the third cycle.
  logic [23:0] fail_read_psn;
  logic        fail_wait;

  always_ff @(posedge clk) begin
    fail_wait     <= head_state == HEAD_FAIL && !(fail_post && scpl_ready);
    fail_settled  <= fail_wait && head_state == HEAD_FAIL && !(fail_post && scpl_ready);
    fail_read_psn <= next_rd_data;
    fail_next_psn <= shift_valid ? fail_read_psn - shift : head_psn;
  end

  // Frames built before the last renumbering carry old psns and are not
  // recorded. Their slots are built again after the rewind. The error beat
  // is registered first and judged in the next cycle, when the frame fields
  // still hold, because a new frame starts no earlier than a cycle after the
  // last beat. A done for the frame in that cycle is kept.
  logic error_beat;
  logic error_done;
  logic error_transient;

  always_ff @(posedge clk) begin
    if (rst)
      error_beat <= 1'b0;
    else
      error_beat <= pay_valid && pay_ready && pay_error && frame_numbering == numbering;
  end

  assign error_done      = done_valid && done_status != 3'd0 && done_tag == frame_psn[15:0];
  assign error_transient = error_done && done_status == DONE_ABORT;

  // Sent psns
  // The table holds, per connection, the psn after the last frame of an
  // unbroken run that has left for the MAC without an error. The node takes
  // frames in order, so no psn from there on can have reached it, and only
  // those are given to the next request. A failed resend of a frame below
  // it is not recorded. The MAC drops a frame with an error beat.
  logic        frame_end;
  logic        sent_write;
  logic        sent_init;
  logic        init_lands;
  logic        init_hits_frame;
  logic        entry_replaced;
  logic [5:0]  sent_init_conn;
  logic [23:0] sent_init_psn;
  logic        sent_wr_en;
  logic [5:0]  sent_wr_addr;
  logic [23:0] sent_wr_data;
  logic [23:0] sent_value;
  logic [23:0] sent_gap;
  logic        frame_at_sent;
  logic        frame_sent_before;

  assign frame_end = tx_valid && tx_ready && tx_eop && frame_payload;

  transport_table #(
    .WIDTH (24),
    .DEPTH (CONNECTIONS)
  ) sent_psn_table (
    .clk     (clk),
    .wr_en   (sent_wr_en),
    .wr_addr (sent_wr_addr),
    .wr_data (sent_wr_data),
    .rd_en   (1'b1),
    .rd_addr (frame_conn),
    .rd_data (sent_rd_data)
  );

  // A frame's entry is read in its first header beat, registered, and
  // compared from its fourth. A frame that leaves at the sent psn writes
  // its entry in the cycle after its last beat, before the next frame reads
  // it. A register write waits for a frame's write, so it lands last, and a
  // frame whose entry it has replaced writes nothing.
  assign sent_gap        = frame_psn - sent_value;
  assign init_lands      = sent_init && !sent_write;
  assign init_hits_frame = init_lands && sent_init_conn == frame_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_write     <= 1'b0;
      sent_init      <= 1'b0;
      entry_replaced <= 1'b0;
    end else begin
      sent_write <= frame_end && !tx_error && !entry_replaced && !init_hits_frame && frame_at_sent;
      if (conn_ctrl_write)
        sent_init <= 1'b1;
      else if (!sent_write)
        sent_init <= 1'b0;
      if (start_data)
        entry_replaced <= 1'b0;
      else if (init_hits_frame)
        entry_replaced <= 1'b1;
    end
    if (conn_ctrl_write) begin
      sent_init_conn <= conn_ctrl[5:0];
      sent_init_psn  <= conn_ctrl[31:8];
    end
    sent_value        <= sent_rd_data;
    frame_at_sent     <= frame_psn == sent_value;
    frame_sent_before <= sent_gap[23];
  end

  // Frame writes first, then register writes, then the reply judge
  always_comb begin
    sent_wr_en   = sent_write || sent_init || reply_write;
    sent_wr_addr = sent_write ? frame_conn : sent_init ? sent_init_conn : open_conn;
    if (sent_write)
      sent_wr_data = frame_psn + 24'd1;
    else if (sent_init)
      sent_wr_data = sent_init_psn;
    else
      sent_wr_data = open_psn;
  end

  // The compares are registered with the error beat. A second error beat
  // in the cycle after a take is of the same frame. An error beat met by a
  // head step is not recorded, and the resend records it again.
  logic frame_in_window;
  logic frame_at_head;
  logic frame_before_fault;
  logic frame_at_fault;
  logic frame_psn_older;
  logic head_slot_moved;

  logic [23:0] frame_psn_gap;

  assign frame_psn_gap = frame_psn - fault_psn;

  always_ff @(posedge clk) begin
    frame_in_window    <= 6'(frame_slot - head_slot) < 6'(fill_slot - head_slot);
    frame_at_head      <= frame_slot == head_slot && frame_psn == head_psn && head_state == HEAD_RUN;
    frame_before_fault <= 6'(frame_slot - head_slot) < 6'(fault_slot - head_slot);
    frame_at_fault     <= frame_slot == fault_slot;
    frame_psn_older    <= frame_psn_gap[23];
    head_slot_moved    <= (head_state == HEAD_RUN && head_retire) || (fail_post && scpl_ready);
  end

  assign fault_take = error_beat && !error_transient && !fault_moved && !head_slot_moved && frame_in_window &&
                      !frame_sent_before &&
                      (!fault_valid || frame_before_fault || (frame_at_fault && frame_psn_older));

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
      numbering   <= '0;
    end else begin
      // The failed request is ended in this cycle by the head logic
      if (fail_post && scpl_ready)
        numbering <= numbering + 2'd1;

      if ((head_state == HEAD_RUN && head_slot == fault_slot &&
           (head_retire || (frame_acked && head_psn == fault_psn))) ||
          (fail_post && scpl_ready))
        fault_valid <= 1'b0;

      if (fault_take) begin
        fault_valid  <= 1'b1;
        fault_slot   <= frame_slot;
        fault_psn    <= frame_psn;
        fault_status <= error_done ? done_status : DONE_ABORT;
        fault_known  <= error_done;
      end else if (reply_write) begin
        fault_valid  <= 1'b1;
        fault_slot   <= head_slot;
        fault_psn    <= open_psn;
        fault_status <= open_status;
        fault_known  <= 1'b1;
      end else if (fault_valid && done_valid && done_status != 3'd0 && done_tag == fault_psn[15:0]) begin
        fault_status <= done_status;
        fault_known  <= 1'b1;
        if (done_status == DONE_ABORT)
          fault_valid <= 1'b0;
      end
    end
  end

  // Probe after a failed resend
  // A resend of the head frame that has left, failing on its key or range,
  // is dropped without a record, and a probe asks the node which psn it
  // expects. The done of a DMA is the first one after its error beat, so it
  // tells a permanent fault from an abort.
  logic        probe_watch;
  logic [5:0]  probe_watch_conn;
  logic [23:0] probe_watch_psn;
  logic        probe_request;

  assign probe_request = probe_watch && done_valid && done_tag == probe_watch_psn[15:0] && done_status != 3'd0 &&
                         done_status != DONE_ABORT;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_watch <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      if (error_beat)
        probe_watch <= frame_sent_before && frame_in_window && frame_at_head;
      else if (done_valid)
        probe_watch <= 1'b0;

      if (flush)
        probe_valid <= 1'b0;
      else if (probe_request && !probe_valid)
        probe_valid <= 1'b1;
      else if (start_probe)
        probe_valid <= 1'b0;
    end
    if (error_beat) begin
      probe_watch_conn <= frame_conn;
      probe_watch_psn  <= frame_psn;
    end
    if (probe_request && !probe_valid) begin
      probe_conn   <= probe_watch_conn;
      probe_psn    <= probe_watch_psn;
      probe_status <= done_status;
    end
  end

  // Probe last sent
  // Every DMA of the probed frame after its probe fails as well, so no copy
  // should leave. One that does closes the probe, because the node could
  // take it after its reply.
  logic frame_is_open;

  always_ff @(posedge clk) begin
    frame_is_open <= frame_conn == open_conn && frame_psn == open_psn;
    if (rst) begin
      open_valid <= 1'b0;
      probe_tag  <= '0;
    end else begin
      if (start_probe) begin
        open_valid <= 1'b1;
        probe_tag  <= probe_tag + 8'd1;
      end else if (flush || reply_write || (frame_end && !tx_error && frame_is_open) ||
                   (conn_ctrl_write && conn_ctrl[5:0] == open_conn)) begin
        open_valid <= 1'b0;
      end
    end
    if (start_probe) begin
      open_conn   <= probe_conn;
      open_psn    <= probe_psn;
      open_status <= probe_status;
    end
  end

  // ===========================================================================
  // Probe reply judge
  // ===========================================================================
  // A reply that gives the psn of the probed frame, with the tag of the last
  // probe, shows that the node never took the frame. The sent psn goes back
  // to the frame and the failure is recorded, so the head ends the request
  // in error. No data frame or probe starts while a reply is judged, so no
  // frame reads the entry before the write. A reply that arrives while
  // another is judged is not judged.
  logic [5:0]  reply_conn;
  logic [23:0] reply_psn;
  logic [7:0]  reply_tag;
  logic        reply_matches;
  logic        reply_at_head;

  assign reply_write = reply_state == REPLY_WRITE && reply_matches && reply_at_head && open_valid &&
                       head_state == HEAD_RUN && !frame_acked && !head_stepped && !fault_take &&
                       !conn_ctrl_write && !sent_write && !sent_init;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      reply_state <= REPLY_IDLE;
    end else begin
      case (reply_state)
        REPLY_IDLE: begin
          if (node_reply_valid)
            reply_state <= REPLY_WAIT;
        end

        REPLY_WAIT: begin
          if (!(emit_state != EMIT_IDLE && frame_opcode == OP_WRITE) && !sent_write)
            reply_state <= REPLY_CHECK;
        end

        REPLY_CHECK: reply_state <= REPLY_WRITE;

        default: begin
          if (reply_write || !(reply_matches && reply_at_head && open_valid && head_state == HEAD_RUN))
            reply_state <= REPLY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reply_state == REPLY_IDLE) begin
      reply_conn <= node_ack_conn;
      reply_psn  <= node_reply_psn;
      reply_tag  <= node_reply_tag;
    end
    reply_matches <= reply_tag == probe_tag && reply_conn == open_conn && reply_psn == open_psn;
    reply_at_head <= head_conn == open_conn && head_psn == open_psn;
  end

  always_ff @(posedge clk) begin
    if (head_word_valid_q) begin
      if (head_word_high_q) begin
        head_conn   <= cache_rd_data[5:0];
        head_signal <= cache_rd_data[9];
        head_wr_id  <= cache_rd_data[31:16];
      end else begin
        head_length <= cache_rd_data;
      end
    end
  end

  // ===========================================================================
  // Go-back-N
  // ===========================================================================
  // Every NAK and every time-out resends the port from the head of its
  // window, frames of other connections included. The node treats those as
  // duplicates and acknowledges them again.
  //
  // The timer counts only from the time the head frame can have left the
  // pins: it restarts at the end of every data frame, waits MAC_DRAIN_US
  // for the MAC transmit FIFO (4 KB) to empty, and stands still while a
  // frame is queued or being emitted. A microsecond in which the receive
  // path held back a frame from the node is not counted, because the
  // node's ack can be waiting in the receive FIFO.
  logic       transmit_busy;
  logic [5:0] drain_wait;
  logic       receive_held_us;

  assign transmit_busy = queue_level != '0 || emit_state != EMIT_IDLE;
  assign timeout       = int'(retry_timer) >= RETRY_TIMEOUT_US;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_wait      <= '0;
      receive_held_us <= 1'b0;
    end else begin
      receive_held_us <= receive_held || (receive_held_us && !tick_us);
      if (frame_end)
        drain_wait <= MAC_DRAIN_US;
      else if (tick_us && drain_wait != '0)
        drain_wait <= drain_wait - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_request <= 1'b0;
      retry_timer    <= '0;
    end else begin
      if (head_state != HEAD_RUN || frame_acked || rewind_apply || frame_end)
        retry_timer <= '0;
      else if (tick_us && !timeout && !transmit_busy && drain_wait == '0 && !receive_held_us && !receive_held)
        retry_timer <= retry_timer + 8'd1;

      if (head_fault || renumber)
        rewind_request <= 1'b1;
      else if (rewind_apply || rewind_skip)
        rewind_request <= 1'b0;
      else if (node_nak_valid || timeout || flush || cursor_behind)
        rewind_request <= 1'b1;
    end
  end

  logic unused;
  assign unused = ^{conn_ctrl[7:6], acked_gap[22:0], frame_psn_gap[22:0], ack_advance[22:0], sent_gap[22:0]};

endmodule
