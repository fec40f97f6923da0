const
  NUM_BANKS: 2;
  NUM_ELEMS: 3;
  NUM_GROUPS: 2;
  MAX_RECORDS: 2;
  NUM_VECTORS: 2;
  QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  NUM_RESETS: 0;

type
  line_t: scalarset(2);
  vector_t: scalarset(NUM_VECTORS);
  elem_t: 0 .. NUM_ELEMS - 1;
  bank_t: 0 .. NUM_BANKS - 1;
  group_t: 0 .. NUM_GROUPS - 1;
  count_t: 0 .. NUM_ELEMS;
  mask_t: 0 .. (1 << NUM_ELEMS) - 1;
  queue_count_t: 0 .. QUEUE_DEPTH;
  buffer_count_t: 0 .. BUFFER_DEPTH;

  record_set_t: array [elem_t] of boolean;

  list_t: record
    full: boolean;
    empty: boolean;
    line: line_t;
    vector: vector_t;
    records: record_set_t;
    last: boolean;
  end;

  buffered_line_t: record
    line: line_t;
    data: line_t;
  end;

  read_stage_t: record
    full: boolean;
    line: line_t;
    data: line_t;
    list_ok: boolean;
    vector: vector_t;
    records: record_set_t;
  end;

  list_register_t: record
    full: boolean;
    line: line_t;
    data: line_t;
    vector: vector_t;
    pending: record_set_t;
  end;

  grant_t: record
    valid: boolean;
    elem: elem_t;
  end;

  pass_t: record
    full: boolean;
    line: line_t;
    vector: vector_t;
    data: line_t;
    last: boolean;
    grant: array [bank_t] of grant_t;
  end;

  drain_entry_t: record
    full: boolean;
    vector: vector_t;
    group: group_t;
    data: array [bank_t] of line_t;
    valid: array [bank_t] of boolean;
  end;

  vstate_t: enum { V_FREE, V_OPEN, V_CLOSED, V_DRAINING };
  request_line_t: enum { R_FREE, R_NETWORK, R_BLOCK };
  request_vector_t: enum { Q_FREE, Q_OPEN, Q_CLOSED };

var
  -- request side and l2
  req_line: array [line_t] of request_line_t;
  req_line_vector: array [line_t] of vector_t;
  req_line_records: array [line_t] of record_set_t;
  network: array [line_t] of boolean;
  req_vector: array [vector_t] of request_vector_t;
  req_listed: array [vector_t] of record_set_t;
  req_expect: array [vector_t] of array [elem_t] of line_t;
  req_groups_seen: array [vector_t] of 0 .. NUM_GROUPS;

  -- port inputs of this cycle
  in_list: list_t;
  in_line_valid: boolean;
  in_line: buffered_line_t;

  -- ports
  lr_ready: boolean;
  el_ready: boolean;
  lr_idle_q: boolean;
  flush: boolean;

  -- intake
  el_reg: list_t;
  list_valid: array [line_t] of boolean;
  list_vector: array [line_t] of vector_t;
  list_records: array [line_t] of record_set_t;
  buffer: array [0 .. BUFFER_DEPTH - 1] of buffered_line_t;
  buffer_count: buffer_count_t;
  read_stage: read_stage_t;
  list_reg: list_register_t;

  -- resolver and bank slices
  pass: pass_t;
  bank_write: pass_t;
  bitmap: array [vector_t] of array [elem_t] of boolean;
  staging: array [vector_t] of array [elem_t] of line_t;

  -- completion
  vstate: array [vector_t] of vstate_t;
  listed: array [vector_t] of count_t;
  written: array [vector_t] of count_t;
  queue: array [0 .. QUEUE_DEPTH - 1] of vector_t;
  queue_count: queue_count_t;

  -- drain
  read_group: group_t;
  held: drain_entry_t;
  output: drain_entry_t;

  -- completion order as the request side sees it
  done_order: array [0 .. NUM_VECTORS - 1] of vector_t;
  done_count: 0 .. NUM_VECTORS;

  stall_cycles: 0 .. 2;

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
  return forall e: elem_t do req_listed[v][e] -> bitmap[v][e] end;
