module l1_resp
  import l1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   ret0_valid,
  input  logic [1:0]             ret0_lane,
  input  logic [ID_BITS-1:0]     ret0_id,
  input  logic [4:0]             ret0_offset,
  input  logic [SECTOR_BITS-1:0] ret0_data,
  output logic                   ret0_credit,

  input  logic                   ret1_valid,
  input  logic [1:0]             ret1_lane,
  input  logic [ID_BITS-1:0]     ret1_id,
  input  logic [4:0]             ret1_offset,
  input  logic [SECTOR_BITS-1:0] ret1_data,
  output logic                   ret1_credit,

  input  logic                   ret2_valid,
  input  logic [1:0]             ret2_lane,
  input  logic [ID_BITS-1:0]     ret2_id,
  input  logic [4:0]             ret2_offset,
  input  logic [SECTOR_BITS-1:0] ret2_data,
  output logic                   ret2_credit,

  input  logic                   ret3_valid,
  input  logic [1:0]             ret3_lane,
  input  logic [ID_BITS-1:0]     ret3_id,
  input  logic [4:0]             ret3_offset,
  input  logic [SECTOR_BITS-1:0] ret3_data,
  output logic                   ret3_credit,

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
  output logic [ID_BITS-1:0]     resp3_id
);

endmodule
