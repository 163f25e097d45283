const
  PORTS : 2;
  STRIPES : 2;              -- IDs in range; ID STRIPES stands for 48 to 63
  K : 2;                    -- data shards; shard K stands for k and above
  BEATS : 2;                -- beats a shard, lines a stripe
  EGRESS_BEATS : 2;         -- egress buffer, one beat a line
  ORDER_DEPTH : 3;

  -- set to 1 only by the broken variants
  DROP_PER_BEAT : 0;
  ARRIVE_ANY_ORDER : 0;
  MBIST_WAITS_FOR_OPEN : 0;

type
  port_t : 0..PORTS-1;
  stripe_t : 0..STRIPES-1;
  tag_t : 0..STRIPES;
  shard_t : 0..K;
  data_shard_t : 0..K-1;
  offset_t : 0..BEATS-1;
  use_t : 0..1;
  count_t : 0..2;
  stripe_state_t : enum { IDLE, OPEN, COMPLETE, DRAINING };
  upstream_state_t : enum { FREE, USING };
  mbist_state_t : enum { MBIST_OFF, MBIST_CLOSING, MBIST_WAITING, MBIST_RUNNING };

  -- upstream's view of one stripe ID
  upstream_t : record
    state : upstream_state_t;
    use : use_t;
    sent : array [data_shard_t] of boolean;
  end;

  -- port record from a shard's first beat to tlast
  carry_t : record
    active : boolean;
    stripe : tag_t;
    shard : shard_t;
    use : use_t;
    drop : boolean;
  end;

  -- parity line as contributions per shard
  line_t : record
    count : array [data_shard_t] of count_t;
    foreign : boolean;      -- a shard >= k or from another use
  end;

  read_t : record
    stripe : stripe_t;
    offset : offset_t;
  end;

var
  upstream : array [stripe_t] of upstream_t;
  carry : array [port_t] of carry_t;
  state : array [stripe_t] of stripe_state_t;
  done : array [stripe_t] of array [data_shard_t] of boolean;
  line : array [stripe_t] of array [offset_t] of line_t;
  queue : array [stripe_t] of stripe_t;
  queue_length : 0..STRIPES;
  issued : array [stripe_t] of array [offset_t] of boolean;
  flight : array [0..EGRESS_BEATS-1] of read_t;
  flight_length : 0..EGRESS_BEATS;
  egress : array [0..EGRESS_BEATS-1] of read_t;
  egress_length : 0..EGRESS_BEATS;
  mbist : mbist_state_t;

  -- checker state
  order : array [0..ORDER_DEPTH-1] of stripe_t;
  order_length : 0..ORDER_DEPTH;
  order_seen : array [offset_t] of boolean;

-- HELPERS

function ingress_open() : boolean;
begin
  return mbist = MBIST_OFF;
end;

function busy_elsewhere(p : port_t; s : tag_t; h : shard_t) : boolean;
begin
  for q : port_t do
    if q != p & carry[q].active & !carry[q].drop & carry[q].stripe = s & carry[q].shard = h then
      return true;
    end;
  end;
  return false;
end;

-- drop rules 1 to 5 in order
function dropped(p : port_t; s : tag_t; h : shard_t) : boolean;
begin
  if s = STRIPES then
    return true;
  end;
  if state[s] = COMPLETE | state[s] = DRAINING then
    return true;
  end;
  if h = K then
    return true;
  end;
  if done[s][h] then
    return true;
  end;
  return busy_elsewhere(p, s, h);
end;

procedure open_stripe(s : stripe_t);
begin
  assert queue_length < STRIPES "release queue overflow";
  queue[queue_length] := s;
  queue_length := queue_length + 1;
  state[s] := OPEN;
  assert order_length < ORDER_DEPTH "order record overflow";
  order[order_length] := s;
  order_length := order_length + 1;
end;

procedure write_line(s : stripe_t; o : offset_t; h : shard_t; u : use_t);
begin
  assert state[s] = OPEN "write to a stripe that is not OPEN";
  if h = K | u != upstream[s].use then
    line[s][o].foreign := true;
  elsif line[s][o].count[h] < 2 then
    line[s][o].count[h] := line[s][o].count[h] + 1;
  end;
