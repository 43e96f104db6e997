-- =============================================================================
-- fence_protocol.m : registration, invalidate and fence retire messages
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  KEYS               : 2;
  PAGES              : 2;
  REGIONS            : 2;
  EPOCH_MOD          : 8;
  EPOCH_HALF         : EPOCH_MOD / 2;
  PENDING_DEPTH      : 2;
  DRIVER_INVALS      : PENDING_DEPTH;
  GEN_MOD            : 2;
  LINK_DEPTH         : 1;
  POSTED_CREDITS     : 1;
  COMPLETION_CREDITS : 1;
  RETIRE_CREDITS     : 1;
  HOST_DEPTH         : 3;
  REGISTER_DEPTH     : 2;

-- -----------------------------------------------------------------------------
-- Protocol rules
-- -----------------------------------------------------------------------------
-- mutants.txt turns each of these off in a copy of the model
  HOST_ORDERING          : true;
  HOST_ORDERING_READS    : true;
  HOST_ORDER_ON_RETRAIN  : true;
  RETIRE_AFTER_RETRAIN   : true;
  REG_WAIT_ACK           : true;
  REG_RESULT_AFTER_DRAIN : true;
  FILL_DRAIN_ON_ABORT    : true;
  TEARDOWN_WAITS_FILL    : true;
  INVAL_EXACTLY_ONCE     : true;
  DRIVER_KEEPS_NEWEST    : true;
  RELEASE_AT_LAST_PACKET : true;
  CLEAR_MATCHES_EPOCH    : true;

-- Each of these multiplies the states by three to five, so they are
-- checked in copies of the model (see mutants.txt).
  DUPLICATE_INVALIDATES  : false;
  DRIVER_READS_RETIRED   : false;

type
  slice_t    : 0..1;
  key_t      : scalarset(KEYS);
  page_t     : scalarset(PAGES);
  region_t   : scalarset(REGIONS);
  epoch_t    : 0..EPOCH_MOD-1;
  gen_t      : 0..GEN_MOD-1;
  pending_i  : 0..PENDING_DEPTH-1;
  pending_n  : 0..PENDING_DEPTH;
  driver_i   : 0..DRIVER_INVALS-1;
  driver_n   : 0..DRIVER_INVALS;
  link_i     : 0..LINK_DEPTH-1;
  link_n     : 0..LINK_DEPTH;
  host_i     : 0..HOST_DEPTH-1;
  host_n     : 0..HOST_DEPTH;
  register_i : 0..REGISTER_DEPTH-1;
  register_n : 0..REGISTER_DEPTH;
  tag_t      : 0..1;
  packets_t  : 1..2;

  packet_kind : enum { PKT_MWR, PKT_RETIRE, PKT_CPL_RESULT, PKT_CPL_RETIRED };
  result_kind : enum { RES_NONE, RES_OK, RES_REFUSED, RES_ABORTED };

  packet_t : record
    kind   : packet_kind;
    key    : key_t;
    gen    : gen_t;
    page   : page_t;
    value  : epoch_t;
    result : result_kind;
    old    : boolean;
    stale  : boolean;
  end;

  request_kind : enum { REQ_REG_GO, REQ_READ_RESULT, REQ_READ_RETIRED };
  request_t : record
    kind   : request_kind;
    key    : key_t;
    region : region_t;
    page   : page_t;
  end;

  dma_state : enum { DMA_IDLE, DMA_FILL, DMA_SEND, DMA_LOOKUP, DMA_TORN };
  slice_rec : record
    state     : dma_state;
    key       : key_t;
    gen       : gen_t;
    stamp     : epoch_t;
    stamped   : boolean;
    page      : page_t;
    own_page  : page_t;
    remaining : packets_t;
    tag       : tag_t;
    draining  : boolean;
  end;

  fill_request : record
    valid  : boolean;
    region : region_t;
    tag    : tag_t;
  end;

  context_rec : record
    valid         : boolean;
    gen           : gen_t;
    region        : region_t;
    pending       : boolean;
    pending_epoch : epoch_t;
    page          : page_t;
  end;

  entry_rec : record
    valid : boolean;
    page  : page_t;
  end;

  pending_rec : record
    epoch : epoch_t;
    key   : key_t;
  end;

  reg_state : enum { REG_IDLE, REG_ACK_WAIT, REG_DRAIN };

  driver_key_state : enum { KEY_FREE, KEY_REGISTERING, KEY_REGISTERED };
  driver_key_rec : record
    state  : driver_key_state;
    gen    : gen_t;
    region : region_t;
    page   : page_t;
  end;
  driver_inval_rec : record
    epoch     : epoch_t;
    key       : key_t;
    resources : boolean;
    region    : region_t;
    page      : page_t;
  end;
  driver_read : enum { READ_NONE, READ_RESULT, READ_RETIRED };

  owner_rec : record
    used : boolean;
    key  : key_t;
    gen  : gen_t;
  end;

