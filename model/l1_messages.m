-- one bank with one set of two ways; LINE_P lies on the page that the
-- shootdown removes, LINE_Q on a page outside the range and in another region

const
  LANES: 2;
  REQUESTS: 2;
  WAYS: 2;
  SECTORS: 2;
  OLT_ENTRIES: 3;
  LANE_DEPTH: 1;
  L2Q_DEPTH: 2;
  SDQ_DEPTH: 2;
  SHOOTDOWNS: 1;
  INVALIDATES: 1;
  REMAPPED_VALUE: 3;

  -- rule switches, true as the design has them
  LINK_TO_INSTALLER: true;
  DONE_WAITS_FOR_STORES: true;
  INVALIDATE_REMOVES_RIGHTS: true;

type
  lane_t: 0..LANES-1;
  id_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  order_t: 0..LANES*REQUESTS;
  line_t: enum { LINE_P, LINE_Q };
  sector_t: 0..SECTORS-1;
  way_t: scalarset(WAYS);
  index_t: scalarset(OLT_ENTRIES);
  value_t: 0..3;
  mapping_t: 0..1;

  request_t: record
    store: boolean;
    line: line_t;
    sector: sector_t;
    id: id_t;
  end;

  lane_state_t: record
    sent: count_t;
    ordered: count_t;
    waiting: array [id_t] of boolean;
    expect: array [id_t] of value_t;
  end;

  lane_buffer_t: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of request_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    sector_valid: array [sector_t] of boolean;
    mapping: mapping_t;
  end;

  olt_entry_t: record
    valid: boolean;
    primary: boolean;
    line: line_t;
    sector: sector_t;
    lane: lane_t;
    id: id_t;
    waiting: boolean;
    marked: boolean;
    install: boolean;
    way: way_t;
    arrived: array [sector_t] of boolean;
    link: index_t;
  end;

  l2_entry_t: record
    write: boolean;
    line: line_t;
    sector: sector_t;
    index: index_t;
    lane: lane_t;
    id: id_t;
    order: order_t;
    mapping: mapping_t;
  end;

  store_data_t: record
    lane: lane_t;
    id: id_t;
    value: value_t;
  end;

  beat_t: record
    pending: boolean;
    value: value_t;
  end;

  top_state_t: enum { TOP_IDLE, TOP_DRAIN, TOP_WAIT_DONE, TOP_WAIT_STORES };
  bank_sd_state_t: enum { BANK_IDLE, BANK_WAIT, BANK_RETIRE };
  sd_kind_t: enum { KIND_PORT, KIND_ALL };

var
  lane: array [lane_t] of lane_state_t;
  lane_buffer: array [lane_t] of lane_buffer_t;
  ports_open: boolean;

  tag: array [way_t] of tag_t;
  data: array [way_t] of array [sector_t] of value_t;
  summary: array [line_t] of boolean;
  olt: array [index_t] of olt_entry_t;
  l2q_count: 0..L2Q_DEPTH;
  l2q: array [0..L2Q_DEPTH-1] of l2_entry_t;
  sdq_count: 0..SDQ_DEPTH;
  sdq: array [0..SDQ_DEPTH-1] of store_data_t;
  bank_order: order_t;

  mapping: mapping_t;
  memory_p: array [mapping_t] of array [sector_t] of value_t;
  memory_q: array [sector_t] of value_t;
  l2_order: order_t;
  beat: array [index_t] of array [sector_t] of beat_t;

  spec: array [line_t] of array [sector_t] of value_t;

  top_state: top_state_t;
  bank_sd_state: bank_sd_state_t;
  sd_kind: sd_kind_t;
  initiator_waiting: boolean;
  shootdowns_left: 0..SHOOTDOWNS;
  invalidates_left: 0..INVALIDATES;
  finished: boolean;

function store_value(l: lane_t): value_t;
begin
  return l + 1;
end;

function in_range(ln: line_t): boolean;
begin
  return sd_kind = KIND_ALL | ln = LINE_P;
end;

