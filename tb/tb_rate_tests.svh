// =============================================================================
// tb_rate_tests.svh : full-load rate runs at the pins of tb_top
// =============================================================================

  // ---------------------------------------------------------------------------
  // Probes inside the device
  // ---------------------------------------------------------------------------
  `define TB_SLICE(P, D) dut.core.g_port[P].g_dir[D].slice
  `define TB_SLICE_BITS(NAME) {`TB_SLICE(3, 1).NAME, `TB_SLICE(3, 0).NAME, `TB_SLICE(2, 1).NAME, \
                               `TB_SLICE(2, 0).NAME, `TB_SLICE(1, 1).NAME, `TB_SLICE(1, 0).NAME, \
                               `TB_SLICE(0, 1).NAME, `TB_SLICE(0, 0).NAME}

  bit     rate_measuring;
  longint rate_core_cycles;
  longint rate_beats;
  longint rate_queued_sum;
  int     rate_queued_max;
  longint rate_credit_wait_cycles;
  longint rate_requests;
  longint rate_lookups;
  longint rate_hits;
  longint rate_misses;
  longint rate_fills;
  longint rate_slice_requests[8];
  longint rate_slice_hits[8];

  always @(posedge dut.core.clk) begin
    if (rate_measuring) begin
      logic [7:0] taken;
      logic [7:0] hit;
      taken = `TB_SLICE_BITS(xl_req_valid) & `TB_SLICE_BITS(xl_req_ready);
      hit   = `TB_SLICE_BITS(c5_hit);
      for (int slice = 0; slice < 8; slice++) begin
        rate_slice_requests[slice] += taken[slice];
        rate_slice_hits[slice]     += hit[slice];
      end
      rate_core_cycles++;
      if (dut.core.link_tx_valid && dut.core.link_tx_ready) rate_beats++;
      rate_queued_sum += dut.core.queued_bytes;
      if (int'(dut.core.queued_bytes) > rate_queued_max) rate_queued_max = dut.core.queued_bytes;
      if (dut.core.credit_wait) rate_credit_wait_cycles++;
      rate_requests += $countones(`TB_SLICE_BITS(xl_req_valid) & `TB_SLICE_BITS(xl_req_ready));
      rate_lookups  += $countones(`TB_SLICE_BITS(c5_valid));
      rate_hits    += $countones(`TB_SLICE_BITS(c5_hit));
      rate_misses  += $countones(`TB_SLICE_BITS(c5_miss));
      rate_fills   += $countones(dut.core.fill_rsp_valid);
    end
  end

  function automatic longint mac_overruns(int port);
    case (port)
      0: return dut.core.g_port[0].mac.receiver.overruns;
      1: return dut.core.g_port[1].mac.receiver.overruns;
      2: return dut.core.g_port[2].mac.receiver.overruns;
      3: return dut.core.g_port[3].mac.receiver.overruns;
    endcase
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Node access for the rate runs
  // ---------------------------------------------------------------------------
  function automatic void node_rate_settings(int window, realtime retransmit_ns);
    phy0.window = window; phy0.retransmit_ns = retransmit_ns; phy0.queue_depth = 0; phy0.ack_coalesce = 1'b1;
    phy1.window = window; phy1.retransmit_ns = retransmit_ns; phy1.queue_depth = 0; phy1.ack_coalesce = 1'b1;
    phy2.window = window; phy2.retransmit_ns = retransmit_ns; phy2.queue_depth = 0; phy2.ack_coalesce = 1'b1;
    phy3.window = window; phy3.retransmit_ns = retransmit_ns; phy3.queue_depth = 0; phy3.ack_coalesce = 1'b1;
    if ($test$plusargs("node_ack_request_every")) begin
      phy0.ack_request_every = 1'b1; phy1.ack_request_every = 1'b1;
      phy2.ack_request_every = 1'b1; phy3.ack_request_every = 1'b1;
    end
  endfunction

  function automatic void node_ack_wait_clear();
    phy0.ack_wait_max = 0; phy0.ack_wait_sum = 0; phy0.ack_wait_count = 0;
    phy1.ack_wait_max = 0; phy1.ack_wait_sum = 0; phy1.ack_wait_count = 0;
    phy2.ack_wait_max = 0; phy2.ack_wait_sum = 0; phy2.ack_wait_count = 0;
    phy3.ack_wait_max = 0; phy3.ack_wait_sum = 0; phy3.ack_wait_count = 0;
  endfunction

  // time from the last transmission of a WRITE to its acknowledge, mean and worst, us
  function automatic string ack_wait_text(realtime total, int count, realtime worst);
    return $sformatf("%0.1f/%0.1f", count > 0 ? total / count / 1000.0 : 0.0, worst / 1000.0);
  endfunction

  function automatic string node_ack_wait(int port);
    case (port)
      0: return ack_wait_text(phy0.ack_wait_sum, phy0.ack_wait_count, phy0.ack_wait_max);
      1: return ack_wait_text(phy1.ack_wait_sum, phy1.ack_wait_count, phy1.ack_wait_max);
      2: return ack_wait_text(phy2.ack_wait_sum, phy2.ack_wait_count, phy2.ack_wait_max);
      3: return ack_wait_text(phy3.ack_wait_sum, phy3.ack_wait_count, phy3.ack_wait_max);
    endcase
    return "";
  endfunction

  function automatic int node_pending(int port);
    case (port)
      0: return phy0.pending[CONNECTION].size();
      1: return phy1.pending[CONNECTION].size();
      2: return phy2.pending[CONNECTION].size();
      3: return phy3.pending[CONNECTION].size();
    endcase
    return 0;
  endfunction

  function automatic bit node_window_full(int port);
    case (port)
      0: return phy0.unacked[CONNECTION].size() >= phy0.window;
      1: return phy1.unacked[CONNECTION].size() >= phy1.window;
      2: return phy2.unacked[CONNECTION].size() >= phy2.window;
      3: return phy3.unacked[CONNECTION].size() >= phy3.window;
    endcase
    return 0;
  endfunction

  typedef struct {
    longint frames_sent;
    longint frames_received;
    longint bytes_sent;
    longint bytes_received;
    longint acks_sent;
    longint writes_sent;
    longint sends_checked;
    longint retransmits;
    longint naks;
    longint resends;
    longint overruns;
    real    node_ppm;
  } port_snapshot_t;

  function automatic port_snapshot_t port_snapshot(int port);
    port_snapshot_t s;
    case (port)
      0: begin
        s.frames_sent = phy0.frames_sent; s.frames_received = phy0.frames_received;
        s.bytes_sent = phy0.wire_bytes_sent; s.bytes_received = phy0.wire_bytes_received;
        s.acks_sent = phy0.acks_sent; s.writes_sent = phy0.writes_sent; s.sends_checked = phy0.sends_checked;
        s.retransmits = phy0.retransmits; s.naks = phy0.naks_received;
        s.resends = phy0.device_resends; s.node_ppm = phy0.ppm;
      end
      1: begin
        s.frames_sent = phy1.frames_sent; s.frames_received = phy1.frames_received;
        s.bytes_sent = phy1.wire_bytes_sent; s.bytes_received = phy1.wire_bytes_received;
        s.acks_sent = phy1.acks_sent; s.writes_sent = phy1.writes_sent; s.sends_checked = phy1.sends_checked;
        s.retransmits = phy1.retransmits; s.naks = phy1.naks_received;
        s.resends = phy1.device_resends; s.node_ppm = phy1.ppm;
      end
      2: begin
        s.frames_sent = phy2.frames_sent; s.frames_received = phy2.frames_received;
        s.bytes_sent = phy2.wire_bytes_sent; s.bytes_received = phy2.wire_bytes_received;
        s.acks_sent = phy2.acks_sent; s.writes_sent = phy2.writes_sent; s.sends_checked = phy2.sends_checked;
        s.retransmits = phy2.retransmits; s.naks = phy2.naks_received;
        s.resends = phy2.device_resends; s.node_ppm = phy2.ppm;
      end
      3: begin
        s.frames_sent = phy3.frames_sent; s.frames_received = phy3.frames_received;
        s.bytes_sent = phy3.wire_bytes_sent; s.bytes_received = phy3.wire_bytes_received;
        s.acks_sent = phy3.acks_sent; s.writes_sent = phy3.writes_sent; s.sends_checked = phy3.sends_checked;
        s.retransmits = phy3.retransmits; s.naks = phy3.naks_received;
        s.resends = phy3.device_resends; s.node_ppm = phy3.ppm;
      end
    endcase
    s.overruns = mac_overruns(port);
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Keys and addresses
  // ---------------------------------------------------------------------------
  // Each slice has its own key and table region. The page lists lie 16 KB
  // apart, which holds 2,048 pages.
  int rate_payload;
  int rate_pages;
  bit rate_all_miss;
  int rate_writes_queued[4];
  int rate_sends_posted[4];

  function automatic int rate_index(int port, int direction);
    return 64 + 8 * port + 4 * direction;
  endfunction

  // Every frame stays inside one page and one 256-byte block where it can.
  // With all misses each frame takes the next page, and the region is at
  // least twice the 512 cache lines, so a page is evicted before it returns.
  function automatic longint unsigned rate_address(longint unsigned base, int count);
    if (rate_all_miss || rate_payload > 256) return base + 64'(count % rate_pages) * 4096;
    return base + 64'((count / 16) % rate_pages) * 4096 + 64'(count % 16) * 256;
  endfunction

  task automatic register_rate_keys();
    bit ok;
    for (int port = 0; port < 4; port++)
      for (int direction = 0; direction < 2; direction++) begin
        register_region(rate_index(port, direction), (direction ? 48'h2000_0000 : 48'h1000_0000) +
                        48'h100_0000 * port, direction == 1, direction == 0, (2 * port + direction) * 2048,
                        rate_pages, ok);
        check(ok, $sformatf("rate: registration of index %0d refused", rate_index(port, direction)));
      end
  endtask

  // ---------------------------------------------------------------------------
  // Driver: send rings, doorbells and completions
  // ---------------------------------------------------------------------------
  // Sends are posted eight at a time with one doorbell, and only the eighth
  // asks for a completion. CQ_HEAD is written once per eight completions.
  typedef struct {
    int wr_id;
    int dma_id;
  } rate_send_t;

  rate_send_t rate_sends[4][$];
  bit         rate_feeding;
  int         rate_completions[4];

  function automatic void rate_post(int port, bit signal);
    int              index;
    longint unsigned va;
    longint unsigned pa;
    longint unsigned entry;
    bytes_t          payload;
    rate_send_t      record;

    index = rate_index(port, 1);
    va    = rate_address(keys[index].va_start, rate_sends_posted[port]++);
    for (int i = 0; i < rate_payload; i++) begin
      byte unsigned value;
      value = 8'($urandom);
      if (model.translate(keys[index].key, va + i, pa)) host_mem[pa] = value;
      payload.push_back(value);
    end

    entry = SQ_AREA + 64'(port) * 64'h1_0000 + 64'((sq_producer[port] % RING_SIZE) * 32);
    record.wr_id  = next_wr_id[port];
    record.dma_id = model.dma_started(keys[index].key, va, rate_payload, 1'b0, port);
    next_wr_id[port] = (next_wr_id[port] % 65535) + 1;
    mem_write64(entry, va);
    mem_write64(entry + 8, {32'(rate_payload), keys[index].key});
    mem_write64(entry + 16, 48'h5000_0000 + va);
    mem_write64(entry + 24, {16'(record.wr_id), 8'({signal, 1'b0}), 2'b00, 6'(CONNECTION), 32'h0000_1000 | index});
    rate_sends[port].push_back(record);
    node_expect(port, CONNECTION, 32'h0000_1000 | index, 48'h5000_0000 + va, payload, 1'b0);
    sq_producer[port]++;
  endfunction

  task automatic rate_send_loop(int port);
    while (rate_feeding) begin
      if (rate_sends[port].size() <= RING_SIZE - 8) begin
        for (int i = 0; i < 8; i++) rate_post(port, i == 7);
        bridge.reg_write(port_register(port, PORT_SQ_DOORBELL), 64'(sq_producer[port] & 16'hFFFF));
      end else begin
        #(200.0);
      end
    end
  endtask

  task automatic rate_poll(int port);
    longint unsigned cq_base;
    cq_base = CQ_AREA + 64'(port) * 64'h1_0000;
    forever begin
      longint unsigned low;
      longint unsigned high;
      longint unsigned at;
      #(500.0);
      at   = cq_base + 64'((cq_consumer[port] % RING_SIZE) * 16);
      low  = mem_read64(at);
      high = mem_read64(at + 8);
      if (low == 0 && high == 0) continue;
      mem_write64(at, 0);
      mem_write64(at + 8, 0);
      cq_consumer[port]++;
      rate_completions[port]++;
      if (cq_consumer[port] % 8 == 0)
        bridge.reg_write(port_register(port, PORT_CQ_HEAD), 64'(cq_consumer[port] & 16'hFFFF));
      check(low[23:22] == 0 && low[31:24] == 0,
            $sformatf("rate: port %0d completion kind %0d status %0d", port, low[23:22], low[31:24]));
      // a completion covers its own send and every unsignalled send before it
      while (rate_sends[port].size() > 0) begin
        rate_send_t record;
        record = rate_sends[port].pop_front();
        model.dma_done(record.dma_id);
        if (record.wr_id == low[15:0]) break;
        if (rate_sends[port].size() == 0)
          check(1'b0, $sformatf("rate: port %0d completion wr_id %0d matches no send", port, low[15:0]));
      end
    end
  endtask

  // node WRITEs kept queued behind the node's window
  task automatic rate_write_loop(int port);
    int index;
    index = rate_index(port, 0);
    while (rate_feeding) begin
      if (node_pending(port) < 4) begin
        node_write(port, CONNECTION, keys[index].key,
                   rate_address(keys[index].va_start, rate_writes_queued[port]++),
                   random_payload(rate_payload), 1'b0);
      end else begin
        #(100.0);
      end
    end
  endtask

  // pause of a node: its window full of unacknowledged WRITEs
  longint rate_window_stalls[4];

  task automatic rate_stall_sampler();
    while (rate_measuring) begin
      #(64.0);
      for (int port = 0; port < 4; port++) if (node_window_full(port)) rate_window_stalls[port]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rate run
  // ---------------------------------------------------------------------------
  // Pass: every MAC at line rate in both directions over the window, no
  // node pause, no MAC overrun, no retransmission on a port or on the host
  // link, and with +all_miss every lookup missing and at least 11.9 M
  // lookups per second served through the SRAM.
  task automatic test_rate();
    realtime        warm_ns;
    realtime        window_ns;
    realtime        start;
    realtime        drain_start;
    port_snapshot_t at_start[4];
    port_snapshot_t at_end[4];
    longint         bytes_in_before[8];
    longint         bytes_out_before[8];
    longint         type_in_before[16];
    longint         type_out_before[16];
    longint         packets_in_before[16];
    longint         packets_out_before[16];
    longint         requester_bytes_before[16];
    longint         requester_count_before[16];
    longint         sram_reads;
    longint         sram_writes;
    int             replays_before;
    int             naks_in_before;
    int             naks_out_before;
    int             crc_before;
    int             frame_bytes;
    real            window_us;
    real            load_in;
    real            load_out;

    rate_payload  = plus_int("payload", 22);
    rate_all_miss = $test$plusargs("all_miss");
    rate_pages    = plus_int("pages", rate_all_miss ? 2048 : 128);
    warm_ns       = plus_int("warm_us", 100) * 1000.0;
    window_ns     = plus_int("window_us", 2000) * 1000.0;
    frame_bytes   = rate_payload + 14 + TRANSPORT_HEADER_BYTES + 4;
    if (frame_bytes < 64) frame_bytes = 64;
    $display("tb_top: rate run, %0d-byte frames (payload %0d), %s, window %0.0f us after %0.0f us", frame_bytes,
             rate_payload, rate_all_miss ? "every lookup missing" : "lookups may hit", window_ns / 1000.0,
             warm_ns / 1000.0);

    own_completion_poll = 1'b1;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_rate_keys();
    node_settings(0, 0);
    node_rate_settings(plus_int("node_window", 128), plus_int("node_retransmit_us", 200) * 1000.0);

    // traffic
    // +receive_only and +transmit_only leave one direction idle, for diagnosis
    rate_feeding = 1'b1;
    for (int port = 0; port < 4; port++) begin
      automatic int p = port;
      fork
        rate_poll(p);
        if (!$test$plusargs("transmit_only")) rate_write_loop(p);
        if (!$test$plusargs("receive_only")) rate_send_loop(p);
      join_none
    end
    #(warm_ns);

    // window
    for (int port = 0; port < 4; port++) at_start[port] = port_snapshot(port);
    bytes_in_before  = bridge.link_bytes_in;
    bytes_out_before = bridge.link_bytes_out;
    type_in_before         = bridge.type_bytes_in;
    type_out_before        = bridge.type_bytes_out;
    packets_in_before      = bridge.type_packets_in;
    packets_out_before     = bridge.type_packets_out;
    requester_bytes_before = bridge.completion_bytes_by_requester;
    requester_count_before = bridge.completions_by_requester;
    sram_reads       = sram.reads;
    sram_writes      = sram.writes;
    replays_before   = bridge.replays;
    naks_in_before   = bridge.naks_received;
    naks_out_before  = bridge.naks_sent;
    crc_before       = bridge.crc_errors_seen;
    start            = $realtime;
    rate_measuring   = 1'b1;
    node_ack_wait_clear();
    fork rate_stall_sampler(); join_none
    #(window_ns);
    rate_measuring = 1'b0;
    window_ns      = $realtime - start;
    window_us      = window_ns / 1000.0;
    for (int port = 0; port < 4; port++) at_end[port] = port_snapshot(port);
    rate_feeding = 1'b0;

    // MACs
    // Line rate is judged on data frames, WRITEs from the node and sends
    // from the device, and one frame is allowed for the window edges.
    $display("tb_top: rate node window %0d, retransmit after %0.0f us", phy0.window, phy0.retransmit_ns / 1000.0);
    $display("tb_top: rate port dir   frames    data  wire %%  data %%  pauses  overruns  retransmits  NAKs  resends  ack wait us");
    for (int port = 0; port < 4; port++) begin
      real    byte_in_ns;
      real    byte_out_ns;
      real    wire_in;
      real    wire_out;
      real    data_in;
      real    data_out;
      real    allowed_in;
      real    allowed_out;
      longint frames_in;
      longint frames_out;
      longint writes_in;
      longint sends_out;
      real    control_out;
      byte_in_ns  = 8.0 * (1.0 + at_start[port].node_ppm * 1.0e-6);
      byte_out_ns = 8.0 * (1.0 + ref_ppm * 1.0e-6);
      frames_in   = at_end[port].frames_sent - at_start[port].frames_sent;
      frames_out  = at_end[port].frames_received - at_start[port].frames_received;
      writes_in   = at_end[port].writes_sent - at_start[port].writes_sent;
      sends_out   = at_end[port].sends_checked - at_start[port].sends_checked;
      wire_in     = (at_end[port].bytes_sent - at_start[port].bytes_sent + 12.0 * frames_in) * byte_in_ns / window_ns;
      wire_out    = (at_end[port].bytes_received - at_start[port].bytes_received + 12.0 * frames_out) * byte_out_ns /
                    window_ns;
      data_in     = writes_in * (frame_bytes + 20.0) * byte_in_ns / window_ns;
      data_out    = sends_out * (frame_bytes + 20.0) * byte_out_ns / window_ns;
      allowed_in  = 0.999 - (frame_bytes + 20.0) * byte_in_ns / window_ns;
      allowed_out = 0.999 - (frame_bytes + 20.0) * byte_out_ns / window_ns;
      control_out = (frames_out - sends_out) * 84.0 * byte_out_ns / window_ns;
      $display("tb_top: rate %4d  in  %7d  %6d  %6.2f  %6.2f  %6d  %8d  %11d  %4d  %7s  %s", port, frames_in, writes_in,
               100.0 * wire_in, 100.0 * data_in, rate_window_stalls[port],
               at_end[port].overruns - at_start[port].overruns, at_end[port].retransmits - at_start[port].retransmits,
               at_end[port].naks - at_start[port].naks, "-", node_ack_wait(port));
      $display("tb_top: rate %4d  out %7d  %6d  %6.2f  %6.2f  %6s  %8s  %11s  %4s  %7d", port, frames_out, sends_out,
               100.0 * wire_out, 100.0 * data_out, "-", "-", "-", "-", at_end[port].resends - at_start[port].resends);
      $display("tb_top: rate %4d  ACK and NAK frames %0d, %0.3f M/s, %0.2f %% of the transmit wire", port,
               frames_out - sends_out, (frames_out - sends_out) / window_ns * 1000.0, 100.0 * control_out);
      check(data_in >= allowed_in, $sformatf("rate: port %0d receives WRITEs at %0.2f %% of line rate", port,
                                             100.0 * data_in));
      check(data_out >= allowed_out, $sformatf("rate: port %0d sends at %0.2f %% of line rate", port, 100.0 * data_out));
      check(frame_bytes != 64 || control_out <= 0.01,
            $sformatf("rate: port %0d ACK and NAK frames take %0.2f %% of the transmit wire", port, 100.0 * control_out));
      check(rate_window_stalls[port] == 0,
            $sformatf("rate: port %0d node paused with its window full in %0d samples", port, rate_window_stalls[port]));
      check(at_end[port].overruns == at_start[port].overruns,
            $sformatf("rate: port %0d dropped %0d frames in the receive FIFO", port,
                      at_end[port].overruns - at_start[port].overruns));
      check(at_end[port].retransmits == at_start[port].retransmits && at_end[port].naks == at_start[port].naks,
            $sformatf("rate: port %0d node retransmitted %0d WRITEs after %0d NAKs", port,
                      at_end[port].retransmits - at_start[port].retransmits, at_end[port].naks - at_start[port].naks));
      check(at_end[port].resends == at_start[port].resends,
            $sformatf("rate: port %0d device resent %0d frames", port, at_end[port].resends - at_start[port].resends));
    end

    // host link
    load_in  = 0.0;
    load_out = 0.0;
    for (int t = 1; t < 6; t++) begin
      load_in  += bridge.link_bytes_in[t] - bytes_in_before[t];
      load_out += bridge.link_bytes_out[t] - bytes_out_before[t];
    end
    $display("tb_top: rate host link to host   %6.2f %% (TLP %0.2f, STATE %0.2f, NAK %0.2f, other %0.2f %%)",
             100.0 * load_in / (625.0 * window_us),
             100.0 * (bridge.link_bytes_in[1] - bytes_in_before[1]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_in[2] - bytes_in_before[2]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_in[3] - bytes_in_before[3]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_in[4] - bytes_in_before[4]) / (625.0 * window_us));
    $display("tb_top: rate host link to device %6.2f %% (TLP %0.2f, STATE %0.2f, NAK %0.2f, other %0.2f %%)",
             100.0 * load_out / (625.0 * window_us),
             100.0 * (bridge.link_bytes_out[1] - bytes_out_before[1]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_out[2] - bytes_out_before[2]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_out[3] - bytes_out_before[3]) / (625.0 * window_us),
             100.0 * (bridge.link_bytes_out[4] - bytes_out_before[4]) / (625.0 * window_us));
    // TLP bytes by packet type, percent of the link, and packets per type
    for (int t = 0; t < 8; t++)
      if (bridge.type_packets_in[t] != packets_in_before[t] || bridge.type_packets_out[t] != packets_out_before[t])
        $display("tb_top: rate host link type %0d: to host %6.2f %% in %0d packets, to device %6.2f %% in %0d packets",
                 t, 100.0 * (bridge.type_bytes_in[t] - type_in_before[t]) / (625.0 * window_us),
                 bridge.type_packets_in[t] - packets_in_before[t],
                 100.0 * (bridge.type_bytes_out[t] - type_out_before[t]) / (625.0 * window_us),
                 bridge.type_packets_out[t] - packets_out_before[t]);
    for (int r = 0; r < 16; r++)
      if (bridge.completions_by_requester[r] != requester_count_before[r])
        $display("tb_top: rate host link completions to requester %0d: %0d, %6.2f %% of the link",
                 r, bridge.completions_by_requester[r] - requester_count_before[r],
                 100.0 * (bridge.completion_bytes_by_requester[r] - requester_bytes_before[r]) / (625.0 * window_us));
    $display("tb_top: rate host link replays %0d, NAKs from the device %0d, NAKs to the device %0d, CRC errors %0d",
             bridge.replays - replays_before, bridge.naks_received - naks_in_before,
             bridge.naks_sent - naks_out_before, bridge.crc_errors_seen - crc_before);
    check(bridge.replays == replays_before && bridge.naks_received == naks_in_before &&
          bridge.naks_sent == naks_out_before && bridge.crc_errors_seen == crc_before,
          "rate: the host link replayed or NAKed in the window");

    // arbiter, lookups and SRAM
    $display("tb_top: rate arbiter beats %0.1f %% of %0d core cycles, queued bytes mean %0.0f max %0d, credit wait %0.2f %%",
             100.0 * rate_beats / rate_core_cycles, rate_core_cycles, 1.0 * rate_queued_sum / rate_core_cycles,
             rate_queued_max, 100.0 * rate_credit_wait_cycles / rate_core_cycles);
    $display("tb_top: rate lookup requests %0.2f M/s, cache probes %0.2f M/s (%0d hits, %0d misses), fills %0.2f M/s, SRAM %0.2f M accesses/s (%0d reads, %0d writes)",
             rate_requests / window_us, rate_lookups / window_us, rate_hits, rate_misses, rate_fills / window_us,
             (sram.reads - sram_reads + sram.writes - sram_writes) / window_us, sram.reads - sram_reads,
             sram.writes - sram_writes);
    for (int slice = 0; slice < 8; slice++)
      $display("tb_top: rate slice %0d (port %0d %s) lookups %0.3f M/s, %0d hits", slice, slice / 2,
               slice % 2 ? "transmit" : "receive", rate_slice_requests[slice] / window_us, rate_slice_hits[slice]);
    if (rate_all_miss) begin
      check(rate_hits == 0, $sformatf("rate: %0d lookups hit their cache", rate_hits));
      check(rate_fills / window_us >= 11.9,
            $sformatf("rate: %0.2f M lookups per second through the SRAM, below 11.9", rate_fills / window_us));
    end

    // drain and final checks
    drain_start = $realtime;
    while ($realtime - drain_start < 1000000.0 &&
           (node_outstanding() > 0 || rate_sends[0].size() + rate_sends[1].size() + rate_sends[2].size() +
            rate_sends[3].size() > 0 || !bridge.idle())) #(1000.0);
    check(node_outstanding() == 0, $sformatf("rate: %0d node WRITEs never acknowledged", node_outstanding()));
    for (int port = 0; port < 4; port++)
      check(rate_sends[port].size() == 0, $sformatf("rate: port %0d has %0d sends without a completion", port,
                                                    rate_sends[port].size()));
    $display("tb_top: rate drained in %0.0f us, simulated %0.0f us in all", ($realtime - drain_start) / 1000.0,
             $realtime / 1000.0);
    final_fence_check();
  endtask