var
  -- key table and fence engine
  epoch          : epoch_t;
  retired        : epoch_t;
  ctx            : array [key_t] of context_rec;
  pending        : array [pending_i] of pending_rec;
  pending_count  : pending_n;
  clears         : array [pending_i] of pending_rec;
  clear_count    : pending_n;
  retire_send    : boolean;
  retire_first   : boolean;

  -- SRAM translation table
  table          : array [region_t] of entry_rec;
  sram_write     : record valid : boolean; region : region_t; page : page_t; end;

  -- slices and movers
  slice          : array [slice_t] of slice_rec;
  fill_req       : array [slice_t] of fill_request;

  -- registration engine
  reg            : record state : reg_state; key : key_t; region : region_t; page : page_t; end;
  reg_result     : result_kind;
  reg_result_gen : gen_t;

  -- host link, both directions
  link_q         : array [link_i] of packet_t;
  link_count     : link_n;
  register_q     : array [register_i] of request_t;
  register_count : register_n;
  inval_q        : record valid : boolean; key : key_t; end;
  inval_unacked  : record valid : boolean; key : key_t; end;

  -- host bridge, all class queues in arrival order
  host_q         : array [host_i] of packet_t;
  host_count     : host_n;

  -- driver
  driver_key     : array [key_t] of driver_key_rec;
  driver_inval   : array [driver_i] of driver_inval_rec;
  driver_count   : driver_n;
  driver_epoch   : epoch_t;
  driver_retired : epoch_t;
  driver_reg     : boolean;
  driver_read_state : driver_read;
  driver_blocked : boolean;
  region_busy    : array [region_t] of boolean;

  -- who may touch each host page, for the checks
  owner          : array [page_t] of owner_rec;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function distance(newer : epoch_t; older : epoch_t) : epoch_t;
begin
  return (newer + EPOCH_MOD - older) % EPOCH_MOD;
end;

function is_memory(kind : packet_kind) : boolean;
begin
  return kind = PKT_MWR;
end;

function class_of(kind : packet_kind) : 0..2;
begin
  switch kind
  case PKT_MWR:    return 0;
  case PKT_RETIRE: return 2;
  else             return 1;
  endswitch;
end;

function class_limit(kind : packet_kind) : 0..HOST_DEPTH;
begin
  switch class_of(kind)
  case 0:  return POSTED_CREDITS;
  case 1:  return COMPLETION_CREDITS;
  else     return RETIRE_CREDITS;
  endswitch;
end;

-- a credit returns when the host bridge frees the entry
function has_credit(kind : packet_kind) : boolean;
var used : 0..HOST_DEPTH + LINK_DEPTH;
begin
  if link_count = LINK_DEPTH then return false; endif;
  used := 0;
  for i : link_i do
    if i < link_count then
      if class_of(link_q[i].kind) = class_of(kind) then used := used + 1; endif;
    endif;
  endfor;
  for i : host_i do
    if i < host_count then
      if class_of(host_q[i].kind) = class_of(kind) then used := used + 1; endif;
    endif;
  endfor;
  return used < class_limit(kind);
end;

function largest_distance() : epoch_t;
var d : epoch_t;
begin
  d := 0;
  for s : slice_t do
    if slice[s].state != DMA_IDLE & slice[s].stamped then
      if distance(epoch, slice[s].stamp) > d then d := distance(epoch, slice[s].stamp); endif;
    endif;
  endfor;
  return d;
