// =============================================================================
// host_arbiter.sv : core transmit arbiter, the host ordering point
// =============================================================================
module host_arbiter
  import rnic_pkg::*;
#(
  parameter int SOURCES     = 15,
  parameter int RETIRE_PORT = 13,
  parameter int LIMIT_BYTES = TX_QUEUE_LIMIT_BYTES
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [SOURCES-1:0]    src_valid,
  output logic [SOURCES-1:0]    src_ready,
  input  logic [SOURCES*64-1:0] src_data,
  input  logic [SOURCES-1:0]    src_sop,
  input  logic [SOURCES-1:0]    src_eop,
  input  logic [SOURCES-1:0]    src_poison,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [63:0]          out_data,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic                 out_poison,

  input  logic                 link_up,
  input  logic [23:0]          tx_bytes_sent,
  input  logic                 credit_valid,
  input  logic [63:0]          credit_limit,
  output logic                 credit_wait,
  output logic [15:0]          arb_passed_count,
  output logic                 read_passed,
  output logic [3:0]           read_requester,
  output logic [23:0]          queued_bytes
);

  localparam int SEL_W = $clog2(SOURCES);


  // ---------------------------------------------------------------------------
  // Registered view of the packet heads
  // ---------------------------------------------------------------------------
  // The grant is chosen from copies of valid, sop and the header taken in
  // earlier cycles, so that no combinational path runs from one unit through
  // the grant logic into another. A source holds its beat until it is taken,
  // and every packet has at least two beats, so a head seen in consecutive
  // cycles is one packet. A source is taken only while it holds the grant,
  // and a take clears its copy in the next cycle.
  logic [SOURCES-1:0] head_seen;
  logic [SOURCES-1:0] head_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seen <= '0;
      head_prev <= '0;
    end else begin
      head_seen <= src_valid & src_sop & ~src_ready;
      head_prev <= head_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Session bit for read tags
  // ---------------------------------------------------------------------------
  logic link_up_q;
  logic link_rise;
  logic session;
  logic retire_owed;
  logic retire_passed;

  assign link_rise = link_up && !link_up_q;

  // The retired-through epoch must be the first packet of a new link
  // session, so every other source is held until it has passed.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q   <= 1'b0;
      session     <= 1'b0;
      retire_owed <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (link_rise) begin
        session     <= ~session;
        retire_owed <= 1'b1;
      end else if (retire_passed) begin
        retire_owed <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wire bytes of each head packet
  // ---------------------------------------------------------------------------
  // A frame is rounded up to whole 5-byte symbols. The remainder by 5 is
  // taken from the sum of the hexadecimal digits, because 16 is 1 mod 5.
  // The fixed bytes of a type with payload and its padding are read from a
  // table by the digit sum and join the payload in one adder. The type and
  // length are registered first, so that the sum starts from flops of this
  // unit.
  function automatic logic [64*5-1:0] fixed_table(input logic [3:0] packet_type);
    for (int digits = 0; digits < 64; digits++)
      fixed_table[digits*5 +: 5] = 5'(tlp_wire_bytes(packet_type, digits % 5) - digits % 5);
  endfunction

  localparam logic [64*5-1:0] WRITE_FIXED      = fixed_table(PKT_MWR);
  localparam logic [64*5-1:0] COMPLETION_FIXED = fixed_table(PKT_CPLD);
  localparam logic [12:0]     BARE_BYTES       = 13'(tlp_wire_bytes(PKT_RETIRE, 0));

  function automatic logic [12:0] symbol_bytes(input logic [3:0] packet_type, input logic [12:0] length);
    logic [12:0] payload;
    logic [5:0]  digits;
    payload = (packet_type == PKT_MWR || packet_type == PKT_CPLD) ? length : 13'd0;
    digits  = 6'(payload[3:0]) + 6'(payload[7:4]) + 6'(payload[11:8]) + 6'(payload[12]);
    case (packet_type)
      PKT_MWR:  symbol_bytes = payload + 13'(WRITE_FIXED[digits*5 +: 5]);
      PKT_CPLD: symbol_bytes = payload + 13'(COMPLETION_FIXED[digits*5 +: 5]);
      default:  symbol_bytes = 13'(tlp_wire_bytes(packet_type, 0));
    endcase
  endfunction

  logic [SOURCES*4-1:0]  head_type;
  logic [SOURCES*13-1:0] head_length;
  logic [SOURCES*13-1:0] head_bytes;
  logic [SOURCES*2-1:0]  head_credit;
  logic                  retire_bare;

  // head_credit and retire_bare describe the head of the cycle before,
  // head_bytes the head of two cycles before.
  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      head_type[source*4 +: 4]     <= src_data[source*64 +: 4];
      head_length[source*13 +: 13] <= src_data[source*64 + 16 +: 13];
      head_bytes[source*13 +: 13]  <= symbol_bytes(head_type[source*4 +: 4], head_length[source*13 +: 13]);
      head_credit[source*2 +: 2]   <= credit_index(src_data[source*64 +: 4]);
    end
    retire_bare <= src_data[RETIRE_PORT*64 + 16 +: 13] == '0 ||
                   !(src_data[RETIRE_PORT*64 +: 4] == PKT_MWR || src_data[RETIRE_PORT*64 +: 4] == PKT_CPLD);
  end

  // ---------------------------------------------------------------------------
  // Host credits
  // ---------------------------------------------------------------------------
  // A packet is admitted only with a credit of its class open, so nothing
  // past this point waits for the host and a retire is never queued behind
  // a write that has no credit. The host's cumulative counts arrive through
  // a latest-value crossing and can only be older, never larger, than the
  // true ones. The open bits are one cycle old, which is safe for the same
  // reason as the room below.
  logic [15:0] credit_granted [4];
  (* keep *) logic [15:0] credit_up [4];
  (* keep *) logic [15:0] credit_down [4];
  (* keep *) logic [15:0] credit_base [4];
  (* keep *) logic [23:0] admitted_early;
  logic [3:0]  credit_open;
  logic [SOURCES-1:0] source_credit;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [15:0] margin;
      margin = credit_limit[16*c +: 16] - credit_granted[c];
      credit_open[c] <= !rst && link_up && credit_valid && margin != 16'd0 && !margin[15];
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      source_credit[source] = credit_open[head_credit[source*2 +: 2]];
  end

  // The open bits follow link_up one cycle late, so the first cycle of a
  // session is left out of the wait.
  always_ff @(posedge clk) begin
    if (rst)
      credit_wait <= 1'b0;
    else
      credit_wait <= link_up && link_up_q && |(head_seen & ~source_credit);
  end

  logic [23:0] admitted_bytes;
  logic [23:0] queued;
  logic [24:0] room;
  logic        room_bare;
  // Only the sign is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] bare_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign queued       = admitted_bytes - tx_bytes_sent;
  assign queued_bytes = queued;
  assign bare_spare   = 25'(LIMIT_BYTES - int'(BARE_BYTES)) - {1'b0, queued};

  always_ff @(posedge clk) begin
    if (rst) begin
      room      <= '0;
      room_bare <= 1'b0;
    end else begin
      room      <= 25'(LIMIT_BYTES) - {1'b0, queued};
      room_bare <= !bare_spare[24];
    end
  end

  // ---------------------------------------------------------------------------
  // Admission checks per source
  // ---------------------------------------------------------------------------
  // The credit and room checks of every head are registered, and a source
  // is granted only if the check covers the head it still shows. A head
  // checked untaken two cycles ago is still untaken while the arbiter is
  // idle, because its first beat would have started a packet. The room
  // and the open bits then lag a grant by three cycles. A grant is at least
  // three cycles after the one before, because a packet has two beats, or
  // two after one withdrawn, which returns the bytes and the credit it took.
  // The sent count only grows, so an older room is never too large.
  logic [SOURCES-1:0] credit_held;
  logic [SOURCES-1:0] admit_class [4];
  logic [SOURCES-1:0] room_class [4];
  logic [SOURCES-1:0] admit;

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      logic ready;
      logic fits;
      ready = head_seen[source] && head_prev[source] && source_credit[source];
      fits  = !room[24] && {12'd0, head_bytes[source*13 +: 13]} <= room;
      credit_held[source] <= source_credit[source];
      for (int c = 0; c < 4; c++) begin
        admit_class[c][source] <= ready && head_credit[source*2 +: 2] == 2'(c);
        room_class[c][source]  <= ready && fits && head_credit[source*2 +: 2] == 2'(c);
      end
    end
  end

  assign admit = room_class[0] | room_class[1] | room_class[2] | room_class[3];

  // ---------------------------------------------------------------------------
  // Turn within each class
  // ---------------------------------------------------------------------------
  // Of the sources waiting in a class, only the first after the last one
  // granted in that class is offered. When the host returns credits one at
  // a time, the sources of a class are then served in turn, not by where a
  // pointer over all sources happens to stand when a credit opens. The turn
  // moves at the grant, so that it is current when the next pick is
  // registered, and a withdrawn grant puts it back. The retire class is
  // granted apart and takes no turn.
  localparam int TURN_CLASSES = PEER_RETIRE;

  logic [SOURCES-1:0] class_after [TURN_CLASSES];
  logic [SOURCES-1:0] class_saved;
  logic [SOURCES-1:0] waiting [TURN_CLASSES];
  logic [SOURCES-1:0] turn [TURN_CLASSES];

  always_comb begin
    for (int c = 0; c < TURN_CLASSES; c++) begin
      logic [SOURCES-1:0] later;
      for (int source = 0; source < SOURCES; source++)
        waiting[c][source] = head_seen[source] && head_prev[source] && head_credit[source*2 +: 2] == 2'(c);
      later   = waiting[c] & class_after[c];
      turn[c] = (later != '0) ? later & (~later + 1'b1) : waiting[c] & (~waiting[c] + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  // Each class offers the source whose turn it is, and the classes are
  // served round robin after the class of the last packet started, then
  // from zero. The offers and the pick are registered, and the pick is
  // confirmed at the grant stage below, which also holds back every source
  // but the retire after a link up. A pick of a source whose packet has
  // just passed is not confirmed and costs one cycle.
  logic [SOURCES-1:0]      offer [TURN_CLASSES];
  logic [TURN_CLASSES-1:0] offered;
  logic [TURN_CLASSES-1:0] class_next;
  logic [TURN_CLASSES-1:0] class_prev;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] eligible_prev;
  logic               pick_same;
  logic [SOURCES-1:0] pick;
  logic               pick_valid;
  logic [TURN_CLASSES-1:0] offered_later;
  logic [TURN_CLASSES-1:0] chosen;

  assign offered_later = offered & class_next;
  assign chosen        = (offered_later != '0) ? offered_later & (~offered_later + 1'b1)
                                               : offered & (~offered + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered    <= '0;
      eligible   <= '0;
      pick       <= '0;
      pick_valid <= 1'b0;
      pick_same  <= 1'b0;
    end else begin
      // The sources of a class share its credit, so a class is offered when
      // any of its waiting sources holds credit, which keeps the search for
      // the turn out of this flag. In the cycle a new head changes its
      // class the offer can be empty, and the pick then costs one cycle.
      for (int c = 0; c < TURN_CLASSES; c++) begin
        offer[c]   <= head_seen & head_prev & credit_held & turn[c] & ~(SOURCES'(1) << RETIRE_PORT);
        offered[c] <= |(waiting[c] & credit_held & ~(SOURCES'(1) << RETIRE_PORT));
      end
      eligible   <= head_seen & head_prev & credit_held & (turn[0] | turn[1] | turn[2]) &
                    ~(SOURCES'(1) << RETIRE_PORT);
      pick_same  <= eligible == eligible_prev && class_next == class_prev;
      pick_valid <= offered != '0;
      pick       <= (offer[0] & {SOURCES{chosen[0]}}) | (offer[1] & {SOURCES{chosen[1]}}) |
                    (offer[2] & {SOURCES{chosen[2]}});
    end
    eligible_prev <= eligible;
    class_prev    <= class_next;
  end

  // ---------------------------------------------------------------------------
  // Grant at packet boundaries
  // ---------------------------------------------------------------------------
  // A retire waiting with its credit open takes the grant ahead of the pick.
  // A retire without payload needs only the bare frame bytes, so it is
  // granted from the copy of its head of the cycle before.
  logic               busy;
  logic               started;
  logic [12:0]        granted_bytes;
  logic [1:0]         granted_credit;
  logic [SEL_W-1:0]   grant;
  logic               grant_retire;
  logic [SOURCES-1:0] grant_select;

  logic [SEL_W-1:0]   pick_index;
  logic [SOURCES-1:0] pick_after;

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      pick_after[source] = source > int'(pick_index);
  end

  (* keep *) logic    retire_waiting;
  logic               retire_fits;
  (* keep *) logic    retire_go;
  (* keep *) logic    pick_ready;
  (* keep *) logic [3:0] pick_hit;
  logic               pick_go;
  logic [12:0]        retire_bytes;
  logic [1:0]         retire_credit;
  logic [12:0]        pick_bytes;
  logic [1:0]         pick_credit;
  logic [3:0]         pick_class;
  (* keep *) logic [3:0] grant_class;
  logic [23:0]        retire_admitted;
  logic [23:0]        pick_admitted;

  assign retire_waiting = head_seen[RETIRE_PORT] && source_credit[RETIRE_PORT];
  assign retire_bytes   = retire_bare ? BARE_BYTES : head_bytes[RETIRE_PORT*13 +: 13];
  assign retire_fits    = retire_bare ? room_bare : admit[RETIRE_PORT];
  assign retire_credit  = head_credit[RETIRE_PORT*2 +: 2];
  assign retire_go      = !busy && link_up && retire_waiting && retire_fits;

  // While the backlog drains, a pick held for two cycles is also checked
  // against the sent count of the cycle before, as the room register is,
  // so that a packet waiting for room is admitted in the cycle after the
  // sent count makes room for it. The sent count at which the held pick
  // fits is kept in a register for this.
  logic [23:0] pick_limit;
  // Only the sign of the margin is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] sent_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sent_fits;
  logic        pick_held;

  assign sent_margin = tx_bytes_sent - pick_limit;

  always_ff @(posedge clk) begin
    pick_limit <= admitted_bytes + 24'(pick_bytes) - 24'(LIMIT_BYTES);
    sent_fits  <= !sent_margin[23];
    pick_held  <= !rst && pick_same;
  end

  // The class of the pick comes with its admission check, so that each
  // credit count is enabled by one AND-OR over the sources. The terms are
  // kept so that synthesis builds the AND-OR as a tree beside the rest.
  (* keep *) logic [3:0] pick_room;

  assign pick_ready = !busy && link_up && pick_valid && !retire_owed && !link_rise && !retire_waiting;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pick_hit[c]   = |(pick & admit_class[c]);
      pick_room[c]  = |(pick & room_class[c]);
      pick_class[c] = pick_ready && (pick_room[c] || (pick_hit[c] && pick_same && pick_held && sent_fits));
    end
  end

  assign pick_go     = |pick_class;
  assign grant_class = retire_go ? 4'(1) << retire_credit : pick_class;

  always_comb begin
    pick_bytes  = '0;
    pick_credit = '0;
    pick_index  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      pick_bytes  = pick_bytes | (head_bytes[source*13 +: 13] & {13{pick[source]}});
      pick_credit = pick_credit | (head_credit[source*2 +: 2] & {2{pick[source]}});
      pick_index  = pick_index | (SEL_W'(source) & {SEL_W{pick[source]}});
    end
  end

  assign retire_admitted = admitted_bytes + 24'(retire_bytes);
  assign pick_admitted   = admitted_bytes + 24'(pick_bytes);

  // ---------------------------------------------------------------------------
  // Output slice
  // ---------------------------------------------------------------------------
  // The output passes a register slice, so the link's ready stops at flops
  // and the ready returned to the sources comes from a register.
  logic        take;
  logic        take_last;
  logic        beat_space;
  logic [63:0] beat_data;
  logic        beat_sop;
  logic        beat_eop;
  logic        beat_poison;
  logic        beat_read;
  logic        take_enable;
  logic        withdraw;
  logic        out_read;
  logic        out_session;
  logic [63:0] out_raw;

  // A granted packet that has not started gives way to a retire that waits
  // with its credit open, and starts only while the link is up. The retire
  // is seen from the registered copy of its head and the open bit of the
  // retire class, so that the readies returned to the sources come from
  // flops of this unit.
  logic may_start;

  // The source valids arrive late from the other units, so they meet only
  // the registered grant before the OR, and the flop terms of this unit
  // join after it. The end of a packet is taken in its own OR, so that
  // the grant state does not wait for the take and the end marker in turn.
  assign may_start      = link_up && (grant_retire || !(head_seen[RETIRE_PORT] && credit_open[PEER_RETIRE]));
  assign take_enable    = busy && (started || may_start) && beat_space;
  assign take           = take_enable && |(src_valid & grant_select);
  assign take_last      = take_enable && |(src_valid & src_eop & grant_select);
  assign withdraw       = busy && !started && !may_start;
  assign retire_passed  = take_last && grant_retire;

  always_comb begin
    src_ready = '0;
    if (take_enable)
      src_ready = grant_select;
  end

  always_comb begin
    beat_data   = '0;
    beat_sop    = 1'b0;
    beat_eop    = 1'b0;
    beat_poison = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      beat_data   = beat_data | (src_data[source*64 +: 64] & {64{grant_select[source]}});
      beat_sop    = beat_sop | (src_sop[source] && grant_select[source]);
      beat_eop    = beat_eop | (src_eop[source] && grant_select[source]);
      beat_poison = beat_poison | (src_poison[source] && grant_select[source]);
    end
  end

  // The session bit of a read header is written after the slice, from the
  // session of the cycle the beat was taken in.
  assign beat_read = beat_sop && beat_data[3:0] == PKT_MRD;

  stream_slice #(
    .WIDTH (69)
  ) output_slice (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .in_valid  (take),
    .in_ready  (beat_space),
    .in_data   ({beat_read, session, beat_sop, beat_eop, beat_poison, beat_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_read, out_session, out_sop, out_eop, out_poison, out_raw})
  );

  always_comb begin
    out_data = out_raw;
    if (out_read)
      out_data[15] = out_session;
  end

  // ---------------------------------------------------------------------------
  // Reads passed
  // ---------------------------------------------------------------------------
  // A read is reported in the cycle after its last beat, when the passed
  // count includes it. The host discards a poisoned read and never answers
  // it, so such a read is not reported.
  logic grant_read;

  always_ff @(posedge clk) begin
    if (take && !started) begin
      grant_read     <= beat_read;
      read_requester <= beat_data[14:11];
    end
    read_passed <= !rst && take_last && grant_read && !beat_poison;
  end

  // ---------------------------------------------------------------------------
  // Grant state
  // ---------------------------------------------------------------------------
  // Packets queued in the link are dropped when it goes down, and a grant
  // whose first beat has not been taken is withdrawn and gives back its
  // bytes and credit. These terms and the increments are kept apart, so
  // that a grant of the pick only selects between two ready values.
  always_comb begin
    if (!link_up)
      admitted_early = tx_bytes_sent;
    else if (withdraw)
      admitted_early = admitted_bytes - 24'(granted_bytes);
    else if (retire_go)
      admitted_early = retire_admitted;
    else
      admitted_early = admitted_bytes;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_up[c]   = credit_granted[c] + 16'd1;
      credit_down[c] = credit_granted[c] - 16'd1;
      if (!link_up)
        credit_base[c] = '0;
      else if (withdraw && granted_credit == 2'(c))
        credit_base[c] = credit_down[c];
      else
        credit_base[c] = credit_granted[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy             <= 1'b0;
      started          <= 1'b0;
      grant            <= '0;
      grant_retire     <= 1'b0;
      grant_select     <= '0;
      class_next       <= '0;
      admitted_bytes   <= '0;
      arb_passed_count <= '0;
      for (int c = 0; c < 4; c++)
        credit_granted[c] <= '0;
      for (int c = 0; c < TURN_CLASSES; c++)
        class_after[c] <= '0;
    end else begin
      if (take) begin
        started <= 1'b1;
        if (!started && grant != SEL_W'(RETIRE_PORT))
          class_next <= TURN_CLASSES'(3'b110 << granted_credit);
      end

      if (take_last) begin
        busy             <= 1'b0;
        started          <= 1'b0;
        arb_passed_count <= arb_passed_count + 16'd1;
      end

      if (withdraw)
        busy <= 1'b0;

      if (retire_go) begin
        busy           <= 1'b1;
        grant          <= SEL_W'(RETIRE_PORT);
        grant_retire   <= 1'b1;
        grant_select   <= SOURCES'(1) << RETIRE_PORT;
        granted_bytes  <= retire_bytes;
        granted_credit <= retire_credit;
      end else if (pick_go) begin
        busy           <= 1'b1;
        grant          <= pick_index;
        grant_retire   <= 1'b0;
        grant_select   <= pick;
        granted_bytes  <= pick_bytes;
        granted_credit <= pick_credit;
      end

      admitted_bytes <= pick_go ? pick_admitted : admitted_early;

      for (int c = 0; c < 4; c++)
        credit_granted[c] <= grant_class[c] ? credit_up[c] : credit_base[c];

      // The turn of a class moves with its own grant term, and the value it
      // had is kept while the arbiter is idle, so that neither waits for the
      // grant decision.
      if (!busy)
        class_saved <= class_after[pick_credit];
      for (int c = 0; c < TURN_CLASSES; c++) begin
        if (pick_class[c])
          class_after[c] <= pick_after;
        else if (withdraw && !grant_retire && granted_credit == 2'(c))
          class_after[c] <= class_saved;
      end
    end
  end

endmodule
