module hub_crossbar
  import l1_pkg::*;
(
  input  logic [3:0]               select,
  input  logic [3:0]               head_store,
  input  logic [3:0][VA_BITS-1:0]  head_va,
  input  logic [3:0][CTX_BITS-1:0] head_ctx,
  input  logic [3:0][ID_BITS-1:0]  head_id,

  output logic                     req_store,
  output logic [TAG_BITS-1:0]      req_tag,
  output logic [SET_BITS-1:0]      req_set,
  output logic [1:0]               req_sector,
  output logic [4:0]               req_offset,
  output logic [CTX_BITS-1:0]      req_ctx,
  output logic [1:0]               req_lane,
  output logic [ID_BITS-1:0]       req_id
);

  // va[8:7] selects the bank and is not sent
  always_comb begin
    req_store = 1'b0;
    req_tag = '0;
    req_set = '0;
    req_sector = '0;
    req_offset = '0;
    req_ctx = '0;
    req_lane = '0;
    req_id = '0;
    for (int lane = 0; lane < 4; lane++) begin
      req_store |= select[lane] & head_store[lane];
      req_tag |= {TAG_BITS{select[lane]}} & head_va[lane][46:14];
      req_set |= {SET_BITS{select[lane]}} & head_va[lane][13:9];
      req_sector |= {2{select[lane]}} & head_va[lane][6:5];
      req_offset |= {5{select[lane]}} & head_va[lane][4:0];
      req_ctx |= {CTX_BITS{select[lane]}} & head_ctx[lane];
      req_lane |= {2{select[lane]}} & 2'(lane);
      req_id |= {ID_BITS{select[lane]}} & head_id[lane];
    end
  end

endmodule
