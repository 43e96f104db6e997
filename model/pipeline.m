-- =============================================================================
-- pipeline.m : key table hub, bus, slices and fence tree per cycle
-- =============================================================================
-- The budgets below end every run in a quiet state that the clock maps onto
-- itself. Such a state is reported as a deadlock (stuttering) unless the
-- pending queue is empty, which is how a fence that hangs shows up.
-- rumur-options: --deadlock-detection stuttering

-- =============================================================================
-- Sizes and rules
-- =============================================================================
-- Smallest sizes at which requests collide: two slices, two keys with one page
-- each, a 3-bit epoch, and one cache line that both keys share.
const
  SLICES         : 2;
  EPOCH_VALUES   : 8;
  EPOCH_HALF     : 4;
  GEN_VALUES     : 2;
  ENTRIES        : 2;   -- lookups (and stamps) outstanding per slice
  FILL_DEPTH     : 2;   -- fills queued per slice at the SRAM controller
  PENDING_DEPTH  : 2;
  ABORT_VALUES   : 2;
  BUS_LATENCY    : 4;
  WRITE_SLOT     : 4;   -- context write of a read-modify-write, after its read

  -- Budgets that make the state space finite: lookups of slice 0 and of
  -- slice 1, host invalidates and registrations together, and aborts.
  LOOKUPS_0      : 2;
  LOOKUPS_1      : 1;
  HOST_OPS       : 3;
  ABORTS         : 1;
  DOUBLE_ERRORS  : false;  -- uncorrectable invalidate reads (see the run record)

  -- Each of the following lines is one rule of the design. Setting it to
  -- false removes the rule, and the checker must then stop on an error.
  CLEAR_MATCHES_EPOCH  : true;  -- clear written only while the bit holds its epoch
  PENDING_EPOCH_RULE   : true;  -- false: a set bit refuses even when retired
  FILL_FLUSH_RULE      : true;  -- fill installed only if no flush since its beat
  FLUSH_FLAG_STICKY    : true;  -- false: 1-bit flush count per slice
  WRITE_SLOT_EXCLUSIVE : true;  -- no lookup is granted in a write slot
  ABORT_REUSE_GUARD    : true;  -- abort generation not reused while in flight
  CARRY_SLOT_EPOCH     : true;  -- false: idle beats take the live E
  PUSH_AT_BEAT         : true;  -- false: stamp pushed with the translation
  FENCE_SAMPLE_ONCE    : true;  -- false: comparator uses the live E

type
  slice_t  : 0..SLICES-1;
  key_t    : scalarset(2);
  epoch_t  : 0..EPOCH_VALUES-1;
  gen_t    : 0..GEN_VALUES-1;
  abort_t  : 0..ABORT_VALUES-1;
  entry_n  : 0..ENTRIES;
  fill_n   : 0..FILL_DEPTH;
  pending_n: 0..PENDING_DEPTH;
  stage_t  : 1..BUS_LATENCY;
  grant_t  : 0..SLICES+2;   -- slice, SLICES = invalidate, +1 = registration, +2 = none
  mask_t   : 0..3;          -- one bit per slice

  beat_t : record
    lookup : boolean;
    flush  : boolean;
    slice  : slice_t;
    abort  : abort_t;
    ok     : boolean;
    epoch  : epoch_t;
  end;

  entry_state_t : enum { WAIT_GRANT, WAIT_BEAT, NEED_FILL, FILLING, DONE, FAILED };

  entry_t : record
    state   : entry_state_t;
    key     : key_t;
    gen     : gen_t;
    stamp   : epoch_t;      -- valid from WAIT_BEAT with PUSH_AT_BEAT
    stamped : boolean;
    read_ok : boolean;      -- ghost: what the hub read returned
    flushed : boolean;      -- a flush arrived after the lookup beat
    count   : 0..1;         -- slice flush count at the lookup beat
  end;

  fill_t : record
    abort : abort_t;
    key   : key_t;
  end;

  line_t : record
    valid : boolean;
    key   : key_t;
    gen   : gen_t;
    owner : gen_t;          -- registration that wrote the SRAM entry
  end;

  slice_state_t : record
    entries    : array [0..ENTRIES-1] of entry_t;
    used       : entry_n;
    fills      : array [0..FILL_DEPTH-1] of fill_t;
    fill_used  : fill_n;
    abort      : abort_t;
    flush_count: 0..1;
    line       : line_t;
  end;

  context_t : record
    valid      : boolean;
    gen        : gen_t;
    quarantine : boolean;
  end;

  rmw_kind_t : enum { NO_RMW, INVALIDATE, REGISTRATION };

  rmw_t : record
    kind   : rmw_kind_t;
    key    : key_t;
    age    : 0..WRITE_SLOT;
    double : boolean;
  end;

  pending_entry_t : record
    epoch    : epoch_t;
    key      : key_t;
    was_valid: boolean;     -- ghost: registration cut off by this invalidate
    gen      : gen_t;       -- ghost
  end;

  request_t : record
    valid : boolean;
    key   : key_t;
  end;