end;

function first_in_host(kind : packet_kind) : host_n;
begin
  for i : host_i do
    if i < host_count then
      if host_q[i].kind = kind then return i; endif;
    endif;
  endfor;
  return HOST_DEPTH;
end;

function memory_ahead(position : host_i) : boolean;
begin
  for i : host_i do
    if i < position then
      if is_memory(host_q[i].kind) & !(!HOST_ORDER_ON_RETRAIN & host_q[i].old) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function deliverable(kind : packet_kind) : boolean;
var ordered : boolean;
begin
  ordered := (kind = PKT_RETIRE ? HOST_ORDERING : HOST_ORDERING_READS);
  return first_in_host(kind) < HOST_DEPTH &
         (!ordered | !memory_ahead(first_in_host(kind)));
end;

procedure link_send(p : packet_t);
begin
  link_q[link_count] := p;
  link_count := link_count + 1;
end;

procedure host_remove(position : host_i);
begin
  for i : host_i do
    if i >= position & i + 1 < host_count then host_q[i] := host_q[i + 1]; endif;
  endfor;
  host_count := host_count - 1;
  undefine host_q[host_count];
end;

procedure register_push(r : request_t);
begin
  register_q[register_count] := r;
  register_count := register_count + 1;
end;

procedure register_pop();
begin
  for i : register_i do
    if i + 1 < register_count then register_q[i] := register_q[i + 1]; endif;
  endfor;
  register_count := register_count - 1;
  undefine register_q[register_count];
end;

procedure release(s : slice_t);
var tag : tag_t;
var draining : boolean;
begin
  tag := slice[s].tag;
  draining := slice[s].draining;
  undefine slice[s];
  slice[s].state := DMA_IDLE;
  slice[s].tag := tag;
  slice[s].draining := draining;
end;

-- The drain alone separates old fills from new ones, so the abort
-- generation stays at zero unless the drain is switched off.
procedure abort_slices();
begin
  for s : slice_t do
    release(s);
    if FILL_DRAIN_ON_ABORT then
      slice[s].draining := fill_req[s].valid;
    else
      slice[s].tag := 1 - slice[s].tag;
    endif;
  endfor;
end;

procedure free_page(p : page_t);
begin
  undefine owner[p];
  owner[p].used := false;
end;

-- ownership and data, judged where the request executes
procedure host_touch(p : packet_t);
begin
  if !owner[p.page].used then
    error "page touched after its retire reached the driver";
  endif;
  if owner[p.page].key != p.key then
    error "page touched under another registration";
  endif;
  if owner[p.page].gen != p.gen then
    error "page touched under another registration";
  endif;
end;

-- Retired-through is 32 bits at the host, so an old value never aliases a
-- new one. The stale flag stands in for those upper bits: it marks every
-- value still on its way that the driver has already passed.
procedure mark_stale();
begin
  for i : link_i do
    if i < link_count then
      if (link_q[i].kind = PKT_RETIRE | link_q[i].kind = PKT_CPL_RETIRED) &
         distance(driver_retired, link_q[i].value) < EPOCH_HALF then
        link_q[i].stale := true;
      endif;
    endif;
  endfor;
  for i : host_i do
    if i < host_count then
      if (host_q[i].kind = PKT_RETIRE | host_q[i].kind = PKT_CPL_RETIRED) &
         distance(driver_retired, host_q[i].value) < EPOCH_HALF then
        host_q[i].stale := true;
      endif;
    endif;
  endfor;
end;

procedure driver_takes_retired(packet : packet_t);
var head : driver_inval_rec;
begin
  if !packet.stale | !DRIVER_KEEPS_NEWEST then
    driver_retired := packet.value;
    mark_stale();
  endif;
  while driver_count > 0 & distance(driver_retired, driver_inval[0].epoch) < EPOCH_HALF do
    head := driver_inval[0];
    if head.resources then
      free_page(head.page);
      region_busy[head.region] := false;
    endif;
    for i : driver_i do
      if i + 1 < driver_count then driver_inval[i] := driver_inval[i + 1]; endif;
    endfor;
    driver_count := driver_count - 1;
    undefine driver_inval[driver_count];
  endwhile;
