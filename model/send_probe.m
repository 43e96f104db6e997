-- =============================================================================
-- send_probe.m : send window, failed resends and the probe reply
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  PSN_MOD        : 8;
  START_PSN      : 6;      -- the numbering wraps inside every run
  REQUESTS       : 2;      -- one of them of two frames
  MAX_FRAMES     : 2;
  SERIAL_MOD     : 3;      -- a probe or reply is at most 2 probes old
  TAG_MOD        : 3;
  WIRE_DEPTH     : 2;
  SPAN_FULL      : PSN_MOD;

-- -----------------------------------------------------------------------------
-- Protocol rules
-- -----------------------------------------------------------------------------
-- mutants.txt turns each of these off in a copy of the model
  REPLY_TAG_CHECK     : true;
  REPLY_HEAD_CHECK    : true;
  REPLY_PSN_CHECK     : true;
  REPLY_CLEAN_CHECK   : true;
  PROBE_ON_HEAD_ONLY  : true;
  STALE_FRAMES_CLOSED : true;

-- Off, the probe carries the sent psn and draws only the node's gap NAK,
-- which the NAK judge of the clean span may accept (the design before the
-- reply).
  PROBE_REPLY         : true;

type
  psn_t      : 0..PSN_MOD-1;
  request_t  : 0..REQUESTS-1;
  head_t     : 0..REQUESTS;
  frame_t    : 0..MAX_FRAMES-1;
  frames_t   : 1..MAX_FRAMES;
  owner_t    : 0..REQUESTS*MAX_FRAMES;     -- 0 none, else request and frame
  serial_t   : 0..SERIAL_MOD-1;
  span_t     : -1..SPAN_FULL;
  wire_i     : 0..WIRE_DEPTH-1;
  wire_n     : 0..WIRE_DEPTH;

  device_msg_kind : enum { MSG_FRAME, MSG_PROBE };
  device_msg : record
    kind   : device_msg_kind;
    psn    : psn_t;
    owner  : owner_t;      -- frame: the request and frame whose data it carries
    serial : serial_t;     -- probe
  end;

  node_msg_kind : enum { MSG_ACK, MSG_NAK, MSG_REPLY };
  node_msg : record
    kind   : node_msg_kind;
    psn    : psn_t;        -- ACK and reply: next psn expected, NAK: the gap
    serial : serial_t;     -- reply
  end;

var
  -- send window of the port, one connection
  long_request   : request_t;
  head           : head_t;
  head_first     : psn_t;
  acked          : psn_t;
  sent           : psn_t;
  send_next      : psn_t;
  key_live       : array [request_t] of boolean;
  fault          : owner_t;

  -- probes
  probe_wait     : owner_t;
  probe_psn      : psn_t;
  probe_last     : owner_t;
  probe_serial   : serial_t;
  probe_clean    : boolean;

  -- clean span of the NAK judge, design before the reply only
  span           : span_t;
  span_none      : boolean;

  -- wires
  to_node        : array [wire_i] of device_msg;
  to_node_count  : wire_n;
  to_device      : array [wire_i] of node_msg;
  to_device_count : wire_n;

  -- node
  expected       : psn_t;
  ack_due        : boolean;
  nak_sent       : boolean;
  taken          : array [psn_t] of owner_t;

-- -----------------------------------------------------------------------------
-- Psn arithmetic
-- -----------------------------------------------------------------------------
function distance(newer : psn_t; older : psn_t) : psn_t;
begin
  return (newer + PSN_MOD - older) % PSN_MOD;
end;

function frames(r : request_t) : frames_t;
begin
  return r = long_request ? MAX_FRAMES : 1;
end;

function owner(r : request_t; k : frame_t) : owner_t;
begin
  return r * MAX_FRAMES + k + 1;
end;

function owner_request(o : owner_t) : request_t;
begin
  return (o - 1) / MAX_FRAMES;
end;

function owner_frame(o : owner_t) : frame_t;
begin
  return (o - 1) % MAX_FRAMES;
end;

-- psns run on from the head, so a request's first psn follows from the
-- requests ahead of it
function first_psn(r : request_t) : psn_t;
var p : psn_t;
begin
  p := head_first;
  for q : request_t do
    if q >= head & q < r then p := (p + frames(q)) % PSN_MOD; endif;
  endfor;
  return p;