end;

function elem_of(g: group_t; b: bank_t): 0 .. NUM_GROUPS * NUM_BANKS;
begin
  return g * NUM_BANKS + b;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.full := false;
  for b: bank_t do p.grant[b].valid := false; end;
end;

procedure clear_entry(var d: drain_entry_t);
begin
  undefine d;
  d.full := false;
end;

procedure clear_list(var x: list_t);
begin
  undefine x;
  x.full := false;
end;

-- queue push with its checks
procedure push_complete(v: vector_t);
begin
  assert queue_count < QUEUE_DEPTH "drain queue overflow";
  for i: 0 .. QUEUE_DEPTH - 1 do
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

function completes(v: vector_t): boolean;
begin
  return vstate[v] = V_CLOSED & written[v] = listed[v];
end;

procedure reset_block();
begin
  for l: line_t do
    req_line[l] := R_FREE;
    undefine req_line_vector[l];
    undefine req_line_records[l];
    list_valid[l] := false;
    undefine list_vector[l];
    undefine list_records[l];
  end;
  for v: vector_t do
    req_vector[v] := Q_FREE;
    for e: elem_t do
      req_listed[v][e] := false;
      bitmap[v][e] := false;
    end;
    undefine req_expect[v];
    req_groups_seen[v] := 0;
    undefine staging[v];
    vstate[v] := V_FREE;
    listed[v] := 0;
    written[v] := 0;
  end;
  clear_list(in_list);
  in_line_valid := false;
  undefine in_line;
  clear_list(el_reg);
  undefine buffer;
  buffer_count := 0;
  undefine read_stage;
  read_stage.full := false;
  undefine list_reg;
  list_reg.full := false;
  clear_pass(pass);
  clear_pass(bank_write);
  undefine queue;
  queue_count := 0;
  read_group := 0;
  clear_entry(held);
  clear_entry(output);
  undefine done_order;
  done_count := 0;
  lr_idle_q := false;
  stall_cycles := 0;
end;

startstate
begin
  reset_block();
  for l: line_t do network[l] := false; end;
  flush := false;
  lr_ready := true;
  el_ready := true;
  resets_left := NUM_RESETS;
end;

-- port inputs
function list_allowed(l: line_t; v: vector_t; m: mask_t): boolean;
begin
  return el_ready & m != 0 & mask_count(m) <= MAX_RECORDS
    & req_line[l] = R_FREE & req_vector[v] != Q_CLOSED
    & (forall e: elem_t do bit(m, e) -> !req_listed[v][e] end);
end;

function empty_allowed(v: vector_t): boolean;
begin
  return el_ready & req_vector[v] != Q_CLOSED;
end;

procedure offer_list(l: line_t; v: vector_t; m: mask_t; last: boolean);
begin
  in_list.full := true;
  in_list.empty := false;
  in_list.line := l;
  in_list.vector := v;
  in_list.last := last;
  for e: elem_t do
    in_list.records[e] := bit(m, e);
    if bit(m, e) then
      req_listed[v][e] := true;
      req_expect[v][e] := l;
    end;
  end;

  -- the line goes to l2 as its list is taken
  req_line[l] := R_NETWORK;
  req_line_vector[l] := v;
  req_line_records[l] := in_list.records;
  assert !network[l] "two responses for one line";
  network[l] := true;
  req_vector[v] := last ? Q_CLOSED : Q_OPEN;
end;

procedure offer_empty(v: vector_t; last: boolean);
begin
  in_list.full := true;
  in_list.empty := true;
  in_list.vector := v;
  in_list.last := last;
  for e: elem_t do in_list.records[e] := false; end;
  req_vector[v] := last ? Q_CLOSED : Q_OPEN;
end;

-- a line carries its own id as data
procedure offer_line(l: line_t);
begin
  in_line_valid := true;
  in_line.line := l;
  in_line.data := l;
end;