function l2_value(ln: line_t; s: sector_t): value_t;
begin
  if ln = LINE_P then
    return memory_p[mapping][s];
  endif;
  return memory_q[s];
end;

function holds(w: way_t; ln: line_t): boolean;
begin
  return tag[w].valid & tag[w].line = ln;
end;

function cached(ln: line_t): boolean;
begin
  return exists w: way_t do holds(w, ln) endexists;
end;

function in_flight(w: way_t): boolean;
begin
  return tag[w].valid & exists s: sector_t do !tag[w].sector_valid[s] endexists;
end;

function installing(k: index_t): boolean;
begin
  return olt[k].valid & olt[k].primary & olt[k].install &
    exists s: sector_t do !olt[k].arrived[s] endexists;
end;

function head(l: lane_t): request_t;
begin
  return lane_buffer[l].entry[0];
end;

procedure clear_tag(w: way_t);
begin
  undefine tag[w];
  tag[w].valid := false;
  undefine data[w];
end;

procedure retire(k: index_t);
begin
  undefine olt[k];
  olt[k].valid := false;
end;

-- the response crossbar may reorder, so a response is checked as it leaves
-- the bank and the model keeps no response queue
procedure respond(l: lane_t; id: id_t; v: value_t);
begin
  assert lane[l].waiting[id] "response for a load that is not waiting";
  assert v = lane[l].expect[id] "load returned the wrong data";
  lane[l].waiting[id] := false;
  undefine lane[l].expect[id];
end;

-- the bank takes the head of lane l in grant order
procedure order(l: lane_t);
var r: request_t;
begin
  r := head(l);
  assert r.id = lane[l].ordered "lane requests reordered before the bank";
  lane[l].ordered := lane[l].ordered + 1;
  if !r.store then
    lane[l].expect[r.id] := spec[r.line][r.sector];
  endif;
  for k: 0..LANE_DEPTH-1 do
    if k + 1 < LANE_DEPTH then
      lane_buffer[l].entry[k] := lane_buffer[l].entry[k + 1];
    endif;
  endfor;
  undefine lane_buffer[l].entry[LANE_DEPTH - 1];
  lane_buffer[l].count := lane_buffer[l].count - 1;
end;

procedure push_l2(e: l2_entry_t);
begin
  l2q[l2q_count] := e;
  l2q_count := l2q_count + 1;
end;

-- lanes and hub

-- stores go to LINE_P only, which keeps the run under five minutes
ruleset l: lane_t; st: boolean; ln: line_t; s: sector_t do
  rule "lane sends a request"
    (st -> ln = LINE_P) &
    ports_open & lane[l].sent < REQUESTS & lane_buffer[l].count < LANE_DEPTH
  ==>
  var r: request_t;
  begin
    r.store := st;
    r.line := ln;
    r.sector := s;
    r.id := lane[l].sent;
    lane_buffer[l].entry[lane_buffer[l].count] := r;
    lane_buffer[l].count := lane_buffer[l].count + 1;
    if !st then
      lane[l].waiting[r.id] := true;
    endif;
    lane[l].sent := lane[l].sent + 1;
  end;
endruleset;

-- grant and lookup are one step, so the grant order is the bank order; a
-- request that lacks a resource stays in its lane buffer, which stands for
-- the pipeline's replay

ruleset l: lane_t do
  rule "load hits"
    lane_buffer[l].count > 0 & !lane_buffer[l].entry[0].store &
    exists w: way_t do holds(w, lane_buffer[l].entry[0].line) & tag[w].sector_valid[lane_buffer[l].entry[0].sector] endexists
  ==>
  var r: request_t;
  begin
    r := head(l);
    order(l);
    for w: way_t do
      if holds(w, r.line) then
        respond(l, r.id, data[w][r.sector]);
      endif;
    endfor;
  end;
endruleset;

