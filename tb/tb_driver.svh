// =============================================================================
// tb_driver.svh : driver sequences and node access for tb_top
// =============================================================================

  // ---------------------------------------------------------------------------
  // Host memory map of the driver
  // ---------------------------------------------------------------------------
  localparam int              RING_LOG2  = 6;
  localparam int              RING_SIZE  = 1 << RING_LOG2;
  localparam longint unsigned FIRST_PFN  = 36'h8_0001_0000;

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------
  function automatic real random_ppm(string name);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return real'(int'($urandom_range(0, 200)) - 100);
  endfunction

  function automatic void configure_clocks();
    ref_ppm    = random_ppm("ref_ppm");
    bridge.ppm = random_ppm("host_ppm");
    phy0.ppm   = random_ppm("phy0_ppm");
    phy1.ppm   = random_ppm("phy1_ppm");
    phy2.ppm   = random_ppm("phy2_ppm");
    phy3.ppm   = random_ppm("phy3_ppm");
    $display("tb_top: drift ppm ref %0.0f host %0.0f phys %0.0f %0.0f %0.0f %0.0f", ref_ppm, bridge.ppm,
             phy0.ppm, phy1.ppm, phy2.ppm, phy3.ppm);
  endfunction

  task automatic board_reset();
    board_reset_n = 1'b0;
    #(2000.0);
    board_reset_n = 1'b1;
  endtask

  task automatic wait_link_up(realtime timeout_ns);
    realtime start;
    start = $realtime;
    while (bridge.state != bridge.LINK_UP && $realtime - start < timeout_ns) #(100.0);
    check(bridge.state == bridge.LINK_UP, $sformatf("host link not up within %0.0f us", timeout_ns / 1000.0));
  endtask

  task automatic wait_until_idle(realtime timeout_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < timeout_ns && (node_outstanding() > 0 || sends_outstanding() > 0 || !bridge.idle()))
      #(500.0);
    check(node_outstanding() == 0, $sformatf("%0d node WRITEs never acknowledged", node_outstanding()));
    check(sends_outstanding() == 0, $sformatf("%0d posted sends never completed", sends_outstanding()));
    foreach (sends[p])
      foreach (sends[p][i])
        $display("tb_top: port %0d send wr_id %0d (DMA %0d, outcome %s) has no completion", p, sends[p][i].wr_id,
                 sends[p][i].dma_id, model.dma_outcome(sends[p][i].dma_id).name());
  endtask

  // ---------------------------------------------------------------------------
  // Node access by port
  // ---------------------------------------------------------------------------
  function automatic void node_open(int port, int connection, int psn);
    case (port)
      0: phy0.open_connection(connection, psn);
      1: phy1.open_connection(connection, psn);
      2: phy2.open_connection(connection, psn);
      3: phy3.open_connection(connection, psn);
    endcase
  endfunction

  function automatic void node_write(int port, int connection, int unsigned key, longint unsigned va,
                                     bytes_t payload, bit notify);
    case (port)
      0: phy0.queue_write(connection, key, va, payload, notify);
      1: phy1.queue_write(connection, key, va, payload, notify);
      2: phy2.queue_write(connection, key, va, payload, notify);
      3: phy3.queue_write(connection, key, va, payload, notify);
    endcase
  endfunction

  function automatic void node_expect(int port, int connection, int unsigned rkey, longint unsigned va,
                                      bytes_t payload, bit notify);
    case (port)
      0: phy0.expect_send(connection, rkey, va, payload, notify);
      1: phy1.expect_send(connection, rkey, va, payload, notify);
      2: phy2.expect_send(connection, rkey, va, payload, notify);
      3: phy3.expect_send(connection, rkey, va, payload, notify);
    endcase
  endfunction

  function automatic void node_forget(int port, int connection, int unsigned rkey, longint unsigned va);
    case (port)
      0: phy0.forget_send(connection, rkey, va);
      1: phy1.forget_send(connection, rkey, va);
      2: phy2.forget_send(connection, rkey, va);
      3: phy3.forget_send(connection, rkey, va);
    endcase
  endfunction

  function automatic int node_outstanding();
    return phy0.outstanding() + phy1.outstanding() + phy2.outstanding() + phy3.outstanding();
  endfunction

  function automatic void node_settings(int stall_max, int fcs_error_every);
    phy0.stall_max = stall_max; phy0.fcs_error_every = fcs_error_every;
    phy1.stall_max = stall_max; phy1.fcs_error_every = fcs_error_every;
    phy2.stall_max = stall_max; phy2.fcs_error_every = fcs_error_every;
    phy3.stall_max = stall_max; phy3.fcs_error_every = fcs_error_every;
  endfunction

  task automatic wait_wire_idle();
    while (!(phy0.wire_idle() && phy1.wire_idle() && phy2.wire_idle() && phy3.wire_idle())) #(8.0);
  endtask

  task automatic phy_drop(int port, realtime duration, bit stop_clock);
    case (port)
      0: phy0.drop_link(duration, stop_clock);
      1: phy1.drop_link(duration, stop_clock);
      2: phy2.drop_link(duration, stop_clock);
      3: phy3.drop_link(duration, stop_clock);
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] port_register(int port, logic [7:0] offset);
    return REG_PORT_BASE + 16'(port) * REG_PORT_STRIDE + 16'(offset);
  endfunction

  task automatic read_register(logic [15:0] address, output longint unsigned data);
    bridge.reg_read(address, data);
  endtask

  // ---------------------------------------------------------------------------
  // Host pages
  // ---------------------------------------------------------------------------
  longint unsigned next_pfn = FIRST_PFN;

  function automatic void allocate_pages(int count, ref longint unsigned pfns[$]);
    pfns.delete();
    for (int i = 0; i < count; i++) begin
      pfns.push_back(next_pfn);
      next_pfn += pick(1, 3);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Registration
  // ---------------------------------------------------------------------------
  typedef struct {
    int              index;
    int unsigned     key;
    longint unsigned va_start;
    int              pages;
    int              table_base;
    bit              right_read;
    bit              right_write;
    int              handle;
    bit              live;
    int unsigned     inval_epoch;
  } key_info_t;

  key_info_t keys[int];
  int        registrations_ok;
  int        registrations_refused;

  task automatic register_region(int index, longint unsigned va_start, bit right_read, bit right_write,
                                 int table_base, int page_count, output bit ok,
                                 input bit page_size = 1'b0, input realtime timeout_ns = 400000,
                                 input bit check_table = 1'b1);
    longint unsigned pfns[$];
    longint unsigned list;
    longint unsigned param;
    longint unsigned result;
    realtime         start;
    int              handle;
    key_info_t       info;

    allocate_pages(page_count, pfns);
    list = LIST_AREA + longint'(index) * 4096;
    foreach (pfns[i]) mem_write64(list + 8 * i, pfns[i] << 12);
    param = 64'(index) | (64'(right_write) << 12) | (64'(right_read) << 11) | (64'(page_size) << 13) |
            (64'(table_base) << 14) | (64'(page_count) << 33);

    bridge.reg_write(REG_REG_VA, va_start);
    bridge.reg_write(REG_REG_LIST, list);
    bridge.reg_write(REG_REG_PARAM, param);
    bridge.reg_write(REG_REG_GO, 64'd1);
    handle = model.registration_issued(index, va_start, right_read, right_write, page_size, table_base,
                                       page_count, pfns);

    start = $realtime;
    do begin
      #(1000.0);
      read_register(REG_REG_RESULT, result);
    end while ((result[0] || !result[1]) && $realtime - start < timeout_ns);
    check(!result[0] && result[1], $sformatf("registration of index %0d did not finish (REG_RESULT 0x%016h)",
                                             index, result));
    ok = !result[0] && result[1] && result[2];
    judged(model.registration_result(ok, result[10:3], result[42:11]));
    if (ok) registrations_ok++;
    else registrations_refused++;

    if (ok) begin
      info.index       = index;
      info.key         = result[42:11];
      info.va_start    = va_start;
      info.pages       = page_count;
      info.table_base  = table_base;
      info.right_read  = right_read;
      info.right_write = right_write;
      info.handle      = handle;
      info.live        = 1'b1;
      keys[index]      = info;
      if (check_table) check_translation_table(handle, table_base, page_count);
    end
  endtask

  // the entries in the SRAM must match the model bit for bit
  function automatic void check_translation_table(int handle, int table_base, int page_count);
    for (int i = 0; i < page_count; i++) begin
      logic [71:0] expected;
      logic [71:0] stored;
      int          entry;
      entry    = table_base + i;
      expected = model.expected_entry(handle, i);
      stored   = {sram.peek(2 * entry + 1), sram.peek(2 * entry)};
      check(stored == expected, $sformatf("SRAM entry %0d is 0x%018h, expected 0x%018h", entry, stored, expected));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Invalidate and retire
  // ---------------------------------------------------------------------------
  function automatic int unsigned invalidate_key(int index);
    int unsigned epoch;
    int          key_generation;
    key_generation = keys.exists(index) ? keys[index].key[18:11] : 0;
    epoch = bridge.send_invalidate(index, key_generation);
    if (keys.exists(index)) begin
      keys[index].live        = 1'b0;
      keys[index].inval_epoch = epoch;
    end
    return epoch;
  endfunction

  task automatic wait_retired(int unsigned epoch, realtime timeout_ns, output bit retired);
    realtime         start;
    realtime         last_read;
    longint unsigned value;
    start     = $realtime;
    last_read = $realtime;
    while (!model.epoch_retired(epoch) && $realtime - start < timeout_ns) begin
      #(200.0);
      if (!bridge.no_register_poll && $realtime - last_read > 5000.0) begin
        read_register(REG_RETIRED, value);
        last_read = $realtime;
      end
    end
    retired = model.epoch_retired(epoch);
    check(retired, $sformatf("invalidate of epoch %0d not retired within %0.0f us", epoch, timeout_ns / 1000.0));
  endtask

  // ---------------------------------------------------------------------------
  // Ports, rings and sends
  // ---------------------------------------------------------------------------
  typedef struct {
    int              wr_id;
    int              dma_id;
    int              length;
    bit              signal;
    int              connection;
    int unsigned     rkey;
    longint unsigned remote_va;
  } send_record_t;

  int           sq_producer[4];
  int           cq_consumer[4];
  int           next_wr_id[4];
  send_record_t sends[4][$];
  int           completions_seen[4];
  int           error_completions[4];

  function automatic longint unsigned device_mac(int port);
    return 48'h02_00_00_00_20_00 | port;
  endfunction

  function automatic longint unsigned node_mac(int port);
    return 48'h02_00_00_00_10_00 | port;
  endfunction

  function automatic int sends_outstanding();
    int count = 0;
    foreach (sends[p]) count += sends[p].size();
    return count;
  endfunction

  task automatic setup_port(int port, int connection, int initial_psn);
    longint unsigned sq_base;
    longint unsigned cq_base;
    sq_base = SQ_AREA + 64'(port) * 64'h1_0000;
    cq_base = CQ_AREA + 64'(port) * 64'h1_0000;
    for (int i = 0; i < RING_SIZE * 16; i += 8) mem_write64(cq_base + i, 0);
    model.allow_region(sq_base, RING_SIZE * 32, 1'b1, 1'b0, $sformatf("send ring %0d", port));
    model.allow_region(cq_base, RING_SIZE * 16, 1'b0, 1'b1, $sformatf("completion ring %0d", port));

    bridge.reg_write(port_register(port, PORT_MAC), device_mac(port));
    bridge.reg_write(port_register(port, PORT_PEER), node_mac(port));
    bridge.reg_write(port_register(port, PORT_SQ_BASE), sq_base | (64'(RING_LOG2) << 60));
    bridge.reg_write(port_register(port, PORT_CQ_BASE), cq_base | (64'(RING_LOG2) << 60));
    bridge.reg_write(port_register(port, PORT_CQ_HEAD), 0);
    bridge.reg_write(port_register(port, PORT_CONN_CTRL), 64'(connection) | 64'h40 | (64'(initial_psn) << 8));
    node_open(port, connection, initial_psn);
    next_wr_id[port] = 1;
  endtask

  function automatic void post_send(int port, int connection, int unsigned lkey, longint unsigned local_va,
                                    int length, int unsigned rkey, longint unsigned remote_va, bit notify);
    longint unsigned sq_base;
    longint unsigned entry;
    longint unsigned pa;
    bytes_t          payload;
    send_record_t    record;

    for (int i = 0; i < length; i++) begin
      if (model.translate(lkey, local_va + i, pa)) payload.push_back(mem_byte(pa));
      else payload.push_back(8'h00);
    end

    sq_base = SQ_AREA + 64'(port) * 64'h1_0000;
    entry   = sq_base + 64'((sq_producer[port] % RING_SIZE) * 32);
    record.wr_id      = next_wr_id[port];
    record.length     = length;
    record.signal     = 1'b1;
    record.connection = connection;
    record.rkey       = rkey;
    record.remote_va  = remote_va;
    record.dma_id     = model.dma_started(lkey, local_va, length, 1'b0, port);
    next_wr_id[port] = (next_wr_id[port] % 65535) + 1;
    mem_write64(entry, local_va);
    mem_write64(entry + 8, {32'(length), lkey});
    mem_write64(entry + 16, remote_va);
    mem_write64(entry + 24, {16'(record.wr_id), 8'({record.signal, notify}), 2'b00, 6'(connection), rkey});
    if (verbosity > 1)
      note($sformatf("port %0d: send wr_id %0d at ring %0d, lkey 0x%08h va 0x%012h length %0d, DMA %0d", port,
                     record.wr_id, sq_producer[port], lkey, local_va, length, record.dma_id));
    sends[port].push_back(record);
    node_expect(port, connection, rkey, remote_va, payload, notify);

    sq_producer[port]++;
    bridge.reg_write(port_register(port, PORT_SQ_DOORBELL), 64'(sq_producer[port] & 16'hFFFF));
  endfunction

  // completion rings are polled from host memory, the way the driver does
  task automatic poll_completions(int port);
    longint unsigned cq_base;
    cq_base = CQ_AREA + 64'(port) * 64'h1_0000;
    forever begin
      longint unsigned low;
      longint unsigned high;
      longint unsigned at;
      int              kind;
      int              status;
      int              count;
      #(1000.0);
      at   = cq_base + 64'((cq_consumer[port] % RING_SIZE) * 16);
      low  = mem_read64(at);
      high = mem_read64(at + 8);
      if (low == 0 && high == 0) continue;
      mem_write64(at, 0);
      mem_write64(at + 8, 0);
      cq_consumer[port]++;
      bridge.reg_write(port_register(port, PORT_CQ_HEAD), 64'(cq_consumer[port] & 16'hFFFF));
      completions_seen[port]++;
      kind   = low[23:22];
      status = low[31:24];
      count  = low[63:32];
      // an error entry is a send's when its va field is zero, a received WRITE's otherwise
      if (kind == 0 || (kind == 2 && high == 0)) begin
        send_record_t record;
        if (sends[port].size() == 0) begin
          check(1'b0, $sformatf("port %0d: send completion wr_id %0d with no send posted", port, low[15:0]));
          continue;
        end
        record = sends[port].pop_front();
        window_completion(port, record, kind, status, count);
        model.dma_done(record.dma_id);
        check(low[15:0] == record.wr_id, $sformatf("port %0d: send completion wr_id %0d, expected %0d",
                                                   port, low[15:0], record.wr_id));
        if (kind == 2) begin
          error_completions[port]++;
          node_forget(port, record.connection, record.rkey, record.remote_va);
          check(model.dma_outcome(record.dma_id) != OUTCOME_PASS,
                $sformatf("port %0d: send wr_id %0d completed in error (status %0d)", port, record.wr_id, status));
        end else begin
          check(status == 0 && count == record.length,
                $sformatf("port %0d: send completion status %0d count %0d, expected 0 and %0d", port, status,
                          count, record.length));
        end
      end else if (kind == 1 || kind == 2) begin
        if (kind == 2) begin
          error_completions[port]++;
          receive_error[receive_key(port, low[15:0])] = 1'b1;
        end
      end else begin
        check(1'b0, $sformatf("port %0d: completion of kind %0d", port, kind));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  function automatic bytes_t random_payload(int length);
    bytes_t payload;
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    return payload;
  endfunction

  // writes on one key walk through its region so that no two WRITEs in flight overlap
  longint unsigned walk_offset[int];

  function automatic longint unsigned next_va(int index, int length);
    longint unsigned region;
    longint unsigned offset;
    region = longint'(keys[index].pages) * 4096 - (keys[index].va_start % 4096);
    if (!walk_offset.exists(index)) walk_offset[index] = 0;
    if (walk_offset[index] + length > region) walk_offset[index] = 0;
    offset = walk_offset[index];
    walk_offset[index] += length + pick(0, 64);
    return keys[index].va_start + offset;
  endfunction

  function automatic void random_write(int port, int connection, int index, int length);
    longint unsigned va;
    va = next_va(index, length);
    node_write(port, connection, keys[index].key, va, random_payload(length), $urandom % 4 == 0);
  endfunction

  function automatic void random_send(int port, int connection, int index, int length);
    longint unsigned va;
    longint unsigned pa;
    va = next_va(index, length);
    for (int i = 0; i < length; i++) if (model.translate(keys[index].key, va + i, pa)) host_mem[pa] = 8'($urandom);
    post_send(port, connection, keys[index].key, va, length, 32'h0000_1000 | index, 48'h5000_0000 + va, 1'b0);
  endfunction

  function automatic int short_length();
    int roll;
    roll = $urandom % 10;
    if (roll < 6) return pick(22, 64);
    if (roll < 9) return pick(65, 512);
    return pick(513, MAX_FRAME_PAYLOAD);
  endfunction

  // ---------------------------------------------------------------------------
  // Domain resets forced inside the device
  // ---------------------------------------------------------------------------
  // The paths are set by tb/Makefile from the reset unit of rnic_top. A domain
  // without a path fails the test, because the reset could not be applied.
  task automatic domain_reset(string domain, realtime duration);
    case (domain)
`ifdef TB_SRAM_RESET
      "sram": begin
        force `TB_SRAM_RESET = 1'b1;
        #(duration);
        release `TB_SRAM_RESET;
      end
`endif
`ifdef TB_CORE_RESET
      "core": begin
        force `TB_CORE_RESET = 1'b1;
        #(duration);
        release `TB_CORE_RESET;
      end
`endif
      default: check(1'b0, $sformatf("no reset path for the %s domain in this build", domain));
    endcase
  endtask
