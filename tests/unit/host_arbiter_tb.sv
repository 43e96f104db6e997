// =============================================================================
// host_arbiter_tb.sv : ordering, priority and queue limit of host_arbiter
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
  logic [23:0]            queued_bytes;
  logic                   credit_valid = 1'b1;
  logic [63:0]            credit_limit;
  logic                   credit_wait;

  always #6.25 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Host credits, a fixed window over the packets taken in each class
  // ---------------------------------------------------------------------------
  int          credit_window = 64;
  logic [15:0] class_taken [4];

  always @(posedge clk) begin
    if (!link_up)
      foreach (class_taken[c]) class_taken[c] <= '0;
    else if (out_valid && out_ready && out_sop)
      class_taken[credit_index(out_data[3:0])] <= class_taken[credit_index(out_data[3:0])] + 16'd1;
  end

  always_comb
    for (int c = 0; c < 4; c++) credit_limit[16*c +: 16] = class_taken[c] + 16'(credit_window);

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
    return ((2 + 2 + 16 + payload + 4 + 1) + 4) / 5 * 5;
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
            if (retire_delay == 0 || (generate_enable && $urandom_range(999) < 3))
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
  } beat_t;

  beat_t  expected [$];
  int     open_source = -1;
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
    declare_check("round-robin wait");
    declare_check("every source progresses");
    declare_check("no stall");
    declare_check("all packets delivered");
    declare_check("counters wrapped");
    for (int source = 0; source < SOURCES; source++) begin
      others_passed[source] = 0; waiting[source] = 0; source_packets[source] = 0; taken[source] = 0;
      pending_size[source] = 0;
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

      if (link_up && !link_up_previous) begin
        retire_first_due = 1'b1;
        admitted_total = sent_total;
      end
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

      // waiting sources
      for (int source = 0; source < SOURCES; source++) begin
        if (src_valid[source] && src_sop[source] && !waiting[source]) begin
          waiting[source] = 1'b1;
          wait_mark[source] = others_passed[source];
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
            packet_wire = wire_bytes(data);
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
            if (waiting[source]) begin
              int waited;
              waited = others_passed[source] - wait_mark[source];
              if (waited > longest_wait) longest_wait = waited;
              check(waited <= FAIR_PACKETS, "round-robin wait",
                    $sformatf("source %0d waited for %0d packets of others", source, waited));
              waiting[source] = 1'b0;
            end
          end

          beat.data = data;
          beat.sop = src_sop[source];
          beat.eop = src_eop[source];
          beat.poison = src_poison[source];
          beat.mrd_header = src_sop[source] && data[3:0] == PKT_MRD;
          beat.session = session_now[0];
          beat.link_period = 16'(rising_edges);
          expected.push_back(beat);

          if (src_eop[source]) begin
            open_source = -1;
            passed_total++;
            source_packets[source]++;
            if (source != RETIRE_PORT)
              for (int other = 0; other < SOURCES; other++)
                if (other != source) others_passed[other]++;
          end
        end
      end
      retire_waiting_previous = src_valid[RETIRE_PORT] && src_sop[RETIRE_PORT] && !src_ready[RETIRE_PORT];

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
          end
          out_in_packet = !out_eop;
          if (out_eop) begin
            out_packets++;
            if (link_up && out_packet_period == rising_edges) sendable += out_packet_wire;
            out_wire_total += out_packet_wire;
          end
        end
      end

      // stall watchdog
      if (!any_transfer && link_up && (|src_valid) && stall_cycles == 0) idle_cycles++;
      else idle_cycles = 0;
      if (idle_cycles == 2000) stalls++;
      if (idle_cycles == 2000)
        $display("FAIL no stall at %0t: %s", $time, $sformatf("no transfer for 2000 cycles, valid %b, queued %0d",
                                          src_valid, admitted_total - sent_total));
    end
  end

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
    link_drops_enable = 1'b1;

    for (longint cycle = 0; cycle < cycles; cycle += 1000) begin
      if ($urandom_range(9) == 0) begin
        load_percent = $urandom_range(40, 1);
        out_ready_percent = $urandom_range(100, 30);
        link_rate = $urandom_range(12, 4);
      end
      repeat (1000) @(negedge clk);
    end

    // drain
    generate_enable = 1'b0;
    link_drops_enable = 1'b0;
    out_ready_percent = 100;
    repeat (5000) @(negedge clk);
    check(expected.size() == 0 && src_valid == '0, "all packets delivered",
          $sformatf("%0d beats still expected, valid %b", expected.size(), src_valid));
    check(arb_passed_count == 16'(passed_total), "passed count at rest",
          $sformatf("count %0d, eop accepted %0d", arb_passed_count, passed_total));
    check(stalls == 0, "no stall", $sformatf("%0d stalls of 2000 cycles", stalls));
    check(sent_total > 64'd1 << 24 && passed_total > 64'd1 << 16, "counters wrapped",
          $sformatf("%0d wire bytes sent and %0d packets passed, too few to wrap tx_bytes_sent and arb_passed_count",
                    sent_total, passed_total));
    for (int source = 0; source < SOURCES; source++)
      check(source_packets[source] > 10, "every source progresses",
            $sformatf("source %0d passed %0d packets", source, source_packets[source]));

    $display("headers taken past a retire that waited 2 cycles or more: %0d (longest wait %0d), admissions in cycle 2 or later of link down: %0d",
             retire_passed_late, longest_retire_wait, admitted_down_late);
    $display("packets %0d, wire bytes %0d, fullest queue %0d, longest wait %0d packets, retires taken at a boundary %0d, link rises %0d",
             passed_total, out_wire_total, fullest, longest_wait, retire_boundaries, rising_edges);
    finish_checks("host_arbiter");
  end

endmodule
