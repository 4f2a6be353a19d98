module l1_cache (clk,
    rst_n,
    apb_clk,
    apb_rst_n,
    req0_valid,
    req0_ready,
    req0_store,
    req0_va,
    req0_ctx,
    req0_data,
    req0_mask,
    req0_id,
    req1_valid,
    req1_ready,
    req1_store,
    req1_va,
    req1_ctx,
    req1_data,
    req1_mask,
    req1_id,
    req2_valid,
    req2_ready,
    req2_store,
    req2_va,
    req2_ctx,
    req2_data,
    req2_mask,
    req2_id,
    req3_valid,
    req3_ready,
    req3_store,
    req3_va,
    req3_ctx,
    req3_data,
    req3_mask,
    req3_id,
    resp0_valid,
    resp0_ready,
    resp0_data,
    resp0_id,
    resp1_valid,
    resp1_ready,
    resp1_data,
    resp1_id,
    resp2_valid,
    resp2_ready,
    resp2_data,
    resp2_id,
    resp3_valid,
    resp3_ready,
    resp3_data,
    resp3_id,
    l2req_valid,
    l2req_ready,
    l2req_write,
    l2req_va,
    l2req_ctx,
    l2req_data,
    l2req_mask,
    l2req_tag,
    l2fill_valid,
    l2fill_ready,
    l2fill_tag,
    l2fill_sector,
    l2fill_data,
    sd_valid,
    sd_ready,
    sd_start,
    sd_end,
    sd_ctx,
    sd_ack,
    apb_psel,
    apb_penable,
    apb_pwrite,
    apb_paddr,
    apb_pwdata,
    apb_prdata,
    apb_pready,
    apb_pslverr,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
  input clk;
  input rst_n;
  input apb_clk;
  input apb_rst_n;
  input req0_valid;
  output req0_ready;
  input req0_store;
  input [46:0] req0_va;
  input [7:0] req0_ctx;
  input [255:0] req0_data;
  input [31:0] req0_mask;
  input [5:0] req0_id;
  input req1_valid;
  output req1_ready;
  input req1_store;
  input [46:0] req1_va;
  input [7:0] req1_ctx;
  input [255:0] req1_data;
  input [31:0] req1_mask;
  input [5:0] req1_id;
  input req2_valid;
  output req2_ready;
  input req2_store;
  input [46:0] req2_va;
  input [7:0] req2_ctx;
  input [255:0] req2_data;
  input [31:0] req2_mask;
  input [5:0] req2_id;
  input req3_valid;
  output req3_ready;
  input req3_store;
  input [46:0] req3_va;
  input [7:0] req3_ctx;
  input [255:0] req3_data;
  input [31:0] req3_mask;
  input [5:0] req3_id;
  output resp0_valid;
  input resp0_ready;
  output [255:0] resp0_data;
  output [5:0] resp0_id;
  output resp1_valid;
  input resp1_ready;
  output [255:0] resp1_data;
  output [5:0] resp1_id;
  output resp2_valid;
  input resp2_ready;
  output [255:0] resp2_data;
  output [5:0] resp2_id;
  output resp3_valid;
  input resp3_ready;
  output [255:0] resp3_data;
  output [5:0] resp3_id;
  output l2req_valid;
  input l2req_ready;
  output l2req_write;
  output [46:5] l2req_va;
  output [7:0] l2req_ctx;
  output [255:0] l2req_data;
  output [31:0] l2req_mask;
  output [7:0] l2req_tag;
  input l2fill_valid;
  output l2fill_ready;
  input [7:0] l2fill_tag;
  input [1:0] l2fill_sector;
  input [255:0] l2fill_data;
  input sd_valid;
  output sd_ready;
  input [34:0] sd_start;
  input [34:0] sd_end;
  input [7:0] sd_ctx;
  output sd_ack;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input test_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;

  wire tie_low;
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  wire chain0_flop0_q;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_flop0_q));
  wire chain0_flop1_q;
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain0_flop0_q), .QN(chain0_flop1_q));
  wire chain0_flop2_q;
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain0_flop1_q), .QN(chain0_flop2_q));
  assign scan_out[0] = chain0_flop2_q;
  wire chain1_flop0_q;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_flop0_q));
  wire chain1_flop1_q;
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain1_flop0_q), .QN(chain1_flop1_q));
  wire chain1_flop2_q;
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain1_flop1_q), .QN(chain1_flop2_q));
  assign scan_out[1] = chain1_flop2_q;
  wire chain2_flop0_q;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_flop0_q));
  wire chain2_buffer_y;
  BUFx2_ASAP7_75t_R chain2_buffer (.A(chain2_flop0_q), .Y(chain2_buffer_y));
  wire chain2_flop1_q;
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain2_buffer_y), .QN(chain2_flop1_q));
  wire chain2_flop2_q;
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain2_flop1_q), .QN(chain2_flop2_q));
  assign scan_out[2] = chain2_flop2_q;
  wire chain3_flop0_q;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_flop0_q));
  wire chain3_flop1_q;
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain3_flop0_q), .QN(chain3_flop1_q));
  wire chain3_flop2_q;
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain3_flop1_q), .QN(chain3_flop2_q));
  assign scan_out[3] = chain3_flop2_q;
  wire chain4_flop0_q;
  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_flop0_q));
  wire chain4_flop1_q;
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain4_flop0_q), .QN(chain4_flop1_q));
  wire chain4_inverter_y;
  INVx1_ASAP7_75t_R chain4_inverter (.A(chain4_flop1_q), .Y(chain4_inverter_y));
  wire chain4_flop2_q;
  SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain4_inverter_y), .QN(chain4_flop2_q));
  assign scan_out[4] = chain4_flop2_q;
  wire chain5_flop0_q;
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_flop0_q));
  wire chain5_flop1_q;
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain5_flop0_q), .QN(chain5_flop1_q));
  wire chain5_flop2_q;
  SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain5_flop1_q), .QN(chain5_flop2_q));
  assign scan_out[5] = chain5_flop2_q;
  wire chain6_flop0_q;
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_flop0_q));
  wire chain6_flop1_q;
  SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain6_flop0_q), .QN(chain6_flop1_q));
  wire chain6_flop2_q;
  SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain6_flop1_q), .QN(chain6_flop2_q));
  assign scan_out[6] = chain6_flop2_q;
  wire chain7_flop0_q;
  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_flop0_q));
  wire chain7_flop1_q;
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk), .D(tie_low), .SE(tie_low), .SI(chain7_flop0_q), .QN(chain7_flop1_q));
  wire chain7_flop2_q;
  SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain7_flop1_q), .QN(chain7_flop2_q));
  assign scan_out[7] = chain7_flop2_q;
  wire chain8_flop0_q;
  SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_flop0_q));
  wire chain8_flop1_q;
  SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain8_flop0_q), .QN(chain8_flop1_q));
  wire chain8_flop2_q;
  SDFHx1_ASAP7_75t_R chain8_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain8_flop1_q), .QN(chain8_flop2_q));
  assign scan_out[8] = chain8_flop2_q;
  wire chain9_flop0_q;
  SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_flop0_q));
  wire chain9_flop1_q;
  SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain9_flop0_q), .QN(chain9_flop1_q));
  wire chain9_flop2_q;
  SDFHx1_ASAP7_75t_R chain9_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain9_flop1_q), .QN(chain9_flop2_q));
  assign scan_out[9] = chain9_flop2_q;
  wire chain10_flop0_q;
  SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_flop0_q));
  wire chain10_flop1_q;
  SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain10_flop0_q), .QN(chain10_flop1_q));
  wire chain10_flop2_q;
  SDFHx1_ASAP7_75t_R chain10_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain10_flop1_q), .QN(chain10_flop2_q));
  assign scan_out[10] = chain10_flop2_q;
  wire chain11_flop0_q;
  SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(apb_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_flop0_q));
  wire chain11_flop1_q;
  SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(apb_clk), .D(tie_low), .SE(scan_en), .SI(chain11_flop0_q), .QN(chain11_flop1_q));
  wire chain11_flop2_q;
  SDFHx1_ASAP7_75t_R chain11_flop2 (.CLK(apb_clk), .D(tie_low), .SE(scan_en), .SI(chain11_flop1_q), .QN(chain11_flop2_q));
  assign scan_out[11] = chain11_flop2_q;
endmodule
