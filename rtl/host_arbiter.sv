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
  logic [SOURCES*4-1:0]  head_type;
  logic [SOURCES*13-1:0] head_length;

  always_ff @(posedge clk) begin
    if (rst)
      head_seen <= '0;
    else
      head_seen <= src_valid & src_sop & ~src_ready;
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      head_type[source*4 +: 4]    <= src_data[source*64 +: 4];
      head_length[source*13 +: 13] <= src_data[source*64 + 16 +: 13];
    end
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
  // A header beat gives the payload length only for writes and read
  // completions with data, the other types travel as two header beats.
  function automatic logic [9:0] wire_bytes(input logic [3:0] packet_type, input logic [12:0] length);
    logic [12:0] payload;
    logic [12:0] raw;
    payload = (packet_type == PKT_MWR || packet_type == PKT_CPLD) ? length : 13'd0;
    raw     = 13'd25 + payload;
    wire_bytes = 10'(((raw + 13'd4) / 13'd5) * 13'd5);
  endfunction

  logic [23:0] admitted_bytes;
  logic [23:0] queued;

  assign queued       = admitted_bytes - tx_bytes_sent;
  assign queued_bytes = queued;

  // ---------------------------------------------------------------------------
  // Grant at packet boundaries
  // ---------------------------------------------------------------------------
  logic             busy;
  logic [SEL_W-1:0] grant;
  logic [SEL_W-1:0] last_grant;
  logic             pick_valid;
  logic [SEL_W-1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int step = 1; step <= SOURCES; step++) begin
      int candidate;
      candidate = (int'(last_grant) + step) % SOURCES;
      if (!pick_valid && !retire_owed && head_seen[candidate] && candidate != RETIRE_PORT) begin
        pick_valid = 1'b1;
        pick       = SEL_W'(candidate);
      end
    end
    if (head_seen[RETIRE_PORT]) begin
      pick_valid = 1'b1;
      pick       = SEL_W'(RETIRE_PORT);
    end
  end

  logic [3:0]  pick_type;
  logic [12:0] pick_length;
  logic [9:0]  pick_bytes;
  logic        pick_fits;

  assign pick_type   = head_type[pick*4 +: 4];
  assign pick_length = head_length[pick*13 +: 13];
  assign pick_bytes  = wire_bytes(pick_type, pick_length);
  assign pick_fits   = link_up && (queued + 24'(pick_bytes)) <= 24'(LIMIT_BYTES);

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic take;
  logic beat_valid;
  logic [63:0] beat_data;

  assign beat_valid    = busy && src_valid[grant];
  assign take          = beat_valid && (!out_valid || out_ready);
  assign retire_passed = take && src_eop[grant] && grant == SEL_W'(RETIRE_PORT);

  always_comb begin
    src_ready = '0;
    if (busy && (!out_valid || out_ready))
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
      grant            <= '0;
      last_grant       <= '0;
      admitted_bytes   <= '0;
      arb_passed_count <= '0;
      out_valid        <= 1'b0;
    end else begin
      if (out_valid && out_ready)
        out_valid <= 1'b0;

      if (take) begin
        out_valid <= 1'b1;
        if (src_eop[grant]) begin
          busy             <= 1'b0;
          arb_passed_count <= arb_passed_count + 16'd1;
        end
      end

      // Packets queued in the link are dropped when it goes down
      if (!link_up)
        admitted_bytes <= tx_bytes_sent;

      if (!busy && pick_valid && pick_fits) begin
        busy           <= 1'b1;
        grant          <= pick;
        admitted_bytes <= admitted_bytes + 24'(pick_bytes);
        if (pick != SEL_W'(RETIRE_PORT))
          last_grant <= pick;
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