-- =============================================================================
-- State
-- =============================================================================
var
  -- hub
  context   : array [key_t] of context_t;
  pending   : array [key_t] of boolean;
  pending_epoch : array [key_t] of epoch_t;  -- epoch of the invalidate that set the bit
  sram_entry: array [key_t] of gen_t;
  epoch     : epoch_t;
  rmw       : rmw_t;
  bus       : array [stage_t] of beat_t;
  inval_req : request_t;
  reg_req   : request_t;
  clear_req : array [key_t] of boolean;  -- pending_clear, registered in the fence
  clear_epoch : array [key_t] of epoch_t;  -- epoch of the newest retired invalidate

  -- slices
  slice     : array [slice_t] of slice_state_t;
  bus_last  : epoch_t;

  -- fence
  tree_epoch   : epoch_t;   -- E_s and slice distances, first stage
  tree_distance: array [slice_t] of epoch_t;
  max_epoch    : epoch_t;   -- E_s and D, second stage
  max_distance : epoch_t;
  queue        : array [0..PENDING_DEPTH-1] of pending_entry_t;
  queue_used   : pending_n;
  retired_through : epoch_t;

  -- budgets
  lookups_left : array [slice_t] of 0..LOOKUPS_0;
  host_ops_left: 0..HOST_OPS;
  aborts_left  : 0..ABORTS;
  drained_mark : boolean;   -- toggled only in a quiet state with no fence pending

-- =============================================================================
-- Helpers
-- =============================================================================
function distance(newer: epoch_t; older: epoch_t): epoch_t;
begin
  return (newer + EPOCH_VALUES - older) % EPOCH_VALUES;
end;

-- A set bit whose invalidate the retired-through epoch does not cover
function unretired(k: key_t): boolean;
begin
  return pending[k] & distance(retired_through, pending_epoch[k]) >= EPOCH_HALF;
end;

function inval_may_start(): boolean;
begin
  return inval_req.valid & rmw.kind = NO_RMW & queue_used < PENDING_DEPTH;
end;

function has_stamp(s: slice_t): boolean;
begin
  return slice[s].used > 0 & slice[s].entries[0].stamped;
end;

-- Low-water mark as the slice register shows it in this cycle. The register
-- is loaded from the next-state values, which is the bypass around the FIFO.
function low_water(s: slice_t): epoch_t;
begin
  if has_stamp(s) then
    return slice[s].entries[0].stamp;
  else
    return bus_last;
  endif;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.lookup := false;
  b.flush := false;
end;

procedure pop_entry(s: slice_t);
begin
  for i: 0..ENTRIES-1 do
    if i < ENTRIES-1 then
      slice[s].entries[i] := slice[s].entries[i + 1];
    endif;
  endfor;
  undefine slice[s].entries[ENTRIES-1];
  slice[s].used := slice[s].used - 1;
end;

procedure pop_fill(s: slice_t);
begin
  for i: 0..FILL_DEPTH-1 do
    if i < FILL_DEPTH-1 then
      slice[s].fills[i] := slice[s].fills[i + 1];
    endif;
  endfor;
  undefine slice[s].fills[FILL_DEPTH-1];
  slice[s].fill_used := slice[s].fill_used - 1;
