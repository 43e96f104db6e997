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
      "replies":     return `TB_NODE_VALUE(port, replies_sent);
      "lost":        return `TB_NODE_VALUE(port, answers_lost);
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
      $display("tb_top: window port %0d frames taken %0d, duplicates %0d, gaps %0d, NAKs %0d, dropped %0d, probes %0d, replies %0d, answers lost %0d, sends completed %0d, completion mean %0.1f us max %0.1f us",
               port, node_count(port, "taken"), node_count(port, "duplicates"), node_count(port, "gaps"),
               node_count(port, "naks"), node_count(port, "dropped"), node_count(port, "probes"),
               node_count(port, "replies"), node_count(port, "lost"), latency_count[port],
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
  task automatic window_outcome(int port, int wr_id, int kind, int bound_us, int from_wr_id, string path, int at);
    realtime limit;
    string   where;
    string   origin;
    where  = $sformatf("%s:%0d: port %0d send wr_id %0d", path, at, port, wr_id);
    origin = from_wr_id == wr_id ? "its doorbell" : $sformatf("the doorbell of wr_id %0d", from_wr_id);
    if (!doorbell_at[port].exists(wr_id) || !doorbell_at[port].exists(from_wr_id)) begin
      check(1'b0, $sformatf("%s or wr_id %0d was never posted", where, from_wr_id));
      return;
    end
    limit = doorbell_at[port][from_wr_id] + 1000.0 * bound_us;
    while (!completed_kind[port].exists(wr_id) && $realtime < limit + 2000.0) #(100.0);
    if (!completed_kind[port].exists(wr_id)) begin
      check(1'b0, $sformatf("%s has no completion %0d us after %s, expected kind %0d", where, bound_us, origin,
                            kind));
      return;
    end
    $display("tb_top: %s completed with kind %0d %0.2f us after %s", where, completed_kind[port][wr_id],
             (completed_at[port][wr_id] - doorbell_at[port][from_wr_id]) / 1000.0, origin);
    check(completed_kind[port][wr_id] == kind,
          $sformatf("%s completed with kind %0d, expected kind %0d", where, completed_kind[port][wr_id], kind));
    check(completed_at[port][wr_id] <= limit,
          $sformatf("%s completed %0.2f us after %s, bound %0d us", where,
                    (completed_at[port][wr_id] - doorbell_at[port][from_wr_id]) / 1000.0, origin, bound_us));
  endtask

  // ---------------------------------------------------------------------------
  // Planted inputs, each of which a check must catch
  // ---------------------------------------------------------------------------
  localparam logic [7:0] PROBE_FLAGS = 8'h04;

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

  // Probe as the device sends it, LENGTH bytes with the FCS, with byte AT of
  // the frame set to VALUE
  function automatic bytes_t device_probe_frame(int connection, int psn, int unsigned tag, int at = -1,
                                                byte unsigned value = 0, int length = 72);
    bytes_t      frame;
    int unsigned fcs;
    repeat (7) frame.push_back(8'h55);
    frame.push_back(8'hD5);
    put_be(frame, node_mac(0), 6);
    put_be(frame, device_mac(0), 6);
    put_be(frame, ETHERTYPE_RNIC, 2);
    frame.push_back(OP_WRITE);
    frame.push_back(PROBE_FLAGS);
    put_be(frame, connection, 2);
    frame.push_back(8'h01);
    put_be(frame, psn, 3);
    put_be(frame, 0, 4);
    put_be(frame, tag, 4);
    put_be(frame, 0, 8);
    while (frame.size() < 8 + length - 4) frame.push_back(8'h00);
    if (at >= 0) frame[8 + at] = value;
    fcs = crc32(frame, 8, frame.size() - 8);
    put_le(frame, fcs, 4);
    return frame;
  endfunction

  // Differences of a queued node frame from the reply it should be
  function automatic string reply_flaws(bytes_t frame, int connection, int psn, int ack, int unsigned tag);
    string flaws;
    flaws = "";
    if (frame.size() != 64) return $sformatf(" %0d bytes", frame.size());
    if (frame[14] != OP_ACK || frame[15] != PROBE_FLAGS)
      flaws = {flaws, $sformatf(" opcode 0x%02h flags 0x%02h", frame[14], frame[15])};
    if (get_be(frame, 16, 2) != connection) flaws = {flaws, $sformatf(" connection %0d", get_be(frame, 16, 2))};
    if (frame[18] != 0) flaws = {flaws, $sformatf(" pad %0d", frame[18])};
    if (get_be(frame, 19, 3) != psn) flaws = {flaws, $sformatf(" psn %0d", get_be(frame, 19, 3))};
    if (get_be(frame, 22, 4) != (32'h8000_0000 | ack)) flaws = {flaws, $sformatf(" ack field 0x%08h", get_be(frame, 22, 4))};
    if (get_be(frame, 26, 4) != tag) flaws = {flaws, $sformatf(" rkey 0x%08h", get_be(frame, 26, 4))};
    if (get_be(frame, 30, 8) != 0) flaws = {flaws, $sformatf(" va 0x%012h", get_be(frame, 30, 8))};
    return flaws;
  endfunction

  // a byte of each reply field: opcode, flags, connection, pad, psn, ack, rkey, va
  localparam int REPLY_FIELD_BYTES[8] = '{14, 15, 17, 18, 21, 25, 29, 37};

  function automatic int caught();
    return window_caught + phy0.planted_caught;
  endfunction

  function automatic void expect_caught(int mark, int count, string what);
    check(caught() - mark == count, $sformatf("window self-test: %s caught %0d times, expected %0d", what,
                                                caught() - mark, count));
  endfunction

  // ---------------------------------------------------------------------------
  // Planted frame feed
  // ---------------------------------------------------------------------------
  // Every planted frame reaches phy0.device_frame through the one call in
  // this loop. Verilator copies the receive function into each of its call
  // sites, and a call per planted frame doubled the largest generated file.
  bytes_t planted_frames[$];
  int     planted_queued;
  int     planted_fed;
  bit     planted_feed_running;

  task automatic feed_planted_frames();
    forever begin
      wait (planted_fed < planted_queued);
      phy0.device_frame(planted_frames.pop_front());
      planted_fed++;
    end
  endtask

  // returns once the node has judged the frame, in the same time step
  task automatic plant_frame(bytes_t frame);
    int target;
    planted_frames.push_back(frame);
    planted_queued++;
    target = planted_queued;
    wait (planted_fed >= target);
  endtask

  // A good probe draws exactly one reply, the newest frame in the node's queue
  task automatic plant_good_probe(int connection, int psn, int unsigned tag, int expected, string what);
    int     queued_before;
    int     replies_before;
    bytes_t reply;
    string  flaws;
    queued_before  = phy0.wire_queue.size();
    replies_before = phy0.replies_sent;
    plant_frame(device_probe_frame(connection, psn, tag));
    if (phy0.wire_queue.size() == queued_before + 1) reply = phy0.wire_queue[0].frame;
    flaws = reply_flaws(reply, connection, expected, expected, tag);
    check(phy0.replies_sent == replies_before + 1 && phy0.wire_queue.size() == queued_before + 1 && flaws == "",
          $sformatf("window self-test: %s drew %0d replies and %0d frames, reply flaws:%s", what,
                    phy0.replies_sent - replies_before, phy0.wire_queue.size() - queued_before, flaws));
  endtask

  // A bad probe is caught once and draws nothing
  task automatic plant_bad_probe(bytes_t frame, string what);
    int mark;
    int queued_before;
    mark          = caught();
    queued_before = phy0.wire_queue.size();
    plant_frame(frame);
    expect_caught(mark, 1, what);
    check(phy0.wire_queue.size() == queued_before,
          $sformatf("window self-test: %s drew %0d frames", what, phy0.wire_queue.size() - queued_before));
  endtask

  task automatic window_selftest();
    bytes_t       first;
    bytes_t       other;
    bytes_t       long_send;
    bytes_t       part;
    bytes_t       nak;
    bytes_t       reply;
    send_record_t record;
    int           mark;
    int           connection;
    int           taken_before;
    int           naks_before;
    int           acks_before;
    int           gaps_before;
    int           queued_before;
    int           lost_before;
    connection = 9;
    if (!planted_feed_running) begin
      planted_feed_running = 1'b1;
      fork
        feed_planted_frames();
      join_none
    end
    // The node's answers stay queued, so that each check finds them there
    window_planted     = 1'b1;
    phy0.planted       = 1'b1;
    phy0.no_resend     = 1'b1;
    phy0.hold_transmit = 1'b1;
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
    plant_frame(device_write_frame(connection, 100, 32'h1001, 48'h5000_0000, first));
    expect_caught(mark, 0, "a good frame");

    // completion ahead of the ACK of the last frame
    mark = caught();
    cq_consumer[0]++;
    window_completion(0, record, 0, 0, 100);
    expect_caught(mark, 1, "a completion ahead of the ACK");

    // psn resent with other data, which is also a duplicate under no_resend
    mark = caught();
    plant_frame(device_write_frame(connection, 100, 32'h1001, 48'h5000_0100, other));
    expect_caught(mark, 2, "a psn resent with other data");

    // frame of a request that has ended, matching no send posted
    mark = caught();
    plant_frame(device_write_frame(connection, 101, 32'h1001, 48'h5000_0000, first));
    expect_caught(mark, 2, "a frame of an ended request");

    // gap, answered with one NAK whose ack field lies 32 below its psn
    mark = caught();
    plant_frame(device_write_frame(connection, 110, 32'h1001, 48'h5000_0200, first));
    plant_frame(device_write_frame(connection, 111, 32'h1001, 48'h5000_0200, first));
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
    plant_frame(device_write_frame(connection, 102, 32'h1002, 48'h5001_0000 + MAX_FRAME_PAYLOAD, part));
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

    // Good probes at the expected psn 103 and behind it, with no gap NAK
    // open: one reply each, nothing taken, acked or NAKed, the planted loss
    // still armed
    phy0.wire_queue.delete();
    mark          = caught();
    taken_before  = phy0.frames_taken;
    naks_before   = phy0.naks_sent_window;
    acks_before   = phy0.acks_due.size();
    phy0.drop_after[connection] = 0;
    plant_good_probe(connection, 103, 1, 103, "a probe at the expected psn");
    plant_good_probe(connection, 102, 2, 103, "a probe of a taken psn");
    plant_good_probe(connection, 100, 255, 103, "a probe three psns behind");
    expect_caught(mark, 0, "good probes");
    check(phy0.probes_seen == 3 && phy0.frames_taken == taken_before && phy0.acks_due.size() == acks_before &&
          phy0.naks_sent_window == naks_before && phy0.expected_psn[connection] == 103 &&
          !phy0.nak_open[connection] && phy0.drop_after[connection] == 0 && phy0.wire_queue.size() == 3,
          $sformatf("window self-test: after 3 probes %0d seen, %0d taken, %0d acks due, %0d NAKs, expected psn %0d, gap NAK %0d, drop_after %0d, %0d frames queued",
                    phy0.probes_seen, phy0.frames_taken - taken_before, phy0.acks_due.size() - acks_before,
                    phy0.naks_sent_window - naks_before, phy0.expected_psn[connection], phy0.nak_open[connection],
                    phy0.drop_after[connection], phy0.wire_queue.size()));
    phy0.drop_after[connection] = -1;

    // The reply comparison on a good reply with one field changed at a time
    reply = phy0.wire_queue[phy0.wire_queue.size() - 1].frame;
    foreach (REPLY_FIELD_BYTES[i]) begin
      bytes_t changed;
      changed = reply;
      changed[REPLY_FIELD_BYTES[i]] ^= 8'h10;
      check(reply_flaws(changed, connection, 103, 103, 1) != "",
            $sformatf("window self-test: a reply with byte %0d changed passes the comparison", REPLY_FIELD_BYTES[i]));
    end
    reply.push_back(8'h00);
    check(reply_flaws(reply, connection, 103, 103, 1) != "", "window self-test: a reply of 65 bytes passes the comparison");

    // A probe inside an open gap keeps the gap's one NAK: the next frame of
    // the gap draws none
    mark        = caught();
    gaps_before = phy0.gaps;
    plant_frame(device_write_frame(connection, 105, 32'h1002, 48'h5001_0000, first));
    plant_good_probe(connection, 103, 3, 103, "a probe inside a gap");
    check(phy0.nak_open[connection] && phy0.naks_sent_window == naks_before + 1,
          $sformatf("window self-test: gap NAK %0d and %0d NAKs after a probe inside a gap", phy0.nak_open[connection],
                    phy0.naks_sent_window - naks_before));
    plant_frame(device_write_frame(connection, 106, 32'h1002, 48'h5001_0000, first));
    expect_caught(mark, 0, "a gap around a probe");
    check(phy0.gaps == gaps_before + 2 && phy0.naks_sent_window == naks_before + 1 &&
          phy0.expected_psn[connection] == 103 && phy0.frames_taken == taken_before,
          $sformatf("window self-test: %0d gaps and %0d NAKs for two frames of one gap around a probe",
                    phy0.gaps - gaps_before, phy0.naks_sent_window - naks_before));

    // Malformed probes, each caught once: the earlier form with flags 0, a
    // flag too many, pad 2, 80 bytes, an ack field, rkey bits 31:8, a va, a
    // body byte, a psn ahead of the expected psn, a closed connection
    plant_bad_probe(device_probe_frame(connection, 103, 4, 15, 8'h00), "a probe with flags 0");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 15, 8'h05), "a probe with flags 0x05");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 18, 8'h02), "a probe with pad 2");
    plant_bad_probe(device_probe_frame(connection, 103, 4, -1, 0, 80), "a probe of 80 bytes");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 25, 8'h67), "a probe with an ack field");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 28, 8'h01), "a probe with rkey bit 8 set");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 37, 8'h40), "a probe with a va");
    plant_bad_probe(device_probe_frame(connection, 103, 4, 40, 8'h5A), "a probe with a payload byte set");
    plant_bad_probe(device_probe_frame(connection, 104, 4), "a probe ahead of the expected psn");
    plant_bad_probe(device_probe_frame(connection + 3, 0, 4), "a probe on a closed connection");
    check(phy0.expected_psn[connection] == 103 && phy0.naks_sent_window == naks_before + 1 &&
          phy0.frames_taken == taken_before,
          $sformatf("window self-test: expected psn %0d, %0d NAKs after the malformed probes",
                    phy0.expected_psn[connection], phy0.naks_sent_window - naks_before));

    // The same without the window checks, where the node NAKs every gap frame
    phy0.window_checks = 1'b0;
    plant_bad_probe(device_probe_frame(connection, 103, 5, 67, 8'h01), "a probe with its pad byte set, window checks off");
    plant_bad_probe(device_probe_frame(connection, 105, 5), "a probe ahead, window checks off");
    plant_bad_probe(device_probe_frame(connection, 103, 5, 15, 8'h00), "a probe with flags 0, window checks off");
    mark = caught();
    phy0.nak_open[connection] = 1'b0;
    plant_good_probe(connection, 103, 6, 103, "a probe at the expected psn, window checks off");
    plant_good_probe(connection, 101, 7, 103, "a probe behind, window checks off");
    expect_caught(mark, 0, "good probes, window checks off");
    check(phy0.expected_psn[connection] == 103 && !phy0.nak_open[connection] &&
          !(phy0.ack_owed.exists(connection) && phy0.ack_owed[connection]),
          $sformatf("window self-test: expected psn %0d, gap NAK %0d after good probes, window checks off",
                    phy0.expected_psn[connection], phy0.nak_open[connection]));

    // Reply knobs: a lost reply, a lost answer, a wrong tag, a lagging ack
    phy0.window_checks = 1'b1;
    queued_before = phy0.wire_queue.size();
    lost_before   = phy0.answers_lost;
    phy0.lose_replies = 1;
    plant_frame(device_probe_frame(connection, 103, 8));
    phy0.lose_answers[connection] = 1;
    plant_frame(device_probe_frame(connection, 103, 9));
    check(phy0.wire_queue.size() == queued_before && phy0.answers_lost == lost_before + 2 && phy0.lose_replies == 0 &&
          phy0.lose_answers[connection] == 0,
          $sformatf("window self-test: %0d frames queued and %0d lost for two probes whose replies are lost",
                    phy0.wire_queue.size() - queued_before, phy0.answers_lost - lost_before));
    phy0.wrong_tags    = 1;
    phy0.reply_ack_lag = 2;
    plant_frame(device_probe_frame(connection, 103, 255));
    reply.delete();
    if (phy0.wire_queue.size() == queued_before + 1) reply = phy0.wire_queue[0].frame;
    check(reply_flaws(reply, connection, 103, 101, 0) == "" && phy0.wrong_tags == 0,
          $sformatf("window self-test: reply with a wrong tag and an ack 2 behind:%s",
                    reply_flaws(reply, connection, 103, 101, 0)));
    phy0.reply_ack_lag = 0;

    phy0.wire_queue.delete();
    phy0.expected_sends.delete();
    phy0.hold_transmit = 1'b0;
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
      // window_knob PORT KNOB VALUE [CONNECTION]
      //   no_resend     0|1            a frame that comes twice fails at once
      //   ack_ns        NS CONNECTION  the node acknowledges NS after taking a frame
      //   drop_after    N CONNECTION   the node drops the frame after the next N
      //   lose_answers  N CONNECTION   the next N ACK, NAK or reply frames are lost
      //   lose_replies  N              the next N replies to probes are lost
      //   wrong_tag     N              the next N replies carry the probe's tag plus one
      //   reply_ack_lag N              every reply acknowledges N psns short of its psn
      "window_knob": begin
        void'($sscanf(line, "%s %d %s %d %d", command, a, word, b, c));
        case (word)
          "no_resend":     `TB_NODE(a, no_resend = b[0])
          "ack_ns":        `TB_NODE(a, ack_after_ns[c] = b)
          "drop_after":    `TB_NODE(a, drop_after[c] = b)
          "lose_answers":  `TB_NODE(a, lose_answers[c] = b)
          "lose_replies":  `TB_NODE(a, lose_replies = b)
          "wrong_tag":     `TB_NODE(a, wrong_tags = b)
          "reply_ack_lag": `TB_NODE(a, reply_ack_lag = b)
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
      // window_completes PORT WR_ID normal|error BOUND_US [FROM_WR_ID]: kind 0 or 2 within
      //   BOUND_US of the doorbell of the send, or of send FROM_WR_ID
      "window_completes": begin
        if ($sscanf(line, "%s %d %d %s %d %d", command, a, b, word, c, d) < 6) d = b;
        if (word == "normal" || word == "error") window_outcome(a, b, word == "error" ? 2 : 0, c, d, path, at);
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