end;

-- A set pending bit refuses only while its invalidate is queued
function unretired(k : key_t) : boolean;
begin
  for i : pending_i do
    if i < pending_count & pending[i].key = k then return true; endif;
  endfor;
  return false;
end;

procedure write_context();
var k : key_t;
begin
  k := reg.key;
  if ctx[k].valid | unretired(k) then
    reg_result := RES_REFUSED;
  else
    ctx[k].valid := true;
    ctx[k].gen := (ctx[k].gen + 1) % GEN_MOD;
    ctx[k].region := reg.region;
    ctx[k].page := reg.page;
    owner[reg.page].gen := ctx[k].gen;
    reg_result := RES_OK;
    reg_result_gen := ctx[k].gen;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate "power on"
begin
  epoch := 0;
  retired := EPOCH_MOD - 1;
  for k : key_t do
    undefine ctx[k];
    ctx[k].valid := false;
    ctx[k].gen := 0;
    ctx[k].pending := false;
    undefine driver_key[k];
    driver_key[k].state := KEY_FREE;
  endfor;
  undefine pending;
  pending_count := 0;
  undefine clears;
  clear_count := 0;
  retire_send := false;
  retire_first := false;

  for r : region_t do
    undefine table[r];
    table[r].valid := false;
    region_busy[r] := false;
  endfor;
  undefine sram_write;
  sram_write.valid := false;

  for s : slice_t do
    undefine slice[s];
    slice[s].state := DMA_IDLE;
    slice[s].tag := 0;
    slice[s].draining := false;
    undefine fill_req[s];
    fill_req[s].valid := false;
  endfor;

  undefine reg;
  reg.state := REG_IDLE;
  reg_result := RES_NONE;
  undefine reg_result_gen;

  undefine link_q;
  link_count := 0;
  undefine register_q;
  register_count := 0;
  undefine inval_q;
  inval_q.valid := false;
  undefine inval_unacked;
  inval_unacked.valid := false;
  undefine host_q;
  host_count := 0;

  undefine driver_inval;
  driver_count := 0;
  driver_epoch := 0;
  driver_retired := EPOCH_MOD - 1;
  driver_reg := false;
  driver_read_state := READ_NONE;
  driver_blocked := false;
  for p : page_t do
    free_page(p);
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Driver
-- -----------------------------------------------------------------------------
-- REG_VA, REG_LIST, REG_PARAM and REG_GO go as one request, and the poll of
-- REG_RESULT follows it.
ruleset k : key_t; r : region_t; p : page_t do
  rule "driver registers key"
    !driver_blocked & !driver_reg & driver_read_state = READ_NONE &
    driver_key[k].state = KEY_FREE & !region_busy[r] & !owner[p].used &
    register_count = 0
  ==>
  var request : request_t;
  begin
    request.kind := REQ_REG_GO;
    request.key := k;
    request.region := r;
    request.page := p;
    register_push(request);
    undefine request;
    request.kind := REQ_READ_RESULT;
    register_push(request);
    driver_read_state := READ_RESULT;
    driver_reg := true;

    driver_key[k].state := KEY_REGISTERING;
    driver_key[k].region := r;
    driver_key[k].page := p;
    region_busy[r] := true;
    owner[p].used := true;
    owner[p].key := k;
  end;
endruleset;

rule "driver polls registration again"
  driver_reg & driver_read_state = READ_NONE & register_count < REGISTER_DEPTH
==>
var request : request_t;
begin
  undefine request;
  request.kind := REQ_READ_RESULT;
  register_push(request);
  driver_read_state := READ_RESULT;
end;

rule "driver reads RETIRED"
  DRIVER_READS_RETIRED & !driver_blocked & !driver_reg & driver_count > 0 & driver_read_state = READ_NONE &
  register_count < REGISTER_DEPTH
==>
var request : request_t;
begin
  undefine request;
  request.kind := REQ_READ_RETIRED;
  register_push(request);
  driver_read_state := READ_RETIRED;
