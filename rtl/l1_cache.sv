module l1_cache
  import l1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic                   req0_store,
  input  logic [VA_BITS-1:0]     req0_va,
  input  logic [CTX_BITS-1:0]    req0_ctx,
  input  logic [SECTOR_BITS-1:0] req0_data,
  input  logic [MASK_BITS-1:0]   req0_mask,
  input  logic [ID_BITS-1:0]     req0_id,

  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic                   req1_store,
  input  logic [VA_BITS-1:0]     req1_va,
  input  logic [CTX_BITS-1:0]    req1_ctx,
  input  logic [SECTOR_BITS-1:0] req1_data,
  input  logic [MASK_BITS-1:0]   req1_mask,
  input  logic [ID_BITS-1:0]     req1_id,

  input  logic                   req2_valid,
  output logic                   req2_ready,
  input  logic                   req2_store,
  input  logic [VA_BITS-1:0]     req2_va,
  input  logic [CTX_BITS-1:0]    req2_ctx,
  input  logic [SECTOR_BITS-1:0] req2_data,
  input  logic [MASK_BITS-1:0]   req2_mask,
  input  logic [ID_BITS-1:0]     req2_id,

  input  logic                   req3_valid,
  output logic                   req3_ready,
  input  logic                   req3_store,
  input  logic [VA_BITS-1:0]     req3_va,
  input  logic [CTX_BITS-1:0]    req3_ctx,
  input  logic [SECTOR_BITS-1:0] req3_data,
  input  logic [MASK_BITS-1:0]   req3_mask,
  input  logic [ID_BITS-1:0]     req3_id,

  output logic                   resp0_valid,
  input  logic                   resp0_ready,
  output logic [SECTOR_BITS-1:0] resp0_data,
  output logic [ID_BITS-1:0]     resp0_id,

  output logic                   resp1_valid,
  input  logic                   resp1_ready,
  output logic [SECTOR_BITS-1:0] resp1_data,
  output logic [ID_BITS-1:0]     resp1_id,

  output logic                   resp2_valid,
  input  logic                   resp2_ready,
  output logic [SECTOR_BITS-1:0] resp2_data,
  output logic [ID_BITS-1:0]     resp2_id,

  output logic                   resp3_valid,
  input  logic                   resp3_ready,
  output logic [SECTOR_BITS-1:0] resp3_data,
  output logic [ID_BITS-1:0]     resp3_id,

  output logic                   l2req_valid,
  input  logic                   l2req_ready,
  output logic                   l2req_write,
  output logic [VA_BITS-1:5]     l2req_va,
  output logic [CTX_BITS-1:0]    l2req_ctx,
  output logic [SECTOR_BITS-1:0] l2req_data,
  output logic [MASK_BITS-1:0]   l2req_mask,
  output logic [7:0]             l2req_tag,

  input  logic                   l2fill_valid,
  output logic                   l2fill_ready,
  input  logic [7:0]             l2fill_tag,
  input  logic [1:0]             l2fill_sector,
  input  logic [SECTOR_BITS-1:0] l2fill_data,

  input  logic                   sd_valid,
  output logic                   sd_ready,
  input  logic [PAGE_BITS-1:0]   sd_start,
  input  logic [PAGE_BITS-1:0]   sd_end,
  input  logic [CTX_BITS-1:0]    sd_ctx,
  output logic                   sd_ack,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out
);

  logic                        rst_sync_n;
  logic                        rst_core_n;
  logic                        apb_rst_core_n;

  logic                        ports_open;
  logic                        lanes_open;
  logic                        hold_requests;

  logic [3:0]                  head_valid;
  logic [3:0]                  head_store;
  logic [3:0][VA_BITS-1:0]     head_va;
  logic [3:0][CTX_BITS-1:0]    head_ctx;
  logic [3:0][ID_BITS-1:0]     head_id;
  logic [3:0][SECTOR_BITS-1:0] popped_data;
  logic [3:0][MASK_BITS-1:0]   popped_mask;
  logic [3:0]                  lane_pop;

  logic [3:0][3:0]             candidate;
  logic [3:0][3:0]             lane_select;
  logic [3:0]                  store_request;
  logic [3:0]                  store_win;
  logic [3:0]                  stores_idle;

  logic [3:0]                  bank_req_valid;
  logic [3:0]                  bank_req_store;
  logic [3:0][TAG_BITS-1:0]    bank_req_tag;
  logic [3:0][SET_BITS-1:0]    bank_req_set;
  logic [3:0][1:0]             bank_req_sector;
  logic [3:0][4:0]             bank_req_offset;
  logic [3:0][CTX_BITS-1:0]    bank_req_ctx;
  logic [3:0][1:0]             bank_req_lane;
  logic [3:0][ID_BITS-1:0]     bank_req_id;
  logic [3:0]                  bank_req_credit;

  logic [3:0]                  store_push;
  logic [SECTOR_BITS-1:0]      store_data;
  logic [MASK_BITS-1:0]        store_mask;
  logic [3:0]                  store_release;

  logic [3:0]                  bank_l2_valid;
  logic [3:0]                  bank_l2_write;
  logic [3:0][TAG_BITS-1:0]    bank_l2_tag;
  logic [3:0][SET_BITS-1:0]    bank_l2_set;
  logic [3:0][1:0]             bank_l2_sector;
  logic [3:0][CTX_BITS-1:0]    bank_l2_ctx;
  logic [3:0][INDEX_BITS-1:0]  bank_l2_index;
  logic [3:0]                  bank_l2_credit;
  logic                        write_held;
  logic                        wt_event;

  logic [3:0]                  fill_valid;
  logic [INDEX_BITS-1:0]       fill_index;
  logic [1:0]                  fill_sector;
  logic [SECTOR_BITS-1:0]      fill_data;
  logic [3:0]                  fill_credit;
  logic [1:0]                  pass_valid;
  logic [INDEX_BITS-1:0]       pass_index [2];
  logic [1:0]                  pass_sector [2];
  logic [SECTOR_BITS-1:0]      pass_data [2];

  logic                        bank_sd_valid;
  logic                        bank_sd_all;
  logic [PAGE_BITS-1:0]        bank_sd_start;
  logic [PAGE_BITS-1:0]        bank_sd_end;
  logic [CTX_BITS-1:0]         bank_sd_ctx;
  logic [15:0]                 bank_sd_mask;
  logic [3:0]                  bank_sd_done;
  logic                        sd_busy;

  logic                        cache_enable;
  logic                        inv_start;
  logic                        inv_done;
  logic [3:0]                  bank_init_done;
  logic [3:0][5:0]             bank_olt_count;
  logic [3:0]                  bank_ev_hit;
  logic [3:0]                  bank_ev_miss;
  logic                        sweep_busy;
  logic [7:0]                  olt_occupancy;
  logic [2:0]                  hit_events;
  logic [2:0]                  miss_events;

  logic                        ret0_valid;
  logic [1:0]                  ret0_lane;
  logic [ID_BITS-1:0]          ret0_id;
  logic [4:0]                  ret0_offset;
  logic [SECTOR_BITS-1:0]      ret0_data;
  logic                        ret0_credit;
  logic                        ret1_valid;
  logic [1:0]                  ret1_lane;
  logic [ID_BITS-1:0]          ret1_id;
  logic [4:0]                  ret1_offset;
  logic [SECTOR_BITS-1:0]      ret1_data;
  logic                        ret1_credit;
  logic                        ret2_valid;
  logic [1:0]                  ret2_lane;
  logic [ID_BITS-1:0]          ret2_id;
  logic [4:0]                  ret2_offset;
  logic [SECTOR_BITS-1:0]      ret2_data;
  logic                        ret2_credit;
  logic                        ret3_valid;
  logic [1:0]                  ret3_lane;
  logic [ID_BITS-1:0]          ret3_id;
  logic [4:0]                  ret3_offset;
  logic [SECTOR_BITS-1:0]      ret3_data;
  logic                        ret3_credit;

  // resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .rst_local_n(rst_core_n)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_in_n   (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (),
    .rst_local_n(apb_rst_core_n)
  );

  // core ports stay closed until every bank has finished its invalidate sweep
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= &bank_init_done;
    end
  end

  assign lanes_open = ports_open && !hold_requests;

  // lane buffers
  hub_lane_buffer u_lane0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .port_open  (lanes_open),
    .in_valid   (req0_valid),
    .in_ready   (req0_ready),
    .in_store   (req0_store),
    .in_va      (req0_va),
    .in_ctx     (req0_ctx),
    .in_data    (req0_data),
    .in_mask    (req0_mask),
    .in_id      (req0_id),
    .pop        (lane_pop[0]),
    .head_valid (head_valid[0]),
    .head_store (head_store[0]),
    .head_va    (head_va[0]),
    .head_ctx   (head_ctx[0]),
    .head_id    (head_id[0]),
    .popped_data(popped_data[0]),
    .popped_mask(popped_mask[0])
  );

  hub_lane_buffer u_lane1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .port_open  (lanes_open),
    .in_valid   (req1_valid),
    .in_ready   (req1_ready),
    .in_store   (req1_store),
    .in_va      (req1_va),
    .in_ctx     (req1_ctx),
    .in_data    (req1_data),
    .in_mask    (req1_mask),
    .in_id      (req1_id),
    .pop        (lane_pop[1]),
    .head_valid (head_valid[1]),
    .head_store (head_store[1]),
    .head_va    (head_va[1]),
    .head_ctx   (head_ctx[1]),
    .head_id    (head_id[1]),
    .popped_data(popped_data[1]),
    .popped_mask(popped_mask[1])
  );

  hub_lane_buffer u_lane2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .port_open  (lanes_open),
    .in_valid   (req2_valid),
    .in_ready   (req2_ready),
    .in_store   (req2_store),
    .in_va      (req2_va),
    .in_ctx     (req2_ctx),
    .in_data    (req2_data),
    .in_mask    (req2_mask),
    .in_id      (req2_id),
    .pop        (lane_pop[2]),
    .head_valid (head_valid[2]),
    .head_store (head_store[2]),
    .head_va    (head_va[2]),
    .head_ctx   (head_ctx[2]),
    .head_id    (head_id[2]),
    .popped_data(popped_data[2]),
    .popped_mask(popped_mask[2])
  );

  hub_lane_buffer u_lane3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .port_open  (lanes_open),
    .in_valid   (req3_valid),
    .in_ready   (req3_ready),
    .in_store   (req3_store),
    .in_va      (req3_va),
    .in_ctx     (req3_ctx),
    .in_data    (req3_data),
    .in_mask    (req3_mask),
    .in_id      (req3_id),
    .pop        (lane_pop[3]),
    .head_valid (head_valid[3]),
    .head_store (head_store[3]),
    .head_va    (head_va[3]),
    .head_ctx   (head_ctx[3]),
    .head_id    (head_id[3]),
    .popped_data(popped_data[3]),
    .popped_mask(popped_mask[3])
  );

  // allocator and request crossbar of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign candidate[bank][lane] = head_valid[lane] && head_va[lane][8:7] == 2'(bank);
    end

    hub_allocator u_allocator (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .candidate    (candidate[bank]),
      .head_store   (head_store),
      .store_win    (store_win[bank]),
      .select       (lane_select[bank]),
      .store_request(store_request[bank]),
      .grant        (bank_req_valid[bank]),
      .req_credit   (bank_req_credit[bank]),
      .store_release(store_release[bank]),
      .stores_idle  (stores_idle[bank])
    );

    hub_crossbar u_crossbar (
      .select    (lane_select[bank]),
      .head_store(head_store),
      .head_va   (head_va),
      .head_ctx  (head_ctx),
      .head_id   (head_id),
      .req_store (bank_req_store[bank]),
      .req_tag   (bank_req_tag[bank]),
      .req_set   (bank_req_set[bank]),
      .req_sector(bank_req_sector[bank]),
      .req_offset(bank_req_offset[bank]),
      .req_ctx   (bank_req_ctx[bank]),
      .req_lane  (bank_req_lane[bank]),
      .req_id    (bank_req_id[bank])
    );
  end

  // one store a cycle over all banks, the rate of the l2 request port
  rotating_arbiter #(
    .WIDTH(4)
  ) u_store_arbiter (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .request(store_request),
    .advance(1'b1),
    .grant  (store_win)
  );

  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_pop |= {4{bank_req_valid[bank]}} & lane_select[bank];
    end
  end

  // store data, taken a cycle after grant and queued per bank in the l2 region
  hub_store_register u_store_register (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .bank_select(bank_req_valid & store_request),
    .popped_data(popped_data),
    .popped_mask(popped_mask),
    .store_push (store_push),
    .store_data (store_data),
    .store_mask (store_mask)
  );

  l2_request_port u_l2_request (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_l2_valid),
    .bank_write   (bank_l2_write),
    .bank_tag     (bank_l2_tag),
    .bank_set     (bank_l2_set),
    .bank_sector  (bank_l2_sector),
    .bank_ctx     (bank_l2_ctx),
    .bank_index   (bank_l2_index),
    .bank_credit  (bank_l2_credit),
    .store_push   (store_push),
    .store_data   (store_data),
    .store_mask   (store_mask),
    .store_release(store_release),
    .write_held   (write_held),
    .wt_event     (wt_event),
    .l2req_valid  (l2req_valid),
    .l2req_ready  (l2req_ready),
    .l2req_write  (l2req_write),
    .l2req_va     (l2req_va),
    .l2req_ctx    (l2req_ctx),
    .l2req_data   (l2req_data),
    .l2req_mask   (l2req_mask),
    .l2req_tag    (l2req_tag)
  );

  fill_broadcast u_fill (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .port_open    (ports_open),
    .l2fill_valid (l2fill_valid),
    .l2fill_ready (l2fill_ready),
    .l2fill_tag   (l2fill_tag),
    .l2fill_sector(l2fill_sector),
    .l2fill_data  (l2fill_data),
    .fill_credit  (fill_credit),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_sector  (fill_sector),
    .fill_data    (fill_data)
  );

  // shootdown and invalidate all
  sd_control u_sd (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .port_open     (ports_open),
    .sd_valid      (sd_valid),
    .sd_ready      (sd_ready),
    .sd_start      (sd_start),
    .sd_end        (sd_end),
    .sd_ctx        (sd_ctx),
    .sd_ack        (sd_ack),
    .inv_start     (inv_start),
    .inv_done      (inv_done),
    .lanes_empty   (head_valid == '0),
    .stores_drained(&stores_idle && !write_held),
    .bank_done     (bank_sd_done),
    .hold_requests (hold_requests),
    .busy          (sd_busy),
    .bank_sd_valid (bank_sd_valid),
    .bank_sd_all   (bank_sd_all),
    .bank_sd_start (bank_sd_start),
    .bank_sd_end   (bank_sd_end),
    .bank_sd_ctx   (bank_sd_ctx),
    .bank_sd_mask  (bank_sd_mask)
  );

  // events and status for the registers
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sweep_busy <= 1'b1;
      olt_occupancy <= '0;
      hit_events <= '0;
      miss_events <= '0;
    end else begin
      sweep_busy <= sd_busy || !ports_open;
      olt_occupancy <= 8'(bank_olt_count[0]) + 8'(bank_olt_count[1]) + 8'(bank_olt_count[2]) + 8'(bank_olt_count[3]);
      hit_events <= 3'(bank_ev_hit[0]) + 3'(bank_ev_hit[1]) + 3'(bank_ev_hit[2]) + 3'(bank_ev_hit[3]);
      miss_events <= 3'(bank_ev_miss[0]) + 3'(bank_ev_miss[1]) + 3'(bank_ev_miss[2]) + 3'(bank_ev_miss[3]);
    end
  end

  apb_regs u_apb (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_core_n),
    .apb_rst_pin_n(apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .enable       (cache_enable),
    .inv_start    (inv_start),
    .inv_done     (inv_done),
    .sweep_busy   (sweep_busy),
    .olt_occupancy(olt_occupancy),
    .hit_events   (hit_events),
    .miss_events  (miss_events),
    .wt_event     (wt_event),
    .sd_event     (sd_ack)
  );

  // partitions
  // banks 1 and 3 pass the fill beats of banks 0 and 2 on, a cycle later
  l1_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .req_valid  (bank_req_valid[0]),
    .req_store  (bank_req_store[0]),
    .req_tag    (bank_req_tag[0]),
    .req_set    (bank_req_set[0]),
    .req_sector (bank_req_sector[0]),
    .req_offset (bank_req_offset[0]),
    .req_ctx    (bank_req_ctx[0]),
    .req_lane   (bank_req_lane[0]),
    .req_id     (bank_req_id[0]),
    .req_credit (bank_req_credit[0]),
    .ret_valid  (ret0_valid),
    .ret_lane   (ret0_lane),
    .ret_id     (ret0_id),
    .ret_offset (ret0_offset),
    .ret_data   (ret0_data),
    .ret_credit (ret0_credit),
    .fill_valid (pass_valid[0]),
    .fill_index (pass_index[0]),
    .fill_sector(pass_sector[0]),
    .fill_data  (pass_data[0]),
    .fill_credit(fill_credit[0]),
    .fill_pass  (1'b0),
    .pass_valid (),
    .pass_index (),
    .pass_sector(),
    .pass_data  (),
    .l2_valid   (bank_l2_valid[0]),
    .l2_write   (bank_l2_write[0]),
    .l2_tag     (bank_l2_tag[0]),
    .l2_set     (bank_l2_set[0]),
    .l2_sector  (bank_l2_sector[0]),
    .l2_ctx     (bank_l2_ctx[0]),
    .l2_index   (bank_l2_index[0]),
    .l2_credit  (bank_l2_credit[0]),
    .sd_valid   (bank_sd_valid),
    .sd_all     (bank_sd_all),
    .sd_start   (bank_sd_start),
    .sd_end     (bank_sd_end),
    .sd_ctx     (bank_sd_ctx),
    .sd_mask    (bank_sd_mask),
    .sd_done    (bank_sd_done[0]),
    .enable     (cache_enable),
    .init_done  (bank_init_done[0]),
    .olt_count  (bank_olt_count[0]),
    .ev_hit     (bank_ev_hit[0]),
    .ev_miss    (bank_ev_miss[0])
  );

  l1_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .req_valid  (bank_req_valid[1]),
    .req_store  (bank_req_store[1]),
    .req_tag    (bank_req_tag[1]),
    .req_set    (bank_req_set[1]),
    .req_sector (bank_req_sector[1]),
    .req_offset (bank_req_offset[1]),
    .req_ctx    (bank_req_ctx[1]),
    .req_lane   (bank_req_lane[1]),
    .req_id     (bank_req_id[1]),
    .req_credit (bank_req_credit[1]),
    .ret_valid  (ret1_valid),
    .ret_lane   (ret1_lane),
    .ret_id     (ret1_id),
    .ret_offset (ret1_offset),
    .ret_data   (ret1_data),
    .ret_credit (ret1_credit),
    .fill_valid (fill_valid[1]),
    .fill_index (fill_index),
    .fill_sector(fill_sector),
    .fill_data  (fill_data),
    .fill_credit(fill_credit[1]),
    .fill_pass  (fill_valid[0]),
    .pass_valid (pass_valid[0]),
    .pass_index (pass_index[0]),
    .pass_sector(pass_sector[0]),
    .pass_data  (pass_data[0]),
    .l2_valid   (bank_l2_valid[1]),
    .l2_write   (bank_l2_write[1]),
    .l2_tag     (bank_l2_tag[1]),
    .l2_set     (bank_l2_set[1]),
    .l2_sector  (bank_l2_sector[1]),
    .l2_ctx     (bank_l2_ctx[1]),
    .l2_index   (bank_l2_index[1]),
    .l2_credit  (bank_l2_credit[1]),
    .sd_valid   (bank_sd_valid),
    .sd_all     (bank_sd_all),
    .sd_start   (bank_sd_start),
    .sd_end     (bank_sd_end),
    .sd_ctx     (bank_sd_ctx),
    .sd_mask    (bank_sd_mask),
    .sd_done    (bank_sd_done[1]),
    .enable     (cache_enable),
    .init_done  (bank_init_done[1]),
    .olt_count  (bank_olt_count[1]),
    .ev_hit     (bank_ev_hit[1]),
    .ev_miss    (bank_ev_miss[1])
  );

  l1_bank u_bank2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .req_valid  (bank_req_valid[2]),
    .req_store  (bank_req_store[2]),
    .req_tag    (bank_req_tag[2]),
    .req_set    (bank_req_set[2]),
    .req_sector (bank_req_sector[2]),
    .req_offset (bank_req_offset[2]),
    .req_ctx    (bank_req_ctx[2]),
    .req_lane   (bank_req_lane[2]),
    .req_id     (bank_req_id[2]),
    .req_credit (bank_req_credit[2]),
    .ret_valid  (ret2_valid),
    .ret_lane   (ret2_lane),
    .ret_id     (ret2_id),
    .ret_offset (ret2_offset),
    .ret_data   (ret2_data),
    .ret_credit (ret2_credit),
    .fill_valid (pass_valid[1]),
    .fill_index (pass_index[1]),
    .fill_sector(pass_sector[1]),
    .fill_data  (pass_data[1]),
    .fill_credit(fill_credit[2]),
    .fill_pass  (1'b0),
    .pass_valid (),
    .pass_index (),
    .pass_sector(),
    .pass_data  (),
    .l2_valid   (bank_l2_valid[2]),
    .l2_write   (bank_l2_write[2]),
    .l2_tag     (bank_l2_tag[2]),
    .l2_set     (bank_l2_set[2]),
    .l2_sector  (bank_l2_sector[2]),
    .l2_ctx     (bank_l2_ctx[2]),
    .l2_index   (bank_l2_index[2]),
    .l2_credit  (bank_l2_credit[2]),
    .sd_valid   (bank_sd_valid),
    .sd_all     (bank_sd_all),
    .sd_start   (bank_sd_start),
    .sd_end     (bank_sd_end),
    .sd_ctx     (bank_sd_ctx),
    .sd_mask    (bank_sd_mask),
    .sd_done    (bank_sd_done[2]),
    .enable     (cache_enable),
    .init_done  (bank_init_done[2]),
    .olt_count  (bank_olt_count[2]),
    .ev_hit     (bank_ev_hit[2]),
    .ev_miss    (bank_ev_miss[2])
  );

  l1_bank u_bank3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .req_valid  (bank_req_valid[3]),
    .req_store  (bank_req_store[3]),
    .req_tag    (bank_req_tag[3]),
    .req_set    (bank_req_set[3]),
    .req_sector (bank_req_sector[3]),
    .req_offset (bank_req_offset[3]),
    .req_ctx    (bank_req_ctx[3]),
    .req_lane   (bank_req_lane[3]),
    .req_id     (bank_req_id[3]),
    .req_credit (bank_req_credit[3]),
    .ret_valid  (ret3_valid),
    .ret_lane   (ret3_lane),
    .ret_id     (ret3_id),
    .ret_offset (ret3_offset),
    .ret_data   (ret3_data),
    .ret_credit (ret3_credit),
    .fill_valid (fill_valid[3]),
    .fill_index (fill_index),
    .fill_sector(fill_sector),
    .fill_data  (fill_data),
    .fill_credit(fill_credit[3]),
    .fill_pass  (fill_valid[2]),
    .pass_valid (pass_valid[1]),
    .pass_index (pass_index[1]),
    .pass_sector(pass_sector[1]),
    .pass_data  (pass_data[1]),
    .l2_valid   (bank_l2_valid[3]),
    .l2_write   (bank_l2_write[3]),
    .l2_tag     (bank_l2_tag[3]),
    .l2_set     (bank_l2_set[3]),
    .l2_sector  (bank_l2_sector[3]),
    .l2_ctx     (bank_l2_ctx[3]),
    .l2_index   (bank_l2_index[3]),
    .l2_credit  (bank_l2_credit[3]),
    .sd_valid   (bank_sd_valid),
    .sd_all     (bank_sd_all),
    .sd_start   (bank_sd_start),
    .sd_end     (bank_sd_end),
    .sd_ctx     (bank_sd_ctx),
    .sd_mask    (bank_sd_mask),
    .sd_done    (bank_sd_done[3]),
    .enable     (cache_enable),
    .init_done  (bank_init_done[3]),
    .olt_count  (bank_olt_count[3]),
    .ev_hit     (bank_ev_hit[3]),
    .ev_miss    (bank_ev_miss[3])
  );

  l1_resp u_resp (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .ret0_valid  (ret0_valid),
    .ret0_lane   (ret0_lane),
    .ret0_id     (ret0_id),
    .ret0_offset (ret0_offset),
    .ret0_data   (ret0_data),
    .ret0_credit (ret0_credit),
    .ret1_valid  (ret1_valid),
    .ret1_lane   (ret1_lane),
    .ret1_id     (ret1_id),
    .ret1_offset (ret1_offset),
    .ret1_data   (ret1_data),
    .ret1_credit (ret1_credit),
    .ret2_valid  (ret2_valid),
    .ret2_lane   (ret2_lane),
    .ret2_id     (ret2_id),
    .ret2_offset (ret2_offset),
    .ret2_data   (ret2_data),
    .ret2_credit (ret2_credit),
    .ret3_valid  (ret3_valid),
    .ret3_lane   (ret3_lane),
    .ret3_id     (ret3_id),
    .ret3_offset (ret3_offset),
    .ret3_data   (ret3_data),
    .ret3_credit (ret3_credit),
    .resp0_valid (resp0_valid),
    .resp0_ready (resp0_ready),
    .resp0_data  (resp0_data),
    .resp0_id    (resp0_id),
    .resp1_valid (resp1_valid),
    .resp1_ready (resp1_ready),
    .resp1_data  (resp1_data),
    .resp1_id    (resp1_id),
    .resp2_valid (resp2_valid),
    .resp2_ready (resp2_ready),
    .resp2_data  (resp2_data),
    .resp2_id    (resp2_id),
    .resp3_valid (resp3_valid),
    .resp3_ready (resp3_ready),
    .resp3_data  (resp3_data),
    .resp3_id    (resp3_id)
  );

  // the top's own chains (clk and apb_clk) are stitched after placement
  assign scan_out[11:10] = 2'b00;

endmodule
