-- one bank, cycle by cycle, from the input queue to the return register;
-- TAG_A lines lie on the page that the shootdown removes, and set 1 holds
-- TAG_A lines only

const
  SETS: 2;
  WAYS: 2;
  SECTORS: 2;
  OLT_ENTRIES: 2;
  IQ_DEPTH: 3;
  L2Q_DEPTH: 2;
  SDQ_DEPTH: 2;
  FQ_DEPTH: 1;
  RET_DEPTH: 2;
  REQUESTS: 4;
  MAINTENANCE: 1;
  STALL_LIMIT: 6;
  REMAPPED_VALUE: 2;

  -- rule switches; all but the last as the design has them, and the last
  -- is the change that the livelock calls for
  TAG_WRITE_REPLAY: true;
  FULL_SQUASH: true;
  SAME_SET_FILL_HOLD: true;
  FILL_BUFFER_WAITS: true;
  HOLD_AFTER_SQUASH: true;
  FILL_KEEPS_SLOT: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  sector_t: 0..SECTORS-1;
  index_t: 0..OLT_ENTRIES-1;
  tag_t: enum { TAG_A, TAG_B };
  value_t: 0..2;
  seq_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  pos_t: 0..IQ_DEPTH-1;
  epoch_t: 0..1;

  request_t: record
    store: boolean;
    set: set_t;
    tag: tag_t;
    sector: sector_t;
    seq: seq_t;
    expect: value_t;
    issued: boolean;
  end;

  tag_entry_t: record
    valid: boolean;
    tag: tag_t;
    sector_valid: array [sector_t] of boolean;
    epoch: epoch_t;
  end;

  olt_entry_t: record
    valid: boolean;
    primary: boolean;
    set: set_t;
    tag: tag_t;
    sector: sector_t;
    expect: value_t;
    waiting: boolean;
    marked: boolean;
    install: boolean;
    way: way_t;
    arrived: array [sector_t] of boolean;
    link: index_t;
  end;

  op_t: enum { OP_NONE, OP_REQUEST, OP_FILL, OP_ANSWER, OP_SWEEP_READ, OP_SWEEP_WRITE };

  -- op in its decision cycle, issued in the previous cycle
  decide_t: record
    op: op_t;
    pos: pos_t;
    set: set_t;
    way: way_t;
    sector: sector_t;
    value: value_t;
    install: boolean;
    expect: value_t;
  end;

  late_op_t: enum { LATE_NONE, LATE_RETURN, LATE_ALLOCATE, LATE_EVICT };

  -- op in its return cycle
  late_t: record
    op: late_op_t;
    request: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
    value: value_t;
    expect: value_t;
  end;

  l2_entry_t: record
    write: boolean;
    set: set_t;
    tag: tag_t;
    sector: sector_t;
    index: index_t;
    seq: seq_t;
  end;

  beat_t: record
    index: index_t;
    sector: sector_t;
    value: value_t;
  end;

  fill_buffer_t: record
    full: boolean;
    index: index_t;
    sector: sector_t;
    value: value_t;
  end;

  sd_state_t: enum { SD_IDLE, SD_WAIT, SD_SWEEP, SD_RETIRE };

  -- ways to write invalid and the rebuilt summary of the set last read, held
  -- when a fill beat takes the slot before the write-back
  sweep_write_t: record
    valid: boolean;
    set: set_t;
    kill: array [way_t] of boolean;
    summary: array [tag_t] of boolean;
  end;

