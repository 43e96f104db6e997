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
  output logic [23:0]          queued_bytes
);

  localparam int SEL_W = $clog2(SOURCES);


  // ---------------------------------------------------------------------------
  // Registered view of the packet heads
  // ---------------------------------------------------------------------------
  // The grant is chosen from copies of valid, sop and the header taken one
  // cycle earlier, so that no combinational path runs from one unit through
  // the grant logic into another. A source holds its beat until it is taken,
  // and every packet has at least two beats, so a copy that shows a head is
  // never stale while the arbiter is idle.
  logic [SOURCES-1:0]    head_seen;

  always_ff @(posedge clk) begin
    if (rst)
      head_seen <= '0;
    else
      head_seen <= src_valid & src_sop & ~src_ready;
  end

  // ---------------------------------------------------------------------------
  // Session bit for read tags
  // ---------------------------------------------------------------------------
  logic link_up_q;
  logic session;
  logic retire_owed;
  logic retire_passed;

  // The retired-through epoch must be the first packet of a new link
  // session, so every other source is held until it has passed.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q   <= 1'b0;
      session     <= 1'b0;
      retire_owed <= 1'b0;
    end else begin
      link_up_q <= link_up;
      if (link_up && !link_up_q) begin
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
  // The 25 fixed bytes are a multiple of 5, so the padding depends on the
  // payload alone. The fixed bytes and padding are read from a table by the
  // digit sum and join the payload in one adder. A remainder operator here
  // was built as a chain of subtractors, and the beat sized here comes from
  // another unit, so the path is never timed out of context.
  function automatic logic [64*5-1:0] fixed_table();
    for (int digits = 0; digits < 64; digits++)
      fixed_table[digits*5 +: 5] = (digits % 5 == 0) ? 5'd25 : 5'(30 - digits % 5);
  endfunction

  localparam logic [64*5-1:0] FIXED_BYTES = fixed_table();

  function automatic logic [12:0] symbol_bytes(input logic [3:0] packet_type, input logic [12:0] length);
    logic [12:0] payload;
    logic [5:0]  digits;
    payload   = (packet_type == PKT_MWR || packet_type == PKT_CPLD) ? length : 13'd0;
    digits    = 6'(payload[3:0]) + 6'(payload[7:4]) + 6'(payload[11:8]) + 6'(payload[12]);
    symbol_bytes = payload + 13'(FIXED_BYTES[digits*5 +: 5]);
  endfunction

  logic [SOURCES*13-1:0] head_bytes;
  logic [SOURCES*2-1:0]  head_credit;

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      head_bytes[source*13 +: 13] <= symbol_bytes(src_data[source*64 +: 4], src_data[source*64 + 16 +: 13]);
      head_credit[source*2 +: 2]  <= credit_index(src_data[source*64 +: 4]);
    end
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

  always_ff @(posedge clk) begin
    if (rst)
      credit_wait <= 1'b0;
    else
      credit_wait <= link_up && |(head_seen & ~source_credit);
  end

  logic [23:0] admitted_bytes;
  logic [23:0] queued;
  logic [24:0] room;

  assign queued       = admitted_bytes - tx_bytes_sent;
  assign queued_bytes = queued;

  // Room is one cycle old, which is safe because a grant is at least two
  // cycles after the one before it and the sent count only grows.
  always_ff @(posedge clk) begin
    if (rst)
      room <= '0;
    else
      room <= 25'(LIMIT_BYTES) - {1'b0, queued};
  end

  // ---------------------------------------------------------------------------
  // Grant at packet boundaries
  // ---------------------------------------------------------------------------
  logic             busy;
  logic             started;
  logic [12:0]      granted_bytes;
  logic [1:0]       granted_credit;
  logic [SEL_W-1:0] grant;
  logic [SEL_W-1:0] last_grant;
  logic             pick_valid;
  logic [SEL_W-1:0] pick;

  // Round robin over the sources after the last grant, then from zero
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] after_last;

  assign eligible = (retire_owed || (link_up && !link_up_q)) ? '0
                  : head_seen & source_credit & ~(SOURCES'(1) << RETIRE_PORT);

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      after_last[source] = source > int'(last_grant);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (eligible[source]) begin
        pick_valid = 1'b1;
        pick       = SEL_W'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (eligible[source] && after_last[source]) begin
        pick       = SEL_W'(source);
      end
    end
    if (head_seen[RETIRE_PORT] && source_credit[RETIRE_PORT]) begin
      pick_valid = 1'b1;
      pick       = SEL_W'(RETIRE_PORT);
    end
  end

  logic [12:0] pick_bytes;
  logic [1:0]  pick_credit;
  logic        pick_fits;

  assign pick_bytes  = head_bytes[pick*13 +: 13];
  assign pick_credit = head_credit[pick*2 +: 2];
  assign pick_fits  = link_up && !room[24] && {12'd0, pick_bytes} <= room;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic take;
  logic beat_valid;
  logic [63:0] beat_data;

  // A granted packet that has not started gives way to a retire that has
  // just arrived, and starts only while the link is up.
  logic retire_request;
  logic may_start;

  assign retire_request = src_valid[RETIRE_PORT] && src_sop[RETIRE_PORT] && credit_open[PEER_RETIRE];
  assign may_start      = link_up && (grant == SEL_W'(RETIRE_PORT) || !retire_request);
  assign beat_valid     = busy && src_valid[grant] && (started || may_start);
  assign take          = beat_valid && (!out_valid || out_ready);
  assign retire_passed = take && src_eop[grant] && grant == SEL_W'(RETIRE_PORT);

  always_comb begin
    src_ready = '0;
    if (busy && (started || may_start) && (!out_valid || out_ready))
      src_ready[grant] = 1'b1;
  end

  always_comb begin
    beat_data = src_data[grant*64 +: 64];
    if (src_sop[grant] && beat_data[3:0] == PKT_MRD)
      beat_data[15] = session;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy             <= 1'b0;
      started          <= 1'b0;
      grant            <= '0;
      last_grant       <= '0;
      admitted_bytes   <= '0;
      arb_passed_count <= '0;
      for (int c = 0; c < 4; c++)
        credit_granted[c] <= '0;
      out_valid        <= 1'b0;
    end else begin
      if (out_valid && out_ready)
        out_valid <= 1'b0;

      if (take) begin
        out_valid <= 1'b1;
        started   <= 1'b1;
        if (!started && grant != SEL_W'(RETIRE_PORT))
          last_grant <= grant;
        if (src_eop[grant]) begin
          busy             <= 1'b0;
          started          <= 1'b0;
          arb_passed_count <= arb_passed_count + 16'd1;
        end
      end

      // Packets queued in the link are dropped when it goes down, and a
      // grant whose first beat has not been taken is withdrawn.
      if (!link_up) begin
        admitted_bytes <= tx_bytes_sent;
        for (int c = 0; c < 4; c++)
          credit_granted[c] <= '0;
        if (busy && !started)
          busy <= 1'b0;
      end else if (busy && !started && !may_start) begin
        busy           <= 1'b0;
        admitted_bytes <= admitted_bytes - 24'(granted_bytes);
        credit_granted[granted_credit] <= credit_granted[granted_credit] - 16'd1;
      end

      if (!busy && pick_valid && pick_fits) begin
        busy           <= 1'b1;
        grant          <= pick;
        granted_bytes  <= pick_bytes;
        granted_credit <= pick_credit;
        admitted_bytes <= admitted_bytes + 24'(pick_bytes);
        credit_granted[pick_credit] <= credit_granted[pick_credit] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data   <= beat_data;
      out_sop    <= src_sop[grant];
      out_eop    <= src_eop[grant];
      out_poison <= src_poison[grant];
    end
  end

endmodule
