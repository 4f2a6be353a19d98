module l1_bank
  import l1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,

  // requests from the hub
  input  logic                  req_valid,
  input  logic                  req_store,
  input  logic [TAG_BITS-1:0]   req_tag,
  input  logic [SET_BITS-1:0]   req_set,
  input  logic [1:0]            req_sector,
  input  logic [4:0]            req_offset,
  input  logic [CTX_BITS-1:0]   req_ctx,
  input  logic [1:0]            req_lane,
  input  logic [ID_BITS-1:0]    req_id,
  output logic                  req_credit,

  // returns to u_resp
  output logic                  ret_valid,
  output logic [1:0]            ret_lane,
  output logic [ID_BITS-1:0]    ret_id,
  output logic [4:0]            ret_offset,
  output logic [SECTOR_BITS-1:0] ret_data,
  input  logic                  ret_credit,

  // fill beats from the L2 region
  input  logic                  fill_valid,
  input  logic [INDEX_BITS-1:0] fill_index,
  input  logic [1:0]            fill_sector,
  input  logic [SECTOR_BITS-1:0] fill_data,
  output logic                  fill_credit,

  // fill beats for the neighbouring bank, passed on a cycle later
  input  logic                  fill_pass,
  output logic                  pass_valid,
  output logic [INDEX_BITS-1:0] pass_index,
  output logic [1:0]            pass_sector,
  output logic [SECTOR_BITS-1:0] pass_data,

  // line requests and write-through tokens to the L2 region
  output logic                  l2_valid,
  output logic                  l2_write,
  output logic [TAG_BITS-1:0]   l2_tag,
  output logic [SET_BITS-1:0]   l2_set,
  output logic [1:0]            l2_sector,
  output logic [CTX_BITS-1:0]   l2_ctx,
  output logic [INDEX_BITS-1:0] l2_index,
  input  logic                  l2_credit,

  // shootdown
  input  logic                  sd_valid,
  input  logic                  sd_all,
  input  logic [PAGE_BITS-1:0]  sd_start,
  input  logic [PAGE_BITS-1:0]  sd_end,
  input  logic [CTX_BITS-1:0]   sd_ctx,
  input  logic [15:0]           sd_mask,
  output logic                  sd_done,

  // control and status
  input  logic                  enable,
  output logic                  init_done,
  output logic [5:0]            olt_count,
  output logic                  ev_hit,
  output logic                  ev_miss
);

  localparam int IQ_PTR_BITS = $clog2(IQ_DEPTH) + 1;
  localparam int RET_COUNT_BITS = $clog2(RET_DEPTH + 1);
  localparam int L2_QUEUE_DEPTH = 4;
  localparam int REGION_LSB = 7;
  localparam int LOWER_BITS = PAGE_BITS / 2;

  typedef enum logic [1:0] {
    OP_REQUEST,
    OP_FILL,
    OP_ANSWER,
    OP_SWEEP
  } op_kind_t;

  typedef struct packed {
    logic                store;
    logic [TAG_BITS-1:0] tag;
    logic [CTX_BITS-1:0] ctx;
    logic [SET_BITS-1:0] set;
    logic [1:0]          sector;
    logic [4:0]          offset;
    logic [1:0]          lane;
    logic [ID_BITS-1:0]  id;
  } request_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [CTX_BITS-1:0] ctx;
    logic [3:0]          sector_valid;
    logic                line_valid;
  } tag_entry_t;

  // reset and control
  logic                rst_q;
  logic                rst_int_n;
  logic                pass_clk;
  logic                enable_q;
  logic [SET_BITS-1:0] init_set;
  logic                init_done_q;
  logic                init_write;

  // input queue
  request_t               push_request;
  request_t               head_request;
  logic                   iq_pending;
  logic [IQ_PTR_BITS-1:0] iq_issue_ptr;
  logic [IQ_PTR_BITS-1:0] iq_commit_ptr;
  logic [IQ_PTR_BITS-1:0] iq_tail_ptr;

  // issue
  logic     tag_busy;
  logic     ret_room;
  logic     fill_ready;
  logic     fill_conflict;
  logic     issue_sweep;
  logic     issue_answer;
  logic     issue_fill;
  logic     issue_request;
  logic     issue_any;
  op_kind_t issue_kind;
  request_t issue_payload;
  logic     issue_clk;

  // compare stage, tags latched at its start
  logic                   cmp_valid;
  op_kind_t               cmp_kind;
  logic [IQ_PTR_BITS-1:0] cmp_ptr;
  request_t               cmp_request;
  logic                   cmp_load;
  logic                   cmp_fill;
  logic                   cmp_reads_tags;
  logic                   cmp_conflict;
  logic                   cmp_holds_return;

  // decision stage, data pair latched at its start
  logic                   dec_valid;
  op_kind_t               dec_kind;
  logic [IQ_PTR_BITS-1:0] dec_ptr;
  request_t               dec_request;
  logic [3:0]             dec_match;
  logic [3:0]             dec_hit;
  logic                   dec_victim_found;
  logic [1:0]             dec_victim_way;
  logic [3:0]             dec_swept;
  logic [15:0]            dec_survivors;
  logic [3:0]             dec_way_valid;
  logic [3:0]             dec_ctx_match;
  logic [3:0]             dec_start_upper;
  logic [3:0]             dec_start_lower;
  logic [3:0]             dec_end_upper;
  logic [3:0]             dec_end_lower;
  logic [3:0]             dec_region [4];
  logic [15:0]            dec_way_regions [4];
  logic                   dec_clk;
  logic                   lookup_clk;
  logic                   sweep_clk;
  logic                   dec_request_op;
  logic                   dec_sweep;
  logic                   dec_answer;
  logic                   dec_holds_return;
  logic [1:0]             dec_way;
  logic                   load_hit;
  logic                   load_secondary;
  logic                   load_primary;
  logic                   store_op;
  logic                   store_hit;
  logic                   allocate;
  logic                   touch;
  logic                   dec_replay;
  logic                   dec_go;
  logic [3:0]             dec_write_ways;
  tag_entry_t             alloc_entry;
  logic                   rewind;
  logic [IQ_PTR_BITS-1:0] rewind_ptr;

  // tag macros
  logic [3:0]                tag_ce;
  logic [3:0]                tag_we;
  logic [SET_BITS-1:0]       tag_addr;
  tag_entry_t                tag_wdata;
  logic [TAG_ENTRY_BITS-1:0] tag_rdata [4];
  tag_entry_t                way_entry [4];
  logic [3:0]                way_valid;
  logic [3:0]                way_match;
  logic [3:0]                way_hit;
  logic [3:0]                way_in_flight;
  logic [3:0]                way_ctx_match;
  logic [3:0]                way_start_upper;
  logic [3:0]                way_start_lower;
  logic [3:0]                way_end_upper;
  logic [3:0]                way_end_lower;

  // data pairs
  logic [1:0]   data_ce;
  logic         data_we;
  logic [7:0]   data_addr [2];
  logic [127:0] data_rdata [4];

  // outstanding loads
  logic                  olt_full;
  logic [INDEX_BITS-1:0] olt_free_index;
  logic [INDEX_BITS-1:0] line_primary;
  logic [TAG_BITS-1:0]   head_tag;
  logic [CTX_BITS-1:0]   head_ctx;
  logic [SET_BITS-1:0]   head_set;
  logic [1:0]            head_way;
  logic [3:0]            head_arrived;
  logic                  fill_install;
  logic [3:0]            fill_sector_bit;
  logic [3:0]            fill_ways;
  tag_entry_t            fill_entry;
  logic                  waiter_found;
  logic                  waiter_last;
  logic [1:0]            waiter_lane;
  logic [ID_BITS-1:0]    waiter_id;
  logic [4:0]            waiter_offset;
  logic                  marked_any;

  // fill queue and fill buffer
  logic                   fq_valid;
  logic [INDEX_BITS-1:0]  fq_index;
  logic [1:0]             fq_sector;
  logic [SECTOR_BITS-1:0] fq_data;
  logic                   fq_line_ready;
  logic [TAG_BITS-1:0]    fq_tag;
  logic [CTX_BITS-1:0]    fq_ctx;
  logic [SET_BITS-1:0]    fq_set;
  logic [1:0]             fq_way;
  logic [3:0]             fq_arrived;
  logic                   fq_clk;
  logic                   fb_valid;
  logic [INDEX_BITS-1:0]  fb_index;
  logic [1:0]             fb_sector;
  logic [SET_BITS-1:0]    fb_set;
  logic [1:0]             fb_way;
  logic                   fb_install;
  logic                   fb_last;
  logic [SECTOR_BITS-1:0] fb_data;
  logic                   fb_clk;
  logic                   fb_release;

  // return
  logic                      ret_load;
  logic [RET_COUNT_BITS-1:0] ret_outstanding;
  logic [RET_COUNT_BITS:0]   ret_used;
  logic [SECTOR_BITS-1:0]    pair_data;
  logic                      ret_clk;

  // l2 queue, summaries, replacement, shootdown
  logic                 l2_push;
  logic                 l2_full;
  logic                 l2_empty;
  logic                 todo_any;
  logic [SET_BITS-1:0]  todo_set;
  logic                 victim_found;
  logic [1:0]           victim_way;
  logic                 requests_open;
  logic                 sd_mark;
  logic                 sd_mark_apply;
  logic                 sweeping;
  logic                 range_all;
  logic [PAGE_BITS-1:0] range_start;
  logic [PAGE_BITS-1:0] range_end;
  logic [CTX_BITS-1:0]  range_ctx;
  logic [15:0]          range_mask;

  // reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_int_n = test_mode ? rst_n : rst_q;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // every way of every set is written invalid after reset
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      enable_q <= 1'b0;
      init_set <= '0;
      init_done_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (!init_done_q) begin
        init_set <= init_set + 1'b1;
        init_done_q <= init_set == '1;
      end
    end
  end

  assign init_write = rst_int_n && !init_done_q;
  assign init_done = init_done_q;

  // input queue
  always_comb begin
    push_request.store = req_store;
    push_request.tag = req_tag;
    push_request.ctx = req_ctx;
    push_request.set = req_set;
    push_request.sector = req_sector;
    push_request.offset = req_offset;
    push_request.lane = req_lane;
    push_request.id = req_id;
  end

  bank_input_queue #(
    .DEPTH(IQ_DEPTH),
    .WIDTH($bits(request_t))
  ) u_input_queue (
    .clk       (clk),
    .rst_n     (rst_int_n),
    .scan_en   (scan_en),
    .push      (req_valid),
    .push_data (push_request),
    .issue     (issue_request),
    .rewind    (rewind),
    .rewind_ptr(rewind_ptr),
    .commit    (dec_go),
    .pending   (iq_pending),
    .issue_data(head_request),
    .issue_ptr (iq_issue_ptr),
    .commit_ptr(iq_commit_ptr),
    .tail_ptr  (iq_tail_ptr)
  );

  // issue one op a cycle, sweeps first, then answers, fills and requests
  assign cmp_holds_return = cmp_valid && (cmp_kind == OP_ANSWER || (cmp_kind == OP_REQUEST && !cmp_request.store));
  assign dec_holds_return = dec_valid && (dec_kind == OP_ANSWER || (dec_kind == OP_REQUEST && !dec_request.store));
  assign ret_used = ret_outstanding + cmp_holds_return + dec_holds_return;
  assign ret_room = ret_used < (RET_COUNT_BITS + 1)'(RET_DEPTH);

  // an answer reads the fill buffer at its return edge, two cycles after issue, so the next beat waits for it
  assign fill_ready = fq_valid && fq_line_ready && !fb_valid && !(cmp_valid && cmp_kind == OP_ANSWER);
  assign fill_conflict = cmp_valid && cmp_kind == OP_REQUEST && cmp_request.set == fq_set;

  assign issue_sweep = init_done_q && sweeping && todo_any && !tag_busy;
  assign issue_answer = init_done_q && !issue_sweep && waiter_found && ret_room;
  // a fill needs an empty fill buffer and an answer a full one, so the two never meet
  assign issue_fill = init_done_q && !issue_sweep && fill_ready && !tag_busy && !fill_conflict;

  // a fill held back by a request to its set also holds requests, so that a stream of hits cannot starve it
  assign issue_request = init_done_q && !issue_sweep && !issue_answer && !fill_ready && !tag_busy
                         && requests_open && iq_pending && (head_request.store || ret_room);

  assign issue_any = issue_sweep || issue_answer || issue_fill || issue_request;

  always_comb begin
    if (issue_sweep) begin
      issue_kind = OP_SWEEP;
    end else if (issue_answer) begin
      issue_kind = OP_ANSWER;
    end else if (issue_fill) begin
      issue_kind = OP_FILL;
    end else begin
      issue_kind = OP_REQUEST;
    end
  end

  always_comb begin
    issue_payload = head_request;
    if (issue_sweep) begin
      issue_payload.set = todo_set;
    end
    if (issue_answer) begin
      issue_payload.lane = waiter_lane;
      issue_payload.id = waiter_id;
      issue_payload.offset = waiter_offset;
    end
  end

  // tag port
  assign fill_sector_bit = 4'b1 << fq_sector;
  assign fill_ways = fill_install ? 4'b1 << fq_way : 4'b0;

  always_comb begin
    fill_entry.tag = fq_tag;
    fill_entry.ctx = fq_ctx;
    fill_entry.sector_valid = fq_arrived | fill_sector_bit;
    fill_entry.line_valid = 1'b1;
    alloc_entry.tag = dec_request.tag;
    alloc_entry.ctx = dec_request.ctx;
    alloc_entry.sector_valid = 4'b0000;
    alloc_entry.line_valid = 1'b1;
  end

  always_comb begin
    tag_ce = '0;
    tag_we = '0;
    tag_addr = '0;
    tag_wdata = '0;
    if (init_write) begin
      tag_ce = '1;
      tag_we = '1;
      tag_addr = init_set;
    end else if (tag_busy) begin
      tag_ce = dec_write_ways;
      tag_we = dec_write_ways;
      tag_addr = dec_request.set;
      tag_wdata = allocate ? alloc_entry : '0;
    end else if (issue_sweep) begin
      tag_ce = '1;
      tag_addr = todo_set;
    end else if (issue_fill) begin
      tag_ce = fill_ways;
      tag_we = fill_ways;
      tag_addr = fq_set;
      tag_wdata = fill_entry;
    end else if (issue_request) begin
      tag_ce = '1;
      tag_addr = head_request.set;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    sram_tag u_tag (
      .clk  (clk),
      .ce   (tag_ce[w]),
      .we   (tag_we[w]),
      .addr (tag_addr),
      .wdata(tag_wdata),
      .rdata(tag_rdata[w])
    );
  end

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      cmp_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      cmp_valid <= issue_any && !(rewind && issue_kind == OP_REQUEST);
      dec_valid <= cmp_valid && !(rewind && cmp_kind == OP_REQUEST);
    end
  end

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_any),
    .test_enable(scan_en),
    .gclk       (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    cmp_kind <= issue_kind;
    cmp_ptr <= iq_issue_ptr;
    cmp_request <= issue_payload;
  end

  // tag compare
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [PAGE_BITS-1:0] page;

    assign way_entry[w] = tag_rdata[w];
    assign page = {way_entry[w].tag, cmp_request.set[SET_BITS-1 -: 2]};
    assign way_valid[w] = way_entry[w].line_valid;
    assign way_match[w] = way_valid[w] && way_entry[w].tag == cmp_request.tag && way_entry[w].ctx == cmp_request.ctx;
    assign way_hit[w] = way_match[w] && way_entry[w].sector_valid[cmp_request.sector];
    assign way_in_flight[w] = way_valid[w] && way_entry[w].sector_valid != 4'b1111;

    // shootdown range, each bound met in the upper half alone or with equal upper halves in the lower half
    assign way_ctx_match[w] = way_entry[w].ctx == range_ctx;
    assign way_start_upper[w] = page[PAGE_BITS-1:LOWER_BITS] > range_start[PAGE_BITS-1:LOWER_BITS];
    assign way_start_lower[w] = page[PAGE_BITS-1:LOWER_BITS] == range_start[PAGE_BITS-1:LOWER_BITS]
                                && page[LOWER_BITS-1:0] >= range_start[LOWER_BITS-1:0];
    assign way_end_upper[w] = page[PAGE_BITS-1:LOWER_BITS] < range_end[PAGE_BITS-1:LOWER_BITS];
    assign way_end_lower[w] = page[PAGE_BITS-1:LOWER_BITS] == range_end[PAGE_BITS-1:LOWER_BITS]
                              && page[LOWER_BITS-1:0] <= range_end[LOWER_BITS-1:0];
  end

  // a load reads the pair of its hit way, a fill writes its pair from the fill buffer
  assign cmp_load = cmp_valid && cmp_kind == OP_REQUEST && !cmp_request.store;
  assign cmp_fill = cmp_valid && cmp_kind == OP_FILL;
  assign cmp_reads_tags = cmp_valid && (cmp_kind == OP_REQUEST || cmp_kind == OP_SWEEP);
  assign data_we = cmp_fill;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign data_ce[p] = cmp_load ? (way_hit[2 * p] || way_hit[2 * p + 1]) : (cmp_fill && fb_install && fb_way[1] == 1'(p));
    assign data_addr[p] = cmp_load ? {way_hit[2 * p + 1], cmp_request.set, cmp_request.sector} : {fb_way[0], fb_set, fb_sector};
  end

  for (genvar m = 0; m < 4; m++) begin : g_data
    sram_data u_data (
      .clk  (clk),
      .ce   (data_ce[m / 2]),
      .we   (data_we),
      .addr (data_addr[m / 2]),
      .wdata(fb_data[128 * (m % 2) +: 128]),
      .rdata(data_rdata[m])
    );
  end

  // decision stage registers
  clock_gate u_dec_gate (
    .clk        (clk),
    .enable     (cmp_valid),
    .test_enable(scan_en),
    .gclk       (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_kind <= cmp_kind;
    dec_ptr <= cmp_ptr;
    dec_request <= cmp_request;
  end

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (cmp_reads_tags),
    .test_enable(scan_en),
    .gclk       (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    dec_match <= way_match;
    dec_hit <= way_hit;
    dec_victim_found <= victim_found;
    dec_victim_way <= victim_way;
  end

  // The sweep registers its range compare in halves between the tag read and
  // the write-back and combines them in the decision stage, because the whole
  // compare after the tag macros missed timing after placement.
  clock_gate u_sweep_gate (
    .clk        (clk),
    .enable     (cmp_valid && cmp_kind == OP_SWEEP),
    .test_enable(scan_en),
    .gclk       (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    dec_way_valid <= way_valid;
    dec_ctx_match <= way_ctx_match;
    dec_start_upper <= way_start_upper;
    dec_start_lower <= way_start_lower;
    dec_end_upper <= way_end_upper;
    dec_end_lower <= way_end_lower;
    for (int way = 0; way < 4; way++) begin
      dec_region[way] <= way_entry[way].tag[REGION_LSB +: 4];
    end
  end

  assign dec_swept = dec_way_valid
                     & ({4{range_all}} | (dec_ctx_match & (dec_start_upper | dec_start_lower) & (dec_end_upper | dec_end_lower)));

  for (genvar w = 0; w < 4; w++) begin : g_survivor
    assign dec_way_regions[w] = (dec_way_valid[w] && !dec_swept[w]) ? 16'b1 << dec_region[w] : 16'b0;
  end

  assign dec_survivors = dec_way_regions[0] | dec_way_regions[1] | dec_way_regions[2] | dec_way_regions[3];

  // decision
  assign dec_request_op = dec_valid && dec_kind == OP_REQUEST;
  assign dec_sweep = dec_valid && dec_kind == OP_SWEEP;
  assign dec_answer = dec_valid && dec_kind == OP_ANSWER;
  assign dec_way = {dec_match[3] || dec_match[2], dec_match[3] || dec_match[1]};

  assign load_hit = dec_request_op && !dec_request.store && |dec_hit;
  assign load_secondary = dec_request_op && !dec_request.store && |dec_match && !(|dec_hit);
  assign load_primary = dec_request_op && !dec_request.store && !(|dec_match);
  assign store_op = dec_request_op && dec_request.store;
  assign store_hit = store_op && |dec_match;
  assign allocate = load_primary && enable_q;
  assign touch = load_hit || (dec_go && allocate);

  assign dec_replay = ((load_primary || load_secondary) && olt_full)
                      || ((load_primary || store_op) && l2_full)
                      || (allocate && !dec_victim_found);
  assign dec_go = dec_request_op && !dec_replay;

  // a decision that writes the tags takes the port at the next edge, so nothing else issues to it now
  assign tag_busy = (dec_request_op && (store_hit || allocate)) || dec_sweep;

  always_comb begin
    if (dec_sweep) begin
      dec_write_ways = dec_swept;
    end else if (dec_go && store_hit) begin
      dec_write_ways = dec_match;
    end else if (dec_go && allocate) begin
      dec_write_ways = 4'b1 << dec_victim_way;
    end else begin
      dec_write_ways = '0;
    end
  end

  // a replay sends the op and every younger request back to the input queue
  assign cmp_conflict = cmp_valid && cmp_kind == OP_REQUEST && dec_request_op && (store_hit || allocate)
                        && cmp_request.set == dec_request.set;
  assign rewind = (dec_request_op && dec_replay) || cmp_conflict;
  assign rewind_ptr = (dec_request_op && dec_replay) ? dec_ptr : cmp_ptr;

  // outstanding loads
  bank_olt u_olt (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .scan_en      (scan_en),
    .alloc        (dec_go && (load_primary || load_secondary)),
    .alloc_primary(load_primary),
    .alloc_line   (line_primary),
    .alloc_install(enable_q),
    .alloc_tag    (dec_request.tag),
    .alloc_ctx    (dec_request.ctx),
    .alloc_set    (dec_request.set),
    .alloc_way    (dec_victim_way),
    .alloc_sector (dec_request.sector),
    .alloc_lane   (dec_request.lane),
    .alloc_id     (dec_request.id),
    .alloc_offset (dec_request.offset),
    .full         (olt_full),
    .free_index   (olt_free_index),
    .count        (olt_count),
    .probe_set    (cmp_request.set),
    .line_way     (dec_way),
    .line_revoke  (dec_go && store_hit),
    .line_primary (line_primary),
    .head_index   (fq_index),
    .head_tag     (head_tag),
    .head_ctx     (head_ctx),
    .head_set     (head_set),
    .head_way     (head_way),
    .head_arrived (head_arrived),
    .head_install (fill_install),
    .fill_arrive  (issue_fill),
    .fill_sector  (fq_sector),
    .wait_valid   (fb_valid),
    .wait_line    (fb_index),
    .wait_sector  (fb_sector),
    .answer       (issue_answer),
    .retire_line  (fb_release && fb_last),
    .waiter_found (waiter_found),
    .waiter_last  (waiter_last),
    .waiter_lane  (waiter_lane),
    .waiter_id    (waiter_id),
    .waiter_offset(waiter_offset),
    .mark         (sd_mark),
    .mark_apply   (sd_mark_apply),
    .mark_all     (range_all),
    .mark_start   (range_start),
    .mark_end     (range_end),
    .mark_ctx     (range_ctx),
    .marked_any   (marked_any)
  );

  // fill queue
  bank_fill_queue u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .scan_en    (scan_en),
    .push       (fill_valid),
    .push_index (fill_index),
    .push_sector(fill_sector),
    .push_data  (fill_data),
    .pop        (issue_fill),
    .head_valid (fq_valid),
    .head_index (fq_index),
    .head_sector(fq_sector),
    .head_data  (fq_data),
    .credit     (fill_credit)
  );

  // pass-through to the neighbouring bank
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= fill_pass;
    end
  end

  clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (fill_pass),
    .test_enable(scan_en),
    .gclk       (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_index <= fill_index;
    pass_sector <= fill_sector;
    pass_data <= fill_data;
  end

  // line fields of the head beat are looked up the cycle after it reaches the head, but its install right is
  // read live because a store hit can take it away in between
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      fq_line_ready <= 1'b0;
    end else begin
      fq_line_ready <= fq_valid && !issue_fill;
    end
  end

  clock_gate u_fq_gate (
    .clk        (clk),
    .enable     (fq_valid),
    .test_enable(scan_en),
    .gclk       (fq_clk)
  );

  always_ff @(posedge fq_clk) begin
    fq_tag <= head_tag;
    fq_ctx <= head_ctx;
    fq_set <= head_set;
    fq_way <= head_way;
    fq_arrived <= head_arrived;
  end

  // the fill buffer holds a beat until every load waiting on its sector has been answered
  assign fb_release = fb_valid && (!waiter_found || (issue_answer && waiter_last));

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      fb_valid <= 1'b0;
      fb_index <= '0;
      fb_sector <= '0;
      fb_set <= '0;
      fb_way <= '0;
      fb_install <= 1'b0;
      fb_last <= 1'b0;
    end else if (issue_fill) begin
      fb_valid <= 1'b1;
      fb_index <= fq_index;
      fb_sector <= fq_sector;
      fb_set <= fq_set;
      fb_way <= fq_way;
      fb_install <= fill_install;
      fb_last <= (fq_arrived | fill_sector_bit) == 4'b1111;
    end else if (fb_release) begin
      fb_valid <= 1'b0;
    end
  end

  clock_gate u_fb_gate (
    .clk        (clk),
    .enable     (issue_fill),
    .test_enable(scan_en),
    .gclk       (fb_clk)
  );

  always_ff @(posedge fb_clk) begin
    fb_data <= fq_data;
  end

  // return register
  assign ret_load = load_hit || dec_answer;
  assign pair_data = dec_way[1] ? {data_rdata[3], data_rdata[2]} : {data_rdata[1], data_rdata[0]};

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      ret_valid <= 1'b0;
      ret_outstanding <= '0;
    end else begin
      ret_valid <= ret_load;
      if (ret_load && !ret_credit) begin
        ret_outstanding <= ret_outstanding + 1'b1;
      end else if (!ret_load && ret_credit) begin
        ret_outstanding <= ret_outstanding - 1'b1;
      end
    end
  end

  clock_gate u_ret_gate (
    .clk        (clk),
    .enable     (ret_load),
    .test_enable(scan_en),
    .gclk       (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_lane <= dec_request.lane;
    ret_id <= dec_request.id;
    ret_offset <= dec_request.offset;
    ret_data <= load_hit ? pair_data : fb_data;
  end

  // line requests and write-through tokens in decision order
  assign l2_push = dec_go && (load_primary || store_op);

  bank_l2_queue #(
    .DEPTH(L2_QUEUE_DEPTH)
  ) u_l2_queue (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .scan_en    (scan_en),
    .push       (l2_push),
    .push_write (store_op),
    .push_tag   (dec_request.tag),
    .push_set   (dec_request.set),
    .push_sector(dec_request.sector),
    .push_ctx   (dec_request.ctx),
    .push_index (store_op ? '0 : olt_free_index),
    .full       (l2_full),
    .empty      (l2_empty),
    .l2_valid   (l2_valid),
    .l2_write   (l2_write),
    .l2_tag     (l2_tag),
    .l2_set     (l2_set),
    .l2_sector  (l2_sector),
    .l2_ctx     (l2_ctx),
    .l2_index   (l2_index),
    .l2_credit  (l2_credit)
  );

  // page summaries
  bank_summary u_summary (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .scan_en        (scan_en),
    .add            (dec_go && allocate),
    .add_set        (dec_request.set),
    .add_region     (dec_request.tag[REGION_LSB +: 4]),
    .rebuild        (dec_sweep),
    .rebuild_set    (dec_request.set),
    .rebuild_regions(dec_survivors),
    .todo_load      (sd_mark_apply),
    .todo_mask      (range_mask),
    .todo_take      (issue_sweep),
    .todo_any       (todo_any),
    .todo_set       (todo_set)
  );

  // replacement
  bank_plru u_plru (
    .clk         (clk),
    .rst_n       (rst_int_n),
    .read_set    (cmp_request.set),
    .line_valid  (way_valid),
    .in_flight   (way_in_flight),
    .victim_found(victim_found),
    .victim_way  (victim_way),
    .touch       (touch),
    .forward     (load_hit || allocate),
    .touch_set   (dec_request.set),
    .touch_way   (load_hit ? dec_way : dec_victim_way)
  );

  // shootdown
  bank_shootdown #(
    .PTR_BITS(IQ_PTR_BITS)
  ) u_shootdown (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .scan_en        (scan_en),
    .sd_valid       (sd_valid),
    .sd_all         (sd_all),
    .sd_start       (sd_start),
    .sd_end         (sd_end),
    .sd_ctx         (sd_ctx),
    .sd_mask        (sd_mask),
    .sd_done        (sd_done),
    .tail_ptr       (iq_tail_ptr),
    .issue_ptr      (iq_issue_ptr),
    .commit_ptr     (iq_commit_ptr),
    .todo_any       (todo_any),
    .sweep_in_flight((cmp_valid && cmp_kind == OP_SWEEP) || dec_sweep),
    .marked_any     (marked_any),
    .l2_empty       (l2_empty),
    .requests_open  (requests_open),
    .mark           (sd_mark),
    .mark_apply     (sd_mark_apply),
    .sweeping       (sweeping),
    .range_all      (range_all),
    .range_start    (range_start),
    .range_end      (range_end),
    .range_ctx      (range_ctx),
    .range_mask     (range_mask)
  );

  // credits and events
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      req_credit <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      req_credit <= dec_go;
      ev_hit <= load_hit;
      ev_miss <= dec_go && (load_primary || load_secondary);
    end
  end

endmodule