var
  iq_count: 0..IQ_DEPTH;
  iq: array [pos_t] of request_t;
  granted: count_t;
  committed: count_t;

  decide: decide_t;
  late: late_t;
  last_request_valid: boolean;
  last_request_set: set_t;

  tags: array [set_t] of array [way_t] of tag_entry_t;
  data: array [set_t] of array [way_t] of array [sector_t] of value_t;
  plru: array [set_t] of way_t;
  summary: array [set_t] of array [tag_t] of boolean;
  olt: array [index_t] of olt_entry_t;
  fq_count: 0..FQ_DEPTH;
  fq: array [0..FQ_DEPTH-1] of beat_t;
  fill_buffer: fill_buffer_t;
  ret_free: 0..RET_DEPTH;
  ret_held: 0..RET_DEPTH;

  l2q_count: 0..L2Q_DEPTH;
  l2q: array [0..L2Q_DEPTH-1] of l2_entry_t;
  sdq_count: 0..SDQ_DEPTH;
  sdq: array [0..SDQ_DEPTH-1] of seq_t;
  memory: array [set_t] of array [tag_t] of array [sector_t] of value_t;
  pending: array [index_t] of array [sector_t] of boolean;
  pending_value: array [index_t] of array [sector_t] of value_t;
  read_count: 0..OLT_ENTRIES;
  read_order: array [0..OLT_ENTRIES-1] of index_t;

  spec: array [set_t] of array [tag_t] of array [sector_t] of value_t;
  epoch: epoch_t;

  sd_state: sd_state_t;
  sd_all: boolean;
  sweep_next: 0..SETS;
  sweep_write: sweep_write_t;
  maintenance_left: 0..MAINTENANCE;

  stall: 0..STALL_LIMIT;

function in_range(t: tag_t): boolean;
begin
  return sd_all | t = TAG_A;
end;

function hit_way(s: set_t; t: tag_t): 0..WAYS;
begin
  for w: way_t do
    if tags[s][w].valid & tags[s][w].tag = t then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function in_flight(s: set_t; w: way_t): boolean;
begin
  return tags[s][w].valid & exists x: sector_t do !tags[s][w].sector_valid[x] endexists;
end;

function free_entry(): 0..OLT_ENTRIES;
begin
  for k: index_t do
    if !olt[k].valid then
      return k;
    endif;
  endfor;
  return OLT_ENTRIES;
end;

-- the primary of a waiting entry
function owner(k: index_t): index_t;
begin
  if olt[k].primary then
    return k;
  endif;
  return olt[k].link;
end;

function waits_on(k: index_t; p: index_t; x: sector_t): boolean;
begin
  return olt[k].valid & olt[k].waiting & olt[k].sector = x & owner(k) = p;
end;

function waiter(p: index_t; x: sector_t): 0..OLT_ENTRIES;
begin
  for k: index_t do
    if waits_on(k, p, x) then
      return k;
    endif;
  endfor;
  return OLT_ENTRIES;
end;

function next_sweep_set(from: 0..SETS): 0..SETS;
var m: 0..SETS;
begin
  m := from;
  while m < SETS do
    if exists t: tag_t do summary[m][t] & in_range(t) endexists then
      return m;
    endif;
    m := m + 1;
  endwhile;
  return SETS;
end;

function quiet(): boolean;
begin
  return iq_count = 0 & decide.op = OP_NONE & late.op = LATE_NONE & fq_count = 0 &
    !fill_buffer.full & l2q_count = 0 & read_count = 0 & sd_state = SD_IDLE &
    forall k: index_t do !olt[k].valid endforall;
end;

procedure clear_way(s: set_t; w: way_t);
begin
  undefine tags[s][w];
  tags[s][w].valid := false;
  undefine data[s][w];
end;

procedure retire(k: index_t);
begin
  undefine olt[k];
  olt[k].valid := false;
end;

procedure push_l2(e: l2_entry_t);
begin
  l2q[l2q_count] := e;
  l2q_count := l2q_count + 1;
end;

procedure remove_request(p: pos_t);
begin
  for k: pos_t do
    if k >= p & k + 1 < IQ_DEPTH then
      iq[k] := iq[k + 1];
    endif;
  endfor;
  undefine iq[IQ_DEPTH - 1];
  iq_count := iq_count - 1;
end;

procedure return_data(v: value_t; e: value_t);
begin
  assert v = e "load returned data other than the specification's";
  ret_held := ret_held + 1;
end;

