// =============================================================================
// tb_window_tests.svh : send window steps and checks of tb_top
// =============================================================================

  // ---------------------------------------------------------------------------
  // Node access
  // ---------------------------------------------------------------------------
  `define TB_NODE(P, STEP) \
    case (P) 0: phy0.STEP; 1: phy1.STEP; 2: phy2.STEP; 3: phy3.STEP; endcase
  `define TB_NODE_VALUE(P, NAME) ((P) == 0 ? phy0.NAME : (P) == 1 ? phy1.NAME : (P) == 2 ? phy2.NAME : phy3.NAME)

  function automatic int node_count(int port, string name);
    case (name)
      "taken":       return `TB_NODE_VALUE(port, frames_taken);
      "duplicates":  return `TB_NODE_VALUE(port, duplicates);
      "gaps":        return `TB_NODE_VALUE(port, gaps);
      "naks":        return `TB_NODE_VALUE(port, naks_sent_window);
      "dropped":     return `TB_NODE_VALUE(port, frames_dropped);
      "caught":      return `TB_NODE_VALUE(port, planted_caught);
      "probes":      return `TB_NODE_VALUE(port, probes_seen);
      "undelivered": return `TB_NODE_VALUE(port, sends_outstanding());
      default:       check(1'b0, $sformatf("no node count %s", name));
    endcase
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver state
  // ---------------------------------------------------------------------------
  typedef struct {
    send_record_t    record;
    int unsigned     lkey;
    longint unsigned local_va;
    bytes_t          payload;
    int              index;
  } staged_send_t;

  bit           window_port[4];
  bit           window_planted;
  int           window_caught;
  staged_send_t staged[4][$];
  realtime      posted_at[4][int];
  realtime      due_by[4][int];
  bit           dead_send[4][int];
  realtime      cq_seen_at[4][int];
  int           cq_watch[4];
  int           open_psn[4];
  int           taken_at_doorbell[4];
  real          bound_base_us;
  real          bound_frame_us;
  real          latency_sum_us[4];
  real          latency_max_us[4];
  int           latency_count[4];
  realtime      doorbell_at[4][int];
  int           completed_kind[4][int];
  realtime      completed_at[4][int];

  function automatic void window_fail(string what);
    if (window_planted) begin
      window_caught++;
      note($sformatf("planted input caught: %s", what));
    end else begin
      check(1'b0, what);
    end
  endfunction

  function automatic int frames_of(int length);
    return length <= MAX_FRAME_PAYLOAD ? 1 : (length + MAX_FRAME_PAYLOAD - 1) / MAX_FRAME_PAYLOAD;
  endfunction

  // completion entries are stamped as they land, not when the driver polls
  task automatic watch_completions(int port);
    longint unsigned cq_base;
    cq_base = CQ_AREA + 64'(port) * 64'h1_0000;
    cq_watch[port] = cq_consumer[port];
    forever begin
      longint unsigned at;
      #(50.0);
      at = cq_base + 64'((cq_watch[port] % RING_SIZE) * 16);
      if (mem_read64(at) != 0 || mem_read64(at + 8) != 0) begin
        cq_seen_at[port][cq_watch[port]] = $realtime;
        cq_watch[port]++;
      end
    end
  endtask

  task automatic enable_port(int port);
    if (window_port[port]) return;
    window_port[port] = 1'b1;
    `TB_NODE(port, window_checks = 1'b1)
    fork
      watch_completions(port);
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Posting
  // ---------------------------------------------------------------------------
  function automatic void stage_send(int port, int connection, int index, int length);
    staged_send_t    item;
    longint unsigned entry;
    longint unsigned pa;

    item.index    = index;
    item.lkey     = keys[index].key;
    item.local_va = next_va(index, length);
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      value = 8'($urandom);
      if (model.translate(item.lkey, item.local_va + i, pa)) host_mem[pa] = value;
      else value = 8'h00;
      item.payload.push_back(value);
    end
    item.record.wr_id      = next_wr_id[port];
    item.record.length     = length;
    item.record.signal     = 1'b1;
    item.record.connection = connection;
    item.record.rkey       = 32'h0000_1000 | index;
    item.record.remote_va  = 48'h5000_0000 + item.local_va;
    next_wr_id[port] = (next_wr_id[port] % 65535) + 1;

    entry = SQ_AREA + 64'(port) * 64'h1_0000 + 64'((sq_producer[port] % RING_SIZE) * 32);
    mem_write64(entry, item.local_va);
    mem_write64(entry + 8, {32'(length), item.lkey});
    mem_write64(entry + 16, item.record.remote_va);
    mem_write64(entry + 24, {16'(item.record.wr_id), 8'h02, 2'b00, 6'(connection), item.record.rkey});
    sq_producer[port]++;
    staged[port].push_back(item);
  endfunction

  // The DMA starts in the model at the doorbell, because the device fetches
  // the requests only then. A send whose key is dead by then must end in error.
  function automatic void window_ring_doorbell(int port);
    int frames;
    frames = 0;
    foreach (sends[port][i]) frames += frames_of(sends[port][i].length);
    while (staged[port].size() > 0) begin
      staged_send_t item;
      int           wr_id;
      item  = staged[port].pop_front();
      wr_id = item.record.wr_id;
      item.record.dma_id = model.dma_started(item.lkey, item.local_va, item.record.length, 1'b0, port);
      sends[port].push_back(item.record);
      frames += frames_of(item.record.length);
      posted_at[port][wr_id]   = $realtime;
      doorbell_at[port][wr_id] = $realtime;
      due_by[port][wr_id]      = bound_base_us > 0 ? $realtime + 1000.0 * (bound_base_us + bound_frame_us * frames) : -1.0;
      if (keys[item.index].live)
        node_expect(port, item.record.connection, item.record.rkey, item.record.remote_va, item.payload, 1'b0);
      else
        dead_send[port][wr_id] = 1'b1;
    end
    taken_at_doorbell[port] = node_count(port, "taken");
    bridge.reg_write(port_register(port, PORT_SQ_DOORBELL), 64'(sq_producer[port] & 16'hFFFF));
  endfunction

  // ---------------------------------------------------------------------------
  // Completion checks, called by the completion poll
  // ---------------------------------------------------------------------------
  function automatic void window_completion(int port, send_record_t record, int kind, int status, int count);
    realtime written;
    realtime acked;
    real     latency_us;
    int      bytes;
    bit      whole;
    int      index;
    if (!window_port[port]) return;
    index   = cq_consumer[port] - 1;
    written = cq_seen_at[port].exists(index) ? cq_seen_at[port][index] : $realtime;
    cq_seen_at[port].delete(index);
    completed_kind[port][record.wr_id] = kind;
    completed_at[port][record.wr_id]   = written;

    if (posted_at[port].exists(record.wr_id)) begin
      latency_us = (written - posted_at[port][record.wr_id]) / 1000.0;
      latency_sum_us[port] += latency_us;
      latency_count[port]++;
      if (latency_us > latency_max_us[port]) latency_max_us[port] = latency_us;
      if (verbosity > 0)
        note($sformatf("port %0d: send wr_id %0d of %0d bytes, kind %0d, completed %0.2f us after posting", port,
                       record.wr_id, record.length, kind, latency_us));
      if (due_by[port][record.wr_id] >= 0 && written > due_by[port][record.wr_id])
        window_fail($sformatf("port %0d: send wr_id %0d of %0d bytes completed %0.2f us after posting, %0.2f us late",
                              port, record.wr_id, record.length, latency_us,
                              (written - due_by[port][record.wr_id]) / 1000.0));
      posted_at[port].delete(record.wr_id);
      due_by[port].delete(record.wr_id);
    end

    if (dead_send[port].exists(record.wr_id)) begin
      dead_send[port].delete(record.wr_id);
      if (kind != 2)
        window_fail($sformatf("port %0d: send wr_id %0d on an invalidated key completed with kind %0d", port,
                              record.wr_id, kind));
      return;
    end

    case (port)
      0: whole = phy0.send_state(record.connection, record.rkey, record.remote_va, record.length, bytes, acked);
      1: whole = phy1.send_state(record.connection, record.rkey, record.remote_va, record.length, bytes, acked);
      2: whole = phy2.send_state(record.connection, record.rkey, record.remote_va, record.length, bytes, acked);
      3: whole = phy3.send_state(record.connection, record.rkey, record.remote_va, record.length, bytes, acked);
    endcase
    if (kind == 0 && (!whole || acked < 0 || acked >= written))
      window_fail($sformatf("port %0d: send wr_id %0d completed at %0.2f us with %0d of %0d bytes at the node, %s",
                            port, record.wr_id, written / 1000.0, bytes, record.length,
                            acked < 0 ? "last frame not acknowledged" :
                            $sformatf("acknowledged at %0.2f us", acked / 1000.0)));
    `TB_NODE(port, send_ended(record.connection, record.rkey, record.remote_va, record.length))
  endfunction

  // ---------------------------------------------------------------------------
  // End of a window case
  // ---------------------------------------------------------------------------
  task automatic window_idle(realtime timeout_ns);
    realtime start;
    int      undelivered;
    start = $realtime;
    do begin
      #(1000.0);
      undelivered = 0;
      for (int port = 0; port < 4; port++) if (window_port[port]) undelivered += node_count(port, "undelivered");
    end while ($realtime - start < timeout_ns && (sends_outstanding() > 0 || undelivered > 0 || !bridge.idle()));

    for (int port = 0; port < 4; port++) begin
      if (!window_port[port]) continue;
      $display("tb_top: window port %0d frames taken %0d, duplicates %0d, gaps %0d, NAKs %0d, dropped %0d, probes %0d, sends completed %0d, completion mean %0.1f us max %0.1f us",
               port, node_count(port, "taken"), node_count(port, "duplicates"), node_count(port, "gaps"),
               node_count(port, "naks"), node_count(port, "dropped"), node_count(port, "probes"), latency_count[port],
               latency_count[port] > 0 ? latency_sum_us[port] / latency_count[port] : 0.0, latency_max_us[port]);
      if (sends[port].size() > 0)
        window_fail($sformatf("port %0d: %0d sends without a completion, first wr_id %0d", port, sends[port].size(),
                              sends[port][0].wr_id));
      if (node_count(port, "undelivered") > 0)
        window_fail($sformatf("port %0d: %0d sends never delivered whole to the node", port,
                              node_count(port, "undelivered")));
    end
  endtask

  function automatic void expect_window(string what, string relation, int count);
    int total;
    total = 0;
    for (int port = 0; port < 4; port++) if (window_port[port]) total += node_count(port, what);
    case (relation)
      "exactly":  check(total == count, $sformatf("window: %0d %s at the nodes, expected exactly %0d", total, what, count));
      "at_least": check(total >= count, $sformatf("window: %0d %s at the nodes, expected at least %0d", total, what, count));
      "at_most":  check(total <= count, $sformatf("window: %0d %s at the nodes, expected at most %0d", total, what, count));
      default:    check(1'b0, $sformatf("window: unknown relation %s", relation));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Link and port drops
  // ---------------------------------------------------------------------------
  task automatic window_drop(string kind, int low_ns, int high_ns);
    realtime delay;
    delay = low_ns + ($urandom % (high_ns - low_ns + 1));
    #(delay);
    $display("tb_top: window %s drop at %0.2f us", kind, $realtime / 1000.0);
    case (kind)
      "retrain": bridge.request_retrain();
      "clock":   bridge.drop_link(10000);
      "marks":   bridge.link_down("training marks sent in mid-traffic");
      "phy_interrupt": begin
        for (int port = 0; port < 4; port++) `TB_NODE(port, int_n = 1'b0)
        #(10000.0);
        for (int port = 0; port < 4; port++) `TB_NODE(port, int_n = 1'b1)
      end
      default: check(1'b0, $sformatf("window: unknown drop %s", kind));
    endcase
  endtask

`ifndef TB_GATE_NETLIST
  // ---------------------------------------------------------------------------
  // Power-up state of the window head
  // ---------------------------------------------------------------------------
  // The head's connection register has no reset, so a random power-up value
  // is deposited inside the device ahead of the board reset. A random reset
  // of every register would also start the fence engine's checks before the
  // reset reaches them.
  `define TB_HEAD_CONN(P) dut.core.g_port[P].transport.transmit.head_conn

  task automatic random_head_state();
    logic [5:0] value[4];
    foreach (value[p]) value[p] = 6'($urandom);
    force `TB_HEAD_CONN(0) = value[0];
    force `TB_HEAD_CONN(1) = value[1];
    force `TB_HEAD_CONN(2) = value[2];
    force `TB_HEAD_CONN(3) = value[3];
    #(1.0);
    release `TB_HEAD_CONN(0);
    release `TB_HEAD_CONN(1);
    release `TB_HEAD_CONN(2);
    release `TB_HEAD_CONN(3);
    #(1.0);
    $display("tb_top: window head connections at power-up %0d %0d %0d %0d", `TB_HEAD_CONN(0), `TB_HEAD_CONN(1),
             `TB_HEAD_CONN(2), `TB_HEAD_CONN(3));
    check({`TB_HEAD_CONN(3), `TB_HEAD_CONN(2), `TB_HEAD_CONN(1), `TB_HEAD_CONN(0)} ==
          {value[3], value[2], value[1], value[0]}, "window: head connections not held after the deposit");
  endtask
`else
  task automatic random_head_state();
    check(1'b0, "window: no head register in the gate-level netlist");
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Line rate on every port, both directions
  // ---------------------------------------------------------------------------
  bit window_feeding;

  task automatic feed_sends(int port, int length);
    while (window_feeding) begin
      if (sends[port].size() <= RING_SIZE - 16) begin
        for (int i = 0; i < 8; i++) stage_send(port, CONNECTION, transmit_index[port], length);
        window_ring_doorbell(port);
      end else begin
        #(200.0);
      end
    end
  endtask

  task automatic feed_writes(int port, int length);
    while (window_feeding) begin
      if (`TB_NODE_VALUE(port, pending[CONNECTION].size()) < 4) random_write(port, CONNECTION, receive_index[port], length);
      else #(100.0);
    end
  endtask

  // Sends must reach line rate within one frame and 0.1 %, as in the rate runs.
  task automatic line_rate(int length, realtime warm_ns, realtime window_ns);
    int  taken_before[4];
    real data_out;
    real allowed;
    for (int port = 0; port < 4; port++) begin
      automatic int p = port;
      enable_port(p);
      `TB_NODE(p, window = 64)
      `TB_NODE(p, retransmit_ns = 200000)
    end
    window_feeding = 1'b1;
    for (int port = 0; port < 4; port++) begin
      automatic int p = port;
      fork
        feed_sends(p, length);
        feed_writes(p, length);
      join_none
    end
    #(warm_ns);
    for (int port = 0; port < 4; port++) taken_before[port] = node_count(port, "taken");
    #(window_ns);
    window_feeding = 1'b0;
    allowed = 0.999 - (length + 14 + TRANSPORT_HEADER_BYTES + 4 + 20) * 8.0 / window_ns;
    for (int port = 0; port < 4; port++) begin
      data_out = (node_count(port, "taken") - taken_before[port]) * (length + 14 + TRANSPORT_HEADER_BYTES + 4 + 20) *
                 8.0 / window_ns;
      $display("tb_top: window port %0d sends at %0.2f %% of line rate over %0.0f us", port, 100.0 * data_out,
               window_ns / 1000.0);
      check(data_out >= allowed, $sformatf("window: port %0d sends at %0.2f %% of line rate", port, 100.0 * data_out));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Outcome of one send
  // ---------------------------------------------------------------------------
  // The poll takes up to a microsecond to read an entry that has landed, so
  // the wait runs 2 us past the bound and the landing time is judged.
  task automatic window_outcome(int port, int wr_id, int kind, int bound_us, string path, int at);
    realtime limit;
    string   where;
    where = $sformatf("%s:%0d: port %0d send wr_id %0d", path, at, port, wr_id);
    if (!doorbell_at[port].exists(wr_id)) begin
      check(1'b0, $sformatf("%s was never posted", where));
      return;
    end
    limit = doorbell_at[port][wr_id] + 1000.0 * bound_us;
    while (!completed_kind[port].exists(wr_id) && $realtime < limit + 2000.0) #(100.0);
    if (!completed_kind[port].exists(wr_id)) begin
      check(1'b0, $sformatf("%s has no completion %0d us after its doorbell, expected kind %0d", where, bound_us,
                            kind));
      return;
    end
    $display("tb_top: %s completed with kind %0d %0.2f us after its doorbell", where, completed_kind[port][wr_id],
             (completed_at[port][wr_id] - doorbell_at[port][wr_id]) / 1000.0);
    check(completed_kind[port][wr_id] == kind,
          $sformatf("%s completed with kind %0d, expected kind %0d", where, completed_kind[port][wr_id], kind));
    check(completed_at[port][wr_id] <= limit,
          $sformatf("%s completed %0.2f us after its doorbell, bound %0d us", where,
                    (completed_at[port][wr_id] - doorbell_at[port][wr_id]) / 1000.0, bound_us));
  endtask

  // ---------------------------------------------------------------------------
  // Planted inputs, each of which a check must catch
  // ---------------------------------------------------------------------------
  function automatic bytes_t device_write_frame(int connection, int psn, int unsigned rkey, longint unsigned va,
                                                bytes_t payload);
    bytes_t      frame;
    int unsigned fcs;
    repeat (7) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    put_be(frame, node_mac(0), 6);
    put_be(frame, device_mac(0), 6);
    put_be(frame, ETHERTYPE_RNIC, 2);
    frame.push_back(OP_WRITE);
    frame.push_back(8'h00);
    put_be(frame, connection, 2);
    put_be(frame, psn, 4);
    put_be(frame, 0, 4);
    put_be(frame, rkey, 4);
    put_be(frame, va, 8);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 8 + 60) frame.push_back(8'h00);
    fcs = crc32(frame, 8, frame.size() - 8);
    put_le(frame, fcs, 4);
    return frame;
  endfunction

  // Probe as the device sends it, with byte AT of the frame set to VALUE
  function automatic bytes_t device_probe_frame(int connection, int psn, int at = -1, byte unsigned value = 0);
    bytes_t      frame;
    int unsigned fcs;
    repeat (7) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    put_be(frame, node_mac(0), 6);
    put_be(frame, device_mac(0), 6);
    put_be(frame, ETHERTYPE_RNIC, 2);
    frame.push_back(OP_WRITE);
    frame.push_back(8'h00);
    put_be(frame, connection, 2);
    frame.push_back(8'h01);
    put_be(frame, psn, 3);
    put_be(frame, 0, 4);
    put_be(frame, 0, 4);
    put_be(frame, 0, 8);
    repeat (30) frame.push_back(8'h00);
    if (at >= 0) frame[8 + at] = value;
    fcs = crc32(frame, 8, frame.size() - 8);
    put_le(frame, fcs, 4);
    return frame;
  endfunction

  function automatic int caught();
    return window_caught + phy0.planted_caught;
  endfunction

  function automatic void expect_caught(int mark, int count, string what);
    check(caught() - mark == count, $sformatf("window self-test: %s caught %0d times, expected %0d", what,
                                                caught() - mark, count));
  endfunction

  task automatic window_selftest();
    bytes_t       first;
    bytes_t       other;
    bytes_t       long_send;
    bytes_t       part;
    bytes_t       nak;
    send_record_t record;
    int           mark;
    int           connection;
    int           taken_before;
    int           naks_before;
    int           acks_before;
    int           queued_before;
    connection = 9;
    window_planted = 1'b1;
    phy0.planted   = 1'b1;
    phy0.no_resend = 1'b1;
    phy0.ack_after_min_ns = 5000.0;
    phy0.ack_after_max_ns = 5000.0;
    enable_port(0);
    phy0.window_open(connection, 100);
    first = random_payload(100);
    other = random_payload(100);
    phy0.expect_send(connection, 32'h1001, 48'h5000_0000, first, 1'b0);
    record.wr_id      = 7;
    record.length     = 100;
    record.connection = connection;
    record.rkey       = 32'h1001;
    record.remote_va  = 48'h5000_0000;

    // a good frame is taken without a finding
    mark = caught();
    phy0.device_frame(device_write_frame(connection, 100, 32'h1001, 48'h5000_0000, first));
    expect_caught(mark, 0, "a good frame");

    // completion mark the ACK of the last frame
    mark = caught();
    cq_consumer[0]++;
    window_completion(0, record, 0, 0, 100);
    expect_caught(mark, 1, "a completion ahead of the ACK");

    // psn resent with other data, which is also a duplicate under no_resend
    mark = caught();
    phy0.device_frame(device_write_frame(connection, 100, 32'h1001, 48'h5000_0100, other));
    expect_caught(mark, 2, "a psn resent with other data");

    // frame of a request that has ended, matching no send posted
    mark = caught();
    phy0.device_frame(device_write_frame(connection, 101, 32'h1001, 48'h5000_0000, first));
    expect_caught(mark, 2, "a frame of an ended request");

    // gap, answered with one NAK whose ack field lies 32 below its psn
    mark = caught();
    phy0.device_frame(device_write_frame(connection, 110, 32'h1001, 48'h5000_0200, first));
    phy0.device_frame(device_write_frame(connection, 111, 32'h1001, 48'h5000_0200, first));
    expect_caught(mark, 0, "a gap");
    if (phy0.wire_queue.size() > 0) nak = phy0.wire_queue[0].frame;
    check(phy0.naks_sent_window == 1 && nak.size() >= 26 && nak[14] == OP_NAK && get_be(nak, 18, 4) == 102 &&
          get_be(nak, 22, 4) == 32'h8000_0046,
          $sformatf("window self-test: %0d NAKs, the gap not answered by one NAK for psn 102 with ack field 0x80000046",
                    phy0.naks_sent_window));

    // bytes of a long send out of order
    long_send = random_payload(3000);
    phy0.expect_send(connection, 32'h1002, 48'h5001_0000, long_send, 1'b0);
    part.delete();
    for (int i = 0; i < MAX_FRAME_PAYLOAD; i++) part.push_back(long_send[MAX_FRAME_PAYLOAD + i]);
    mark = caught();
    phy0.device_frame(device_write_frame(connection, 102, 32'h1002, 48'h5001_0000 + MAX_FRAME_PAYLOAD, part));
    expect_caught(mark, 1, "a frame out of its send's order");

    // completion past its bound, and a send on a dead key completed normally
    mark = caught();
    record.wr_id = 8;
    posted_at[0][8] = $realtime - 50000.0;
    due_by[0][8]    = $realtime - 10000.0;
    dead_send[0][8] = 1'b1;
    cq_consumer[0]++;
    window_completion(0, record, 0, 0, 100);
    expect_caught(mark, 2, "a late completion on a dead key");

    // a send never delivered and never completed
    mark = caught();
    sends[0].push_back(record);
    window_idle(2000.0);
    void'(sends[0].pop_front());
    expect_caught(mark, 2, "a send never delivered or completed");

    // good probes, expected psn 103: cut, never taken or acked, one NAK for the gap
    mark          = caught();
    taken_before  = phy0.frames_taken;
    naks_before   = phy0.naks_sent_window;
    acks_before   = phy0.acks_due.size();
    phy0.drop_after[connection] = 0;
    phy0.device_frame(device_probe_frame(connection, 103));
    phy0.device_frame(device_probe_frame(connection, 105));
    phy0.device_frame(device_probe_frame(connection, 106));
    expect_caught(mark, 0, "good probes");
    nak.delete();
    if (phy0.wire_queue.size() > 0) nak = phy0.wire_queue[0].frame;
    check(phy0.probes_seen == 3 && phy0.frames_taken == taken_before && phy0.acks_due.size() == acks_before &&
          phy0.naks_sent_window == naks_before + 1 && phy0.expected_psn[connection] == 103 &&
          phy0.drop_after[connection] == 0 && nak.size() >= 26 && nak[14] == OP_NAK && get_be(nak, 18, 4) == 103,
          $sformatf("window self-test: after 3 probes %0d seen, %0d taken, %0d NAKs, expected psn %0d, drop_after %0d",
                    phy0.probes_seen, phy0.frames_taken - taken_before, phy0.naks_sent_window - naks_before,
                    phy0.expected_psn[connection], phy0.drop_after[connection]));
    phy0.drop_after[connection] = -1;

    // malformed probes, and pad 2 in a probe-sized frame
    mark = caught();
    phy0.device_frame(device_probe_frame(connection, 103, 40, 8'h5A));
    expect_caught(mark, 1, "a probe with a payload byte set");
    mark = caught();
    phy0.device_frame(device_probe_frame(connection, 102));
    expect_caught(mark, 1, "a probe behind the expected psn");
    mark = caught();
    phy0.device_frame(device_probe_frame(connection, 103, 15, 8'h02));
    phy0.device_frame(device_probe_frame(connection, 103, 25, 8'h67));
    phy0.device_frame(device_probe_frame(connection, 103, 29, 8'h01));
    phy0.device_frame(device_probe_frame(connection, 103, 37, 8'h40));
    phy0.device_frame(device_probe_frame(connection, 103, 18, 8'h02));
    expect_caught(mark, 5, "probes with flags, ack field, rkey or va set, or pad 2");

    // the same without the window checks
    phy0.window_checks = 1'b0;
    mark = caught();
    phy0.device_frame(device_probe_frame(connection, 103, 67, 8'h01));
    phy0.device_frame(device_probe_frame(connection, 101));
    expect_caught(mark, 2, "probes malformed or behind, window checks off");
    phy0.nak_open[connection] = 1'b0;
    queued_before = phy0.wire_queue.size();
    phy0.device_frame(device_probe_frame(connection, 107));
    phy0.device_frame(device_probe_frame(connection, 108));
    nak.delete();
    if (phy0.wire_queue.size() > 0) nak = phy0.wire_queue[phy0.wire_queue.size() - 1].frame;
    check(phy0.wire_queue.size() == queued_before + 1 && nak.size() >= 26 && nak[14] == OP_NAK &&
          get_be(nak, 18, 4) == 103 && phy0.expected_psn[connection] == 103,
          $sformatf("window self-test: %0d frames queued for 2 probes over a gap, window checks off",
                    phy0.wire_queue.size() - queued_before));
    phy0.window_checks = 1'b1;

    phy0.wire_queue.delete();
    phy0.expected_sends.delete();
    $display("tb_top: window self-test, %0d planted inputs caught", caught());
  endtask

  // ---------------------------------------------------------------------------
  // Trace steps
  // ---------------------------------------------------------------------------
  task automatic window_step(string line, string path, int at, output bit known);
    string           command;
    string           word;
    string           relation;
    int              a, b, c, d, e;
    longint unsigned value;
    known = 1'b1;
    a = 0; b = 0; c = 0; d = 0; e = 0; word = "";
    void'($sscanf(line, "%s", command));
    case (command)
      // window_checks PORT ACK_MIN_NS ACK_MAX_NS
      "window_checks": begin
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        enable_port(a);
        `TB_NODE(a, ack_after_min_ns = b)
        `TB_NODE(a, ack_after_max_ns = c)
      end
      // window_knob PORT no_resend|ack_ns|drop_after VALUE [CONNECTION]
      "window_knob": begin
        void'($sscanf(line, "%s %d %s %d %d", command, a, word, b, c));
        case (word)
          "no_resend":  `TB_NODE(a, no_resend = b[0])
          "ack_ns":     `TB_NODE(a, ack_after_ns[c] = b)
          "drop_after": `TB_NODE(a, drop_after[c] = b)
          default: check(1'b0, $sformatf("%s:%0d: unknown knob %s", path, at, word));
        endcase
      end
      // window_open PORT CONNECTION random|behind DISTANCE|PSN
      "window_open": begin
        void'($sscanf(line, "%s %d %d %s %d", command, a, b, word, c));
        if (word == "random") c = $urandom & 24'hFFFFFF;
        else if (word == "behind") c = (open_psn[a] - c) & 24'hFFFFFF;
        else void'($sscanf(word, "%d", c));
        open_psn[a] = c;
        bridge.reg_write(port_register(a, PORT_CONN_CTRL), 64'(b) | 64'h40 | (64'(c) << 8));
        read_register(port_register(a, PORT_MAC), value);
        check(value == device_mac(a), $sformatf("%s:%0d: PORT_MAC 0x%012h read after CONN_CTRL", path, at, value));
        `TB_NODE(a, window_open(b, c))
        $display("tb_top: window port %0d connection %0d opened at psn 0x%06h", a, b, c);
      end
      // window_sends PORT CONNECTION INDEX COUNT MIN MAX
      "window_sends": begin
        void'($sscanf(line, "%s %d %d %d %d %d %d", command, a, b, c, d, e, value));
        for (int i = 0; i < d; i++) stage_send(a, b, c, pick(e, value));
      end
      "window_doorbell": begin void'($sscanf(line, "%s %d", command, a)); window_ring_doorbell(a); end
      // window_bound BASE_US FRAME_US: completion within BASE plus FRAME per frame queued on the port
      "window_bound": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        bound_base_us  = a;
        bound_frame_us = b / 1000.0;
      end
      "window_inval": begin
        // EPOCH counts the invalidate within three cycles of its write slot
        realtime start;
        void'($sscanf(line, "%s %d", command, a));
        void'(invalidate_key(a));
        start = $realtime;
        do read_register(REG_EPOCH, value);
        while (value[31:0] != model.epoch_expected() && $realtime - start < 50000.0);
        check(value[31:0] == model.epoch_expected(), $sformatf("%s:%0d: EPOCH %0d after the invalidate", path, at, value));
      end
      // window_wait_taken PORT COUNT TIMEOUT_US: frames taken since the last doorbell
      "window_wait_taken": begin
        realtime start;
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        start = $realtime;
        while (node_count(a, "taken") - taken_at_doorbell[a] < b && $realtime - start < 1000.0 * c) #(100.0);
        check(node_count(a, "taken") - taken_at_doorbell[a] >= b,
              $sformatf("%s:%0d: port %0d node took %0d frames since the doorbell, waited for %0d", path, at, a,
                        node_count(a, "taken") - taken_at_doorbell[a], b));
      end
      // window_wait_dropped PORT COUNT TIMEOUT_US: frames the node has dropped in all
      "window_wait_dropped": begin
        realtime start;
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        start = $realtime;
        while (node_count(a, "dropped") < b && $realtime - start < 1000.0 * c) #(10.0);
        check(node_count(a, "dropped") >= b, $sformatf("%s:%0d: port %0d node dropped %0d frames, waited for %0d", path,
                                                       at, a, node_count(a, "dropped"), b));
      end
      // window_completes PORT WR_ID normal|error BOUND_US: kind 0 or 2 within BOUND_US of the doorbell
      "window_completes": begin
        void'($sscanf(line, "%s %d %d %s %d", command, a, b, word, c));
        if (word == "normal" || word == "error") window_outcome(a, b, word == "error" ? 2 : 0, c, path, at);
        else check(1'b0, $sformatf("%s:%0d: unknown outcome %s", path, at, word));
      end
      // window_drop retrain|clock|marks|phy_interrupt LOW_NS HIGH_NS
      "window_drop": begin
        void'($sscanf(line, "%s %s %d %d", command, word, a, b));
        fork
          window_drop(word, a, b);
        join_none
      end
      "window_idle": begin void'($sscanf(line, "%s %d", command, a)); window_idle(1000.0 * a); end
      // window_expect NAME at_most|exactly COUNT
      "window_expect": begin
        void'($sscanf(line, "%s %s %s %d", command, word, relation, a));
        expect_window(word, relation, a);
      end
      // window_line PAYLOAD WARM_US WINDOW_US
      "window_line": begin
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        line_rate(a, 1000.0 * b, 1000.0 * c);
      end
      "window_power_up": random_head_state();
      "window_selftest": window_selftest();
      default: known = 1'b0;
    endcase
  endtask