end;

procedure pop_pending();
begin
  for i: 0..PENDING_DEPTH-1 do
    if i < PENDING_DEPTH-1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[PENDING_DEPTH-1];
  queue_used := queue_used - 1;
end;

procedure clear_line(s: slice_t);
begin
  undefine slice[s].line;
  slice[s].line.valid := false;
end;

function waiting_for_grant(s: slice_t): boolean;
begin
  return slice[s].used > 0 & slice[s].entries[slice[s].used - 1].state = WAIT_GRANT;
end;

-- A request of slice s that still carries abort generation a.
function in_flight(s: slice_t; a: abort_t): boolean;
begin
  for st: stage_t do
    if bus[st].lookup then
      if bus[st].slice = s & bus[st].abort = a then return true; endif;
    endif;
  endfor;
  for i: 0..FILL_DEPTH-1 do
    if i < slice[s].fill_used then
      if slice[s].fills[i].abort = a then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Ownership at a retire: nothing of the invalidated registration may remain.
function holds_registration(k: key_t; g: gen_t): boolean;
begin
  for s: slice_t do
    for i: 0..ENTRIES-1 do
      if i < slice[s].used then
        if slice[s].entries[i].key = k & slice[s].entries[i].gen = g
           & (slice[s].entries[i].state = NEED_FILL | slice[s].entries[i].state = FILLING
              | slice[s].entries[i].state = DONE
              | (slice[s].entries[i].state = WAIT_BEAT & slice[s].entries[i].read_ok)) then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function stale_line(k: key_t; g: gen_t): boolean;
begin
  for s: slice_t do
    if slice[s].line.valid then
      if slice[s].line.key = k & slice[s].line.gen = g then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Every epoch is stored relative to E, so that E reads 0 in every state. This
-- is exact because the design compares epochs only by differences modulo the
-- epoch range, and it divides the state count by that range.
procedure rotate_epochs();
var
  base: epoch_t;
begin
  base := epoch;
  epoch := 0;
  bus_last := distance(bus_last, base);
  tree_epoch := distance(tree_epoch, base);
  max_epoch := distance(max_epoch, base);
  retired_through := distance(retired_through, base);
  for k: key_t do
    if pending[k] then
      pending_epoch[k] := distance(pending_epoch[k], base);
    endif;
    if clear_req[k] then
      clear_epoch[k] := retired_through;
    endif;
  endfor;

  -- A bit whose invalidate has retired keeps only that fact, so its epoch
  -- is moved onto the retired-through epoch, as is the epoch of a clear on
  -- its way, which has always retired. A clear and a bit of one retired
  -- invalidate then still match, and a clear never matches an unretired
  -- bit. The budgets never let the retired-through epoch run half the
  -- range past a bit, so this is exact.
  for k: key_t do
    if pending[k] then
      if !unretired(k) then
        pending_epoch[k] := retired_through;
      endif;
    endif;
  endfor;
  for st: stage_t do
    bus[st].epoch := distance(bus[st].epoch, base);
  endfor;
  for s: slice_t do
    for i: 0..ENTRIES-1 do
      if i < slice[s].used then
        if slice[s].entries[i].stamped then
          slice[s].entries[i].stamp := distance(slice[s].entries[i].stamp, base);
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..PENDING_DEPTH-1 do
    if i < queue_used then
      queue[i].epoch := distance(queue[i].epoch, base);
    endif;
  endfor;
end;