-- input kinds of one cycle: nothing, a granted request, or a shootdown
--   1 to 5  load: set 0 TAG_A sector 0, set 0 TAG_A sector 1, set 0 TAG_B
--           sector 0, set 1 TAG_A sector 0, set 1 TAG_A sector 1
--   6, 7    store: set 0 TAG_A sector 0, set 1 TAG_A sector 0
--   8, 9    shootdown of the TAG_A page, invalidate all
-- no request arrives during a sweep, so there kind 1 instead lets a waiting
-- fill beat take the slot before the next sweep step
ruleset input: 0..9; take: boolean; deliver: 0..SECTORS; credit: boolean do
rule "clock"
  (sd_state != SD_SWEEP & input >= 1 & input <= 7 ->
    (granted < REQUESTS & iq_count < IQ_DEPTH & sd_state = SD_IDLE & (input >= 6 -> sdq_count < SDQ_DEPTH))) &
  (sd_state = SD_SWEEP & input >= 1 -> (input = 1 & fq_count > 0 & !fill_buffer.full)) &
  (input >= 8 -> (sd_state = SD_IDLE & maintenance_left > 0)) &
  (take -> l2q_count > 0) &
  (deliver < SECTORS -> (read_count > 0 & fq_count < FQ_DEPTH & pending[read_order[0]][deliver])) &
  (credit -> ret_held > 0)
==>
var
  cooperative: boolean;
  progress: boolean;
  port_uses: 0..3;
  replay: boolean;
  r: request_t;
  w: 0..WAYS;
  victim: 0..WAYS;
  k: 0..OLT_ENTRIES;
  p: 0..OLT_ENTRIES;
  e: l2_entry_t;
  next_decide: decide_t;
  next_late: late_t;
  issue: op_t;
  issue_pos: pos_t;
  fill_held: boolean;
  fill: beat_t;
  fill_install: boolean;
  answer: 0..OLT_ENTRIES;
  waiters: 0..OLT_ENTRIES;
  leave: boolean;
  squashed: boolean;
  squashed_set: set_t;
  granting: boolean;
  fill_first: boolean;