end;

function owner_psn(o : owner_t) : psn_t;
begin
  return (first_psn(owner_request(o)) + owner_frame(o)) % PSN_MOD;
end;

function window_end() : psn_t;
var p : psn_t;
begin
  p := head_first;
  for q : request_t do
    if q >= head then p := (p + frames(q)) % PSN_MOD; endif;
  endfor;
  return p;
end;

function in_window(p : psn_t) : boolean;
begin
  return distance(p, acked) < distance(window_end(), acked);
end;

function owner_at(p : psn_t) : owner_t;
begin
  for r : request_t do
    for k : frame_t do
      if r >= head & k < frames(r) then
        if owner_psn(owner(r, k)) = p then return owner(r, k); endif;
      endif;
    endfor;
  endfor;
  return 0;
end;

function head_frame() : owner_t;
begin
  if acked = window_end() then return 0; endif;
  return owner_at(acked);
end;

function below_sent(p : psn_t) : boolean;
begin
  return distance(p, acked) < distance(sent, acked);
end;

procedure to_node_push(kind : device_msg_kind; p : psn_t; o : owner_t; s : serial_t);
begin
  undefine to_node[to_node_count];
  to_node[to_node_count].kind := kind;
  to_node[to_node_count].psn := p;
  if kind = MSG_FRAME then
    to_node[to_node_count].owner := o;
  else
    to_node[to_node_count].serial := s;
  endif;
  to_node_count := to_node_count + 1;
end;

-- Only the NAK judge of the design before the reply reads a NAK's psn. A
-- NAK or reply that finds the wire full is lost.
procedure to_device_push(kind : node_msg_kind; s : serial_t);
begin
  if to_device_count = WIRE_DEPTH then return; endif;
  undefine to_device[to_device_count];
  to_device[to_device_count].kind := kind;
  if kind != MSG_NAK | !PROBE_REPLY then
    to_device[to_device_count].psn := expected;
  endif;
  if kind = MSG_REPLY then
    to_device[to_device_count].serial := s;
  endif;
  to_device_count := to_device_count + 1;
end;

procedure to_node_remove(i : wire_i);
begin
  for j : wire_i do
    if j >= i & j + 1 < to_node_count then to_node[j] := to_node[j + 1]; endif;
  endfor;
  to_node_count := to_node_count - 1;
  undefine to_node[to_node_count];
end;

procedure to_device_remove(i : wire_i);
begin
  for j : wire_i do
    if j >= i & j + 1 < to_device_count then to_device[j] := to_device[j + 1]; endif;
  endfor;
  to_device_count := to_device_count - 1;
  undefine to_device[to_device_count];
end;