end;

-- A key that already has an invalidate open may be invalidated again.
ruleset k : key_t do
  rule "driver invalidates key"
    !driver_blocked & !inval_q.valid & driver_count < DRIVER_INVALS &
    (driver_key[k].state = KEY_REGISTERED |
     (DUPLICATE_INVALIDATES & driver_key[k].state = KEY_FREE &
      exists i : driver_i do i < driver_count & driver_inval[i].key = k endexists))
  ==>
  begin
    inval_q.valid := true;
    inval_q.key := k;
    driver_inval[driver_count].epoch := driver_epoch;
    driver_inval[driver_count].key := k;
    if driver_key[k].state = KEY_REGISTERED then
      driver_inval[driver_count].resources := true;
      driver_inval[driver_count].region := driver_key[k].region;
      driver_inval[driver_count].page := driver_key[k].page;
    else
      driver_inval[driver_count].resources := false;
    endif;
    driver_count := driver_count + 1;
    driver_epoch := (driver_epoch + 1) % EPOCH_MOD;
    undefine driver_key[k];
    driver_key[k].state := KEY_FREE;
  end;
endruleset;

-- The driver stops issuing work and waits on its open fences for good.
rule "driver blocks on fence"
  !driver_blocked & driver_count > 0
==>
begin
  driver_blocked := true;
end;

rule "driver resumes"
  driver_blocked & driver_count = 0
==>
begin
  driver_blocked := false;
end;

-- -----------------------------------------------------------------------------
-- Host bridge
-- -----------------------------------------------------------------------------
rule "host bridge accepts packet"
  link_count > 0
==>
begin
  host_q[host_count] := link_q[0];
  if !HOST_ORDER_ON_RETRAIN then host_q[host_count].old := false; endif;
  host_count := host_count + 1;
  for i : link_i do
    if i + 1 < link_count then link_q[i] := link_q[i + 1]; endif;
  endfor;
  link_count := link_count - 1;
  undefine link_q[link_count];
end;

rule "host executes write"
  first_in_host(PKT_MWR) < HOST_DEPTH
==>
var position : host_i;
begin
  position := first_in_host(PKT_MWR);
  host_touch(host_q[position]);
  host_remove(position);
end;

rule "host delivers retire"
  deliverable(PKT_RETIRE)
==>
var position : host_i;
begin
  position := first_in_host(PKT_RETIRE);
  driver_takes_retired(host_q[position]);
  host_remove(position);
end;

rule "host delivers RETIRED read"
  deliverable(PKT_CPL_RETIRED)
==>
var position : host_i;
begin
  position := first_in_host(PKT_CPL_RETIRED);
  if driver_read_state != READ_RETIRED then
    error "RETIRED read response with no read open";
  endif;
  driver_read_state := READ_NONE;
  driver_takes_retired(host_q[position]);
  host_remove(position);
end;

rule "host delivers registration result"
  deliverable(PKT_CPL_RESULT)
==>
var position : host_i;
var packet : packet_t;
var k : key_t;
begin
  position := first_in_host(PKT_CPL_RESULT);
  packet := host_q[position];
  host_remove(position);
  if driver_read_state != READ_RESULT | !driver_reg then
    error "registration result with no read open";
  endif;
  driver_read_state := READ_NONE;
  driver_reg := false;

  -- REG_RESULT is never read again for this registration, so its old
  -- value is dropped to keep the state space small
  if reg.state = REG_IDLE then
    reg_result := RES_NONE;
    undefine reg_result_gen;
  endif;

  for i : key_t do
    if driver_key[i].state = KEY_REGISTERING then k := i; endif;
  endfor;
  switch packet.result
  case RES_OK:
    driver_key[k].state := KEY_REGISTERED;
    driver_key[k].gen := packet.gen;
  case RES_REFUSED, RES_ABORTED:
    region_busy[driver_key[k].region] := false;
    free_page(driver_key[k].page);
    undefine driver_key[k];
    driver_key[k].state := KEY_FREE;
  else
    error "registration result read before any registration";
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Host link drop and retrain
-- -----------------------------------------------------------------------------
-- The replay buffer and the wire are lost. Requests from the host that the
-- device had not accepted are sent again after the retrain, exactly once.
-- The link is trained again in the same step, because nothing crosses it
-- while it is down and the host bridge keeps executing what it holds.
rule "host link drops and retrains"
  true
