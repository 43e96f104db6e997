// =============================================================================
// key_table_tb.sv : hub, bus epochs, invalidate and ECC of key_table
// =============================================================================
`timescale 1ns / 1ps

module key_table_tb;
  import rnic_pkg::*;

  `include "unit_checks.svh"

  logic                               clk = 1'b0;
  logic                               rst = 1'b1;
  logic [NUM_SLICES-1:0]              hub_req_valid = '0;
  logic [NUM_SLICES-1:0]              hub_req_ready;
  logic [NUM_SLICES*KEY_INDEX_W-1:0]  hub_req_index = '0;
  logic [NUM_SLICES*HUB_TAG_W-1:0]    hub_req_tag = '0;
  logic                               reg_ctx_valid = 1'b0;
  logic                               reg_ctx_ready;
  logic [KEY_INDEX_W-1:0]             reg_ctx_index = '0;
  logic [63:0]                        reg_ctx_word0 = '0;
  logic [63:0]                        reg_ctx_word1 = '0;
  logic                               reg_ctx_done;
  logic                               reg_ctx_ok;
  logic [GEN_W-1:0]                   reg_ctx_generation;
  logic                               inval_valid = 1'b0;
  logic                               inval_ready;
  logic [KEY_INDEX_W-1:0]             inval_index = '0;
  logic [GEN_W-1:0]                   inval_generation = '0;
  logic                               inval_issued;
  logic [EPOCH_W-1:0]                 inval_epoch;
  logic [KEY_INDEX_W-1:0]             inval_issued_index;
  logic                               pending_clear = 1'b0;
  logic                               pending_clear_ready;
  logic [KEY_INDEX_W-1:0]             pending_clear_index = '0;
  logic [EPOCH_W-1:0]                 pending_clear_epoch = '0;
  logic [EPOCH_W-1:0]                 retired_through = '1;
  logic [EPOCH_W-1:0]                 bus_epoch;
  logic                               bus_lookup;
  logic [2:0]                         bus_slice;
  logic [HUB_TAG_W-1:0]               bus_tag;
  logic                               bus_flush;
  logic [63:0]                        bus_ctx_word0;
  logic [63:0]                        bus_ctx_word1;
  logic                               bus_ctx_error;
  logic [EPOCH_W-1:0]                 epoch;
  logic                               sweep_done;
  logic [15:0]                        ecc_single_count;
  logic [15:0]                        ecc_double_count;

  always #6.25 clk = ~clk;

  key_table dut (.*);

  // ---------------------------------------------------------------------------
  // Model of the contexts, in bus order
  // ---------------------------------------------------------------------------
  // After an invalidate only the valid bit and the generation are compared,
  // because the rest of a cleared context is left to the design.
  logic [63:0] model_word0 [NUM_KEYS];
  logic [63:0] model_word1 [NUM_KEYS];
  bit          model_cleared [NUM_KEYS];
  bit          model_pending [NUM_KEYS];
  bit          model_double [NUM_KEYS];
  bit          model_quarantined [NUM_KEYS];
  bit          dirty [NUM_KEYS];
  bit          locked [NUM_KEYS];
  bit          inval_in_flight [NUM_KEYS];
  int          outstanding [NUM_KEYS];
  int          cleared_cycle [NUM_KEYS];
  longint      model_epoch [NUM_KEYS];
  longint      retired32 = -1;

  // An index is pending for a registration while its bit is set and its
  // invalidate has not retired. Epochs are counted here without the wrap.
  function automatic bit unretired(input int index);
    return model_pending[index] && model_epoch[index] > retired32;
  endfunction

  function automatic logic [7:0] generation_of(input int index);
    return model_word0[index][CTX_GEN_LSB +: GEN_W];
  endfunction

  task automatic reset_model();
    for (int index = 0; index < NUM_KEYS; index++) begin
      model_word0[index] = '0; model_word1[index] = '0; model_cleared[index] = 1'b1;
      model_pending[index] = 1'b0; model_double[index] = 1'b0; model_quarantined[index] = 1'b0;
      dirty[index] = 1'b0; locked[index] = 1'b0; inval_in_flight[index] = 1'b0;
      cleared_cycle[index] = -1000; model_epoch[index] = -1;
    end
    retired32 = -1;
    retired_through = '1;
  endtask

  // ---------------------------------------------------------------------------
  // Bookkeeping between request and bus
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  slice;
    logic [5:0]  tag;
    logic [10:0] index;
    logic [31:0] cycle;
  } lookup_t;

  typedef struct packed {
    logic [10:0] index;
    logic [15:0] epoch;
    logic [31:0] cycle;
  } issued_t;

  typedef struct packed {
    logic [10:0] index;
    logic [47:0] epoch;
    logic [31:0] due;
  } clear_t;

  typedef struct packed {
    logic [10:0] index;
    logic [47:0] epoch;
    logic [31:0] due;
  } retire_t;

  typedef struct packed {
    logic [10:0] index;
    logic [63:0] word0;
    logic [63:0] word1;
    logic        ok;
    logic [7:0]  generation;
    logic [2:0]  state;
  } registration_t;

  lookup_t       lookups [$];
  issued_t       issued [$];
  logic [10:0]   accepted_invals [$];
  clear_t        clears [$];
  retire_t       retire_queue [$];
  registration_t registrations [$];

  int          cycle = 0;
  bit          have_epoch = 1'b0;
  logic [15:0] last_bus_epoch;
  bit          sweep_seen = 1'b0;
  int          flushes = 0;
  int          invals_accepted = 0;
  int          lookups_checked = 0;
  int          corrected_lookups = 0;
  int          double_flagged = 0;
  int          refused = 0;
  int          registered = 0;
  int          wraps = 0;
  int          clear_delay_max = 100;
  bit          clears_enabled = 1'b1;
  bit          retires_enabled = 1'b1;
  int          retire_batch_max = 8;
  int          last_generation = -1;
  int          trace_index = -1;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          invalidates_total = 0;

  function automatic void trace(input int index, input string event_text);
    if (index == trace_index || trace_index == NUM_KEYS) $display("trace cycle %0d index %0d: %s", cycle, index, event_text);
  endfunction

  initial begin
    declare_check("no grant before sweep");
    declare_check("sweep leaves contexts invalid");
    declare_check("lookup order and tag");
    declare_check("lookup latency");
    declare_check("lookup context");
    declare_check("bus epoch step");
    declare_check("flush in write slot");
    declare_check("invalidate epoch and index");
    declare_check("epoch output");
    declare_check("one E step per invalidate");
    declare_check("registration result");
    declare_check("registration refused");
    declare_check("generation old plus one");
    declare_check("single-bit error corrected");
    declare_check("double-bit error flagged");
    declare_check("double-bit error quarantines");
    declare_check("registration done");
    declare_check("registration after reset");
    declare_check("refused until retired");
    declare_check("accepted once retired");
    declare_check("second invalidate taken at once");
    declare_check("late clear keeps the newer bit");
    declare_check("pending compare across the wrap");
    declare_check("every phase completes");
    reset_model();
  end

  function automatic void check_lookup(input lookup_t want);
    int    index;
    string where;
    index = int'(want.index);
    where = $sformatf("slice %0d index %0d epoch %0d", want.slice, index, bus_epoch);
    check(bus_tag == want.tag, "lookup order and tag",
          $sformatf("beat slice %0d tag %0d, expected slice %0d tag %0d", bus_slice, bus_tag, want.slice, want.tag));
    if (cycle - int'(want.cycle) < latency_min) latency_min = cycle - int'(want.cycle);
    if (cycle - int'(want.cycle) > latency_max) latency_max = cycle - int'(want.cycle);
    // The handshake loads the slice's request register, and the hub slot
    // follows after the register and the arbitration, at least two cycles
    // later. The beat then takes BUS_LATENCY cycles from its slot.
    check(cycle - int'(want.cycle) >= BUS_LATENCY + 2, "lookup latency",
          $sformatf("%s: beat %0d cycles after the handshake", where, cycle - int'(want.cycle)));
    if (model_double[index] || model_quarantined[index]) begin
      if (bus_ctx_error) double_flagged++;
      check(bus_ctx_error || !bus_ctx_word0[CTX_VALID], "double-bit error flagged",
            $sformatf("%s: uncorrectable context returned valid with no error, word0 %h", where, bus_ctx_word0));
    end else if (model_cleared[index]) begin
      check(!bus_ctx_error && !bus_ctx_word0[CTX_VALID] && bus_ctx_word0[CTX_GEN_LSB +: GEN_W] == generation_of(index),
            "lookup context", $sformatf("%s: invalid context expected with generation %0d, got word0 %h error %b",
                                        where, generation_of(index), bus_ctx_word0, bus_ctx_error));
    end else begin
      check(!bus_ctx_error && bus_ctx_word0 == model_word0[index] && bus_ctx_word1 == model_word1[index],
            "lookup context", $sformatf("%s: got %h %h error %b, expected %h %h", where, bus_ctx_word0,
                                        bus_ctx_word1, bus_ctx_error, model_word0[index], model_word1[index]));
      if (dirty[index]) begin
        corrected_lookups++;
        check(!bus_ctx_error && bus_ctx_word0 == model_word0[index] && bus_ctx_word1 == model_word1[index],
              "single-bit error corrected", where);
      end
    end
    lookups_checked++;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  bit taken [NUM_SLICES];
  bit inval_taken = 1'b0;
  bit reg_taken = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      lookups.delete();
      issued.delete();
      accepted_invals.delete();
      clears.delete();
      retire_queue.delete();
      have_epoch = 1'b0;
      sweep_seen = 1'b0;
      for (int index = 0; index < NUM_KEYS; index++) outstanding[index] = 0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        taken[slice] = 1'b0;
        if (hub_req_valid[slice]) outstanding[hub_req_index[slice*KEY_INDEX_W +: KEY_INDEX_W]]++;
      end
    end else begin
      bit any_grant;

      any_grant = |(hub_req_valid & hub_req_ready) || (reg_ctx_valid && reg_ctx_ready) ||
                  (inval_valid && inval_ready);
      if (!sweep_seen)
        check(!any_grant || sweep_done, "no grant before sweep",
              $sformatf("request granted before sweep_done, lookup grants %b", hub_req_valid & hub_req_ready));
      if (sweep_done) sweep_seen = 1'b1;

      // requests
      for (int slice = 0; slice < NUM_SLICES; slice++)
        if (hub_req_valid[slice] && hub_req_ready[slice]) begin
          lookup_t entry;
          entry.slice = 3'(slice);
          entry.tag   = hub_req_tag[slice*HUB_TAG_W +: HUB_TAG_W];
          entry.index = hub_req_index[slice*KEY_INDEX_W +: KEY_INDEX_W];
          entry.cycle = 32'(cycle);
          lookups.push_back(entry);
          taken[slice] = 1'b1;
        end
      if (inval_valid && inval_ready) begin
        trace(int'(inval_index), "invalidate accepted");
        accepted_invals.push_back(inval_index);
        invals_accepted++;
        inval_taken = 1'b1;
      end
      if (reg_ctx_valid && reg_ctx_ready) begin
        registration_t entry;
        int index;
        index = int'(reg_ctx_index);
        entry.index = reg_ctx_index;
        entry.word0 = reg_ctx_word0;
        entry.word1 = reg_ctx_word1;
        entry.ok = !(model_word0[index][CTX_VALID] && !model_cleared[index]) && !unretired(index) &&
                   !model_quarantined[index] && !model_double[index];
        entry.generation = generation_of(index) + 8'd1;
        entry.state = {model_word0[index][CTX_VALID] && !model_cleared[index], unretired(index),
                       model_quarantined[index] || model_double[index]};
        registrations.push_back(entry);
        trace(index, $sformatf("registration accepted, expected ok %b", entry.ok));
        reg_taken = 1'b1;
      end

      // invalidate issue, in the slot of the context write
      if (inval_issued) begin
        issued_t entry;
        trace(int'(inval_issued_index), $sformatf("inval_issued epoch %0d", inval_epoch));
        entry.index = inval_issued_index;
        entry.epoch = inval_epoch;
        entry.cycle = 32'(cycle);
        issued.push_back(entry);
        if (accepted_invals.size() == 0)
          check(1'b0, "invalidate epoch and index", $sformatf("inval_issued for %0d with no invalidate accepted",
                                                             inval_issued_index));
        else
          check(accepted_invals.pop_front() == inval_issued_index, "invalidate epoch and index",
                $sformatf("inval_issued_index %0d out of order", inval_issued_index));
      end

      // bus epoch
      if (have_epoch) begin
        check(bus_epoch == last_bus_epoch + 16'(bus_flush), "bus epoch step",
              $sformatf("epoch %0d after %0d, flush %b", bus_epoch, last_bus_epoch, bus_flush));
        if (bus_epoch == 16'd0 && last_bus_epoch == 16'hFFFF) wraps++;
      end
      last_bus_epoch = bus_epoch;
      have_epoch = sweep_seen;

      check(16'(epoch - bus_epoch) <= 16'(BUS_LATENCY + 4), "epoch output",
            $sformatf("epoch %0d, bus epoch %0d", epoch, bus_epoch));

      // flush first, so a lookup in the same beat must see the cleared context
      if (bus_flush) begin
        flushes++;
        if (issued.size() == 0) begin
          check(1'b0, "invalidate epoch and index", "flush beat with no inval_issued");
        end else begin
          issued_t entry;
          int index;
          entry = issued.pop_front();
          index = int'(entry.index);
          check(bus_epoch == entry.epoch + 16'd1, "invalidate epoch and index",
                $sformatf("index %0d: inval_epoch %0d, flush beat epoch %0d", index, entry.epoch, bus_epoch));
          check(cycle - int'(entry.cycle) == BUS_LATENCY, "flush in write slot",
                $sformatf("index %0d: flush beat %0d cycles after inval_issued", index, cycle - int'(entry.cycle)));
          trace(index, $sformatf("flush beat epoch %0d", bus_epoch));
          model_word0[index][CTX_VALID] = 1'b0;
          model_cleared[index] = 1'b1;
          model_pending[index] = 1'b1;
          model_epoch[index] = longint'(flushes - 1);
          if (model_double[index] || model_quarantined[index]) begin
            model_double[index] = 1'b0;
            model_quarantined[index] = 1'b1;
          end
          dirty[index] = 1'b0;
          inval_in_flight[index] = 1'b0;
          retire_queue.push_back('{entry.index, 48'(flushes - 1), 32'(cycle + $urandom_range(clear_delay_max, 1))});
        end
      end

      // each slice gets its own lookups back in order
      if (bus_lookup) begin
        int position;
        position = -1;
        foreach (lookups[entry])
          if (position < 0 && lookups[entry].slice == bus_slice) position = entry;
        if (position < 0) begin
          check(1'b0, "lookup order and tag", $sformatf("lookup beat for slice %0d with none granted", bus_slice));
        end else begin
          lookup_t want;
          want = lookups[position];
          lookups.delete(position);
          check_lookup(want);
          if (outstanding[want.index] > 0) outstanding[want.index]--;
        end
      end

      // registration result
      if (reg_ctx_done) begin
        if (registrations.size() == 0) begin
          check(1'b0, "registration result", "reg_ctx_done with no registration accepted");
        end else begin
          registration_t entry;
          int index;
          entry = registrations.pop_front();
          index = int'(entry.index);
          trace(index, $sformatf("reg_ctx_done ok %b generation %0d", reg_ctx_ok, reg_ctx_generation));
          check(reg_ctx_ok == entry.ok, "registration result",
                $sformatf("index %0d: ok %b, expected %b (valid %b pending %b quarantined %b when accepted)", index,
                          reg_ctx_ok, entry.ok, entry.state[2], entry.state[1], entry.state[0]));
          if (!entry.ok) begin
            refused++;
            check(!reg_ctx_ok, "registration refused", $sformatf("index %0d accepted", index));
          end
          if (entry.ok && reg_ctx_ok) begin
            check(reg_ctx_generation == entry.generation, "generation old plus one",
                  $sformatf("index %0d: generation %0d, expected %0d", index, reg_ctx_generation, entry.generation));
            model_word0[index] = entry.word0;
            model_word0[index][CTX_GEN_LSB +: GEN_W] = entry.generation;
            model_word1[index] = entry.word1;
            model_cleared[index] = 1'b0;
            dirty[index] = 1'b0;
            last_generation = int'(reg_ctx_generation);
            registered++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  int lookup_percent = 60;
  int clear_spacing = 1;
  int last_clear_cycle = 0;
  bit lookups_enabled = 1'b0;
  int pool_low = 0;
  int pool_high = NUM_KEYS - 1;
  int scan_next = NUM_KEYS;

  always @(negedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (taken[slice]) begin
        taken[slice] = 1'b0;
        hub_req_valid[slice] = 1'b0;
      end
      if (!hub_req_valid[slice] && lookups_enabled && $urandom_range(99) < lookup_percent) begin
        int index;
        if (scan_next < NUM_KEYS) index = scan_next;
        else index = $urandom_range(pool_high, pool_low);
        if (!locked[index]) begin
          if (scan_next < NUM_KEYS) scan_next++;
          outstanding[index]++;
          hub_req_valid[slice] = 1'b1;
          hub_req_index[slice*KEY_INDEX_W +: KEY_INDEX_W] = 11'(index);
          hub_req_tag[slice*HUB_TAG_W +: HUB_TAG_W] = 6'($urandom());
        end
      end
    end

    // The fence stand-in moves retired_through over a run of due
    // invalidates at once. It waits while a registration is open, whose
    // outcome would be free, and each pending_clear follows some cycles
    // later.
    if (retires_enabled && !rst && retire_queue.size() != 0 && int'(retire_queue[0].due) <= cycle &&
        registrations.size() == 0 && !reg_ctx_valid) begin
      int     count;
      longint through;
      count = $urandom_range(retire_batch_max, 1);
      through = retired32;
      foreach (retire_queue[entry])
        if (entry < count && int'(retire_queue[entry].due) <= cycle) through = longint'(retire_queue[entry].epoch);
      retire_through(through);
    end

    // A clear leaves the bit of a newer invalidate of its index set
    pending_clear = 1'b0;
    if (clears_enabled && clears.size() != 0 && int'(clears[0].due) <= cycle &&
        cycle - last_clear_cycle >= clear_spacing && pending_clear_ready && !rst) begin
      clear_t entry;
      last_clear_cycle = cycle;
      entry = clears.pop_front();
      pending_clear = 1'b1;
      pending_clear_index = entry.index;
      pending_clear_epoch = 16'(entry.epoch);
      trace(int'(entry.index), $sformatf("pending_clear epoch %0d", entry.epoch));
      if (model_epoch[entry.index] == longint'(entry.epoch)) begin
        model_pending[entry.index] = 1'b0;
        cleared_cycle[entry.index] = cycle;
      end
    end

    if (inval_taken) begin
      inval_taken = 1'b0;
      inval_valid = 1'b0;
    end
    if (reg_taken) begin
      reg_taken = 1'b0;
      reg_ctx_valid = 1'b0;
    end
  end

  // Retired-through epoch to the given one. The clears of the covered
  // invalidates are queued in epoch order.
  function automatic void retire_through(input longint through);
    if (through <= retired32) return;
    retired32 = through;
    retired_through = 16'(through);
    trace(NUM_KEYS, $sformatf("retired_through %h", retired_through));
    while (retire_queue.size() != 0 && longint'(retire_queue[0].epoch) <= through) begin
      retire_t entry;
      entry = retire_queue.pop_front();
      clears.push_back('{entry.index, entry.epoch, 32'(cycle + $urandom_range(clear_delay_max, 1))});
    end
  endfunction

  // Invalidate of an index with nothing of its own in flight
  task automatic invalidate(input int index);
    inval_in_flight[index] = 1'b1;
    @(negedge clk);
    inval_valid = 1'b1;
    inval_index = 11'(index);
    inval_generation = generation_of(index);
    do @(negedge clk); while (inval_valid);
  endtask

  function automatic bit can_invalidate(input int index);
    return !locked[index] && !inval_in_flight[index];
  endfunction

  // Registration holds the index against lookups until its result is on the bus
  task automatic register_key(input int index, input longint retire_with = -1);
    logic [63:0] word0;
    logic [63:0] word1;
    int waited;
    locked[index] = 1'b1;
    while (outstanding[index] != 0) @(negedge clk);
    word0 = '0;
    word0[CTX_VALID] = 1'b1;
    word0[CTX_RIGHT_READ] = 1'($urandom());
    word0[CTX_RIGHT_WRITE] = 1'($urandom());
    word0[CTX_GEN_LSB +: GEN_W] = 8'($urandom());
    word0[CTX_BASE_LSB +: 19] = 19'($urandom());
    word0[CTX_COUNT_LSB +: 19] = 19'($urandom_range(512, 1));
    word1 = {16'd0, $urandom(), 16'($urandom())};
    @(negedge clk);
    if (retire_with >= 0) retire_through(retire_with);
    reg_ctx_valid = 1'b1;
    reg_ctx_index = 11'(index);
    reg_ctx_word0 = word0;
    reg_ctx_word1 = word1;
    do @(negedge clk); while (reg_ctx_valid);
    waited = 0;
    while (registrations.size() != 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(registrations.size() == 0, "registration done", $sformatf("index %0d: no reg_ctx_done", index));
    repeat (BUS_LATENCY + 2) @(negedge clk);
    locked[index] = 1'b0;
  endtask

  function automatic bit can_register(input int index);
    return !locked[index] && !inval_in_flight[index] && (cycle - cleared_cycle[index] > 4);
  endfunction

  task automatic wait_quiet();
    int waited = 0;
    bit enabled;
    enabled = lookups_enabled;
    lookups_enabled = 1'b0;
    while ((lookups.size() != 0 || issued.size() != 0 || (clears.size() != 0 && clears_enabled) ||
            (retire_queue.size() != 0 && retires_enabled) || accepted_invals.size() != 0 ||
            hub_req_valid != '0 || inval_valid || reg_ctx_valid) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    lookups_enabled = enabled;
  endtask

  task automatic scan_all();
    bit enabled;
    enabled = lookups_enabled;
    scan_next = 0;
    lookups_enabled = 1'b1;
    while (scan_next < NUM_KEYS) @(negedge clk);
    lookups_enabled = 1'b0;
    wait_quiet();
    lookups_enabled = enabled;
  endtask

  task automatic wait_sweep();
    int waited = 0;
    while (!sweep_done && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    check(sweep_done, "no grant before sweep", "sweep_done never rose");
  endtask

  // ---------------------------------------------------------------------------
  // ECC injection, through the context memory because no port reaches it
  // ---------------------------------------------------------------------------
  // Memory word layout: [63:0] word 0, [71:64] its check bits, [135:72] word 1,
  // [143:136] its check bits.
  task automatic flip_bits(input int index, input int word, input int count);
    int first;
    int second;
    first = $urandom_range(71);
    second = (first + $urandom_range(70, 1)) % 72;
    dut.context_mem[index][word*72 + first] = ~dut.context_mem[index][word*72 + first];
    if (count == 2)
      dut.context_mem[index][word*72 + second] = ~dut.context_mem[index][word*72 + second];
  endtask

  // ---------------------------------------------------------------------------
  // Retire ahead of the clears
  // ---------------------------------------------------------------------------
  // Invalidates of count free indices from first, then retires one at a
  // time with every clear held back. Each index is refused while the
  // retired-through epoch is one short of its invalidate, and accepted when
  // the hub takes the registration in the cycle that retired_through first
  // covers it. A second invalidate of the first index is then taken at once,
  // the late clear of the first leaves its bit set, and a registration is
  // refused until the second retires.
  task automatic retire_before_clear(input int first, input int count);
    int     chosen [$];
    bit     enabled;
    int     refused_before;
    int     registered_before;
    int     issued_before;
    enabled = lookups_enabled;
    wait_quiet();
    retires_enabled = 1'b0;
    clears_enabled = 1'b0;
    for (int index = first; index < NUM_KEYS && chosen.size() < count; index++)
      if (can_invalidate(index) && can_register(index) && !model_quarantined[index] && !model_double[index])
        chosen.push_back(index);
    foreach (chosen[slot]) invalidate(chosen[slot]);
    wait_quiet();
    foreach (chosen[slot]) begin
      int     index;
      longint epoch_of;
      index = chosen[slot];
      epoch_of = model_epoch[index];
      retire_through(epoch_of - 1);
      repeat (4) @(negedge clk);
      refused_before = refused;
      register_key(index);
      check(refused == refused_before + 1, "refused until retired",
            $sformatf("index %0d of epoch %h accepted with retired_through %h", index, 16'(epoch_of), retired_through));
      registered_before = registered;
      register_key(index, epoch_of);
      check(registered == registered_before + 1 && model_pending[index], "accepted once retired",
            $sformatf("index %0d of epoch %h refused with retired_through %h, clear held %b", index, 16'(epoch_of),
                      retired_through, model_pending[index]));
    end
    issued_before = flushes;
    invalidate(chosen[0]);
    repeat (20) @(negedge clk);
    check(flushes == issued_before + 1 && !inval_in_flight[chosen[0]], "second invalidate taken at once",
          $sformatf("index %0d: %0d invalidates issued with the clear of its retired invalidate held",
                    chosen[0], flushes - issued_before));
    clears_enabled = 1'b1;
    while (clears.size() != 0) @(negedge clk);
    repeat (20) @(negedge clk);
    refused_before = refused;
    register_key(chosen[0]);
    check(refused == refused_before + 1 && dut.pending_mem[chosen[0]][EPOCH_W], "late clear keeps the newer bit",
          $sformatf("index %0d accepted, or its bit cleared, before its second invalidate retired", chosen[0]));
    retires_enabled = 1'b1;
    wait_quiet();
    lookups_enabled = enabled;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  string phase = "start";
  int    phase_cycle = 0;

  function automatic void set_phase(input string name);
    $display("phase %s at cycle %0d", name, cycle);
    $fflush();
    phase = name;
    phase_cycle = cycle;
  endfunction

  // A phase that hangs fails the run with its name
  initial begin
    int limit;
    if (!$value$plusargs("phase_limit=%d", limit)) limit = 400000;
    forever begin
      @(negedge clk);
      if (cycle - phase_cycle > limit) begin
        $display("FAIL watchdog: phase %s stuck for %0d cycles", phase, limit);
        $display("  inval valid %b ready %b index %0d, registration valid %b ready %b index %0d",
                 inval_valid, inval_ready, inval_index, reg_ctx_valid, reg_ctx_ready, reg_ctx_index);
        $display("  lookup valid %b ready %b, %0d lookups and %0d invalidates outstanding",
                 hub_req_valid, hub_req_ready, lookups.size(), issued.size() + accepted_invals.size());
        foreach (lookups[entry])
          $display("  granted lookup slice %0d index %0d at cycle %0d, no beat yet", lookups[entry].slice,
                   lookups[entry].index, lookups[entry].cycle);
        check(1'b0, "every phase completes", $sformatf("phase %s stuck", phase));
        finish_checks("key_table");
      end
    end
  end

  initial begin
    int seed;
    int wrap_invalidates;
    int hot [16];
    bit wrap_checked = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("wrap_invalidates=%d", wrap_invalidates)) wrap_invalidates = 66000;
    void'($value$plusargs("clear_spacing=%d", clear_spacing));
    void'($value$plusargs("trace_index=%d", trace_index));

    // requests wait at every port through the sweep
    repeat (10) @(negedge clk);
    hub_req_valid = '1;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      hub_req_index[slice*KEY_INDEX_W +: KEY_INDEX_W] = 11'(slice * 100);
    rst = 1'b0;
    wait_sweep();
    wait_quiet();

    // every context after the power-on sweep
    set_phase("power-on sweep");
    scan_all();
    check(check_failures["lookup context"] == 0, "sweep leaves contexts invalid",
          "a context read back valid or with the wrong generation after the sweep");

    // registrations in the upper half, lookups everywhere
    set_phase("registrations");
    lookups_enabled = 1'b1;
    for (int index = 1024; index < 1024 + 300; index++) register_key(index);
    for (int slot = 0; slot < 16; slot++) begin
      hot[slot] = 1024 + slot;
    end

    // refusal of a valid index
    for (int slot = 0; slot < 4; slot++) register_key(1024 + 100 + slot);

    // race: lookups and invalidates on the hot set
    set_phase("race");
    pool_low = 1024; pool_high = 1024 + 15;
    lookup_percent = 90;
    clear_delay_max = 60;
    for (int round = 0; round < 3000; round++) begin
      int index;
      index = hot[$urandom_range(15)];
      case ($urandom_range(2))
        0: if (can_invalidate(index)) invalidate(index);
        1: if (can_register(index)) register_key(index);
        default: repeat ($urandom_range(3)) @(negedge clk);
      endcase
    end
    wait_quiet();

    // registration against the retired-through epoch, clears held back
    set_phase("retire before clear");
    retire_before_clear(1024 + 200, 8);

    // single-bit errors on registered contexts outside the hot set
    set_phase("single-bit errors");
    pool_low = 1024 + 16; pool_high = 1024 + 299;
    lookup_percent = 60;
    begin
      int singles_before;
      singles_before = int'(ecc_single_count);
      for (int index = 1024 + 16; index < 1024 + 200; index++) begin
        if (!model_cleared[index] && !locked[index]) begin
          @(negedge clk);
          flip_bits(index, $urandom_range(1), 1);
          dirty[index] = 1'b1;
        end
      end
      repeat (3000) @(negedge clk);
      wait_quiet();
      check(corrected_lookups > 0 && 16'(ecc_single_count - 16'(singles_before)) > 0, "single-bit error corrected",
            $sformatf("%0d lookups of corrected contexts, single count %0d to %0d", corrected_lookups,
                      singles_before, ecc_single_count));
    end

    // double-bit errors: flag, invalidate, quarantine
    set_phase("double-bit errors");
    lookups_enabled = 1'b0;
    wait_quiet();
    begin
      int doubles_before;
      doubles_before = int'(ecc_double_count);
      for (int index = 1024 + 250; index < 1024 + 254; index++) begin
        if (!model_cleared[index]) begin
          flip_bits(index, index % 2, 2);
          model_double[index] = 1'b1;
        end
      end
      pool_low = 1024 + 250; pool_high = 1024 + 253;
      lookups_enabled = 1'b1;
      repeat (200) @(negedge clk);
      lookups_enabled = 1'b0;
      wait_quiet();
      check(double_flagged > 0 && ecc_double_count != 16'(doubles_before), "double-bit error flagged",
            $sformatf("%0d lookups flagged, double count %0d to %0d", double_flagged, doubles_before,
                      ecc_double_count));
      for (int index = 1024 + 250; index < 1024 + 254; index++) invalidate(index);
      wait_quiet();
      repeat (8) @(negedge clk);
      for (int index = 1024 + 250; index < 1024 + 254; index++) begin
        int refused_before;
        refused_before = refused;
        register_key(index);
        check(refused == refused_before + 1, "double-bit error quarantines",
              $sformatf("index %0d registered after a double-bit error", index));
      end
    end

    // generation wraps on one index
    set_phase("generation wrap");
    lookups_enabled = 1'b1;
    pool_low = 1500; pool_high = 1500;
    lookup_percent = 20;
    for (int round = 0; round < 260; round++) begin
      register_key(1500);
      invalidate(1500);
      while (model_pending[1500] || inval_in_flight[1500]) @(negedge clk);
      repeat (6) @(negedge clk);
    end

    // epoch wraps: invalidates back to back over the whole table
    set_phase("epoch wrap");
    pool_low = 0; pool_high = NUM_KEYS - 1;
    lookup_percent = 30;
    clear_delay_max = 20;
    for (int count = 0; count < wrap_invalidates; ) begin
      int index;
      index = $urandom_range(NUM_KEYS - 1);
      if (can_invalidate(index)) begin
        invalidate(index);
        count++;
        if (count % 10000 == 0) set_phase($sformatf("epoch wrap, %0d invalidates", count));
      end

      // the compare across the 16-bit wrap, epochs FFFC to 0003
      if (!wrap_checked && epoch >= 16'hFFE0) begin
        set_phase("retire before clear across the wrap");
        wait_quiet();
        while (epoch != 16'hFFFC) begin
          do index = $urandom_range(NUM_KEYS - 1); while (!can_invalidate(index));
          invalidate(index);
          count++;
          wait_quiet();
        end
        begin
          int misses_before;
          misses_before = check_failures["accepted once retired"] + check_failures["refused until retired"];
          retire_before_clear(0, 8);
          check(epoch == 16'h0005 && check_failures["accepted once retired"] + check_failures["refused until retired"]
                == misses_before, "pending compare across the wrap",
                $sformatf("E %h after the wrap check, %0d registrations judged wrongly", epoch,
                          check_failures["accepted once retired"] + check_failures["refused until retired"] -
                          misses_before));
        end
        wrap_checked = 1'b1;
        set_phase("epoch wrap");
      end
    end
    check(wrap_checked, "pending compare across the wrap", "E never reached FFE0");
    lookups_enabled = 1'b0;
    wait_quiet();
    check(epoch == bus_epoch, "epoch output", $sformatf("epoch %0d, bus epoch %0d at rest", epoch, bus_epoch));
    check(flushes == invals_accepted, "one E step per invalidate",
          $sformatf("%0d flushes for %0d invalidates", flushes, invals_accepted));

    // reset in mid-traffic, then the sweep again
    set_phase("reset");
    for (int index = 0; index < 64; index++) if (can_register(index)) register_key(index);
    lookups_enabled = 1'b1;
    lookup_percent = 100;
    repeat (50) @(negedge clk);
    lookups_enabled = 1'b0;
    rst = 1'b1;
    reset_model();
    invalidates_total = invals_accepted;
    flushes = 0;
    invals_accepted = 0;
    repeat (5) @(negedge clk);
    hub_req_valid = '1;
    rst = 1'b0;
    wait_sweep();
    wait_quiet();
    begin
      int failures_before;
      failures_before = check_failures["lookup context"];
      scan_all();
      check(check_failures["lookup context"] == failures_before, "sweep leaves contexts invalid",
            "a context read back valid after the reset sweep");
    end
    for (int index = 1024 + 200; index < 1024 + 204; index++) begin
      last_generation = -1;
      register_key(index);
      check(last_generation == 1 && registrations.size() == 0, "registration after reset",
            $sformatf("index %0d: generation %0d after the sweep", index, last_generation));
    end

    check(1'b1, "every phase completes", "");
    $display("lookups %0d, registrations %0d, refused %0d, invalidates %0d, epoch wraps %0d, corrected lookups %0d, flagged double errors %0d",
             lookups_checked, registered, refused, invalidates_total + invals_accepted, wraps, corrected_lookups,
             double_flagged);
    $display("lookup latency from handshake to beat: %0d to %0d cycles", latency_min, latency_max);
    finish_checks("key_table");
  end

endmodule
