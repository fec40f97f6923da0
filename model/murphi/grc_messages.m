const
  NUM_ELEMS: 2;
  MAX_RECORDS: 2;
  NUM_VECTORS: 2;
  NUM_RESETS: 1;

type
  line_t: scalarset(2);
  vector_t: scalarset(NUM_VECTORS);
  elem_t: 0 .. NUM_ELEMS - 1;
  count_t: 0 .. NUM_ELEMS;
  data_t: 0 .. 1;
  mask_t: 0 .. (1 << NUM_ELEMS) - 1;
  slot_t: 0 .. NUM_VECTORS;

  record_set_t: array [elem_t] of boolean;

  list_t: record
    full: boolean;
    empty: boolean;
    line: line_t;
    vector: vector_t;
    records: record_set_t;
    last: boolean;
  end;

  network_t: record
    full: boolean;
    data: data_t;
  end;

  active_line_t: record
    busy: boolean;
    data: data_t;
    pending: record_set_t;
  end;

  beat_t: record
    full: boolean;
    vector: vector_t;
    group: elem_t;
    valid: boolean;
    data: data_t;
  end;

  vstate_t: enum { V_FREE, V_OPEN, V_CLOSED, V_DRAINING };
  request_line_t: enum { R_FREE, R_SENT, R_ACCEPTED, R_NETWORK, R_WRITING };
  request_vector_t: enum { Q_FREE, Q_OPEN, Q_CLOSED };

var
  -- request side
  req_line: array [line_t] of request_line_t;
  req_line_vector: array [line_t] of vector_t;
  req_line_records: array [line_t] of record_set_t;
  req_vector: array [vector_t] of request_vector_t;
  req_listed: array [vector_t] of record_set_t;
  req_expect: array [vector_t] of array [elem_t] of data_t;
  req_groups_seen: array [vector_t] of count_t;

  -- channels
  el_port: list_t;
  network: array [line_t] of network_t;
  drain_port: beat_t;
  lf_pending: array [line_t] of boolean;
  vd_pending: array [vector_t] of boolean;

  -- block
  flush: boolean;
  list_valid: array [line_t] of boolean;
  list_vector: array [line_t] of vector_t;
  list_records: array [line_t] of record_set_t;
  active: array [line_t] of active_line_t;
  vstate: array [vector_t] of vstate_t;
  listed: array [vector_t] of count_t;
  written: array [vector_t] of count_t;
  staging: array [vector_t] of array [elem_t] of data_t;
  queue: array [0 .. NUM_VECTORS - 1] of vector_t;
  queue_count: slot_t;
  drain_group: count_t;

  -- completion order seen by the request side
  done_order: array [0 .. NUM_VECTORS - 1] of vector_t;
  done_count: slot_t;

  resets_left: 0 .. NUM_RESETS;

function bit(m: mask_t; e: elem_t): boolean;
begin
  return (m >> e) % 2 = 1;
end;