-- the secondary entry links to a primary of its line; with the install
-- rule only the one that holds the install right qualifies
ruleset l: lane_t; i: index_t; p: index_t do
  rule "load misses on a line in flight"
    lane_buffer[l].count > 0 & !lane_buffer[l].entry[0].store & !olt[i].valid &
    exists w: way_t do holds(w, lane_buffer[l].entry[0].line) & !tag[w].sector_valid[lane_buffer[l].entry[0].sector] endexists &
    olt[p].valid & olt[p].primary & olt[p].line = lane_buffer[l].entry[0].line &
    (LINK_TO_INSTALLER -> (olt[p].install & holds(olt[p].way, lane_buffer[l].entry[0].line)))
  ==>
  var r: request_t;
  begin
    r := head(l);
    assert !olt[p].arrived[r.sector] "secondary miss after its beat has passed";
    order(l);
    undefine olt[i];
    olt[i].valid := true;
    olt[i].primary := false;
    olt[i].line := r.line;
    olt[i].sector := r.sector;
    olt[i].lane := l;
    olt[i].id := r.id;
    olt[i].waiting := true;
    olt[i].marked := false;
    olt[i].install := false;
    olt[i].link := p;
  end;
endruleset;

-- any invalid way, else any way not in flight, may be the victim; this
-- covers the invalid-first and tree-PLRU choice
ruleset l: lane_t; w: way_t; i: index_t do
  rule "load misses"
    lane_buffer[l].count > 0 & !lane_buffer[l].entry[0].store & !cached(lane_buffer[l].entry[0].line) &
    !olt[i].valid & l2q_count < L2Q_DEPTH &
    (!tag[w].valid | (!in_flight(w) & forall v: way_t do tag[v].valid endforall))
  ==>
  var
    r: request_t;
    e: l2_entry_t;
  begin
    r := head(l);
    order(l);
    clear_tag(w);
    tag[w].valid := true;
    tag[w].line := r.line;
    for s: sector_t do
      tag[w].sector_valid[s] := false;
    endfor;
    tag[w].mapping := mapping;
    summary[r.line] := true;

    undefine olt[i];
    olt[i].valid := true;
    olt[i].primary := true;
    olt[i].line := r.line;
    olt[i].sector := r.sector;
    olt[i].lane := l;
    olt[i].id := r.id;
    olt[i].waiting := true;
    olt[i].marked := false;
    olt[i].install := true;
    olt[i].way := w;
    for s: sector_t do
      olt[i].arrived[s] := false;
    endfor;

    undefine e;
    e.write := false;
    e.line := r.line;
    e.sector := r.sector;
    e.index := i;
    push_l2(e);
  end;
endruleset;

-- a store evicts on a hit, takes every install right of its line and
-- writes through in order with the misses
ruleset l: lane_t do
  rule "store"
    lane_buffer[l].count > 0 & lane_buffer[l].entry[0].store &
    l2q_count < L2Q_DEPTH & sdq_count < SDQ_DEPTH
  ==>
  var
    r: request_t;
    e: l2_entry_t;
  begin
    r := head(l);
    order(l);
    for w: way_t do
      if holds(w, r.line) then
        clear_tag(w);
        for k: index_t do
          if olt[k].valid & olt[k].line = r.line then
            olt[k].install := false;
          endif;
        endfor;
      endif;
    endfor;

    sdq[sdq_count].lane := l;
    sdq[sdq_count].id := r.id;
    sdq[sdq_count].value := store_value(l);
    sdq_count := sdq_count + 1;

    undefine e;
    e.write := true;
    e.line := r.line;
    e.sector := r.sector;
    e.lane := l;
    e.id := r.id;
    e.order := bank_order;
    e.mapping := mapping;
    push_l2(e);
    bank_order := bank_order + 1;
    spec[r.line][r.sector] := store_value(l);
  end;
endruleset;

-- L2 takes requests in order, applies a write-through when it takes it,
-- and returns the beats of its line requests in any order

rule "L2 takes a request"
  l2q_count > 0
==>
var
  e: l2_entry_t;
  d: store_data_t;
