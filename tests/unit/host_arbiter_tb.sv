// =============================================================================
// host_arbiter_tb.sv : ordering, priority, queue limit and credits of host_arbiter
// =============================================================================
`timescale 1ns / 1ps

module host_arbiter_tb;
  import rnic_pkg::*;

  localparam int SOURCES     = 15;
  localparam int RETIRE_PORT = 13;
  localparam int REGCPL_PORT = 14;
  localparam int LIMIT_BYTES = TX_QUEUE_LIMIT_BYTES;

  // Longest wait of a source, counted in packets of other sources
  localparam int FAIR_PACKETS = 2 * SOURCES;

  // Longest wait of a source behind packets of its own class: every other
  // source but the retire port once, and the two packets granted before
  // the arbiter sees the new header
  localparam int CLASS_WAIT_PACKETS = (SOURCES - 2) + 2;

  `include "unit_checks.svh"

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [SOURCES-1:0]     src_valid = '0;
  logic [SOURCES-1:0]     src_ready;
  logic [SOURCES*64-1:0]  src_data = '0;
  logic [SOURCES-1:0]     src_sop = '0;
  logic [SOURCES-1:0]     src_eop = '0;
  logic [SOURCES-1:0]     src_poison = '0;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [63:0]            out_data;
  logic                   out_sop;
  logic                   out_eop;
  logic                   out_poison;
  logic                   link_up = 1'b0;
  logic [23:0]            tx_bytes_sent = '0;
  logic [15:0]            arb_passed_count;
  logic                   read_passed;
  logic [3:0]             read_requester;
  logic [23:0]            queued_bytes;
  logic                   credit_valid = 1'b0;
  logic [63:0]            credit_limit = '0;
  logic                   credit_wait;

  always #6.25 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Host credit model
  // ---------------------------------------------------------------------------
  // Each class has a buffer of credit_window entries at the host. A packet
  // taken at the output fills an entry and the host frees entries at
  // drain_percent per cycle. The cumulative count is the packets received
  // plus the free entries, it never goes back within a session, and it is
  // held while the class is frozen. Entries still held at a link drop stay
  // held, so the first count of a session is the free entries only.
  localparam int CROSSING_DEPTH = 64;

  // A frame is resent every 2.048 us and follows a change after 0.512 us at
  // the earliest, 164 and 41 cycles of the 80 MHz core clock.
  localparam int FRAME_REPEAT   = 164;
  localparam int FRAME_SPACING  = 41;

  int     credit_window [4]   = '{64, 64, 64, 64};
  int     drain_percent [4]   = '{100, 100, 100, 100};
  bit     credit_frozen [4]   = '{0, 0, 0, 0};
  bit     freeze_at_frame [4] = '{0, 0, 0, 0};
  int     freeze_cycles [4]   = '{0, 0, 0, 0};
  int     frame_spacing       = 1;
  int     credit_lag          = 0;
  int     first_frame_min     = 0;
  int     first_frame_max     = 100;
  bit     credits_across_drop = 1'b0;

  longint host_arrivals [4]   = '{0, 0, 0, 0};
  longint arrivals_seen [4]   = '{0, 0, 0, 0};
  int     host_received [4]   = '{0, 0, 0, 0};
  int     host_occupancy [4]  = '{0, 0, 0, 0};
  int     host_count [4]      = '{0, 0, 0, 0};
  bit     host_valid          = 1'b0;
  int     first_frame_wait    = 0;
  int     frame_age           = 0;
  int     frame_count [4]     = '{0, 0, 0, 0};
  bit     frame_valid         = 1'b0;

  int     crossing_count [CROSSING_DEPTH][4];
  bit     crossing_valid [CROSSING_DEPTH];
  longint crossing_write      = 0;
  longint crossing_read       = 0;
  int     port_count [4]      = '{0, 0, 0, 0};

  function automatic int credit_field(input logic [3:0] packet_type);
    case (packet_class(packet_type))
      CLASS_POSTED:    return 0;
      CLASS_NONPOSTED: return 1;
      CLASS_RETIRE:    return 3;
      default:         return 2;
    endcase
  endfunction

  initial
    foreach (crossing_valid[entry]) crossing_valid[entry] = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      bit changed;

      // arrivals and drain
      for (int c = 0; c < 4; c++) begin
        int arrived;
        arrived = int'(host_arrivals[c] - arrivals_seen[c]);
        arrivals_seen[c] = host_arrivals[c];
        host_occupancy[c] += arrived;
        host_received[c] += arrived;
        if (host_occupancy[c] > 0 && $urandom_range(99) < drain_percent[c])
          host_occupancy[c]--;
        if (freeze_cycles[c] > 0) begin
          freeze_cycles[c]--;
          if (freeze_cycles[c] == 0) credit_frozen[c] = 1'b0;
        end
      end

      // session and frames
      if (!link_up) begin
        host_valid = 1'b0;
        frame_valid = 1'b0;
        foreach (host_count[c]) begin
          host_received[c] = 0;
          host_count[c] = 0;
        end
        first_frame_wait = $urandom_range(first_frame_max, first_frame_min);
        // the first count of the next session is already at the port
        if (credits_across_drop) begin
          foreach (host_count[c]) host_count[c] = credit_window[c] - host_occupancy[c];
          host_valid = 1'b1;
          frame_valid = 1'b1;
          frame_count = host_count;
          frame_age = 0;
        end
      end else if (!host_valid && first_frame_wait > 0) begin
        first_frame_wait--;
      end else begin
        changed = !host_valid;
        for (int c = 0; c < 4; c++) begin
          int open_count;
          open_count = host_received[c] + credit_window[c] - host_occupancy[c];
          if (!credit_frozen[c] && open_count > host_count[c]) host_count[c] = open_count;
          if (host_count[c] != frame_count[c]) changed = 1'b1;
          if (!host_valid && freeze_at_frame[c]) begin
            credit_frozen[c] = 1'b1;
            freeze_at_frame[c] = 1'b0;
          end
        end
        host_valid = 1'b1;
        frame_age++;
        if (!frame_valid || frame_age >= FRAME_REPEAT || (changed && frame_age >= frame_spacing)) begin
          frame_valid = 1'b1;
          frame_count = host_count;
          frame_age = 0;
        end
      end

      // The crossing is a latest-value register. Its read point trails the
      // write point by credit_lag cycles and never moves back, so a longer
      // lag set in the middle of a run holds the count rather than returning
      // an older one.
      crossing_valid[crossing_write % CROSSING_DEPTH] = frame_valid;
      crossing_count[crossing_write % CROSSING_DEPTH] = frame_count;
      if (crossing_write - credit_lag > crossing_read) crossing_read = crossing_write - credit_lag;
      crossing_write++;
      credit_valid = crossing_valid[crossing_read % CROSSING_DEPTH];
      port_count = crossing_count[crossing_read % CROSSING_DEPTH];

      // The fields are undefined while credit_valid is low, so they carry noise.
      for (int c = 0; c < 4; c++)
        credit_limit[16*c +: 16] = credit_valid ? port_count[c][15:0] : 16'($urandom());
    end
  end

  host_arbiter #(
    .SOURCES     (SOURCES),
    .RETIRE_PORT (RETIRE_PORT),
    .LIMIT_BYTES (LIMIT_BYTES)
  ) dut (.*);

  // ---------------------------------------------------------------------------
  // Packet functions
  // ---------------------------------------------------------------------------
  function automatic int wire_bytes(input logic [63:0] header);
    int payload;
    payload = (header[3:0] == PKT_MWR || header[3:0] == PKT_CPLD) ? int'(header[28:16]) : 0;
    return tlp_wire_bytes(header[3:0], payload);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------
  localparam int MAX_BEATS = 2 + MAX_WRITE_BYTES / 8;

  logic [63:0] pending_beats [SOURCES][MAX_BEATS];
  int          pending_size [SOURCES];
  logic        pending_poison [SOURCES];
  int          beat_index [SOURCES];
  bit          taken [SOURCES];
  bit          generate_enable = 1'b0;
  int          load_percent = 10;
  int          retire_delay = -1;
  int          retire_per_mille = 3;

  task automatic make_packet(input int source);
    logic [3:0]  kind;
    logic [12:0] length;
    logic [7:0]  tag;
    int          roll;
    logic [63:0] address;
    logic [63:0] header;

    roll = $urandom_range(99);
    tag  = 8'($urandom());
    if (source == RETIRE_PORT) begin
      kind = PKT_RETIRE; length = 0;
    end else if (source == REGCPL_PORT) begin
      kind = PKT_REGCPL; length = 8;
    end else if (source < 8) begin
      kind = (source % 2 == 0) ? PKT_MWR : PKT_MRD;
      length = 13'($urandom_range(256, 1));
      if (roll < 30) length = 256;
      if (kind == PKT_MWR && length > 13'(MAX_WRITE_BYTES)) length = 13'(MAX_WRITE_BYTES);
    end else begin
      kind = (roll < 50) ? PKT_MRD : PKT_MWR;
      length = (kind == PKT_MWR) ? 13'd16 : 13'($urandom_range(256, 32));
    end

    address = random64();
    header  = make_header(kind, tag, length, 3'd0, $urandom());
    pending_beats[source][0] = header;
    pending_beats[source][1] = (kind == PKT_RETIRE) ? 64'($urandom()) : {16'd0, address[47:0]};
    pending_size[source] = 2;
    if (kind == PKT_MWR)
      for (int beat = 0; beat < (int'(length) + 7) / 8; beat++) begin
        pending_beats[source][pending_size[source]] = random64();
        pending_size[source]++;
      end
    pending_poison[source] = (kind == PKT_MWR) && ($urandom_range(99) < 5);
    beat_index[source] = 0;
  endtask

  // Drive on the falling edge, a beat on offer stays until it is taken
  always @(negedge clk) begin
    if (!rst) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (taken[source]) begin
          taken[source] = 1'b0;
          src_valid[source] = 1'b0;
          beat_index[source]++;
          if (beat_index[source] == pending_size[source])
            pending_size[source] = 0;
        end
        if (pending_size[source] == 0) begin
          src_valid[source] = 1'b0;
          if (source == RETIRE_PORT) begin
            if (retire_delay == 0 || (generate_enable && $urandom_range(999) < retire_per_mille))
              make_packet(source);
          end else if (generate_enable && $urandom_range(99) < load_percent) begin
            make_packet(source);
          end
        end
        if (pending_size[source] != 0 && !src_valid[source] && $urandom_range(99) < 80) begin
          src_valid[source] = 1'b1;
          src_data[source*64 +: 64] = pending_beats[source][beat_index[source]];
          src_sop[source] = (beat_index[source] == 0);
          src_eop[source] = (beat_index[source] == pending_size[source] - 1);
          src_poison[source] = src_eop[source] && pending_poison[source];
        end
      end
      if (retire_delay >= 0) retire_delay--;
    end
  end

  // ---------------------------------------------------------------------------
  // Link model
  // ---------------------------------------------------------------------------
  // A link drop discards what is queued, so the bytes are never counted as
  // sent. A packet admitted before the drop is dropped too when it leaves the
  // arbiter later.
  longint sendable = 0;
  longint sent_total = 0;
  int     out_ready_percent = 70;
  int     link_rate = 12;
  int     stall_cycles = 0;

  always @(negedge clk) begin
    if (!rst) begin
      int step;
      out_ready = ($urandom_range(99) < out_ready_percent);
      if (stall_cycles > 0) begin
        stall_cycles--;
        step = 0;
      end else begin
        if ($urandom_range(999) == 0) stall_cycles = $urandom_range(300, 20);
        step = $urandom_range(link_rate);
      end
      if (!link_up) sendable = 0;
      if (step > sendable) step = int'(sendable);
      sendable   -= step;
      sent_total += step;
      tx_bytes_sent = sent_total[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Link up and down
  // ---------------------------------------------------------------------------
  int rising_edges = 0;
  bit link_drops_enable = 1'b0;

  task automatic raise_link();
    @(negedge clk);
    link_up = 1'b1;
    rising_edges++;
    retire_delay = $urandom_range(30);
  endtask

  always @(negedge clk) begin
    if (!rst && link_up && link_drops_enable && $urandom_range(9999) < 2) begin
      link_up = 1'b0;
      repeat ($urandom_range(200, 20)) @(negedge clk);
      raise_link();
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and checks
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
    logic        poison;
    logic        mrd_header;
    logic        session;
    logic [15:0] link_period;
    logic [3:0]  source;
    logic        credit_valid;
    logic [31:0] credit_count;
  } beat_t;

  beat_t  expected [$];
  int     open_source = -1;

  // Every MRD must be reported in the cycle after its last beat passed,
  // with its requester id and the passed count that includes it
  typedef struct {
    logic [3:0] requester;
    longint     count;
  } read_report_t;

  read_report_t reports_due [$];
  bit           open_read [SOURCES];
  logic [3:0]   open_requester [SOURCES];
  longint       reads_reported = 0;
  longint admitted_total = 0;
  longint passed_total = 0;
  longint passed_previous = 0;
  longint out_packets = 0;
  longint out_wire_total = 0;
  int     out_packet_wire = 0;
  int     out_packet_period = 0;
  bit     out_in_packet = 1'b0;
  bit     retire_waiting_previous = 1'b0;
  bit     retire_first_due = 1'b0;
  int     session_base = -1;
  int     others_passed [SOURCES];
  int     wait_mark [SOURCES];
  int     same_class_passed [SOURCES];
  int     same_class_mark [SOURCES];
  int     longest_same_class_wait = 0;
  int     open_class = 0;
  bit     waiting [SOURCES];
  int     source_packets [SOURCES];
  int     idle_cycles = 0;
  int     stalls = 0;
  int     down_cycles = 0;
  int     retire_wait_cycles = 0;
  int     retire_passed_late = 0;
  int     longest_retire_wait = 0;
  int     admitted_down_late = 0;
  int     longest_wait = 0;
  int     retire_boundaries = 0;
  int     fullest = 0;
  bit     link_up_previous = 1'b0;

  // credit state, counts of the current link session
  longint cycle_count = 0;
  int     started_class [4] = '{0, 0, 0, 0};
  int     output_class [4] = '{0, 0, 0, 0};
  longint class_starts_total [4] = '{0, 0, 0, 0};
  int     session_peak [4] = '{0, 0, 0, 0};
  bit     class_blocked [4] = '{0, 0, 0, 0};
  int     credit_steady [SOURCES];
  bit     credit_at_open [SOURCES];
  logic [3:0] blocked_history = '0;
  logic [4:0] short_history = '0;
  logic [1:0] retire_credit_history = '0;
  longint credit_wait_cycles = 0;
  longint blocked_cycles = 0;
  int     rise_age = 0;
  bit     rise_open = 1'b0;

  // retire release watch
  bit     retire_watch = 1'b0;
  longint retire_credit_mark = -1;
  int     starts_after_credit = 0;
  longint retire_return_latency = -1;

  initial begin
    declare_check("beat order and content");
    declare_check("no interleaving");
    declare_check("output framing");
    declare_check("mrd session bit");
    declare_check("retire at boundary");
    declare_check("retire first after link up");
    declare_check("no admission link down");
    declare_check("queue limit");
    declare_check("queued_bytes within limit");
    declare_check("passed count");
    declare_check("passed count at rest");
    declare_check("read reported at its pass");
    declare_check("round-robin wait");
    declare_check("every source progresses");
    declare_check("no stall");
    declare_check("all packets delivered");
    declare_check("counters wrapped");
    declare_check("host credit limit");
    declare_check("credit_valid at start");
    declare_check("credit_wait while blocked");
    declare_check("credit_wait only while blocked");
    declare_check("posted held while frozen");
    declare_check("non-posted past posted freeze");
    declare_check("retire past posted freeze");
    declare_check("credit_wait in posted freeze");
    declare_check("posted resumes after release");
    declare_check("others pass retire freeze");
    declare_check("retire on credit return");
    declare_check("credits restart at link up");
    declare_check("credit_wait at link up");
    declare_check("wait behind own class");
    declare_check("credit counts wrapped");
    for (int source = 0; source < SOURCES; source++) begin
      others_passed[source] = 0; waiting[source] = 0; source_packets[source] = 0; taken[source] = 0;
      pending_size[source] = 0;
      same_class_passed[source] = 0; credit_steady[source] = 0; credit_at_open[source] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      link_up_previous = 1'b0;
    end else begin
      int accepted_source;
      logic [63:0] data;
      bit any_transfer;
      int session_now;

      any_transfer = 1'b0;
      accepted_source = -1;

      if (read_passed) begin
        if (reports_due.size() == 0) begin
          check(1'b0, "read reported at its pass",
                $sformatf("read of requester %0d reported with no MRD passed", read_requester));
        end else begin
          read_report_t want;
          want = reports_due.pop_front();
          check(read_requester == want.requester && arb_passed_count == 16'(want.count), "read reported at its pass",
                $sformatf("read of requester %0d at count %0d, expected requester %0d at count %0d", read_requester,
                          arb_passed_count, want.requester, 16'(want.count)));
          reads_reported++;
        end
      end else if (reports_due.size() != 0) begin
        check(1'b0, "read reported at its pass",
              $sformatf("MRD of requester %0d at count %0d not reported", reports_due[0].requester,
                        16'(reports_due[0].count)));
        void'(reports_due.pop_front());
      end

      if (link_up && !link_up_previous) begin
        retire_first_due = 1'b1;
        admitted_total = sent_total;
        rise_age = 0;
        rise_open = credit_valid && credit_lag == 0;
        foreach (port_count[c]) if (port_count[c] < 2) rise_open = 1'b0;
      end else if (link_up) begin
        rise_age++;
      end
      // With every class open at link up no source is short of credit
      if (link_up && rise_open && rise_age >= 1 && rise_age <= 3)
        check(!credit_wait, "credit_wait at link up",
              $sformatf("credit_wait high in cycle %0d after link up with counts %0d %0d %0d %0d at the port",
                        rise_age, port_count[0], port_count[1], port_count[2], port_count[3]));
      if (!link_up && link_up_previous) begin
        admitted_total = sent_total;
        down_cycles = 0;
      end
      if (!link_up) down_cycles++;
      if (retire_waiting_previous) retire_wait_cycles++;
      else retire_wait_cycles = 0;
      link_up_previous = link_up;
      session_now = rising_edges % 2;

      // counter as seen before this edge, one cycle of lag allowed
      check(arb_passed_count == 16'(passed_total) || arb_passed_count == 16'(passed_previous),
            "passed count", $sformatf("count %0d, eop accepted %0d", arb_passed_count, passed_total));
      passed_previous = passed_total;

      check(queued_bytes <= 24'(LIMIT_BYTES), "queued_bytes within limit",
            $sformatf("queued_bytes %0d", queued_bytes));

      // Credit view of this cycle, from the counts at the port and the
      // packets started before it. The arbiter counts a packet at its grant,
      // at most one grant ahead of the starts, and sees the port and link_up
      // a little late, so a class with no credit here has none at the arbiter
      // either, and one with two or more has at least one there. A packet
      // waiting while the link is down counts as short of credit.
      cycle_count++;
      if (!link_up)
        foreach (started_class[c]) begin
          started_class[c] = 0;
          output_class[c] = 0;
        end
      begin
        bit blocked_now;
        bit short_now;
        bit open_now [4];
        bit slack_now [4];
        bit short_class [4];
        for (int c = 0; c < 4; c++) begin
          open_now[c]  = link_up && credit_valid && port_count[c] > started_class[c];
          slack_now[c] = link_up && credit_valid && port_count[c] >= started_class[c] + 2;
          short_class[c] = !(credit_valid && port_count[c] > started_class[c] + 1);
          class_blocked[c] = 1'b0;
        end
        blocked_now = 1'b0;
        short_now = 1'b0;
        for (int source = 0; source < SOURCES; source++) begin
          int c;
          c = credit_field(src_data[source*64 +: 4]);
          if (src_valid[source] && src_sop[source] && !src_ready[source]) begin
            if (!open_now[c]) begin
              blocked_now = link_up;
              class_blocked[c] = link_up;
            end
            if (short_class[c] || !link_up) short_now = 1'b1;
          end
          // A source without credit is passed over, so its wait starts again
          if (src_valid[source] && src_sop[source] && !slack_now[c]) begin
            credit_steady[source] = 0;
            wait_mark[source] = others_passed[source];
          end else begin
            credit_steady[source]++;
          end
        end
        blocked_history = {blocked_history[2:0], blocked_now};
        short_history = {short_history[3:0], short_now};
        retire_credit_history = {retire_credit_history[0], open_now[3]};
        if (blocked_now) blocked_cycles++;
        if (credit_wait) credit_wait_cycles++;

        check(!(&blocked_history) || credit_wait, "credit_wait while blocked",
              $sformatf("a packet has waited 4 cycles with no credit for its class, credit_valid %b, counts %0d %0d %0d %0d, started %0d %0d %0d %0d",
                        credit_valid, port_count[0], port_count[1], port_count[2], port_count[3],
                        started_class[0], started_class[1], started_class[2], started_class[3]));
        check(!credit_wait || |short_history, "credit_wait only while blocked",
              $sformatf("credit_wait high with no waiting packet short of credit for 5 cycles, counts %0d %0d %0d %0d, started %0d %0d %0d %0d",
                        port_count[0], port_count[1], port_count[2], port_count[3],
                        started_class[0], started_class[1], started_class[2], started_class[3]));

        if (retire_watch && retire_credit_mark < 0 && open_now[3] &&
            src_valid[RETIRE_PORT] && src_sop[RETIRE_PORT] && !src_ready[RETIRE_PORT])
          retire_credit_mark = cycle_count;
      end

      // waiting sources
      for (int source = 0; source < SOURCES; source++) begin
        if (src_valid[source] && src_sop[source] && !waiting[source]) begin
          waiting[source] = 1'b1;
          wait_mark[source] = others_passed[source];
          same_class_mark[source] = same_class_passed[source];
        end
      end

      // source side
      for (int source = 0; source < SOURCES; source++) begin
        if (src_valid[source] && src_ready[source]) begin
          beat_t beat;
          taken[source] = 1'b1;
          any_transfer = 1'b1;
          data = src_data[source*64 +: 64];
          check(accepted_source < 0 && (open_source < 0 || open_source == source), "no interleaving",
                $sformatf("beat of source %0d accepted while source %0d holds the packet (also %0d)",
                          source, open_source, accepted_source));
          accepted_source = source;

          if (src_sop[source]) begin
            int packet_wire;
            int c;
            packet_wire = wire_bytes(data);
            c = credit_field(data[3:0]);
            started_class[c]++;
            class_starts_total[c]++;
            if (started_class[c] > session_peak[c]) session_peak[c] = started_class[c];
            check(credit_valid || !link_up, "credit_valid at start",
                  $sformatf("source %0d started a class %0d packet with credit_valid low", source, c));
            foreach (credit_at_open[other]) credit_at_open[other] = credit_steady[other] >= 8;
            if (retire_watch && retire_credit_mark >= 0) begin
              if (source == RETIRE_PORT) begin
                if (retire_return_latency < 0) retire_return_latency = cycle_count - retire_credit_mark;
              end else if (cycle_count > retire_credit_mark + 1 && retire_return_latency < 0) begin
                starts_after_credit++;
              end
            end
            admitted_total += packet_wire;
            if (!link_up && down_cycles >= 2) admitted_down_late++;
            check(link_up, "no admission link down",
                  $sformatf("source %0d packet admitted in cycle %0d of link_up low", source, down_cycles));
            check(admitted_total - sent_total <= LIMIT_BYTES, "queue limit",
                  $sformatf("source %0d, %0d wire bytes admitted with %0d queued before it, limit %0d",
                            source, packet_wire, admitted_total - packet_wire - sent_total, LIMIT_BYTES));
            if (admitted_total - sent_total > fullest) fullest = int'(admitted_total - sent_total);
            if (retire_first_due) begin
              check(source == RETIRE_PORT, "retire first after link up",
                    $sformatf("first packet after link up from source %0d", source));
              retire_first_due = 1'b0;
            end
            if (source != RETIRE_PORT) begin
              if (retire_waiting_previous && retire_wait_cycles >= 2) retire_passed_late++;
              if (retire_waiting_previous && retire_wait_cycles > longest_retire_wait)
                longest_retire_wait = retire_wait_cycles;
              check(!retire_waiting_previous, "retire at boundary",
                    $sformatf("source %0d started while a retire waited for %0d cycles, queue %0d bytes before it",
                              source, retire_wait_cycles, admitted_total - packet_wire - sent_total));
            end else if (retire_waiting_previous) begin
              retire_boundaries++;
              check(1'b1, "retire at boundary", "");
            end
            open_source = source;
            open_class = c;
            if (waiting[source]) begin
              int waited;
              waited = others_passed[source] - wait_mark[source];
              if (waited > longest_wait) longest_wait = waited;
              if (same_class_passed[source] - same_class_mark[source] > longest_same_class_wait)
                longest_same_class_wait = same_class_passed[source] - same_class_mark[source];
              check(same_class_passed[source] - same_class_mark[source] <= CLASS_WAIT_PACKETS,
                    "wait behind own class",
                    $sformatf("source %0d waited for %0d packets of its own class", source,
                              same_class_passed[source] - same_class_mark[source]));
              check(waited <= FAIR_PACKETS, "round-robin wait",
                    $sformatf("source %0d waited for %0d packets of others", source, waited));
              waiting[source] = 1'b0;
            end
          end

          if (src_sop[source]) begin
            open_read[source]      = data[3:0] == PKT_MRD;
            open_requester[source] = data[14:11];
          end

          beat.data = data;
          beat.sop = src_sop[source];
          beat.eop = src_eop[source];
          beat.poison = src_poison[source];
          beat.mrd_header = src_sop[source] && data[3:0] == PKT_MRD;
          beat.session = session_now[0];
          beat.link_period = 16'(rising_edges);
          beat.source = 4'(source);
          beat.credit_valid = credit_valid;
          beat.credit_count = src_sop[source] ? 32'(port_count[credit_field(data[3:0])]) : '0;
          expected.push_back(beat);

          if (src_eop[source]) begin
            open_source = -1;
            passed_total++;
            if (open_read[source] && !src_poison[source])
              reports_due.push_back('{requester: open_requester[source], count: passed_total});
            source_packets[source]++;
            // A packet counts against a waiting source only while that
            // source's class had credit, because the arbiter passes over a
            // source without one. The same-class count has no such gate and
            // is reported only.
            if (source != RETIRE_PORT)
              for (int other = 0; other < SOURCES; other++)
                if (other != source) begin
                  if (src_valid[other] && src_sop[other] && credit_field(src_data[other*64 +: 4]) == open_class)
                    same_class_passed[other]++;
                  if (credit_at_open[other] && credit_steady[other] > 0) others_passed[other]++;
                end
          end
        end
      end
      // a retire waits at a boundary only with its credit open
      retire_waiting_previous = src_valid[RETIRE_PORT] && src_sop[RETIRE_PORT] && !src_ready[RETIRE_PORT] &&
                                (&retire_credit_history);

      // output side
      if (out_valid && out_ready) begin
        any_transfer = 1'b1;
        if (expected.size() == 0) begin
          check(1'b0, "beat order and content", $sformatf("output beat %h with nothing expected", out_data));
        end else begin
          beat_t want;
          logic [63:0] mask;
          want = expected.pop_front();
          mask = want.mrd_header ? ~(64'd1 << 15) : '1;
          check((out_data & mask) == (want.data & mask) && out_poison == want.poison,
                "beat order and content",
                $sformatf("output %h poison %b, expected %h poison %b", out_data, out_poison, want.data, want.poison));
          check(out_sop == want.sop && out_eop == want.eop && (out_sop != out_in_packet),
                "output framing", $sformatf("sop %b eop %b, expected %b %b", out_sop, out_eop, want.sop, want.eop));
          if (want.mrd_header) begin
            if (session_base < 0)
              session_base = int'(out_data[15] ^ want.session);
            check(out_data[15] == (1'(session_base) ^ want.session), "mrd session bit",
                  $sformatf("MRD tag bit 15 %b after %0d link_up edges", out_data[15], rising_edges));
          end
          if (out_sop) begin
            out_packet_wire = wire_bytes(out_data);
            out_packet_period = int'(want.link_period);
            if (link_up && int'(want.link_period) == rising_edges) begin
              int c;
              c = credit_field(out_data[3:0]);
              output_class[c]++;
              host_arrivals[c]++;
              check(want.credit_valid && output_class[c] <= int'(want.credit_count), "host credit limit",
                    $sformatf("class %0d packet %0d of the session from source %0d passed, the host count was %0d (credit_valid %b) when it started",
                              c, output_class[c], want.source, want.credit_count, want.credit_valid));
            end
          end
          out_in_packet = !out_eop;
          if (out_eop) begin
            out_packets++;
            if (link_up && out_packet_period == rising_edges) sendable += out_packet_wire;
            out_wire_total += out_packet_wire;
          end
        end
      end

      // stall watchdog, over sources that could move
      begin
        bit could_move;
        could_move = 1'b0;
        for (int source = 0; source < SOURCES; source++) begin
          int c;
          c = credit_field(src_data[source*64 +: 4]);
          if (src_valid[source] && !src_sop[source]) could_move = 1'b1;
          if (src_valid[source] && src_sop[source] && (!retire_first_due || source == RETIRE_PORT) &&
              credit_valid && port_count[c] > started_class[c])
            could_move = 1'b1;
        end
        if (!any_transfer && link_up && could_move && stall_cycles == 0) idle_cycles++;
        else idle_cycles = 0;
      end
      if (idle_cycles == 2000) stalls++;
      if (idle_cycles == 2000)
        $display("FAIL no stall at %0t: %s", $time, $sformatf("no transfer for 2000 cycles, valid %b, queued %0d",
                                          src_valid, admitted_total - sent_total));
    end
  end

  // ---------------------------------------------------------------------------
  // Credit phases
  // ---------------------------------------------------------------------------
  localparam int HOLD_CYCLES    = 5000;
  localparam int RELEASE_CYCLES = 3000;

  task automatic default_credits();
    for (int c = 0; c < 4; c++) begin
      credit_window[c] = 64;
      drain_percent[c] = 100;
      credit_frozen[c] = 1'b0;
      freeze_at_frame[c] = 1'b0;
      freeze_cycles[c] = 0;
    end
    frame_spacing = 1;
    credit_lag = 0;
    first_frame_min = 0;
    first_frame_max = 100;
  endtask

  task automatic random_credits();
    int windows [8] = '{1, 2, 3, 4, 8, 16, 64, 256};
    for (int c = 0; c < 4; c++) begin
      credit_window[c] = windows[$urandom_range(7)];
      drain_percent[c] = $urandom_range(100, 5);
    end
    frame_spacing = $urandom_range(FRAME_SPACING, 1);
    credit_lag = $urandom_range(12);
  endtask

  // Wait for a class to use up its frozen count with a packet of it waiting
  task automatic use_up(input int c, input int limit_cycles, output bit used_up);
    used_up = 1'b0;
    for (int cycle = 0; cycle < limit_cycles && !used_up; cycle++) begin
      @(negedge clk);
      used_up = started_class[c] >= host_count[c] && class_blocked[c];
    end
  endtask

  task automatic posted_freeze_phase();
    longint starts [4];
    longint wait_high;
    bit     used_up;

    load_percent = 20;
    out_ready_percent = 90;
    link_rate = 12;
    retire_per_mille = 20;
    credit_lag = 6;
    frame_spacing = 20;
    repeat (2000) @(negedge clk);

    credit_frozen[0] = 1'b1;
    use_up(0, 20000, used_up);
    starts = class_starts_total;
    wait_high = credit_wait_cycles;
    repeat (HOLD_CYCLES) @(negedge clk);
    check(used_up && class_starts_total[0] == starts[0], "posted held while frozen",
          $sformatf("posted count used up %b, %0d posted packets started in %0d cycles after it",
                    used_up, class_starts_total[0] - starts[0], HOLD_CYCLES));
    check(used_up && class_starts_total[1] - starts[1] >= 20, "non-posted past posted freeze",
          $sformatf("posted count used up %b, %0d non-posted packets started in %0d cycles",
                    used_up, class_starts_total[1] - starts[1], HOLD_CYCLES));
    check(used_up && class_starts_total[3] - starts[3] >= 3, "retire past posted freeze",
          $sformatf("posted count used up %b, %0d retires started in %0d cycles",
                    used_up, class_starts_total[3] - starts[3], HOLD_CYCLES));
    check(used_up && credit_wait_cycles - wait_high == HOLD_CYCLES, "credit_wait in posted freeze",
          $sformatf("credit_wait high in %0d of %0d cycles with posted packets waiting",
                    credit_wait_cycles - wait_high, HOLD_CYCLES));

    credit_frozen[0] = 1'b0;
    starts = class_starts_total;
    repeat (RELEASE_CYCLES) @(negedge clk);
    check(class_starts_total[0] - starts[0] >= 10, "posted resumes after release",
          $sformatf("%0d posted packets started in %0d cycles after the release",
                    class_starts_total[0] - starts[0], RELEASE_CYCLES));
    retire_per_mille = 3;
  endtask

  task automatic retire_freeze_phase();
    longint starts [4];
    bit     used_up;

    load_percent = 20;
    out_ready_percent = 90;
    retire_per_mille = 50;
    credit_lag = 6;
    frame_spacing = 20;
    repeat (2000) @(negedge clk);

    credit_frozen[3] = 1'b1;
    use_up(3, 20000, used_up);
    starts = class_starts_total;
    repeat (HOLD_CYCLES) @(negedge clk);
    check(used_up && class_starts_total[3] == starts[3] && class_starts_total[0] - starts[0] >= 20 &&
          class_starts_total[1] - starts[1] >= 20 && class_starts_total[2] - starts[2] >= 5,
          "others pass retire freeze",
          $sformatf("retire count used up %b, started in %0d cycles: %0d posted, %0d non-posted, %0d completion, %0d retire",
                    used_up, HOLD_CYCLES, class_starts_total[0] - starts[0], class_starts_total[1] - starts[1],
                    class_starts_total[2] - starts[2], class_starts_total[3] - starts[3]));

    // The retire must be the next packet to start once its credit is at the port
    retire_credit_mark = -1;
    starts_after_credit = 0;
    retire_return_latency = -1;
    retire_watch = 1'b1;
    credit_frozen[3] = 1'b0;
    for (int cycle = 0; cycle < RELEASE_CYCLES && retire_return_latency < 0; cycle++) @(negedge clk);
    retire_watch = 1'b0;
    check(used_up && retire_return_latency >= 0 && starts_after_credit == 0, "retire on credit return",
          $sformatf("retire started %0d cycles after its credit returned (-1: not within %0d cycles), %0d other packets started first",
                    retire_return_latency, RELEASE_CYCLES, starts_after_credit));
    $display("retire started %0d cycles after its credit returned", retire_return_latency);
    retire_per_mille = 3;
  endtask

  // Drop the link while a packet is under way. The host's first count of
  // the new session is held, and the arbiter must take exactly that many
  // posted packets, which it can only do if its own count began at zero.
  task automatic link_restart_phase();
    int  limit;
    bit  reached;
    int  down_for;

    load_percent = 20;
    out_ready_percent = 90;
    credit_lag = 6;
    frame_spacing = 20;
    first_frame_min = 40;
    first_frame_max = 120;
    for (int cycle = 0; cycle < 20000 && started_class[0] < 100; cycle++) @(negedge clk);
    for (int cycle = 0; cycle < 20000 && open_source < 0; cycle++) @(negedge clk);

    freeze_at_frame[0] = 1'b1;
    down_for = $urandom_range(150, 30);
    $display("link drop at %0t with %0d posted packets started in the session, down for %0d cycles",
             $time, started_class[0], down_for);
    link_up = 1'b0;
    repeat (down_for) @(negedge clk);
    raise_link();
    for (int cycle = 0; cycle < 2000 && !host_valid; cycle++) @(negedge clk);
    limit = host_count[0];

    reached = 1'b0;
    for (int cycle = 0; cycle < 10000 && !reached; cycle++) begin
      @(negedge clk);
      reached = started_class[0] >= limit && class_blocked[0];
    end
    repeat (500) @(negedge clk);
    check(reached && limit >= 8 && started_class[0] == limit, "credits restart at link up",
          $sformatf("host's first posted count %0d, %0d posted packets started (reached %b)",
                    limit, started_class[0], reached));
    credit_frozen[0] = 1'b0;
    first_frame_min = 0;
    first_frame_max = 100;
  endtask

  // Drop the link with the host's first count of the next session already
  // at the port, so that every class has credit open from link up
  task automatic link_up_credit_phase();
    load_percent = 20;
    out_ready_percent = 90;
    credit_lag = 0;
    frame_spacing = 20;
    credits_across_drop = 1'b1;
    for (int drop = 0; drop < 20; drop++) begin
      repeat ($urandom_range(400, 100)) @(negedge clk);
      link_up = 1'b0;
      repeat ($urandom_range(100, 20)) @(negedge clk);
      raise_link();
    end
    repeat (500) @(negedge clk);
    credits_across_drop = 1'b0;
  endtask

  // One long session with posted traffic frozen, so short packets carry
  // the non-posted count past 16 bits
  task automatic long_session_phase();
    load_percent = 40;
    out_ready_percent = 100;
    link_rate = 12;
    credit_frozen[0] = 1'b1;
    for (int cycle = 0; cycle < 2000000 && session_peak[1] <= 70000; cycle += 1000)
      repeat (1000) @(negedge clk);
    credit_frozen[0] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    longint cycles;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    // sources wait for the first link up
    generate_enable = 1'b1;
    repeat (200) @(negedge clk);
    raise_link();

    // directed credit phases, no random link drops
    repeat (3000) @(negedge clk);
    posted_freeze_phase();
    default_credits();
    retire_freeze_phase();
    default_credits();
    link_restart_phase();
    default_credits();
    link_up_credit_phase();
    default_credits();

    // random traffic, credits and link drops
    link_drops_enable = 1'b1;
    for (longint cycle = 0; cycle < cycles; cycle += 1000) begin
      if ($urandom_range(9) == 0) begin
        load_percent = $urandom_range(40, 1);
        out_ready_percent = $urandom_range(100, 30);
        link_rate = $urandom_range(12, 4);
      end
      if ($urandom_range(9) == 0) random_credits();
      if ($urandom_range(19) == 0) begin
        int c;
        c = $urandom_range(3);
        credit_frozen[c] = 1'b1;
        freeze_cycles[c] = $urandom_range(4000, 200);
      end
      repeat (1000) @(negedge clk);
    end

    link_drops_enable = 1'b0;
    default_credits();
    long_session_phase();

    // drain
    generate_enable = 1'b0;
    out_ready_percent = 100;
    repeat (5000) @(negedge clk);
    check(expected.size() == 0 && src_valid == '0, "all packets delivered",
          $sformatf("%0d beats still expected, valid %b", expected.size(), src_valid));
    check(arb_passed_count == 16'(passed_total), "passed count at rest",
          $sformatf("count %0d, eop accepted %0d", arb_passed_count, passed_total));
    check(reads_reported > 0 && reports_due.size() == 0, "read reported at its pass",
          $sformatf("%0d reads reported, %0d still due", reads_reported, reports_due.size()));
    check(stalls == 0, "no stall", $sformatf("%0d stalls of 2000 cycles", stalls));
    check(sent_total > 64'd1 << 24 && passed_total > 64'd1 << 16, "counters wrapped",
          $sformatf("%0d wire bytes sent and %0d packets passed, too few to wrap tx_bytes_sent and arb_passed_count",
                    sent_total, passed_total));
    check(session_peak[0] > 65536 || session_peak[1] > 65536 || session_peak[2] > 65536 || session_peak[3] > 65536,
          "credit counts wrapped",
          $sformatf("most packets of one class in a session %0d %0d %0d %0d, too few to wrap the 16-bit counts",
                    session_peak[0], session_peak[1], session_peak[2], session_peak[3]));
    for (int source = 0; source < SOURCES; source++)
      check(source_packets[source] > 10, "every source progresses",
            $sformatf("source %0d passed %0d packets", source, source_packets[source]));

    $display("headers taken past a retire that waited 2 cycles or more: %0d (longest wait %0d), admissions in cycle 2 or later of link down: %0d",
             retire_passed_late, longest_retire_wait, admitted_down_late);
    $display("packets %0d, wire bytes %0d, fullest queue %0d, longest wait %0d packets, retires taken at a boundary %0d, link rises %0d",
             passed_total, out_wire_total, fullest, longest_wait, retire_boundaries, rising_edges);
    $display("cycles with a packet short of credit %0d, credit_wait high %0d, longest wait behind its own class %0d packets, most packets of one class in a session %0d %0d %0d %0d",
             blocked_cycles, credit_wait_cycles, longest_same_class_wait, session_peak[0], session_peak[1], session_peak[2], session_peak[3]);
    finish_checks("host_arbiter");
  end

endmodule