-- =============================================================================
-- Start
-- =============================================================================
-- State after the core-reset sweep: every context invalid with generation 0.
startstate "swept"
begin
  for k: key_t do
    context[k].valid := false;
    context[k].gen := 0;
    context[k].quarantine := false;
    pending[k] := false;
    sram_entry[k] := 0;
  endfor;
  undefine pending_epoch;
  retired_through := EPOCH_VALUES - 1;
  epoch := 0;
  undefine rmw;
  rmw.kind := NO_RMW;
  for st: stage_t do
    clear_beat(bus[st]);
    bus[st].epoch := 0;
  endfor;
  undefine inval_req; inval_req.valid := false;
  undefine reg_req;   reg_req.valid := false;
  for k: key_t do
    clear_req[k] := false;
  endfor;
  undefine clear_epoch;
  for s: slice_t do
    undefine slice[s];
    slice[s].used := 0;
    slice[s].fill_used := 0;
    slice[s].abort := 0;
    slice[s].flush_count := 0;
    clear_line(s);
    tree_distance[s] := 0;
  endfor;
  bus_last := 0;
  tree_epoch := 0;
  max_epoch := 0;
  max_distance := 0;
  undefine queue;
  queue_used := 0;
  lookups_left[0] := LOOKUPS_0;
  lookups_left[1] := LOOKUPS_1;
  host_ops_left := HOST_OPS;
  aborts_left := ABORTS;
  drained_mark := false;
end;

-- =============================================================================
-- Inputs
-- =============================================================================
-- Mover lookup: the stamp entry is reserved here, before the hub request.
-- A mover asks with the generation that the key has when the DMA starts. A
-- stale key is a request that waits while the key is invalidated and
-- registered again.
ruleset s: slice_t; k: key_t do
  rule "mover lookup"
    slice[s].used < ENTRIES & !waiting_for_grant(s) & lookups_left[s] > 0
  ==>
  begin
    lookups_left[s] := lookups_left[s] - 1;
    undefine slice[s].entries[slice[s].used];
    slice[s].entries[slice[s].used].state := WAIT_GRANT;
    slice[s].entries[slice[s].used].key := k;
    slice[s].entries[slice[s].used].gen := context[k].gen;
    slice[s].entries[slice[s].used].stamped := false;
    slice[s].used := slice[s].used + 1;
  end;
endruleset;

ruleset k: key_t do
  rule "host invalidate"
    !inval_req.valid & host_ops_left > 0
  ==>
  begin
    host_ops_left := host_ops_left - 1;
    inval_req.valid := true;
    inval_req.key := k;
  end;

  rule "host registration"
    !reg_req.valid & host_ops_left > 0
  ==>
  begin
    host_ops_left := host_ops_left - 1;
    reg_req.valid := true;
    reg_req.key := k;
  end;
endruleset;

-- Port or link down. Outstanding requests are dropped by abort generation.
ruleset s: slice_t do
  rule "abort"
    aborts_left > 0 & (!ABORT_REUSE_GUARD | !in_flight(s, (slice[s].abort + 1) % ABORT_VALUES))
  ==>
  begin
    aborts_left := aborts_left - 1;
    slice[s].abort := (slice[s].abort + 1) % ABORT_VALUES;
    for i: 0..ENTRIES-1 do
      undefine slice[s].entries[i];
    endfor;
    slice[s].used := 0;
  end;
endruleset;

