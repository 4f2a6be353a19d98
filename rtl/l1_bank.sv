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

endmodule
