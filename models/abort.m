const
  PORTS : 2;
  STRIPES : 2;
  K : 1;                    -- data shards
  BEATS : 2;                -- beats a shard, lines a stripe
  EGRESS_BEATS : 2;         -- egress buffer, one beat a line
  ORDER_DEPTH : 3;

  -- changed only by the broken variants
  WAITING_LAST_CARRIED : 1;
  STALE_FIRST_DROPPED : 1;
  DISCARD_WAITS : 1;
  ABORT_DROPS_REST : 1;

type
  port_t : scalarset(PORTS);
  stripe_t : scalarset(STRIPES);
  position_t : 0..STRIPES-1;
  shard_t : 0..K-1;
  offset_t : 0..BEATS-1;
  use_t : 0..1;
  count_t : 0..2;
  copies_t : 0..2*PORTS;
  stripe_state_t : enum { IDLE, OPEN, COMPLETE, DRAINING };
  mbist_state_t : enum { MBIST_OFF, MBIST_CLOSING, MBIST_WAITING, MBIST_RUNNING };

  -- first beat in the skid buffer, not yet judged
  accepted_t : record
    valid : boolean;
    stripe : stripe_t;
    shard : shard_t;
    stale : boolean;        -- its use was released after it was accepted
  end;

  -- port record from a shard's first beat to tlast
  carry_t : record
    active : boolean;
    stripe : stripe_t;
    shard : shard_t;
    use : use_t;
    drop : boolean;
  end;

  -- written beat waiting for its partition
  judged_t : record
    valid : boolean;
    stripe : stripe_t;
    shard : shard_t;
    use : use_t;
    last : boolean;
  end;

  read_t : record
    stripe : stripe_t;
    offset : offset_t;
    discard : boolean;
  end;

var
  use : array [stripe_t] of use_t;       -- upstream's current use of each ID
  accepted : array [port_t] of accepted_t;
  carry : array [port_t] of carry_t;
  judged : array [port_t] of judged_t;
  state : array [stripe_t] of stripe_state_t;
  aborted : array [stripe_t] of boolean;
  done : array [stripe_t] of array [shard_t] of boolean;
  line : array [stripe_t] of array [offset_t] of array [shard_t] of count_t;
  queue : array [position_t] of stripe_t;
  queue_length : 0..STRIPES;
  issued : array [stripe_t] of array [offset_t] of boolean;
  flight : array [0..EGRESS_BEATS-1] of read_t;
  flight_length : 0..EGRESS_BEATS;
  egress : array [0..EGRESS_BEATS-1] of read_t;
  egress_length : 0..EGRESS_BEATS;
  mbist : mbist_state_t;

  -- checker state
  order : array [0..ORDER_DEPTH-1] of stripe_t;
  order_aborted : array [0..ORDER_DEPTH-1] of boolean;
  order_length : 0..ORDER_DEPTH;
  order_seen : array [offset_t] of boolean;

-- HELPERS

function ingress_open() : boolean;
begin
  return mbist = MBIST_OFF;
end;

-- A tlast beat that is judged but not yet steered still holds its shard.
-- The port's record has ended, and the shard is not done until the steer.
function last_waiting(p : port_t; s : stripe_t; h : shard_t) : boolean;
begin
  return WAITING_LAST_CARRIED = 1 & judged[p].valid & judged[p].last &
         judged[p].stripe = s & judged[p].shard = h;
end;

function busy_elsewhere(p : port_t; s : stripe_t; h : shard_t) : boolean;
begin
  for q : port_t do
    if q != p & carry[q].active & !carry[q].drop & carry[q].stripe = s & carry[q].shard = h then
      return true;
    end;
    if q != p & last_waiting(q, s, h) then
      return true;
    end;
  end;
  return false;
end;

