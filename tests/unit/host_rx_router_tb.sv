// =============================================================================
// host_rx_router_tb.sv : completion routing and invalidates of host_rx_router
// =============================================================================
`timescale 1ns / 1ps

module host_rx_router_tb;
  import rnic_pkg::*;

  localparam int REQUESTERS = 9;
  localparam int TAGS       = 8;

  // A read is answered no sooner than 500 ns after it passed, a short trip
  // through the link and the host
  localparam int ANSWER_CYCLES_MIN = 40;

  `include "unit_checks.svh"

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    link_up = 1'b0;
  logic                    read_passed = 1'b0;
  logic [3:0]              read_requester = '0;
  logic [15:0]             passed_count = '0;
  logic [15:0]             host_accepted_count = '0;
  logic                    cpl_valid = 1'b0;
  logic                    cpl_ready;
  logic [63:0]             cpl_data = '0;
  logic                    cpl_sop = 1'b0;
  logic                    cpl_eop = 1'b0;
  logic [REQUESTERS-1:0]   req_cpl_valid;
  logic [REQUESTERS-1:0]   req_cpl_ready = '0;
  logic [63:0]             req_cpl_data;
  logic                    req_cpl_sop;
  logic                    req_cpl_eop;
  logic                    inv_valid = 1'b0;
  logic                    inv_ready;
  logic [63:0]             inv_data = '0;
  logic                    inv_sop = 1'b0;
  logic                    inv_eop = 1'b0;
  logic                    inval_valid;
  logic                    inval_ready = 1'b0;
  logic [KEY_INDEX_W-1:0]  inval_index;
  logic [GEN_W-1:0]        inval_generation;

  always #6.25 clk = ~clk;

  host_rx_router #(.REQUESTERS(REQUESTERS)) dut (.*, .arb_passed_count (passed_count));

  // ---------------------------------------------------------------------------
  // Arbiter beside the router, to compare the session bit of read requests
  // ---------------------------------------------------------------------------
  logic [1:0]   arb_src_valid = '0;
  logic [1:0]   arb_src_ready;
  logic [127:0] arb_src_data = '0;
  logic [1:0]   arb_src_sop = '0;
  logic [1:0]   arb_src_eop = '0;
  logic         arb_out_valid;
  logic [63:0]  arb_out_data;
  logic         arb_out_sop;
  logic         arb_out_eop;
  logic         arb_out_poison;
  logic [15:0]  arb_passed_count;
  logic         arb_read_passed;
  logic [3:0]   arb_read_requester;
  logic [23:0]  arb_queued_bytes;

  host_arbiter #(.SOURCES(2), .RETIRE_PORT(1)) arbiter (
    .clk, .rst,
    .src_valid (arb_src_valid), .src_ready (arb_src_ready), .src_data (arb_src_data),
    .src_sop (arb_src_sop), .src_eop (arb_src_eop), .src_poison (2'b00),
    .out_valid (arb_out_valid), .out_ready (1'b1), .out_data (arb_out_data),
    .out_sop (arb_out_sop), .out_eop (arb_out_eop), .out_poison (arb_out_poison),
    .link_up, .tx_bytes_sent (arb_sent), .credit_valid (1'b1), .credit_limit ({4{arb_credit}}),
    .credit_wait (), .arb_passed_count, .read_passed (arb_read_passed), .read_requester (arb_read_requester),
    .queued_bytes (arb_queued_bytes)
  );

  // every class keeps 64 credits open over the packets sent
  logic [15:0] arb_credit;
  logic [15:0] arb_packets = '0;

  always @(posedge clk)
    if (!link_up) arb_packets <= '0;
    else if (arb_out_valid && arb_out_sop) arb_packets <= arb_packets + 16'd1;

  assign arb_credit = arb_packets + 16'd64;

  logic [23:0] arb_sent = '0;
  int          arb_mrd_bit = -1;

  // Every packet is counted as sent as soon as it leaves
  always @(posedge clk)
    if (arb_out_valid && arb_out_eop) arb_sent <= arb_sent + 24'd25;

  always @(posedge clk)
    if (arb_out_valid && arb_out_sop && arb_out_data[3:0] == PKT_MRD)
      arb_mrd_bit = int'(arb_out_data[15]);

  task automatic arbiter_send(input int source, input logic [63:0] header);
    @(negedge clk);
    arb_src_valid[source] = 1'b1;
    arb_src_data[source*64 +: 64] = header;
    arb_src_sop[source] = 1'b1;
    arb_src_eop[source] = 1'b0;
    do @(posedge clk); while (!arb_src_ready[source]);
    @(negedge clk);
    arb_src_data[source*64 +: 64] = 64'h0;
    arb_src_sop[source] = 1'b0;
    arb_src_eop[source] = 1'b1;
    do @(posedge clk); while (!arb_src_ready[source]);
    @(negedge clk);
    arb_src_valid[source] = 1'b0;
    arb_src_eop[source] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reads and the host's answers
  // ---------------------------------------------------------------------------
  // Each link period gets its own number. A read passes in one period, and
  // the host accepts the packets of a period in order up to its report at
  // the drop. It answers every read it accepted, in request order per
  // requester and at any later time, and never one it did not accept. A
  // stray is a completion with the session bit of the period before that
  // answers no read, and must be dropped by that bit alone.
  typedef struct {
    int requester;
    int period;
    int length;
    bit error;
  } read_t;

  typedef struct {
    int      id;
    int      requester;
    realtime due;
  } answer_t;

  // What the sender puts on the completion port, header first
  typedef struct {
    int          id;
    int          requester;
    int          period;
    bit          stray;
    bit          final_part;
    logic [63:0] beats [$];
  } completion_t;

  read_t       reads [$];
  int          read_at_count [int];
  answer_t     host_answers [$];
  completion_t on_port [$];
  int          period = 0;
  int          session = -1;
  int          packets = 0;
  int          host_accepted = 0;
  int          device_open [REQUESTERS];
  bit          traffic = 1'b0;
  bit          accepting = 1'b0;
  int          answer_delay_max = 3000;

  int          reads_passed = 0;
  int          reads_accepted = 0;
  int          reads_lost = 0;
  int          answers_routed = 0;
  int          answers_dropped = 0;
  int          strays = 0;
  int          link_cycles = 0;
  int          quick_drops = 0;
  int          owed_at_drop = 0;

  initial foreach (device_open[requester]) device_open[requester] = 0;

  function automatic int session_bit(input int at_period);
    return (session + at_period - period) & 1;
  endfunction

  // A packet passes the arbiter, a read with the given requester or another packet
  task automatic pass_packet(input int requester, input bit is_read);
    packets++;
    passed_count = 16'(packets);
    if (is_read) begin
      read_t read;
      read.requester = requester;
      read.period    = period;
      read.length    = $urandom_range(384, 1);
      read.error     = $urandom_range(99) < 10;
      read_at_count[packets] = reads.size();
      reads.push_back(read);
      device_open[requester]++;
      reads_passed++;
      read_passed    = 1'b1;
      read_requester = 4'(requester);
      @(negedge clk);
      read_passed = 1'b0;
    end else begin
      @(negedge clk);
    end
  endtask

  // The device issues reads while the link is up, at most TAGS open per
  // requester and period, and at a drop the read cut off at the arbiter
  bit cut_off_pending = 1'b0;

  initial begin
    @(negedge clk);
    forever begin
      @(negedge clk);
      if (cut_off_pending) begin
        int requester;
        requester = $urandom_range(REQUESTERS - 1);
        pass_packet(requester, device_open[requester] < TAGS);
        cut_off_pending = 1'b0;
      end else if (traffic && link_up && $urandom_range(99) < 2) begin
        int requester;
        requester = $urandom_range(REQUESTERS - 1);
        pass_packet(requester, device_open[requester] < TAGS && $urandom_range(99) < 50);
      end
    end
  end

  // Reads the host accepted whose last completion the router has not yet
  // taken, by id with their requester
  int unended [int];

  // The host takes the packets of the period one by one and queues an
  // answer for each read among them
  task automatic host_accept_one();
    host_accepted++;
    if (read_at_count.exists(host_accepted)) begin
      int      id;
      int      requester;
      realtime due;
      id        = read_at_count[host_accepted];
      requester = reads[id].requester;
      due       = $realtime + 12.5 * (ANSWER_CYCLES_MIN + $urandom_range(answer_delay_max));
      foreach (host_answers[index])
        if (host_answers[index].requester == requester && host_answers[index].due > due)
          due = host_answers[index].due;
      host_answers.push_back('{id: id, requester: requester, due: due});
      unended[id] = requester;
      read_at_count.delete(host_accepted);
      reads_accepted++;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (link_up && accepting && host_accepted < packets && $urandom_range(99) < 30)
        host_accept_one();
    end
  end

  function automatic completion_t make_completion(input int id, input int offset);
    completion_t completion;
    logic [12:0] length;
    logic [12:0] to_come;
    logic [7:0]  tag;
    read_t       read;
    read = reads[id];
    completion.id        = id;
    completion.requester = read.requester;
    completion.period    = read.period;
    completion.stray     = 1'b0;
    tag = {1'(session_bit(read.period)), 4'(read.requester), 3'($urandom())};
    if (read.error) begin
      length  = 13'd0;
      to_come = 13'd0;
    end else begin
      to_come = 13'(read.length - offset);
      length  = (to_come > 13'(COMPLETION_BYTES)) ? 13'(COMPLETION_BYTES) : to_come;
    end
    completion.final_part = to_come == length;
    completion.beats.push_back(make_header(PKT_CPLD, tag, length, read.error ? 3'd1 : 3'd0,
                                           {4'd0, 12'($urandom()), 3'd0, to_come}));
    completion.beats.push_back(64'(id));
    for (int beat = 0; beat < (int'(length) + 7) / 8; beat++)
      completion.beats.push_back({$urandom(), $urandom()});
    return completion;
  endfunction

  // A stray is never a last completion, so it cannot end a read if a
  // requester takes it
  function automatic completion_t make_stray();
    completion_t completion;
    int          requester;
    requester = $urandom_range(REQUESTERS - 1);
    completion.id         = -1 - strays;
    completion.requester  = requester;
    completion.period     = period - 1;
    completion.stray      = 1'b1;
    completion.final_part = 1'b0;
    completion.beats.push_back(make_header(PKT_CPLD, {1'(session_bit(period - 1)), 4'(requester), 3'($urandom())},
                                           13'd8, 3'd0, {4'd0, 12'($urandom()), 3'd0, 13'd64}));
    completion.beats.push_back(64'(completion.id));
    completion.beats.push_back({$urandom(), $urandom()});
    return completion;
  endfunction

  task automatic send_beat(ref logic valid, ref logic [63:0] data, ref logic sop, ref logic eop,
                           ref logic ready, input logic [63:0] value, input bit first, input bit last);
    while ($urandom_range(99) < 20) @(negedge clk);
    valid = 1'b1; data = value; sop = first; eop = last;
    do @(posedge clk); while (!ready);
    @(negedge clk);
    valid = 1'b0; sop = 1'b0; eop = 1'b0;
  endtask

  task automatic send_completion(input completion_t completion);
    on_port.push_back(completion);
    foreach (completion.beats[index])
      send_beat(cpl_valid, cpl_data, cpl_sop, cpl_eop, cpl_ready, completion.beats[index], index == 0,
                index == completion.beats.size() - 1);
  endtask

  // The sender answers, in turn, the first due read of a random requester,
  // one completion at a time
  int answer_offset [REQUESTERS];

  initial foreach (answer_offset[requester]) answer_offset[requester] = 0;

  task automatic sender_step(output bit sent);
    int due [$];
    bit seen [REQUESTERS];
    sent = 1'b0;
    foreach (seen[requester]) seen[requester] = 1'b0;
    foreach (host_answers[index]) begin
      if (!seen[host_answers[index].requester] && host_answers[index].due <= $realtime)
        due.push_back(index);
      seen[host_answers[index].requester] = 1'b1;
    end
    if (traffic && session >= 0 && $urandom_range(999) < 2) begin
      strays++;
      send_completion(make_stray());
      sent = 1'b1;
    end else if (due.size() > 0) begin
      int          index;
      int          requester;
      completion_t completion;
      index      = due[$urandom_range(due.size() - 1)];
      requester  = host_answers[index].requester;
      completion = make_completion(host_answers[index].id, answer_offset[requester]);
      answer_offset[requester] += COMPLETION_BYTES;
      if (completion.final_part) begin
        answer_offset[requester] = 0;
        host_answers.delete(index);
      end
      send_completion(completion);
      sent = 1'b1;
    end
  endtask

  initial begin
    forever begin
      bit sent;
      sender_step(sent);
      if (!sent) @(negedge clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Expected routing
  // ---------------------------------------------------------------------------
  // A beat is judged as the router takes it. A completion reaches its
  // requester only while the link is up, the cycle of the rise excluded,
  // and only if it answers a read of the current period. A packet whose
  // header was routed is routed whole, across a link drop too.
  typedef struct {
    int          requester;
    logic [63:0] data;
    logic        sop;
    logic        eop;
  } routed_beat_t;

  routed_beat_t expected [$];
  int           routed_period [int];
  bit           stray_taken [int];
  bit           port_in_packet = 1'b0;
  bit           port_routing;
  completion_t  port_packet;
  bit           link_up_before = 1'b0;

  always @(posedge clk) begin
    bit live;
    live           = link_up && link_up_before;
    link_up_before = link_up;
    if (!rst && cpl_valid && cpl_ready) begin
      if (cpl_sop && !port_in_packet) begin
        port_packet  = on_port.pop_front();
        port_routing = live && !port_packet.stray && port_packet.period == period;
        if (port_routing)
          routed_period[port_packet.id] = period;
        // A stray sent before a rise and taken after it carries the current
        // bit, and is taken only if no read of an earlier period is owed
        if (port_packet.stray && !probing && live && cpl_data[15] == 1'(session_bit(period))) begin
          int owed;
          owed = 0;
          foreach (unended[id])
            if (unended[id] == port_packet.requester && reads[id].period != period) owed++;
          port_routing = owed == 0;
          if (port_routing) begin
            stray_taken[port_packet.id] = 1'b1;
            routed_period[port_packet.id] = period;
          end
        end
        if (port_packet.final_part)
          unended.delete(port_packet.id);
        if (!port_packet.stray) begin
          if (port_routing) answers_routed++;
          else answers_dropped++;
          if (port_packet.final_part && port_packet.period == period && live &&
              device_open[port_packet.requester] > 0)
            device_open[port_packet.requester]--;
        end
      end
      port_in_packet = !cpl_eop;
      if (port_routing)
        expected.push_back('{port_packet.requester, cpl_data, cpl_sop, cpl_eop});
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
  } beat_t;

  logic [18:0]  expected_inval [$];
  int           invalidates = 0;
  int           ready_percent = 70;
  int           inval_ready_percent = 60;
  int           stalled_requester = -1;

  initial begin
    declare_check("routing and content");
    declare_check("stale session dropped");
    declare_check("earlier session dropped");
    declare_check("one requester at a time");
    declare_check("valid held until ready");
    declare_check("invalidate fields");
    declare_check("invalidate held until ready");
    declare_check("session bit agrees with arbiter");
    declare_check("everything delivered");
  end

  logic [REQUESTERS-1:0] held_valid = '0;
  beat_t                 held_beat;
  bit                    held_inval = 1'b0;
  logic [18:0]           held_inval_fields;

  // The header of each delivered completion is judged at its second beat,
  // which names the read it answers
  logic [63:0] delivered_header [REQUESTERS];
  bit          header_pending [REQUESTERS];

  initial foreach (header_pending[requester]) header_pending[requester] = 1'b0;

  task automatic judge_delivery(input int requester, input logic [63:0] header, input int id);
    if (id < 0 && stray_taken.exists(id)) begin
      check(header[15] == 1'(session_bit(routed_period[id])), "stale session dropped",
            $sformatf("requester %0d got tag bit 15 %b in period %0d", requester, header[15], routed_period[id]));
    end else if (id < 0) begin
      check(1'b0, "stale session dropped",
            $sformatf("requester %0d got stray completion %0d with tag bit 15 %b, session bit %0d", requester, -id,
                      header[15], session));
    end else if (!routed_period.exists(id)) begin
      check(1'b0, "earlier session dropped",
            $sformatf("requester %0d got a completion of read %0d of period %0d, taken in period %0d or while down",
                      requester, id, reads[id].period, period));
    end else begin
      check(header[15] == 1'(session_bit(routed_period[id])), "stale session dropped",
            $sformatf("requester %0d got tag bit 15 %b in period %0d", requester, header[15], routed_period[id]));
      check(reads[id].period == routed_period[id], "earlier session dropped",
            $sformatf("requester %0d got a completion of read %0d of period %0d in period %0d", requester, id,
                      reads[id].period, routed_period[id]));
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      check($countones(req_cpl_valid) <= 1, "one requester at a time",
            $sformatf("req_cpl_valid %b", req_cpl_valid));

      if (held_valid != '0)
        check((req_cpl_valid & held_valid) == held_valid && req_cpl_data == held_beat.data &&
              req_cpl_sop == held_beat.sop && req_cpl_eop == held_beat.eop, "valid held until ready",
              $sformatf("requester mask %b dropped or changed its beat", held_valid));

      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (req_cpl_valid[requester] && req_cpl_ready[requester] && probing) begin
          routed_probe = 1'b1;
        end else if (req_cpl_valid[requester] && req_cpl_ready[requester]) begin
          if (req_cpl_sop) begin
            delivered_header[requester] = req_cpl_data;
            header_pending[requester]   = 1'b1;
          end else if (header_pending[requester]) begin
            judge_delivery(requester, delivered_header[requester], int'(signed'(req_cpl_data)));
            header_pending[requester] = 1'b0;
          end
          if (expected.size() == 0) begin
            check(1'b0, "routing and content",
                  $sformatf("requester %0d got beat %h with nothing expected", requester, req_cpl_data));
          end else begin
            routed_beat_t want;
            want = expected.pop_front();
            check(requester == want.requester && req_cpl_data == want.data && req_cpl_sop == want.sop &&
                  req_cpl_eop == want.eop, "routing and content",
                  $sformatf("requester %0d got %h sop %b eop %b, expected requester %0d %h sop %b eop %b",
                            requester, req_cpl_data, req_cpl_sop, req_cpl_eop, want.requester, want.data,
                            want.sop, want.eop));
          end
        end
      end
      held_valid = req_cpl_valid & ~req_cpl_ready;
      held_beat  = '{req_cpl_data, req_cpl_sop, req_cpl_eop};

      if (held_inval)
        check(inval_valid && {inval_generation, inval_index} == held_inval_fields,
              "invalidate held until ready", "inval_valid dropped or its fields changed");
      if (inval_valid && inval_ready) begin
        if (expected_inval.size() == 0) begin
          check(1'b0, "invalidate fields", $sformatf("index %0d with nothing expected", inval_index));
        end else begin
          logic [18:0] want;
          want = expected_inval.pop_front();
          check({inval_generation, inval_index} == want, "invalidate fields",
                $sformatf("index %0d generation %0d, expected %0d %0d", inval_index, inval_generation,
                          want[10:0], want[18:11]));
        end
      end
      held_inval = inval_valid && !inval_ready;
      held_inval_fields = {inval_generation, inval_index};
    end
  end

  // Requester back-pressure
  always @(negedge clk) begin
    for (int requester = 0; requester < REQUESTERS; requester++)
      req_cpl_ready[requester] = (requester != stalled_requester) && ($urandom_range(99) < ready_percent);
    inval_ready = ($urandom_range(99) < inval_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Link periods
  // ---------------------------------------------------------------------------
  // At the drop the host's report is frozen, and the reads it did not take
  // are lost. A read can still pass in the first cycles after the drop, as
  // one cut off at the arbiter does.
  task automatic link_cycle(input int down_cycles);
    @(negedge clk);
    link_up = 1'b0;
    link_cycles++;
    host_accepted_count = 16'(host_accepted);
    cut_off_pending = $urandom_range(99) < 30;
    while (cut_off_pending) @(negedge clk);
    foreach (read_at_count[count]) reads_lost++;
    read_at_count.delete();
    host_accepted = packets;
    foreach (device_open[requester]) device_open[requester] = 0;
    owed_at_drop += host_answers.size();
    repeat (down_cycles) @(negedge clk);
    link_up = 1'b1;
    period++;
    if (session >= 0) session = 1 - session;
  endtask

  task automatic check_arbiter_bit();
    arbiter_send(1, make_header(PKT_RETIRE, 8'd0, 13'd0, 3'd0, 32'd0));
    arbiter_send(0, make_header(PKT_MRD, 8'h00, 13'd64, 3'd0, 32'd0));
    repeat (10) @(negedge clk);
    check(arb_mrd_bit == session, "session bit agrees with arbiter",
          $sformatf("arbiter MRD bit 15 %0d, router session %0d", arb_mrd_bit, session));
  endtask

  // Drops come at random, a fifth of them shortly after the rise before
  // (a second drop before the owed answers have come)
  task automatic link_traffic(input int cycles);
    int left;
    left = cycles;
    while (left > 0) begin
      int wait_cycles;
      wait_cycles = ($urandom_range(99) < 20) ? $urandom_range(60, 8) : $urandom_range(3000, 200);
      if (wait_cycles > left) wait_cycles = left;
      repeat (wait_cycles) @(negedge clk);
      left -= wait_cycles;
      if (left > 0) begin
        if (wait_cycles <= 60) quick_drops++;
        link_cycle($urandom_range(40, 5));
        if ($urandom_range(99) < 25) check_arbiter_bit();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Invalidates
  // ---------------------------------------------------------------------------
  task automatic send_invalidate();
    logic [10:0] index;
    logic [7:0]  generation;
    index = 11'($urandom());
    generation = 8'($urandom());
    expected_inval.push_back({generation, index});
    invalidates++;
    send_beat(inv_valid, inv_data, inv_sop, inv_eop, inv_ready,
              make_header(PKT_INVAL, 8'd0, 13'd0, 3'd0, 32'd0), 1'b1, 1'b0);
    send_beat(inv_valid, inv_data, inv_sop, inv_eop, inv_ready,
              {$urandom(), 13'($urandom()), generation, index}, 1'b0, 1'b1);
  endtask

  initial begin
    forever begin
      repeat ($urandom_range(400, 20)) @(negedge clk);
      if (traffic) send_invalidate();
    end
  end

  function automatic bit answers_left();
    return host_answers.size() != 0 || on_port.size() != 0 || cpl_valid;
  endfunction

  task automatic wait_drained(input int limit);
    int waited = 0;
    bit busy;
    do begin
      @(negedge clk);
      waited++;
      busy = (expected_inval.size() != 0 || expected.size() != 0 || answers_left());
    end while (busy && waited < limit);
  endtask

  // Probe of the session bit, with a stray that is no last completion, so
  // it cannot end a read
  bit probing = 1'b0;
  bit routed_probe = 1'b0;

  task automatic probe_session();
    completion_t probe;
    bit          probe_bit;
    probe_bit = 1'($urandom_range(1));
    probing   = 1'b1;
    probe.id         = -1;
    probe.requester  = 0;
    probe.period     = period;
    probe.stray      = 1'b1;
    probe.final_part = 1'b0;
    probe.beats.push_back(make_header(PKT_CPLD, {probe_bit, 4'd0, 3'd0}, 13'd8, 3'd0, {16'd0, 3'd0, 13'd64}));
    probe.beats.push_back(64'd0);
    probe.beats.push_back(64'd0);
    send_completion(probe);
    repeat (400) @(negedge clk);
    session = routed_probe ? int'(probe_bit) : int'(!probe_bit);
    probing = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    int periods;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("periods=%d", periods)) periods = 40;

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    link_up = 1'b1;
    repeat (5) @(negedge clk);

    probe_session();
    $display("session bit in the first link period: %0d", session);
    check_arbiter_bit();

    // Each phase has its own back-pressure and answer delays. The host
    // answers late in some phases, so that answers are owed over several
    // drops.
    traffic   = 1'b1;
    accepting = 1'b1;
    for (int phase = 0; phase < periods; phase++) begin
      case ($urandom_range(3))
        0: begin ready_percent = 100; inval_ready_percent = 100; stalled_requester = -1; end
        1: begin ready_percent = 30; inval_ready_percent = 20; stalled_requester = -1; end
        default: begin ready_percent = 70; inval_ready_percent = 60; stalled_requester = $urandom_range(REQUESTERS - 1); end
      endcase
      answer_delay_max = ($urandom_range(3) == 0) ? 12000 : 1500;
      fork
        link_traffic($urandom_range(6000, 1000));
        begin
          if (stalled_requester >= 0) begin
            repeat ($urandom_range(600, 100)) @(negedge clk);
            stalled_requester = -1;
          end
        end
      join
    end

    // The last period runs without drops until every accepted read is answered
    traffic = 1'b0;
    while (host_accepted < packets) @(negedge clk);
    ready_percent = 100;
    inval_ready_percent = 100;
    stalled_requester = -1;
    wait_drained(200000);
    repeat (100) @(negedge clk);
    begin
      int left;
      left = expected_inval.size() + expected.size();
      check(left == 0 && !answers_left(), "everything delivered",
            $sformatf("%0d beats or invalidates never delivered, answers left %b", left, answers_left()));
    end
    check(answers_dropped > 0, "earlier session dropped", "no answer of an earlier period was sent");
    check(strays > 0, "stale session dropped", "no stray completion was sent");
    $display("reads passed %0d, accepted %0d, lost at a drop %0d, answers owed at a drop %0d", reads_passed,
             reads_accepted, reads_lost, owed_at_drop);
    $display("completions routed %0d, dropped %0d, strays %0d, link cycles %0d (%0d within 60 cycles), invalidates %0d",
             answers_routed, answers_dropped, strays, link_cycles, quick_drops, invalidates);
    finish_checks("host_rx_router");
  end

endmodule
