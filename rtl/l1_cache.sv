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

endmodule