-- =============================================================================
-- Clock
-- =============================================================================
-- grant: hub slot winner. fill_mask, release_mask: per slice, SRAM returns the
-- oldest fill, mover releases the oldest stamp. double: uncorrectable error on
-- the invalidate read that starts in this slot.
ruleset grant: grant_t; fill_mask: mask_t; release_mask: mask_t; double: boolean do
  rule "clock"
    -- grant legal, and no idle slot while a request waits
    ( (rmw.kind != NO_RMW & rmw.age = WRITE_SLOT & WRITE_SLOT_EXCLUSIVE)
      ? grant = SLICES + 2
      : ( grant < SLICES
          ? waiting_for_grant(grant)
          : ( grant = SLICES
              ? inval_may_start()
              : ( grant = SLICES + 1
                  ? (reg_req.valid & rmw.kind = NO_RMW)
                  : ( !waiting_for_grant(0) & !waiting_for_grant(1)
                      & !inval_may_start()
                      & !(reg_req.valid & rmw.kind = NO_RMW) ) ) ) ) )
    & (double -> (DOUBLE_ERRORS & grant = SLICES))
    & (forall s: slice_t do
         ((fill_mask / (s + 1)) % 2 = 1 -> slice[s].fill_used > 0)
       & ((release_mask / (s + 1)) % 2 = 1
           -> (slice[s].used > 0
               & (slice[s].entries[0].state = DONE | slice[s].entries[0].state = FAILED)))
       endforall)
  ==>
  var
    slot      : beat_t;
    beat      : beat_t;
    write_slot: boolean;
    next_epoch: epoch_t;
    flush     : boolean;
    retire    : boolean;
    retired   : array [key_t] of boolean;
    head      : pending_entry_t;
    d         : epoch_t;
    found     : boolean;
    f         : fill_t;
    e         : entry_t;
  begin
    -- -------------------------------------------------------------------------
    -- Hub slot
    -- -------------------------------------------------------------------------
    clear_beat(slot);
    next_epoch := epoch;
    write_slot := rmw.kind != NO_RMW & rmw.age = WRITE_SLOT;

    -- Lookup read. A read in the slot of a write returns the old context.
    if grant < SLICES then
      slot.lookup := true;
      slot.slice := grant;
      slot.abort := slice[grant].abort;
      e := slice[grant].entries[slice[grant].used - 1];
      slot.ok := context[e.key].valid & !context[e.key].quarantine & context[e.key].gen = e.gen;
      slice[grant].entries[slice[grant].used - 1].state := WAIT_BEAT;
      slice[grant].entries[slice[grant].used - 1].read_ok := slot.ok;
    endif;

    if write_slot then
      if rmw.kind = INVALIDATE then
        -- E moves in the slot of the write, and the invalidate takes the old E.
        assert queue_used < PENDING_DEPTH "pending queue overflow";
        queue[queue_used].epoch := epoch;
        queue[queue_used].key := rmw.key;
        queue[queue_used].was_valid := context[rmw.key].valid;
        queue[queue_used].gen := context[rmw.key].gen;
        queue_used := queue_used + 1;
        context[rmw.key].valid := false;
        if rmw.double then
          context[rmw.key].quarantine := true;
        endif;
        pending[rmw.key] := true;
        pending_epoch[rmw.key] := epoch;
        next_epoch := (epoch + 1) % EPOCH_VALUES;
        slot.flush := true;
      else
        if !context[rmw.key].valid & !context[rmw.key].quarantine
           & (PENDING_EPOCH_RULE ? !unretired(rmw.key) : !pending[rmw.key]) then
          assert !holds_registration(rmw.key, context[rmw.key].gen)
            "ownership: key registered again while a DMA of its last registration is live";
          -- Translation entries go with the context write (see the run record).
          context[rmw.key].valid := true;
          context[rmw.key].gen := (context[rmw.key].gen + 1) % GEN_VALUES;
          sram_entry[rmw.key] := context[rmw.key].gen;
        else
          assert context[rmw.key].valid | context[rmw.key].quarantine | unretired(rmw.key)
            "reuse: key refused after its invalidate retired";
        endif;
      endif;
      undefine rmw;
      rmw.kind := NO_RMW;
    elsif rmw.kind != NO_RMW then
      rmw.age := rmw.age + 1;
    endif;

    if grant = SLICES then
      rmw.kind := INVALIDATE;
      rmw.key := inval_req.key;
      rmw.age := 1;
      rmw.double := double;
      undefine inval_req;
      inval_req.valid := false;
    elsif grant = SLICES + 1 then
      rmw.kind := REGISTRATION;
      rmw.key := reg_req.key;
      rmw.age := 1;
      rmw.double := false;
      undefine reg_req;
      reg_req.valid := false;
    endif;

    slot.epoch := next_epoch;

    -- -------------------------------------------------------------------------
    -- Fence: compare, then the two tree stages
    -- -------------------------------------------------------------------------
    -- Every entry that passes retires in this cycle, which is how the
    -- retired-through epoch moves in one step ahead of the clears.
    for k: key_t do
      retired[k] := false;
    endfor;
    for i: 0..PENDING_DEPTH-1 do
      retire := false;
      if queue_used > 0 then
        head := queue[0];
        if FENCE_SAMPLE_ONCE then
          d := distance(max_epoch, head.epoch);
        else
          d := distance(epoch, head.epoch);
        endif;
        retire := d > 0 & d < EPOCH_HALF & d > max_distance;
      endif;
      if retire then
        assert !(head.was_valid & holds_registration(head.key, head.gen))
          "ownership: retired with a DMA of the invalidated key live";
        assert !(head.was_valid & stale_line(head.key, head.gen))
          "data: invalidated translation still cached after retire";
        retired[head.key] := true;
        retired_through := head.epoch;
        pop_pending();
      endif;
    endfor;

    max_epoch := tree_epoch;
    max_distance := 0;
    for s: slice_t do
      if tree_distance[s] > max_distance then
        max_distance := tree_distance[s];
      endif;
    endfor;
    tree_epoch := epoch;
    for s: slice_t do
      tree_distance[s] := distance(epoch, low_water(s));
      assert tree_distance[s] < EPOCH_HALF "wrap: slice distance reached half the epoch range";
    endfor;

    -- pending_clear is sent in the cycle after the retire. A clear still on
    -- its way for an older invalidate of the key is replaced, which is the
    -- same as the older one finding the newer epoch in the bit.
    for k: key_t do
      if retired[k] then
        clear_req[k] := true;
        clear_epoch[k] := retired_through;
      endif;
    endfor;

    -- -------------------------------------------------------------------------
    -- Slices
    -- -------------------------------------------------------------------------
    beat := bus[BUS_LATENCY];
    if !CARRY_SLOT_EPOCH & !beat.lookup then
      beat.epoch := epoch;
    endif;
    assert beat.epoch = bus_last | beat.epoch = (bus_last + 1) % EPOCH_VALUES
      "order: bus epoch went back or jumped";
    flush := beat.flush;

    for s: slice_t do
      -- fill request of the oldest entry waiting for one
      found := false;
      for i: 0..ENTRIES-1 do
        if !found & i < slice[s].used then
          if slice[s].entries[i].state = NEED_FILL & slice[s].fill_used < FILL_DEPTH then
            slice[s].fills[slice[s].fill_used].abort := slice[s].abort;
            slice[s].fills[slice[s].fill_used].key := slice[s].entries[i].key;
            slice[s].fill_used := slice[s].fill_used + 1;
            slice[s].entries[i].state := FILLING;
            found := true;
          endif;
        endif;
      endfor;

      -- fill return, checked against this cycle's flush
      if (fill_mask / (s + 1)) % 2 = 1 then
        f := slice[s].fills[0];
        pop_fill(s);
        if f.abort = slice[s].abort then
          found := false;
          for i: 0..ENTRIES-1 do
            if !found & i < slice[s].used then
              if slice[s].entries[i].state = FILLING then
                found := true;
                e := slice[s].entries[i];
                assert f.key = e.key & sram_entry[f.key] = e.gen
                  "data: fill returned another registration's entry";
                slice[s].entries[i].state := DONE;
                if !flush
                   & (!FILL_FLUSH_RULE
                      | (FLUSH_FLAG_STICKY & !e.flushed)
                      | (!FLUSH_FLAG_STICKY & e.count = slice[s].flush_count)) then
                  slice[s].line.valid := true;
                  slice[s].line.key := e.key;
                  slice[s].line.gen := e.gen;
                  slice[s].line.owner := sram_entry[f.key];
                endif;
              endif;
            endif;
          endfor;
          assert found "fill matched no outstanding lookup";
        endif;
      endif;

      -- flush clears the cache in one cycle
      if flush then
        clear_line(s);
        if FLUSH_FLAG_STICKY then
          for i: 0..ENTRIES-1 do
            if i < slice[s].used then
              if slice[s].entries[i].state = NEED_FILL | slice[s].entries[i].state = FILLING then
                slice[s].entries[i].flushed := true;
              endif;
            endif;
          endfor;
        else
          slice[s].flush_count := 1 - slice[s].flush_count;
        endif;
      endif;

      -- lookup beat: stamp pushed in the cycle it is accepted
      if beat.lookup then
        if beat.slice = s & beat.abort = slice[s].abort then
          found := false;
          for i: 0..ENTRIES-1 do
            if !found & i < slice[s].used then
              if slice[s].entries[i].state = WAIT_BEAT then
                found := true;
                undefine slice[s].entries[i].read_ok;
                if PUSH_AT_BEAT then
                  slice[s].entries[i].stamp := beat.epoch;
                  slice[s].entries[i].stamped := true;
                endif;
                if FLUSH_FLAG_STICKY then
                  slice[s].entries[i].flushed := false;
                else
                  slice[s].entries[i].count := slice[s].flush_count;
                endif;
                if !beat.ok then
                  slice[s].entries[i].state := FAILED;
                elsif slice[s].line.valid
                      & slice[s].line.key = slice[s].entries[i].key
                      & slice[s].line.gen = slice[s].entries[i].gen then
                  assert slice[s].line.owner = slice[s].entries[i].gen
                    "data: hit on another registration's entry";
                  slice[s].entries[i].state := DONE;
                else
                  slice[s].entries[i].state := NEED_FILL;
                endif;
              endif;
            endif;
          endfor;
          assert found "bus beat matched no outstanding lookup";
        endif;
      endif;

      -- Without PUSH_AT_BEAT the stamp is taken when the translation is ready,
      -- from the bus epoch of that cycle.
      if !PUSH_AT_BEAT then
        for i: 0..ENTRIES-1 do
          if i < slice[s].used then
            if !slice[s].entries[i].stamped
               & (slice[s].entries[i].state = DONE | slice[s].entries[i].state = FAILED) then
              slice[s].entries[i].stamp := beat.epoch;
              slice[s].entries[i].stamped := true;
            endif;
          endif;
        endfor;
      endif;

      -- stamp release by the mover
      if (release_mask / (s + 1)) % 2 = 1 then
        pop_entry(s);
      endif;
    endfor;
    bus_last := beat.epoch;

    -- -------------------------------------------------------------------------
    -- Bus registers and E
    -- -------------------------------------------------------------------------
    for st: 2..BUS_LATENCY do
      bus[BUS_LATENCY + 2 - st] := bus[BUS_LATENCY + 1 - st];
    endfor;
    bus[1] := slot;
    epoch := next_epoch;
    rotate_epochs();
    drained_mark := false;
  end;