-- drop rules in order, after the stale check
function dropped(p : port_t) : boolean;
var s : stripe_t;
var h : shard_t;
begin
  s := accepted[p].stripe;
  h := accepted[p].shard;
  if STALE_FIRST_DROPPED = 1 & accepted[p].stale then
    return true;
  end;
  if aborted[s] then
    return true;
  end;
  if state[s] = COMPLETE | state[s] = DRAINING then
    return true;
  end;
  if done[s][h] | last_waiting(p, s, h) then
    return true;
  end;
  return busy_elsewhere(p, s, h);
end;

function waiting_for(s : stripe_t) : boolean;
begin
  for p : port_t do
    if judged[p].valid & judged[p].stripe = s then
      return true;
    end;
  end;
  return false;
end;

-- records still writing a shard, and its tlast beats waiting
function copies(s : stripe_t; h : shard_t) : copies_t;
var n : copies_t;
begin
  n := 0;
  for p : port_t do
    if carry[p].active & !carry[p].drop & carry[p].stripe = s & carry[p].shard = h then
      n := n + 1;
    end;
    if judged[p].valid & judged[p].last & judged[p].stripe = s & judged[p].shard = h then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure open_stripe(s : stripe_t);
begin
  assert queue_length < STRIPES "release queue overflow";
  queue[queue_length] := s;
  queue_length := queue_length + 1;
  state[s] := OPEN;
  assert order_length < ORDER_DEPTH "order record overflow";
  order[order_length] := s;
  order_aborted[order_length] := false;
  order_length := order_length + 1;
end;

procedure write_line(s : stripe_t; o : offset_t; h : shard_t; u : use_t);
begin
  assert state[s] != IDLE & u = use[s] "written beat after its stripe was released";
  assert state[s] = OPEN "written beat finds its stripe closed";
  if line[s][o][h] < 2 then
    line[s][o][h] := line[s][o][h] + 1;
  end;
end;

procedure finish_shard(s : stripe_t; h : shard_t);
begin
  assert !done[s][h] "shard done twice";
  done[s][h] := true;
  if forall d : shard_t do done[s][d] end then
    state[s] := COMPLETE;
  end;
end;

procedure clear_accepted(p : port_t);
begin
  accepted[p].valid := false;
  undefine accepted[p].stripe;
  undefine accepted[p].shard;
  undefine accepted[p].stale;
end;

procedure clear_carry(p : port_t);
begin
  carry[p].active := false;
  undefine carry[p].stripe;
  undefine carry[p].shard;
  undefine carry[p].use;
  undefine carry[p].drop;
end;

procedure clear_judged(p : port_t);
begin
  judged[p].valid := false;
  undefine judged[p].stripe;
  undefine judged[p].shard;
  undefine judged[p].use;
  undefine judged[p].last;
end;

-- The upstream sees the pulse at once and may reuse the ID from then on.
procedure release(s : stripe_t);
begin
  assert state[s] = DRAINING "release of a stripe that is not DRAINING";
  assert queue_length > 0 & queue[0] = s "release out of open order";
  for i : position_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_length := queue_length - 1;
  state[s] := IDLE;
  aborted[s] := false;
  for h : shard_t do
    done[s][h] := false;
  end;
  for o : offset_t do
    issued[s][o] := false;
  end;
  use[s] := 1 - use[s];

  -- first beats still in the skid buffers belong to the released use
  for p : port_t do
    if accepted[p].valid & accepted[p].stripe = s then
      accepted[p].stale := true;
    end;
  end;
end;

function in_flight(s : stripe_t) : boolean;
begin
  for i : 0..EGRESS_BEATS-1 do
    if i < flight_length & flight[i].stripe = s then
      return true;
    end;
  end;
  return false;
end;

function discard_left(s : stripe_t) : boolean;
begin
  for i : 0..EGRESS_BEATS-1 do
    if i < flight_length & flight[i].stripe = s & flight[i].discard then
      return true;
    end;
    if i < egress_length & egress[i].stripe = s & egress[i].discard then
      return true;
    end;
  end;
  return false;
end;

