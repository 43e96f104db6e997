// =============================================================================
// tb_edge_tests.svh : trace steps for ring placement and edge lengths
// =============================================================================

  // ---------------------------------------------------------------------------
  // Rings placed by a trace
  // ---------------------------------------------------------------------------
  typedef struct {
    int              wr_id;
    int              dma_id;
    int              length;
    int unsigned     rkey;
    longint unsigned remote_va;
    bit              frames_expected;
  } ring_send_t;

  bit              ring_placed[4];
  longint unsigned ring_sq_base[4];
  int              ring_sq_size[4];
  longint unsigned ring_cq_base[4];
  int              ring_cq_size[4];
  int              ring_producer[4];
  int              ring_consumer[4];
  int              ring_completed[4];
  longint unsigned ring_remote_va[4];
  ring_send_t      ring_sends[4][$];

  task automatic place_rings(int port, longint unsigned sq_base, int sq_log2, longint unsigned cq_base,
                             int cq_log2);
    check(sq_producer[port] == 0 && !ring_placed[port],
          $sformatf("port %0d: rings placed after sends were posted", port));
    ring_placed[port]    = 1'b1;
    ring_sq_base[port]   = sq_base;
    ring_sq_size[port]   = 1 << sq_log2;
    ring_cq_base[port]   = cq_base;
    ring_cq_size[port]   = 1 << cq_log2;
    ring_remote_va[port] = 48'h5800_0000 + 48'h100_0000 * port;
    for (int i = 0; i < ring_cq_size[port] * 16; i += 8) mem_write64(cq_base + i, 0);
    model.allow_region(sq_base, ring_sq_size[port] * 32, 1'b1, 1'b0, $sformatf("placed send ring %0d", port));
    model.allow_region(cq_base, ring_cq_size[port] * 16, 1'b0, 1'b1, $sformatf("placed completion ring %0d", port));
    bridge.reg_write(port_register(port, PORT_SQ_BASE), sq_base | (64'(sq_log2) << 60));
    bridge.reg_write(port_register(port, PORT_CQ_BASE), cq_base | (64'(cq_log2) << 60));
    bridge.reg_write(port_register(port, PORT_CQ_HEAD), 0);
    fork
      poll_placed_ring(port);
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Sends on a placed ring
  // ---------------------------------------------------------------------------
  // The node expects one WRITE per 1,476-byte piece at its own remote va.
  // A send that the model refuses must reach the node as no frame at all.
  task automatic post_placed(int port, int index, int length);
    ring_send_t      record;
    longint unsigned local_va;
    longint unsigned pa;
    longint unsigned entry;
    bytes_t          payload;
    realtime         start;

    if (!ring_placed[port] || !keys.exists(index)) begin
      check(1'b0, $sformatf("port %0d: send on index %0d without a placed ring or a key", port, index));
      return;
    end
    start = $realtime;
    while (ring_producer[port] - ring_completed[port] >= ring_sq_size[port] && $realtime - start < 400000.0)
      #(1000.0);
    check(ring_producer[port] - ring_completed[port] < ring_sq_size[port],
          $sformatf("port %0d: send ring still full after 400 us", port));

    local_va = next_va(index, length);
    for (int i = 0; i < length; i++) begin
      if (model.translate(keys[index].key, local_va + i, pa)) host_mem[pa] = 8'($urandom);
      else pa = '1;
      payload.push_back(mem_byte(pa));
    end

    record.wr_id     = next_wr_id[port];
    record.length    = length;
    record.rkey      = 32'h0000_1000 | index;
    record.remote_va = ring_remote_va[port];
    record.dma_id    = model.dma_started(keys[index].key, local_va, length, 1'b0, port);
    record.frames_expected = model.dma_outcome(record.dma_id) != OUTCOME_FAIL;
    next_wr_id[port]      = (next_wr_id[port] % 65535) + 1;
    ring_remote_va[port] += 64'((length + 63) / 64 * 64 + 256);

    if (record.frames_expected)
      for (int offset = 0; offset < length; offset += MAX_FRAME_PAYLOAD) begin
        bytes_t piece;
        for (int i = offset; i < length && i < offset + MAX_FRAME_PAYLOAD; i++) piece.push_back(payload[i]);
        node_expect(port, CONNECTION, record.rkey, record.remote_va + offset, piece, 1'b0);
      end

    entry = ring_sq_base[port] + 64'((ring_producer[port] % ring_sq_size[port]) * 32);
    mem_write64(entry, local_va);
    mem_write64(entry + 8, {32'(length), keys[index].key});
    mem_write64(entry + 16, record.remote_va);
    mem_write64(entry + 24, {16'(record.wr_id), 8'h02, 2'b00, 6'(CONNECTION), record.rkey});
    ring_sends[port].push_back(record);
    ring_producer[port]++;
  endtask

  function automatic void ring_doorbell(int port);
    bridge.reg_write(port_register(port, PORT_SQ_DOORBELL), 64'(ring_producer[port] & 16'hFFFF));
  endfunction

  function automatic void forget_frames(int port, ring_send_t record);
    for (int offset = 0; offset < record.length; offset += MAX_FRAME_PAYLOAD)
      node_forget(port, CONNECTION, record.rkey, record.remote_va + offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Completions of a placed ring
  // ---------------------------------------------------------------------------
  task automatic poll_placed_ring(int port);
    forever begin
      longint unsigned at;
      longint unsigned low;
      longint unsigned high;
      int              kind;
      int              status;
      int              count;
      ring_send_t      record;
      outcome_t        outcome;

      #(1000.0);
      at   = ring_cq_base[port] + 64'((ring_consumer[port] % ring_cq_size[port]) * 16);
      low  = mem_read64(at);
      high = mem_read64(at + 8);
      if (low == 0 && high == 0) continue;
      mem_write64(at, 0);
      mem_write64(at + 8, 0);
      ring_consumer[port]++;
      bridge.reg_write(port_register(port, PORT_CQ_HEAD), 64'(ring_consumer[port] & 16'hFFFF));
      completions_seen[port]++;
      kind   = low[23:22];
      status = low[31:24];
      count  = low[63:32];

      // receive completions carry the WRITE's va
      if (kind == 1 || (kind == 2 && high != 0)) begin
        if (kind == 2) begin
          error_completions[port]++;
          receive_error[receive_key(port, low[15:0])] = 1'b1;
        end
        continue;
      end
      if (kind != 0 && kind != 2) begin
        check(1'b0, $sformatf("port %0d: completion of kind %0d", port, kind));
        continue;
      end
      if (ring_sends[port].size() == 0) begin
        check(1'b0, $sformatf("port %0d: send completion wr_id %0d with no send posted", port, low[15:0]));
        continue;
      end

      record  = ring_sends[port].pop_front();
      outcome = model.dma_outcome(record.dma_id);
      model.dma_done(record.dma_id);
      ring_completed[port]++;
      check(low[15:0] == record.wr_id, $sformatf("port %0d: send completion wr_id %0d, expected %0d", port,
                                                 low[15:0], record.wr_id));
      if (kind == 2) begin
        error_completions[port]++;
        forget_frames(port, record);
      end
      case (outcome)
        OUTCOME_PASS:
          check(kind == 0 && status == 0 && count == record.length,
                $sformatf("port %0d: send wr_id %0d of %0d bytes completed with kind %0d status %0d count %0d, expected kind 0 status 0 count %0d",
                          port, record.wr_id, record.length, kind, status, count, record.length));
        OUTCOME_FAIL:
          check(kind == 2 && count == 0,
                $sformatf("port %0d: send wr_id %0d of %0d bytes completed with kind %0d count %0d, its lookup must fail (kind 2, count 0)",
                          port, record.wr_id, record.length, kind, count));
        default: ;
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waits and checks
  // ---------------------------------------------------------------------------
  function automatic int placed_outstanding();
    int count = 0;
    foreach (ring_sends[port]) count += ring_sends[port].size();
    return count;
  endfunction

  function automatic int node_sends_outstanding();
    return phy0.sends_outstanding() + phy1.sends_outstanding() + phy2.sends_outstanding() + phy3.sends_outstanding();
  endfunction

  task automatic settle_placed(realtime timeout_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < timeout_ns && (placed_outstanding() > 0 || node_sends_outstanding() > 0))
      #(1000.0);
    wait_until_idle(timeout_ns);
    foreach (ring_sends[port])
      foreach (ring_sends[port][i])
        check(1'b0, $sformatf("port %0d: send wr_id %0d of %0d bytes never completed", port, ring_sends[port][i].wr_id,
                              ring_sends[port][i].length));
    check(node_sends_outstanding() == 0,
          $sformatf("%0d expected send frames never reached the nodes", node_sends_outstanding()));
  endtask

  // A WRITE whose lookup must fail: acknowledged to the node, reported by one
  // error completion and never written to host memory.
  task automatic write_refused(int port, int index, int length);
    int unsigned key;
    int          errors_before;
    int          logged_before;
    bit          log_before;
    key           = keys.exists(index) ? keys[index].key : {13'd0, 8'd1, 11'(index)};
    errors_before = error_completions[port];
    log_before    = bridge.log_writes;
    logged_before = bridge.logged_address.size();
    bridge.log_writes = 1'b1;

    node_write(port, CONNECTION, key, keys.exists(index) ? keys[index].va_start : 48'h3000_0000,
               random_payload(length), 1'b1);
    wait_until_idle(200000);
    #(5000.0);

    check(bridge.logged_address.size() == logged_before,
          $sformatf("port %0d: refused WRITE on key 0x%08h: %0d data writes reached host memory, the first at 0x%012h+%0d",
                    port, key, bridge.logged_address.size() - logged_before,
                    bridge.logged_address.size() > logged_before ? bridge.logged_address[logged_before] : 0,
                    bridge.logged_address.size() > logged_before ? bridge.logged_length[logged_before] : 0));
    check(error_completions[port] - errors_before == 1,
          $sformatf("port %0d: refused WRITE on key 0x%08h: %0d error completions, expected 1", port, key,
                    error_completions[port] - errors_before));
    bridge.log_writes = log_before;
  endtask

  // ---------------------------------------------------------------------------
  // Trace steps
  // ---------------------------------------------------------------------------
  task automatic edge_trace_step(string line, string path, int at, int pass, output bit known);
    string           command;
    int              a, b, c, d, e, f;
    longint unsigned sq_base;
    longint unsigned cq_base;
    known = 1'b1;
    a = 0; b = 0; c = 0; d = 0; e = 0; f = 0;
    void'($sscanf(line, "%s", command));
    case (command)
      "rings": begin
        // rings PORT SQ_BASE SQ_LOG2 CQ_BASE CQ_LOG2, bases in hex
        void'($sscanf(line, "%s %d %h %d %h %d", command, a, sq_base, b, cq_base, c));
        place_rings(a, sq_base, b, cq_base, c);
      end
      "post": begin
        // post PORT INDEX BASE STEP: BASE plus STEP bytes for each pass of the innermost loop
        void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
        post_placed(a, b, c + d * pass);
      end
      "doorbell": begin
        void'($sscanf(line, "%s %d", command, a));
        ring_doorbell(a);
      end
      "batch": begin
        // batch PORT INDEX COUNT_LOW COUNT_HIGH LENGTH_LOW LENGTH_HIGH, then one doorbell
        void'($sscanf(line, "%s %d %d %d %d %d %d", command, a, b, c, d, e, f));
        repeat (pick(c, d)) post_placed(a, b, pick(e, f));
        ring_doorbell(a);
      end
      "posted_at_least": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        check(ring_producer[a] >= b, $sformatf("%s:%0d: port %0d posted %0d sends, fewer than %0d", path, at, a,
                                               ring_producer[a], b));
      end
      "settle": settle_placed(2000000);
      "copy_entry": begin
        // copy_entry FROM TO: both SRAM words of table entry FROM over entry TO
        void'($sscanf(line, "%s %d %d", command, a, b));
        sram.copy_words(2 * a, 2 * b, 2);
      end
      "write_refused": begin
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        write_refused(a, b, c);
      end
      default: known = 1'b0;
    endcase
  endtask
