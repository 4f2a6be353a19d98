  function automatic line_t new_line(bit [7:0] ctx, int bank = -1, int set = -1);
    line_t line;
    line.ctx = ctx;
    line.va = make_va(33'(rng.next()), set < 0 ? rng.below(32) : set, bank < 0 ? rng.below(4) : bank, 0, 0);
    return line;
  endfunction

  function automatic line_t page_line(bit [7:0] ctx, bit [34:0] page);
    line_t line;
    line.ctx = ctx;
    line.va = page_va(page, rng.below(4), rng.below(8), 0, 0);
    return line;
  endfunction

  function automatic bit [46:0] in_line(line_t line, int sector = -1);
    return {line.va[46:7], 2'(sector < 0 ? rng.below(4) : sector), 5'(rng.below(32))};
  endfunction

  function automatic void default_l2();
    l2.min_delay = 2;
    l2.max_delay = 16;
    l2.ready_percent = 100;
    l2.gap_percent = 0;
    l2.hold_requests = 0;
    l2.hold_beats = 0;
    l2.requests_allowed = -1;
  endfunction

  // sustained hits, all four lanes on four different banks every cycle
  task automatic test_workload();
    line_t lines [4][$];
    bit [7:0] contexts [8];
    longint start_cycle;
    longint window_start;
    longint window_end;
    longint first_count;
    real    start_ns;
    real    bytes_per_cycle;
    for (int i = 0; i < 8; i++) begin
      contexts[i] = 8'(16 + i * 29);
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 32; s++) begin
        for (int w = 0; w < 4; w++) begin
          line_t line;
          bit [32:0] tag = 33'(rng.next());
          tag[1:0] = 2'(w);
          line.ctx = contexts[rng.below(8)];
          line.va = make_va(tag, s, b, 0, 0);
          lines[b].push_back(line);
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      lines[b].shuffle();
    end

    // start from an empty cache so that every set holds only its own four lines
    set_control(1, 1);
    wait_invalidate();

    // warm-up: every line once, every lane on a different bank each step
    l2.min_delay = 4;
    l2.max_delay = 24;
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < 4; k++) begin
        line_t line = lines[(k + i) % 4][i];
        push_load(k, line.ctx, in_line(line));
      end
    end
    wait_idle();
    wait_cycles(24);

    // steady state
    start_cycle = cycle;
    for (int t = 0; t < 3000; t++) begin
      for (int k = 0; k < 4; k++) begin
        line_t line = lines[(k + t) % 4][rng.below(128)];
        push_load(k, line.ctx, in_line(line));
      end
    end
    window_start = start_cycle + 32;
    window_end = start_cycle + 3000;
    wait_until(window_start);
    first_count = responses_taken;
    start_ns = $realtime;
    wait_until(window_end);
    bytes_per_cycle = 32.0 * real'(responses_taken - first_count) / real'(window_end - window_start);
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (bytes_per_cycle < 127.0) begin
      model.error($sformatf("hit throughput %0.2f bytes a cycle, below one sector a bank a cycle", bytes_per_cycle));
    end
    wait_idle();
    default_l2();
  endtask

  // every excluded hit is flagged under its own condition
  task automatic test_latency();
    line_t lines[$];
    bit [7:0] ctx = 8'h5A;
    int previous;
    for (int b = 0; b < 4; b++) begin
      lines.push_back(new_line(ctx, b));
    end
    fill_lines(lines);

    // two lanes on one bank in one cycle
    previous = model.excluded_conflict;
    for (int i = 0; i < 4; i++) begin
      push_load(0, ctx, in_line(lines[1]));
      push_load(1, ctx, in_line(lines[1]));
    end
    wait_idle();
    wait_cycles(20);
    if (model.excluded_conflict == previous) begin
      model.error("bank conflict not flagged");
    end

    // a store among hits
    previous = model.excluded_bubble;
    push_store(3, ctx, in_line(lines[3]));
    for (int k = 0; k < 3; k++) begin
      push_load(k, ctx, in_line(lines[k]));
      push_load(k, ctx, in_line(lines[(k + 1) % 3]));
    end
    wait_idle();
    wait_cycles(20);
    if (model.excluded_bubble == previous) begin
      model.error("tag-port bubble not flagged");
    end
    fill_lines(lines);

    // a response ready low among hits
    previous = model.excluded_ready;
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 4; k++) begin
        push_load(k, ctx, in_line(lines[(k + i) % 4]));
      end
    end
    wait_cycles(4);
    resp_hold[2] = 1;
    wait_cycles(5);
    resp_hold[2] = 0;
    wait_idle();
    wait_cycles(20);
    if (model.excluded_ready == previous) begin
      model.error("response ready low not flagged");
    end

    // a shootdown among hits
    previous = model.excluded_sweep;
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 4; k++) begin
        push_load(k, ctx, in_line(lines[(k + i) % 4]));
      end
    end
    wait_cycles(3);
    push_shootdown(8'hFF, 35'h1, 35'h1);
    wait_idle();
    wait_cycles(20);
    if (model.excluded_sweep == previous) begin
      model.error("sweep not flagged");
    end

    // hits that qualify again afterwards
    previous = model.qualified;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        push_load(k, ctx, in_line(lines[(k + i) % 4]));
      end
    end
    wait_idle();
    if (model.qualified - previous != 32) begin
      model.error($sformatf("%0d of 32 quiet hits qualified", model.qualified - previous));
    end
  endtask

  // misses in flight in every outstanding-load entry of one bank, each page one bit outside a bound of the range or
  // on it, and then the same range over the lines once resident
  task automatic shootdown_bounds();
    bit [7:0] ctx = 8'h36;
    for (int r = 0; r < 34; r++) begin
      int bank = rng.below(4);
      int step = r / 2;
      bit below = r % 2 == 0;
      bit [34:0] used = 0;
      bit [34:0] first;
      bit [34:0] last;
      line_t lines[$];
      int waited = 0;

      // an empty cache, so that every set holds only this round's lines
      set_control(1, 1);
      wait_invalidate();
      wait_idle();

      // entry i takes bit (i + 15 * step) mod 17 of the lower half, so 17 steps give every entry every bit
      for (int i = 0; i < 32; i++) begin
        used[(i + 15 * step) % 17] = 1;
      end
      if (below) begin
        first = 35'(rng.next()) | used;
        last = first + 35'(rng.below(3));
      end else begin
        last = 35'(rng.next()) & ~used;
        first = last - 35'(rng.below(3));
      end
      l2.hold_beats = 1;
      for (int i = 0; i < 32; i++) begin
        int j = (i + 15 * step) % 17;
        bit [34:0] page;
        line_t line;
        if (i == r % 32) begin
          page = below ? first : last;
        end else begin
          page = below ? first & ~(35'd1 << j) : last | (35'd1 << j);
        end
        line.ctx = ctx;
        line.va = page_va(page, bank, i % 8, 0, 0);
        lines.push_back(line);
        push_load(0, ctx, in_line(line));
      end
      while (model.lines_owed < 32 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (model.lines_owed < 32) begin
        model.error($sformatf("%0d of 32 misses of bank %0d reached L2 with the beats held", model.lines_owed, bank));
      end
      push_shootdown(ctx, first, last);
      wait_cycles(60);
      if (!model.sd_busy) begin
        model.error("shootdown acknowledged while a miss in its range was held back");
      end
      l2.hold_beats = 0;
      wait_idle();
      load_lines(lines);

      push_shootdown(ctx, first, last);
      wait_idle();
      load_lines(lines);
    end
  endtask

  task automatic timed_shootdown(bit [7:0] ctx, bit [34:0] first, bit [34:0] last, output longint cycles);
    push_shootdown(ctx, first, last);
    wait_idle();
    cycles = model.sd_cycles;
  endtask

  // one set at a time, a line in each bank whose region no other set has used since the cache was emptied, then a
  // shootdown of its page, so that the sweep reaches the set only through its own summary
  // the sweep skips a set whose summary holds none of the range's regions, so the shootdown before the fill and the
  // one after the rebuild take as long as one of an empty range, and every round sweeps exactly one set a bank
  task automatic shootdown_summaries();
    bit [7:0] ctx = 8'h37;
    longint empty_range;
    longint before_fill [32];
    longint one_set [32];
    longint repeated [32];
    longint fewest;
    for (int set = 0; set < 32; set++) begin
      bit [34:0] page = 35'(rng.next());
      line_t lines[$];
      if (set % 16 == 0) begin
        set_control(1, 1);
        wait_invalidate();
        wait_idle();
      end
      if (set == 0) begin
        timed_shootdown(ctx, 35'h10, 35'h0F, empty_range);
      end
      page[12:9] = 4'(set);
      page[1:0] = 2'(set >> 3);
      for (int b = 0; b < 4; b++) begin
        line_t line;
        line.ctx = ctx;
        line.va = page_va(page, b, set & 7, 0, 0);
        lines.push_back(line);
      end
      timed_shootdown(ctx, page, page, before_fill[set]);
      fill_lines(lines);
      timed_shootdown(ctx, page, page, one_set[set]);
      timed_shootdown(ctx, page, page, repeated[set]);
      load_lines(lines);
    end

    fewest = one_set[0];
    foreach (one_set[set]) begin
      if (one_set[set] < fewest) begin
        fewest = one_set[set];
      end
    end
    $display("shootdown: %0d cycles for an empty range, %0d for one set a bank", empty_range, fewest);
    if (fewest <= empty_range) begin
      model.error($sformatf("a shootdown that sweeps a set took %0d cycles, one of an empty range %0d", fewest,
                            empty_range));
    end
    foreach (one_set[set]) begin
      if (before_fill[set] != empty_range || repeated[set] != empty_range || one_set[set] != fewest) begin
        model.error($sformatf("set %0d: shootdown took %0d cycles before the fill, %0d with the line and %0d again, expected %0d, %0d and %0d",
                              set, before_fill[set], one_set[set], repeated[set], empty_range, fewest, empty_range));
      end
    end
  endtask

  task automatic test_shootdown();
    bit [7:0] ctx_a = 8'h31;
    bit [7:0] ctx_b = 8'h32;
    bit [34:0] base = {26'(rng.next()), 9'd0};
    line_t near[$];
    line_t fresh[$];
    line_t wide[$];
    line_t outside[$];
    int waited;
    bit [34:0] wide_base;
    bit [34:0] wrap_base;

    // pages on both sides of a granule edge, two contexts
    for (int p = 506; p < 518; p++) begin
      near.push_back(page_line(ctx_a, base + 35'(p)));
      near.push_back(page_line(ctx_b, base + 35'(p)));
    end
    fill_lines(near);

    // a range across the granule edge
    push_shootdown(ctx_a, base + 35'd510, base + 35'd513);
    wait_idle();
    load_lines(near);

    // start after end removes nothing
    push_shootdown(ctx_b, base + 35'd515, base + 35'd508);
    wait_idle();
    load_lines(near);

    // a range of the other context only
    push_shootdown(ctx_b, base + 35'd506, base + 35'd511);
    wait_idle();
    load_lines(near);

    // misses in flight, beats held back
    for (int p = 600; p < 604; p++) begin
      fresh.push_back(page_line(ctx_a, base + 35'(p)));
      fresh.push_back(page_line(ctx_a, base + 35'(p)));
    end
    l2.hold_beats = 1;
    foreach (fresh[i]) begin
      push_load(i % 4, ctx_a, in_line(fresh[i]));
      push_load((i + 1) % 4, ctx_a, in_line(fresh[i]));
    end
    wait_cycles(40);
    push_shootdown(ctx_a, base + 35'd600, base + 35'd603);
    wait_cycles(200);
    if (!model.sd_busy) begin
      model.error("shootdown acknowledged while fills in its range were held back");
    end
    l2.hold_beats = 0;
    wait_idle();
    load_lines(fresh);
    load_lines(fresh);

    // fills held back outside the range, by page or by context, do not hold the shootdown, with every
    // outstanding-load entry of every bank in use
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        line_t line;
        line.ctx = ctx_a;
        line.va = page_va(base + 35'(700 + i), b, i, 0, 0);
        outside.push_back(line);
        line.ctx = ctx_b;
        line.va = page_va(base + 35'(600 + i), b, 4 + i, 0, 0);
        outside.push_back(line);
      end
    end
    l2.hold_beats = 1;
    foreach (outside[i]) begin
      for (int k = 0; k < 4; k++) begin
        push_load(k, outside[i].ctx, in_line(outside[i]));
      end
    end
    wait_accepted();
    waited = 0;
    while (model.lines_owed < outside.size() && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (model.lines_owed < outside.size()) begin
      model.error($sformatf("%0d of %0d misses reached L2 with the beats held", model.lines_owed, outside.size()));
    end
    wait_cycles(20);
    push_shootdown(ctx_a, base + 35'd600, base + 35'd603);
    waited = 0;
    while ((initiator.waiting.size() > 0 || sd_presenting || model.sd_busy) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (model.sd_busy || model.lines_owed != outside.size()) begin
      model.error($sformatf("shootdown not acknowledged within 300 cycles while %0d fills outside its range were held",
                            model.lines_owed));
    end
    l2.hold_beats = 0;
    wait_idle();
    load_lines(outside);

    // stores held in the L2 queue when the shootdown arrives
    fill_lines(fresh);
    l2.hold_requests = 1;
    foreach (fresh[i]) begin
      push_store(i % 4, ctx_a, in_line(fresh[i]));
    end
    push_store(1, ctx_a, in_line(near[0]));
    push_store(2, ctx_b, in_line(near[1]));
    wait_cycles(30);
    push_shootdown(ctx_a, base + 35'd600, base + 35'd601);
    wait_cycles(150);
    if (!model.sd_busy) begin
      model.error("shootdown acknowledged with a store still held in the L2 queue");
    end
    l2.hold_requests = 0;
    wait_idle();
    load_lines(fresh);
    load_lines(near);

    // one or two stores past their banks and held at the L2 port
    for (int i = 1; i <= 2; i++) begin
      fill_lines(fresh);
      l2.hold_requests = 1;
      push_store(0, ctx_a, in_line(fresh[0]));
      if (i == 2) begin
        push_store(3, ctx_b, in_line(near[5]));
      end
      wait_cycles(30);
      push_shootdown(ctx_b, base + 35'd900, base + 35'd901);
      wait_cycles(150);
      if (!model.sd_busy) begin
        model.error("shootdown acknowledged with a store held at the L2 port");
      end
      l2.hold_requests = 0;
      wait_idle();
    end

    // a range that spans more than 16 granules sets every region
    wide_base = {26'(rng.next()), 9'd0};
    for (int g = 0; g < 18; g++) begin
      wide.push_back(page_line(ctx_a, wide_base + 35'(g * 512 + rng.below(512))));
      wide.push_back(page_line(ctx_a, wide_base + 35'(g * 512 + 60)));
      wide.push_back(page_line(ctx_a, wide_base + 35'(g * 512 + 140)));
    end
    fill_lines(wide);
    push_shootdown(ctx_a, wide_base + 35'd100, wide_base + 35'(16 * 512 + 100));
    wait_idle();
    load_lines(wide);

    // 15 and 14 granules, with the region mask wrapping past 15
    wrap_base = {26'(rng.next()), 9'd0};
    wrap_base[12:9] = 4'd9;
    wide.delete();
    for (int g = -1; g < 17; g++) begin
      wide.push_back(page_line(ctx_a, wrap_base + 35'(g * 512 + 3)));
      wide.push_back(page_line(ctx_a, wrap_base + 35'(g * 512 + 300)));
    end
    fill_lines(wide);
    push_shootdown(ctx_a, wrap_base + 35'd7, wrap_base + 35'(15 * 512 + 5));
    wait_idle();
    load_lines(wide);
    fill_lines(wide);
    push_shootdown(ctx_a, wrap_base + 35'd7, wrap_base + 35'(14 * 512 + 5));
    wait_idle();
    load_lines(wide);

    // everything of one context
    push_shootdown(ctx_a, 35'h0, {35{1'b1}});
    wait_idle();
    load_lines(near);

    shootdown_bounds();
    shootdown_summaries();

    // shootdowns mixed with random traffic
    build_pool(48, 3, 8, 20);
    store_percent = 25;
    shootdown_percent = 8;
    traffic_percent = 40;
    l2.max_delay = 40;
    random_traffic(4000);
    shootdown_percent = 0;
    wait_idle();
    default_l2();
  endtask

  task automatic test_races();
    bit [7:0] ctx = 8'h77;
    line_t lines[$];
    longint start;

    // loads of one missing line from several lanes, in one cycle and on consecutive edges
    for (int i = 0; i < 8; i++) begin
      line_t line = new_line(ctx);
      start = cycle + 2;
      if (i % 2 == 0) begin
        for (int k = 0; k < 4; k++) begin
          push_load(k, ctx, in_line(line), start);
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          push_load(k, ctx, in_line(line), start + k);
        end
      end
      wait_idle();
    end

    // a store hit followed at once by a load of the same lane
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(new_line(ctx));
    end
    fill_lines(lines);
    foreach (lines[i]) begin
      bit [46:0] va = in_line(lines[i]);
      push_store(i % 4, ctx, va);
      push_load(i % 4, ctx, va);
      push_load((i + 1) % 4, ctx, va);
    end
    wait_idle();

    // stores during fills
    l2.min_delay = 30;
    l2.max_delay = 70;
    for (int i = 0; i < 6; i++) begin
      line_t line = new_line(ctx);
      bit [46:0] va = in_line(line);
      push_load(0, ctx, va);
      wait_cycles(6 + rng.below(20));
      push_store(1, ctx, va);
      push_load(1, ctx, va);
      push_load(2, ctx, in_line(line));
      push_store(0, ctx, in_line(line));
      push_load(0, ctx, va);
      push_load(3, ctx, va);
    end
    wait_idle();

    // four loads waiting on one sector, one of them after a store hit
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(new_line(ctx));
    end
    l2.min_delay = 2;
    l2.max_delay = 16;
    fill_lines(lines);
    l2.min_delay = 25;
    l2.max_delay = 40;
    foreach (lines[i]) begin
      bit [46:0] va = in_line(lines[i], 1);
      start = cycle + 2;
      push_store(0, ctx, va, start);
      push_load(0, ctx, va, start);
      push_load(1, ctx, va, start + 1);
      push_load(2, ctx, va, start + 1);
      push_load(3, ctx, va, start + 2);
      wait_idle();
    end
    begin
      line_t line = new_line(ctx);
      bit [46:0] va = in_line(line, 2);
      for (int i = 0; i < 4; i++) begin
        push_load(1, ctx, {va[46:5], 5'(rng.below(32))});
      end
      wait_idle();
    end

    // a fill beat lined up with a lookup of its sector
    for (int d = -12; d <= 12; d++) begin
      line_t line = new_line(ctx);
      l2.use_fixed_delay = 1;
      l2.fixed_delay[0] = 14;
      l2.fixed_delay[1] = 30;
      l2.fixed_delay[2] = 22;
      l2.fixed_delay[3] = 26;
      start = cycle + 1;
      push_load(0, ctx, in_line(line, 0), start);
      push_load(1, ctx, in_line(line, 2), start + 28 + d);
      push_load(2, ctx, in_line(line, 2), start + 29 + d);
      push_load(3, ctx, in_line(line, 3), start + 32 + d);
      push_load(1, ctx, in_line(line, 1), start + 36 + d);
      wait_idle();
    end
    l2.use_fixed_delay = 0;

    // stores of different lanes to one bank in one cycle
    default_l2();
    for (int i = 0; i < 16; i++) begin
      int bank = rng.below(4);
      line_t same[$];
      start = cycle + 2;
      for (int k = 0; k < 4; k++) begin
        line_t line = new_line(ctx, bank);
        same.push_back(line);
        if (k < 2 || i % 2 == 0) begin
          push_store(k, ctx, in_line(line), start);
        end
      end
      wait_idle();
      load_lines(same);
    end

    // stores behind a store that waits for L2 queue space keep their order
    for (int i = 0; i < 4; i++) begin
      int bank = rng.below(4);
      line_t x = new_line(ctx, bank);
      line_t y = new_line(ctx, bank);
      bit [46:0] va = in_line(x, 0);
      line_t pair[$];
      pair.push_back(x);
      pair.push_back(y);
      fill_lines(pair);
      l2.hold_requests = 1;
      push_store(0, ctx, va);
      push_store(0, ctx, in_line(y));
      push_store(0, ctx, va);
      push_load(0, ctx, va);
      push_store(0, ctx, va);
      push_store(1, ctx, in_line(x));
      push_store(2, ctx, in_line(y));
      push_load(0, ctx, va);
      push_store(3, ctx, va);
      wait_cycles(40);
      l2.hold_requests = 0;
      wait_idle();
      load_lines(pair);
    end

    // few lines, many stores racing fills
    build_pool(12, 2, 2, 1);
    store_percent = 40;
    traffic_percent = 60;
    l2.min_delay = 5;
    l2.max_delay = 60;
    random_traffic(3000);
    wait_idle();
    default_l2();
  endtask

  // behind a held L2 port, one miss of the first bank reaches the output register, misses of the backlog banks fill
  // their queues and then one of the late bank waits
  // once the port opens, the round-robin over the banks' L2 request queues takes the late bank within one turn,
  // after the register and at most one request of each backlog bank
  task automatic l2_arbiter_turn(int first, int backlog [$], int late);
    bit [7:0] ctx = 8'h58;
    int position = -1;
    l2.hold_requests = 1;
    push_load(first, ctx, in_line(new_line(ctx, first)));
    wait_cycles(40);
    foreach (backlog[i]) begin
      for (int j = 0; j < 8; j++) begin
        push_load(backlog[i], ctx, in_line(new_line(ctx, backlog[i])));
      end
    end
    wait_cycles(40);
    push_load(late, ctx, in_line(new_line(ctx, late)));
    wait_cycles(40);
    l2req_order.delete();
    order_log = 1;
    l2.hold_requests = 0;
    wait_idle();
    order_log = 0;
    foreach (l2req_order[i]) begin
      if (l2req_order[i] == late && position < 0 && i > 0) begin
        position = i;
      end
    end
    $display("l2 arbiter: bank %0d first, the line request of bank %0d left as transfer %0d of %0d", first, late,
             position, l2req_order.size());
    if (l2req_order.size() == 0 || l2req_order[0] != first || position < 0 || position > 1 + backlog.size()) begin
      model.error($sformatf("l2 arbiter: bank %0d first, the line request of bank %0d left as transfer %0d of %0d",
                            first, late, position, l2req_order.size()));
    end
  endtask

  // a backlog two banks after the last winner takes every turn unless the pointer moves past it
  task automatic l2_arbiter_order();
    for (int first = 0; first < 4; first++) begin
      l2_arbiter_turn(first, '{(first + 2) % 4}, (first + 3) % 4);
    end
    l2_arbiter_turn(0, '{0, 3}, 1);
  endtask

  // hits of all four banks queue up for a lane whose ready is held low, and the lane's crossbar then takes the
  // banks in turn, so that each bank has at least three of the first 16 responses
  task automatic response_order();
    bit [7:0] ctx = 8'h59;
    line_t lines[$];
    for (int b = 0; b < 4; b++) begin
      lines.push_back(new_line(ctx, b));
    end
    fill_lines(lines);
    for (int lane = 0; lane < 4; lane++) begin
      for (int pass = 0; pass < 2; pass++) begin
        int count [4] = '{0, 0, 0, 0};
        int waited = 0;
        resp_hold[lane] = 1;
        for (int i = 0; i < 40; i++) begin
          push_load(lane, ctx, in_line(lines[i % 4]));
        end
        wait_accepted();
        wait_cycles(20);
        resp_order[lane].delete();
        order_log = 1;
        resp_hold[lane] = 0;

        // the second pass takes a response every other cycle, so the lane
        // stalls in every other cycle with all four banks waiting on it
        if (pass == 1) begin
          while (model.loads_in_flight > 0 && waited < 2000) begin
            @(negedge clk);
            resp_hold[lane] = !resp_hold[lane];
            waited++;
          end
          resp_hold[lane] = 0;
        end
        wait_idle();
        order_log = 0;
        for (int i = 0; i < 16 && i < resp_order[lane].size(); i++) begin
          count[resp_order[lane][i]]++;
        end
        if (count[0] < 3 || count[1] < 3 || count[2] < 3 || count[3] < 3) begin
          model.error($sformatf("lane %0d: the first 16 responses after a stall%s came %0d, %0d, %0d and %0d from banks 0 to 3",
                                lane, pass == 1 ? ", taken every other cycle," : "", count[0], count[1], count[2],
                                count[3]));
        end
      end
    end
  endtask

  task automatic test_backpressure();
    l2_arbiter_order();
    response_order();
    build_pool(64, 4, 16, 8);
    store_percent = 25;
    shootdown_percent = 3;
    traffic_percent = 70;
    resp_ready_percent = 60;
    l2.ready_percent = 60;
    l2.gap_percent = 40;
    l2.max_delay = 50;
    fork
      random_traffic(8000);
      begin
        for (int i = 0; i < 8; i++) begin
          int lane = rng.below(4);
          wait_cycles(250 + rng.below(200));
          resp_hold[lane] = 1;
          wait_cycles(150);
          resp_hold[lane] = 0;
          l2.hold_requests = 1;
          wait_cycles(100);
          l2.hold_requests = 0;
          l2.hold_beats = 1;
          wait_cycles(100);
          l2.hold_beats = 0;
        end
      end
    join
    shootdown_percent = 0;
    resp_ready_percent = 100;
    wait_idle();
    default_l2();
  endtask

  // store turns of a bank's allocator
  // A store credit comes back as the L2 request port sends a write-through. With L2 always ready, a store lane can be
  // passed over at every credit while a loading lane keeps the allocator's pointer moving.

  // lanes that offer a request to the bank of flood_line in every cycle, a new one as soon as the last is taken:
  // a store to another line of the bank (sets 10 to 29) or a load of flood_line, which is present
  bit    flood_on;
  bit    flood_store [4];
  bit    flood_load [4];
  line_t flood_line;

  task automatic flood_thread();
    int bank = int'(flood_line.va[8:7]);
    while (flood_on) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_queue[k].size() == 0 && flood_store[k]) begin
          push_store(k, flood_line.ctx, in_line(new_line(flood_line.ctx, bank, 10 + rng.below(20))));
        end else if (lane_queue[k].size() == 0 && flood_load[k]) begin
          push_load(k, flood_line.ctx, in_line(flood_line));
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic start_flood(line_t line, int load_lane, bit [3:0] store_lanes);
    flood_line = line;
    for (int k = 0; k < 4; k++) begin
      flood_store[k] = store_lanes[k];
      flood_load[k] = k == load_lane;
    end
    flood_on = 1;
    fork
      flood_thread();
    join_none
  endtask

  task automatic stop_flood();
    flood_on = 0;
    for (int k = 0; k < 4; k++) begin
      flood_store[k] = 0;
      flood_load[k] = 0;
    end
    wait_idle();
  endtask

  function automatic void lane_counts(output longint accepted [4], output longint written [4]);
    for (int k = 0; k < 4; k++) begin
      accepted[k] = model.lane_accepted[k];
      written[k] = model.lane_written[k];
    end
  endfunction

  // each store lane has at least a fifth of the bank's write-throughs between two counts
  function automatic void check_store_shares(string what, bit [3:0] store_lanes, longint cycles,
                                             longint accepted_from [4], longint written_from [4],
                                             longint accepted_to [4], longint written_to [4]);
    longint accepted [4];
    longint written [4];
    longint total = 0;
    string  counts;
    for (int k = 0; k < 4; k++) begin
      accepted[k] = accepted_to[k] - accepted_from[k];
      written[k] = written_to[k] - written_from[k];
      if (store_lanes[k]) begin
        total += written[k];
      end
    end
    counts = $sformatf("lanes 0 to 3 had %0d, %0d, %0d and %0d requests accepted and %0d, %0d, %0d and %0d write-throughs",
                       accepted[0], accepted[1], accepted[2], accepted[3], written[0], written[1], written[2],
                       written[3]);
    $display("store turns, %s: in %0d cycles %s", what, cycles, counts);
    if (total == 0) begin
      model.error($sformatf("store turns, %s: no write-through in %0d cycles (%s)", what, cycles, counts));
    end
    for (int k = 0; k < 4; k++) begin
      if (store_lanes[k] && written[k] * 5 < total) begin
        model.error($sformatf("store turns, %s: lane %0d had %0d of the bank's %0d write-throughs in %0d cycles, under a fifth (%s)",
                              what, k, written[k], total, cycles, counts));
      end
    end
  endfunction

  // lane 0 brings line F of bank 2 in, then lane 3 loads F while lanes 0 and 1 store to other
  // lines of the bank in every cycle, and 100 cycles in lane 2 offers one store to the bank, which must be written
  // through within 300 cycles of its acceptance
  task automatic store_turn_lone_store();
    bit [7:0] ctx = 8'h6C;
    int bank = 2;
    line_t present = new_line(ctx, bank, 5);
    line_t lone = new_line(ctx, bank, 7);
    line_t lines[$];
    longint start;
    longint accepted_at;
    longint requests_before;
    longint accepted_from [4];
    longint written_from [4];
    longint accepted_to [4];
    longint written_to [4];
    int seq = -1;
    lines.push_back(present);
    fill_lines(lines);
    requests_before = model.line_requests;
    lane_counts(accepted_from, written_from);
    start = cycle;
    push_store(2, ctx, in_line(lone), start + 100);
    start_flood(present, 3, 4'b0011);
    while ((lane_queue[2].size() > 0 || lane_presenting[2]) && cycle < start + 150) begin
      @(negedge clk);
    end
    accepted_at = cycle;
    if (model.pending[2 * 4 + bank].size() == 1) begin
      seq = model.pending[2 * 4 + bank][0].seq;
    end
    if (seq < 0) begin
      model.error($sformatf("store turns: lane 2's store to bank %0d not accepted by cycle %0d", bank, cycle));
    end else begin
      while (!model.store_written.exists(seq) && cycle < accepted_at + 300) begin
        @(negedge clk);
      end
      lane_counts(accepted_to, written_to);
      if (model.store_written.exists(seq)) begin
        $display("store turns: lane 2's store to bank %0d, accepted by cycle %0d, written through at cycle %0d", bank,
                 accepted_at, model.store_written[seq]);
      end else begin
        model.error($sformatf("store turns: lane 2's store to bank %0d, accepted by cycle %0d, not written through by cycle %0d while lanes 0 and 1 store to the bank and lane 3 loads a present line of it; since cycle %0d lanes 0 to 2 had %0d, %0d and %0d write-throughs",
                              bank, accepted_at, cycle, start, written_to[0] - written_from[0],
                              written_to[1] - written_from[1], written_to[2] - written_from[2]));
      end
    end
    wait_until(start + 600);
    lane_counts(accepted_to, written_to);
    stop_flood();
    check_store_shares("lanes 0 and 1 store, lane 3 loads, lane 2 stores once", 4'b0011, 600, accepted_from,
                       written_from, accepted_to, written_to);
    if (model.line_requests != requests_before) begin
      model.error($sformatf("store turns: %0d line requests while the loading lane read a present line",
                            model.line_requests - requests_before));
    end
  endtask

  // three lanes store to bank 2 in every cycle beside a lane that loads a present line of it, for each place of the
  // loading lane; each store lane must have a fifth of the bank's write-throughs over 2000 cycles
  task automatic store_turn_shares();
    bit [7:0] ctx = 8'h6D;
    int bank = 2;
    line_t present = new_line(ctx, bank, 5);
    line_t lines[$];
    longint requests_before;
    longint accepted_from [4];
    longint written_from [4];
    longint accepted_to [4];
    longint written_to [4];
    lines.push_back(present);
    fill_lines(lines);
    requests_before = model.line_requests;
    for (int place = 0; place < 4; place++) begin
      int load_lane = 3 - place;
      bit [3:0] store_lanes = 4'b1111 & ~(4'b0001 << load_lane);
      start_flood(present, load_lane, store_lanes);
      wait_cycles(100);
      lane_counts(accepted_from, written_from);
      wait_cycles(2000);
      lane_counts(accepted_to, written_to);
      stop_flood();
      check_store_shares($sformatf("lane %0d loads, the others store", load_lane), store_lanes, 2000, accepted_from,
                         written_from, accepted_to, written_to);
    end
    if (model.line_requests != requests_before) begin
      model.error($sformatf("store turns: %0d line requests while the loading lane read a present line",
                            model.line_requests - requests_before));
    end
  endtask

  task automatic test_store_turns();
    store_turn_lone_store();
    store_turn_shares();
  endtask

  task automatic test_apb();
    bit [7:0] ctx = 8'h91;
    line_t resident[$];
    line_t waiting[$];
    line_t line;
    longint previous;
    bit error_flag;
    bit [31:0] status;
    line_t single[$];
    bit [11:0] unmapped [6] = '{12'h00C, 12'h020, 12'h100, 12'hFFC, 12'h001, 12'h006};
    bit [11:0] read_only [8] = '{12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h00C, 12'h800};

    // map, access and errors
    wait_apb_cycles(40);
    expect_read(12'h000, 32'h4C31_0001, 0);
    expect_read(12'h004, 32'h0000_0001, 0);
    expect_read(12'h008, 32'h0, 0);
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1);
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, error_flag);
      if (!error_flag) begin
        model.error($sformatf("write to %03h gave no pslverr", read_only[i]));
      end
    end
    expect_read(12'h000, 32'h4C31_0001, 0);
    apb_write(12'h004, 32'hFFFF_FFF9, error_flag);
    if (error_flag) begin
      model.error("CTRL write gave pslverr");
    end
    expect_read(12'h004, 32'h0000_0001, 0);
    check_counters();

    // enable at 0: misses fill nothing, hits and store invalidation as usual
    for (int i = 0; i < 4; i++) begin
      resident.push_back(new_line(ctx, i));
    end
    fill_lines(resident);
    set_control(0, 0);
    expect_read(12'h004, 32'h0000_0000, 0);
    wait_cycles(12);
    line = new_line(ctx);
    single.push_back(line);
    previous = model.line_requests;
    load_lines(single);
    load_lines(single);
    if (model.line_requests - previous != 2) begin
      model.error($sformatf("enable 0: %0d line requests for two loads of a new line", model.line_requests - previous));
    end
    previous = model.line_requests;
    load_lines(resident);
    if (model.line_requests - previous != 0) begin
      model.error("enable 0: a resident line missed");
    end
    push_store(0, ctx, in_line(resident[0]));
    wait_idle();
    previous = model.line_requests;
    single.delete();
    single.push_back(resident[0]);
    load_lines(single);
    if (model.line_requests - previous != 1) begin
      model.error("enable 0: a load after a store hit did not miss");
    end
    set_control(1, 0);
    wait_cycles(12);

    // STATUS counts loads waiting for L2
    l2.hold_beats = 1;
    for (int i = 0; i < 4; i++) begin
      waiting.push_back(new_line(ctx, i));
    end
    foreach (waiting[i]) begin
      push_load(i, ctx, in_line(waiting[i]));
    end
    push_load(0, ctx, in_line(waiting[1]));
    push_load(2, ctx, in_line(waiting[3]));
    wait_cycles(40);
    wait_apb_cycles(30);
    apb_read(12'h008, status, error_flag);
    if (status[15:8] != 8'd6 || status[0] != 0) begin
      model.error($sformatf("STATUS %08h with six loads waiting for L2, expected 00000600", status));
    end

    // a shootdown held by a fill in its range shows as busy
    push_shootdown(ctx, waiting[0].va[46:12], waiting[0].va[46:12]);
    wait_cycles(40);
    wait_apb_cycles(30);
    apb_read(12'h008, status, error_flag);
    if (status[0] != 1) begin
      model.error($sformatf("STATUS %08h during a shootdown", status));
    end
    l2.hold_beats = 0;
    wait_idle();

    // invalidate-all with a fill in flight
    resident.delete();
    for (int i = 0; i < 8; i++) begin
      resident.push_back(new_line(ctx));
    end
    fill_lines(resident);
    line = new_line(ctx);
    l2.hold_beats = 1;
    push_load(1, ctx, in_line(line));
    wait_cycles(20);
    set_control(1, 1);
    wait_apb_cycles(15);
    l2.hold_beats = 0;
    wait_invalidate();
    wait_idle();
    resident.push_back(line);
    previous = model.line_requests;
    load_lines(resident);
    if (model.line_requests - previous != 9) begin
      model.error($sformatf("%0d of 9 lines missed after invalidate-all", model.line_requests - previous));
    end

    // a second write of 1 while bit 1 still reads 1
    resident.delete();
    for (int i = 0; i < 8; i++) begin
      resident.push_back(new_line(ctx));
    end
    fill_lines(resident);
    set_control(1, 1);
    set_control(1, 1);
    wait_invalidate();
    wait_idle();
    previous = model.line_requests;
    load_lines(resident);
    if (model.line_requests - previous != 8) begin
      model.error($sformatf("%0d of 8 lines missed after two invalidate-all writes", model.line_requests - previous));
    end

    // invalidate-all and enable changes during traffic
    build_pool(48, 3, 8, 4);
    fork
      random_traffic(3000);
      begin
        for (int i = 0; i < 4; i++) begin
          wait_cycles(300 + rng.below(200));
          set_control(1, 1);
          wait_invalidate();
          set_control(i % 2, 0);
        end
        set_control(1, 0);
      end
    join
    wait_idle();
    check_counters();
  endtask

  // tree-PLRU never replaces either of the two lines touched last in a set, whichever ways the lines took
  // each set gets a random pair, touched set after set, so that a state shared between sets shows
  task automatic replacement_order();
    bit [7:0] ctx = 8'h4B;
    line_t resident [4][32][$];
    line_t last_two [4][32][2];
    int previous;
    set_control(1, 1);
    wait_invalidate();
    wait_idle();
    for (int s = 0; s < 32; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          line_t line = new_line(ctx, b, s);
          resident[b][s].push_back(line);
          push_load(b, ctx, in_line(line));
        end
      end
    end
    wait_idle();
    wait_cycles(20);

    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 32; s++) begin
        for (int b = 0; b < 4; b++) begin
          resident[b][s].shuffle();
          last_two[b][s][0] = resident[b][s][0];
          last_two[b][s][1] = resident[b][s][1];
        end
      end
      for (int step = 0; step < 2; step++) begin
        for (int s = 0; s < 32; s++) begin
          for (int b = 0; b < 4; b++) begin
            push_load(b, ctx, in_line(last_two[b][s][step]));
          end
        end
      end
      wait_idle();

      // a fifth line in every set
      for (int s = 0; s < 32; s++) begin
        for (int b = 0; b < 4; b++) begin
          line_t line = new_line(ctx, b, s);
          resident[b][s].delete();
          resident[b][s].push_back(last_two[b][s][0]);
          resident[b][s].push_back(last_two[b][s][1]);
          resident[b][s].push_back(line);
          push_load(b, ctx, in_line(line));
        end
      end
      wait_idle();
      wait_cycles(20);

      previous = model.line_requests;
      for (int s = 0; s < 32; s++) begin
        for (int b = 0; b < 4; b++) begin
          push_load(b, ctx, in_line(last_two[b][s][0]));
          push_load(b, ctx, in_line(last_two[b][s][1]));
        end
      end
      wait_idle();
      if (model.line_requests != previous) begin
        model.error($sformatf("round %0d: %0d of the 256 lines touched last in their sets were replaced", round,
                              model.line_requests - previous));
      end
    end
  endtask

  // all lines oversubscribed: replacement, four ways in flight, a full outstanding-load table
  task automatic test_replacement();
    bit [7:0] ctx = 8'h44;
    line_t lines[$];
    replacement_order();
    build_pool(96, 2, 2, 2);
    store_percent = 15;
    traffic_percent = 80;
    l2.min_delay = 20;
    l2.max_delay = 120;
    random_traffic(3000);
    wait_idle();
    default_l2();

    // 32 lines of one bank and their secondaries, with every beat held back
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 4; w++) begin
        lines.push_back(new_line(ctx, 2, s));
      end
    end
    for (int s = 0; s < 2; s++) begin
      lines.push_back(new_line(ctx, 2, 8 + s));
    end
    l2.hold_beats = 1;
    foreach (lines[i]) begin
      push_load(i % 4, ctx, in_line(lines[i]));
      push_load((i + 1) % 4, ctx, in_line(lines[i]));
    end
    wait_cycles(300);
    l2.hold_beats = 0;
    wait_idle();
    load_lines(lines);

    // write-throughs waiting for L2 queue space
    l2.hold_requests = 1;
    foreach (lines[i]) begin
      if (i < 12) begin
        push_store(i % 4, ctx, in_line(lines[i]));
        push_load(i % 4, ctx, in_line(lines[i + 12]));
      end
    end
    wait_cycles(100);
    l2.hold_requests = 0;
    wait_idle();
    load_lines(lines);
  endtask

  task automatic test_random();
    build_pool(64, 4, 12, 6);
    store_percent = 25;
    shootdown_percent = 3;
    traffic_percent = 60;
    resp_ready_percent = 85;
    l2.ready_percent = 85;
    l2.gap_percent = 15;
    l2.max_delay = 30;
    fork
      random_traffic(12000);
      begin
        wait_cycles(2000);
        set_control(0, 0);
        wait_cycles(1000);
        set_control(1, 1);
        wait_invalidate();
        wait_cycles(1500);
        set_control(1, 0);
      end
    join
    shootdown_percent = 0;
    resp_ready_percent = 100;
    wait_idle();
    default_l2();
  endtask

  // requests on every lane and a shootdown stand ready across a reset
  function automatic void offer_across_reset();
    for (int k = 0; k < 4; k++) begin
      line_t line = pool[rng.below(pool.size())];
      push_load(k, line.ctx, in_line(line));
    end
    random_shootdown();
  endfunction

  task automatic test_reset_core();
    bit [31:0] value;
    bit error_flag;
    bit [7:0] ctx = 8'h6C;
    bit [34:0] base = {26'(rng.next()), 9'd0};
    line_t lines[$];
    line_t missing;

    // a line in every set and bank, remapped by a reset that cuts short a shootdown of their pages
    for (int set = 0; set < 32; set++) begin
      for (int b = 0; b < 4; b++) begin
        line_t line;
        line.ctx = ctx;
        line.va = page_va(base + 35'(set >> 3), b, set & 7, 0, 0);
        lines.push_back(line);
      end
    end
    fill_lines(lines);
    missing.ctx = ctx;
    missing.va = page_va(base + 35'd4, 0, 1, 0, 0);
    l2.hold_beats = 1;
    push_load(0, ctx, in_line(missing));
    wait_cycles(20);
    push_shootdown(ctx, base, base + 35'd4);
    wait_cycles(40);
    if (!model.sd_busy) begin
      model.error("shootdown acknowledged while a fill in its range was held back");
    end
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 4; k++) begin
        int set = k < 2 ? 31 - i : i;
        push_load(k, ctx, in_line(lines[set * 4 + k]));
      end
    end
    core_reset(8);
    l2.hold_beats = 0;
    wait_idle();

    build_pool(48, 3, 8, 4);
    store_percent = 30;
    shootdown_percent = 4;
    traffic_percent = 60;
    resp_ready_percent = 80;
    l2.max_delay = 40;

    // mid-traffic, at random points
    traffic_on = 1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(150 + rng.below(300));
      offer_across_reset();
      core_reset(8);
      wait_core_ready();
    end
    traffic_on = 0;
    wait_idle();
    check_counters();

    // in each cycle of a CTRL write, its invalidate-all crossing to the core and the answer crossing back
    traffic_percent = 15;
    traffic_on = 1;
    for (int k = 0; k < 140; k++) begin
      fork
        set_control(1, 1);
        begin
          wait_cycles(k);
          offer_across_reset();
          core_reset(8);
        end
      join
      apb_read(12'h010, value, error_flag);
      wait_core_ready();
      wait_invalidate();
    end
    traffic_on = 0;
    resp_ready_percent = 100;
    wait_idle();
    check_counters();
    default_l2();
  endtask

  // a read of a status or counter register after an APB reset alone, at a delay after its release, against a read
  // just before the reset: 0 up to release edge 8, then the count since the last core reset, which equals the
  // earlier read on an idle core and is no less than it under traffic
  task automatic read_after_apb_reset(bit [11:0] address, int delay, bit idle, output int release_edge);
    bit [31:0] earlier;
    bit [31:0] value;
    bit error_flag;
    wait_apb_cycles(12);
    apb_read(address, earlier, error_flag);
    apb_reset(4);
    wait_apb_cycles(delay);
    apb_read(address, value, error_flag);
    release_edge = apb_release_edges;
    if (error_flag) begin
      model.error($sformatf("APB read %03h gave pslverr after an APB reset", address));
    end else if (release_edge <= 8 && value != 0) begin
      model.error($sformatf("APB read %03h at release edge %0d gave %08h, expected 0", address, release_edge, value));
    end else if (release_edge > 8 && (idle ? value != earlier : value < earlier)) begin
      model.error($sformatf("APB read %03h at release edge %0d gave %08h, %s %08h read before the APB reset", address,
                            release_edge, value, idle ? "expected the" : "below the", earlier));
    end
  endtask

  task automatic test_reset_apb();
    bit [31:0] value;
    bit error_flag;
    bit [11:0] snapshot_registers [5] = '{12'h008, 12'h010, 12'h014, 12'h018, 12'h01C};
    int release_edge;
    int cleared_reads = 0;
    int snapshot_reads = 0;
    build_pool(48, 3, 8, 4);
    store_percent = 25;
    shootdown_percent = 3;
    traffic_percent = 40;
    traffic_on = 1;

    // in each cycle of a CTRL write and of its crossing into the core
    for (int k = 0; k < 16; k++) begin
      fork
        set_control(1, 1);
        begin
          wait_apb_cycles(k);
          apb_reset(4);
          expect_read(12'h000, 32'h4C31_0001, 0);
        end
      join
      apb_read(12'h004, value, error_flag);
      if (value[0] != 1) begin
        model.error($sformatf("CTRL %08h after an APB reset", value));
      end
      set_control(1, 1);
      wait_invalidate();
    end

    // enable at 0 returns to 1 with an APB reset
    set_control(0, 0);
    wait_cycles(50);
    apb_reset(4);
    expect_read(12'h004, 32'h0000_0001, 0);

    // a counter read cut by an APB reset
    for (int k = 0; k < 6; k++) begin
      fork
        apb_read(12'h010, value, error_flag);
        begin
          wait_apb_cycles(k % 3);
          apb_reset(4);
        end
      join
    end

    // counter reads in the first cycles after an APB reset, mid-traffic and then on an idle core
    for (int delay = 0; delay < 9; delay++) begin
      read_after_apb_reset(12'h010, delay, 0, release_edge);
    end
    traffic_on = 0;
    wait_idle();
    for (int delay = 4; delay < 8; delay++) begin
      foreach (snapshot_registers[i]) begin
        read_after_apb_reset(snapshot_registers[i], delay, 1, release_edge);
        if (release_edge <= 8) begin
          cleared_reads++;
        end else begin
          snapshot_reads++;
        end
      end
    end
    $display("APB reset: %0d idle reads by release edge 8, %0d after it", cleared_reads, snapshot_reads);
    if (cleared_reads == 0 || snapshot_reads == 0) begin
      model.error("the reads after an APB reset missed one side of release edge 8");
    end
    check_counters();
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    bit error_flag;
    build_pool(48, 3, 8, 4);
    store_percent = 25;
    shootdown_percent = 3;
    traffic_percent = 50;
    traffic_on = 1;
    for (int k = 0; k < 28; k++) begin
      wait_cycles(100 + rng.below(200));
      fork
        set_control(1, 1);
        begin
          wait_cycles(k * 5);
          offer_across_reset();
          fork
            core_reset(8);
            begin
              #((k % 6) * 1ns);
              apb_reset(4);
              expect_read(12'h000, 32'h4C31_0001, 0);
            end
          join
        end
      join
      wait_core_ready();
      apb_read(12'h004, value, error_flag);
      if (value[1]) begin
        wait_invalidate();
      end
      set_control(1, 1);
      wait_invalidate();
    end
    traffic_on = 0;
    wait_idle();
    check_counters();
  endtask

  // counterexamples of the protocol models, replayed at the ports

  // the top's netlist runs compile without the design's package, so its table size is repeated here
  localparam int OLT_ENTRIES = 32;

  string model_case;

  task automatic response_watchdog();
    longint seen = responses_taken;
    longint since = cycle;
    forever begin
      @(negedge clk);
      if (responses_taken != seen || model.loads_in_flight == 0) begin
        seen = responses_taken;
        since = cycle;
      end else if (cycle - since >= 200) begin
        model.error($sformatf("%s: no response for 200 cycles with %0d loads owed", model_case,
                              model.loads_in_flight));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted();
    while (!lanes_empty()) begin
      @(negedge clk);
    end
  endtask

  function automatic int request_tag(line_t line, int other_than = -1);
    for (int t = 0; t < 256; t++) begin
      if (t != other_than && model.requests[t].busy && model.requests[t].ctx == line.ctx &&
          model.requests[t].va[46:7] == line.va[46:7]) begin
        return t;
      end
    end
    return -1;
  endfunction

  task automatic wait_request(line_t line, output int tag, input int other_than = -1);
    int waited = 0;
    tag = request_tag(line, other_than);
    while (tag < 0 && waited < 200) begin
      @(negedge clk);
      waited++;
      tag = request_tag(line, other_than);
    end
    if (tag < 0) begin
      model.error($sformatf("%s: no line request for va %012h", model_case, line.va));
    end
  endtask

  task automatic release_and_wait(int tag, bit [3:0] sectors);
    int waited = 0;
    if (tag < 0) begin
      return;
    end
    void'(l2.release_beats(8'(tag), sectors));
    while ((model.requests[tag].arrived & sectors) != sectors && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if ((model.requests[tag].arrived & sectors) != sectors) begin
      model.error($sformatf("%s: beats %b of tag %02h not taken", model_case, sectors, tag));
    end
  endtask

  function automatic void expect_answers(int count);
    if (model.answers.size() != count) begin
      model.error($sformatf("%s: %0d of %0d loads answered", model_case, model.answers.size(), count));
    end
  endfunction

  // loads to one sector beyond the table size, beats held until every load is in
  task automatic model_full_table();
    bit [7:0] ctx = 8'hA1;
    line_t x = new_line(ctx, 0);
    int tag;
    model_case = "full table";
    model.answers.delete();
    l2.hold_beats = 1;
    for (int i = 0; i < OLT_ENTRIES + 2; i++) begin
      push_load(i % 4, ctx, in_line(x, 0), 0, i);
    end
    wait_accepted();
    wait_cycles(20);
    wait_request(x, tag);
    if (model.lines_owed != 1) begin
      model.error($sformatf("%s: %0d line requests for one line", model_case, model.lines_owed));
    end

    // sector 0 first, then the rest
    release_and_wait(tag, 4'b0001);
    l2.hold_beats = 0;
    wait_idle();
    expect_answers(OLT_ENTRIES + 2);
  endtask

  // five lines of one set from one lane, then the fifth again, beats held until all six are in
  task automatic model_full_set();
    bit [7:0] ctx = 8'hA2;
    int set = rng.below(32);
    line_t lines[$];
    int tag;
    model_case = "full set";
    model.answers.delete();
    for (int i = 0; i < 5; i++) begin
      lines.push_back(new_line(ctx, 0, set));
    end
    l2.hold_beats = 1;
    foreach (lines[i]) begin
      push_load(0, ctx, in_line(lines[i], 0));
    end
    push_load(0, ctx, in_line(lines[4], 0));
    wait_accepted();
    wait_cycles(20);
    $display("%s: %0d line requests out with the beats held", model_case, model.lines_owed);
    wait_request(lines[0], tag);

    // the first line frees its way once all four beats are in
    release_and_wait(tag, 4'b1111);
    l2.hold_beats = 0;
    wait_idle();
    expect_answers(6);
  endtask

  // a store hits a line in flight, then another lane misses on the line twice before the old fill's beat lands
  task automatic model_secondary_link();
    bit [7:0] ctx = 8'hA3;
    line_t x = new_line(ctx, 0);
    line_t early = new_line(ctx, 0, (int'(x.va[13:9]) + 1) % 32);
    bit [46:0] va = in_line(x, 0);
    bit [255:0] old_sector;
    bit [255:0] new_sector;
    line_t others[$];
    int early_tag;
    int first_tag;
    int second_tag;
    int last;
    model_case = "secondary link";

    // three other lines fill the set, so the new miss can only take the way that the store freed
    for (int i = 0; i < 3; i++) begin
      others.push_back(new_line(ctx, 0, int'(x.va[13:9])));
    end
    fill_lines(others);
    model.answers.delete();
    old_sector = memory.value_at(ctx, va, cycle);

    // a miss of another set holds an OLT entry across the first line request and frees it before the second, so
    // the second gets a lower index than the first
    l2.hold_beats = 1;
    push_load(0, ctx, in_line(early));
    wait_request(early, early_tag);

    // L2 takes the first line request of x and nothing after it
    l2.requests_allowed = 1;
    push_load(0, ctx, va);
    push_store(0, ctx, va, cycle + 6);
    last = lane_queue[0].size() - 1;
    lane_queue[0][last].data = ~old_sector;
    lane_queue[0][last].mask = 32'hFFFF_FFFF;
    wait_request(x, first_tag);
    wait_accepted();
    wait_cycles(10);
    if (model.stores_in_flight != 1) begin
      model.error($sformatf("%s: store written through ahead of its turn", model_case));
    end
    release_and_wait(early_tag, 4'b1111);
    wait_cycles(10);

    // two loads of lane 1, the second joining the new miss
    push_load(1, ctx, va);
    push_load(1, ctx, va, cycle + 4);
    wait_accepted();
    wait_cycles(20);

    // the old fill's sector, then the write-through and the new request
    release_and_wait(first_tag, 4'b0001);
    wait_cycles(20);
    l2.requests_allowed = -1;
    wait_request(x, second_tag, first_tag);
    release_and_wait(second_tag, 4'b1111);
    l2.hold_beats = 0;
    wait_idle();
    new_sector = memory.value_at(ctx, va, cycle);
    $display("%s: OLT indices %0d, %0d and %0d", model_case, early_tag % 64, first_tag % 64, second_tag % 64);

    // the store was decided long before lane 1's loads were accepted, so they are ordered after it
    expect_answers(4);
    foreach (model.answers[i]) begin
      bit [255:0] expected = model.answers[i].lane == 0 ? old_sector : new_sector;
      if (model.answers[i].va[46:7] == x.va[46:7] && model.answers[i].sector != expected) begin
        model.error($sformatf("%s: lane %0d id %0d returned %064h, expected %s data %064h", model_case,
                              model.answers[i].lane, model.answers[i].id, model.answers[i].sector,
                              model.answers[i].lane == 0 ? "old" : "stored", expected));
      end
    end
  endtask

  task automatic test_model_cases();
    fork
      response_watchdog();
    join_none
    model.keep_answers = 1;
    model_full_table();
    model_full_set();
    model_secondary_link();
    model.keep_answers = 0;
    default_l2();
  endtask

  task automatic run_test(string name);
    latency_probe();
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "shootdown": test_shootdown();
      "races": test_races();
      // sign-off takes twelve runs at most, so the backpressure run also carries the store turns
      "backpressure": begin
        test_backpressure();
        test_store_turns();
      end
      "apb": test_apb();
      "replacement": test_replacement();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "model_cases": test_model_cases();
      "store_turns": test_store_turns();
      default: model.error($sformatf("no test named %s", name));
    endcase
    wait_idle();
    check_counters();
  endtask