function all_issued(s : stripe_t) : boolean;
begin
  for o : offset_t do
    if !issued[s][o] then
      return false;
    end;
  end;
  return true;
end;

-- queue position of the first stripe with reads still to issue
function drain_index() : 0..STRIPES;
begin
  for i : position_t do
    if i < queue_length & !all_issued(queue[i]) then
      return i;
    end;
  end;
  return STRIPES;
end;

-- An aborted stripe drains once no written beat of it is waiting.
function drain_ready(s : stripe_t) : boolean;
begin
  if state[s] = COMPLETE | state[s] = DRAINING then
    return true;
  end;
  return aborted[s] & (DISCARD_WAITS = 0 | !waiting_for(s));
end;

function ports_empty() : boolean;
begin
  for p : port_t do
    if accepted[p].valid | judged[p].valid then
      return false;
    end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  for s : stripe_t do
    if state[s] != IDLE then
      return false;
    end;
  end;
  for p : port_t do
    if carry[p].active then
      return false;
    end;
  end;
  return ports_empty() & flight_length = 0 & egress_length = 0 & mbist = MBIST_OFF;
end;

-- START

startstate
begin
  for s : stripe_t do
    use[s] := 0;
    state[s] := IDLE;
    aborted[s] := false;
    for h : shard_t do
      done[s][h] := false;
    end;
    for o : offset_t do
      issued[s][o] := false;
      for h : shard_t do
        line[s][o][h] := 0;
      end;
    end;
  end;
  for i : position_t do
    undefine queue[i];
  end;
  for p : port_t do
    clear_accepted(p);
    clear_carry(p);
    clear_judged(p);
  end;
  for i : 0..EGRESS_BEATS-1 do
    undefine flight[i];
    undefine egress[i];
  end;
  for i : 0..ORDER_DEPTH-1 do
    undefine order[i];
    undefine order_aborted[i];
  end;
  for o : offset_t do
    order_seen[o] := false;
  end;
  queue_length := 0;
  flight_length := 0;
  egress_length := 0;
  order_length := 0;
  mbist := MBIST_OFF;
end;

-- INGRESS

-- The upstream sends any shard of the current use of any ID at any time,
-- so a shard can be sent again on either port until the release. It does
-- not know about aborts.
ruleset p : port_t; s : stripe_t; h : shard_t do
  rule "first beat accepted"
    ingress_open() & !accepted[p].valid & !carry[p].active
  ==>
  begin
    accepted[p].valid := true;
    accepted[p].stripe := s;
    accepted[p].shard := h;
    accepted[p].stale := false;
  end;
end;

-- A written beat needs the port's judged slot, a dropped one leaves at once.
ruleset p : port_t do
  rule "first beat judged"
    accepted[p].valid & (!judged[p].valid | dropped(p))
  ==>
  var s : stripe_t;
  var drop : boolean;
  begin
    s := accepted[p].stripe;
    drop := dropped(p);
    carry[p].active := true;
    carry[p].stripe := s;
    carry[p].shard := accepted[p].shard;
    if accepted[p].stale then
      carry[p].use := 1 - use[s];
    else
      carry[p].use := use[s];
    end;
    carry[p].drop := drop;
    clear_accepted(p);

    if !drop then
      if state[s] = IDLE then
        open_stripe(s);
      end;
      judged[p].valid := true;
      judged[p].stripe := s;
      judged[p].shard := carry[p].shard;
      judged[p].use := carry[p].use;
      judged[p].last := false;
    end;
  end;
end;

-- The last beat is judged as it is accepted, and ends the port's record.
ruleset p : port_t do
  rule "last beat judged"
    ingress_open() & carry[p].active & (!judged[p].valid | carry[p].drop)
  ==>
  begin
    if !carry[p].drop then
      judged[p].valid := true;
      judged[p].stripe := carry[p].stripe;
      judged[p].shard := carry[p].shard;
      judged[p].use := carry[p].use;
      judged[p].last := true;
    end;
    clear_carry(p);
  end;
end;