begin
  granting := sd_state = SD_IDLE & input >= 1 & input <= 7;
  fill_first := sd_state = SD_SWEEP & input = 1;
  cooperative := (take | l2q_count = 0) & (credit | ret_held = 0) &
    (deliver < SECTORS | !(read_count > 0 & fq_count < FQ_DEPTH));
  progress := false;
  undefine next_decide;
  next_decide.op := OP_NONE;
  undefine next_late;
  next_late.op := LATE_NONE;

  -- issue choice, from the state at the start of the cycle
  issue := OP_NONE;
  fill_held := false;
  answer := OLT_ENTRIES;
  if !(late.op = LATE_ALLOCATE | late.op = LATE_EVICT) then
    -- a fill beat may be issued between sweep steps
    if (decide.op = OP_SWEEP_READ | sweep_write.valid) & !fill_first then
      issue := OP_SWEEP_WRITE;
    elsif sd_state = SD_SWEEP & !sweep_write.valid & decide.op != OP_SWEEP_READ &
          next_sweep_set(sweep_next) < SETS & !fill_first then
      issue := OP_SWEEP_READ;
    else
      if fill_buffer.full & ret_free > 0 then
        answer := waiter(fill_buffer.index, fill_buffer.sector);
      endif;
      if answer < OLT_ENTRIES then
        issue := OP_ANSWER;
      elsif fq_count > 0 & !fill_buffer.full then
        if SAME_SET_FILL_HOLD & last_request_valid & last_request_set = olt[fq[0].index].set then
          fill_held := true;
        else
          issue := OP_FILL;
          fill := fq[0];
          fill_install := olt[fill.index].install;
        endif;
      endif;
      if issue = OP_NONE & !(fill_held & FILL_KEEPS_SLOT) then
        for q: pos_t do
          if issue = OP_NONE & q < iq_count then
            if !iq[q].issued then
              issue_pos := q;
              issue := OP_REQUEST;
            endif;
          endif;
        endfor;
        -- a load needs a return credit, and nothing passes it
        if issue = OP_REQUEST then
          if !iq[issue_pos].store & ret_free = 0 then
            issue := OP_NONE;
          endif;
        endif;
      endif;
    endif;
  endif;

  leave := false;
  if fill_buffer.full then
    waiters := 0;
    for j: index_t do
      if waits_on(j, fill_buffer.index, fill_buffer.sector) then
        waiters := waiters + 1;
      endif;
    endfor;
    leave := waiters = 0 | (waiters = 1 & issue = OP_ANSWER) | (!FILL_BUFFER_WAITS & issue = OP_ANSWER);
  endif;

  -- tag port: at most one read or write at the edge that ends this cycle
  port_uses := 0;
  if late.op = LATE_ALLOCATE | late.op = LATE_EVICT then
    port_uses := port_uses + 1;
  endif;
  if issue = OP_REQUEST | issue = OP_SWEEP_READ | issue = OP_SWEEP_WRITE |
     (issue = OP_FILL & fill_install) then
    port_uses := port_uses + 1;
  endif;
  assert port_uses <= 1 "tag port used twice at one edge";

  -- decision stage; the tags read here are those latched at the last edge
  replay := false;
  squashed := false;
  if decide.op = OP_REQUEST then
    r := iq[decide.pos];
    w := hit_way(r.set, r.tag);
    k := free_entry();

    if TAG_WRITE_REPLAY & (late.op = LATE_ALLOCATE | late.op = LATE_EVICT) & late.set = r.set then
      replay := true;

    elsif !r.store & w < WAYS then
      if tags[r.set][w].sector_valid[r.sector] then
        next_late.op := LATE_RETURN;
        next_late.request := true;
        next_late.value := data[r.set][w][r.sector];
        next_late.expect := r.expect;
        plru[r.set] := 1 - w;
      elsif k = OLT_ENTRIES then
        replay := true;
      else
        p := OLT_ENTRIES;
        for j: index_t do
          if olt[j].valid & olt[j].primary & olt[j].install & olt[j].set = r.set & olt[j].way = w &
             exists x: sector_t do !olt[j].arrived[x] endexists then
            p := j;
          endif;
        endfor;
        assert p < OLT_ENTRIES "line in flight without its primary entry";
        undefine olt[k];
        olt[k].valid := true;
        olt[k].primary := false;
        olt[k].set := r.set;
        olt[k].tag := r.tag;
        olt[k].sector := r.sector;
        olt[k].expect := r.expect;
        olt[k].waiting := true;
        olt[k].marked := false;
        olt[k].install := false;
        olt[k].link := p;
        ret_free := ret_free + 1;
      endif;

    elsif !r.store then
      victim := WAYS;
      for v: way_t do
        if victim = WAYS & !tags[r.set][v].valid then
          victim := v;
        endif;
      endfor;
      if victim = WAYS & !in_flight(r.set, plru[r.set]) then
        victim := plru[r.set];
      endif;
      for v: way_t do
        if victim = WAYS & !in_flight(r.set, v) then
          victim := v;
        endif;
      endfor;
      if victim = WAYS | k = OLT_ENTRIES | l2q_count = L2Q_DEPTH then
        replay := true;
      else
        next_late.op := LATE_ALLOCATE;
        next_late.request := true;
        next_late.set := r.set;
        next_late.way := victim;
        next_late.tag := r.tag;
        plru[r.set] := 1 - victim;
        summary[r.set][r.tag] := true;
        undefine olt[k];
        olt[k].valid := true;
        olt[k].primary := true;
        olt[k].set := r.set;
        olt[k].tag := r.tag;
        olt[k].sector := r.sector;
        olt[k].expect := r.expect;
        olt[k].waiting := true;
        olt[k].marked := false;
        olt[k].install := true;
        olt[k].way := victim;
        for x: sector_t do
          olt[k].arrived[x] := false;
        endfor;
        undefine e;
        e.write := false;
        e.set := r.set;
        e.tag := r.tag;
        e.index := k;
        push_l2(e);
        ret_free := ret_free + 1;
      endif;

    else
      if l2q_count = L2Q_DEPTH then
        replay := true;
      else
        if w < WAYS then
          next_late.op := LATE_EVICT;
          next_late.request := true;
          next_late.set := r.set;
          next_late.way := w;
          for j: index_t do
            if olt[j].valid & olt[j].set = r.set & olt[j].tag = r.tag then
              olt[j].install := false;
            endif;
          endfor;
        endif;
        undefine e;
        e.write := true;
        e.set := r.set;
        e.tag := r.tag;
        e.sector := r.sector;
        e.seq := r.seq;
        push_l2(e);
      endif;
    endif;

    if replay then
      if !r.store then
        ret_free := ret_free + 1;
      endif;
      iq[decide.pos].issued := false;
      if issue = OP_REQUEST then
        if FULL_SQUASH | iq[issue_pos].set = r.set then
          squashed := true;
          squashed_set := iq[issue_pos].set;
          issue := OP_NONE;
        endif;
      endif;
    else
      assert r.seq = committed "request took effect out of grant order";
      committed := committed + 1;
      remove_request(decide.pos);
      if issue = OP_REQUEST & issue_pos > decide.pos then
        issue_pos := issue_pos - 1;
      endif;
      progress := true;
    endif;

  elsif decide.op = OP_FILL then
    if decide.install then
      data[decide.set][decide.way][decide.sector] := decide.value;
    endif;

  elsif decide.op = OP_ANSWER then
    next_late.op := LATE_RETURN;
    next_late.request := false;
    next_late.value := decide.value;
    next_late.expect := decide.expect;

  elsif decide.op = OP_SWEEP_READ then
    sweep_write.valid := true;
    sweep_write.set := decide.set;
    for t: tag_t do
      sweep_write.summary[t] := false;
    endfor;
    for v: way_t do
      sweep_write.kill[v] := false;
      if tags[decide.set][v].valid then
        if in_range(tags[decide.set][v].tag) then
          sweep_write.kill[v] := true;
        else
          sweep_write.summary[tags[decide.set][v].tag] := true;
        endif;
      endif;
    endfor;
  endif;

  -- return stage: return register, and the tag write of a miss or store hit
  if late.op = LATE_RETURN then
    return_data(late.value, late.expect);
    progress := true;
  elsif late.op = LATE_ALLOCATE then
    clear_way(late.set, late.way);
    tags[late.set][late.way].valid := true;
    tags[late.set][late.way].tag := late.tag;
    for x: sector_t do
      tags[late.set][late.way].sector_valid[x] := false;
    endfor;
    tags[late.set][late.way].epoch := epoch;
  elsif late.op = LATE_EVICT then
    clear_way(late.set, late.way);
  endif;

  -- issue stage
  last_request_valid := false;
  undefine last_request_set;
  if squashed & HOLD_AFTER_SQUASH then
    last_request_valid := true;
    last_request_set := squashed_set;
  endif;

  if issue = OP_SWEEP_READ then
    next_decide.op := OP_SWEEP_READ;
    next_decide.set := next_sweep_set(sweep_next);
    sweep_next := next_decide.set + 1;
    progress := true;

  elsif issue = OP_SWEEP_WRITE then
    for v: way_t do
      if sweep_write.kill[v] then
        clear_way(sweep_write.set, v);
      endif;
    endfor;
    summary[sweep_write.set] := sweep_write.summary;
    undefine sweep_write;
    sweep_write.valid := false;
    progress := true;

  elsif issue = OP_ANSWER then
    next_decide.op := OP_ANSWER;
    next_decide.value := fill_buffer.value;
    next_decide.expect := olt[answer].expect;
    ret_free := ret_free - 1;
    olt[answer].waiting := false;
    if !olt[answer].primary then
      retire(answer);
    endif;
    progress := true;

  elsif issue = OP_FILL then
    for q: 0..FQ_DEPTH-1 do
      if q + 1 < FQ_DEPTH then
        fq[q] := fq[q + 1];
      endif;
    endfor;
    undefine fq[FQ_DEPTH - 1];
    fq_count := fq_count - 1;
    assert olt[fill.index].valid & olt[fill.index].primary "fill beat for an index without a primary entry";
    assert !olt[fill.index].arrived[fill.sector] "second fill beat for one sector";
    olt[fill.index].arrived[fill.sector] := true;
    next_decide.op := OP_FILL;
    next_decide.set := olt[fill.index].set;
    next_decide.sector := fill.sector;
    next_decide.value := fill.value;
    next_decide.install := fill_install;
    if fill_install then
      next_decide.way := olt[fill.index].way;
      assert tags[olt[fill.index].set][olt[fill.index].way].valid &
        tags[olt[fill.index].set][olt[fill.index].way].tag = olt[fill.index].tag
        "install right on a way that holds another line";
      tags[olt[fill.index].set][olt[fill.index].way].sector_valid := olt[fill.index].arrived;
    endif;
    fill_buffer.full := true;
    fill_buffer.index := fill.index;
    fill_buffer.sector := fill.sector;
    fill_buffer.value := fill.value;
    progress := true;

  elsif issue = OP_REQUEST then
    next_decide.op := OP_REQUEST;
    next_decide.pos := issue_pos;
    iq[issue_pos].issued := true;
    if !iq[issue_pos].store then
      ret_free := ret_free - 1;
    endif;
    last_request_valid := true;
    last_request_set := iq[issue_pos].set;
  endif;

  -- fill buffer leaves once no load waits on its beat
  if leave then
    p := fill_buffer.index;
    undefine fill_buffer;
    fill_buffer.full := false;
    if forall x: sector_t do olt[p].arrived[x] endforall then
      assert !olt[p].waiting "primary retired before its load was answered";
      retire(p);
    endif;
    progress := true;
  endif;

  decide := next_decide;
  late := next_late;

  -- L2, the fill port and the response partition
  if take then
    e := l2q[0];
    for q: 0..L2Q_DEPTH-1 do
      if q + 1 < L2Q_DEPTH then
        l2q[q] := l2q[q + 1];
      endif;
    endfor;
    undefine l2q[L2Q_DEPTH - 1];
    l2q_count := l2q_count - 1;
    if e.write then
      assert sdq_count > 0 "write-through without store data";
      assert sdq[0] = e.seq "store data paired with another write-through";
      for q: 0..SDQ_DEPTH-1 do
        if q + 1 < sdq_count then
          sdq[q] := sdq[q + 1];
        endif;
      endfor;
      undefine sdq[SDQ_DEPTH - 1];
      sdq_count := sdq_count - 1;
      memory[e.set][e.tag][e.sector] := 1;
    else
      for x: sector_t do
        pending[e.index][x] := true;
        pending_value[e.index][x] := memory[e.set][e.tag][x];
      endfor;
      read_order[read_count] := e.index;
      read_count := read_count + 1;
    endif;
    progress := true;
  endif;

  if deliver < SECTORS then
    p := read_order[0];
    fq[fq_count].index := p;
    fq[fq_count].sector := deliver;
    fq[fq_count].value := pending_value[p][deliver];
    fq_count := fq_count + 1;
    pending[p][deliver] := false;
    undefine pending_value[p][deliver];
    if forall x: sector_t do !pending[p][x] endforall then
      for q: 0..OLT_ENTRIES-1 do
        if q + 1 < read_count then
          read_order[q] := read_order[q + 1];
        endif;
      endfor;
      read_count := read_count - 1;
      undefine read_order[read_count];
    endif;
    progress := true;
  endif;

  if credit then
    ret_held := ret_held - 1;
    ret_free := ret_free + 1;
  endif;

  -- grant from the hub; the specification's value is fixed in grant order
  if granting then
    undefine r;
    r.store := input >= 6;
    r.set := (input = 4 | input = 5 | input = 7) ? 1 : 0;
    r.tag := input = 3 ? TAG_B : TAG_A;
    r.sector := (input = 2 | input = 5) ? 1 : 0;
    r.seq := granted;
    r.issued := false;
    if r.store then
      spec[r.set][r.tag][r.sector] := 1;
      sdq[sdq_count] := granted;
      sdq_count := sdq_count + 1;
    else
      r.expect := spec[r.set][r.tag][r.sector];
    endif;
    iq[iq_count] := r;
    iq_count := iq_count + 1;
    granted := granted + 1;
  endif;

  -- shootdown, seen after this edge
  if sd_state = SD_RETIRE then
    if !sweep_write.valid & l2q_count = 0 &
       forall j: index_t do !(olt[j].valid & olt[j].marked) endforall then
      -- no request was granted since the shootdown, so every entry is older
      assert forall j: index_t do !(olt[j].valid & in_range(olt[j].tag)) endforall
        "sd_done before every load in the range retired";
      if sd_all then
        assert forall s: set_t do forall v: way_t do !tags[s][v].valid endforall endforall
          "line valid after invalidate all";
      else
        epoch := 1;
        for s: set_t do
          for x: sector_t do
            memory[s][TAG_A][x] := REMAPPED_VALUE;
            spec[s][TAG_A][x] := REMAPPED_VALUE;
          endfor;
        endfor;
      endif;
      sd_state := SD_IDLE;
      progress := true;
    endif;
  elsif sd_state = SD_SWEEP then
    if next_sweep_set(sweep_next) = SETS & decide.op != OP_SWEEP_READ & !sweep_write.valid then
      sd_state := SD_RETIRE;
    endif;
  elsif sd_state = SD_WAIT then
    if iq_count = 0 & decide.op != OP_REQUEST & !(late.op != LATE_NONE & late.request) then
      for j: index_t do
        if olt[j].valid & in_range(olt[j].tag) then
          olt[j].marked := true;
          olt[j].install := false;
        endif;
      endfor;
      sweep_next := 0;
      sd_state := SD_SWEEP;
      progress := true;
    endif;
  elsif input >= 8 then
    maintenance_left := maintenance_left - 1;
    sd_all := input = 9;
    sd_state := SD_WAIT;
  endif;

  -- the PLRU bit is read only when both ways are valid, and the allocation
  -- that makes them so writes it
  for t: set_t do
    if exists v: way_t do !tags[t][v].valid endexists then
      plru[t] := 0;
    endif;
  endfor;

  -- no progress while L2, the fill port and the returns are all willing
  -- is a deadlock or a livelock
  if progress | quiet() then
    stall := 0;
  elsif cooperative then
    assert stall + 1 < STALL_LIMIT "no progress although L2, the fill port and the returns are ready";
    stall := stall + 1;
  endif;