begin
  e := l2q[0];
  for k: 0..L2Q_DEPTH-1 do
    if k + 1 < L2Q_DEPTH then
      l2q[k] := l2q[k + 1];
    endif;
  endfor;
  undefine l2q[L2Q_DEPTH - 1];
  l2q_count := l2q_count - 1;

  if e.write then
    assert sdq_count > 0 "write-through without store data";
    d := sdq[0];
    for k: 0..SDQ_DEPTH-1 do
      if k + 1 < SDQ_DEPTH then
        sdq[k] := sdq[k + 1];
      endif;
    endfor;
    undefine sdq[SDQ_DEPTH - 1];
    sdq_count := sdq_count - 1;
    assert d.lane = e.lane & d.id = e.id "store data paired with another write-through";
    assert e.order = l2_order "write-throughs out of bank order at L2";
    l2_order := l2_order + 1;
    if e.line = LINE_P then
      assert e.mapping = mapping "write-through reached L2 after its mapping was removed";
      memory_p[mapping][e.sector] := d.value;
    else
      memory_q[e.sector] := d.value;
    endif;
  else
    for s: sector_t do
      assert !beat[e.index][s].pending "line request for an index with beats pending";
      beat[e.index][s].pending := true;
      beat[e.index][s].value := l2_value(e.line, s);
    endfor;
  endif;
end;

-- at this level no lookup can join a beat while the fill buffer answers,
-- so the model answers every waiting load of the sector as the beat arrives
ruleset i: index_t; s: sector_t do
  rule "bank takes a fill beat"
    beat[i][s].pending
  ==>
  var
    w: way_t;
    v: value_t;
  begin
    assert olt[i].valid & olt[i].primary "fill beat for an index without a primary entry";
    assert !olt[i].arrived[s] "second fill beat for one sector";
    v := beat[i][s].value;
    olt[i].arrived[s] := true;
    if olt[i].install then
      w := olt[i].way;
      assert holds(w, olt[i].line) "install right on a way that holds another line";
      tag[w].sector_valid := olt[i].arrived;
      data[w][s] := v;
    endif;

    for k: index_t do
      if olt[k].valid & olt[k].waiting & olt[k].sector = s &
         (k = i | (!olt[k].primary & olt[k].link = i)) then
        respond(olt[k].lane, olt[k].id, v);
        olt[k].waiting := false;
        if !olt[k].primary then
          retire(k);
        endif;
      endif;
    endfor;
    if forall t: sector_t do olt[i].arrived[t] endforall then
      assert forall k: index_t do !(olt[k].valid & !olt[k].primary & olt[k].link = i) endforall
        "secondary miss left waiting when its primary retired";
      retire(i);
    endif;

    beat[i][s].pending := false;
    undefine beat[i][s].value;
  end;
endruleset;

-- shootdown initiator, invalidate-all from the APB side, shootdown control

rule "initiator sends a shootdown"
  top_state = TOP_IDLE & !initiator_waiting & shootdowns_left > 0
==>
begin
  shootdowns_left := shootdowns_left - 1;
  initiator_waiting := true;
  sd_kind := KIND_PORT;
  ports_open := false;
  top_state := TOP_DRAIN;
end;

rule "software writes invalidate all"
  top_state = TOP_IDLE & invalidates_left > 0
==>
begin
  invalidates_left := invalidates_left - 1;
  sd_kind := KIND_ALL;
  ports_open := false;
  top_state := TOP_DRAIN;
end;

rule "top sends the range to the bank"
  top_state = TOP_DRAIN &
  forall l: lane_t do lane_buffer[l].count = 0 endforall
==>
begin
  assert bank_sd_state = BANK_IDLE "shootdown reached a bank that is busy with one";
  bank_sd_state := BANK_WAIT;
  top_state := TOP_WAIT_DONE;
end;

rule "bank marks the table and sweeps the set"
  bank_sd_state = BANK_WAIT
==>
begin
  if sd_kind = KIND_PORT | INVALIDATE_REMOVES_RIGHTS then
    for k: index_t do
      if olt[k].valid & in_range(olt[k].line) then
        olt[k].marked := true;
        olt[k].install := false;
      endif;
    endfor;
  endif;

  if exists ln: line_t do summary[ln] & in_range(ln) endexists then
    for w: way_t do
      if tag[w].valid then
        if in_range(tag[w].line) then
          clear_tag(w);
        endif;
      endif;
    endfor;
    for ln: line_t do
      summary[ln] := cached(ln);
    endfor;
  endif;
  bank_sd_state := BANK_RETIRE;