-- The steer stands for the write. Lanes keep their order, so a beat steered
-- ahead of a drain read of its line reaches the line first.
ruleset p : port_t do
  rule "beat steered"
    judged[p].valid
  ==>
  var s : stripe_t;
  begin
    s := judged[p].stripe;
    if judged[p].last then
      write_line(s, BEATS - 1, judged[p].shard, judged[p].use);
      if !aborted[s] then
        finish_shard(s, judged[p].shard);
      end;
    else
      write_line(s, 0, judged[p].shard, judged[p].use);
    end;
    clear_judged(p);
  end;
end;

-- ABORT

ruleset s : stripe_t do
  rule "abort applied"
    (state[s] = OPEN | state[s] = COMPLETE) & !aborted[s]
  ==>
  var entry : 0..ORDER_DEPTH;
  begin
    cover "abort meets a written beat in flight" waiting_for(s);
    cover "abort of a COMPLETE stripe" state[s] = COMPLETE;
    aborted[s] := true;
    if ABORT_DROPS_REST = 1 then
      for p : port_t do
        if carry[p].active & !carry[p].drop & carry[p].stripe = s then
          carry[p].drop := true;
        end;
      end;
    end;

    -- the newest order entry of the ID is this use
    entry := ORDER_DEPTH;
    for i : 0..ORDER_DEPTH-1 do
      if i < order_length & order[i] = s then
        entry := i;
      end;
    end;
    assert entry < ORDER_DEPTH "aborted stripe missing from the order record";
    order_aborted[entry] := true;
  end;

  -- A refused write changes nothing.
  rule "abort refused"
    state[s] = IDLE | state[s] = DRAINING | aborted[s]
  ==>
  begin
    cover "abort refused because the drain started" state[s] = DRAINING & !aborted[s];
  end;
end;

-- DRAIN

-- Reads are issued against free egress entries, counting reads in flight.
ruleset o : offset_t do
  rule "issue read"
    drain_index() < STRIPES &
    drain_ready(queue[drain_index()]) &
    !issued[queue[drain_index()]][o] &
    flight_length + egress_length < EGRESS_BEATS
  ==>
  var s : stripe_t;
  begin
    s := queue[drain_index()];
    state[s] := DRAINING;
    issued[s][o] := true;

    if !aborted[s] then
      for h : shard_t do
        assert line[s][o][h] = 1 "line does not hold every data shard exactly once";
      end;
    end;
    for h : shard_t do
      line[s][o][h] := 0;
    end;

    flight[flight_length].stripe := s;
    flight[flight_length].offset := o;
    flight[flight_length].discard := aborted[s];
    flight_length := flight_length + 1;
  end;
end;

rule "read arrives at egress"
  flight_length > 0
==>
var r : read_t;
begin
  r := flight[0];
  for j : 0..EGRESS_BEATS-1 do
    if j + 1 < flight_length then
      flight[j] := flight[j + 1];
    else
      undefine flight[j];
    end;
  end;
  flight_length := flight_length - 1;

  assert egress_length < EGRESS_BEATS "egress buffer overflow";
  egress[egress_length] := r;
  egress_length := egress_length + 1;

  if all_issued(r.stripe) & !in_flight(r.stripe) then
    release(r.stripe);
  end;
end;

-- EGRESS

-- Whole stripes leave in open order, and only live ones reach the host.
procedure leave_egress(host : boolean);
var r : read_t;
begin
  r := egress[0];
  for j : 0..EGRESS_BEATS-1 do
    if j + 1 < egress_length then
      egress[j] := egress[j + 1];
    else
      undefine egress[j];
    end;
  end;
  egress_length := egress_length - 1;

  assert order_length > 0 & order[0] = r.stripe "egress beat out of stripe order";
  if host then
    assert !order_aborted[0] "beat of an aborted stripe on egress";
  else
    assert order_aborted[0] "beat of a live stripe discarded";
  end;
  assert !order_seen[r.offset] "line sent twice";
  order_seen[r.offset] := true;
  if forall o : offset_t do order_seen[o] end then
    for o : offset_t do
      order_seen[o] := false;
    end;
    for j : 0..ORDER_DEPTH-1 do
      if j + 1 < order_length then
        order[j] := order[j + 1];
        order_aborted[j] := order_aborted[j + 1];
      else
        undefine order[j];
        undefine order_aborted[j];
      end;
    end;
    order_length := order_length - 1;
  end;
