// =============================================================================
// tb_tests.svh : scenarios of tb_top, selected with +test=
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  localparam int CONNECTION = 1;

  // PHY reset, settling and port-up hold take milliseconds with full timers
  localparam int BRING_UP_SCALE = SHORT_TIMERS ? 1 : 50;

  int plus_frames;
  bit own_completion_poll;
  int receive_index[4];
  int transmit_index[4];

  function automatic int plus_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  task automatic bring_up();
    longint unsigned value;
    board_reset_n = 1'b0;
    #(500.0);
    check_controls_known();
    #(1500.0);
    board_reset_n = 1'b1;
    #(200.0);
    check_controls_known();
    wait_link_up(300000 * BRING_UP_SCALE);
    if (bridge.state != bridge.LINK_UP) return;
    read_register(REG_ID, value);
    check(value == ADAPTER_ID, $sformatf("ID register 0x%016h", value));
    begin
      realtime start;
      start = $realtime;
      do begin
        read_register(REG_STATUS, value);
        if (!value[5]) #(2000.0);
      end while (!value[5] && $realtime - start < 100000);
    end
    check(value[0] && value[5], $sformatf("STATUS 0x%016h after reset, expected link up and key sweep done", value));

    // traffic waits for every port to report up
    begin
      realtime start;
      start = $realtime;
      while (value[4:1] != 4'hF && $realtime - start < 400000.0 * BRING_UP_SCALE) begin
        #(5000.0);
        read_register(REG_STATUS, value);
      end
    end
    check(value[4:1] == 4'hF, $sformatf("STATUS 0x%016h, not every port up", value));
    read_register(REG_EPOCH, value);
    check(value == 0, $sformatf("EPOCH 0x%016h after reset", value));
    read_register(REG_RETIRED, value);
    for (int port = 0; port < 4; port++) setup_port(port, CONNECTION, 100 * port);
    if (own_completion_poll) return;
    fork
      poll_completions(0);
      poll_completions(1);
      poll_completions(2);
      poll_completions(3);
    join_none
  endtask

  // one receive key and one transmit key per port, regions apart in the table
  task automatic register_port_keys(int pages);
    bit ok;
    for (int port = 0; port < 4; port++) begin
      receive_index[port]  = 16 + port;
      transmit_index[port] = 32 + port;
      register_region(receive_index[port], 48'h1000_0000 + 48'h100_0000 * port + 48'h123, 1'b0, 1'b1,
                      port * 64, pages, ok);
      register_region(transmit_index[port], 48'h2000_0000 + 48'h100_0000 * port, 1'b1, 1'b0,
                      512 + port * 64, pages, ok);
    end
  endtask

  // node WRITEs and posted sends on one port, with the keys current at each step
  task automatic port_traffic(int port, int frames, int send_every, realtime gap_ns);
    for (int i = 0; i < frames; i++) begin
      if (keys.exists(receive_index[port])) random_write(port, CONNECTION, receive_index[port], short_length());
      if (send_every > 0 && i % send_every == 0 && keys.exists(transmit_index[port]))
        random_send(port, CONNECTION, transmit_index[port], short_length());
      #(gap_ns * (0.5 + ($urandom % 100) / 100.0));
    end
  endtask

  // A sweep must see WRITEs on both sides of the invalidate, or it missed the window.
  task automatic race_window_check(string name);
    int executed;
    int refused;
    // the data checks run 8 us after each ACK
    #(10000.0);
    executed = phy0.writes_executed + phy1.writes_executed + phy2.writes_executed + phy3.writes_executed;
    refused  = error_completions[0] + error_completions[1] + error_completions[2] + error_completions[3];
    $display("tb_top: %s race: %0d WRITEs executed, %0d refused", name, executed, refused);
    check(executed > 0 && refused > 0, $sformatf("%s: the sweep never reached both outcomes (%0d executed, %0d refused)",
                                                 name, executed, refused));
  endtask

  task automatic final_fence_check();
    longint unsigned epoch;
    longint unsigned retired;
    bit              done;
    if (model.epoch_expected() > 0) wait_retired(model.epoch_expected() - 1, 200000, done);
    read_register(REG_EPOCH, epoch);
    read_register(REG_RETIRED, retired);
    check(epoch[31:0] == model.epoch_expected(), $sformatf("EPOCH %0d at the end, %0d invalidates accepted",
                                                           epoch, model.epoch_expected()));
    check(retired[31:0] == model.retired_expected(), $sformatf("RETIRED 0x%08h at the end, expected 0x%08h",
                                                               retired, model.retired_expected()));
  endtask

  // re-registers an index after its invalidate retired, on the same table region
  task automatic reuse_index(int index);
    bit ok;
    key_info_t old;
    old = keys[index];
    register_region(index, old.va_start, old.right_read, old.right_write, old.table_base, old.pages, ok);
    check(ok, $sformatf("re-registration of index %0d after its retire was refused", index));
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  // Each test runs in its own process, which keeps every generated C++
  // function small enough to compile in reasonable time.
  bit test_started;
  bit test_finished;

  `define TB_TEST(NAME, CALL) \
    initial begin \
      wait (test_started); \
      if (test_name == NAME) begin \
        CALL; \
        test_finished = 1'b1; \
      end \
    end

  `TB_TEST("loopback",           test_loopback())
  `TB_TEST("ci",                 test_ci())
  `TB_TEST("dr01_bus_epoch",     test_race_sweep(1, 0, 40, 100.0))
  `TB_TEST("dr02_stamp_push",    test_race_sweep(1, 1, 40, 100.0))
  `TB_TEST("dr03_fence_sample",  test_fence_sample())
  `TB_TEST("dr04_inval_rmw",     test_race_sweep(4, 0, 48, 75.0))
  `TB_TEST("dr05_stale_fill",    test_stale_fill())
  `TB_TEST("dr07_abort_late",    test_abort_late())
  `TB_TEST("dr09_pending_reuse", test_pending_reuse())
  `TB_TEST("dr11_retire_bound",  test_retire_bound())
  `TB_TEST("retire_replay_path", test_retire_replay_path())
  `TB_TEST("link_state_lost_idle", test_state_lost_idle())
  `TB_TEST("dr13_retire_drop",   test_retire_drop())
  `TB_TEST("dr19_reset_unit",    test_reset_unit())
  `TB_TEST("retire_overtake",    test_retire_overtake())
  `TB_TEST("link_drop_replay",   test_link_drop_replay())
  `TB_TEST("sram_reset_reg",     test_sram_reset_registration())
  `TB_TEST("trace",              test_trace())
`ifndef TB_GATE_NETLIST
  `TB_TEST("rate",               test_rate())
  `TB_TEST("bound_retire",       test_bound_retire())
  `TB_TEST("bound_abort",        test_bound_abort())
`endif

  `include "tb_cover_tests.svh"

  localparam string TEST_NAMES = {" loopback ci dr01_bus_epoch dr02_stamp_push dr03_fence_sample dr04_inval_rmw",
                                  " dr05_stale_fill dr07_abort_late dr09_pending_reuse dr11_retire_bound",
                                  " retire_replay_path link_state_lost_idle",
                                  " dr13_retire_drop dr19_reset_unit retire_overtake link_drop_replay",
                                  " sram_reset_reg trace rate bound_retire bound_abort "};

  task automatic run_test(string name);
    bit    known;
    string names;
    plus_frames = plus_int("frames", 24);
    names = {TEST_NAMES, RESET_TEST_NAMES, EPOCH_TEST_NAMES, COVER_TEST_NAMES};
    known = 1'b0;
    for (int i = 0; i + name.len() + 2 <= names.len(); i++)
      if (names.substr(i, i + name.len() + 1) == {" ", name, " "}) known = 1'b1;
    if (!known) begin
      check(1'b0, $sformatf("unknown test %s", name));
      return;
    end
    test_started = 1'b1;
    wait (test_finished);
  endtask

  // ---------------------------------------------------------------------------
  // Loopback of the bench against itself, used before the RTL exists
  // ---------------------------------------------------------------------------
  task automatic test_loopback();
    board_reset_n = 1'b0;
    #(500.0);
    board_reset_n = 1'b1;
    wait_link_up(50000);
    for (int i = 0; i < 40; i++) bridge.reg_write(16'h0100, 64'(i));
    bridge.tx_error_next = 2;
    for (int i = 0; i < 40; i++) bridge.reg_write(16'h0108, 64'(i));
    #(20000.0);
    check(bridge.tlps_received == 80, $sformatf("loopback: %0d TLPs came back of 80", bridge.tlps_received));
    check(bridge.crc_errors_seen == 2 && bridge.replays >= 1,
          $sformatf("loopback: %0d CRC errors and %0d replays", bridge.crc_errors_seen, bridge.replays));
    check(bridge.idle(), "loopback: replay buffer not empty");
    node_settings(20, 0);
    node_open(0, CONNECTION, 0);
    for (int i = 0; i < 10; i++) node_write(0, CONNECTION, 32'h805, 48'h1000, random_payload(short_length()), 1'b0);
    #(60000.0);
    check(phy0.frames_received >= 10, $sformatf("loopback: %0d frames came back of 10", phy0.frames_received));
    check(phy0.bad_fcs_seen == 0, "loopback: FCS error without one planted");

    // the frame checker must see a planted FCS error
    phy0.bad_fcs_planted = 1'b1;
    phy0.send_frame(phy0.ethernet_frame(random_payload(40)), 1'b1);
    #(5000.0);
    check(phy0.bad_fcs_seen == 1, $sformatf("loopback: %0d FCS errors seen of 1 planted", phy0.bad_fcs_seen));
    phy0.bad_fcs_planted = 1'b0;
    check(sram.peek(3) == 36'h1_2345_6783 && sram.writes == 8,
          $sformatf("loopback: SRAM word 3 is 0x%09h after %0d writes", sram.peek(3), sram.writes));
    bridge.drop_link(2000);
    wait_link_up(50000);
    check(bridge.session == 2, "loopback: no second session after a link drop");
  endtask

  // ---------------------------------------------------------------------------
  // CI: traffic with stalls and errors, a retrain, fences racing DMAs
  // ---------------------------------------------------------------------------
  task automatic test_ci();
    bit done;
    longint unsigned value;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(8);
    node_settings(48, 12);

    fork
      port_traffic(0, plus_frames, 3, 1500);
      port_traffic(1, plus_frames, 3, 1500);
      port_traffic(2, plus_frames, 3, 1500);
      port_traffic(3, plus_frames, 3, 1500);
      begin
        int unsigned epoch_a;
        int unsigned epoch_b;

        // link CRC errors both ways
        #(8000.0);
        bridge.tx_error_next = 1;
        bridge.rx_error_next = 1;

        // fences on keys in use on every slice, then reuse of the indexes
        #(6000.0);
        epoch_a = invalidate_key(receive_index[0]);
        epoch_b = invalidate_key(transmit_index[1]);
        void'(invalidate_key(receive_index[2]));
        void'(invalidate_key(transmit_index[3]));
        wait_retired(model.epoch_expected() - 1, 100000, done);
        reuse_index(receive_index[0]);
        reuse_index(transmit_index[1]);
        reuse_index(receive_index[2]);
        reuse_index(transmit_index[3]);

        // host link retrain in mid-traffic, then a read in its first cycle up
        #(4000.0);
        fork bridge.drop_link(3000); join_none
        #(10.0);
        wait (bridge.state == bridge.LINK_UP);
        read_register(REG_ID, value);
        check(value == ADAPTER_ID, $sformatf("ID read right after the retrain gave 0x%016h", value));
        void'(invalidate_key(transmit_index[0]));
        void'(invalidate_key(receive_index[1]));
      end
    join

    wait_until_idle(400000);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-01, DR-02, DR-04: one WRITE per round against an invalidate of its key,
  // the invalidate moved by `step_ns` each round
  // ---------------------------------------------------------------------------
  task automatic test_race_sweep(int ports, bit cold_cache, int rounds, real step_ns);
    bit done;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    for (int round = 0; round < rounds; round++) begin
      // the sweep starts at the last byte of the frame, so the lookup falls inside it
      for (int port = 0; port < ports; port++) random_write(port, CONNECTION, receive_index[port], 512 + 64 * (round % 16));
      wait_wire_idle();
      #(step_ns * round);
      for (int port = 0; port < ports; port++) void'(invalidate_key(receive_index[port]));
      wait_retired(model.epoch_expected() - 1, 100000, done);
      wait_until_idle(200000);
      for (int port = 0; port < ports; port++) begin
        bit ok;
        key_info_t old;
        old = keys[receive_index[port]];
        // a fresh table region keeps the cache cold for DR-02
        register_region(old.index, old.va_start, 1'b0, 1'b1,
                        cold_cache ? (old.table_base + 8) % 256 + 1024 : old.table_base, old.pages, ok);
      end
    end
    race_window_check(test_name);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-03: back-to-back invalidates while other slices hold older DMAs
  // ---------------------------------------------------------------------------
  task automatic test_fence_sample();
    bit done;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(8);
    node_settings(0, 0);
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < 4; i++) random_write(port, CONNECTION, receive_index[port], MAX_FRAME_PAYLOAD);
      #(2000.0);
      for (int i = 0; i < 6; i++) void'(invalidate_key(100 + i));
      for (int port = 0; port < 4; port++) random_send(port, CONNECTION, transmit_index[port], 1024);
      wait_retired(model.epoch_expected() - 1, 100000, done);
      wait_until_idle(200000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-05: fill requested after the flush behind a registration, then key reuse
  // ---------------------------------------------------------------------------
  task automatic test_stale_fill();
    bit done;
    bit ok;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    for (int round = 0; round < 6; round++) begin
      // a large registration fills the SRAM write queue while WRITEs miss
      fork
        register_region(200 + round, 48'h4000_0000, 1'b1, 1'b1, 2048 + round * 512, 256, ok);
        begin
          for (int port = 0; port < 4; port++) random_write(port, CONNECTION, receive_index[port], 700);
          #(1500.0 + 300.0 * round);
          void'(invalidate_key(receive_index[0]));
        end
      join
      wait_retired(model.epoch_expected() - 1, 100000, done);
      wait_until_idle(200000);
      reuse_index(receive_index[0]);
      for (int i = 0; i < 4; i++) random_write(0, CONNECTION, receive_index[0], 300);
      void'(invalidate_key(200 + round));
      wait_until_idle(200000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-07: a PHY drop aborts its slices with lookups and fills in flight
  // ---------------------------------------------------------------------------
  task automatic test_abort_late();
    bit done;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(8);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) begin
        random_write(round % 4, CONNECTION, receive_index[round % 4], MAX_FRAME_PAYLOAD);
        random_send(round % 4, CONNECTION, transmit_index[round % 4], 800);
      end
      #(3000.0 + 700.0 * round);
      fork phy_drop(round % 4, 20000, round[0]); join_none
      #(2000.0);
      // every epoch of the aborted slices must be released well inside 100 us
      void'(invalidate_key(300 + round));
      wait_retired(model.epoch_expected() - 1, 100000, done);
      wait_until_idle(400000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-09: an index whose invalidate is pending refuses registration
  // ---------------------------------------------------------------------------
  int posted_mark;

  // waits for a posted packet past the count in posted_mark
  task automatic wait_posted(realtime timeout_ns);
    realtime start;
    start = $realtime;
    while (bridge.rx_received[CLASS_POSTED] == posted_mark && $realtime - start < timeout_ns) #(20.0);
    check(bridge.rx_received[CLASS_POSTED] != posted_mark,
          $sformatf("no host write within %0.0f us", timeout_ns / 1000.0));
  endtask

  task automatic test_pending_reuse();
    bit done;
    bit ok;
    int unsigned epoch;
    key_info_t old;
    bridge.credit_window[CLASS_POSTED] = 2;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);

    // Posted credits are held back, so the WRITE stays live before the arbiter.
    // The frame takes over 8 us on the wire, so the invalidate waits for its
    // first host write, which makes the DMA older than the invalidate.
    bridge.hold_class[CLASS_POSTED] = 1'b1;
    posted_mark = bridge.rx_received[CLASS_POSTED];
    random_write(0, CONNECTION, receive_index[0], 1000);
    wait_posted(50000);
    old   = keys[receive_index[0]];
    epoch = invalidate_key(receive_index[0]);
    #(4000.0);
    check(!model.epoch_retired(epoch), "DR-09: invalidate retired while a DMA stamped before it was held");

    // a fresh table region, because the region of a key is reused only after its retire
    register_region(old.index, old.va_start, 1'b0, 1'b1, old.table_base + 1024, old.pages, ok);
    check(!ok, "DR-09: registration of an index with a pending invalidate was accepted");

    bridge.hold_class[CLASS_POSTED] = 1'b0;
    wait_retired(epoch, 100000, done);
    wait_until_idle(200000);
    register_region(old.index, old.va_start, 1'b0, 1'b1, old.table_base, old.pages, ok);
    check(ok, "DR-09: registration after the retire was refused");
    random_write(0, CONNECTION, receive_index[0], 300);
    wait_until_idle(200000);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-11: retire within 2 us of the last older DMA at full load
  // ---------------------------------------------------------------------------
  task automatic test_retire_bound();
    bit done;
    realtime worst;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(16);
    node_settings(0, 0);
    worst = 0;
    for (int round = 0; round < 6; round++) begin
      int unsigned epoch;
      realtime     gap;
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < 2; i++) random_write(port, CONNECTION, receive_index[port], MAX_FRAME_PAYLOAD);
      // the invalidate follows the last byte of the last frame, so every DMA is older
      wait_wire_idle();
      #(97.0 * round);
      epoch = invalidate_key(400 + round);
      bridge.mark_retire_watch();
      wait_retired(epoch, 100000, done);
      gap = bridge.retire_watch_time - bridge.retire_watch_last_write;
      if (gap > worst) worst = gap;
      check(gap <= 2000.0, $sformatf("DR-11: retire %0.0f ns after the last older write executed", gap));
      wait_until_idle(200000);
    end
    $display("tb_top: DR-11 worst retire after the last older write: %0.0f ns", worst);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // Retire path with one replay at the host's NAK turnaround
  // ---------------------------------------------------------------------------
  // Maximum frames on all four ports, started 3.1 us apart, keep the queue
  // full of 160-byte writes while the invalidate is taken. When the retire
  // is offered at the arbiter the host corrupts the TLP frame that it
  // receives next and NAKs it after exactly the turnaround. The path is
  // timed from the offer to the retire's arrival at the host, and the fence
  // engine's 7 cycles are added.
  realtime replay_offered_at;
  int      retire_offered_queue;

`ifdef TB_CORE
  always @(posedge `TB_CORE.fence.retire_valid) begin
    replay_offered_at    = $realtime;
    retire_offered_queue = `TB_CORE.queued_bytes;
  end
`endif

  task automatic test_retire_replay_path();
    bit      done;
    realtime worst;
    int      rounds;
`ifndef TB_CORE
    check(1'b0, "retire_replay_path: TB_CORE is not defined, the retire offer cannot be seen");
    return;
`endif
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    if (bridge.nak_turnaround_ns == 0) bridge.nak_turnaround_ns = 400;
    rounds = plus_int("rounds", 8);
    register_port_keys(16);
    node_settings(0, 0);
    worst = 0;
    for (int round = 0; round < rounds; round++) begin
      int unsigned epoch;
      realtime     path;
      int          naks;
      int          writes;
      writes = bridge.writes_executed;
      fork
        for (int port = 0; port < 4; port++) begin
          for (int i = 0; i < 3; i++) random_write(port, CONNECTION, receive_index[port], MAX_FRAME_PAYLOAD);
          #(3100.0);
        end
      join_none
      wait (bridge.writes_executed >= writes + 12);
      #(4000.0 + 397.0 * round);
      naks = bridge.naks_sent;
      replay_offered_at = 0;
      epoch = invalidate_key(600 + round);
      bridge.mark_retire_watch();
      wait (replay_offered_at > 0);
      bridge.rx_error_next = 1;
      wait_retired(epoch, 100000, done);
      path = bridge.retire_watch_time - replay_offered_at + 87.5;
      check(bridge.naks_sent == naks + 1, $sformatf("retire path: %0d NAKs in the round", bridge.naks_sent - naks));
      check(path <= 2000.0, $sformatf("retire path: %0.0f ns with one replay", path));
      $display("tb_top: retire path round %0d: %0.0f ns with one replay, %0d wire bytes queued at the offer",
               round, path, retire_offered_queue);
      if (path > worst) worst = path;
      wait_until_idle(200000);
    end
    $display("tb_top: retire path worst %0.0f ns with one replay, NAK turnaround %0.0f ns, STATE frames %0.0f ns apart at least",
             worst, bridge.nak_turnaround_ns, bridge.peer_state_shortest);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // A lost STATE frame that acknowledges the last TLP before a pause
  // ---------------------------------------------------------------------------
  // The device answers a register read and then has nothing to send. The
  // host's STATE frame that acknowledges the completion is corrupted, so
  // only the unconditional STATE frame that follows can acknowledge it
  // before the device's replay time-out. With the shortened watchdogs of
  // the simulation a late STATE frame takes the link down rather than
  // causing a replay, so both are checked.
  task automatic test_state_lost_idle();
    longint unsigned value;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    #(20000.0);
    for (int round = 0; round < 4; round++) begin
      int duplicates;
      int corrupted;
      int session;
      session    = bridge.session;
      duplicates = bridge.duplicates_seen;
      corrupted  = bridge.state_ack_errors_sent;
      bridge.state_ack_errors_next = 1;
      read_register(REG_EPOCH, value);
      #(16000.0 + 1000.0 * round);
      check(bridge.state_ack_errors_sent == corrupted + 1, "state lost: no acknowledging STATE frame was corrupted");
      check(bridge.duplicates_seen == duplicates,
            $sformatf("state lost: %0d packets replayed with none in error", bridge.duplicates_seen - duplicates));
      check(bridge.session == session, "state lost: the link went down");
    end
    $display("tb_top: state lost: %0d STATE frames corrupted, %0d packets replayed, STATE resend %0.0f ns",
             bridge.state_ack_errors_sent, bridge.duplicates_seen, bridge.state_resend_ns);
  endtask

  // ---------------------------------------------------------------------------
  // DR-13: the retire is lost with the link, retirement must be resent
  // ---------------------------------------------------------------------------
  task automatic test_retire_drop();
    bit done;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    for (int round = 0; round < 4; round++) begin
      int unsigned epoch;
      random_write(round, CONNECTION, receive_index[round], 600);
      #(3000.0);
      // the next RETIRE is damaged on the wire and the link drops before its replay
      bridge.drop_next_retire = 1'b1;
      epoch = invalidate_key(500 + round);
      wait (bridge.retire_dropped);
      bridge.retire_dropped = 1'b0;
      fork bridge.drop_link(2000); join_none
      #(10.0);
      wait (bridge.state == bridge.LINK_UP);
      bridge.no_register_poll = 1'b1;
      wait_retired(epoch, 20000, done);
      bridge.no_register_poll = 1'b0;
      check(bridge.first_tlp_type == PKT_RETIRE,
            $sformatf("DR-13: first packet after the retrain has type %0d, not RETIRE", bridge.first_tlp_type));
      wait_until_idle(200000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // DR-19: retrains and domain resets in heavy traffic re-execute nothing
  // ---------------------------------------------------------------------------
  task automatic test_reset_unit();
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(8);
    node_settings(16, 0);
    fork
      port_traffic(0, plus_frames, 2, 800);
      port_traffic(1, plus_frames, 2, 800);
      port_traffic(2, plus_frames, 2, 800);
      port_traffic(3, plus_frames, 2, 800);
      begin
        for (int i = 0; i < 3; i++) begin
          #(7000.0 + 1300.0 * i);
          fork bridge.drop_link(1500 + 500 * i); join_none
          #(10.0);
          wait (bridge.state == bridge.LINK_UP);
          for (int port = 0; port < 4; port++)
            bridge.reg_write(port_register(port, PORT_CQ_HEAD), 64'(cq_consumer[port] & 16'hFFFF));
        end
        #(5000.0);
        domain_reset("sram", 2000);
      end
    join
    wait_until_idle(400000);
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // A bridge that lets a retire overtake an older write: the model must object
  // ---------------------------------------------------------------------------
  task automatic test_retire_overtake();
    bit done;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    bridge.break_ordering = 1'b1;
    for (int i = 0; i < 6; i++) random_write(0, CONNECTION, receive_index[0], MAX_FRAME_PAYLOAD);

    // the invalidate goes out once the first write of a DMA is held in the bridge
    begin
      realtime start;
      start = $realtime;
      while (bridge.deferred.size() == 0 && $realtime - start < 200000) #(10.0);
      check(bridge.deferred.size() > 0, "retire_overtake: no host write reached the bridge");
    end
    void'(invalidate_key(receive_index[0]));
    wait_retired(model.epoch_expected() - 1, 100000, done);
    #(8000.0);
    bridge.break_ordering = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Link drop with a send completion and an unacknowledged write in the replay buffer
  // ---------------------------------------------------------------------------
  task automatic test_link_drop_replay();
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    for (int round = 0; round < 6; round++) begin
      realtime start;
      random_send(round % 4, CONNECTION, transmit_index[round % 4], 200);
      random_write(round % 4, CONNECTION, receive_index[round % 4], 400);
      // the packet is lost on the wire, so it waits in the replay buffer when the link drops
      if (round[0]) bridge.drop_next_completion_write = 1'b1;
      else bridge.drop_next_data_write = 1'b1;
      start = $realtime;
      while (!bridge.write_dropped && $realtime - start < 100000) #(20.0);
      check(bridge.write_dropped, $sformatf("round %0d: no %s write to lose", round,
                                            round[0] ? "completion" : "data"));
      bridge.write_dropped              = 1'b0;
      bridge.drop_next_completion_write = 1'b0;
      bridge.drop_next_data_write       = 1'b0;
      fork bridge.drop_link(2000); join_none
      #(10.0);
      wait (bridge.state == bridge.LINK_UP);
      wait_until_idle(200000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // SRAM domain reset during a registration
  // ---------------------------------------------------------------------------
  task automatic test_sram_reset_registration();
    bit ok;
    bring_up();
    if (bridge.state != bridge.LINK_UP) return;
    register_port_keys(4);
    for (int round = 0; round < 3; round++) begin
      fork
        register_region(600 + round, 48'h6000_0000, 1'b1, 1'b1, 4096 + 512 * round, 384, ok, 1'b0, 400000, 1'b0);
        begin
          #(3000.0 + 2000.0 * round);
          model.sram_reset();
          domain_reset("sram", 1500);
        end
      join
      check(!ok, $sformatf("registration of index %0d survived an SRAM domain reset", 600 + round));
      // the key must not be valid: a WRITE with the generation it would have had fails
      node_write(0, CONNECTION, {13'd0, 8'd1, 11'(600 + round)}, 48'h6000_0000, random_payload(64), 1'b0);
      wait_until_idle(200000);
      for (int i = 0; i < 4; i++) random_write(0, CONNECTION, receive_index[0], 200);
      wait_until_idle(200000);
    end
    final_fence_check();
  endtask

  // ---------------------------------------------------------------------------
  // Traces from the protocol models, tests/cases/model_*.txt
  // ---------------------------------------------------------------------------
  task automatic test_trace();
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      check(1'b0, "test trace needs +trace=FILE");
      return;
    end
    run_trace(path);
  endtask

  // ---------------------------------------------------------------------------
  // Trace interpreter, one bench step per line, with nested loops
  // ---------------------------------------------------------------------------
  task automatic run_trace(string path);
    int    file;
    string text;
    string lines[$];
    int    loop_start[$];
    int    loop_left[$];
    int    loop_index[$];
    int    at;
    int    a, b, c;
    string command;
    string word;
    string expect_word;
    bit    ok;
    bit    done;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("trace %s not found", path));
      return;
    end
    while ($fgets(text, file)) lines.push_back(text);
    $fclose(file);

    at = 0;
    while (at < lines.size()) begin
      string line;
      line    = lines[at];
      command = "";
      void'($sscanf(line, "%s", command));
      at++;
      if (command == "" || command.substr(0, 0) == "#" || command == "test" || command == "plusargs") continue;
      a = 0; b = 0; c = 0; word = ""; expect_word = "";
      case (command)
        "loop": begin
          void'($sscanf(line, "%s %d", command, a));
          loop_start.push_back(at);
          loop_left.push_back(a);
          loop_index.push_back(0);
        end
        "end": begin
          if (loop_left.size() == 0) begin
            check(1'b0, $sformatf("%s:%0d: end without loop", path, at));
          end else if (loop_left[$] > 1) begin
            loop_left[$] = loop_left[$] - 1;
            loop_index[$] = loop_index[$] + 1;
            at = loop_start[$];
          end else begin
            void'(loop_start.pop_back());
            void'(loop_left.pop_back());
            void'(loop_index.pop_back());
          end
        end
        "bring_up":   bring_up();
        "keys":       begin void'($sscanf(line, "%s %d", command, a)); register_port_keys(a); end
        "register": begin
          // register INDEX RIGHTS BASE PAGES [ok|refused]
          void'($sscanf(line, "%s %d %s %d %d %s", command, a, word, b, c, expect_word));
          register_region(a, 48'h3000_0000 + 48'h10_0000 * a, word == "r" || word == "rw",
                          word == "w" || word == "rw", b, c, ok);
          if (expect_word == "ok") check(ok, $sformatf("%s:%0d: registration refused", path, at));
          if (expect_word == "refused") check(!ok, $sformatf("%s:%0d: registration accepted", path, at));
        end
        "write": begin
          // write PORT INDEX LENGTH, with the current key of the index or generation 1
          void'($sscanf(line, "%s %d %d %d", command, a, b, c));
          if (keys.exists(b)) random_write(a, CONNECTION, b, c);
          else node_write(a, CONNECTION, {13'd0, 8'd1, 11'(b)}, 48'h3000_0000 + 48'h10_0000 * b,
                          random_payload(c), 1'b0);
        end
        "send": begin
          void'($sscanf(line, "%s %d %d %d", command, a, b, c));
          if (keys.exists(b)) random_send(a, CONNECTION, b, c);
        end
        "invalidate": begin void'($sscanf(line, "%s %d", command, a)); void'(invalidate_key(a)); end
        "retire":     if (model.epoch_expected() > 0) wait_retired(model.epoch_expected() - 1, 100000, done);
        "wait":       begin void'($sscanf(line, "%s %d", command, a)); #(1.0 * a); end
        "wait_wire":  wait_wire_idle();
        "wait_step": begin
          // wait_step BASE STEP: BASE plus STEP for each pass of the innermost loop, in ns
          void'($sscanf(line, "%s %d %d", command, a, b));
          #(1.0 * a + 1.0 * b * (loop_index.size() > 0 ? loop_index[$] : 0));
        end
        "drop_link":  begin void'($sscanf(line, "%s %d", command, a)); fork bridge.drop_link(a); join_none #(10.0); end
        "wait_link":  wait_link_up(300000);
        "phy_drop":   begin void'($sscanf(line, "%s %d %d", command, a, b)); fork phy_drop(a, b, 1'b0); join_none end
        "reset": begin
          void'($sscanf(line, "%s %s %d", command, word, a));
          if (word == "sram") model.sram_reset();
          if (word == "core") begin
            model.core_reset();
            bridge.forget_requests();
          end
          domain_reset(word, a);
        end
        "hold": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          bridge.hold_class[a] = b[0];
          posted_mark = bridge.rx_received[CLASS_POSTED];
        end
        "wait_posted": wait_posted(50000);
        "window":     begin void'($sscanf(line, "%s %d %d", command, a, b)); bridge.credit_window[a] = b; end
        "idle":       wait_until_idle(400000);
        "finish":     final_fence_check();
        "race_hit":   race_window_check(path);
        default: begin
          replay_step(line, path, at, loop_index.size() > 0 ? loop_index[$] : 0, ok);
          if (!ok) fence_trace_step(line, path, at, loop_index.size() > 0 ? loop_index[$] : 0, ok);
          if (!ok) edge_trace_step(line, path, at, loop_index.size() > 0 ? loop_index[$] : 0, ok);
          if (!ok) window_step(line, path, at, ok);
          if (!ok) link_trace_step(line, path, at, loop_index.size() > 0 ? loop_index[$] : 0, ok);
          if (!ok) check(1'b0, $sformatf("%s:%0d: unknown step '%s'", path, at, command));
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Replay traces: steps and checks
  // ---------------------------------------------------------------------------
  int              replay_session;
  realtime         replay_origin;
  longint unsigned frame_last_pa[$];
  int              naks_at_loss;
  int              nak_first;
  int              resend_first;
  int              resend_link_down;
  int              resend_link_up;
  int              ring_mark;

  // Second drops that found a receive rewind or a completion resume of the
  // first one still judging by the host's report, seen inside the device
  int rewinds_cut;
  int resumes_cut;

  // send DMAs of port 0 that ended aborted (done status 7)
  int send_aborts;

`ifndef TB_GATE_NETLIST
  always @(posedge dut.core.g_port[0].transport.clk)
    if (dut.core.g_port[0].transport.send_done_valid && dut.core.g_port[0].transport.send_done_status == 3'd7)
      send_aborts++;

  `define TB_CUT_PROBE(PORT) \
    if (dut.core.g_port[PORT].transport.receive.link_lost && dut.core.g_port[PORT].transport.receive.report_taken) \
      rewind_found = 1'b1; \
    if (dut.core.g_port[PORT].transport.host.resume) resume_found = 1'b1;

  // second_drop: a loss of lock of PLL_HTX a set time after the next rise
  // of link_up, which drops the link within 0.1 us
  task automatic second_drop(realtime delay, string path, int at);
    bit      rewind_found;
    bit      resume_found;
    realtime start;
    @(posedge dut.core.link_up);
    #(delay);
    bridge.framing_loss_expected = 1'b1;
    force dut.clocks.htx_lock_raw = 1'b0;
    @(posedge dut.core.link_down);
    rewind_found = 1'b0;
    resume_found = 1'b0;
    `TB_CUT_PROBE(0)
    `TB_CUT_PROBE(1)
    `TB_CUT_PROBE(2)
    `TB_CUT_PROBE(3)
    if (rewind_found) rewinds_cut++;
    if (resume_found) resumes_cut++;
    note($sformatf("%s:%0d: second drop %0.0f ns after link up, rewind %0s, resume %0s", path, at, delay,
                   rewind_found ? "open" : "done", resume_found ? "open" : "done"));
    #(500.0);
    release dut.clocks.htx_lock_raw;
    start = $realtime;
    while (bridge.state == bridge.LINK_UP && $realtime - start < 20000) #(20.0);
    check(bridge.state != bridge.LINK_UP, $sformatf("%s:%0d: the host bridge never saw the second drop", path, at));
    bridge.framing_loss_expected = 1'b0;
  endtask

  `undef TB_CUT_PROBE
`else
  // the netlist keeps no transport hierarchy to probe
  task automatic second_drop(realtime delay, string path, int at);
    check(1'b0, $sformatf("%s:%0d: second_drop needs the RTL hierarchy", path, at));
  endtask
`endif

  // which watchdog took the link down, seen inside the device
  int credit_expiries;
  int replay_expiries;

  // The flat netlist keeps neither these nets nor the link parameters, so the
  // gate-level build leaves the probes out and a trace that needs them fails.
`ifndef TB_GATE_NETLIST
  initial begin
    forever begin
      @(posedge dut.core.link.link.credit_expired or posedge dut.core.link.link.replay_expired);
      if (dut.core.link.link.credit_expired) credit_expiries++;
      if (dut.core.link.link.replay_expired) replay_expiries++;
      if (!bridge.log_writes && verbosity == 0) continue;
      $display("%0t: device %s watchdog expired, unacked %0d, acked through %0d, waiting for credit %0d",
               $time, dut.core.link.link.credit_expired ? "credit" : "replay", dut.core.link.link.unacked,
               dut.core.link.link.session_acked, dut.core.link.link.credit_blocked);
      $display("%0t: bridge session %0d expects seq %0d", $time, bridge.session, bridge.rx_expected);
      $display("%0t: device link ACK seen %0d/%0d at the receiver, %0d/%0d at the transmitter", $time,
               dut.core.link.link.peer_ack_valid, dut.core.link.link.peer_ack_seq,
               dut.core.link.link.sync_peer_ack_valid, dut.core.link.link.sync_peer_ack_seq);
    end
  end

  // Watchdog and training times come from the link RTL, so they follow SIM_SHORT.
  function automatic int watchdog_us(string kind);
    if (kind == "credit") return dut.core.link.link.CREDIT_WATCHDOG_US;
    return dut.core.link.link.REPLAY_WATCHDOG_US;
  endfunction

  function automatic int train_timeout_us();
    return dut.core.link.link.TRAIN_TIMEOUT_US;
  endfunction
`else
  function automatic int watchdog_us(string kind);
    check(1'b0, $sformatf("no %s watchdog value in the gate-level build", kind));
    return 0;
  endfunction

  function automatic int train_timeout_us();
    check(1'b0, "no training time-out in the gate-level build");
    return 0;
  endfunction
`endif

  function automatic void phy_knob(int port, string knob, int value);
    case (port)
      0: case (knob)
           "lose_skip":   phy0.lose_skip = value;
           "lose_frames": phy0.lose_frames = value;
           "lose_acks":   phy0.lose_acks = value[0];
           "nak_rule":    phy0.nak_ack_field = value[0];
           "log":         phy0.log_acks = value[0];
         endcase
      1: case (knob)
           "lose_skip":   phy1.lose_skip = value;
           "lose_frames": phy1.lose_frames = value;
           "lose_acks":   phy1.lose_acks = value[0];
           "nak_rule":    phy1.nak_ack_field = value[0];
           "log":         phy1.log_acks = value[0];
         endcase
      2: case (knob)
           "lose_skip":   phy2.lose_skip = value;
           "lose_frames": phy2.lose_frames = value;
           "lose_acks":   phy2.lose_acks = value[0];
           "nak_rule":    phy2.nak_ack_field = value[0];
           "log":         phy2.log_acks = value[0];
         endcase
      3: case (knob)
           "lose_skip":   phy3.lose_skip = value;
           "lose_frames": phy3.lose_frames = value;
           "lose_acks":   phy3.lose_acks = value[0];
           "nak_rule":    phy3.nak_ack_field = value[0];
           "log":         phy3.log_acks = value[0];
         endcase
    endcase
  endfunction

  function automatic int phy_count(int port, string name);
    case (port)
      0: case (name) "frames_lost": return phy0.frames_lost; "acks_lost": return phy0.acks_lost;
                     "retransmits": return phy0.retransmits; "naks": return phy0.naks_received; endcase
      1: case (name) "frames_lost": return phy1.frames_lost; "acks_lost": return phy1.acks_lost;
                     "retransmits": return phy1.retransmits; "naks": return phy1.naks_received; endcase
      2: case (name) "frames_lost": return phy2.frames_lost; "acks_lost": return phy2.acks_lost;
                     "retransmits": return phy2.retransmits; "naks": return phy2.naks_received; endcase
      3: case (name) "frames_lost": return phy3.frames_lost; "acks_lost": return phy3.acks_lost;
                     "retransmits": return phy3.retransmits; "naks": return phy3.naks_received; endcase
    endcase
    return -1;
  endfunction

  function automatic int bridge_count(string name);
    case (name)
      "ahead":         return bridge.ahead_seen;
      "credit_errors": return bridge.credit_errors_sent;
      "lane_errors":   return bridge.lane_errors;
      "replies":       return bridge.replies_corrupted;
      "write_errors":  return bridge.data_write_errors;
    endcase
    return -1;
  endfunction

  function automatic bit phy_resend(int port);
    case (port)
      0: return phy0.resend_now(CONNECTION);
      1: return phy1.resend_now(CONNECTION);
      2: return phy2.resend_now(CONNECTION);
      3: return phy3.resend_now(CONNECTION);
    endcase
    return 1'b0;
  endfunction

  function automatic void acked_log(int port, ref int psns[$], ref realtime times[$], ref longint unsigned firsts[$],
                                    ref longint unsigned pas[$]);
    case (port)
      0: begin psns = phy0.acked_psn; times = phy0.acked_at; firsts = phy0.acked_first_pa; pas = phy0.acked_last_pa; end
      1: begin psns = phy1.acked_psn; times = phy1.acked_at; firsts = phy1.acked_first_pa; pas = phy1.acked_last_pa; end
      2: begin psns = phy2.acked_psn; times = phy2.acked_at; firsts = phy2.acked_first_pa; pas = phy2.acked_last_pa; end
      3: begin psns = phy3.acked_psn; times = phy3.acked_at; firsts = phy3.acked_first_pa; pas = phy3.acked_last_pa; end
    endcase
  endfunction

  // first execution and first link acknowledge of the data write holding a byte
  function automatic void host_write_times(longint unsigned pa, output realtime written, output realtime acked);
    written = -1.0;
    acked   = -1.0;
    foreach (bridge.logged_address[i])
      if (pa >= bridge.logged_address[i] && pa < bridge.logged_address[i] + bridge.logged_length[i]) begin
        if (written < 0 || bridge.logged_at[i] < written) written = bridge.logged_at[i];
        if (bridge.logged_acked_at[i] >= 0 && (acked < 0 || bridge.logged_acked_at[i] < acked))
          acked = bridge.logged_acked_at[i];
      end
  endfunction

  // node acks that came before the host link acknowledged the frame's last write
  function automatic int early_acks();
    int count = 0;
    for (int port = 0; port < 4; port++) begin
      int              psns[$];
      realtime         times[$];
      longint unsigned firsts[$];
      longint unsigned pas[$];
      acked_log(port, psns, times, firsts, pas);
      foreach (psns[i]) begin
        realtime written;
        realtime acked;
        host_write_times(pas[i], written, acked);
        if (written < 0 || acked < 0 || acked > times[i]) begin
          count++;
          $display("tb_top: port %0d psn %0d acked at %0t, its last write %s", port, psns[i], times[i],
                   written < 0 ? "never executed" :
                   acked < 0 ? "never acknowledged on the link" :
                   $sformatf("acknowledged on the link at %0t", acked));
        end
      end
    end
    return count;
  endfunction

  // Host writes of one port taken in psn order and, inside a frame, in address
  // order, because the mover writes a frame from its first byte. Each write
  // counts at its first execution, so a duplicate is left to no_duplicates.
  function automatic int writes_out_of_order(int port);
    int              count = 0;
    int              psns[$];
    realtime         times[$];
    longint unsigned firsts[$];
    longint unsigned pas[$];
    realtime         previous = -1.0;
    acked_log(port, psns, times, firsts, pas);
    foreach (psns[i]) begin
      longint unsigned addresses[$];
      realtime         executed[$];
      longint unsigned low;
      longint unsigned high;
      low  = firsts[i];
      high = pas[i];
      // a frame across a page boundary is taken from its last page only
      if (low == '1 || high < low || high - low >= 4096) low = high & ~64'hFFF;
      foreach (bridge.logged_address[j])
        if (bridge.logged_address[j] <= high && low < bridge.logged_address[j] + bridge.logged_length[j]) begin
          int found = -1;
          foreach (addresses[k]) if (addresses[k] == bridge.logged_address[j]) found = k;
          if (found < 0) begin
            int place = addresses.size();
            foreach (addresses[k]) if (place == addresses.size() && bridge.logged_address[j] < addresses[k]) place = k;
            addresses.insert(place, bridge.logged_address[j]);
            executed.insert(place, bridge.logged_at[j]);
          end else if (bridge.logged_at[j] < executed[found]) begin
            executed[found] = bridge.logged_at[j];
          end
        end
      foreach (addresses[k]) begin
        note($sformatf("port %0d psn %0d: write 0x%012h first executed at %0t", port, psns[i], addresses[k],
                       executed[k]));
        if (previous >= 0 && executed[k] < previous) begin
          count++;
          $display("tb_top: port %0d psn %0d write 0x%012h executed at %0t, before an earlier write at %0t", port,
                   psns[i], addresses[k], executed[k], previous);
        end
        if (executed[k] > previous) previous = executed[k];
      end
    end
    return count;
  endfunction

  function automatic void expect_count(string what, int count, string expect_word);
    if (expect_word == "violated") begin
      $display("tb_top: %s: %0d violations, as planted", what, count);
      check(count > 0, $sformatf("%s: the planted violation was not caught", what));
    end else begin
      check(count == 0, $sformatf("%s: %0d violations", what, count));
    end
  endfunction

  task automatic wait_frames_written(string path, int at);
    realtime start;
    bit      all;
    start = $realtime;
    do begin
      all = 1'b1;
      foreach (frame_last_pa[i]) begin
        realtime written;
        realtime acked;
        host_write_times(frame_last_pa[i], written, acked);
        if (written < 0) all = 1'b0;
      end
      if (!all) #(20.0);
    end while (!all && $realtime - start < 150000);
    check(all, $sformatf("%s:%0d: a frame was not written to host memory within 150 us", path, at));
  endtask

  // Link drop by a watchdog, timed from the last mark, then the retrain. The
  // watchdog that expired is read inside the device.
  task automatic watchdog_drop(string kind, string path, int at);
    int      limit_us;
    int      expiries;
    realtime start;
    realtime delay;
    limit_us = watchdog_us(kind);
    expiries = kind == "credit" ? credit_expiries : replay_expiries;
    start = $realtime;
    while (bridge.state == bridge.LINK_UP && $realtime - start < 1000.0 * (limit_us + 40)) #(10.0);
    delay = $realtime - replay_origin;
    $display("tb_top: %s watchdog (%0d us in this build): link down %0.0f ns after the mark", kind, limit_us, delay);
    check(bridge.state != bridge.LINK_UP, $sformatf("%s:%0d: the %s watchdog never took the link down", path, at, kind));
    check(delay >= 1000.0 * (limit_us - 1) && delay <= 1000.0 * (limit_us + 2),
          $sformatf("%s:%0d: link down %0.0f ns after the mark, %s watchdog is %0d us", path, at, delay, kind,
                    limit_us));
    check((kind == "credit" ? credit_expiries : replay_expiries) > expiries,
          $sformatf("%s:%0d: the link went down, but not by the %s watchdog", path, at, kind));
    foreach (bridge.hold_class[c]) bridge.hold_class[c] = 1'b0;
    bridge.hold_acks = 1'b0;
    wait_link_up(1000.0 * train_timeout_us());
    $display("tb_top: link up again %0.0f ns after the drop", $realtime - bridge.link_down_at);
  endtask

  task automatic replay_step(string line, string path, int at, int pass, output bit known);
    string command;
    string word;
    string expect_word;
    int    a, b, c;
    known = 1'b1;
    a = 0; b = 0; c = 0; word = ""; expect_word = "";
    void'($sscanf(line, "%s", command));
    case (command)
      "replay_checks": begin
        for (int port = 0; port < 4; port++) begin
          phy_knob(port, "log", 1);
          phy_knob(port, "nak_rule", 1);
        end
        bridge.log_writes    = 1'b1;
        bridge.check_credits = 1'b1;
        replay_session       = bridge.session;
      end
      "frame": begin
        // frame PORT INDEX LENGTH: one WRITE without notify on the current key
        longint unsigned va;
        longint unsigned pa;
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        va = next_va(b, c);
        node_write(a, CONNECTION, keys[b].key, va, random_payload(c), 1'b0);
        if (model.translate(keys[b].key, va + c - 1, pa)) frame_last_pa.push_back(pa);
        else check(1'b0, $sformatf("%s:%0d: index %0d does not translate", path, at, b));
      end
      "nak_rule":    begin void'($sscanf(line, "%s %d %d", command, a, b)); phy_knob(a, "nak_rule", b); end
      "lose_acks":   begin void'($sscanf(line, "%s %d %d", command, a, b)); phy_knob(a, "lose_acks", b); end
      "lose": begin
        // lose PORT AFTER COUNT: AFTER transmissions pass, then COUNT are lost
        void'($sscanf(line, "%s %d %d %d", command, a, b, c));
        phy_knob(a, "lose_skip", b);
        phy_knob(a, "lose_frames", c);
        naks_at_loss = phy_count(a, "naks");
      end
      "resend": begin
        void'($sscanf(line, "%s %d", command, a));
        if (phy_resend(a)) begin
          if (phy_count(a, "naks") > naks_at_loss) nak_first++;
          else resend_first++;
          if (bridge.state == bridge.LINK_UP) resend_link_up++;
          else resend_link_down++;
        end
      end
      "crossed": begin
        // crossed nak|link: the sweep reached both sides of the NAK or of the link up
        void'($sscanf(line, "%s %s", command, word));
        if (word == "nak") begin
          $display("tb_top: %s: NAK first in %0d passes, retransmit first in %0d", path, nak_first, resend_first);
          check(nak_first > 0 && resend_first > 0, $sformatf("%s: the retransmit never crossed the NAK both ways", path));
        end else begin
          $display("tb_top: %s: retransmit with the link down in %0d passes, up in %0d", path, resend_link_down,
                   resend_link_up);
          check(resend_link_down > 0 && resend_link_up > 0,
                $sformatf("%s: the retransmit never fell on both sides of the link up", path));
        end
      end
      "hold_acks":   begin void'($sscanf(line, "%s %d", command, a)); bridge.hold_acks = a[0]; end
      "wait_written": wait_frames_written(path, at);
      "wait_retransmit": begin
        // wait_retransmit PORT COUNT
        realtime start;
        void'($sscanf(line, "%s %d %d", command, a, b));
        start = $realtime;
        while (phy_count(a, "retransmits") < b && $realtime - start < 100000) #(20.0);
        check(phy_count(a, "retransmits") >= b, $sformatf("%s:%0d: no retransmit from the node", path, at));
      end
      "corrupt_credit": begin void'($sscanf(line, "%s %d", command, a)); bridge.credit_errors_next = a; end
      "corrupt_write":  begin void'($sscanf(line, "%s %d", command, a)); bridge.data_write_errors_next = a; end
      "take_ahead":     begin void'($sscanf(line, "%s %d", command, a)); bridge.take_ahead = a[0]; end
      "report_behind":  begin void'($sscanf(line, "%s %d", command, a)); bridge.report_behind = a; end
      "ring_error": begin
        // ring_error COUNT: the next COUNT send ring reads complete in error
        void'($sscanf(line, "%s %d", command, a));
        bridge.ring_errors_next = a;
        ring_mark = bridge.ring_reads;
      end
      "ring_reads": begin
        // ring_reads MAX: send ring reads since ring_error
        void'($sscanf(line, "%s %d", command, a));
        $display("tb_top: %0d send ring reads", bridge.ring_reads - ring_mark);
        check(bridge.ring_errors_next == 0, $sformatf("%s:%0d: no send ring read completed in error", path, at));
        check(bridge.ring_reads - ring_mark <= a, $sformatf("%s:%0d: %0d send ring reads, expected at most %0d", path,
                                                           at, bridge.ring_reads - ring_mark, a));
      end
      "error_completions": begin
        // error_completions PORT COUNT
        void'($sscanf(line, "%s %d %d", command, a, b));
        $display("tb_top: port %0d: %0d error completions", a, error_completions[a]);
        check(error_completions[a] == b, $sformatf("%s:%0d: port %0d has %0d error completions, expected %0d", path,
                                                   at, a, error_completions[a], b));
      end
      "second_drop": begin
        // second_drop BASE STEP: BASE plus STEP for each pass of the innermost loop, in ns
        void'($sscanf(line, "%s %d %d", command, a, b));
        second_drop(1.0 * a + 1.0 * b * pass, path, at);
      end
      "wait_credit_error": begin
        realtime start;
        start = $realtime;
        while (bridge.credit_errors_next > 0 && $realtime - start < 20000) #(20.0);
        check(bridge.credit_errors_next == 0, $sformatf("%s:%0d: no credit frame was corrupted", path, at));
      end
      "release": begin
        // release CLASS: the held class gets its credits back in a credit frame sent at once
        void'($sscanf(line, "%s %d", command, a));
        bridge.hold_class[a] = 1'b0;
        bridge.send_credit_now();
      end
      "link_fault": begin
        void'($sscanf(line, "%s %s %d", command, word, a));
        if (word == "lane") bridge.lane_bad = a[0];
        else if (word == "replies") bridge.corrupt_replies = a[0];
        else check(1'b0, $sformatf("%s:%0d: unknown link fault %s", path, at, word));
      end
      "mark":           replay_origin = $realtime;
      "watchdog_drop":  begin void'($sscanf(line, "%s %s", command, word)); watchdog_drop(word, path, at); end
      "sessions": begin
        // sessions COUNT [violated]: retrains since replay_checks
        void'($sscanf(line, "%s %d %s", command, a, expect_word));
        $display("tb_top: %0d retrains", bridge.session - replay_session);
        if (expect_word == "violated")
          check(bridge.session - replay_session != a, $sformatf("%s:%0d: the planted stall caused no retrain", path, at));
        else
          check(bridge.session - replay_session == a, $sformatf("%s:%0d: %0d retrains, expected %0d", path, at,
                                                                bridge.session - replay_session, a));
      end
      "credit_changes_only": begin void'($sscanf(line, "%s %d", command, a)); bridge.credit_changes_only = a[0]; end
      "at_least": begin
        // at_least COUNTER MIN, port 0 for node counters
        int count;
        void'($sscanf(line, "%s %s %d", command, word, a));
        count = bridge_count(word);
        if (word == "rewinds_cut") count = rewinds_cut;
        if (word == "resumes_cut") count = resumes_cut;
        if (word == "send_aborts") count = send_aborts;
        if (count < 0) count = phy_count(0, word);
        $display("tb_top: %s %0d", word, count);
        check(count >= a, $sformatf("%s:%0d: %s is %0d, expected at least %0d", path, at, word, count, a));
      end
      "acks_after_link": begin
        void'($sscanf(line, "%s %s", command, expect_word));
        expect_count("node acks before the host link acknowledged the write", early_acks(), expect_word);
      end
      "no_duplicates": begin
        void'($sscanf(line, "%s %s", command, expect_word));
        expect_count("duplicate host writes", bridge.duplicate_writes(), expect_word);
      end
      "in_order": begin
        void'($sscanf(line, "%s %d %s", command, a, expect_word));
        expect_count($sformatf("port %0d writes out of psn order", a), writes_out_of_order(a), expect_word);
      end
      "within_credits": expect_count("device packets beyond the credits granted", bridge.credit_violations, "");
      default: known = 1'b0;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Trace steps of the fence protocol cases
  // ---------------------------------------------------------------------------
  int          fence_counts[string];
  int unsigned round_epoch;
  int          watched_at_invalidate;
  int          reopen_psn = 4096;

  function automatic logic [15:0] register_by_name(string name);
    case (name)
      "EPOCH":        return REG_EPOCH;
      "RETIRED":      return REG_RETIRED;
      "FENCE_STATUS": return REG_FENCE_STATUS;
      default: begin
        check(1'b0, $sformatf("trace: no register named %s", name));
        return REG_ID;
      end
    endcase
  endfunction

  function automatic int count_by_name(string name);
    case (name)
      "held":             return bridge.deliveries_held;
      "held_old_session": return bridge.deliveries_held_old_session;
      "retired_reads":    return bridge.retired_reads_held;
      "resent":           return bridge.invalidates_resent;
      "not_resent":       return bridge.invalidates_not_resent;
      "late":             return bridge.late_reads_delivered;
      "ignored_retires":  return bridge.retire_messages_ignored;
      "waiting":          return bridge.invalidates_waiting();
      default:            return fence_counts.exists(name) ? fence_counts[name] : 0;
    endcase
  endfunction

  function automatic void bump(string name);
    fence_counts[name] = count_by_name(name) + 1;
  endfunction

  // every page of a key's registration, so that its writes are counted
  function automatic void watch_key(int index);
    bridge.watched_page.delete();
    bridge.watched_writes = 0;
    if (!keys.exists(index)) return;
    for (int page = 0; page < keys[index].pages; page++) begin
      longint unsigned pa;
      if (model.translate(keys[index].key, keys[index].va_start / 4096 * 4096 + 4096 * page + 4095, pa))
        bridge.watched_page[pa >> 12] = 1'b1;
    end
  endfunction

  // signed 32-bit compare, so RETIRED before any retire reads as -1
  task automatic register_in_range(string name, int low, int high, output bit inside_range, output int value);
    longint unsigned data;
    read_register(register_by_name(name), data);
    value        = int'(data[31:0]);
    inside_range = value >= low && value <= high && data[63:32] == 0;
  endtask

  task automatic wait_count(string what, int count, realtime timeout_ns, ref int counter);
    realtime start;
    start = $realtime;
    while (counter < count && $realtime - start < timeout_ns) #(20.0);
    check(counter >= count, $sformatf("trace: %s reached %0d of %0d within %0.0f us", what, counter, count,
                                      timeout_ns / 1000.0));
  endtask

  // A registration cut off by a link drop, swept over its run by the loop.
  // One that finishes first is invalidated and retired, so the index is free.
  task automatic register_with_drop(int index, string rights, int base, int pages, int delay_ns,
                                    int step_ns, int pass, int drop_ns);
    bit ok;
    bit done;
    fork
      register_region(index, 48'h3000_0000 + 48'h10_0000 * index, rights == "r" || rights == "rw",
                      rights == "w" || rights == "rw", base, pages, ok);
      begin
        #(1.0 * delay_ns + 1.0 * step_ns * pass);
        // inside the device: the engine has begun writing entries
`ifndef TB_GATE_NETLIST
        if (dut.core.registration.entries_written != 0 && dut.core.registration.reg_result[0])
          bump("drops_during_writes");
`endif
        bridge.drop_link(drop_ns);
      end
    join
    wait_link_up(300000);
    if (ok) begin
      bump("survived");
      void'(invalidate_key(index));
      wait_retired(model.epoch_expected() - 1, 100000, done);
    end else begin
      bump("aborted");
    end
  endtask

  // Inside the device: the registration engine's acknowledge count and
  // context request, against the entries the SRAM model holds.
  task automatic probe_registration();
`ifdef TB_GATE_NETLIST
    check(1'b0, "no registration probe in the gate-level build");
`else
    bit reported_idle;
    forever begin
      @(posedge dut.core.clk);
      if (dut.core.registration.reg_ctx_valid && dut.core.registration.reg_ctx_ready) begin
        bump("context_checks");
        check(dut.core.registration.writes_unacked == 0,
              $sformatf("registration: context of index %0d asked for with %0d SRAM writes unacknowledged",
                        dut.core.registration.reg_ctx_index, dut.core.registration.writes_unacked));
        if (model.in_flight != null) begin
          registration record;
          int          wrong;
          record = model.in_flight;
          wrong  = 0;
          for (int i = 0; i < record.page_count; i++) begin
            int entry;
            entry = record.table_base + i;
            if ({sram.peek(2 * entry + 1), sram.peek(2 * entry)} != model.expected_entry(record.handle, i)) wrong++;
          end
          check(wrong == 0, $sformatf("registration: context of index %0d asked for with %0d of %0d entries not in the SRAM",
                                      record.index, wrong, record.page_count));
        end
      end
      if (!dut.core.registration.reg_result[0] && dut.core.registration.writes_unacked != 0 && !reported_idle) begin
        reported_idle = 1'b1;
        check(1'b0, $sformatf("registration: REG_RESULT reads idle with %0d SRAM writes unacknowledged",
                              dut.core.registration.writes_unacked));
      end
    end
`endif
  endtask

  // Inside the device: whether slice 0 has a fill open in the microsecond in
  // which the teardown write reaches it. Slot state 4 is a fill in flight.
  task automatic watch_fill_at_teardown();
`ifdef TB_GATE_NETLIST
    check(1'b0, "no slice probe in the gate-level build");
`else
    bit open;
    repeat (80) begin
      @(posedge dut.core.clk);
      for (int slot = 0; slot < 4; slot++)
        if (dut.core.g_port[0].g_dir[0].slice.slot_state[slot] == 3'd4) open = 1'b1;
    end
    if (open) bump("teardowns_near_fill");
`endif
  endtask

  task automatic fence_trace_step(string line, string path, int at, int pass, output bit known);
    string command;
    string word;
    int    a, b, c, d, e;
    bit    done;
    bit    inside_range;
    int    value;
    known = 1'b1;
    a = 0; b = 0; c = 0; d = 0; e = 0; word = "";
    void'($sscanf(line, "%s", command));
    case (command)
      "knob": begin
        // knob NAME VALUE
        void'($sscanf(line, "%s %s %d", command, word, a));
        case (word)
          "posted_delay":   bridge.posted_delay_ns = a;
          "break_ordering": bridge.break_ordering = a[0];
          "broken_delay":   bridge.broken_delay_ns = a;
          "forget_order":   bridge.forget_order_on_retrain = a[0];
          "ignore_retires": bridge.ignore_retire_messages = a[0];
          "ignore_acks":    bridge.ignore_acks = a[0];
          "resend_all":     bridge.resend_all_on_retrain = a[0];
          "late_as_retire": bridge.late_as_retire = a[0];
          "completion":     bridge.completion_ns = a;
          "check_delay":    begin phy0.check_delay_ns = a; phy1.check_delay_ns = a;
                                  phy2.check_delay_ns = a; phy3.check_delay_ns = a; end
          "done_at_check":  begin phy0.done_at_check = a[0]; phy1.done_at_check = a[0];
                                  phy2.done_at_check = a[0]; phy3.done_at_check = a[0]; end
          "retransmit":     begin phy0.retransmit_ns = a; phy1.retransmit_ns = a;
                                  phy2.retransmit_ns = a; phy3.retransmit_ns = a; end
          default:          check(1'b0, $sformatf("%s:%0d: unknown knob '%s'", path, at, word));
        endcase
      end
      "trickle": begin void'($sscanf(line, "%s %d %d", command, a, b)); bridge.credit_trickle_ns[a] = b; end

      // host writes held in the bridge or counted on a key's pages
      "wait_held": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        begin
          realtime start;
          start = $realtime;
          while (bridge.writes_waiting() < a && $realtime - start < 1000.0 * b) #(10.0);
          check(bridge.writes_waiting() >= a, $sformatf("%s:%0d: no host write held in the bridge", path, at));
        end
      end
      "watch":        begin void'($sscanf(line, "%s %d", command, a)); watch_key(a); end
      "wait_watched": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        wait_count("writes on the watched key", a, 1000.0 * b, bridge.watched_writes);
      end
      "write_at": begin
        // write_at PORT INDEX PAGE LENGTH, starting 64 bytes into that page of the registration
        void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
        if (keys.exists(b))
          node_write(a, CONNECTION, keys[b].key, keys[b].va_start / 4096 * 4096 + 4096 * c + 64,
                     random_payload(d), 1'b0);
      end

      // invalidates
      "invalidate_many": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        for (int i = 0; i < b; i++) void'(invalidate_key(a + i));
      end
      "invalidate_watched": begin
        void'($sscanf(line, "%s %d", command, a));
        watched_at_invalidate = bridge.watched_writes;
        void'(invalidate_key(a));
      end
      "note_held": begin
        // did writes of the watched key execute between the invalidate and its retire
        if (bridge.watched_writes_at_retire > watched_at_invalidate) bump("held_passes");
        else bump("clear_passes");
      end
      "note_written": begin
        if (bridge.watched_writes > 0) bump("written_passes");
        else bump("unwritten_passes");
      end
      "round_mark": round_epoch = model.epoch_expected();
      "hold_check": begin
        // EPOCH read while RETIRED still shows the first invalidate of the
        // round pending, expected to count a invalidates of the round
        longint unsigned epoch;
        longint unsigned retired;
        a = 1;
        void'($sscanf(line, "%s %d", command, a));
        read_register(REG_EPOCH, epoch);
        read_register(REG_RETIRED, retired);
        if (retired[31:0] == round_epoch - 1) begin
          bump("hold_hits");
          check(epoch[31:0] == round_epoch + a,
                $sformatf("%s:%0d: EPOCH %0d with the invalidate of epoch %0d pending, expected %0d", path, at,
                          epoch[31:0], round_epoch, round_epoch + a));
        end else begin
          bump("hold_misses");
        end
      end

      // retire lost with the link
      "lose_retire": bridge.drop_next_retire = 1'b1;
      "drop_after_retire": begin
        void'($sscanf(line, "%s %d", command, a));
        begin
          realtime start;
          start = $realtime;
          while (!bridge.retire_dropped && $realtime - start < 100000) #(10.0);
          check(bridge.retire_dropped, $sformatf("%s:%0d: no RETIRE to lose", path, at));
        end
        bridge.retire_dropped = 1'b0;
        fork bridge.drop_link(a); join_none
        #(10.0);
      end
      "blind_retire": begin
        // no register polls, so only a RETIRE message can end the wait
        void'($sscanf(line, "%s %d", command, a));
        wait (bridge.state == bridge.LINK_UP);
        bridge.no_register_poll = 1'b1;
        wait_retired(model.epoch_expected() - 1, 1000.0 * a, done);
        bridge.no_register_poll = 1'b0;
        check(bridge.first_tlp_type == PKT_RETIRE,
              $sformatf("%s:%0d: first packet after the retrain has type %0d, not RETIRE", path, at,
                        bridge.first_tlp_type));
      end

      // registers
      "read_reg": begin
        longint unsigned data;
        void'($sscanf(line, "%s %s", command, word));
        read_register(register_by_name(word), data);
      end
      "expect_reg": begin
        void'($sscanf(line, "%s %s %d %d", command, word, a, b));
        register_in_range(word, a, b, inside_range, value);
        check(inside_range, $sformatf("%s:%0d: %s reads %0d, expected %0d to %0d", path, at, word, value, a, b));
      end
      "wait_reg": begin
        realtime start;
        void'($sscanf(line, "%s %s %d %d %d", command, word, a, b, c));
        start = $realtime;
        do begin
          register_in_range(word, a, b, inside_range, value);
          if (!inside_range) #(1000.0);
        end while (!inside_range && $realtime - start < 1000.0 * c);
        check(inside_range, $sformatf("%s:%0d: %s reads %0d after %0d us, expected %0d to %0d", path, at, word,
                                      value, c, a, b));
      end
      "expect_epoch": begin
        longint unsigned epoch;
        read_register(REG_EPOCH, epoch);
        check(epoch[31:0] == model.epoch_expected(),
              $sformatf("%s:%0d: EPOCH %0d after %0d invalidates", path, at, epoch[31:0], model.epoch_expected()));
      end
      "late_read": begin
        void'($sscanf(line, "%s %s %d", command, word, a));
        bridge.late_read(register_by_name(word), a);
      end
      "wait_late": begin
        void'($sscanf(line, "%s %d %d", command, a, b));
        wait_count("late register responses", a, 1000.0 * b, bridge.late_reads_delivered);
      end
      "expect_driver_retired": begin
        // the driver must still hold the newest retired-through epoch
        check(model.epoch_expected() > 0 && model.epoch_retired(model.epoch_expected() - 1),
              $sformatf("%s:%0d: the driver's retired-through went back", path, at));
        check(bridge.late_value[31:0] != model.epoch_expected() - 1,
              $sformatf("%s:%0d: the late RETIRED response was not older than the RETIRE before it", path, at));
      end

      // registration cut off by a link drop, with the probe inside the device
      "register_drop": begin
        // register_drop INDEX RIGHTS BASE PAGES DELAY STEP DROP, times in ns
        void'($sscanf(line, "%s %d %s %d %d %d %d %d", command, a, word, b, c, d, e, value));
        register_with_drop(a, word, b, c, d, e, pass, value);
      end
      "probe": begin
        void'($sscanf(line, "%s %s", command, word));
        if (word == "registration") fork probe_registration(); join_none
        else check(1'b0, $sformatf("%s:%0d: unknown probe '%s'", path, at, word));
      end

      // connection teardown and a fresh start of it
      "teardown": begin
        void'($sscanf(line, "%s %d", command, a));
        if (a == 0) fork watch_fill_at_teardown(); join_none
        bridge.reg_write(port_register(a, PORT_CONN_CTRL), 64'(CONNECTION));
        case (a)
          0: phy0.close_connection(CONNECTION);
          1: phy1.close_connection(CONNECTION);
          2: phy2.close_connection(CONNECTION);
          3: phy3.close_connection(CONNECTION);
        endcase
      end
      "reopen": begin
        void'($sscanf(line, "%s %d", command, a));
        reopen_psn += 256;
        bridge.reg_write(port_register(a, PORT_CONN_CTRL), 64'(CONNECTION) | 64'h40 | (64'(reopen_psn) << 8));
        node_open(a, CONNECTION, reopen_psn);
      end

      "expect_count": begin
        // expect_count NAME MIN
        void'($sscanf(line, "%s %s %d", command, word, a));
        $display("tb_top: %s count %0d", word, count_by_name(word));
        check(count_by_name(word) >= a, $sformatf("%s:%0d: %s count %0d, expected at least %0d", path, at, word,
                                                  count_by_name(word), a));
      end
      default: known = 1'b0;
    endcase
  endtask
