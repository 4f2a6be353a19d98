module l1_cache_tb;

  import l1_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit         store;
    bit [7:0]   ctx;
    bit [46:0]  va;
    bit [255:0] data;
    bit [31:0]  mask;
    int         id;
    longint     not_before;
  } request_t;

  typedef struct {
    bit [7:0]  ctx;
    bit [46:0] va;
  } line_t;

  // clocks and resets
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  // lanes
  logic         req_valid [4];
  logic         req_ready [4];
  logic         req_store [4];
  logic [46:0]  req_va [4];
  logic [7:0]   req_ctx [4];
  logic [255:0] req_data [4];
  logic [31:0]  req_mask [4];
  logic [5:0]   req_id [4];
  logic         resp_valid [4];
  logic         resp_ready [4];
  logic [255:0] resp_data [4];
  logic [5:0]   resp_id [4];

  // L2
  logic         l2req_valid;
  logic         l2req_ready;
  logic         l2req_ready_q;
  logic         l2req_write;
  logic [46:5]  l2req_va;
  logic [7:0]   l2req_ctx;
  logic [255:0] l2req_data;
  logic [31:0]  l2req_mask;
  logic [7:0]   l2req_tag;
  logic         l2fill_valid;
  logic         l2fill_valid_q;
  logic         l2fill_ready;
  logic [7:0]   l2fill_tag;
  logic [1:0]   l2fill_sector;
  logic [255:0] l2fill_data;

  // shootdown
  logic         sd_valid;
  logic         sd_valid_q;
  logic         sd_ready;
  logic [34:0]  sd_start;
  logic [34:0]  sd_end;
  logic [7:0]   sd_ctx;
  logic         sd_ack;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [11:0]  scan_out;

  // the L2 stop and the shootdown initiator are reset with rst_n
  assign l2req_ready = l2req_ready_q & rst_n;
  assign l2fill_valid = l2fill_valid_q & rst_n;
  assign sd_valid = sd_valid_q & rst_n;

  l1_cache dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_store   (req_store[0]),
    .req0_va      (req_va[0]),
    .req0_ctx     (req_ctx[0]),
    .req0_data    (req_data[0]),
    .req0_mask    (req_mask[0]),
    .req0_id      (req_id[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_store   (req_store[1]),
    .req1_va      (req_va[1]),
    .req1_ctx     (req_ctx[1]),
    .req1_data    (req_data[1]),
    .req1_mask    (req_mask[1]),
    .req1_id      (req_id[1]),
    .req2_valid   (req_valid[2]),
    .req2_ready   (req_ready[2]),
    .req2_store   (req_store[2]),
    .req2_va      (req_va[2]),
    .req2_ctx     (req_ctx[2]),
    .req2_data    (req_data[2]),
    .req2_mask    (req_mask[2]),
    .req2_id      (req_id[2]),
    .req3_valid   (req_valid[3]),
    .req3_ready   (req_ready[3]),
    .req3_store   (req_store[3]),
    .req3_va      (req_va[3]),
    .req3_ctx     (req_ctx[3]),
    .req3_data    (req_data[3]),
    .req3_mask    (req_mask[3]),
    .req3_id      (req_id[3]),
    .resp0_valid  (resp_valid[0]),
    .resp0_ready  (resp_ready[0]),
    .resp0_data   (resp_data[0]),
    .resp0_id     (resp_id[0]),
    .resp1_valid  (resp_valid[1]),
    .resp1_ready  (resp_ready[1]),
    .resp1_data   (resp_data[1]),
    .resp1_id     (resp_id[1]),
    .resp2_valid  (resp_valid[2]),
    .resp2_ready  (resp_ready[2]),
    .resp2_data   (resp_data[2]),
    .resp2_id     (resp_id[2]),
    .resp3_valid  (resp_valid[3]),
    .resp3_ready  (resp_ready[3]),
    .resp3_data   (resp_data[3]),
    .resp3_id     (resp_id[3]),
    .l2req_valid  (l2req_valid),
    .l2req_ready  (l2req_ready),
    .l2req_write  (l2req_write),
    .l2req_va     (l2req_va),
    .l2req_ctx    (l2req_ctx),
    .l2req_data   (l2req_data),
    .l2req_mask   (l2req_mask),
    .l2req_tag    (l2req_tag),
    .l2fill_valid (l2fill_valid),
    .l2fill_ready (l2fill_ready),
    .l2fill_tag   (l2fill_tag),
    .l2fill_sector(l2fill_sector),
    .l2fill_data  (l2fill_data),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_start     (sd_start),
    .sd_end       (sd_end),
    .sd_ctx       (sd_ctx),
    .sd_ack       (sd_ack),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'h0),
    .scan_out     (scan_out)
  );

  // models
  random_source       rng;
  l2_memory           memory;
  l2_stop             l2;
  shootdown_initiator initiator;
  l1_ref_model        model;

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint cycle_limit;
  longint last_progress;
  bit     finished;

  // lane drivers
  request_t lane_queue [4][$];
  bit       lane_presenting [4];
  request_t lane_current [4];
  bit       id_busy [4][64];
  bit       resp_hold [4];
  int       resp_ready_percent;

  // fill and shootdown drivers
  bit                          fill_presenting;
  l2_stop::beat_t              fill_current;
  bit                          sd_presenting;
  shootdown_initiator::range_t sd_current;

  // reset tracking, in edges of each clock
  bit  core_started;
  bit  apb_started;
  int  core_low_edges;
  int  core_release_edges;
  int  apb_low_edges;
  int  apb_release_edges;
  bit  core_ready_seen [6];
  bit  ready_check_off;
  longint responses_taken;
  int     core_resets;
  int     apb_resets;
  int     invalidates;

  // APB monitor
  int         apb_completed;
  bit [31:0]  apb_last_rdata;
  bit         apb_last_error;
  bit         apb_busy;
  longint     enable_settle_at;
  bit         enable_settle_value;

  // order of l2req transfers by bank and of responses by bank, logged while a test asks for it
  bit order_log;
  int l2req_order [$];
  int resp_order [4][$];

  // random traffic
  line_t pool [$];
  bit    traffic_on;
  int    traffic_percent;
  int    store_percent;
  int    shootdown_percent;

  function automatic bit core_in_reset_window();
    return core_low_edges >= 5 || (core_release_edges >= 1 && core_release_edges <= 4);
  endfunction

  function automatic bit apb_in_reset_window();
    return apb_low_edges >= 5 || (apb_release_edges >= 1 && apb_release_edges <= 4);
  endfunction

  function automatic int free_id(int lane);
    int start = rng.below(64);
    for (int i = 0; i < 64; i++) begin
      int id = (start + i) % 64;
      if (!id_busy[lane][id]) begin
        return id;
      end
    end
    return -1;
  endfunction

  // core clock edge: check, feed the models, then drive the next cycle
  logic         prev_resp_stall [4];
  logic [255:0] prev_resp_data [4];
  logic [5:0]   prev_resp_id [4];
  logic         prev_l2req_stall;
  logic [106:0] prev_l2req_payload;

  always @(posedge clk) begin : core_edge
    bit lost;
    bit in_window;
    bit any_output;
    int bank_count [4];
    int id;
    int index;
    logic [106:0] l2req_payload;
    cycle++;
    model.now = cycle;

    if (!rst_n) begin
      core_started = 1;
      core_low_edges++;
      core_release_edges = 0;
      if (core_low_edges == 1) begin
        core_resets++;
        model.core_reset();
        initiator.reset(cycle);
        fill_presenting = 0;
        for (int k = 0; k < 4; k++) begin
          for (int i = 0; i < 64; i++) begin
            id_busy[k][i] = 0;
          end
          if (lane_presenting[k] && !lane_current[k].store) begin
            id_busy[k][req_id[k]] = 1;
          end
        end
      end
    end else if (core_started) begin
      if (core_low_edges > 0) begin
        core_release_edges = 0;
        ready_check_off = 0;
        for (int i = 0; i < 6; i++) begin
          core_ready_seen[i] = 0;
        end
      end
      core_low_edges = 0;
      if (core_release_edges < 1000000) begin
        core_release_edges++;
      end
    end
    lost = core_low_edges >= 1 && core_low_edges <= 4;
    in_window = core_in_reset_window();

    // closed ports in reset
    if (in_window) begin
      any_output = l2req_valid | l2fill_ready | sd_ready | sd_ack;
      for (int k = 0; k < 4; k++) begin
        any_output = any_output | req_ready[k] | resp_valid[k];
      end
      if (any_output) begin
        model.error($sformatf("core port open in reset (low edge %0d, release edge %0d)", core_low_edges,
                              core_release_edges));
      end
    end

    // no unknown control output once out of reset
    if (core_release_edges > 4 && core_low_edges == 0) begin
      any_output = $isunknown({l2req_valid, l2fill_ready, sd_ready, sd_ack});
      for (int k = 0; k < 4; k++) begin
        any_output = any_output | $isunknown({req_ready[k], resp_valid[k]});
      end
      if (any_output) begin
        model.error($sformatf("unknown control output: req_ready %b%b%b%b resp_valid %b%b%b%b l2req_valid %b l2fill_ready %b sd_ready %b sd_ack %b",
                              req_ready[0], req_ready[1], req_ready[2], req_ready[3], resp_valid[0], resp_valid[1],
                              resp_valid[2], resp_valid[3], l2req_valid, l2fill_ready, sd_ready, sd_ack));
      end
    end

    // hold rules of the cache outputs
    if (core_started && rst_n && !lost && !in_window) begin
      l2req_payload = {l2req_write, l2req_va, l2req_ctx, l2req_mask, l2req_tag[7:0], l2req_data[15:0]};
      if (prev_l2req_stall && (!l2req_valid || l2req_payload != prev_l2req_payload)) begin
        model.error("l2req dropped or changed before l2req_ready");
      end
      for (int k = 0; k < 4; k++) begin
        if (prev_resp_stall[k] && (!resp_valid[k] || resp_data[k] != prev_resp_data[k] || resp_id[k] != prev_resp_id[k])) begin
          model.error($sformatf("resp%0d dropped or changed before resp%0d_ready", k, k));
        end
      end
    end
    l2req_payload = {l2req_write, l2req_va, l2req_ctx, l2req_mask, l2req_tag[7:0], l2req_data[15:0]};
    prev_l2req_stall = rst_n && l2req_valid && !l2req_ready;
    prev_l2req_payload = l2req_payload;
    for (int k = 0; k < 4; k++) begin
      prev_resp_stall[k] = rst_n && resp_valid[k] && !resp_ready[k];
      prev_resp_data[k] = resp_data[k];
      prev_resp_id[k] = resp_id[k];
    end

    if (core_started && rst_n) begin
      if (sd_ack) begin
        model.sd_acknowledged();
        last_progress = cycle;
      end

      if (l2req_valid && l2req_ready) begin
        if (order_log) begin
          l2req_order.push_back(int'(l2req_va[8:7]));
        end
        if (l2req_write) begin
          model.write_through(l2req_ctx, {l2req_va, 5'b0}, l2req_data, l2req_mask, l2req_tag);
        end else begin
          model.line_request(l2req_ctx, {l2req_va, 5'b0}, l2req_data, l2req_mask, l2req_tag);
        end
        last_progress = cycle;
      end

      if (l2fill_valid && l2fill_ready) begin
        model.fill_taken(l2fill_tag, l2fill_sector);
        fill_presenting = 0;
        last_progress = cycle;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (resp_valid[k] && resp_ready[k]) begin
        if (core_started && rst_n && !lost) begin
          if (order_log) begin
            resp_order[k].push_back(int'(model.loads[k][resp_id[k]].va[8:7]));
          end
          model.response(k, int'(resp_id[k]), resp_data[k]);
          id_busy[k][resp_id[k]] = 0;
          responses_taken++;
        end
        last_progress = cycle;
      end
    end

    for (int b = 0; b < 4; b++) begin
      bank_count[b] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (req_valid[k] && req_ready[k]) begin
        lane_presenting[k] = 0;
        if (rst_n && !lost) begin
          bank_count[lane_current[k].va[8:7]]++;
          if (lane_current[k].store) begin
            model.store_accepted(k, lane_current[k].ctx, lane_current[k].va, lane_current[k].data, lane_current[k].mask);
          end else begin
            model.load_accepted(k, int'(req_id[k]), lane_current[k].ctx, lane_current[k].va);
          end
        end else if (!lane_current[k].store) begin
          id_busy[k][req_id[k]] = 0;
        end
        last_progress = cycle;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_count[b] > 1) begin
        model.last_conflict = cycle;
      end
    end

    if (sd_valid && sd_ready) begin
      sd_presenting = 0;
      if (rst_n && !lost) begin
        model.sd_taken(sd_ctx, sd_start, sd_end);
      end
    end

    // events that end a quiet interval
    for (int k = 0; k < 4; k++) begin
      if (!resp_ready[k]) begin
        model.last_ready_low = cycle;
      end
    end
    if (sd_valid || model.sd_busy || model.invalidate_pending || !rst_n || !apb_rst_n || in_window) begin
      model.last_sweep = cycle;
    end
    model.end_of_edge(rst_n && apb_rst_n && !in_window && core_release_edges > 4);

    // every core port ready again by release edge 64
    if (rst_n && core_release_edges >= 1 && core_release_edges <= 64) begin
      for (int k = 0; k < 4; k++) begin
        if (req_ready[k] || !req_valid[k]) begin
          core_ready_seen[k] = 1;
        end
      end
      if (l2fill_ready) begin
        core_ready_seen[4] = 1;
      end
      if (sd_ready) begin
        core_ready_seen[5] = 1;
      end
      if (model.invalidate_pending) begin
        ready_check_off = 1;
      end
      if (core_release_edges == 64 && !ready_check_off) begin
        for (int i = 0; i < 6; i++) begin
          if (!core_ready_seen[i]) begin
            model.error($sformatf("core port %0d not ready 64 edges after reset", i));
          end
        end
      end
    end

    if (cycle == enable_settle_at) begin
      model.set_enable_state(int'(enable_settle_value));
    end

    // watchdogs
    if (!model.idle() && cycle - last_progress > 5000 && !finished) begin
      model.error("no progress for 5000 cycles");
      last_progress = cycle;
    end
    if (cycle > cycle_limit && !finished) begin
      model.error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end

    // lane drivers
    for (int k = 0; k < 4; k++) begin
      if (!lane_presenting[k] && lane_queue[k].size() > 0 && lane_queue[k][0].not_before <= cycle) begin
        if (lane_queue[k][0].store) begin
          id = rng.below(64);
        end else if (lane_queue[k][0].id >= 0) begin
          id = id_busy[k][lane_queue[k][0].id] ? -1 : lane_queue[k][0].id;
        end else begin
          id = free_id(k);
        end
        if (id >= 0) begin
          lane_current[k] = lane_queue[k].pop_front();
          lane_presenting[k] = 1;
          if (!lane_current[k].store) begin
            id_busy[k][id] = 1;
          end
          req_id[k] <= 6'(id);
        end
      end
      req_valid[k] <= lane_presenting[k];
      req_store[k] <= lane_current[k].store;
      req_va[k] <= lane_current[k].va;
      req_ctx[k] <= lane_current[k].ctx;
      req_data[k] <= lane_current[k].store ? lane_current[k].data : rng.sector();
      req_mask[k] <= lane_current[k].store ? lane_current[k].mask : 32'(rng.next());
      resp_ready[k] <= !resp_hold[k] && (resp_ready_percent >= 100 || rng.chance(resp_ready_percent));
    end

    // L2 stop
    l2req_ready_q <= !l2.hold_requests && l2.requests_allowed != 0 && (l2.ready_percent >= 100 || rng.chance(l2.ready_percent));
    if (!fill_presenting && rst_n && (l2.gap_percent == 0 || !rng.chance(l2.gap_percent))) begin
      index = l2.choose(cycle);
      if (index >= 0) begin
        fill_current = l2.remove(index);
        fill_presenting = 1;
      end
    end
    l2fill_valid_q <= fill_presenting;
    l2fill_tag <= fill_current.tag;
    l2fill_sector <= fill_current.sector;
    l2fill_data <= fill_current.data;

    // shootdown initiator
    if (!sd_presenting && rst_n && initiator.waiting.size() > 0) begin
      sd_current = initiator.waiting.pop_front();
      sd_presenting = 1;
    end
    sd_valid_q <= sd_presenting;
    sd_ctx <= sd_current.ctx;
    sd_start <= sd_current.first;
    sd_end <= sd_current.last;
  end

  // APB clock edge
  always @(posedge apb_clk) begin : apb_edge
    if (!apb_rst_n) begin
      apb_started = 1;
      apb_low_edges++;
      apb_release_edges = 0;
      if (apb_low_edges == 1) begin
        apb_resets++;
      end
    end else if (apb_started) begin
      if (apb_low_edges > 0) begin
        apb_release_edges = 0;
      end
      apb_low_edges = 0;
      if (apb_release_edges < 1000000) begin
        apb_release_edges++;
      end
    end
    if (apb_in_reset_window() && apb_pready) begin
      model.error($sformatf("apb_pready high in reset (low edge %0d, release edge %0d)", apb_low_edges,
                            apb_release_edges));
    end
    if (apb_rst_n && apb_release_edges >= 6 && !apb_pready) begin
      model.error("apb_pready low out of reset");
    end
    if (apb_release_edges > 4 && $isunknown({apb_pready, apb_pslverr})) begin
      model.error("unknown apb_pready or apb_pslverr out of reset");
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completed++;
      apb_last_rdata = apb_prdata;
      apb_last_error = apb_pslverr;

      // a CTRL write acts on the core from this edge on
      if (apb_pwrite && apb_paddr == 12'h004 && !apb_pslverr) begin
        if (apb_pwdata[1]) begin
          invalidates++;
          model.invalidate_started();
        end
        model.set_enable_state(2);
        enable_settle_at = cycle + 10;
        enable_settle_value = apb_pwdata[0];
      end
    end
  end

  // waiting and stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  function automatic bit lanes_empty();
    for (int k = 0; k < 4; k++) begin
      if (lane_queue[k].size() > 0 || lane_presenting[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_idle();
    return model.idle() && lanes_empty() && l2.owed.size() == 0 && !fill_presenting && !sd_presenting &&
           initiator.waiting.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 30000);
    int waited = 0;
    while (!all_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        model.error($sformatf("not idle after %0d cycles: %0d loads, %0d stores, %0d lines owed, shootdown %0d",
                              limit, model.loads_in_flight, model.stores_in_flight, model.lines_owed, model.sd_busy));
        break;
      end
    end
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) begin
      @(negedge clk);
    end
  endtask

  function automatic bit [46:0] make_va(bit [32:0] tag, int set, int bank, int sector, int offset);
    return {tag, 5'(set), 2'(bank), 2'(sector), 5'(offset)};
  endfunction

  function automatic bit [46:0] page_va(bit [34:0] page, int bank, int low_set, int sector, int offset);
    return {page, 3'(low_set), 2'(bank), 2'(sector), 5'(offset)};
  endfunction

  function automatic void push_load(int lane, bit [7:0] ctx, bit [46:0] va, longint not_before = 0, int id = -1);
    request_t r;
    r.store = 0;
    r.ctx = ctx;
    r.va = va;
    r.data = 0;
    r.mask = 0;
    r.id = id;
    r.not_before = not_before;
    lane_queue[lane].push_back(r);
  endfunction

  function automatic void push_store(int lane, bit [7:0] ctx, bit [46:0] va, longint not_before = 0);
    request_t r;
    r.store = 1;
    r.ctx = ctx;
    r.va = va;
    r.data = rng.sector();
    r.mask = rng.mask();
    r.id = -1;
    r.not_before = not_before;
    lane_queue[lane].push_back(r);
  endfunction

  function automatic void push_shootdown(bit [7:0] ctx, bit [34:0] first, bit [34:0] last);
    initiator.add(ctx, first, last);
  endfunction

  // APB transfers, one at a time
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error_flag);
    int target;
    while (apb_busy) begin
      @(negedge apb_clk);
    end
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    target = apb_completed + 1;
    while (apb_completed < target) begin
      @(negedge apb_clk);
    end
    rdata = apb_last_rdata;
    error_flag = apb_last_error;
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] rdata, output bit error_flag);
    apb_access(0, address, 0, rdata, error_flag);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] wdata, output bit error_flag);
    bit [31:0] unused;
    apb_access(1, address, wdata, unused, error_flag);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, bit expected_error);
    bit [31:0] value;
    bit error_flag;
    apb_read(address, value, error_flag);
    if (value !== expected || error_flag !== expected_error) begin
      model.error($sformatf("APB read %03h gave %08h pslverr %0d, expected %08h pslverr %0d", address, value,
                            error_flag, expected, expected_error));
    end
  endtask

  task automatic set_control(bit enable, bit invalidate);
    bit error_flag;
    bit [31:0] value = {30'b0, invalidate, enable};
    apb_write(12'h004, value, error_flag);
    if (error_flag) begin
      model.error("CTRL write gave pslverr");
    end
  endtask

  // polls CTRL until the invalidate-all has finished
  task automatic wait_invalidate(int limit_apb_cycles = 400);
    bit [31:0] value;
    bit error_flag;
    int polls = 0;
    do begin
      apb_read(12'h004, value, error_flag);
      polls++;
      if (polls * 2 > limit_apb_cycles) begin
        model.error("invalidate-all did not finish");
        break;
      end
    end while (value[1]);
    @(negedge clk);
    model.invalidate_done();
  endtask

  task automatic check_counters();
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] write_throughs;
    bit [31:0] shootdowns;
    bit [31:0] status;
    bit error_flag;
    wait_idle();
    wait_apb_cycles(40);
    apb_read(12'h010, hits, error_flag);
    apb_read(12'h014, misses, error_flag);
    apb_read(12'h018, write_throughs, error_flag);
    apb_read(12'h01C, shootdowns, error_flag);
    apb_read(12'h008, status, error_flag);
    if (32'(hits + misses) != 32'(model.answered)) begin
      model.error($sformatf("HITS %0d + MISSES %0d, but %0d loads answered since reset", hits, misses, model.answered));
    end
    if (misses < 32'(model.line_requests)) begin
      model.error($sformatf("MISSES %0d below %0d line requests", misses, model.line_requests));
    end
    if (hits < 32'(model.qualified_since_reset)) begin
      model.error($sformatf("HITS %0d below %0d certain hits", hits, model.qualified_since_reset));
    end
    if (write_throughs != 32'(model.write_throughs)) begin
      model.error($sformatf("WRITETHROUGHS %0d, expected %0d", write_throughs, model.write_throughs));
    end
    if (shootdowns != 32'(model.acknowledged)) begin
      model.error($sformatf("SHOOTDOWNS %0d, expected %0d", shootdowns, model.acknowledged));
    end
    if (status != 0) begin
      model.error($sformatf("STATUS %08h when idle", status));
    end
  endtask

  // resets at their minimum length, asserted and released away from the edges
  task automatic core_reset(int edges = 8);
    @(negedge clk);
    #((10 + rng.below(int'(period_ns * 400.0))) * 1ps);
    rst_n = 0;
    while (core_low_edges < edges) begin
      @(negedge clk);
    end
    #((10 + rng.below(int'(period_ns * 400.0))) * 1ps);
    rst_n = 1;
  endtask

  task automatic apb_reset(int edges = 4);
    @(negedge apb_clk);
    #((10 + rng.below(4000)) * 1ps);
    apb_rst_n = 0;
    while (apb_low_edges < edges) begin
      @(negedge apb_clk);
    end
    #((10 + rng.below(4000)) * 1ps);
    apb_rst_n = 1;
    model.invalidate_abandoned();
    model.set_enable_state(2);
    fork
      begin
        int generation = model.invalidate_generation;
        wait_apb_cycles(8);
        wait_cycles(10);
        model.set_enable_state(1);
        wait_cycles(1500);
        model.invalidate_settled(generation);
      end
    join_none
  endtask

  task automatic wait_core_ready();
    while (!(rst_n && core_release_edges > 70)) begin
      @(negedge clk);
    end
  endtask

  // random traffic from a pool of lines

  function automatic void build_pool(int lines, int contexts, int sets, int granules);
    bit [7:0] ctx_base = 8'(rng.below(200));
    bit [25:0] granule_base = 26'(rng.next());
    pool.delete();
    for (int i = 0; i < lines; i++) begin
      line_t line;
      bit [34:0] page;
      int set = rng.below(sets);
      int edge_choice = rng.below(4);
      bit [8:0] in_granule = edge_choice == 0 ? 9'(rng.below(2)) : edge_choice == 1 ? 9'(510 + rng.below(2)) : 9'(rng.next());
      page = {granule_base + 26'(rng.below(granules)), in_granule};
      page[1:0] = 2'(set >> 3);
      line.ctx = ctx_base + 8'(rng.below(contexts));
      line.va = page_va(page, rng.below(4), set & 7, 0, 0);
      pool.push_back(line);
    end
  endfunction

  function automatic void random_shootdown();
    line_t line = pool[rng.below(pool.size())];
    bit [34:0] page = line.va[46:12];
    bit [7:0] ctx = rng.chance(85) ? line.ctx : line.ctx + 1;
    int kind = rng.below(7);
    case (kind)
      0: push_shootdown(ctx, page, page);
      1: push_shootdown(ctx, page - 35'(rng.below(4)), page + 35'(rng.below(4)));
      2: push_shootdown(ctx, {page[34:9], 9'd510}, {page[34:9] + 26'd1, 9'd2});
      3: push_shootdown(ctx, page - 35'(512 * rng.below(20)), page + 35'(512 * rng.below(20)));
      4: push_shootdown(ctx, page + 35'(1 + rng.below(6)), page);
      5: push_shootdown(ctx, 35'h0, {35{1'b1}});
      default: push_shootdown(ctx, {page[34:9], 9'd0}, {page[34:9] + 26'(rng.below(3)), 9'd511});
    endcase
  endfunction

  task automatic traffic_thread();
    forever begin
      @(negedge clk);
      if (traffic_on && rst_n) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_queue[k].size() < 2 && rng.chance(traffic_percent)) begin
            line_t line = pool[rng.below(pool.size())];
            bit [46:0] va = {line.va[46:7], 2'(rng.below(4)), 5'(rng.below(32))};
            if (rng.chance(store_percent)) begin
              push_store(k, line.ctx, va);
            end else begin
              push_load(k, line.ctx, va);
            end
          end
        end
        if (shootdown_percent > 0 && initiator.waiting.size() == 0 && !sd_presenting &&
            rng.below(1000) < shootdown_percent) begin
          random_shootdown();
        end
      end
    end
  endtask

  task automatic random_traffic(int cycles);
    traffic_on = 1;
    wait_cycles(cycles);
    traffic_on = 0;
  endtask

  // loads each line once and waits for its fill
  task automatic fill_lines(line_t lines[$]);
    foreach (lines[i]) begin
      push_load(i % 4, lines[i].ctx, {lines[i].va[46:7], 2'(rng.below(4)), 5'(rng.below(32))});
    end
    wait_idle();
    wait_cycles(20);
  endtask

  task automatic load_lines(line_t lines[$]);
    foreach (lines[i]) begin
      push_load(rng.below(4), lines[i].ctx, {lines[i].va[46:7], 2'(rng.below(4)), 5'(rng.below(32))});
    end
    wait_idle();
  endtask

  // four lines, one a bank, then hits that qualify for the latency figure
  task automatic latency_probe();
    line_t lines[$];
    bit [7:0] ctx = 8'hE0 + 8'(rng.below(16));
    for (int b = 0; b < 4; b++) begin
      line_t line;
      line.ctx = ctx;
      line.va = make_va(33'(rng.next()), rng.below(32), b, 0, 0);
      lines.push_back(line);
    end
    fill_lines(lines);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        line_t line = lines[(k + i) % 4];
        push_load(k, line.ctx, {line.va[46:7], 2'(rng.below(4)), 5'(rng.below(32))});
      end
    end
    wait_idle();
    wait_cycles(20);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE hit_latency_cycles %0d", model.max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("hit latency: %0d loads qualified, %0d hits excluded (conflict %0d, sweep %0d, bubble %0d, ready low %0d)",
             model.qualified, model.excluded_total, model.excluded_conflict, model.excluded_sweep,
             model.excluded_bubble, model.excluded_ready);
    $display("traffic: %0d loads answered, %0d write-throughs, %0d line requests, %0d shootdowns acknowledged, %0d remaps",
             model.total_answered, model.total_stores, model.total_line_requests, model.total_acknowledged,
             memory.remaps.size());
    $display("resets: %0d core, %0d APB; %0d invalidate-all; %0d removed lines fetched again", core_resets, apb_resets,
             invalidates, model.removed_lines_refetched);
    if (model.qualified == 0) begin
      model.error("no load qualified for the hit-latency figure");
    end
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
      $fatal(1, "l1_cache_tb: %0d errors in test %s", model.errors, test_name);
    end
  endtask

  `include "l1_cache_tests.svh"

  // clocks
  initial begin : core_clock
    int period_ps;
    int high_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  initial begin : apb_clock
    int phase_ps;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = int'(mix64(longint'(seed)) % 64'd10000);
    apb_clk = 0;
    #(phase_ps * 1ps);
    forever begin
      #5ns;
      apb_clk = 1;
      #5ns;
      apb_clk = 0;
    end
  end

  initial begin : run
    bit free_start;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    rng = new(longint'(seed));
    memory = new();
    l2 = new(memory, rng);
    initiator = new(memory);
    model = new(memory, l2, initiator);
    cycle = 0;
    cycle_limit = 400000;
    last_progress = 0;
    finished = 0;
    resp_ready_percent = 100;
    fill_presenting = 0;
    sd_presenting = 0;
    core_started = 0;
    apb_started = 0;
    core_low_edges = 0;
    core_release_edges = 0;
    apb_low_edges = 0;
    apb_release_edges = 0;
    responses_taken = 0;
    core_resets = 0;
    apb_resets = 0;
    invalidates = 0;
    apb_completed = 0;
    apb_busy = 0;
    enable_settle_at = -1;
    enable_settle_value = 1;
    traffic_on = 0;
    order_log = 0;
    traffic_percent = 50;
    store_percent = 25;
    shootdown_percent = 0;
    prev_l2req_stall = 0;
    for (int k = 0; k < 4; k++) begin
      lane_presenting[k] = 0;
      resp_hold[k] = 0;
      prev_resp_stall[k] = 0;
      req_valid[k] = 0;
      req_store[k] = 0;
      req_va[k] = 0;
      req_ctx[k] = 0;
      req_data[k] = 0;
      req_mask[k] = 0;
      req_id[k] = 0;
      resp_ready[k] = 1;
      for (int i = 0; i < 64; i++) begin
        id_busy[k][i] = 0;
      end
    end
    for (int i = 0; i < 6; i++) begin
      core_ready_seen[i] = 0;
    end
    ready_check_off = 0;
    l2req_ready_q = 0;
    l2fill_valid_q = 0;
    l2fill_tag = 0;
    l2fill_sector = 0;
    l2fill_data = 0;
    sd_valid_q = 0;
    sd_start = 0;
    sd_end = 0;
    sd_ctx = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // power-up reset, each at its minimum length
    // in the reset runs both pins start high, so the design runs from its power-up state and nothing is judged
    // until each domain's first reset
    // the core pin falls after the apb pin, because the core reads an apb domain that was never reset as unknown
    free_start = test_name.len() > 6 && test_name.substr(0, 5) == "reset_";
    rst_n = free_start;
    apb_rst_n = free_start;
    fork
      begin
        if (free_start) begin
          while (apb_rst_n) begin
            @(negedge clk);
          end
          repeat (rng.below(30)) @(negedge clk);
          #((10 + rng.below(300)) * 1ps);
          rst_n = 0;
        end
        while (core_low_edges < 8) begin
          @(negedge clk);
        end
        #((10 + rng.below(300)) * 1ps);
        rst_n = 1;
      end
      begin
        if (free_start) begin
          repeat (1 + rng.below(4)) @(negedge apb_clk);
          #((10 + rng.below(4000)) * 1ps);
          apb_rst_n = 0;
        end
        while (apb_low_edges < 4) begin
          @(negedge apb_clk);
        end
        #((10 + rng.below(4000)) * 1ps);
        apb_rst_n = 1;
      end
    join
    fork
      traffic_thread();
    join_none
    wait_core_ready();
    run_test(test_name);
    wait_idle();
    finish_run();
  end

endmodule