end;

procedure finish_shard(s : stripe_t; h : shard_t);
var all_done : boolean;
begin
  assert h < K "shard >= k marked done";
  assert !done[s][h] "shard done twice";
  done[s][h] := true;
  all_done := true;
  for d : data_shard_t do
    if !done[s][d] then
      all_done := false;
    end;
  end;
  if all_done then
    state[s] := COMPLETE;
  end;
end;

procedure clear_carry(p : port_t);
begin
  carry[p].active := false;
  undefine carry[p].stripe;
  undefine carry[p].shard;
  undefine carry[p].use;
  undefine carry[p].drop;
end;

procedure release(s : stripe_t);
begin
  assert state[s] = DRAINING "release of a stripe that is not DRAINING";
  assert queue_length > 0 & queue[0] = s "release out of open order";
  for i : stripe_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_length := queue_length - 1;
  state[s] := IDLE;
  for d : data_shard_t do
    done[s][d] := false;
  end;
  for o : offset_t do
    issued[s][o] := false;
  end;

  -- release pulse seen by the upstream
  assert upstream[s].state = USING "release of a stripe the upstream did not use";
  for d : data_shard_t do
    assert upstream[s].sent[d] "release before every shard was sent";
    upstream[s].sent[d] := false;
  end;
  upstream[s].state := FREE;
  upstream[s].use := 1 - upstream[s].use;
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

function all_issued(s : stripe_t) : boolean;
begin
  for o : offset_t do
    if !issued[s][o] then
      return false;
    end;
  end;
  return true;
end;

-- first queued stripe with reads still to issue
function drain_index() : 0..STRIPES;
begin
  for i : stripe_t do
    if i < queue_length & !all_issued(queue[i]) then
      return i;
    end;
  end;
  return STRIPES;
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
  return flight_length = 0 & egress_length = 0 & mbist = MBIST_OFF;
end;

-- START

startstate
begin
  for s : stripe_t do
    upstream[s].state := FREE;
    upstream[s].use := 0;
    state[s] := IDLE;
    for d : data_shard_t do
      upstream[s].sent[d] := false;
      done[s][d] := false;
    end;
    for o : offset_t do
      issued[s][o] := false;
      line[s][o].foreign := false;
      for d : data_shard_t do
        line[s][o].count[d] := 0;
      end;
    end;
    undefine queue[s];
  end;
  for p : port_t do
    clear_carry(p);
  end;
  for i : 0..EGRESS_BEATS-1 do
    undefine flight[i];
    undefine egress[i];
  end;
  for i : 0..ORDER_DEPTH-1 do
    undefine order[i];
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

-- A first beat is a new shard, a resend of a shard of the same use (on
-- either port, until the release), an ID of 48 to 63 or a shard >= k.
ruleset p : port_t; s : tag_t; h : shard_t do
  rule "first beat"
    ingress_open() & !carry[p].active &
    (s = STRIPES & h = 0 |
     s < STRIPES & h < K & !upstream[s].sent[h] |
     s < STRIPES & h < K & upstream[s].state = USING & upstream[s].sent[h] |
     s < STRIPES & h = K & upstream[s].state = USING)
  ==>
  var drop : boolean;
  begin
    carry[p].active := true;
    carry[p].stripe := s;
    carry[p].shard := h;
    if s < STRIPES then
      carry[p].use := upstream[s].use;
      if h < K then
        upstream[s].state := USING;
        upstream[s].sent[h] := true;
      end;
    else
      carry[p].use := 0;
    end;

    drop := dropped(p, s, h);
    carry[p].drop := drop;
    if !drop then
      if state[s] = IDLE then
        open_stripe(s);
      end;
      write_line(s, 0, h, carry[p].use);
    end;
  end;
end;