==>
var read_lost : boolean;
begin
  undefine link_q;
  link_count := 0;
  abort_slices();

  if reg.state = REG_ACK_WAIT then
    if sram_write.valid then
      reg.state := REG_DRAIN;
    else
      undefine reg;
      reg.state := REG_IDLE;
    endif;
    reg_result := RES_ABORTED;
  endif;

  -- a register read that the device took and whose response has not
  -- reached the host bridge fails, and the driver polls again
  read_lost := driver_read_state != READ_NONE;
  for i : register_i do
    if i < register_count then
      if register_q[i].kind != REQ_REG_GO then read_lost := false; endif;
    endif;
  endfor;
  for i : host_i do
    if i < host_count then
      if host_q[i].kind = PKT_CPL_RESULT | host_q[i].kind = PKT_CPL_RETIRED then
        read_lost := false;
      endif;
    endif;
  endfor;
  if read_lost then driver_read_state := READ_NONE; endif;

  if !INVAL_EXACTLY_ONCE & inval_unacked.valid & !inval_q.valid then
    inval_q.valid := true;
    inval_q.key := inval_unacked.key;
  endif;
  undefine inval_unacked;
  inval_unacked.valid := false;

  if !HOST_ORDER_ON_RETRAIN then
    for i : host_i do
      if i < host_count then host_q[i].old := true; endif;
    endfor;
  endif;

  if RETIRE_AFTER_RETRAIN then
    retire_send := true;
    retire_first := true;
  endif;
end;

rule "host acknowledges invalidate"
  inval_unacked.valid
==>
begin
  undefine inval_unacked;
  inval_unacked.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Invalidate and fence
-- -----------------------------------------------------------------------------
-- An invalidate of a pending index is taken at once and sets the bit with
-- its own epoch. Retired invalidates keep their queue place until their
-- clear is sent.
rule "hub writes invalidate"
  inval_q.valid & pending_count + clear_count < PENDING_DEPTH
==>
var k : key_t;
begin
  k := inval_q.key;
  undefine inval_q;
  inval_q.valid := false;
  if !INVAL_EXACTLY_ONCE then
    inval_unacked.valid := true;
    inval_unacked.key := k;
  endif;

  ctx[k].valid := false;
  undefine ctx[k].region;
  undefine ctx[k].page;
  ctx[k].pending := true;
  ctx[k].pending_epoch := epoch;
  pending[pending_count].epoch := epoch;
  pending[pending_count].key := k;
  pending_count := pending_count + 1;
  epoch := (epoch + 1) % EPOCH_MOD;
end;

rule "fence retires head"
  pending_count > 0 &
  distance(epoch, pending[0].epoch) > 0 &
  distance(epoch, pending[0].epoch) < EPOCH_HALF &
  distance(epoch, pending[0].epoch) > largest_distance()
==>
begin
  retired := pending[0].epoch;
  clears[clear_count] := pending[0];
  clear_count := clear_count + 1;
  for i : pending_i do
    if i + 1 < pending_count then pending[i] := pending[i + 1]; endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
  retire_send := true;
end;

-- The clear of a retired invalidate trails its retire and is written only
-- while the bit still holds that invalidate's epoch.
rule "key table writes pending clear"
  clear_count > 0
==>
var k : key_t;
begin
  k := clears[0].key;
  if ctx[k].pending & (ctx[k].pending_epoch = clears[0].epoch | !CLEAR_MATCHES_EPOCH) then
    ctx[k].pending := false;
    undefine ctx[k].pending_epoch;
  endif;
  for i : pending_i do
    if i + 1 < clear_count then clears[i] := clears[i + 1]; endif;
  endfor;
  clear_count := clear_count - 1;
  undefine clears[clear_count];
end;

