  logic         clk;
  logic         rst_n;
  logic         apb_clk;
  logic         apb_rst_n;

  logic         req0_valid;
  logic         req0_ready;
  logic         req0_store;
  logic [46:0]  req0_va;
  logic [7:0]   req0_ctx;
  logic [255:0] req0_data;
  logic [31:0]  req0_mask;
  logic [5:0]   req0_id;
  logic         req1_valid;
  logic         req1_ready;
  logic         req1_store;
  logic [46:0]  req1_va;
  logic [7:0]   req1_ctx;
  logic [255:0] req1_data;
  logic [31:0]  req1_mask;
  logic [5:0]   req1_id;
  logic         req2_valid;
  logic         req2_ready;
  logic         req2_store;
  logic [46:0]  req2_va;
  logic [7:0]   req2_ctx;
  logic [255:0] req2_data;
  logic [31:0]  req2_mask;
  logic [5:0]   req2_id;
  logic         req3_valid;
  logic         req3_ready;
  logic         req3_store;
  logic [46:0]  req3_va;
  logic [7:0]   req3_ctx;
  logic [255:0] req3_data;
  logic [31:0]  req3_mask;
  logic [5:0]   req3_id;

  logic         resp0_valid;
  logic         resp0_ready;
  logic [255:0] resp0_data;
  logic [5:0]   resp0_id;
  logic         resp1_valid;
  logic         resp1_ready;
  logic [255:0] resp1_data;
  logic [5:0]   resp1_id;
  logic         resp2_valid;
  logic         resp2_ready;
  logic [255:0] resp2_data;
  logic [5:0]   resp2_id;
  logic         resp3_valid;
  logic         resp3_ready;
  logic [255:0] resp3_data;
  logic [5:0]   resp3_id;

  logic         l2req_valid;
  logic         l2req_ready;
  logic         l2req_write;
  logic [46:5]  l2req_va;
  logic [7:0]   l2req_ctx;
  logic [255:0] l2req_data;
  logic [31:0]  l2req_mask;
  logic [7:0]   l2req_tag;
  logic         l2fill_valid;
  logic         l2fill_ready;
  logic [7:0]   l2fill_tag;
  logic [1:0]   l2fill_sector;
  logic [255:0] l2fill_data;

  logic         sd_valid;
  logic         sd_ready;
  logic [34:0]  sd_start;
  logic [34:0]  sd_end;
  logic [7:0]   sd_ctx;
  logic         sd_ack;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  l1_cache dut (.*);

  // every functional input idle; the ready inputs of the response and L2
  // request handshakes at the level given
  task automatic idle_inputs(bit ready);
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_store, req1_store, req2_store, req3_store} = '0;
    {req0_va, req1_va, req2_va, req3_va} = '0;
    {req0_ctx, req1_ctx, req2_ctx, req3_ctx} = '0;
    {req0_data, req1_data, req2_data, req3_data} = '0;
    {req0_mask, req1_mask, req2_mask, req3_mask} = '0;
    {req0_id, req1_id, req2_id, req3_id} = '0;
    {resp0_ready, resp1_ready, resp2_ready, resp3_ready} = {4{ready}};
    l2req_ready = ready;
    l2fill_valid = 1'b0;
    l2fill_tag = '0;
    l2fill_sector = '0;
    l2fill_data = '0;
    sd_valid = 1'b0;
    sd_start = '0;
    sd_end = '0;
    sd_ctx = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask
