class l1_ref_model;

  typedef struct {
    bit        busy;
    bit [7:0]  ctx;
    bit [46:0] va;
    longint    accepted;
    int        older_store;
    bit        predicted_hit;
    longint    quiet_start;
  } load_t;

  typedef struct {
    int         seq;
    bit [7:0]   ctx;
    bit [46:0]  va;
    bit [255:0] data;
    bit [31:0]  mask;
  } store_t;

  typedef struct {
    bit        busy;
    bit [7:0]  ctx;
    bit [46:0] va;
    bit [3:0]  arrived;
  } line_request_t;

  typedef struct {
    int         lane;
    int         id;
    bit [7:0]   ctx;
    bit [46:0]  va;
    longint     accepted;
    longint     answered;
    bit [255:0] sector;
  } answer_t;

  typedef struct {
    bit     known;
    bit [7:0] tag;
    int     beats;
    longint last_beat;
  } held_t;

  l2_memory           memory;
  l2_stop             l2;
  shootdown_initiator initiator;

  longint now;
  int     errors;
  bit     quiet_errors;

  load_t  loads[4][64];
  int     loads_in_flight;

  // answered loads, kept only while a test asks for them
  bit      keep_answers;
  answer_t answers[$];

  // stores not yet written through, by lane and bank
  store_t pending[16][$];
  int     stores_in_flight;
  int     store_seq;
  longint store_written[int];

  line_request_t requests[256];
  int            lines_owed;

  // lines whose presence can be predicted, by {ctx, VA[46:7]}
  held_t          held[longint unsigned];
  int             stores_to_line[longint unsigned];
  longint unsigned set_lines[128][$];
  bit             set_unreliable[128];
  int             enable_state;
  longint         trust_from;
  bit             invalidate_pending;
  int             invalidate_generation;
  longint unsigned invalidate_candidates[$];
  bit             requested_during_invalidate[longint unsigned];
  longint         must_miss[longint unsigned];

  bit        sd_busy;
  bit [7:0]  sd_ctx;
  bit [34:0] sd_first;
  bit [34:0] sd_last;
  longint    sd_taken_at;
  longint    sd_cycles;

  // hit latency bookkeeping
  longint last_conflict;
  longint last_bubble;
  longint last_sweep;
  longint last_ready_low;
  longint last_fill;
  longint quiet_start;
  int     qualified;
  int     qualified_since_reset;
  int     max_latency;
  int     hits_predicted;
  int     excluded_total;
  int     excluded_conflict;
  int     excluded_sweep;
  int     excluded_bubble;
  int     excluded_ready;

  // expected counter values since the last core reset
  longint answered;
  longint write_throughs;
  longint acknowledged;
  longint line_requests;

  // totals over the run
  longint total_answered;
  longint total_stores;
  longint total_line_requests;
  longint total_acknowledged;
  longint removed_lines_refetched;

  // requests accepted and write-throughs taken, by lane, over the run
  longint lane_accepted[4];
  longint lane_written[4];

  function new(l2_memory memory, l2_stop l2, shootdown_initiator initiator);
    this.memory = memory;
    this.l2 = l2;
    this.initiator = initiator;
    now = 0;
    errors = 0;
    quiet_errors = 0;
    loads_in_flight = 0;
    keep_answers = 0;
    stores_in_flight = 0;
    store_seq = 0;
    lines_owed = 0;
    enable_state = 1;
    trust_from = 0;
    invalidate_pending = 0;
    invalidate_generation = 0;
    sd_busy = 0;
    sd_cycles = 0;
    last_conflict = -1;
    last_bubble = -1;
    last_sweep = -1;
    last_ready_low = -1;
    last_fill = -100;
    quiet_start = -1;
    qualified = 0;
    qualified_since_reset = 0;
    max_latency = 0;
    hits_predicted = 0;
    excluded_total = 0;
    excluded_conflict = 0;
    excluded_sweep = 0;
    excluded_bubble = 0;
    excluded_ready = 0;
    answered = 0;
    write_throughs = 0;
    acknowledged = 0;
    line_requests = 0;
    total_answered = 0;
    total_stores = 0;
    total_line_requests = 0;
    total_acknowledged = 0;
    removed_lines_refetched = 0;
    foreach (lane_accepted[i]) begin
      lane_accepted[i] = 0;
      lane_written[i] = 0;
    end
    foreach (loads[i, j]) begin
      loads[i][j].busy = 0;
    end
    foreach (requests[i]) begin
      requests[i].busy = 0;
    end
    foreach (set_unreliable[i]) begin
      set_unreliable[i] = 0;
    end
  endfunction

  function void error(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function longint unsigned line_key(bit [7:0] ctx, bit [46:0] va);
    return {16'h0, ctx, va[46:7]};
  endfunction

  function int set_index(bit [46:0] va);
    return int'({va[8:7], va[13:9]});
  endfunction

  function bit in_range(bit [7:0] ctx, bit [34:0] page, bit [7:0] range_ctx, bit [34:0] first, bit [34:0] last);
    return ctx == range_ctx && page >= first && page <= last;
  endfunction

  function bit in_flight_sd(bit [7:0] ctx, bit [46:0] va);
    return sd_busy && in_range(ctx, va[46:12], sd_ctx, sd_first, sd_last);
  endfunction

  function bit idle();
    return loads_in_flight == 0 && stores_in_flight == 0 && lines_owed == 0 && !sd_busy;
  endfunction

  function bit predict_hit(bit [7:0] ctx, bit [46:0] va);
    longint unsigned key = line_key(ctx, va);
    if (!held.exists(key) || invalidate_pending) begin
      return 0;
    end
    return held[key].known && held[key].beats == 4 && now - held[key].last_beat >= 16;
  endfunction

  function void forget_line(longint unsigned key);
    if (held.exists(key)) begin
      held[key].known = 0;
    end
  endfunction

  function void forget_all();
    foreach (held[key]) begin
      held[key].known = 0;
    end
  endfunction

  // requests

  function void load_accepted(int lane, int id, bit [7:0] ctx, bit [46:0] va);
    int queue_index = lane * 4 + int'(va[8:7]);
    load_t entry;
    if (sd_busy && now > sd_taken_at) begin
      error($sformatf("lane %0d load accepted during a shootdown", lane));
    end
    if (loads[lane][id].busy) begin
      error($sformatf("lane %0d id %0d reused while outstanding", lane, id));
    end
    entry.busy = 1;
    entry.ctx = ctx;
    entry.va = va;
    entry.accepted = now;
    entry.older_store = -1;
    for (int i = pending[queue_index].size() - 1; i >= 0; i--) begin
      if (pending[queue_index][i].ctx == ctx && pending[queue_index][i].va[46:5] == va[46:5]) begin
        entry.older_store = pending[queue_index][i].seq;
        break;
      end
    end
    entry.predicted_hit = predict_hit(ctx, va);
    entry.quiet_start = quiet_start;
    if (!entry.predicted_hit) begin
      last_bubble = now;
    end
    loads[lane][id] = entry;
    loads_in_flight++;
    lane_accepted[lane]++;
  endfunction

  function void store_accepted(int lane, bit [7:0] ctx, bit [46:0] va, bit [255:0] data, bit [31:0] mask);
    store_t entry;
    longint unsigned key = line_key(ctx, va);
    if (sd_busy && now > sd_taken_at) begin
      error($sformatf("lane %0d store accepted during a shootdown", lane));
    end
    store_seq++;
    entry.seq = store_seq;
    entry.ctx = ctx;
    entry.va = va;
    entry.data = data;
    entry.mask = mask;
    pending[lane * 4 + int'(va[8:7])].push_back(entry);
    stores_in_flight++;
    lane_accepted[lane]++;
    forget_line(key);
    if (stores_to_line.exists(key)) begin
      stores_to_line[key]++;
    end else begin
      stores_to_line[key] = 1;
    end
    last_bubble = now;
  endfunction

  // responses

  function void response(int lane, int id, bit [255:0] data);
    load_t entry;
    longint low;
    bit [255:0] sector;
    bit [4:0] offset;
    longint unsigned key;
    if (!loads[lane][id].busy) begin
      error($sformatf("lane %0d response with id %0d, which has no load outstanding", lane, id));
      return;
    end
    entry = loads[lane][id];
    loads[lane][id].busy = 0;
    loads_in_flight--;
    answered++;
    total_answered++;
    low = entry.accepted;
    if (entry.older_store >= 0) begin
      if (!store_written.exists(entry.older_store)) begin
        error($sformatf("lane %0d id %0d answered before the older store of its lane to the sector was written through",
                        lane, id));
      end else if (store_written[entry.older_store] > low) begin
        low = store_written[entry.older_store];
      end
    end
    offset = entry.va[4:0];
    for (int b = 0; b < 32; b++) begin
      bit [4:0] j = 5'(b) - offset;
      sector[b*8 +: 8] = data[int'(j)*8 +: 8];
    end
    // any version held between acceptance and response passes, so the stimulus need not avoid races between
    // lanes on one line
    if (!memory.legal(entry.ctx, entry.va, low, now, sector)) begin
      error($sformatf("lane %0d id %0d ctx %02h va %012h accepted %0d: data %064h, expected %064h (as of acceptance) or %064h (now)",
                      lane, id, entry.ctx, entry.va, entry.accepted, data,
                      rotate(memory.value_at(entry.ctx, entry.va, low), offset),
                      rotate(memory.value_at(entry.ctx, entry.va, now), offset)));
    end
    if (keep_answers) begin
      answer_t answer;
      answer.lane = lane;
      answer.id = id;
      answer.ctx = entry.ctx;
      answer.va = entry.va;
      answer.accepted = entry.accepted;
      answer.answered = now;
      answer.sector = sector;
      answers.push_back(answer);
    end
    key = line_key(entry.ctx, entry.va);
    if (must_miss.exists(key) && entry.accepted > must_miss[key]) begin
      error($sformatf("lane %0d id %0d ctx %02h va %012h answered without the line request that its removed line needs",
                      lane, id, entry.ctx, entry.va));
      must_miss.delete(key);
    end
    account_latency(entry);
  endfunction

  function bit [255:0] rotate(bit [255:0] sector, bit [4:0] offset);
    bit [255:0] value;
    for (int j = 0; j < 32; j++) begin
      bit [4:0] b = 5'(j) + offset;
      value[j*8 +: 8] = sector[int'(b)*8 +: 8];
    end
    return value;
  endfunction

  function void account_latency(load_t entry);
    bit conflict;
    bit sweep;
    bit bubble;
    bit ready_low;
    longint latency;
    if (!entry.predicted_hit) begin
      return;
    end
    hits_predicted++;
    conflict = last_conflict > entry.quiet_start;
    sweep = last_sweep > entry.quiet_start;
    bubble = last_bubble > entry.quiet_start;
    ready_low = last_ready_low > entry.quiet_start;
    if (entry.quiet_start < 0) begin
      sweep = 1;
    end
    if (!(conflict || sweep || bubble || ready_low)) begin
      qualified++;
      qualified_since_reset++;
      latency = now - entry.accepted;
      if (latency > max_latency) begin
        max_latency = int'(latency);
      end
      if (latency > 10) begin
        error($sformatf("hit of ctx %02h va %012h took %0d cycles", entry.ctx, entry.va, latency));
      end
      return;
    end
    excluded_total++;
    if (conflict) begin
      excluded_conflict++;
    end
    if (sweep) begin
      excluded_sweep++;
    end
    if (bubble) begin
      excluded_bubble++;
    end
    if (ready_low) begin
      excluded_ready++;
    end
  endfunction

  // L2 requests

  function void write_through(bit [7:0] ctx, bit [46:0] va, bit [255:0] data, bit [31:0] mask, bit [7:0] tag);
    int bank = int'(va[8:7]);
    int found = -1;
    longint unsigned key = line_key(ctx, va);
    if (tag != {va[8:7], 6'b0}) begin
      error($sformatf("write-through tag %02h for bank %0d", tag, bank));
    end
    for (int lane = 0; lane < 4; lane++) begin
      int q = lane * 4 + bank;
      if (pending[q].size() > 0 && pending[q][0].ctx == ctx && pending[q][0].va[46:5] == va[46:5] &&
          pending[q][0].data == data && pending[q][0].mask == mask) begin
        found = lane;
      end
    end
    if (found < 0) begin
      string where = "matches no store";
      for (int lane = 0; lane < 4; lane++) begin
        int q = lane * 4 + bank;
        foreach (pending[q][i]) begin
          if (pending[q][i].ctx == ctx && pending[q][i].va[46:5] == va[46:5] && pending[q][i].data == data &&
              pending[q][i].mask == mask) begin
            where = $sformatf("is store %0d of lane %0d to bank %0d, ahead of %0d older ones", pending[q][i].seq, lane,
                              bank, i);
          end else if (pending[q][i].ctx == ctx && pending[q][i].va[46:5] == va[46:5]) begin
            where = $sformatf("has the address of store %0d of lane %0d but other data or mask", pending[q][i].seq, lane);
          end
        end
      end
      error($sformatf("write-through ctx %02h va %012h %s", ctx, va, where));
    end else begin
      store_t entry = pending[found * 4 + bank].pop_front();
      store_written[entry.seq] = now;
      stores_in_flight--;
      total_stores++;
      lane_written[found]++;
      if (stores_to_line.exists(key)) begin
        stores_to_line[key]--;
      end
    end
    write_throughs++;
    last_bubble = now;
    l2.take(1, ctx, va, data, mask, tag, now);
  endfunction

  function void line_request(bit [7:0] ctx, bit [46:0] va, bit [255:0] data, bit [31:0] mask, bit [7:0] tag);
    longint unsigned key = line_key(ctx, va);
    int set = set_index(va);
    bit waiting = 0;
    bit trusted;
    bit known_set = 0;
    bit early_load = 0;
    held_t entry;
    if (data != 0 || mask != 0) begin
      error($sformatf("line request ctx %02h va %012h carries data or mask", ctx, va));
    end
    if (tag[7:6] != va[8:7]) begin
      error($sformatf("line request tag %02h for bank %0d", tag, va[8:7]));
    end
    if (requests[tag].busy) begin
      error($sformatf("line request reuses tag %02h, whose beats are still owed", tag));
    end
    foreach (loads[l, i]) begin
      if (loads[l][i].busy && loads[l][i].ctx == ctx && loads[l][i].va[46:7] == va[46:7]) begin
        if (loads[l][i].va[6:5] == va[6:5]) begin
          waiting = 1;
        end
        if (loads[l][i].accepted <= trust_from) begin
          early_load = 1;
        end
      end
    end
    if (!waiting) begin
      error($sformatf("line request ctx %02h va %012h with no load of its critical sector outstanding", ctx, va));
    end
    if (held.exists(key) && held[key].known && enable_state == 1 && !early_load) begin
      error($sformatf("second line request for ctx %02h line %010h, which the cache holds or is filling", ctx, va[46:7]));
    end
    foreach (set_lines[set][i]) begin
      if (set_lines[set][i] == key) begin
        known_set = 1;
      end
    end
    if (!known_set) begin
      set_lines[set].push_back(key);
      if (set_lines[set].size() > 4 && !set_unreliable[set]) begin
        set_unreliable[set] = 1;
        foreach (set_lines[set][i]) begin
          forget_line(set_lines[set][i]);
        end
      end
    end
    if (invalidate_pending) begin
      requested_during_invalidate[key] = 1;
    end
    // the request may leave long after the miss was decided, so a load of the line from before the last change
    // of enable or the last invalidate-all makes it untrusted
    trusted = enable_state == 1 && !early_load && !invalidate_pending && !set_unreliable[set] && !in_flight_sd(ctx, va) &&
              !(stores_to_line.exists(key) && stores_to_line[key] != 0);
    entry.known = trusted;
    entry.tag = tag;
    entry.beats = 0;
    entry.last_beat = now;
    held[key] = entry;
    if (must_miss.exists(key)) begin
      must_miss.delete(key);
      removed_lines_refetched++;
    end
    requests[tag].busy = 1;
    requests[tag].ctx = ctx;
    requests[tag].va = va;
    requests[tag].arrived = 0;
    lines_owed++;
    line_requests++;
    total_line_requests++;
    last_bubble = now;
    l2.take(0, ctx, va, data, mask, tag, now);
  endfunction

  function void fill_taken(bit [7:0] tag, bit [1:0] sector);
    longint unsigned key;
    last_fill = now;
    last_bubble = now;
    if (!requests[tag].busy || requests[tag].arrived[sector]) begin
      error($sformatf("fill beat tag %02h sector %0d has no line request", tag, sector));
      return;
    end
    requests[tag].arrived[sector] = 1;
    key = line_key(requests[tag].ctx, requests[tag].va);
    if (held.exists(key) && held[key].known && held[key].tag == tag) begin
      held[key].beats++;
      held[key].last_beat = now;
    end
    if (requests[tag].arrived == 4'hF) begin
      requests[tag].busy = 0;
      lines_owed--;
    end
  endfunction

  // shootdown

  function void sd_taken(bit [7:0] ctx, bit [34:0] first, bit [34:0] last);
    shootdown_initiator::range_t r;
    if (sd_busy) begin
      error("shootdown taken while another is in progress");
    end
    sd_busy = 1;
    sd_ctx = ctx;
    sd_first = first;
    sd_last = last;
    sd_taken_at = now;
    r.ctx = ctx;
    r.first = first;
    r.last = last;
    initiator.taken(r);
    foreach (held[key]) begin
      bit [7:0] line_ctx = key[47:40];
      bit [34:0] page = key[39:5];
      if (in_range(line_ctx, page, ctx, first, last)) begin
        held[key].known = 0;
      end
    end
    last_sweep = now;
  endfunction

  function void sd_acknowledged();
    if (!sd_busy) begin
      error("sd_ack with no shootdown in progress");
      return;
    end
    if (stores_in_flight != 0) begin
      error($sformatf("sd_ack with %0d stores older than the shootdown not written through", stores_in_flight));
    end
    foreach (requests[t]) begin
      if (requests[t].busy && in_range(requests[t].ctx, requests[t].va[46:12], sd_ctx, sd_first, sd_last)) begin
        error($sformatf("sd_ack while line request tag %02h (ctx %02h va %012h) in the range owes beats", t,
                        requests[t].ctx, requests[t].va));
      end
    end
    initiator.acknowledged(now);
    sd_cycles = now - sd_taken_at;
    sd_busy = 0;
    acknowledged++;
    total_acknowledged++;
    last_sweep = now;
  endfunction

  // APB side

  function void invalidate_started();
    invalidate_pending = 1;
    invalidate_generation++;
    invalidate_candidates.delete();
    requested_during_invalidate.delete();
    foreach (held[key]) begin
      invalidate_candidates.push_back(key);
      held[key].known = 0;
    end
  endfunction

  function void set_enable_state(int state);
    if (state != enable_state) begin
      trust_from = now;
    end
    enable_state = state;
  endfunction

  function void invalidate_done();
    if (!invalidate_pending) begin
      return;
    end
    invalidate_pending = 0;
    trust_from = now;
    foreach (invalidate_candidates[i]) begin
      if (!requested_during_invalidate.exists(invalidate_candidates[i])) begin
        must_miss[invalidate_candidates[i]] = now;
      end
    end
    foreach (set_lines[s]) begin
      longint unsigned kept[$];
      foreach (set_lines[s][i]) begin
        if (requested_during_invalidate.exists(set_lines[s][i])) begin
          kept.push_back(set_lines[s][i]);
        end
      end
      set_lines[s] = kept;
      set_unreliable[s] = kept.size() > 4;
    end
    invalidate_candidates.delete();
  endfunction

  // an APB reset hides the end of an invalidate-all that the core may still run, so no line is predicted
  // until the caller ends the wait with invalidate_settled
  function void invalidate_abandoned();
    invalidate_pending = 1;
    invalidate_generation++;
    invalidate_candidates.delete();
    requested_during_invalidate.delete();
    forget_all();
  endfunction

  function void invalidate_settled(int generation);
    if (generation == invalidate_generation && invalidate_pending) begin
      invalidate_pending = 0;
      trust_from = now;
      requested_during_invalidate.delete();
    end
  endfunction

  // resets

  function void core_reset();
    foreach (loads[i, j]) begin
      loads[i][j].busy = 0;
    end
    loads_in_flight = 0;
    foreach (pending[i]) begin
      pending[i].delete();
    end
    stores_in_flight = 0;
    foreach (requests[i]) begin
      requests[i].busy = 0;
    end
    lines_owed = 0;
    l2.reset();
    held.delete();
    stores_to_line.delete();
    foreach (set_lines[i]) begin
      set_lines[i].delete();
      set_unreliable[i] = 0;
    end
    must_miss.delete();
    invalidate_candidates.delete();
    requested_during_invalidate.delete();
    if (sd_busy) begin
      initiator.reset(now);
    end
    sd_busy = 0;
    answered = 0;
    write_throughs = 0;
    acknowledged = 0;
    line_requests = 0;
    qualified_since_reset = 0;
    last_sweep = now;
  endfunction

  // per edge

  function void end_of_edge(bit out_of_reset);
    if (idle() && !invalidate_pending && out_of_reset && now - last_fill >= 16) begin
      quiet_start = now;
    end
  endfunction

endclass
