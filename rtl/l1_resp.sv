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

  logic                        rst_q;
  logic                        rst_int_n;
  logic [3:0]                  ret_valid;
  logic [3:0][1:0]             ret_lane;
  logic [3:0][ID_BITS-1:0]     ret_id;
  logic [3:0][4:0]             ret_offset;
  logic [3:0][SECTOR_BITS-1:0] ret_data;
  logic [3:0]                  ret_credit;
  logic [3:0]                  head_valid;
  logic [3:0][1:0]             head_lane;
  logic [3:0][ID_BITS-1:0]     head_id;
  logic [3:0][4:0]             head_offset;
  logic [3:0][SECTOR_BITS-1:0] head_data;
  logic [3:0]                  pop;
  logic [3:0][3:0]             request;
  logic [3:0][3:0]             grant;
  logic [3:0]                  resp_valid;
  logic [3:0]                  resp_ready;
  logic [3:0][SECTOR_BITS-1:0] resp_data;
  logic [3:0][ID_BITS-1:0]     resp_id;

  // reset, bypassed in test mode so that scan capture controls it
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_int_n = test_mode ? rst_n : rst_q;

  // chains are stitched after placement
  assign scan_out = '0;

  // bank returns
  assign ret_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign ret_lane = {ret3_lane, ret2_lane, ret1_lane, ret0_lane};
  assign ret_id = {ret3_id, ret2_id, ret1_id, ret0_id};
  assign ret_offset = {ret3_offset, ret2_offset, ret1_offset, ret0_offset};
  assign ret_data = {ret3_data, ret2_data, ret1_data, ret0_data};
  assign ret0_credit = ret_credit[0];
  assign ret1_credit = ret_credit[1];
  assign ret2_credit = ret_credit[2];
  assign ret3_credit = ret_credit[3];

  // skid buffers, one per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    resp_skid #(
      .DEPTH(RET_DEPTH)
    ) u_skid (
      .clk        (clk),
      .rst_n      (rst_int_n),
      .scan_en    (scan_en),
      .in_valid   (ret_valid[bank]),
      .in_lane    (ret_lane[bank]),
      .in_id      (ret_id[bank]),
      .in_offset  (ret_offset[bank]),
      .in_data    (ret_data[bank]),
      .pop        (pop[bank]),
      .credit     (ret_credit[bank]),
      .head_valid (head_valid[bank]),
      .head_lane  (head_lane[bank]),
      .head_id    (head_id[bank]),
      .head_offset(head_offset[bank]),
      .head_data  (head_data[bank])
    );

    // a head goes to its own lane only, so at most one lane grants it
    assign pop[bank] = grant[0][bank] | grant[1][bank] | grant[2][bank] | grant[3][bank];
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar bank = 0; bank < 4; bank++) begin : g_request
      assign request[lane][bank] = head_valid[bank] && head_lane[bank] == 2'(lane);
    end

    resp_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_int_n),
      .scan_en    (scan_en),
      .request    (request[lane]),
      .head_id    (head_id),
      .head_offset(head_offset),
      .head_data  (head_data),
      .grant      (grant[lane]),
      .resp_valid (resp_valid[lane]),
      .resp_ready (resp_ready[lane]),
      .resp_data  (resp_data[lane]),
      .resp_id    (resp_id[lane])
    );
  end

  // response ports
  assign resp_ready = {resp3_ready, resp2_ready, resp1_ready, resp0_ready};
  assign resp0_valid = resp_valid[0];
  assign resp0_data = resp_data[0];
  assign resp0_id = resp_id[0];
  assign resp1_valid = resp_valid[1];
  assign resp1_data = resp_data[1];
  assign resp1_id = resp_id[1];
  assign resp2_valid = resp_valid[2];
  assign resp2_data = resp_data[2];
  assign resp2_id = resp_id[2];
  assign resp3_valid = resp_valid[3];
  assign resp3_data = resp_data[3];
  assign resp3_id = resp_id[3];

endmodule
