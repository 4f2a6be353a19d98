module bank_olt
  import l1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation
  input  logic                  alloc,
  input  logic                  alloc_primary,
  input  logic [INDEX_BITS-1:0] alloc_line,
  input  logic                  alloc_install,
  input  logic [TAG_BITS-1:0]   alloc_tag,
  input  logic [CTX_BITS-1:0]   alloc_ctx,
  input  logic [SET_BITS-1:0]   alloc_set,
  input  logic [1:0]            alloc_way,
  input  logic [1:0]            alloc_sector,
  input  logic [1:0]            alloc_lane,
  input  logic [ID_BITS-1:0]    alloc_id,
  input  logic [4:0]            alloc_offset,
  output logic                  full,
  output logic [INDEX_BITS-1:0] free_index,
  output logic [5:0]            count,

  // line in a way, its set given one cycle ahead
  input  logic [SET_BITS-1:0]   probe_set,
  input  logic [1:0]            line_way,
  input  logic                  line_revoke,
  output logic [INDEX_BITS-1:0] line_primary,

  // line of the beat at the head of the fill queue
  input  logic [INDEX_BITS-1:0] head_index,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [CTX_BITS-1:0]   head_ctx,
  output logic [SET_BITS-1:0]   head_set,
  output logic [1:0]            head_way,
  output logic [3:0]            head_arrived,
  output logic                  head_install,

  // fill beat at issue
  input  logic                  fill_arrive,
  input  logic [1:0]            fill_sector,

  // loads waiting on the fill buffer
  input  logic                  wait_valid,
  input  logic [INDEX_BITS-1:0] wait_line,
  input  logic [1:0]            wait_sector,
  input  logic                  answer,
  input  logic                  retire_line,
  output logic                  waiter_found,
  output logic                  waiter_last,
  output logic [1:0]            waiter_lane,
  output logic [ID_BITS-1:0]    waiter_id,
  output logic [4:0]            waiter_offset,

  // shootdown, compared over two cycles and applied in the second
  input  logic                  mark,
  input  logic                  mark_apply,
  input  logic                  mark_all,
  input  logic [PAGE_BITS-1:0]  mark_start,
  input  logic [PAGE_BITS-1:0]  mark_end,
  input  logic [CTX_BITS-1:0]   mark_ctx,
  output logic                  marked_any
);

  localparam int N = OLT_ENTRIES;
  // the upper part shares its cycle with the apply logic, so the lower part is the wider
  localparam int LOWER_BITS = 21;

  typedef struct packed {
    logic                  primary;
    logic [INDEX_BITS-1:0] line;
    logic [TAG_BITS-1:0]   tag;
    logic [CTX_BITS-1:0]   ctx;
    logic [SET_BITS-1:0]   set;
    logic [1:0]            way;
    logic [1:0]            sector;
    logic [1:0]            lane;
    logic [ID_BITS-1:0]    id;
    logic [4:0]            offset;
  } entry_t;

  entry_t                entry [N];
  entry_t                alloc_entry;
  logic [N-1:0]          primary;
  logic [N-1:0]          valid;
  logic [N-1:0]          waiting;
  logic [N-1:0]          install;
  logic [N-1:0]          marked;
  logic [3:0]            arrived [N];

  logic [N-1:0]          taken;
  logic [N-1:0]          free_next;
  logic [N-1:0]          free_first;
  logic [INDEX_BITS-1:0] free_next_index;
  logic [N-1:0]          alloc_here;
  logic [N-1:0]          probe_hit;
  logic [N-1:0]          line_match;
  logic [N-1:0]          line_open [4];
  logic [INDEX_BITS-1:0] link [4];
  logic [INDEX_BITS-1:0] link_q [4];
  logic [N-1:0]          head_here;
  logic [N-1:0]          wait_here;
  logic [N-1:0]          waiter;
  logic [N-1:0]          waiter_first;
  logic [N-1:0]          mark_hit;
  logic [N-1:0]          ctx_match;
  logic [N-1:0]          below_start;
  logic [N-1:0]          above_end;
  logic [N-1:0]          in_range;
  logic [N-1:0]          ctx_match_q;
  logic [N-1:0]          below_start_q;
  logic [N-1:0]          above_end_q;
  logic                  mark_clk;
  logic [N-1:0]          retire;

  // the free entry is picked a cycle ahead, so an entry that retires now is offered a cycle later
  assign taken = valid | alloc_here;

  bank_pick_first #(
    .WIDTH(N)
  ) u_free_pick (
    .request(~taken),
    .first  (free_next)
  );

  bank_encode #(
    .WIDTH      (N),
    .INDEX_WIDTH(INDEX_BITS)
  ) u_free_encode (
    .onehot(free_next),
    .index (free_next_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_first <= N'(1);
      free_index <= '0;
      full <= 1'b0;
    end else begin
      free_first <= free_next;
      free_index <= free_next_index;
      full <= &taken;
    end
  end

  assign alloc_here = alloc ? free_first : '0;

  always_comb begin
    alloc_entry.primary = alloc_primary;
    alloc_entry.line = alloc_primary ? free_index : alloc_line;
    alloc_entry.tag = alloc_tag;
    alloc_entry.ctx = alloc_ctx;
    alloc_entry.set = alloc_set;
    alloc_entry.way = alloc_way;
    alloc_entry.sector = alloc_sector;
    alloc_entry.lane = alloc_lane;
    alloc_entry.id = alloc_id;
    alloc_entry.offset = alloc_offset;
  end

  // entry fields, written only on allocation
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_here[i]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= alloc_entry;
    end

    assign entry[i] = stored;
    assign primary[i] = stored.primary;
  end

  // searches
  for (genvar i = 0; i < N; i++) begin : g_search
    logic [PAGE_BITS-1:0] page;

    assign page = {entry[i].tag, entry[i].set[SET_BITS-1 -: 2]};
    assign line_match[i] = valid[i] && probe_hit[i] && entry[i].way == line_way;
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign line_open[w][i] = valid[i] && primary[i] && install[i] && arrived[i] != 4'b1111
                               && entry[i].set == probe_set && entry[i].way == 2'(w);
    end
    assign head_here[i] = head_index == INDEX_BITS'(i);
    assign wait_here[i] = wait_line == INDEX_BITS'(i);
    assign waiter[i] = wait_valid && valid[i] && waiting[i] && entry[i].line == wait_line && entry[i].sector == wait_sector;

    // The lower bits of the page are compared at mark, and each registered
    // result joins the upper bits at apply as their least bit. The whole 35-bit
    // compare missed timing in one cycle after placement.
    assign ctx_match[i] = entry[i].ctx == mark_ctx;
    assign below_start[i] = page[LOWER_BITS-1:0] < mark_start[LOWER_BITS-1:0];
    assign above_end[i] = page[LOWER_BITS-1:0] > mark_end[LOWER_BITS-1:0];
    assign in_range[i] = {page[PAGE_BITS-1:LOWER_BITS], !below_start_q[i]} >= {mark_start[PAGE_BITS-1:LOWER_BITS], 1'b1}
                         && {page[PAGE_BITS-1:LOWER_BITS], above_end_q[i]} <= {mark_end[PAGE_BITS-1:LOWER_BITS], 1'b0};
    assign mark_hit[i] = valid[i] && primary[i] && (mark_all || (ctx_match_q[i] && in_range[i]));
  end

  // primaries of the set under compare are found a cycle early, which is safe because an entry that changes
  // in between has written the tags of that set and so replayed the op behind it
  for (genvar w = 0; w < 4; w++) begin : g_link
    bank_encode #(
      .WIDTH      (N),
      .INDEX_WIDTH(INDEX_BITS)
    ) u_encode (
      .onehot(line_open[w]),
      .index (link[w])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      probe_hit[i] <= valid[i] && primary[i] && entry[i].set == probe_set;
    end
    for (int w = 0; w < 4; w++) begin
      link_q[w] <= link[w];
    end
  end

  assign line_primary = link_q[line_way];

  // no entry is allocated between mark and apply, because requests wait for the shootdown
  clock_gate u_mark_gate (
    .clk        (clk),
    .enable     (mark),
    .test_enable(scan_en),
    .gclk       (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    ctx_match_q <= ctx_match;
    below_start_q <= below_start;
    above_end_q <= above_end;
  end

  // head of the fill queue
  always_comb begin
    head_tag = '0;
    head_ctx = '0;
    head_set = '0;
    head_way = '0;
    head_arrived = '0;
    head_install = 1'b0;
    for (int i = 0; i < N; i++) begin
      head_tag = head_tag | (head_here[i] ? entry[i].tag : '0);
      head_ctx = head_ctx | (head_here[i] ? entry[i].ctx : '0);
      head_set = head_set | (head_here[i] ? entry[i].set : '0);
      head_way = head_way | (head_here[i] ? entry[i].way : '0);
      head_arrived = head_arrived | (head_here[i] ? arrived[i] : '0);
      head_install = head_install | (head_here[i] && install[i]);
    end
  end

  // next waiting load of the fill buffer
  bank_pick_first #(
    .WIDTH(N)
  ) u_waiter_pick (
    .request(waiter),
    .first  (waiter_first)
  );

  assign waiter_found = |waiter;
  assign waiter_last = ~|(waiter & ~waiter_first);

  always_comb begin
    waiter_lane = '0;
    waiter_id = '0;
    waiter_offset = '0;
    for (int i = 0; i < N; i++) begin
      waiter_lane = waiter_lane | (waiter_first[i] ? entry[i].lane : '0);
      waiter_id = waiter_id | (waiter_first[i] ? entry[i].id : '0);
      waiter_offset = waiter_offset | (waiter_first[i] ? entry[i].offset : '0);
    end
  end

  // a secondary retires once answered, a primary when its last beat leaves the fill buffer
  for (genvar i = 0; i < N; i++) begin : g_retire
    assign retire[i] = (answer && waiter_first[i] && !primary[i]) || (retire_line && wait_here[i]);
  end

  // status
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        waiting[i] <= 1'b0;
        install[i] <= 1'b0;
        marked[i] <= 1'b0;
        arrived[i] <= '0;
      end else if (alloc_here[i]) begin
        valid[i] <= 1'b1;
        waiting[i] <= 1'b1;
        install[i] <= alloc_primary && alloc_install;
        marked[i] <= 1'b0;
        arrived[i] <= '0;
      end else begin
        if (retire[i]) begin
          valid[i] <= 1'b0;
        end
        if (answer && waiter_first[i]) begin
          waiting[i] <= 1'b0;
        end
        if ((line_revoke && line_match[i]) || (mark_apply && mark_hit[i])) begin
          install[i] <= 1'b0;
        end
        if (mark_apply && mark_hit[i]) begin
          marked[i] <= 1'b1;
        end
        if (fill_arrive && head_here[i]) begin
          arrived[i] <= arrived[i] | (4'b1 << fill_sector);
        end
      end
    end
  end

  assign marked_any = |(valid & marked);

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= 6'($countones(valid));
    end
  end

endmodule
