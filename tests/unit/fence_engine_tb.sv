// =============================================================================
// fence_engine_tb.sv : retire rule, retire messages and queue of fence_engine
// =============================================================================
`timescale 1ns / 1ps

module fence_engine_tb;
  import rnic_pkg::*;

  localparam int QUEUE_DEPTH   = PENDING_DEPTH;
  localparam int RETIRE_BOUND  = 64;
  localparam int MESSAGE_BOUND = 200;
  localparam int FIFO_DEPTH    = 4096;
  localparam int CLEAR_BOUND   = 16;
  localparam int CLEAR_ROOM    = 14;
  localparam int CLEAR_CYCLES  = 4;
  localparam int RETIRE_CYCLES = 6;
  localparam int CLEAR_TRAIL   = 5 * PENDING_DEPTH + 8;

  `include "unit_checks.svh"

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic [NUM_SLICES*EPOCH_W-1:0] low_water = '0;
  logic [NUM_SLICES-1:0]         stamp_parity_error = '0;
  logic [EPOCH_W-1:0]            epoch = '0;
  logic                          inval_issued = 1'b0;
  logic [EPOCH_W-1:0]            inval_epoch = '0;
  logic [KEY_INDEX_W-1:0]        inval_issued_index = '0;
  logic                          pending_clear;
  logic                          pending_clear_ready = 1'b1;
  logic [KEY_INDEX_W-1:0]        pending_clear_index;
  logic [EPOCH_W-1:0]            pending_clear_epoch;
  logic                          queue_full;
  logic                          retire_valid;
  logic                          retire_ready = 1'b0;
  logic [63:0]                   retire_data;
  logic                          retire_sop;
  logic                          retire_eop;
  logic                          link_up = 1'b0;
  logic [31:0]                   epoch32;
  logic [31:0]                   retired_through;
  logic [9:0]                    pending_count;

  always #6.25 clk = ~clk;

  fence_engine dut (.*);

  // ---------------------------------------------------------------------------
  // Slices: stamp FIFOs on 32-bit epochs, and the bus epoch four cycles late
  // ---------------------------------------------------------------------------
  longint stamps [NUM_SLICES][FIFO_DEPTH];
  int     stamp_head [NUM_SLICES];
  int     stamp_count [NUM_SLICES];
  int     hold_cycles [NUM_SLICES];
  longint low_water32 [NUM_SLICES];
  longint bus_history [BUS_LATENCY];
  longint epoch_model = 0;
  longint epoch_history [4];

  int start_percent = 30;
  int end_percent = 30;
  int hold_rate = 2;
  int inval_percent = 50;
  bit issue_enable = 1'b0;
  bit slices_enable = 1'b0;

  // Hub: one invalidate held between its acceptance and its issue
  bit hub_held = 1'b0;
  int hub_wait = 0;
  int hub_wait_max = 4;

  // ---------------------------------------------------------------------------
  // Pending invalidates in issue order
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [10:0] index;
    logic [47:0] epoch;
  } pending_t;

  pending_t pending [$];
  int       pending_registered = 0;
  int       front_ready_cycles = 0;
  longint   last_cleared = -1;
  longint   cleared_total = 0;
  longint   issued_total = 0;
  longint   clear_cycle = 0;
  int       cycle = 0;
  int       fullest = 0;
  int       count_history [2] = '{0, 0};
  int       full_seen = 0;

  // Epochs that every slice and E have passed, with the cycle they did
  typedef struct packed {
    logic [47:0] epoch;
    logic [31:0] cycle;
  } passed_t;

  passed_t  passed_queue [$];
  longint   passed_through = -1;
  int       latency_max = 0;
  longint   retired_cycle [longint];
  int       trail_max = 0;

  function automatic bit passed(input longint mark, input longint stamp);
    return mark > stamp;
  endfunction

  function automatic bit all_passed(input longint stamp);
    for (int slice = 0; slice < NUM_SLICES; slice++)
      if (!passed(low_water32[slice], stamp)) return 1'b0;
    return passed(epoch_model, stamp);
  endfunction

  initial begin
    declare_check("retire only when passed");
    declare_check("retire order and index");
    declare_check("retire within bound");
    declare_check("retired through");
    declare_check("retire latency");
    declare_check("batch retires at once");
    declare_check("pending clear after retire");
    declare_check("pending clear trails retire");
    declare_check("retired through safe");
    declare_check("retire message format");
    declare_check("retire message value");
    declare_check("retire message sent");
    declare_check("resend after link up");
    declare_check("retire held until ready");
    declare_check("queue full at depth");
    declare_check("queue within depth");
    declare_check("clear only with room");
    declare_check("key table clear queue");
    declare_check("pending count");
    declare_check("epoch32");
    declare_check("parity error holds fence");
    declare_check("epoch wrapped");
  end

  // ---------------------------------------------------------------------------
  // Drivers on the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst) begin
      longint bus_epoch;

      // epoch input shows the increment one cycle after the issue pulse
      epoch = epoch_model[15:0];
      bus_epoch = bus_history[BUS_LATENCY-1];
      for (int stage = BUS_LATENCY - 1; stage > 0; stage--) bus_history[stage] = bus_history[stage-1];
      bus_history[0] = epoch_model;

      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (slices_enable) begin
          if (hold_cycles[slice] > 0) hold_cycles[slice]--;
          else if ($urandom_range(99999) < hold_rate) hold_cycles[slice] = $urandom_range(3000, 100);
          if (stamp_count[slice] > 0 && hold_cycles[slice] == 0 && $urandom_range(99) < end_percent) begin
            stamp_head[slice] = (stamp_head[slice] + 1) % FIFO_DEPTH;
            stamp_count[slice]--;
          end
          if (stamp_count[slice] < FIFO_DEPTH && $urandom_range(99) < start_percent) begin
            stamps[slice][(stamp_head[slice] + stamp_count[slice]) % FIFO_DEPTH] = bus_epoch;
            stamp_count[slice]++;
          end
        end
        low_water32[slice] = (stamp_count[slice] > 0) ? stamps[slice][stamp_head[slice]] : bus_epoch;
        low_water[slice*EPOCH_W +: EPOCH_W] = low_water32[slice][15:0];
      end

      pending_clear_ready = clear_level < CLEAR_ROOM;

      inval_issued = 1'b0;
      if (hub_held && hub_wait > 0) begin
        hub_wait--;
      end else if (hub_held) begin
        pending_t entry;
        hub_held = 1'b0;
        inval_issued = 1'b1;
        inval_epoch = epoch_model[15:0];
        inval_issued_index = 11'($urandom());
        entry.index = inval_issued_index;
        entry.epoch = 48'(epoch_model);
        pending.push_back(entry);
        issued_total++;
        epoch_model++;
      end
    end
  end

  // The hub takes an invalidate while queue_full is low, and can take the
  // next one in the cycle its previous one issues. queue_full is therefore
  // sampled after the issue of the cycle is driven.
  always @(negedge clk) begin
    #1;
    if (!rst && issue_enable && !hub_held && !queue_full && $urandom_range(99) < inval_percent) begin
      hub_held = 1'b1;
      hub_wait = $urandom_range(hub_wait_max);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks on the rising edge
  // ---------------------------------------------------------------------------
  bit     message_open = 1'b0;
  longint message_value = -1;
  longint last_message = 0;
  longint latest_retired = -1;
  int     message_wait = 0;
  longint message_target = -1;
  bit     resend_due = 1'b0;
  int     resend_wait = 0;
  bit     link_previous = 1'b0;
  bit     held = 1'b0;
  logic [65:0] held_beat;
  int     parity_cycles = 0;
  bit     ready_previous = 1'b1;
  int     clear_level = 0;
  int     clear_busy = 0;
  int     messages = 0;
  int     resends = 0;
  longint first_retired = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      longint retired32;
      int     count_before;

      // queue state before this edge, with the issue of this cycle
      count_before = pending_registered;
      check(queue_full == (count_before + int'(inval_issued) >= QUEUE_DEPTH), "queue full at depth",
            $sformatf("queue_full %b with %0d pending and issue %b", queue_full, count_before, inval_issued));
      check(count_before + int'(inval_issued) <= QUEUE_DEPTH, "queue within depth",
            $sformatf("%0d pending and issue %b", count_before, inval_issued));
      check(!(pending_clear && !ready_previous), "clear only with room",
            $sformatf("pending_clear %0d after a cycle without room", pending_clear_index));
      ready_previous = pending_clear_ready;

      // The key table's clear queue, which takes a clear every four cycles
      // at most and none in a cycle with a set
      begin
        if (clear_busy > 0) begin
          clear_busy--;
        end else if (clear_level > 0 && !inval_issued) begin
          clear_level--;
          clear_busy = CLEAR_CYCLES - 1;
        end
        clear_level = clear_level + int'(pending_clear);
        check(clear_level <= CLEAR_BOUND, "key table clear queue",
              $sformatf("%0d clears waiting in the key table", clear_level));
      end
      // pending_count counts what retired_through does not yet cover
      begin
        int not_retired;
        not_retired = 0;
        foreach (pending[entry])
          if (longint'(pending[entry].epoch) >= longint'(32'(retired_through + 32'd1))) not_retired++;
        // the pulse being sampled at this edge is not counted yet
        if (inval_issued) not_retired--;
        check(int'(pending_count) == not_retired || int'(pending_count) == count_history[0] ||
              int'(pending_count) == count_history[1], "pending count",
              $sformatf("pending_count %0d, %0d issued and not covered by retired_through", pending_count, not_retired));
        count_history[1] = count_history[0];
        count_history[0] = not_retired;
      end
      if (queue_full) full_seen++;

      check(epoch32 == 32'(epoch_history[0]) || epoch32 == 32'(epoch_history[1]) || epoch32 == 32'(epoch_history[2]) ||
          epoch32 == 32'(epoch_history[3]),
            "epoch32", $sformatf("epoch32 %h, epoch %h", epoch32, epoch_history[0]));

      // clear
      if (pending_clear) begin
        if (pending.size() == 0) begin
          check(1'b0, "retire order and index", $sformatf("pending_clear %0d with nothing pending", pending_clear_index));
        end else begin
          pending_t entry;
          entry = pending.pop_front();
          check(pending_clear_index == entry.index && pending_clear_epoch == 16'(entry.epoch), "retire order and index",
                $sformatf("pending_clear_index %0d epoch %h, oldest pending %0d epoch %h", pending_clear_index,
                          pending_clear_epoch, entry.index, 16'(entry.epoch)));
          check(all_passed(longint'(entry.epoch)), "retire only when passed",
                $sformatf("epoch %0d retired with low water marks %0d %0d %0d %0d %0d %0d %0d %0d, E %0d",
                          entry.epoch, low_water32[0], low_water32[1], low_water32[2], low_water32[3],
                          low_water32[4], low_water32[5], low_water32[6], low_water32[7], epoch_model));
          check(parity_cycles < 3, "parity error holds fence",
                $sformatf("epoch %0d retired %0d cycles into a stamp parity error", entry.epoch, parity_cycles));
          if (front_ready_cycles < RETIRE_BOUND)
            check(1'b1, "retire within bound", "");
          check(longint'(entry.epoch) < longint'(32'(retired_through + 32'd1)), "pending clear after retire",
                $sformatf("pending_clear for epoch %h with retired_through %h", entry.epoch, retired_through));
          if (retired_cycle.exists(longint'(entry.epoch))) begin
            int trail;
            trail = cycle - int'(retired_cycle[longint'(entry.epoch)]);
            if (trail > trail_max) trail_max = trail;
            check(trail <= CLEAR_TRAIL, "pending clear trails retire",
                  $sformatf("pending_clear for epoch %h %0d cycles after its retire", entry.epoch, trail));
            retired_cycle.delete(longint'(entry.epoch));
          end else begin
            check(1'b1, "pending clear trails retire", "");
          end
          last_cleared = longint'(entry.epoch);
          cleared_total++;
          clear_cycle = cycle;
          front_ready_cycles = 0;
        end
      end

      // oldest pending must go once every slice has passed it
      if (pending.size() != 0 && all_passed(longint'(pending[0].epoch)) && stamp_parity_error == '0) begin
        front_ready_cycles++;
        if (front_ready_cycles == RETIRE_BOUND)
          check(1'b0, "retire within bound", $sformatf("epoch %0d passed by every slice %0d cycles ago, not retired",
                                                         pending[0].epoch, RETIRE_BOUND));
      end else begin
        front_ready_cycles = 0;
      end

      // retired-through, as the first epoch not yet retired so that the value
      // after reset (all ones) reads as zero
      retired32 = longint'(32'(retired_through + 32'd1));
      if (first_retired < 0) first_retired = longint'(retired_through);
      if (last_cleared >= 0 && cycle - clear_cycle > 4)
        check(retired32 > last_cleared, "retired through",
              $sformatf("retired_through %h after epoch %h retired", retired_through, last_cleared));

      // The retired-through epoch must cover an epoch within RETIRE_CYCLES
      // of the cycle every slice and E passed it, for a lone invalidate
      // and for the newest of a batch alike.
      begin
        longint newest;
        newest = epoch_model - 1;
        for (int slice = 0; slice < NUM_SLICES; slice++)
          if (low_water32[slice] - 1 < newest) newest = low_water32[slice] - 1;
        if (stamp_parity_error != '0) begin
          passed_queue.delete();
          passed_through = newest;
        end
        for (longint stamp = passed_through + 1; stamp <= newest; stamp++)
          passed_queue.push_back('{48'(stamp), 32'(cycle)});
        if (newest > passed_through) passed_through = newest;
        for (longint stamp = latest_retired; stamp < retired32; stamp++)
          if (stamp >= 0) retired_cycle[stamp] = longint'(cycle);
        while (passed_queue.size() != 0 && longint'(passed_queue[0].epoch) < retired32) begin
          int latency;
          latency = cycle - int'(passed_queue[0].cycle);
          if (latency > latency_max) latency_max = latency;
          check(latency <= RETIRE_CYCLES, "retire latency",
                $sformatf("epoch %h retired %0d cycles after every slice passed it", passed_queue[0].epoch, latency));
          void'(passed_queue.pop_front());
        end
        if (passed_queue.size() != 0 && cycle - int'(passed_queue[0].cycle) == RETIRE_CYCLES + 1)
          check(1'b0, "retire latency", $sformatf("epoch %h passed by every slice %0d cycles ago, not retired",
                                                  passed_queue[0].epoch, RETIRE_CYCLES + 1));
      end
      // the newest epoch that retired_through covers must be passed by
      // every slice when it moves there
      if (retired32 > latest_retired && retired32 > 0)
        check(all_passed(retired32 - 1), "retired through safe",
              $sformatf("retired_through %h not passed by every slice", retired_through));
      if (retired32 > latest_retired) latest_retired = retired32;

      // retire stream
      if (held)
        check(retire_valid && {retire_data, retire_sop, retire_eop} == held_beat, "retire held until ready",
              "retire beat dropped or changed while stalled");
      held = retire_valid && !retire_ready;
      held_beat = {retire_data, retire_sop, retire_eop};
      if (retire_valid && retire_ready) begin
        if (!message_open) begin
          check(retire_sop && !retire_eop && retire_data[3:0] == PKT_RETIRE && retire_data[7:4] == 4'd0 &&
                retire_data[31:16] == 16'd0 && retire_data[63:32] == 32'd0, "retire message format",
                $sformatf("header %h sop %b eop %b", retire_data, retire_sop, retire_eop));
          message_open = 1'b1;
        end else begin
          check(!retire_sop && retire_eop && retire_data[63:32] == 32'd0, "retire message format",
                $sformatf("second beat %h sop %b eop %b", retire_data, retire_sop, retire_eop));
          check(longint'(32'(retire_data[31:0] + 32'd1)) <= retired32 && longint'(32'(retire_data[31:0] + 32'd1)) >= last_message,
                "retire message value", $sformatf("message %h, retired_through %h, previous message %h",
                                                  retire_data[31:0], retired_through, 32'(last_message - 1)));
          last_message = longint'(32'(retire_data[31:0] + 32'd1));
          message_open = 1'b0;
          messages++;
          if (resend_due && retire_data[31:0] == retired_through) begin
            resend_due = 1'b0;
            resends++;
            check(1'b1, "resend after link up", "");
          end
        end
      end

      // Every retired-through value must reach the stream. While a batch
      // pops the value moves on every cycle, so the wait is timed from the
      // value it had when the wait began.
      if (message_target < 0 && latest_retired > last_message && link_up) begin
        message_target = latest_retired;
        message_wait = 0;
      end
      if (message_target >= 0) begin
        if (last_message >= message_target || !link_up) begin
          if (link_up) check(1'b1, "retire message sent", "");
          message_target = -1;
        end else begin
          message_wait++;
          if (message_wait == MESSAGE_BOUND)
            check(1'b0, "retire message sent", $sformatf("retired_through %h not sent for %0d cycles",
                                                         32'(message_target - 1), MESSAGE_BOUND));
        end
      end

      // first packet after every link up
      if (link_up && !link_previous) begin
        resend_due = 1'b1;
        resend_wait = 0;
        last_message = 0;
      end
      link_previous = link_up;
      if (resend_due && link_up) begin
        resend_wait++;
        if (resend_wait == MESSAGE_BOUND) begin
          check(1'b0, "resend after link up", $sformatf("no retire message in %0d cycles after link up", MESSAGE_BOUND));
          resend_due = 1'b0;
        end
      end

      if (stamp_parity_error != '0) parity_cycles++;
      else parity_cycles = 0;

      // queue for the next edge
      pending_registered = pending_registered + (inval_issued ? 1 : 0) - (pending_clear ? 1 : 0);
      if (pending_registered > fullest) fullest = pending_registered;
      if (epoch_model >= 32'h0002_0000) check(1'b1, "epoch wrapped", "");
    end
    epoch_history[3] = epoch_history[2];
    epoch_history[2] = epoch_history[1];
    epoch_history[1] = epoch_history[0];
    epoch_history[0] = epoch_model;
  end

  // Link and back-pressure
  int ready_percent = 70;
  bit link_toggles = 1'b0;

  always @(negedge clk) begin
    retire_ready = ($urandom_range(99) < ready_percent);
    if (link_toggles && $urandom_range(9999) < 3) begin
      link_up = 1'b0;
      repeat ($urandom_range(100, 10)) @(negedge clk);
      link_up = 1'b1;
    end
  end

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (pending.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // A full queue behind one stamp of slice 3, older than the whole batch,
  // whose release lets every invalidate of the batch pass at once
  task automatic batch_retire(input string where);
    longint first;
    longint newest;
    longint covered;
    int     released;
    int     moves;
    int     waited;
    bit     link_before;
    link_before = link_toggles;
    link_toggles = 1'b0;
    issue_enable = 1'b0;
    wait_drained(20000);
    repeat (50) @(negedge clk);
    slices_enable = 1'b0;
    for (int slice = 0; slice < NUM_SLICES; slice++) stamp_count[slice] = 0;
    stamps[3][stamp_head[3]] = epoch_model;
    stamp_count[3] = 1;
    first = epoch_model;
    inval_percent = 100;
    hub_wait_max = 0;
    issue_enable = 1'b1;
    waited = 0;
    while (epoch_model < first + QUEUE_DEPTH && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    issue_enable = 1'b0;
    repeat (100) @(negedge clk);
    newest = epoch_model - 1;
    covered = longint'(32'(retired_through + 32'd1));
    check(newest == first + QUEUE_DEPTH - 1 && covered == first, "batch retires at once",
          $sformatf("%s: %0d invalidates queued, retired_through %h, batch from %h", where, newest - first + 1,
                    retired_through, 32'(first)));
    stamp_count[3] = 0;
    released = cycle;
    moves = 0;
    waited = 0;
    while (longint'(32'(retired_through + 32'd1)) <= newest && waited < 2000) begin
      longint previous;
      previous = longint'(32'(retired_through + 32'd1));
      @(posedge clk);
      #1;
      if (longint'(32'(retired_through + 32'd1)) != previous) moves++;
      waited++;
    end
    check(longint'(32'(retired_through + 32'd1)) == newest + 1 && moves == 1 && cycle - released <= RETIRE_CYCLES + 1,
          "batch retires at once",
          $sformatf("%s: batch %h to %h, retired_through %h after %0d cycles and %0d moves", where, 32'(first),
                    32'(newest), retired_through, cycle - released, moves));
    $display("batch %s: epochs %h to %h, newest retired %0d cycles after the release, %0d moves", where,
             32'(first), 32'(newest), cycle - released, moves);
    wait_drained(5000);
    inval_percent = 50;
    hub_wait_max = 4;
    slices_enable = 1'b1;
    link_toggles = link_before;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    longint target;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("epochs=%d", target)) target = 140000;

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      stamp_head[slice] = 0; stamp_count[slice] = 0; hold_cycles[slice] = 0; low_water32[slice] = 0;
    end
    for (int stage = 0; stage < BUS_LATENCY; stage++) bus_history[stage] = 0;
    for (int stage = 0; stage < 4; stage++) epoch_history[stage] = 0;

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    link_up = 1'b1;
    slices_enable = 1'b1;
    repeat (300) @(negedge clk);

    // steady traffic with holds, link drops and stalls
    issue_enable = 1'b1;
    link_toggles = 1'b1;
    while (epoch_model < 20000) @(negedge clk);

    // fill the queue behind one held slice
    hold_rate = 0;
    repeat (200) @(negedge clk);
    hold_cycles[3] = 6000;
    inval_percent = 100;
    hub_wait_max = 0;
    repeat (2000) @(negedge clk);
    check(full_seen > 0 && fullest == QUEUE_DEPTH, "queue full at depth",
          $sformatf("queue_full seen in %0d cycles, fullest %0d", full_seen, fullest));
    hold_cycles[3] = 0;
    inval_percent = 50;
    hub_wait_max = 4;
    hold_rate = 2;

    // wrap the 16-bit epoch twice
    while (epoch_model < target) begin
      longint previous_epoch;
      previous_epoch = epoch_model;
      @(negedge clk);
      if (epoch_model / 20000 != previous_epoch / 20000) $display("epoch %0d at cycle %0d", epoch_model, cycle);
    end
    issue_enable = 1'b0;
    hold_rate = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++) hold_cycles[slice] = 0;
    wait_drained(20000);
    repeat (300) @(negedge clk);

    // batches of a full queue, one of them across the 16-bit wrap
    batch_retire("plain");
    issue_enable = 1'b1;
    while (epoch_model[15:0] < 16'hFF00 || epoch_model[15:0] > 16'hFF80) @(negedge clk);
    batch_retire("across the wrap");
    check(epoch_model[15:0] < 16'h0200, "batch retires at once",
          $sformatf("batch ended at E %h, not across the wrap", epoch_model[15:0]));
    repeat (300) @(negedge clk);

    // a parity error holds every retire
    link_toggles = 1'b0;
    link_up = 1'b1;
    hold_cycles[5] = 400;
    issue_enable = 1'b1;
    repeat (300) @(negedge clk);
    issue_enable = 1'b0;
    stamp_parity_error[2] = 1'b1;
    begin
      longint cleared_before;
      repeat (5) @(negedge clk);
      cleared_before = cleared_total;
      repeat (1500) @(negedge clk);
      check(pending.size() != 0 && cleared_total == cleared_before, "parity error holds fence",
            $sformatf("%0d retired during the parity error, %0d still pending", cleared_total - cleared_before,
                      pending.size()));
    end

    $display("invalidates %0d, retired %0d, retire messages %0d, resends %0d, fullest queue %0d, E %h",
             issued_total, cleared_total, messages, resends, fullest, epoch_model);
    $display("retired_through after reset: %h", 32'(first_retired));
    $display("retire latency at most %0d cycles, pending clear at most %0d cycles after its retire", latency_max,
             trail_max);
    finish_checks("fence_engine");
  end

endmodule