endruleset;

-- The key table writes a sent clear between any two cycles, so a clear may
-- trail its retire by any number of cycles. It clears the bit only while
-- the bit holds the clear's epoch.
ruleset k: key_t do
  rule "pending clear"
    clear_req[k]
  ==>
  begin
    if pending[k] & (pending_epoch[k] = clear_epoch[k] | !CLEAR_MATCHES_EPOCH) then
      pending[k] := false;
      undefine pending_epoch[k];
    endif;
    clear_req[k] := false;
    undefine clear_epoch[k];
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================
-- Gives a quiet state with no fence pending a move, so that the stuttering
-- check stops only on a quiet state that still has one.
rule "fence drained"
  queue_used = 0 & rmw.kind = NO_RMW & !inval_req.valid & !reg_req.valid
  & host_ops_left = 0 & lookups_left[0] = 0 & lookups_left[1] = 0
  & (forall s: slice_t do slice[s].used = 0 & slice[s].fill_used = 0 endforall)
==>
begin
  drained_mark := !drained_mark;
end;

-- The newest queued invalidate of each key owns that key's pending bit.
invariant "pending: bit cleared while its newest invalidate is queued"
  forall i: 0..PENDING_DEPTH-1 do
    (i < queue_used
     & (forall j: 0..PENDING_DEPTH-1 do (j > i & j < queue_used) -> queue[j].key != queue[i].key endforall))
    -> (pending[queue[i].key] & pending_epoch[queue[i].key] = queue[i].epoch)
  endforall;

invariant "wrap: pending epochs within half the epoch range"
  forall i: 0..PENDING_DEPTH-1 do
    i < queue_used -> (distance(epoch, queue[i].epoch) > 0
                       & distance(epoch, queue[i].epoch) < EPOCH_HALF)
  endforall;
