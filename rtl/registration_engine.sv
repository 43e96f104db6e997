// =============================================================================
// registration_engine.sv : page list fetch, table writes, key context
// =============================================================================
module registration_engine
  import rnic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [VA_W-1:0]          reg_va,
  input  logic [63:0]              reg_list,
  // Bits above page_count are reserved in REG_PARAM.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              reg_param,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     reg_go,
  output logic [63:0]              reg_result,

  output logic                     host_req_valid,
  input  logic                     host_req_ready,
  output logic [63:0]              host_req_data,
  output logic                     host_req_sop,
  output logic                     host_req_eop,
  output logic                     host_req_poison,

  input  logic                     host_cpl_valid,
  output logic                     host_cpl_ready,
  // Requester id and reserved header bits are checked by the router, and a
  // list entry carries nothing above the pfn.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              host_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     host_cpl_sop,
  input  logic                     host_cpl_eop,

  output logic                     sw_valid,
  input  logic                     sw_ready,
  output logic [ENTRY_INDEX_W-1:0] sw_index,
  output logic [63:0]              sw_data,
  input  logic                     sw_ack,

  output logic                     reg_ctx_valid,
  input  logic                     reg_ctx_ready,
  output logic [KEY_INDEX_W-1:0]   reg_ctx_index,
  output logic [63:0]              reg_ctx_word0,
  output logic [63:0]              reg_ctx_word1,
  input  logic                     reg_ctx_done,
  input  logic                     reg_ctx_ok,
  input  logic [GEN_W-1:0]         reg_ctx_generation,

  input  logic                     link_down,
  input  logic                     sram_abort_all
);

  localparam int LIST_DEPTH_LOG2 = 9;
  localparam int LIST_DEPTH      = 1 << LIST_DEPTH_LOG2;
  localparam int READ_ENTRIES    = FETCH_READ_BYTES / 8;
  localparam int READS_MAX       = 8;
  localparam int COUNT_W         = ENTRY_INDEX_W + 1;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_FETCH   = 3'd1;
  localparam logic [2:0] STATE_CONTEXT = 3'd2;
  localparam logic [2:0] STATE_RESULT  = 3'd3;
  localparam logic [2:0] STATE_DRAIN   = 3'd4;
  localparam logic [2:0] STATE_CHECK   = 3'd5;

  // ===========================================================================
  // Parameters of the registration
  // ===========================================================================
  logic [2:0]               state;
  logic                     ready_q;
  logic [VA_W-1:0]          va_start;
  logic [KEY_INDEX_W-1:0]   key;
  logic                     right_write;
  logic                     right_read;
  logic                     page_size;
  logic [ENTRY_INDEX_W-1:0] table_base;
  logic [ENTRY_INDEX_W-1:0] page_count;

  logic [ENTRY_INDEX_W-1:0] go_base;
  logic [ENTRY_INDEX_W-1:0] go_count;
  logic                     list_aligned;
  logic [VA_W-PAGE_SHIFT:0] va_end;
  logic [COUNT_W-1:0]       table_end;
  logic                     legal;

  assign go_base  = reg_param[32:14];
  assign go_count = reg_param[51:33];

  // The ends of the region and of the table range are summed into
  // registers at REG_GO and checked in the cycle after, which keeps the
  // adders and their compares in separate cycles.
  assign legal = page_count != '0 && table_end <= COUNT_W'(1 << ENTRY_INDEX_W) &&
                 !va_end[VA_W-PAGE_SHIFT] && list_aligned;

  logic abort;

  assign abort = link_down || sram_abort_all;

  // ===========================================================================
  // Page list reads
  // ===========================================================================
  // A read is issued only when the list FIFO has room for its whole
  // completion, so completions are always accepted and never hold up other
  // requesters behind them in the completion class.
  logic [PA_W-1:0]          list_addr;
  logic [COUNT_W-1:0]       entries_to_request;
  logic [3:0]               reads_open;
  logic [8:0]               entries_open;
  logic [2:0]               issue_tag;
  logic [5:0]               read_entries [READS_MAX];
  logic [11:0]              read_address [READS_MAX];
  logic [5:0]               chunk;
  logic                     chunk_valid;
  logic [5:0]               chunk_to_boundary;
  logic [LIST_DEPTH_LOG2:0] list_level;
  logic                     read_room;
  logic                     issue;
  logic                     packet_open;
  logic                     packet_second;
  logic                     packet_poison;
  logic [63:0]              packet_address_beat;

  // The read size is registered and so shows the state of the cycle before.
  // A read leaves at most every third cycle, and the size is marked stale on
  // every read and while idle, so a stale size is never used.
  assign chunk_to_boundary = 6'(READ_ENTRIES) - 6'(list_addr[7:3]);

  always_ff @(posedge clk) begin
    chunk       <= (entries_to_request < COUNT_W'(chunk_to_boundary)) ?
                   entries_to_request[5:0] : chunk_to_boundary;
    chunk_valid <= !rst && state == STATE_FETCH && !issue;
  end

  assign read_room = (10'(list_level) + 10'(entries_open) + 10'(READ_ENTRIES)) <= 10'(LIST_DEPTH);
  assign issue     = state == STATE_FETCH && chunk_valid && !abort && !packet_open && entries_to_request != '0 &&
                     reads_open != 4'(READS_MAX) && read_room;

  assign host_req_valid  = packet_open;
  assign host_req_sop    = packet_open && !packet_second;
  assign host_req_eop    = packet_open && packet_second;
  assign host_req_poison = packet_open && packet_second && packet_poison;

  logic [63:0] packet_header_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open   <= 1'b0;
      packet_second <= 1'b0;
      packet_poison <= 1'b0;
    end else begin
      if (issue) begin
        packet_open   <= 1'b1;
        packet_second <= 1'b0;
        packet_poison <= 1'b0;
      end else if (packet_open && host_req_ready) begin
        packet_second <= !packet_second;
        if (packet_second)
          packet_open <= 1'b0;
      end else if (packet_open && !packet_second && link_down) begin
        packet_open <= 1'b0;
      end

      // The arbiter starts nothing while link_up is low, so a read whose
      // header has not been taken at link_down is withdrawn above and spends
      // no credit of the next session. A read already started is finished
      // and poisoned. It is not poisoned on an SRAM abort, because its
      // completion is still expected and drained.
      if (packet_open && link_down)
        packet_poison <= 1'b1;
    end

    if (issue) begin
      packet_header_beat  <= make_header(PKT_MRD, {1'b0, 4'(REQ_REGISTER), issue_tag},
                                         {4'd0, chunk, 3'd0}, 3'd0, 32'd0);
      packet_address_beat <= {16'd0, list_addr};
    end
  end

  assign host_req_data = packet_second ? packet_address_beat : packet_header_beat;

  // ===========================================================================
  // Completions
  // ===========================================================================
  logic        cpl_in_packet;
  logic        cpl_header_seen;
  logic        cpl_drop;
  logic [2:0]  expect_tag;
  logic        cpl_fire;
  logic        cpl_header_ok;
  logic [35:0] list_push_data;
  logic        list_push;
  logic        list_wr_ready_unused;
  logic        cpl_error;
  logic        cpl_last;
  logic        cpl_part_last;
  logic [8:0]  read_taken;
  logic [12:0] read_to_come;
  logic [12:0] part_length;

  assign host_cpl_ready = ready_q;
  assign cpl_fire       = host_cpl_valid && ready_q;

  // A read of more than 128 bytes comes back in two completions, which
  // must follow on from each other by bytes to come and address.
  assign read_to_come  = 13'({read_entries[expect_tag], 3'd0}) - 13'(read_taken);
  assign part_length   = (read_to_come > 13'(COMPLETION_BYTES)) ? 13'(COMPLETION_BYTES) : read_to_come;

  assign cpl_header_ok = host_cpl_data[3:0] == PKT_CPLD &&
                         host_cpl_data[10:8] == expect_tag &&
                         host_cpl_data[31:29] == 3'd0 &&
                         host_cpl_data[28:16] == part_length &&
                         cpl_to_come(host_cpl_data) == read_to_come &&
                         cpl_address(host_cpl_data) == read_address[expect_tag] + 12'(read_taken) &&
                         reads_open != '0;

  // Payload beats start after the two header beats.
  always_ff @(posedge clk) begin
    list_push      <= 1'b0;
    list_push_data <= host_cpl_data[47:12];
    cpl_error      <= 1'b0;
    if (rst) begin
      cpl_in_packet   <= 1'b0;
      cpl_header_seen <= 1'b0;
      cpl_drop        <= 1'b0;
    end else if (link_down) begin
      cpl_in_packet <= 1'b0;
    end else if (cpl_fire) begin
      if (host_cpl_sop && !cpl_in_packet) begin
        cpl_in_packet   <= !host_cpl_eop;
        cpl_part_last   <= cpl_final(host_cpl_data);
        cpl_header_seen <= 1'b0;
        cpl_drop        <= state != STATE_FETCH || !cpl_header_ok;
        cpl_error       <= state == STATE_FETCH && !cpl_header_ok;
      end else if (cpl_in_packet) begin
        cpl_header_seen <= 1'b1;
        if (cpl_header_seen && !cpl_drop && state == STATE_FETCH)
          list_push <= 1'b1;
        if (host_cpl_eop)
          cpl_in_packet <= 1'b0;
      end
    end
  end

  logic cpl_done;
  logic cpl_end;

  assign cpl_last = (host_cpl_sop && !cpl_in_packet) ? cpl_final(host_cpl_data) : cpl_part_last;
  assign cpl_end  = cpl_fire && host_cpl_eop && (cpl_in_packet || host_cpl_sop) && reads_open != '0;
  assign cpl_done = cpl_end && cpl_last;

  // ===========================================================================
  // List FIFO and table writes
  // ===========================================================================
  logic                     list_flush;
  logic                     list_valid;
  logic [35:0]              list_pfn;
  logic [COUNT_W-1:0]       entries_written;
  logic [COUNT_W-1:0]       writes_unacked;
  logic                     write_fire;

  sync_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (LIST_DEPTH_LOG2)
  ) list_fifo (
    .clk      (clk),
    .rst      (list_flush),
    .wr_valid (list_push),
    .wr_ready (list_wr_ready_unused),
    .wr_data  (list_push_data),
    .rd_valid (list_valid),
    .rd_ready (write_fire),
    .rd_data  (list_pfn),
    .level    (list_level)
  );

  logic write_offer;
  logic write_take;

  assign write_offer = state == STATE_FETCH && list_valid && !abort;
  assign write_fire  = write_offer && write_take;
  assign sw_data     = {7'd0, sw_index[18:10], list_pfn, sw_index[9:0], page_size, 1'b1};

  // ===========================================================================
  // Key context
  // ===========================================================================
  assign reg_ctx_index = key;
  assign reg_ctx_word0 = {10'd0, page_count, table_base, 8'd0, 4'd0,
                          right_write, right_read, page_size, 1'b1};
  assign reg_ctx_word1 = {16'd0, va_start};

  logic context_offer;
  logic context_take;

  assign context_offer = state == STATE_CONTEXT && !abort;

  // Requests as the SRAM controller and the hub see them. The testbench can
  // hold each request for a few random cycles here.
`ifdef TB_LATENCY_JITTER
  stream_jitter #(
    .LANES (2),
    .SITE  (2)
  ) request_jitter (
    .clk       (clk),
    .hold      (2'b11),
    .in_valid  ({context_offer, write_offer}),
    .in_ready  ({context_take, write_take}),
    .out_valid ({reg_ctx_valid, sw_valid}),
    .out_ready ({reg_ctx_ready, sw_ready})
  );
`else
  assign sw_valid      = write_offer;
  assign write_take    = sw_ready;
  assign reg_ctx_valid = context_offer;
  assign context_take  = reg_ctx_ready;
`endif

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  logic             result_done;
  logic             result_ok;
  logic [GEN_W-1:0] result_generation;

  logic refusing;

  // A REGRD can reach REG_RESULT in the check cycle, so a refusal reads
  // done and not busy there already.
  assign refusing = state == STATE_CHECK && !legal;

  assign reg_result = {21'd0, make_key(key, result_generation), result_generation,
                       result_ok, result_done || refusing, state != STATE_IDLE && !refusing};

  always_ff @(posedge clk) begin
    ready_q    <= !rst;
    list_flush <= rst;

    if (rst) begin
      state             <= STATE_IDLE;
      key               <= '0;
      result_done       <= 1'b0;
      result_ok         <= 1'b0;
      result_generation <= '0;
      reads_open        <= '0;
      entries_open      <= '0;
      read_taken        <= '0;
      entries_written   <= '0;
      writes_unacked    <= '0;
      issue_tag         <= '0;
      expect_tag        <= '0;
    end else begin
      // reads in flight
      case ({issue, cpl_done})
        2'b10: begin
          reads_open   <= reads_open + 1'b1;
          entries_open <= entries_open + 9'(chunk);
        end
        2'b01: begin
          reads_open   <= reads_open - 1'b1;
          entries_open <= entries_open - 9'(read_entries[expect_tag]);
        end
        2'b11: begin
          entries_open <= entries_open + 9'(chunk) - 9'(read_entries[expect_tag]);
        end
        default: ;
      endcase
      if (issue) begin
        read_entries[issue_tag] <= chunk;
        read_address[issue_tag] <= list_addr[11:0];
        issue_tag               <= issue_tag + 1'b1;
        list_addr               <= list_addr + PA_W'({chunk, 3'd0});
        entries_to_request      <= entries_to_request - COUNT_W'(chunk);
      end
      if (cpl_done)
        expect_tag <= expect_tag + 1'b1;
      if (cpl_done)
        read_taken <= '0;
      else if (cpl_end)
        read_taken <= read_taken + 9'(COMPLETION_BYTES);

      // table writes and acknowledges
      if (write_fire) begin
        entries_written <= entries_written + 1'b1;
        sw_index        <= sw_index + 1'b1;
      end
      if (write_fire && !sw_ack)
        writes_unacked <= writes_unacked + 1'b1;
      else if (!write_fire && sw_ack && writes_unacked != '0)
        writes_unacked <= writes_unacked - 1'b1;

      // Completions of a dead link session are dropped by the router, and
      // an SRAM abort restarts the acknowledge count, so neither is waited for.
      if (link_down) begin
        reads_open   <= '0;
        entries_open <= '0;
        read_taken   <= '0;
        expect_tag   <= issue_tag;
      end
      if (sram_abort_all)
        writes_unacked <= '0;

      case (state)
        STATE_IDLE: begin
          if (reg_go) begin
            va_start           <= reg_va;
            key                <= reg_param[10:0];
            right_read         <= reg_param[11];
            right_write        <= reg_param[12];
            page_size          <= reg_param[13];
            table_base         <= go_base;
            page_count         <= go_count;
            sw_index           <= go_base;
            list_addr          <= reg_list[PA_W-1:0];
            list_aligned       <= reg_list[2:0] == 3'd0 && reg_list[63:PA_W] == '0;
            va_end             <= {1'b0, reg_va[VA_W-1:PAGE_SHIFT]} + (VA_W-PAGE_SHIFT+1)'(go_count);
            table_end          <= {1'b0, go_base} + {1'b0, go_count};
            entries_to_request <= COUNT_W'(go_count);
            entries_written    <= '0;
            result_done        <= 1'b0;
            result_ok          <= 1'b0;
            result_generation  <= '0;
            state              <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (legal) begin
            state <= STATE_FETCH;
          end else begin
            state       <= STATE_IDLE;
            result_done <= 1'b1;
          end
        end

        STATE_FETCH: begin
          if (abort || cpl_error) begin
            state <= STATE_DRAIN;
          end else if (entries_written == COUNT_W'(page_count) && writes_unacked == '0) begin
            state <= STATE_CONTEXT;
          end
        end

        STATE_CONTEXT: begin
          if (abort)
            state <= STATE_DRAIN;
          else if (context_take)
            state <= STATE_RESULT;
        end

        STATE_RESULT: begin
          if (reg_ctx_done) begin
            state             <= STATE_IDLE;
            result_done       <= 1'b1;
            result_ok         <= reg_ctx_ok;
            result_generation <= reg_ctx_ok ? reg_ctx_generation : '0;
          end
        end

        default: begin
          // Late completions and acknowledges of the failed registration are
          // absorbed here so that they cannot be counted by the next one.
          if (reads_open == '0 && writes_unacked == '0 && !packet_open && !(write_fire || sw_ack)) begin
            state       <= STATE_IDLE;
            result_done <= 1'b1;
            result_ok   <= 1'b0;
          end
        end
      endcase

      if (state == STATE_DRAIN)
        list_flush <= 1'b1;
    end
  end

endmodule