end;
endruleset;

startstate "reset"
begin
  iq_count := 0;
  undefine iq;
  granted := 0;
  committed := 0;
  undefine decide;
  decide.op := OP_NONE;
  undefine late;
  late.op := LATE_NONE;
  last_request_valid := false;
  undefine last_request_set;

  for s: set_t do
    for v: way_t do
      clear_way(s, v);
    endfor;
    plru[s] := 0;
    for t: tag_t do
      summary[s][t] := false;
      for x: sector_t do
        memory[s][t][x] := 0;
        spec[s][t][x] := 0;
      endfor;
    endfor;
  endfor;
  for j: index_t do
    retire(j);
    for x: sector_t do
      pending[j][x] := false;
      undefine pending_value[j][x];
    endfor;
  endfor;
  fq_count := 0;
  undefine fq;
  undefine fill_buffer;
  fill_buffer.full := false;
  ret_free := RET_DEPTH;
  ret_held := 0;

  l2q_count := 0;
  undefine l2q;
  sdq_count := 0;
  undefine sdq;
  read_count := 0;
  undefine read_order;
  epoch := 0;

  sd_state := SD_IDLE;
  sd_all := false;
  sweep_next := 0;
  undefine sweep_write;
  sweep_write.valid := false;
  maintenance_left := MAINTENANCE;
  stall := 0;
end;

invariant "one line held in two ways"
  forall s: set_t do
    (tags[s][0].valid & tags[s][1].valid) -> tags[s][0].tag != tags[s][1].tag
  endforall;

invariant "summary bit missing for a valid line"
  forall s: set_t do forall v: way_t do
    tags[s][v].valid -> summary[s][tags[s][v].tag]
  endforall endforall;

invariant "valid line from a removed mapping"
  forall s: set_t do forall v: way_t do
    (tags[s][v].valid & tags[s][v].tag = TAG_A) -> tags[s][v].epoch = epoch
  endforall endforall;

invariant "load waits for a beat that has passed"
  forall j: index_t do
    (olt[j].valid & olt[j].waiting) ->
      (olt[owner(j)].valid & olt[owner(j)].primary &
       (!olt[owner(j)].arrived[olt[j].sector] |
        (fill_buffer.full & fill_buffer.index = owner(j) & fill_buffer.sector = olt[j].sector)))
  endforall;