-- No probe or reply is older than SERIAL_MOD - 1 probes, as the time-out
-- between probes makes it in the device. One that would be is taken as
-- lost, and the runs in which it arrived earlier are explored as well.
procedure drop_serial(s : serial_t);
var i : 0..WIRE_DEPTH;
begin
  i := 0;
  while i < to_node_count do
    if to_node[i].kind = MSG_PROBE & to_node[i].serial = s then
      to_node_remove(i);
    else
      i := i + 1;
    endif;
  endwhile;
  i := 0;
  while i < to_device_count do
    if to_device[i].kind = MSG_REPLY & to_device[i].serial = s then
      to_device_remove(i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

procedure take_ack(a : psn_t);
begin
  if distance(a, acked) <= distance(window_end(), acked) & a != acked then
    if distance(send_next, acked) < distance(a, acked) then send_next := a; endif;
    acked := a;
  endif;
end;

-- One failure is held per window, the earliest. Owner values run in
-- window order.
procedure record_fault(o : owner_t);
begin
  if fault = 0 | o < fault then fault := o; endif;
end;

-- a frame of the connection leaves for the MAC without an error
procedure frame_leaves(p : psn_t);
begin
  if !PROBE_REPLY then
    if p = sent then
      if !span_none & span < SPAN_FULL then span := span + 1; endif;
    elsif below_sent(p) then
      if distance(sent, p) - 1 < span then span := distance(sent, p) - 1; endif;
    else
      span_none := true;
    endif;
  endif;
  if p = sent then sent := (sent + 1) % PSN_MOD; endif;
end;

function reply_accepted(m : node_msg) : boolean;
begin
  return probe_last != 0 & head_frame() != 0 &
         (!REPLY_TAG_CHECK  | m.serial % TAG_MOD = probe_serial % TAG_MOD) &
         (!REPLY_HEAD_CHECK | head_frame() = probe_last) &
         (!REPLY_PSN_CHECK  | m.psn = acked) &
         (!REPLY_CLEAN_CHECK | probe_clean);
end;

function nak_accepted(p : psn_t) : boolean;
begin
  return !span_none & span >= 0 & in_window(p) & below_sent(p) &
         distance(sent, p) <= span;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
-- either request can be the one of two frames
ruleset long : request_t do
  startstate "requests posted"
  begin
    long_request := long;
    head := 0;
    head_first := START_PSN;
    acked := START_PSN;
    sent := START_PSN;
    send_next := START_PSN;
    for r : request_t do key_live[r] := true; endfor;
    fault := 0;

    probe_wait := 0;
    undefine probe_psn;
    probe_last := 0;
    probe_serial := 0;
    probe_clean := false;

    span := SPAN_FULL;
    span_none := false;

    undefine to_node;
    to_node_count := 0;
    undefine to_device;
    to_device_count := 0;

    expected := START_PSN;
    ack_due := false;
    nak_sent := false;
    for p : psn_t do taken[p] := 0; endfor;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Device, transmit
-- -----------------------------------------------------------------------------
-- A failed DMA ends in an error beat, so the MAC drops its frame. Probes
-- start ahead of data frames.
rule "mover sends frame"
  send_next != window_end() & probe_wait = 0 &
  (to_node_count < WIRE_DEPTH | !key_live[owner_request(owner_at(send_next))])
==>
var o : owner_t;
var p : psn_t;
begin
  o := owner_at(send_next);
  p := send_next;
  send_next := (send_next + 1) % PSN_MOD;
  if !key_live[owner_request(o)] then
    if !below_sent(p) then
      record_fault(o);
    elsif !PROBE_REPLY | !PROBE_ON_HEAD_ONLY | p = acked then
      probe_wait := o;
      probe_psn := p;
    endif;
  else
    to_node_push(MSG_FRAME, p, o, 0);
    if o = probe_last then probe_clean := false; endif;
    frame_leaves(p);
  endif;
end;

rule "probe starts"
  probe_wait != 0 & to_node_count < WIRE_DEPTH
==>
begin
  probe_serial := (probe_serial + 1) % SERIAL_MOD;
  drop_serial(probe_serial);
  if PROBE_REPLY then
    to_node_push(MSG_PROBE, probe_psn, 0, probe_serial);
  else
    to_node_push(MSG_PROBE, sent, 0, probe_serial);
  endif;
  probe_last := probe_wait;
  probe_clean := true;
  probe_wait := 0;
  undefine probe_psn;
end;

-- go-back-N from the head
rule "retransmission time-out"
  acked != window_end() & send_next != acked
==>
begin
  send_next := acked;
end;

ruleset r : request_t do
  rule "key invalidated"
    key_live[r] & r >= head
  ==>
  begin
    key_live[r] := false;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Device, head of the window
-- -----------------------------------------------------------------------------
rule "head ends request"
  head < REQUESTS & distance(acked, head_first) >= frames(head)
==>
begin
  for k : frame_t do
    if k < frames(head) then
      if taken[(head_first + k) % PSN_MOD] != owner(head, k) then
        error "request ended without the node taking all its frames";
      endif;
    endif;
  endfor;
  if fault != 0 then
    if owner_request(fault) = head then fault := 0; endif;
  endif;
  head_first := (head_first + frames(head)) % PSN_MOD;
  head := head + 1;
end;

-- The psns from the failed frame on go to the next request. A frame whose
-- DMA is under way is closed with an error, and the copy without that rule
-- lets it leave under the old numbering.
ruleset under_way : boolean do
  rule "head ends request in error"
    (!under_way | !STALE_FRAMES_CLOSED) &
    head < REQUESTS & fault != 0 & owner_request(fault) = head & owner_psn(fault) = acked
  ==>
  var o : owner_t;
  var p : psn_t;
  begin
    if taken[acked] != 0 then
      error "request ended in error after the node took its failed frame";
    endif;
    if sent != acked then
      error "psns given back below the sent psn";
    endif;
    o := 0;
    if under_way & send_next != window_end() then
      o := owner_at(send_next);
      p := send_next;
    endif;

    head := head + 1;
    head_first := acked;
    fault := 0;
    send_next := acked;

    if o != 0 & key_live[owner_request(o)] & to_node_count < WIRE_DEPTH then
      to_node_push(MSG_FRAME, p, o, 0);
      if in_window(p) then frame_leaves(p); endif;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Device, receive
-- -----------------------------------------------------------------------------
rule "device takes ack, nak or reply"
  to_device_count > 0
==>
var m : node_msg;
begin
  m := to_device[0];
  to_device_remove(0);

  switch m.kind
  case MSG_ACK:
    take_ack(m.psn);
  case MSG_NAK:
    if !PROBE_REPLY & nak_accepted(m.psn) then
      sent := m.psn;
      span := -1;
    endif;
    send_next := acked;
  case MSG_REPLY:
    if PROBE_REPLY & reply_accepted(m) then
      sent := acked;
      record_fault(head_frame());
    endif;
    take_ack(m.psn);
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Node
-- -----------------------------------------------------------------------------
rule "node takes frame or probe"
  to_node_count > 0
==>
var m : device_msg;
begin
  m := to_node[0];
  to_node_remove(0);

  if m.kind = MSG_PROBE & PROBE_REPLY then
    to_device_push(MSG_REPLY, m.serial);
  elsif m.psn = expected then
    if m.kind = MSG_FRAME then
      taken[m.psn] := m.owner;
      expected := (expected + 1) % PSN_MOD;
      nak_sent := false;
      ack_due := true;
    endif;
  elsif distance(expected, m.psn) <= PSN_MOD / 2 then
    if m.kind = MSG_FRAME then ack_due := true; endif;
  elsif !nak_sent then
    to_device_push(MSG_NAK, 0);
    nak_sent := true;
  endif;
end;

rule "node sends ack"
  ack_due & to_device_count < WIRE_DEPTH
==>
begin
  to_device_push(MSG_ACK, 0);
  ack_due := false;
end;

-- -----------------------------------------------------------------------------
-- Losses
-- -----------------------------------------------------------------------------
ruleset i : wire_i do
  rule "frame or probe lost"
    i < to_node_count
  ==>
  begin
    to_node_remove(i);
  end;

  rule "ack, nak or reply lost"
    i < to_device_count
  ==>
  begin
    to_device_remove(i);
  end;
endruleset;

-- the port stays idle once every request has ended
rule "port idle"
  head = REQUESTS
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
-- A psn that the node took stays bound to the data it took.
invariant "psn taken by the node bound to other data"
  forall r : request_t do
    forall k : frame_t do
      (r >= head & k < frames(r)) ->
        (taken[owner_psn(owner(r, k))] = 0 | taken[owner_psn(owner(r, k))] = owner(r, k))
    endforall
  endforall;

invariant "node expects a psn beyond the sent psn"
  distance(expected, acked) <= distance(sent, acked);

invariant "sent psn outside the window"
  distance(sent, acked) <= distance(window_end(), acked);

liveness "every request ends"
  head = REQUESTS;

-- The design before the reply sends none, so its copy meets these at once.
cover "reply acted on"
  !PROBE_REPLY |
  (to_device_count > 0 & to_device[0].kind = MSG_REPLY & reply_accepted(to_device[0]));

cover "reply shows the frame taken"
  !PROBE_REPLY |
  (to_device_count > 0 & to_device[0].kind = MSG_REPLY & probe_last != 0 &
   probe_last = head_frame() & to_device[0].psn != acked);

cover "stale reply on the wire"
  !PROBE_REPLY |
  exists i : wire_i do
    i < to_device_count & to_device[i].kind = MSG_REPLY & to_device[i].serial != probe_serial
  endexists;

cover "given-back psn taken with the next request"
  taken[START_PSN] = owner(1, 0);

cover "second frame fails after the first was taken"
  head = long_request & taken[head_first] = owner(long_request, 0) &
  fault = owner(long_request, 1);
