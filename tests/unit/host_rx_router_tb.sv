// =============================================================================
// host_rx_router_tb.sv : completion routing and invalidates of host_rx_router
// =============================================================================
`timescale 1ns / 1ps

module host_rx_router_tb;
  import rnic_pkg::*;

  localparam int REQUESTERS = 9;

  `include "unit_checks.svh"

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    link_up = 1'b0;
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

  host_rx_router #(.REQUESTERS(REQUESTERS)) dut (.*);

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
  logic [23:0]  arb_queued_bytes;

  host_arbiter #(.SOURCES(2), .RETIRE_PORT(1)) arbiter (
    .clk, .rst,
    .src_valid (arb_src_valid), .src_ready (arb_src_ready), .src_data (arb_src_data),
    .src_sop (arb_src_sop), .src_eop (arb_src_eop), .src_poison (2'b00),
    .out_valid (arb_out_valid), .out_ready (1'b1), .out_data (arb_out_data),
    .out_sop (arb_out_sop), .out_eop (arb_out_eop), .out_poison (arb_out_poison),
    .link_up, .tx_bytes_sent (arb_sent), .credit_valid (1'b1), .credit_limit ({4{arb_credit}}),
    .credit_wait (), .arb_passed_count, .queued_bytes (arb_queued_bytes)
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
  // Scoreboard
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] data;
    logic        sop;
    logic        eop;
  } beat_t;

  typedef struct packed {
    logic [3:0]  requester;
    logic [63:0] data;
    logic        sop;
    logic        eop;
  } routed_beat_t;

  // Completions leave in arrival order, so one queue serves every requester
  routed_beat_t expected [$];
  logic [18:0]  expected_inval [$];
  int           session = -1;
  int           routed = 0;
  int           dropped = 0;
  int           invalidates = 0;
  int           ready_percent = 70;
  int           inval_ready_percent = 60;
  int           stalled_requester = -1;

  initial begin
    declare_check("routing and content");
    declare_check("stale session dropped");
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
          if (req_cpl_sop)
            check(req_cpl_data[15] == 1'(session), "stale session dropped",
                  $sformatf("requester %0d got a completion with tag bit 15 %b, session %0d", requester,
                            req_cpl_data[15], session));
          if (expected.size() == 0) begin
            check(1'b0, "routing and content",
                  $sformatf("requester %0d got beat %h with nothing expected", requester, req_cpl_data));
          end else begin
            routed_beat_t want;
            want = expected.pop_front();
            check(requester == int'(want.requester) && req_cpl_data == want.data && req_cpl_sop == want.sop &&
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
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic send_beat(ref logic valid, ref logic [63:0] data, ref logic sop, ref logic eop,
                           ref logic ready, input logic [63:0] value, input bit first, input bit last);
    while ($urandom_range(99) < 20) @(negedge clk);
    valid = 1'b1; data = value; sop = first; eop = last;
    do @(posedge clk); while (!ready);
    @(negedge clk);
    valid = 1'b0; sop = 1'b0; eop = 1'b0;
  endtask

  // The first completion of a run finds the session bit, later ones are judged
  task automatic send_completion(input int requester, input bit session_bit);
    logic [63:0] beats [$];
    logic [12:0] length;
    logic [7:0]  tag;
    bit          pass;

    length = 13'($urandom_range(256, 1));
    tag = {session_bit, 4'(requester), 3'($urandom())};
    beats.push_back(make_header(PKT_CPLD, tag, length, 3'($urandom_range(1)), $urandom()));
    beats.push_back(64'h0);
    for (int beat = 0; beat < (int'(length) + 7) / 8; beat++)
      beats.push_back({$urandom(), $urandom()});

    if (session < 0) begin
      probing = 1'b1;
      foreach (beats[index])
        send_beat(cpl_valid, cpl_data, cpl_sop, cpl_eop, cpl_ready, beats[index], index == 0,
                  index == beats.size() - 1);
      repeat (400) @(negedge clk);
      session = routed_probe ? int'(session_bit) : int'(!session_bit);
      probing = 1'b0;
      return;
    end

    pass = (int'(session_bit) == session);
    if (pass) begin
      routed++;
      foreach (beats[index])
        expected.push_back('{4'(requester), beats[index], index == 0, index == beats.size() - 1});
    end else begin
      dropped++;
    end
    foreach (beats[index])
      send_beat(cpl_valid, cpl_data, cpl_sop, cpl_eop, cpl_ready, beats[index], index == 0,
                index == beats.size() - 1);
  endtask

  // Probe of the session bit
  bit probing = 1'b0;
  bit routed_probe = 1'b0;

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

  task automatic wait_drained(input int limit);
    int waited = 0;
    bit busy;
    do begin
      @(negedge clk);
      waited++;
      busy = (expected_inval.size() != 0 || expected.size() != 0);
    end while (busy && waited < limit);
  endtask

  // Completions from one period, with a fraction from the previous session
  task automatic traffic_period(input int packets);
    fork
      begin
        for (int packet = 0; packet < packets; packet++) begin
          bit stale;
          stale = ($urandom_range(99) < 25);
          send_completion($urandom_range(REQUESTERS - 1), stale ? !session[0] : session[0]);
        end
      end
      begin
        for (int packet = 0; packet < packets / 4; packet++) begin
          repeat ($urandom_range(20)) @(negedge clk);
          send_invalidate();
        end
      end
    join
    wait_drained(20000);
  endtask

  task automatic link_cycle();
    @(negedge clk);
    link_up = 1'b0;
    repeat ($urandom_range(40, 5)) @(negedge clk);
    link_up = 1'b1;
    if (session >= 0) session = 1 - session;
    repeat (3) @(negedge clk);
    arbiter_send(1, make_header(PKT_RETIRE, 8'd0, 13'd0, 3'd0, 32'd0));
    arbiter_send(0, make_header(PKT_MRD, 8'h00, 13'd64, 3'd0, 32'd0));
    repeat (10) @(negedge clk);
    check(arb_mrd_bit == session, "session bit agrees with arbiter",
          $sformatf("arbiter MRD bit 15 %0d, router session %0d", arb_mrd_bit, session));
  endtask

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

    send_completion(0, $urandom_range(1));
    wait_drained(2000);
    $display("session bit in the first link period: %0d", session);
    arbiter_send(1, make_header(PKT_RETIRE, 8'd0, 13'd0, 3'd0, 32'd0));
    arbiter_send(0, make_header(PKT_MRD, 8'h00, 13'd64, 3'd0, 32'd0));
    repeat (10) @(negedge clk);
    check(arb_mrd_bit == session, "session bit agrees with arbiter",
          $sformatf("arbiter MRD bit 15 %0d, router session %0d", arb_mrd_bit, session));

    for (int period = 0; period < periods; period++) begin
      case ($urandom_range(3))
        0: begin ready_percent = 100; inval_ready_percent = 100; stalled_requester = -1; end
        1: begin ready_percent = 30; inval_ready_percent = 20; stalled_requester = -1; end
        default: begin ready_percent = 70; inval_ready_percent = 60; stalled_requester = $urandom_range(REQUESTERS - 1); end
      endcase
      fork
        begin
          traffic_period($urandom_range(60, 10));
        end
        begin
          if (stalled_requester >= 0) begin
            repeat ($urandom_range(600, 100)) @(negedge clk);
            stalled_requester = -1;
          end
        end
      join
      link_cycle();
    end

    ready_percent = 100;
    inval_ready_percent = 100;
    stalled_requester = -1;
    wait_drained(20000);
    begin
      int left;
      left = expected_inval.size() + expected.size();
      check(left == 0, "everything delivered", $sformatf("%0d beats or invalidates never delivered", left));
    end
    check(dropped > 0, "stale session dropped", "no stale completion was sent");
    $display("completions routed %0d, dropped as stale %0d, invalidates %0d", routed, dropped, invalidates);
    finish_checks("host_rx_router");
  end

endmodule