rule "fence sends retire"
  retire_send & has_credit(PKT_RETIRE)
==>
var packet : packet_t;
begin
  undefine packet;
  packet.kind := PKT_RETIRE;
  packet.value := retired;
  packet.stale := distance(driver_retired, retired) < EPOCH_HALF;
  link_send(packet);
  retire_send := false;
  retire_first := false;
end;

-- -----------------------------------------------------------------------------
-- Registration and register bridge
-- -----------------------------------------------------------------------------
rule "registration engine takes REG_GO"
  register_count > 0 & register_q[0].kind = REQ_REG_GO
==>
begin
  if reg.state != REG_IDLE then
    error "registration started while the engine is busy";
  endif;
  reg.state := REG_ACK_WAIT;
  reg.key := register_q[0].key;
  reg.region := register_q[0].region;
  reg.page := register_q[0].page;
  reg_result := RES_NONE;
  sram_write.valid := true;
  sram_write.region := register_q[0].region;
  sram_write.page := register_q[0].page;
  register_pop();
end;

-- REG_RESULT reads busy while the engine runs, which the driver sees as a
-- longer poll, so a result read waits here instead.
rule "register bridge answers REG_RESULT"
  register_count > 0 & register_q[0].kind = REQ_READ_RESULT &
  (reg.state = REG_IDLE | (!REG_RESULT_AFTER_DRAIN & reg.state = REG_DRAIN)) &
  !retire_first & has_credit(PKT_CPL_RESULT)
==>
var packet : packet_t;
begin
  register_pop();
  undefine packet;
  packet.kind := PKT_CPL_RESULT;
  packet.result := reg_result;
  if reg_result = RES_OK then packet.gen := reg_result_gen; endif;
  link_send(packet);
end;

rule "register bridge answers RETIRED"
  register_count > 0 & register_q[0].kind = REQ_READ_RETIRED &
  !retire_first & has_credit(PKT_CPL_RETIRED)
==>
var packet : packet_t;
begin
  register_pop();
  undefine packet;
  packet.kind := PKT_CPL_RETIRED;
  packet.value := retired;
  packet.stale := distance(driver_retired, retired) < EPOCH_HALF;
  link_send(packet);
end;

-- the context is written in the hub slot after the acknowledge
rule "SRAM completes entry write"
  sram_write.valid
==>
begin
  table[sram_write.region].valid := true;
  table[sram_write.region].page := sram_write.page;
  undefine sram_write;
  sram_write.valid := false;
  switch reg.state
  case REG_ACK_WAIT:
    write_context();
    undefine reg;
    reg.state := REG_IDLE;
  case REG_DRAIN:
    undefine reg;
    reg.state := REG_IDLE;
  else
    error "SRAM acknowledge with no write open";
  endswitch;
end;

rule "registration writes context before acknowledge"
  !REG_WAIT_ACK & reg.state = REG_ACK_WAIT
==>
begin
  write_context();
  reg.state := REG_DRAIN;
end;

-- -----------------------------------------------------------------------------
-- Slices and movers
-- -----------------------------------------------------------------------------
-- Slice 0 is followed in full. Slice 1 only holds a stamp, for a DMA on a
-- key and pages that the model does not follow, so the fence sees two
-- low-water marks.
ruleset k : key_t; n : packets_t do
  rule "first lookup stamps DMA"
    slice[0].state = DMA_IDLE & !slice[0].draining & !fill_req[0].valid & ctx[k].valid
  ==>
  begin
    slice[0].state := DMA_FILL;
    slice[0].key := k;
    slice[0].gen := ctx[k].gen;
    slice[0].stamp := epoch;
    slice[0].stamped := true;
    slice[0].own_page := ctx[k].page;
    slice[0].remaining := n;
    fill_req[0].valid := true;
    fill_req[0].region := ctx[k].region;
    fill_req[0].tag := slice[0].tag;
  end;
endruleset;

rule "SRAM returns fill"
  fill_req[0].valid
