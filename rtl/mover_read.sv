// =============================================================================
// mover_read.sv : transmit mover, host reads to payload stream
// =============================================================================
module mover_read
  import rnic_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slice_abort,
  input  logic        link_down,

  // Commands as accepted
  output logic        accept_ok,
  input  logic        cmd_fire,
  input  logic [2:0]  cmd_align,
  input  logic [15:0] cmd_len,
  input  logic [15:0] cmd_tag,

  // Pages
  input  logic        page_valid,
  output logic        page_ready,
  input  logic [12:0] page_len,
  input  logic [11:0] page_offset,
  input  logic        page_first,
  input  logic        page_last,
  input  logic        page_ok,
  input  logic [2:0]  page_error,
  input  logic [35:0] page_frame,

  // Read requests
  output logic        host_valid,
  input  logic        host_ready,
  output logic [63:0] host_data,
  output logic        host_sop,
  output logic        host_eop,
  output logic        host_poison,
  input  logic [15:0] arb_passed_count,

  // Completions
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data,
  input  logic        cpl_sop,
  input  logic        cpl_eop,

  // Payload to the transport engine
  output logic        read_valid,
  input  logic        read_ready,
  output logic [63:0] read_data,
  output logic        read_last,
  output logic [2:0]  read_bytes,
  output logic        read_error,

  output logic        stamp_release,
  output logic        done_valid,
  output logic [2:0]  done_status,
  output logic [15:0] done_tag,
  output logic [15:0] done_passed_count
);

  localparam logic [2:0] DONE_ABORT = 3'd7;
  localparam int         BUF_LOG2   = 9;
  localparam int         BUF_WORDS  = 1 << BUF_LOG2;
  localparam int         TAGS       = 8;
  localparam logic [3:0] REQUESTER  = 4'(REQ_TX_MOVER + PORT);

  function automatic logic [13:0] words_of(input logic [15:0] length, input logic [2:0] align);
    words_of = 14'((17'(length) + 17'(align) + 17'd7) >> 3);
  endfunction

  logic recovering;

  // ===========================================================================
  // Queues
  // ===========================================================================
  logic        dq_valid;
  logic        dq_ready;
  logic [15:0] dq_tag;
  logic        dq_space;
  logic [3:0]  dq_level;

  mover_queue #(
    .WIDTH      (16),
    .DEPTH_LOG2 (3)
  ) done_queue (
    .clk      (clk),
    .rst      (rst),
    .clear    (1'b0),
    .wr_valid (cmd_fire),
    .wr_ready (dq_space),
    .wr_data  (cmd_tag),
    .rd_valid (dq_valid),
    .rd_ready (dq_ready),
    .rd_data  (dq_tag),
    .level    (dq_level)
  );

  logic        sq_valid;
  logic        sq_ready;
  logic [18:0] sq_data;
  logic        sq_space;
  logic [3:0]  sq_level;

  mover_queue #(
    .WIDTH      (19),
    .DEPTH_LOG2 (3)
  ) stream_queue (
    .clk      (clk),
    .rst      (rst),
    .clear    (slice_abort),
    .wr_valid (cmd_fire),
    .wr_ready (sq_space),
    .wr_data  ({cmd_align, cmd_len}),
    .rd_valid (sq_valid),
    .rd_ready (sq_ready),
    .rd_data  (sq_data),
    .level    (sq_level)
  );

  assign accept_ok = !recovering && dq_space && sq_space;

  // Outstanding reads in request order: {marker, status, words, length, tag}
  logic        rq_push;
  logic        rq_space;
  logic [21:0] rq_wdata;
  logic        rq_valid;
  logic        rq_ready;
  logic [21:0] rq_data;
  logic [3:0]  rq_level;

  mover_queue #(
    .WIDTH      (22),
    .DEPTH_LOG2 (3)
  ) read_queue (
    .clk      (clk),
    .rst      (rst),
    .clear    (slice_abort || link_down),
    .wr_valid (rq_push),
    .wr_ready (rq_space),
    .wr_data  (rq_wdata),
    .rd_valid (rq_valid),
    .rd_ready (rq_ready),
    .rd_data  (rq_data),
    .level    (rq_level)
  );

  logic       rq_marker;
  logic [2:0] rq_status;
  logic [5:0] rq_words;
  logic [8:0] rq_length;
  logic [2:0] rq_tag;

  assign {rq_marker, rq_status, rq_words, rq_length, rq_tag} = rq_data;

  // ===========================================================================
  // Completion buffer
  // ===========================================================================
  // Bit 65 ends a DMA that failed its lookup, bit 64 marks a word that
  // carries no good data. Space is reserved when a read is issued, so a
  // completion is never held back.
  logic              buf_clear;
  logic              buf_write;
  logic [65:0]       buf_wdata;
  logic              buf_valid;
  logic              buf_ready;
  logic [65:0]       buf_data;
  logic [BUF_LOG2:0] buf_level;

  // Space is tracked by reservation, so the buffer level is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_levels;
  assign unused_levels = ^{buf_level, sq_level};
  /* verilator lint_on UNUSEDSIGNAL */

  mover_buffer #(
    .WIDTH      (66),
    .DEPTH_LOG2 (BUF_LOG2)
  ) completion_buffer (
    .clk      (clk),
    .rst      (rst),
    .clear    (buf_clear),
    .wr_en    (buf_write),
    .wr_data  (buf_wdata),
    .rd_valid (buf_valid),
    .rd_ready (buf_ready),
    .rd_data  (buf_data),
    .level    (buf_level)
  );

  logic [BUF_LOG2:0] reserved;
  logic [5:0]        reserve_now;
  logic              buf_pop;

  assign buf_pop = buf_valid && buf_ready;

  // ===========================================================================
  // Read issue
  // ===========================================================================
  typedef enum logic [2:0] {
    I_PAGE,
    I_CHUNK,
    I_HEADER,
    I_MARK,
    I_FAILED,
    I_RECOVER
  } issue_state_t;

  issue_state_t issue_state;
  logic [12:0]  p_left;
  logic [11:0]  p_offset;
  logic [35:0]  p_frame;
  logic         p_last;
  logic         dma_failed;
  logic [2:0]   dma_status;
  logic [2:0]   next_tag;
  logic [3:0]   at_host;
  logic [3:0]   stale;

  logic [8:0]   to_boundary;
  logic [8:0]   chunk_len;
  logic [8:0]   read_len;
  logic [5:0]   chunk_words;
  logic         page_end;
  logic         out_free;
  logic         room;
  logic         tag_free;

  // Chunk geometry is registered one cycle behind the page position, which
  // keeps its subtract, compare and round out of the issue decision.
  logic       p_moved;
  logic [8:0] next_len;

  assign to_boundary = 9'd256 - {1'b0, p_offset[7:0]};
  assign next_len    = (p_left < 13'(to_boundary)) ? p_left[8:0] : to_boundary;

  // A DMA's first read starts at the 8-byte boundary below its address, so
  // the words of every DMA sit address aligned in the buffer and one shift
  // per DMA restores the byte stream. The extra bytes are in the same page
  // and are never delivered.
  always_ff @(posedge clk) begin
    chunk_len   <= next_len;
    read_len    <= next_len + {6'd0, p_offset[2:0]};
    chunk_words <= 6'(({1'b0, next_len} + {7'd0, p_offset[2:0]} + 10'd7) >> 3);
    page_end    <= p_left <= 13'(to_boundary);
  end

  assign out_free    = !host_valid || host_ready;
  assign room        = !p_moved && (reserved + (BUF_LOG2 + 1)'(chunk_words)) <= (BUF_LOG2 + 1)'(BUF_WORDS);
  assign tag_free    = (4'(rq_level) + stale) < 4'(TAGS);

  assign page_ready  = (issue_state == I_PAGE) && !recovering && !slice_abort;

  logic issue_read;
  logic push_marker;

  assign issue_read  = (issue_state == I_CHUNK) && !slice_abort && out_free && room && tag_free && rq_space;
  assign push_marker = (issue_state == I_MARK) && !slice_abort && rq_space &&
                       (reserved < (BUF_LOG2 + 1)'(BUF_WORDS));
  assign rq_push     = issue_read || push_marker;
  assign rq_wdata    = push_marker ? {1'b1, dma_status, 6'd1, 9'd0, 3'd0}
                                   : {1'b0, 3'd0, chunk_words, read_len, next_tag};
  assign reserve_now = issue_read ? chunk_words : push_marker ? 6'd1 : 6'd0;

  // Output beat bookkeeping
  logic host_last_of_dma;
  logic abort_seen;
  logic beat_passed;
  logic read_passed;
  logic end_passed;

  assign beat_passed = host_valid && host_ready;
  assign read_passed = beat_passed && host_eop && !host_poison;
  assign end_passed  = beat_passed && host_eop && host_last_of_dma;
  assign host_poison = host_eop && abort_seen;

  assign stamp_release = !slice_abort && ((end_passed && !recovering) ||
                                          ((issue_state == I_FAILED) && !host_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state <= I_PAGE;
      p_moved     <= 1'b0;
      host_valid  <= 1'b0;
      abort_seen  <= 1'b0;
      dma_failed  <= 1'b0;
      next_tag    <= '0;
    end else begin
      p_moved <= 1'b0;
      if (beat_passed)
        host_valid <= 1'b0;
      if (beat_passed && host_eop)
        abort_seen <= 1'b0;
      if (slice_abort && ((host_valid && !(beat_passed && host_eop)) || issue_state == I_HEADER))
        abort_seen <= 1'b1;

      case (issue_state)
        I_PAGE: begin
          if (slice_abort) begin
            issue_state <= I_RECOVER;
          end else if (page_valid && page_ready) begin
            p_moved  <= 1'b1;
            p_left   <= page_len;
            p_offset <= page_offset;
            p_frame  <= page_frame;
            p_last   <= page_last;
            if (page_first || !dma_failed) begin
              dma_failed  <= !page_ok || page_len == '0;
              dma_status  <= !page_ok ? page_error : XL_ERR_RANGE;
              issue_state <= issue_state_t'((!page_ok || page_len == '0) ? I_MARK : I_CHUNK);
            end else begin
              issue_state <= issue_state_t'(page_last ? I_FAILED : I_PAGE);
            end
          end
        end

        I_CHUNK: begin
          if (slice_abort) begin
            issue_state <= I_RECOVER;
          end else if (issue_read) begin
            host_valid       <= 1'b1;
            host_data        <= make_header(PKT_MRD, {1'b0, REQUESTER, next_tag}, {4'd0, read_len},
                                            3'd0, 32'd0);
            host_sop         <= 1'b1;
            host_eop         <= 1'b0;
            host_last_of_dma <= 1'b0;
            next_tag         <= next_tag + 1'b1;
            issue_state      <= I_HEADER;
          end
        end

        I_HEADER: begin
          if (out_free) begin
            host_valid       <= 1'b1;
            host_data        <= {16'd0, p_frame, p_offset[11:3], 3'd0};
            host_sop         <= 1'b0;
            host_eop         <= 1'b1;
            host_last_of_dma <= page_end && p_last;
            p_moved          <= 1'b1;
            p_offset         <= p_offset + 12'(chunk_len);
            p_left           <= p_left - 13'(chunk_len);
            if (slice_abort || recovering)
              issue_state <= I_RECOVER;
            else if (!page_end)
              issue_state <= I_CHUNK;
            else
              issue_state <= I_PAGE;
          end
        end

        I_MARK: begin
          if (slice_abort)
            issue_state <= I_RECOVER;
          else if (push_marker)
            issue_state <= issue_state_t'(p_last ? I_FAILED : I_PAGE);
        end

        I_FAILED: begin
          if (slice_abort)
            issue_state <= I_RECOVER;
          else if (!host_valid)
            issue_state <= I_PAGE;
        end

        default: begin
          if (!recovering)
            issue_state <= I_PAGE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Completions
  // ===========================================================================
  typedef enum logic [2:0] {
    C_IDLE,
    C_OFFSET,
    C_DATA,
    C_PAD,
    C_STALE
  } cpl_state_t;

  cpl_state_t cpl_state;
  logic [5:0] words_left;
  logic       cpl_bad;
  logic       cpl_take;
  logic       head_match;
  logic       cpl_short;

  assign head_match = cpl_data[3:0] == PKT_CPLD && cpl_data[10:8] == rq_tag &&
                      cpl_data[31:29] == 3'd0 && cpl_data[28:16] == {4'd0, rq_length};

  always_comb begin
    cpl_ready = 1'b0;
    buf_write = 1'b0;
    buf_wdata = {2'b01, 61'd0, DONE_ABORT};
    rq_ready  = 1'b0;
    if (!rst && !slice_abort && !link_down) begin
      case (cpl_state)
        C_IDLE: begin
          if (stale != '0) begin
            cpl_ready = 1'b1;
          end else if (rq_valid && rq_marker) begin
            buf_write = 1'b1;
            buf_wdata = {2'b11, 61'd0, rq_status};
            rq_ready  = 1'b1;
          end else begin
            cpl_ready = 1'b1;
          end
        end

        C_DATA: begin
          cpl_ready = 1'b1;
          buf_write = cpl_valid && (words_left != '0);
          buf_wdata = {1'b0, cpl_bad, cpl_data};
          rq_ready  = cpl_valid && cpl_eop && (words_left <= 6'd1);
        end

        C_PAD: begin
          buf_write = 1'b1;
          rq_ready  = words_left == 6'd1;
        end

        default:
          cpl_ready = 1'b1;
      endcase
    end
  end

  assign cpl_take  = cpl_valid && cpl_ready;
  assign cpl_short = words_left > 6'd1;

  // Reads still owed a completion after an abort are counted as stale and
  // their completions dropped, so that a later read never takes an older
  // read's data. After a link drop no completion of the old session comes.
  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      cpl_state <= C_IDLE;
      stale     <= '0;
      at_host   <= '0;
    end else if (slice_abort) begin
      stale     <= stale + at_host + 4'(read_passed);
      at_host   <= '0;
      cpl_state <= cpl_state_t'((cpl_state == C_OFFSET || cpl_state == C_DATA) ? C_STALE : C_IDLE);
    end else begin
      if (read_passed)
        at_host <= at_host + 1'b1;

      case (cpl_state)
        C_IDLE: begin
          if (cpl_take && cpl_sop) begin
            if (stale != '0) begin
              stale     <= stale - 1'b1;
              cpl_state <= cpl_state_t'(cpl_eop ? C_IDLE : C_STALE);
            end else if (rq_valid && !rq_marker) begin
              at_host    <= at_host - 1'b1 + 4'(read_passed);
              cpl_bad    <= !head_match;
              words_left <= rq_words;
              cpl_state  <= cpl_state_t'(cpl_eop ? C_PAD : C_OFFSET);
            end else begin
              cpl_state <= cpl_state_t'(cpl_eop ? C_IDLE : C_STALE);
            end
          end
        end

        C_OFFSET: begin
          if (cpl_take)
            cpl_state <= cpl_state_t'(cpl_eop ? C_PAD : C_DATA);
        end

        C_DATA: begin
          if (buf_write)
            words_left <= words_left - 1'b1;
          if (cpl_take && cpl_eop) begin
            if (cpl_short) begin
              cpl_bad   <= 1'b1;
              cpl_state <= C_PAD;
            end else begin
              cpl_state <= C_IDLE;
            end
          end
        end

        C_PAD: begin
          words_left <= words_left - 1'b1;
          if (rq_ready)
            cpl_state <= C_IDLE;
        end

        default: begin
          if (cpl_take && cpl_eop)
            cpl_state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || buf_clear)
      reserved <= '0;
    else
      reserved <= reserved + (BUF_LOG2 + 1)'(reserve_now) - (BUF_LOG2 + 1)'(buf_pop);
  end

  // ===========================================================================
  // Payload stream
  // ===========================================================================
  typedef enum logic [2:0] {
    O_IDLE,
    O_RUN,
    O_ERROR,
    O_SKIP,
    O_RECOVER
  } out_state_t;

  out_state_t  out_state;
  logic [2:0]  o_shift;
  logic [2:0]  o_tail;
  logic [15:0] o_left;
  logic [13:0] o_words;
  logic [63:0] o_cur;
  logic        o_cur_valid;
  logic        o_marker_seen;
  logic [2:0]  o_status;

  logic        o_need_next;
  logic [63:0] o_window;
  logic        o_flagged;
  logic        o_marker;
  logic        o_emit;
  logic        o_load;
  logic        o_free;
  logic        o_last_beat;

  // The next-word and last-beat flags are kept in registers, updated with
  // o_left, so that the emit decision starts from flops.
  logic        o_need_reg;
  logic        o_final_reg;

  assign o_free      = !read_valid || read_ready;
  assign o_need_next = o_need_reg;
  assign o_window    = 64'({buf_data[63:0], o_cur} >> (8 * o_shift));
  assign o_flagged   = buf_data[64];
  assign o_marker    = buf_data[65];
  assign o_last_beat = o_final_reg;

  assign o_load = (out_state == O_RUN) && !o_cur_valid && buf_valid && !slice_abort;
  assign o_emit = (out_state == O_RUN) && o_cur_valid && o_free && !slice_abort &&
                  (!o_need_next || (buf_valid && !o_flagged));

  always_comb begin
    buf_ready = 1'b0;
    if (!slice_abort) begin
      case (out_state)
        O_RUN:   buf_ready = o_load || (o_emit && o_need_next) ||
                             (o_cur_valid && o_need_next && buf_valid && o_flagged);
        O_SKIP:  buf_ready = 1'b1;
        default: buf_ready = 1'b0;
      endcase
    end
  end

  assign sq_ready = (out_state == O_IDLE) && !recovering && !slice_abort;

  logic       read_end;
  logic       done_owed;
  logic [2:0] done_owed_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state  <= O_IDLE;
      read_valid <= 1'b0;
      done_owed  <= 1'b0;
    end else begin
      // The transport engine flushes on the same event and takes no more
      // payload of the open DMA, so a waiting beat is withdrawn.
      if ((read_valid && read_ready) || slice_abort)
        read_valid <= 1'b0;

      done_owed <= read_valid && read_ready && read_end;
      if (read_valid && read_ready && read_end)
        done_owed_status <= read_error ? o_status : XL_OK;

      case (out_state)
        O_IDLE: begin
          o_cur_valid <= 1'b0;
          if (slice_abort) begin
            out_state <= O_RECOVER;
          end else if (sq_valid && sq_ready) begin
            o_shift     <= sq_data[18:16];
            o_tail      <= sq_data[2:0];
            o_left      <= sq_data[15:0];
            o_final_reg <= sq_data[15:0] <= 16'd8;
            o_need_reg  <= (sq_data[18:16] != 3'd0) && (sq_data[15:0] > 16'(4'd8 - {1'b0, sq_data[18:16]}));
            o_words     <= words_of(sq_data[15:0], sq_data[18:16]);
            out_state   <= O_RUN;
          end
        end

        O_RUN: begin
          if (slice_abort) begin
            out_state <= O_RECOVER;
          end else if (buf_pop && (o_marker || o_flagged)) begin
            o_status  <= o_marker ? buf_data[2:0] : DONE_ABORT;
            o_words   <= o_words - 1'b1;
            out_state <= O_ERROR;
          end else begin
            if (buf_pop)
              o_words <= o_words - 1'b1;
            if (o_load) begin
              o_cur       <= buf_data[63:0];
              o_cur_valid <= 1'b1;
            end
            if (o_emit) begin
              read_valid <= 1'b1;
              read_data  <= o_window;
              read_last  <= o_last_beat;
              read_bytes <= o_tail;
              read_error <= 1'b0;
              read_end   <= o_last_beat;

              o_left      <= o_left - 16'd8;
              o_final_reg <= o_left <= 16'd16;
              o_need_reg  <= (o_shift != 3'd0) && (o_left > 16'(5'd16 - {2'b0, o_shift}));
              if (o_need_next)
                o_cur <= buf_data[63:0];
              else
                o_cur_valid <= 1'b0;
              if (o_last_beat)
                out_state <= out_state_t'((buf_pop ? (o_words != 14'd1) : (o_words != '0)) ? O_SKIP : O_IDLE);
            end
          end
        end

        // The DMA ends early with an error beat, and its remaining words
        // are dropped up to its own end
        O_ERROR: begin
          if (slice_abort) begin
            out_state <= O_RECOVER;
          end else if (o_free) begin
            read_valid <= 1'b1;
            read_data  <= '0;
            read_last  <= 1'b1;
            read_bytes <= 3'd0;
            read_error <= 1'b1;
            read_end   <= 1'b1;
            if (o_marker_seen || o_words == '0)
              out_state <= O_IDLE;
            else
              out_state <= O_SKIP;
          end
        end

        O_SKIP: begin
          if (slice_abort)
            out_state <= O_RECOVER;
          else if (buf_pop && (o_marker || o_words == 14'd1))
            out_state <= O_IDLE;
          if (buf_pop)
            o_words <= o_words - 1'b1;
        end

        default: begin
          if (!recovering)
            out_state <= O_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_state == O_IDLE)
      o_marker_seen <= 1'b0;
    else if (buf_pop && o_marker)
      o_marker_seen <= 1'b1;
  end

  // ===========================================================================
  // Abort recovery and done status
  // ===========================================================================
  logic quiet;
  logic drain;

  assign quiet = (issue_state == I_RECOVER) && !host_valid &&
                 (out_state == O_RECOVER) && !read_valid && !done_owed;
  assign drain = recovering && quiet && dq_valid;

  assign buf_clear = recovering && quiet;
  assign dq_ready  = (done_owed || drain) && dq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovering <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (slice_abort)
        recovering <= 1'b1;
      else if (quiet && dq_level == '0)
        recovering <= 1'b0;

      done_valid        <= dq_ready;
      done_status       <= done_owed ? done_owed_status : DONE_ABORT;
      done_tag          <= dq_tag;
      done_passed_count <= arb_passed_count;
    end
  end

endmodule
