// =============================================================================
// host_rx_router.sv : routes received host packets to their units
// =============================================================================
module host_rx_router
  import rnic_pkg::*;
#(
  parameter int REQUESTERS = 9
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    link_up,

  // ---------------------------------------------------------------------------
  // Reads at the arbiter
  // ---------------------------------------------------------------------------
  input  logic                    read_passed,
  input  logic [3:0]              read_requester,
  input  logic [15:0]             arb_passed_count,
  input  logic [15:0]             host_accepted_count,

  // ---------------------------------------------------------------------------
  // Completion class
  // ---------------------------------------------------------------------------
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [63:0]             cpl_data,
  input  logic                    cpl_sop,
  input  logic                    cpl_eop,

  output logic [REQUESTERS-1:0]    req_cpl_valid,
  input  logic [REQUESTERS-1:0]    req_cpl_ready,
  output logic [63:0]             req_cpl_data,
  output logic                    req_cpl_sop,
  output logic                    req_cpl_eop,

  // ---------------------------------------------------------------------------
  // Invalidate class
  // ---------------------------------------------------------------------------
  input  logic                    inv_valid,
  output logic                    inv_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             inv_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    inv_sop,
  input  logic                    inv_eop,

  output logic                    inval_valid,
  input  logic                    inval_ready,
  output logic [KEY_INDEX_W-1:0]  inval_index,
  output logic [GEN_W-1:0]        inval_generation
);

  localparam int OPEN_LOG2 = 4;
  localparam int OWED_W    = 8;

  // Modular count compare, true once count has reached mark
  function automatic logic reached(input logic [15:0] count, input logic [15:0] mark);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = count - mark;
    reached    = !difference[15];
  endfunction

  // ---------------------------------------------------------------------------
  // Session of outstanding reads
  // ---------------------------------------------------------------------------
  logic        link_up_q;
  logic        link_rise;
  logic        link_live;
  logic        session;
  logic [15:0] accepted_count;

  // The cycle of the rise still counts as down, because the session and
  // the owed counts move at its end.
  assign link_rise = link_up && !link_up_q;
  assign link_live = link_up && link_up_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      session   <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (link_rise)
        session <= ~session;
    end
    if (link_rise)
      accepted_count <= host_accepted_count;
  end

  // ---------------------------------------------------------------------------
  // Completion header
  // ---------------------------------------------------------------------------
  logic                  in_packet;
  logic                  head_beat;
  logic                  head_fire;
  logic                  head_known;
  logic                  head_final;
  logic                  head_current;
  logic                  head_owed;
  logic                  settle_hold;
  logic [3:0]            head_target;
  logic [REQUESTERS-1:0] head_select;
  logic [REQUESTERS-1:0] owed_open;
  logic [REQUESTERS-1:0] settle_next;

  assign head_beat    = cpl_sop && !in_packet;
  assign head_fire    = cpl_valid && cpl_ready && head_beat;
  assign head_target  = cpl_data[14:11];
  assign head_known   = cpl_data[3:0] == PKT_CPLD && int'(head_target) < REQUESTERS;
  assign head_final   = cpl_final(cpl_data);
  assign head_current = cpl_data[15] == session;
  assign head_owed    = |(owed_open & head_select);

  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++)
      head_select[requester] = int'(head_target) == requester;
  end

  // Beats wait while the open reads of the last session are settled
  always_ff @(posedge clk) begin
    if (rst)
      settle_hold <= 1'b0;
    else
      settle_hold <= settle_next != '0;
  end

  // ---------------------------------------------------------------------------
  // Open and owed reads per requester
  // ---------------------------------------------------------------------------
  // Each read that passed the arbiter unpoisoned is kept with its passed
  // count until the header of its last completion. At the link rise the
  // reads still open are settled one a cycle against the count of packets
  // the host accepted. An accepted read joins the owed count of its
  // requester, and the host never answers the others. The host answers the
  // reads of a requester in request order, so while the owed count is above
  // zero every completion of that requester belongs to an earlier session.
  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
    logic [15:0]          passed [1 << OPEN_LOG2];
    logic [OPEN_LOG2-1:0] head;
    logic [OPEN_LOG2-1:0] head_next;
    logic [OPEN_LOG2-1:0] tail;
    logic [OPEN_LOG2-1:0] tail_next;
    logic [OPEN_LOG2-1:0] settle_end;
    logic [OPEN_LOG2-1:0] settle_end_next;
    logic [OWED_W-1:0]    owed;
    logic                 owed_any;
    logic                 push;
    logic                 settle;
    logic                 settle_owed;
    logic                 owed_done;
    logic                 open_done;

    assign push        = read_passed && int'(read_requester) == requester;
    assign settle_owed = settle && reached(accepted_count, passed[head]);
    assign owed_done   = head_fire && head_known && head_select[requester] && head_final && owed_any;
    assign open_done   = head_fire && head_known && head_select[requester] && head_final && !owed_any &&
                         head_current && head != tail;

    // Places from the head up to settle_end are being settled. Outside a
    // settlement the two pointers move together.
    assign tail_next       = push ? tail + 1'b1 : tail;
    assign head_next       = (settle || open_done) ? head + 1'b1 : head;
    assign settle_end_next = link_rise ? tail_next : open_done ? settle_end + 1'b1 : settle_end;

    assign owed_open[requester]   = owed_any;
    assign settle_next[requester] = head_next != settle_end_next;

    // The open reads of a requester are at most eight, and only a few more
    // can pass while they are settled, so the ring of sixteen never fills.
    always_ff @(posedge clk) begin
      if (rst) begin
        head       <= '0;
        tail       <= '0;
        settle_end <= '0;
        settle     <= 1'b0;
        owed       <= '0;
        owed_any   <= 1'b0;
      end else begin
        head       <= head_next;
        tail       <= tail_next;
        settle_end <= settle_end_next;
        settle     <= settle_next[requester];
        if (settle_owed || owed_done)
          owed <= owed + {{(OWED_W - 1){owed_done}}, 1'b1};
        if (settle_owed)
          owed_any <= 1'b1;
        else if (owed_done && owed == OWED_W'(1))
          owed_any <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        passed[tail] <= arb_passed_count;
    end

`ifndef SYNTHESIS
    int level;

    always_ff @(posedge clk) begin
      if (rst) begin
        level <= 0;
      end else begin
        level <= level + int'(push) - int'(settle || open_done);
        if (push && level == (1 << OPEN_LOG2) - 1)
          $error("host_rx_router: more than %0d open reads of requester %0d", (1 << OPEN_LOG2) - 1, requester);
        if (settle_owed && owed == '1)
          $error("host_rx_router: owed count of requester %0d overflows", requester);
      end
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Completion steering
  // ---------------------------------------------------------------------------
  // The destination and the drop decision are taken from the header beat
  // and held to the end of the packet. A packet whose header was routed
  // before a link drop is routed whole, because its requester drops a
  // completion by its own rules only at the end marker. Nothing new is
  // routed while the link is down, and a completion of an earlier link
  // session is dropped, because its requester was aborted at the drop.
  logic [3:0]            target;
  logic                  discard;
  logic                  head_discard;
  logic [3:0]            route;
  logic                  route_discard;
  logic [REQUESTERS-1:0] route_select;
  logic                  slice_ready;

  assign head_discard  = cpl_data[15] != session || !head_known || head_owed || !link_live;
  assign route         = head_beat ? head_target : target;
  assign route_discard = head_beat ? head_discard : discard;
  assign cpl_ready     = slice_ready && !settle_hold;

  always_comb begin
    route_select = '0;
    for (int requester = 0; requester < REQUESTERS; requester++)
      route_select[requester] = int'(route) == requester;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      target    <= '0;
      discard   <= 1'b0;
    end else begin
      if (cpl_valid && cpl_ready) begin
        if (head_beat) begin
          target  <= head_target;
          discard <= head_discard;
        end
        in_packet <= !cpl_eop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion slice
  // ---------------------------------------------------------------------------
  // Routed beats wait in a register slice with their requester select, so
  // the class buffer sees a registered ready and no requester's ready
  // reaches the link through the steering. A dropped beat is taken whenever
  // the slice could take a beat.
  logic                  out_valid;
  logic                  out_ready;
  logic [REQUESTERS-1:0] out_select;

  stream_slice #(
    .WIDTH (REQUESTERS + 66)
  ) completion_slice (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .in_valid  (cpl_valid && !route_discard && !settle_hold),
    .in_ready  (slice_ready),
    .in_data   ({route_select, cpl_sop, cpl_eop, cpl_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_select, req_cpl_sop, req_cpl_eop, req_cpl_data})
  );

  // Beats as the requesters see them. The testbench can hold each beat for
  // a few random cycles here.
  logic shown_valid;
  logic shown_ready;

`ifdef TB_LATENCY_JITTER
  stream_jitter #(
    .LANES (1),
    .SITE  (1)
  ) completion_jitter (
    .clk       (clk),
    .hold      (1'b1),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .out_valid (shown_valid),
    .out_ready (shown_ready)
  );
`else
  assign shown_valid = out_valid;
  assign out_ready   = shown_ready;
`endif

  assign req_cpl_valid = shown_valid ? out_select : '0;
  assign shown_ready   = |(out_select & req_cpl_ready);

  // ---------------------------------------------------------------------------
  // Invalidate commands
  // ---------------------------------------------------------------------------
  logic inv_second;

  assign inval_valid      = inv_valid && inv_second;
  assign inval_index      = inv_data[10:0];
  assign inval_generation = inv_data[18:11];
  assign inv_ready        = inv_second ? inval_ready : 1'b1;

  always_ff @(posedge clk) begin
    if (rst)
      inv_second <= 1'b0;
    else if (inv_valid && inv_ready) begin
      if (inv_sop)
        inv_second <= 1'b1;
      if (inv_eop)
        inv_second <= 1'b0;
    end
  end

endmodule