ruleset p : port_t do
  rule "last beat"
    ingress_open() & carry[p].active
  ==>
  var drop : boolean;
  var s : tag_t;
  var h : shard_t;
  begin
    s := carry[p].stripe;
    h := carry[p].shard;
    if DROP_PER_BEAT = 1 then
      drop := dropped(p, s, h);
    else
      drop := carry[p].drop;
    end;

    if !drop then
      if DROP_PER_BEAT = 1 & state[s] = IDLE then
        open_stripe(s);
      end;
      write_line(s, BEATS - 1, h, carry[p].use);
      finish_shard(s, h);
    end;
    clear_carry(p);
  end;
end;

-- DRAIN

-- Reads are issued against free egress entries, counting reads in flight.
ruleset o : offset_t do
  rule "issue read"
    drain_index() < STRIPES &
    (state[queue[drain_index()]] = COMPLETE | state[queue[drain_index()]] = DRAINING) &
    !issued[queue[drain_index()]][o] &
    flight_length + egress_length < EGRESS_BEATS
  ==>
  var s : stripe_t;
  begin
    s := queue[drain_index()];
    state[s] := DRAINING;
    issued[s][o] := true;

    assert !line[s][o].foreign "line holds a foreign contribution";
    for d : data_shard_t do
      assert line[s][o].count[d] = 1 "line does not hold every data shard exactly once";
      line[s][o].count[d] := 0;
    end;

    flight[flight_length].stripe := s;
    flight[flight_length].offset := o;
    flight_length := flight_length + 1;
  end;
end;

ruleset i : 0..EGRESS_BEATS-1 do
  rule "read arrives at egress"
    i < flight_length & (i = 0 | ARRIVE_ANY_ORDER = 1)
  ==>
  var r : read_t;
  begin
    r := flight[i];
    for j : 0..EGRESS_BEATS-1 do
      if j >= i & j + 1 < flight_length then
        flight[j] := flight[j + 1];
      elsif j >= i then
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
end;

rule "egress beat taken"
  egress_length > 0
==>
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

  -- egress carries whole stripes in open order
  assert order_length > 0 & order[0] = r.stripe "egress beat out of stripe order";
  assert !order_seen[r.offset] "line sent twice";
  order_seen[r.offset] := true;
  if forall o : offset_t do order_seen[o] end then
    for o : offset_t do
      order_seen[o] := false;
    end;
    for j : 0..ORDER_DEPTH-1 do
      if j + 1 < order_length then
        order[j] := order[j + 1];
      else
        undefine order[j];
      end;
    end;
    order_length := order_length - 1;
  end;
end;

-- MBIST

rule "mbist start"
  mbist = MBIST_OFF
==>
begin
  mbist := MBIST_CLOSING;
end;

-- Ingress is closed and its buffers are empty from here on.
rule "mbist judged"
  mbist = MBIST_CLOSING
==>
begin
  if MBIST_WAITS_FOR_OPEN = 0 & exists s : stripe_t do state[s] = OPEN end then
    mbist := MBIST_OFF;
  else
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
      assert !line[s][o].foreign "MBIST over a written line";
      for d : data_shard_t do
        assert line[s][o].count[d] = 0 "MBIST over a written line";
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

invariant "one carrier per shard"
  forall p : port_t do forall q : port_t do
    p = q | !carry[p].active | !carry[q].active | carry[p].drop | carry[q].drop |
    carry[p].stripe != carry[q].stripe | carry[p].shard != carry[q].shard
  end end;

invariant "a carried shard is not done"
  forall p : port_t do
    !carry[p].active | carry[p].drop | carry[p].stripe = STRIPES | carry[p].shard = K |
    !done[carry[p].stripe][carry[p].shard]
  end;

invariant "a stripe in the queue is not IDLE"
  forall i : stripe_t do
    i >= queue_length | state[queue[i]] != IDLE
  end;

liveness "every stripe can drain and the unit go quiet"
  quiet();

cover "resend carried across the release of its stripe"
  exists p : port_t do
    carry[p].active & carry[p].stripe < STRIPES & carry[p].use != upstream[carry[p].stripe].use
  end;

cover "MBIST refused with a stripe OPEN"
  mbist = MBIST_CLOSING & exists s : stripe_t do state[s] = OPEN end;

cover "MBIST runs"
  mbist = MBIST_RUNNING;

cover "both stripes queued"
  queue_length = STRIPES;