end;

rule "bank sends sd_done"
  bank_sd_state = BANK_RETIRE &
  forall k: index_t do !(olt[k].valid & olt[k].marked) endforall &
  (DONE_WAITS_FOR_STORES -> l2q_count = 0)
==>
begin
  assert top_state = TOP_WAIT_DONE "sd_done while the top waits for none";
  bank_sd_state := BANK_IDLE;
  top_state := TOP_WAIT_STORES;
end;

-- the initiator remaps in the step that delivers sd_ack, so no request of
-- the range can reach L2 between the acknowledge and the remap
rule "top acknowledges"
  top_state = TOP_WAIT_STORES &
  (DONE_WAITS_FOR_STORES -> (l2q_count = 0 & sdq_count = 0))
==>
begin
  if sd_kind = KIND_PORT then
    assert initiator_waiting "sd_ack without a shootdown";
    initiator_waiting := false;
    mapping := 1;
    spec[LINE_P] := memory_p[1];
  else
    assert forall w: way_t do !tag[w].valid endforall "line valid after invalidate all";
  endif;
  ports_open := true;
  top_state := TOP_IDLE;
end;

startstate "reset"
begin
  undefine lane;
  undefine lane_buffer;
  for l: lane_t do
    lane[l].sent := 0;
    lane[l].ordered := 0;
    for id: id_t do
      lane[l].waiting[id] := false;
    endfor;
    lane_buffer[l].count := 0;
  endfor;
  ports_open := true;

  for w: way_t do
    clear_tag(w);
  endfor;
  for ln: line_t do
    summary[ln] := false;
  endfor;
  for k: index_t do
    retire(k);
    for s: sector_t do
      beat[k][s].pending := false;
      undefine beat[k][s].value;
    endfor;
  endfor;
  l2q_count := 0;
  undefine l2q;
  sdq_count := 0;
  undefine sdq;
  bank_order := 0;

  mapping := 0;
  for s: sector_t do
    memory_p[0][s] := 0;
    memory_p[1][s] := REMAPPED_VALUE;
    memory_q[s] := 0;
    spec[LINE_P][s] := 0;
    spec[LINE_Q][s] := 0;
  endfor;
  l2_order := 0;

  top_state := TOP_IDLE;
  bank_sd_state := BANK_IDLE;
  sd_kind := KIND_PORT;
  initiator_waiting := false;
  shootdowns_left := SHOOTDOWNS;
  invalidates_left := INVALIDATES;
  finished := false;
end;

invariant "summary bit missing for a valid line"
  forall w: way_t do tag[w].valid -> summary[tag[w].line] endforall;

invariant "valid line from a removed mapping"
  forall w: way_t do holds(w, LINE_P) -> tag[w].mapping = mapping endforall;

invariant "two fills hold the install right for one way"
  forall j: index_t do forall k: index_t do
    (j != k & installing(j) & installing(k)) -> olt[j].way != olt[k].way
  endforall endforall;

invariant "install right on a way that holds another line"
  forall k: index_t do installing(k) -> holds(olt[k].way, olt[k].line) endforall;

function quiet(): boolean;
begin
  return l2q_count = 0 & sdq_count = 0 & 
    top_state = TOP_IDLE & bank_sd_state = BANK_IDLE &
    (forall l: lane_t do lane_buffer[l].count = 0 &
       forall id: id_t do !lane[l].waiting[id] endforall endforall) &
    (forall k: index_t do !olt[k].valid endforall);
end;

-- every rule makes progress from a finite supply of requests and
-- shootdowns, so a state with nothing but stuttering left is a deadlock;
-- this rule keeps the finished states out of that
rule "all work done"
  quiet()
==>
begin
  finished := !finished;
end;
