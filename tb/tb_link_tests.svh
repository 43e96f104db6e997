// =============================================================================
// tb_link_tests.svh : host link session steps and checks for traces
// =============================================================================

  // ---------------------------------------------------------------------------
  // Device drops seen inside the core
  // ---------------------------------------------------------------------------
  bit      device_drop_seen;
  bit      device_drop_clock;
  realtime device_drop_at;

`ifndef TB_GATE_NETLIST
  always @(posedge dut.core.clk)
    if (dut.core.link_down) begin
      device_drop_seen  = 1'b1;
      device_drop_clock = dut.core.link.link.clock_lost;
      device_drop_at    = $realtime;
    end
`endif

  // ---------------------------------------------------------------------------
  // Burst of invalidates and register writes
  // ---------------------------------------------------------------------------
  // PORT_PEER of port 0 takes a new value on every write, so a read of it
  // names the last write the device executed.
  int              burst_count;
  longint unsigned burst_epoch;
  longint unsigned burst_peer;
  longint unsigned peer_written;
  realtime         stop_began;
  int              stop_session;

  task automatic link_burst(realtime span, int gap_low, int gap_high);
    realtime start;
    int      invalidates;
    int      writes;
    int      gap;
    read_register(REG_EPOCH, burst_epoch);
    burst_peer = peer_written;
    bridge.session_sent.delete();
    invalidates = 0;
    writes      = 0;
    start       = $realtime;
    forever begin
      if ($urandom % 2 == 0) begin
        void'(invalidate_key(1200 + burst_count % 800));
        invalidates++;
      end else begin
        peer_written = 48'h02_00_AA_00_00_00 | 48'(burst_count & 16'hFFFF);
        bridge.reg_write(port_register(0, PORT_PEER), peer_written);
        writes++;
      end
      burst_count++;
      gap = pick(gap_low, gap_high);
      if ($realtime - start + gap > span) break;
      #(1.0 * gap);
    end
    $display("tb_top: burst of %0d INVAL and %0d REGWR over %0.0f ns, session %0d", invalidates, writes, span,
             bridge.session);
  endtask

  // The bridge stays up through the stop until the device's drop reaches it
  task automatic wait_next_session(string where);
    realtime start;
    start = $realtime;
    while (!(bridge.session > stop_session && bridge.state == bridge.LINK_UP) && $realtime - start < 300000.0)
      #(100.0);
    check(bridge.session > stop_session && bridge.state == bridge.LINK_UP,
          $sformatf("%s: no new link session within 300 us of the stop", where));
    bridge.framing_loss_expected = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // DONE of the device against what it executed
  // ---------------------------------------------------------------------------
  // The reads at the head of the new session go ahead of every resent packet,
  // so EPOCH counts the INVALs and PORT_PEER names the REGWR that the device
  // took in the old session. Together they fix the last sequence number it
  // accepted, within the packets of the burst.
  task automatic done_check(string path, int at);
    longint unsigned peer;
    longint unsigned epoch;
    realtime         start;
    int              taken;
    int              sent;
    int              low;
    int              high;
    int              peer_at;
    int              count;
    bit              done;
    string           where;

    where = $sformatf("%s:%0d: session %0d", path, at, stop_session);
    wait_next_session(where);
    if (bridge.session != stop_session + 1 || bridge.old_sent.size() == 0) begin
      check(1'b0, $sformatf("%s: %0d retrains and %0d packets of the burst sent before the stop, expected one and some",
                            where, bridge.session - stop_session, bridge.old_sent.size()));
      return;
    end
    start = $realtime;
    while (!(bridge.register_done.exists(bridge.head_tag[0]) && bridge.register_done.exists(bridge.head_tag[1])) &&
           $realtime - start < 50000.0) #(100.0);
    if (!(bridge.register_done.exists(bridge.head_tag[0]) && bridge.register_done.exists(bridge.head_tag[1]))) begin
      check(1'b0, $sformatf("%s: no answer to the reads at the head of the next session", where));
      return;
    end
    peer  = bridge.register_data[bridge.head_tag[0]];
    epoch = bridge.register_data[bridge.head_tag[1]];
    taken = int'(epoch[31:0] - burst_epoch[31:0]);

    // bounds of the last packet taken, from the burst's own log
    sent    = 0;
    peer_at = -1;
    low     = bridge.old_sent[0].seq - 1;
    high    = bridge.old_sent[$].seq;
    foreach (bridge.old_sent[i]) begin
      if (bridge.old_sent[i].packet_type == PKT_INVAL) begin
        sent++;
        if (sent <= taken && bridge.old_sent[i].seq > low) low = bridge.old_sent[i].seq;
        if (sent == taken + 1 && bridge.old_sent[i].seq - 1 < high) high = bridge.old_sent[i].seq - 1;
      end
      if (bridge.old_sent[i].packet_type == PKT_REGWR && bridge.old_sent[i].data == peer) begin
        peer_at = i;
        if (bridge.old_sent[i].seq > low) low = bridge.old_sent[i].seq;
      end
    end
    for (int i = peer_at + 1; i < bridge.old_sent.size(); i++)
      if (bridge.old_sent[i].packet_type == PKT_REGWR) begin
        if (bridge.old_sent[i].seq - 1 < high) high = bridge.old_sent[i].seq - 1;
        break;
      end

    $display("tb_top: %s: DONE %0d, acknowledged through %0d, taken through %0d to %0d (%0d of %0d INVALs, PORT_PEER 0x%012h)",
             where, bridge.old_done, bridge.old_acked, low, high, taken, sent, peer);
    check(taken >= 0 && taken <= sent,
          $sformatf("%s: EPOCH %0d at the head of the next session, %0d before the burst and %0d INVALs sent in it",
                    where, epoch[31:0], burst_epoch[31:0], sent));
    check(peer_at >= 0 || peer == burst_peer,
          $sformatf("%s: PORT_PEER 0x%012h at the head of the next session matches no write sent", where, peer));
    check(low <= high, $sformatf("%s: the INVALs and REGWRs taken are not a prefix of the session", where));
    check(bridge.old_done >= low && bridge.old_done <= high,
          $sformatf("%s: DONE reports seq %0d, the device had taken through seq %0d (%0d of %0d INVALs, the REGWR of PORT_PEER 0x%012h)",
                    where, bridge.old_done, low, taken, sent, peer));
    // the bridge resends what its replay buffer still holds after the DONE
    count = 0;
    foreach (bridge.old_sent[i])
      if (bridge.old_sent[i].seq > bridge.old_done && bridge.old_sent[i].seq > bridge.old_acked &&
          bridge.old_sent[i].seq <= low) count++;
    check(count == 0, $sformatf("%s: %0d packets that the device executed are resent after its DONE of %0d", where,
                                count, bridge.old_done));

    // R first, then every packet once
    check(bridge.first_retire.exists(bridge.session) && bridge.first_retire[bridge.session] == epoch[31:0] - 1,
          $sformatf("%s: first RETIRE of the next session carries 0x%08h, EPOCH at its head %0d", where,
                    bridge.first_retire.exists(bridge.session) ? bridge.first_retire[bridge.session] : 64'hFFFF_FFFF,
                    epoch[31:0]));
    if (model.epoch_expected() > 0) wait_retired(model.epoch_expected() - 1, 100000, done);
    wait_until_idle(100000);
    read_register(REG_EPOCH, epoch);
    read_register(port_register(0, PORT_PEER), peer);
    check(epoch[31:0] == model.epoch_expected(),
          $sformatf("%s: EPOCH %0d after the resends, %0d INVALs sent", where, epoch[31:0], model.epoch_expected()));
    check(bridge.retired_valid && bridge.last_retired[31:0] == model.epoch_expected() - 1,
          $sformatf("%s: last RETIRE carries 0x%08h after %0d INVALs sent", where, bridge.last_retired[31:0],
                    model.epoch_expected()));
    check(peer == peer_written, $sformatf("%s: PORT_PEER 0x%012h after the resends, 0x%012h written last", where, peer,
                                          peer_written));
  endtask

  // ---------------------------------------------------------------------------
  // RETRAIN after the device's own drop
  // ---------------------------------------------------------------------------
  task automatic retrain_check(string path, int at);
    wait_next_session($sformatf("%s:%0d", path, at));
`ifdef TB_GATE_NETLIST
    check(1'b0, "no link probe in the gate-level build");
`else
    check(device_drop_seen && device_drop_clock && device_drop_at >= stop_began,
          $sformatf("%s:%0d: the device did not drop the link on its receive clock heartbeat during the stop", path, at));
    $display("tb_top: %s:%0d: device dropped %0.0f ns into the stop, the bridge went down %0.0f ns into it on: %s",
             path, at, device_drop_at - stop_began, bridge.down_at - stop_began, bridge.down_reason);
    check(bridge.down_at >= stop_began && bridge.down_reason == "RETRAIN frame from the device",
          $sformatf("%s:%0d: no RETRAIN from the device after its heartbeat drop, the bridge went down on: %s",
                    path, at, bridge.down_reason));
`endif
  endtask

  // ---------------------------------------------------------------------------
  // Board and domain resets
  // ---------------------------------------------------------------------------
  task automatic reset_device(string kind, string path, int at);
    realtime start;
    bridge.framing_loss_expected = 1'b1;
    if (kind == "board") board_reset();
    else domain_reset(kind, 2000.0);
    start = $realtime;
    while (bridge.state == bridge.LINK_UP && $realtime - start < 50000.0) #(100.0);
    check(bridge.state != bridge.LINK_UP, $sformatf("%s:%0d: the host link stayed up through the %s reset", path, at,
                                                    kind));
    model.core_reset();
    bridge.forget_requests();
    wait_link_up(300000 * BRING_UP_SCALE);
    bridge.framing_loss_expected = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Registration cut off by a drop from the host
  // ---------------------------------------------------------------------------
  // A registration that failed was running at the drop, so no read of its
  // page list may come later. One that completed started after the drop, so
  // its reads cannot fall on both sides of it.
  int cut_outcomes[2];

  task automatic register_cut(int index, int base, int pages, realtime delay, string kind, string path, int at);
    bit              ok;
    int              drop_session;
    int              old_reads;
    int              new_reads;
    int              first;
    longint unsigned list;
    fork
      register_region(index, 48'h3000_0000 + 48'h10_0000 * index, 1'b1, 1'b1, base, pages, ok);
      begin
        #(delay);
        drop_session = bridge.session;
        bridge.host_drop(kind);
      end
    join
    wait_link_up(300000);
    cut_outcomes[ok]++;

    list   = LIST_AREA + longint'(index) * 4096;
    old_reads = 0;
    new_reads = 0;
    first  = -1;
    foreach (bridge.reads_seen[i])
      if (bridge.reads_seen[i].address < list + 8 * pages && bridge.reads_seen[i].address + bridge.reads_seen[i].length > list) begin
        if (bridge.reads_seen[i].session <= drop_session) old_reads++;
        else new_reads++;
        if (bridge.reads_seen[i].session > drop_session && first < 0) first = i;
      end
    $display("tb_top: %s:%0d: index %0d, %0d pages, %s %0.0f ns after REG_GO was queued: %s, page list reads %0d before and %0d after the drop",
             path, at, index, pages, kind, delay, ok ? "done" : "failed", old_reads, new_reads);
    if (first >= 0)
      check(ok ? old_reads == 0 : 1'b0,
            $sformatf("%s:%0d: registration of index %0d %s, with a %sMRD of its page list in session %0d (tag 0x%02h, %0d bytes at 0x%012h, %0.0f ns into the session) after %0d reads in session %0d",
                      path, at, index, ok ? "done" : "failed", bridge.reads_seen[first].poisoned ? "poisoned " : "",
                      bridge.reads_seen[first].session, bridge.reads_seen[first].tag, bridge.reads_seen[first].length,
                      bridge.reads_seen[first].address, bridge.reads_seen[first].into_session, old_reads, drop_session));

    // the device keeps sending DONE symbols for 2 us after link up
    #(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Retire bound of one invalidate, at the pins
  // ---------------------------------------------------------------------------
  // No DMA is live, so the bound runs from the end of the INVAL frame on the
  // wire to the end of the RETIRE that covers it.
  task automatic inval_bound(int index, realtime limit, string path, int at);
    int unsigned epoch;
    realtime     queued;
    realtime     issued;
    realtime     start;
    bit          seen;
    queued = $realtime;
    epoch  = invalidate_key(index);
    while (!(bridge.inval_sent_at.exists(index) && bridge.inval_sent_at[index] >= queued) && $realtime - queued < 10000.0)
      #(1.0);
    if (!(bridge.inval_sent_at.exists(index) && bridge.inval_sent_at[index] >= queued)) begin
      check(1'b0, $sformatf("%s:%0d: the INVAL of index %0d never left the bridge", path, at, index));
      return;
    end
    issued = bridge.inval_sent_at[index] + 32.0;
    start  = $realtime;
    seen   = 1'b0;
    while (!seen && $realtime - start < 100000.0) begin
      #(1.0);
      seen = bridge.retired_valid && bridge.last_retired[31:0] != 32'hFFFF_FFFF &&
             32'(bridge.last_retired[31:0] - epoch) < 32'h8000_0000;
    end
    $display("tb_top: %s:%0d: INVAL of index %0d, epoch %0d, RETIRE at the pins %0.0f ns after the INVAL frame", path,
             at, index, epoch, $realtime - issued);
    check(seen && $realtime - issued <= limit,
          $sformatf("%s:%0d: INVAL of index %0d retired %0.0f ns after it reached the device, limit %0.0f ns", path, at,
                    index, seen ? $realtime - issued : -1.0, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Registration left running behind the trace
  // ---------------------------------------------------------------------------
  bit background_registration;

  task automatic register_behind(int index, bit right_read, bit right_write, int base, int pages);
    bit ok;
    background_registration = 1'b1;
    register_region(index, 48'h3000_0000 + 48'h10_0000 * index, right_read, right_write, base, pages, ok);
    $display("tb_top: registration of index %0d, %0d pages, begun behind the trace: %s", index, pages,
             ok ? "done" : "failed");
    background_registration = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Held read answers
  // ---------------------------------------------------------------------------
  int held_requester;

  task automatic held_answers_check(int count, string path, int at);
    realtime start;
    start = $realtime;
    while ((bridge.answers_released < bridge.answers_held || bridge.answers_waiting(held_requester) > 0) &&
           $realtime - start < 50000.0) #(100.0);
    $display("tb_top: %s:%0d: requester %0d, %0d reads held in session %0d, %0d completions sent in session %0d, %0.0f ns into it",
             path, at, held_requester, bridge.reads_held, bridge.hold_session, bridge.answers_released,
             bridge.release_session, bridge.released_at);
    check(bridge.answers_held == count,
          $sformatf("%s:%0d: %0d completions of requester %0d held, expected %0d", path, at, bridge.answers_held,
                    held_requester, count));
    check(bridge.answers_released == bridge.answers_held && bridge.release_session >= bridge.hold_release,
          $sformatf("%s:%0d: %0d of %0d held completions released by session %0d, due from session %0d", path, at,
                    bridge.answers_released, bridge.answers_held, bridge.session, bridge.hold_release));
    check(bridge.answers_waiting(held_requester) == 0,
          $sformatf("%s:%0d: %0d completions of requester %0d still wait to be sent", path, at,
                    bridge.answers_waiting(held_requester), held_requester));
  endtask

  // ---------------------------------------------------------------------------
  // Trace steps
  // ---------------------------------------------------------------------------
  task automatic link_trace_step(string line, string path, int at, int pass, output bit known);
    string           command;
    string           word;
    int              a, b, c, d, e;
    longint unsigned value;
    longint unsigned data;
    known = 1'b1;
    a = 0; b = 0; c = 0; d = 0; e = 0; word = "";
    void'($sscanf(line, "%s", command));
    case (command)
      "link_checks": begin
        bridge.session_checks = 1'b1;
        bridge.head_reads     = 1'b1;
        bridge.stale_checks   = 1'b1;
        peer_written          = node_mac(0);
      end
      "link_knob": begin
        void'($sscanf(line, "%s %s %d", command, word, a));
        if (word == "done_offset") bridge.peer_done_offset = a;
        else check(1'b0, $sformatf("%s:%0d: unknown link knob '%s'", path, at, word));
      end

      // burst BASE STEP GAP_LOW GAP_HIGH: BASE plus STEP ns for each pass of the loop
      "burst": begin
        void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
        link_burst(1.0 * a + 1.0 * b * pass, c, d);
      end
      "hrx_stop": begin
        // hrx_stop NS BASE STEP [tolerate]: the stop starts BASE plus STEP ns per
        // pass after the bridge's last frame, and tolerate takes bytes outside a
        // frame as the drop
        void'($sscanf(line, "%s %d %d %d %s", command, a, b, c, word));
        while (bridge.tx_pending.size() > 0 || bridge.tx_bytes.size() > 0) #(1.0);
        #(1.0 * b + 1.0 * c * pass);
        stop_began       = $realtime;
        stop_session     = bridge.session;
        device_drop_seen = 1'b0;
        if (word == "tolerate") bridge.framing_loss_expected = 1'b1;
        fork bridge.pause_clock(1.0 * a); join_none
        #(10.0);
      end
      "done_check":    done_check(path, at);
      "retrain_check": retrain_check(path, at);

      "reg_expect": begin
        // reg_expect ADDRESS VALUE, both hex
        void'($sscanf(line, "%s %h %h", command, a, value));
        read_register(16'(a), data);
        check(data == value, $sformatf("%s:%0d: register 0x%04h reads 0x%016h, expected 0x%016h", path, at, a, data,
                                       value));
      end
      "reset_device": begin
        void'($sscanf(line, "%s %s", command, word));
        reset_device(word, path, at);
      end

      // register_cut INDEX BASE START STEP KIND: one registration per pass,
      // the drop START plus STEP ns per pass after it is queued
      "register_cut": begin
        void'($sscanf(line, "%s %d %d %d %d %s", command, a, b, c, d, word));
        register_cut(a + pass, b + 64 * pass, 20 + pass * 13 % 41, 1.0 * c + 1.0 * d * pass, word, path, at);
      end
      "cut_outcomes": begin
        $display("tb_top: %s: registrations cut %0d done, %0d failed, %0d stale packets", path, cut_outcomes[1],
                 cut_outcomes[0], bridge.stale_packets);
        check(cut_outcomes[0] > 0, $sformatf("%s:%0d: no registration was cut off by a drop", path, at));
      end
      // hold_answers REQUESTER RISES: the requester's reads taken in this session
      // are answered after RISES link rises
      "hold_answers": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        held_requester = a;
        bridge.hold_reads(a, b);
      end
      // wait_reads_held READS TIMEOUT_US
      "wait_reads_held": begin
        realtime start;
        void'($sscanf(line, "%s %d %d", command, a, b));
        start = $realtime;
        while (bridge.reads_held < a && $realtime - start < 1000.0 * b) #(10.0);
        check(bridge.reads_held >= a, $sformatf("%s:%0d: %0d reads of requester %0d held, waited for %0d", path, at,
                                                bridge.reads_held, held_requester, a));
      end
      "held_answers_sent": begin void'($sscanf(line, "%s %d", command, a)); held_answers_check(a, path, at); end
      // host_drop retrain|marks
      "host_drop": begin
        void'($sscanf(line, "%s %s", command, word));
        if (word == "retrain" || word == "marks") bridge.host_drop(word);
        else check(1'b0, $sformatf("%s:%0d: unknown host drop %s", path, at, word));
      end
      // link_rise NS: NS after the next rise of the host link, taken at the
      // device's first STATE frame, because the device comes up after the bridge
      "link_rise": begin
        realtime start;
        int      target;
        void'($sscanf(line, "%s %d", command, a));
        target = bridge.session + 1;
        start  = $realtime;
        while (!(bridge.session >= target && bridge.state == bridge.LINK_UP && bridge.peer_states > 0) &&
               $realtime - start < 300000.0) #(8.0);
        check(bridge.session >= target && bridge.state == bridge.LINK_UP && bridge.peer_states > 0,
              $sformatf("%s:%0d: host link not up again within 300 us", path, at));
        #(1.0 * a);
      end
      // register_begin INDEX RIGHTS BASE PAGES: REG_GO, its result read behind the trace
      "register_begin": begin
        void'($sscanf(line, "%s %d %s %d %d", command, a, word, b, c));
        fork
          register_behind(a, word == "r" || word == "rw", word == "w" || word == "rw", b, c);
        join_none
        #(1.0);
      end
      "register_end": begin
        realtime start;
        start = $realtime;
        while (background_registration && $realtime - start < 500000.0) #(100.0);
        check(!background_registration, $sformatf("%s:%0d: the registration begun behind the trace never ended", path,
                                                  at));
      end
      "inval_bound": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        inval_bound(a, 1.0 * b, path, at);
      end
      default: known = 1'b0;
    endcase
  endtask