end;

rule "egress beat taken"
  egress_length > 0 & !egress[0].discard
==>
begin
  leave_egress(true);
end;

-- A discarded beat leaves without egr_tready.
rule "egress beat discarded"
  egress_length > 0 & egress[0].discard
==>
begin
  leave_egress(false);
end;

-- MBIST

rule "mbist start"
  mbist = MBIST_OFF
==>
begin
  mbist := MBIST_CLOSING;
end;

-- Ingress is closed, and the check waits until buffers and lanes are empty.
-- An aborted stripe drains by itself, so only a live OPEN stripe refuses.
rule "mbist judged"
  mbist = MBIST_CLOSING & ports_empty()
==>
begin
  if exists s : stripe_t do state[s] = OPEN & !aborted[s] end then
    mbist := MBIST_OFF;
  else
    cover "MBIST start meets an aborted stripe" exists s : stripe_t do aborted[s] end;
    mbist := MBIST_WAITING;
  end;
end;

rule "mbist runs"
  mbist = MBIST_WAITING & forall s : stripe_t do state[s] = IDLE end
==>
begin
  assert flight_length = 0 "MBIST with a read in flight";
  for s : stripe_t do
    for o : offset_t do
      for h : shard_t do
        assert line[s][o][h] = 0 "MBIST over a written line";
      end;
    end;
  end;
  mbist := MBIST_RUNNING;
end;

rule "mbist ends"
  mbist = MBIST_RUNNING
==>
begin
  mbist := MBIST_OFF;
end;

-- PROPERTIES

invariant "one written copy per shard"
  forall s : stripe_t do forall h : shard_t do
    copies(s, h) <= 1
  end end;

invariant "a written shard is not done"
  forall s : stripe_t do forall h : shard_t do
    copies(s, h) = 0 | !done[s][h]
  end end;

invariant "no written shard of an aborted stripe"
  forall p : port_t do
    !carry[p].active | carry[p].drop | !aborted[carry[p].stripe]
  end;

invariant "an aborted stripe is queued"
  forall s : stripe_t do
    !aborted[s] | state[s] != IDLE
  end;

invariant "a stripe in the queue is not IDLE"
  forall i : position_t do
    i >= queue_length | state[queue[i]] != IDLE
  end;

liveness "every stripe can drain and the unit go quiet"
  quiet();

cover "copy judged while the tlast of its shard waits"
  exists p : port_t do exists q : port_t do
    accepted[p].valid & !accepted[p].stale & judged[q].valid & judged[q].last &
    accepted[p].stripe = judged[q].stripe & accepted[p].shard = judged[q].shard
  end end;

cover "first beat judged after the release of its use"
  exists p : port_t do
    accepted[p].valid & accepted[p].stale & state[accepted[p].stripe] = IDLE
  end;

cover "discard waits for a written beat"
  drain_index() < STRIPES & aborted[queue[drain_index()]] & waiting_for(queue[drain_index()]);

cover "ID reused while its aborted use is discarded"
  exists s : stripe_t do state[s] = OPEN & discard_left(s) end;

cover "ID reused while a port drops a shard of its previous use"
  exists s : stripe_t do exists p : port_t do
    state[s] = OPEN & carry[p].active & carry[p].drop & carry[p].stripe = s & carry[p].use != use[s]
  end end;

cover "aborted stripe ahead of a live one"
  queue_length = STRIPES & aborted[queue[0]] & !aborted[queue[1]];

cover "MBIST runs"
  mbist = MBIST_RUNNING;