function mask_count(m: mask_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: elem_t do
    if bit(m, e) then n := n + 1; end;
  end;
  return n;
end;

function popcount(r: record_set_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: elem_t do
    if r[e] then n := n + 1; end;
  end;
  return n;
end;

function none(r: record_set_t): boolean;
begin
  return forall e: elem_t do !r[e] end;
end;

function all_written(v: vector_t): boolean;
begin
  return forall e: elem_t do req_listed[v][e] -> !isundefined(staging[v][e]) end;
end;

procedure clear_vector(v: vector_t);
begin
  vstate[v] := V_FREE;
  listed[v] := 0;
  written[v] := 0;
  undefine staging[v];
end;

-- completion
procedure check_complete(v: vector_t);
begin
  if vstate[v] = V_CLOSED & written[v] = listed[v] then
    assert queue_count < NUM_VECTORS "drain queue overflow";
    for i: 0 .. NUM_VECTORS - 1 do
      if i < queue_count then
        assert queue[i] != v "vector queued twice";
      end;
    end;
    queue[queue_count] := v;
    queue_count := queue_count + 1;
    vstate[v] := V_DRAINING;

    assert req_vector[v] = Q_CLOSED & all_written(v) "completion before the last element";
    done_order[done_count] := v;
    done_count := done_count + 1;
  end;
end;

procedure reset_all();
begin
  for l: line_t do
    req_line[l] := R_FREE;
    undefine req_line_vector[l];
    undefine req_line_records[l];
    lf_pending[l] := false;
    list_valid[l] := false;
    undefine list_vector[l];
    undefine list_records[l];
    active[l].busy := false;
    undefine active[l].data;
    undefine active[l].pending;
  end;
  for v: vector_t do
    req_vector[v] := Q_FREE;
    for e: elem_t do req_listed[v][e] := false; end;
    undefine req_expect[v];
    req_groups_seen[v] := 0;
    vd_pending[v] := false;
    clear_vector(v);
  end;
  undefine el_port;
  el_port.full := false;
  undefine drain_port;
  drain_port.full := false;
  undefine queue;
  queue_count := 0;
  drain_group := 0;
  undefine done_order;
  done_count := 0;
end;

startstate
begin
  reset_all();
  for l: line_t do
    undefine network[l];
    network[l].full := false;
  end;
  flush := false;
  resets_left := NUM_RESETS;
end;

-- request side sends a list with records
ruleset l: line_t; v: vector_t; m: mask_t; last: boolean do
  rule "send list"
    !el_port.full & req_line[l] = R_FREE & req_vector[v] != Q_CLOSED & m != 0
    & (forall e: elem_t do bit(m, e) -> !req_listed[v][e] end)
    & mask_count(m) <= MAX_RECORDS
  ==>
  begin
    el_port.full := true;
    el_port.empty := false;
    el_port.line := l;
    el_port.vector := v;
    el_port.last := last;
    for e: elem_t do
      el_port.records[e] := bit(m, e);
      if bit(m, e) then req_listed[v][e] := true; end;
    end;
    req_line[l] := R_SENT;
    req_line_vector[l] := v;
    req_line_records[l] := el_port.records;
    req_vector[v] := last ? Q_CLOSED : Q_OPEN;
  end;
end;

-- request side sends a list with no record valid
ruleset v: vector_t; last: boolean do
  rule "send empty list"
    !el_port.full & req_vector[v] != Q_CLOSED
  ==>
  begin
    el_port.full := true;
    el_port.empty := true;
    undefine el_port.line;
    el_port.vector := v;
    el_port.last := last;
    for e: elem_t do el_port.records[e] := false; end;
    req_vector[v] := last ? Q_CLOSED : Q_OPEN;
  end;
end;

-- block takes the list
rule "accept list"
  el_port.full & !flush
==>
var v: vector_t;
begin
  v := el_port.vector;
  if !el_port.empty then
    assert !list_valid[el_port.line] "list for a line whose list is still valid";
    list_valid[el_port.line] := true;
    list_vector[el_port.line] := v;
    list_records[el_port.line] := el_port.records;
    req_line[el_port.line] := R_ACCEPTED;
  end;

  assert vstate[v] = V_FREE | vstate[v] = V_OPEN "list for a closed or draining vector";
  if vstate[v] = V_FREE then vstate[v] := V_OPEN; end;
  listed[v] := listed[v] + popcount(el_port.records);
  if el_port.last then vstate[v] := V_CLOSED; end;

  undefine el_port;
  el_port.full := false;
  check_complete(v);
end;

-- request side issues the line to l2 after its list is taken
ruleset l: line_t; d: data_t do
  rule "issue line"
    req_line[l] = R_ACCEPTED
  ==>
  begin
    assert !network[l].full "two responses for one line";
    network[l].full := true;
    network[l].data := d;
    for e: elem_t do
      if req_line_records[l][e] then req_expect[req_line_vector[l]][e] := d; end;
    end;
    req_line[l] := R_NETWORK;
  end;
end;

-- block takes a line response
ruleset l: line_t do
  rule "accept line"
    network[l].full
  ==>
  begin
    if flush then
      undefine network[l];
      network[l].full := false;
    else
      assert req_line[l] = R_NETWORK "line the request side did not issue";
      assert list_valid[l] "line without a valid list";
      assert !active[l].busy "line already in flight";
      active[l].busy := true;
      active[l].data := network[l].data;
      active[l].pending := list_records[l];
      req_line[l] := R_WRITING;
      undefine network[l];
      network[l].full := false;
    end;
  end;
end;

-- one element write
ruleset l: line_t; e: elem_t do
  rule "write element"
    active[l].busy & active[l].pending[e]
  ==>
  var v: vector_t;
  begin
    v := list_vector[l];
    assert vstate[v] = V_OPEN | vstate[v] = V_CLOSED "write to a vector that is not collecting";
    assert isundefined(staging[v][e]) "element written twice";
    staging[v][e] := active[l].data;
    written[v] := written[v] + 1;
    active[l].pending[e] := false;

    if none(active[l].pending) then
      active[l].busy := false;
      undefine active[l].data;
      undefine active[l].pending;
      list_valid[l] := false;
      undefine list_vector[l];
      undefine list_records[l];
      lf_pending[l] := true;
    end;
    check_complete(v);
  end;
end;

-- drain beat onto the port
rule "drain beat"
  queue_count > 0 & !drain_port.full
==>
var v: vector_t;
begin
  v := queue[0];
  drain_port.full := true;
  drain_port.vector := v;
  drain_port.group := drain_group;
  drain_port.valid := !isundefined(staging[v][drain_group]);
  if drain_port.valid then
    drain_port.data := staging[v][drain_group];
  else
    undefine drain_port.data;
  end;

  if drain_group = NUM_ELEMS - 1 then
    drain_group := 0;
    for i: 0 .. NUM_VECTORS - 2 do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; else undefine queue[i]; end;
    end;
    undefine queue[NUM_VECTORS - 1];
    queue_count := queue_count - 1;
  else
    drain_group := drain_group + 1;
  end;
end;

-- register file takes the beat
rule "take beat"
  drain_port.full
==>
var v: vector_t;
    g: elem_t;
begin
  v := drain_port.vector;
  g := drain_port.group;
  assert done_count > 0 & done_order[0] = v "vector out of completion order";
  assert req_groups_seen[v] = g "group out of order";
  assert drain_port.valid = req_listed[v][g] "element valid bit wrong";
  if drain_port.valid then
    assert drain_port.data = req_expect[v][g] "drained data differs from its line";
  end;
  req_groups_seen[v] := req_groups_seen[v] + 1;

  undefine staging[v][g];
  if g = NUM_ELEMS - 1 then
    clear_vector(v);
    vd_pending[v] := true;
    for i: 0 .. NUM_VECTORS - 2 do
      if i + 1 < done_count then done_order[i] := done_order[i + 1]; else undefine done_order[i]; end;
    end;
    undefine done_order[NUM_VECTORS - 1];
    done_count := done_count - 1;
  end;
  undefine drain_port;
  drain_port.full := false;
end;

-- credits
ruleset l: line_t do
  rule "line-free credit"
    lf_pending[l]
  ==>
  begin
    assert req_line[l] = R_WRITING "line-free credit for a line not in flight";
    lf_pending[l] := false;
    req_line[l] := R_FREE;
    undefine req_line_vector[l];
    undefine req_line_records[l];
  end;
end;

ruleset v: vector_t do
  rule "vector-done credit"
    vd_pending[v]
  ==>
  begin
    assert req_vector[v] = Q_CLOSED & req_groups_seen[v] = NUM_ELEMS "vector-done credit early";
    vd_pending[v] := false;
    req_vector[v] := Q_FREE;
    for e: elem_t do req_listed[v][e] := false; end;
    undefine req_expect[v];
    req_groups_seen[v] := 0;
  end;
end;

-- core reset with the request side; the network keeps its responses
rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  flush := true;
  resets_left := resets_left - 1;
end;

-- registered lr_idle ends the flush
rule "flush end"
  flush & (forall l: line_t do !network[l].full end)
==>
begin
  flush := false;
end;

invariant "listed count in range"
  forall v: vector_t do written[v] <= listed[v] end;

invariant "no list outlives its credit"
  forall l: line_t do list_valid[l] -> (req_line[l] = R_ACCEPTED | req_line[l] = R_NETWORK | req_line[l] = R_WRITING) end;

liveness "all traffic retires"
  !flush & !el_port.full & !drain_port.full & queue_count = 0
  & (forall l: line_t do req_line[l] = R_FREE & !network[l].full & !lf_pending[l] end)
  & (forall v: vector_t do req_vector[v] = Q_FREE & vstate[v] = V_FREE & !vd_pending[v] end);