-- clock edge
procedure clock(dr_ready: boolean);
var
  accept: boolean;
  out_load: boolean;
  read_issue: boolean;
  last_pass: boolean;
  read_move: boolean;
  buffer_move: boolean;
  list_wait: boolean;
  idle: boolean;
  write_vector: vector_t;
  list_vector_now: vector_t;
  write_done: boolean;
  list_done: boolean;
  e: 0 .. NUM_GROUPS * NUM_BANKS;
  granted: boolean;
begin
  -- stage moves from the current state
  accept := output.full & dr_ready;
  out_load := held.full & (!output.full | accept);
  read_issue := queue_count > 0 & (!held.full | out_load);
  last_pass := list_reg.full;
  for b: bank_t do
    granted := false;
    for x: elem_t do
      if list_reg.full & list_reg.pending[x] & x % NUM_BANKS = b then
        if granted then last_pass := false; end;
        granted := true;
      end;
    end;
  end;
  read_move := read_stage.full & (!list_reg.full | last_pass);
  list_wait := buffer_count > 0 & el_reg.full & !el_reg.empty & el_reg.line = buffer[0].line;
  buffer_move := buffer_count > 0 & (!read_stage.full | read_move) & !list_wait;
  idle := forall l: line_t do !network[l] end;

  -- with dr_ready high, work in the block must move within two cycles
  if dr_ready & (buffer_count > 0 | read_stage.full | queue_count > 0 | output.full | held.full)
     & !(buffer_move | read_move | list_reg.full | pass.full | bank_write.full | read_issue | out_load | accept) then
    assert stall_cycles < 2 "pipeline stalled";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;

  -- drain output register and port
  if accept then
    assert done_count > 0 & done_order[0] = output.vector "vector out of completion order";
    assert req_groups_seen[output.vector] = output.group "group out of order";
    for b: bank_t do
      e := elem_of(output.group, b);
      if e < NUM_ELEMS then
        assert output.valid[b] = req_listed[output.vector][e] "element valid bit wrong";
        if output.valid[b] then
          assert output.data[b] = req_expect[output.vector][e] "drained data differs from its line";
        end;
        bitmap[output.vector][e] := false;
        undefine staging[output.vector][e];
      else
        assert !output.valid[b] "valid bit beyond the vector";
      end;
    end;
    req_groups_seen[output.vector] := req_groups_seen[output.vector] + 1;

    -- vector-done credit
    if output.group = NUM_GROUPS - 1 then
      assert req_vector[output.vector] = Q_CLOSED "vector-done credit for a vector not closed";
      vstate[output.vector] := V_FREE;
      listed[output.vector] := 0;
      written[output.vector] := 0;
      req_vector[output.vector] := Q_FREE;
      for x: elem_t do req_listed[output.vector][x] := false; end;
      undefine req_expect[output.vector];
      req_groups_seen[output.vector] := 0;
      for i: 0 .. NUM_VECTORS - 2 do
        if i + 1 < done_count then done_order[i] := done_order[i + 1]; else undefine done_order[i]; end;
      end;
      undefine done_order[NUM_VECTORS - 1];
      done_count := done_count - 1;
    end;
  end;

  -- output register takes the bitmap bits as it loads
  if out_load then
    output.full := true;
    output.vector := held.vector;
    output.group := held.group;
    for b: bank_t do
      e := elem_of(held.group, b);
      if e < NUM_ELEMS then
        output.valid[b] := bitmap[held.vector][e];
        if isundefined(held.data[b]) then undefine output.data[b]; else output.data[b] := held.data[b]; end;
      else
        output.valid[b] := false;
        undefine output.data[b];
      end;
    end;
  elsif accept then
    clear_entry(output);
  end;

  -- staging read into the held data
  if read_issue then
    held.full := true;
    held.vector := queue[0];
    held.group := read_group;
    for b: bank_t do
      e := elem_of(read_group, b);
      if e < NUM_ELEMS then
        if isundefined(staging[queue[0]][e]) then undefine held.data[b]; else held.data[b] := staging[queue[0]][e]; end;
      else
        undefine held.data[b];
      end;
    end;
    if read_group = NUM_GROUPS - 1 then
      read_group := 0;
      for i: 0 .. QUEUE_DEPTH - 2 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; else undefine queue[i]; end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    else
      read_group := read_group + 1;
    end;
  elsif out_load then
    clear_entry(held);
  end;

  -- staging write, written count, line-free credit
  write_done := false;
  if bank_write.full then
    write_vector := bank_write.vector;
    assert vstate[write_vector] = V_OPEN | vstate[write_vector] = V_CLOSED "write to a vector that is not collecting";
    for b: bank_t do
      if bank_write.grant[b].valid then
        assert !bitmap[write_vector][bank_write.grant[b].elem] "element written twice";
        bitmap[write_vector][bank_write.grant[b].elem] := true;
        staging[write_vector][bank_write.grant[b].elem] := bank_write.data;
        written[write_vector] := written[write_vector] + 1;
      end;
    end;
    if bank_write.last then
      assert req_line[bank_write.line] = R_BLOCK "line-free credit for a line not in flight";
      list_valid[bank_write.line] := false;
      undefine list_vector[bank_write.line];
      undefine list_records[bank_write.line];
      req_line[bank_write.line] := R_FREE;
      undefine req_line_vector[bank_write.line];
      undefine req_line_records[bank_write.line];
    end;
    write_done := true;
  end;

  -- bank write registers
  bank_write := pass;

  -- resolver pass: lowest pending record per bank
  if list_reg.full then
    pass.full := true;
    pass.line := list_reg.line;
    pass.vector := list_reg.vector;
    pass.data := list_reg.data;
    pass.last := last_pass;
    for b: bank_t do
      pass.grant[b].valid := false;
      undefine pass.grant[b].elem;
      for x: elem_t do
        if !pass.grant[b].valid & list_reg.pending[x] & x % NUM_BANKS = b then
          pass.grant[b].valid := true;
          pass.grant[b].elem := x;
        end;
      end;
      if pass.grant[b].valid then
        list_reg.pending[pass.grant[b].elem] := false;
      end;
    end;
    if last_pass then
      undefine list_reg;
      list_reg.full := false;
    end;
  else
    clear_pass(pass);
  end;

  -- list register
  if read_move then
    if read_stage.list_ok then
      list_reg.full := true;
      list_reg.line := read_stage.line;
      list_reg.data := read_stage.data;
      list_reg.vector := read_stage.vector;
      list_reg.pending := read_stage.records;
    else
      error "line without a valid list";
    end;
  end;

  -- list-store read and list-valid check
  if buffer_move then
    read_stage.full := true;
    read_stage.line := buffer[0].line;
    read_stage.data := buffer[0].data;
    read_stage.list_ok := list_valid[buffer[0].line];
    if list_valid[buffer[0].line] then
      read_stage.vector := list_vector[buffer[0].line];
      read_stage.records := list_records[buffer[0].line];
    else
      undefine read_stage.vector;
      undefine read_stage.records;
    end;
  elsif read_move then
    undefine read_stage;
    read_stage.full := false;
  end;

  -- list-store write and vector state
  list_done := false;
  if el_reg.full then
    list_vector_now := el_reg.vector;
    if !el_reg.empty then
      assert !list_valid[el_reg.line] "list for a line whose list is still valid";
      list_valid[el_reg.line] := true;
      list_vector[el_reg.line] := el_reg.vector;
      list_records[el_reg.line] := el_reg.records;
    end;
    assert vstate[list_vector_now] = V_FREE | vstate[list_vector_now] = V_OPEN "list for a closed or draining vector";
    if vstate[list_vector_now] = V_FREE then vstate[list_vector_now] := V_OPEN; end;
    listed[list_vector_now] := listed[list_vector_now] + popcount(el_reg.records);
    if el_reg.last then vstate[list_vector_now] := V_CLOSED; end;
    list_done := true;
  end;

  -- completions: the vector completed by a write goes first
  if write_done then
    if completes(write_vector) then push_complete(write_vector); end;
  end;
  if list_done then
    if completes(list_vector_now) then push_complete(list_vector_now); end;
  end;

  -- list port register
  el_reg := in_list;
  clear_list(in_list);

  -- line buffer
  if buffer_move then
    for i: 0 .. BUFFER_DEPTH - 2 do
      if i + 1 < buffer_count then buffer[i] := buffer[i + 1]; else undefine buffer[i]; end;
    end;
    undefine buffer[BUFFER_DEPTH - 1];
    buffer_count := buffer_count - 1;
  end;
  if in_line_valid then
    network[in_line.line] := false;
    if !flush then
      assert req_line[in_line.line] = R_NETWORK "line the request side did not issue";
      req_line[in_line.line] := R_BLOCK;
      assert buffer_count < BUFFER_DEPTH "line buffer overflow";
      buffer[buffer_count] := in_line;
      buffer_count := buffer_count + 1;
    end;
  end;
  in_line_valid := false;
  undefine in_line;

  -- flush ends on the registered lr_idle
  if lr_idle_q then flush := false; end;
  lr_idle_q := idle;
  lr_ready := flush | buffer_count < BUFFER_DEPTH;
  el_ready := !flush;