==>
var request : fill_request;
begin
  request := fill_req[0];
  undefine fill_req[0];
  fill_req[0].valid := false;
  if slice[0].draining then
    -- one fill per slice, so this was the last one out
    slice[0].draining := false;
  elsif request.tag = slice[0].tag then
    switch slice[0].state
    case DMA_FILL:
      if table[request.region].valid then
        if table[request.region].page != slice[0].own_page then
          error "DMA took the translation of another registration";
        endif;
        slice[0].page := table[request.region].page;
        slice[0].state := DMA_SEND;
      else
        release(0);
      endif;
    case DMA_TORN:
      release(0);
    else
      error "fill response with no lookup waiting";
    endswitch;
  endif;
end;

rule "mover passes packet at arbiter"
  slice[0].state = DMA_SEND & !retire_first & has_credit(PKT_MWR)
==>
var packet : packet_t;
begin
  undefine packet;
  packet.kind := PKT_MWR;
  packet.key := slice[0].key;
  packet.gen := slice[0].gen;
  packet.page := slice[0].page;
  link_send(packet);
  if slice[0].remaining = 1 then
    release(0);
  else
    slice[0].remaining := 1;
    slice[0].state := DMA_LOOKUP;
    undefine slice[0].page;
    if !RELEASE_AT_LAST_PACKET then slice[0].stamped := false; endif;
  endif;
end;

rule "later lookup"
  slice[0].state = DMA_LOOKUP & !fill_req[0].valid
==>
var k : key_t;
begin
  k := slice[0].key;
  if ctx[k].valid & ctx[k].gen = slice[0].gen then
    slice[0].state := DMA_FILL;
    fill_req[0].valid := true;
    fill_req[0].region := ctx[k].region;
    fill_req[0].tag := slice[0].tag;
  else
    release(0);
  endif;
end;

rule "other slice stamps DMA"
  slice[1].state = DMA_IDLE
==>
begin
  slice[1].state := DMA_SEND;
  slice[1].stamp := epoch;
  slice[1].stamped := true;
end;

rule "other slice ends DMA"
  slice[1].state = DMA_SEND
==>
begin
  release(1);
end;

-- A torn-down DMA keeps its stamp until its open fill has returned.
rule "connection teardown"
  slice[0].state = DMA_FILL | slice[0].state = DMA_SEND | slice[0].state = DMA_LOOKUP
==>
begin
  if slice[0].state = DMA_FILL & TEARDOWN_WAITS_FILL then
    slice[0].state := DMA_TORN;
  else
    release(0);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "slice distances within half the epoch range"
  largest_distance() < EPOCH_HALF;

invariant "epoch counts accepted invalidates"
  INVAL_EXACTLY_ONCE -> distance(driver_epoch, epoch) = (inval_q.valid ? 1 : 0);

invariant "retired-through is the epoch before the oldest pending"
  pending_count = 0 -> distance(epoch, retired) = 1;

invariant "retired-through at the driver trails the device"
  distance(retired, driver_retired) < EPOCH_HALF;

-- Every open fence retires, its retire reaches the driver and every
-- registration ends, from any state. The link can always drop, so this
-- stands in for deadlock detection.
liveness "fences and registrations drain"
  pending_count = 0 & driver_count = 0 & !driver_reg;

cover "epoch wraps with a fence open"
  epoch = 0 & driver_count > 0;

-- retire_first stays clear when the resend is switched off
cover "retrain with fences open"
  (retire_first | !RETIRE_AFTER_RETRAIN) & driver_count > 0;

cover "registration refused"
  reg_result = RES_REFUSED;

cover "registration aborted"
  reg_result = RES_ABORTED;

cover "key registered again after its retire"
  exists k : key_t do ctx[k].valid & ctx[k].gen = 0 endexists;

cover "fence retires a batch"
  pending_count = 0 & distance(retired, driver_retired) >= 2;

-- The newest queued invalidate of each key owns that key's pending bit
invariant "pending bit set while its invalidate is queued"
  forall i : pending_i do
    (i < pending_count &
     (forall j : pending_i do (j > i & j < pending_count) -> pending[j].key != pending[i].key endforall))
    -> (ctx[pending[i].key].pending & ctx[pending[i].key].pending_epoch = pending[i].epoch)
  endforall;