end;

-- one rule per combination of port inputs
-- a list and a line in one cycle only for the same line id
ruleset l: line_t; v: vector_t; m: mask_t; last: boolean; dr_ready: boolean do
  rule "list and its line"
    list_allowed(l, v, m) & lr_ready & (dr_ready | output.full)
  ==>
  begin
    offer_list(l, v, m, last);
    offer_line(l);
    clock(dr_ready);
  end;
end;

ruleset l: line_t; v: vector_t; m: mask_t; last: boolean; dr_ready: boolean do
  rule "list"
    list_allowed(l, v, m) & (dr_ready | output.full)
  ==>
  begin
    offer_list(l, v, m, last);
    clock(dr_ready);
  end;
end;

ruleset v: vector_t; line: line_t; dr_ready: boolean do
  rule "closing list and line"
    empty_allowed(v) & lr_ready & network[line] & (dr_ready | output.full)
  ==>
  begin
    offer_empty(v, true);
    offer_line(line);
    clock(dr_ready);
  end;
end;

ruleset v: vector_t; dr_ready: boolean do
  rule "closing list"
    empty_allowed(v) & (dr_ready | output.full)
  ==>
  begin
    offer_empty(v, true);
    clock(dr_ready);
  end;
end;

ruleset line: line_t; dr_ready: boolean do
  rule "line"
    lr_ready & network[line] & (dr_ready | output.full)
  ==>
  begin
    offer_line(line);
    clock(dr_ready);
  end;
end;

ruleset dr_ready: boolean do
  rule "idle inputs"
    dr_ready | output.full
  ==>
  begin
    clock(dr_ready);
  end;
end;

-- core reset with the request side; l2 keeps its responses
rule "core reset"
  resets_left > 0
==>
begin
  reset_block();
  flush := true;
  lr_ready := true;
  el_ready := false;
  resets_left := resets_left - 1;
end;

invariant "no list outlives its credit"
  forall l: line_t do list_valid[l] -> req_line[l] != R_FREE end;

invariant "written never passes listed"
  forall v: vector_t do written[v] <= listed[v] end;

invariant "flush ends with l2 empty"
  !flush -> forall l: line_t do network[l] -> req_line[l] = R_NETWORK end;

invariant "no closed vector left complete"
  forall v: vector_t do vstate[v] = V_CLOSED -> written[v] < listed[v] end;

invariant "every listed element has a line in flight"
  forall v: vector_t do forall e: elem_t do
    (req_listed[v][e] & !bitmap[v][e] & e / NUM_BANKS >= req_groups_seen[v]) ->
      exists l: line_t do req_line[l] != R_FREE & req_line_vector[l] = v & req_line_records[l][e] end
  end end;
