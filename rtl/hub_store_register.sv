module hub_store_register
  import l1_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  lane_select,
  input  logic [3:0]                  bank_select,
  input  logic [3:0][SECTOR_BITS-1:0] head_data,
  input  logic [3:0][MASK_BITS-1:0]   head_mask,

  output logic [3:0]                  store_push,
  output logic [SECTOR_BITS-1:0]      store_data,
  output logic [MASK_BITS-1:0]        store_mask
);

  logic [SECTOR_BITS-1:0] data_next;
  logic [MASK_BITS-1:0]   mask_next;
  logic                   data_clk;

  always_comb begin
    data_next = '0;
    mask_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      data_next |= {SECTOR_BITS{lane_select[lane]}} & head_data[lane];
      mask_next |= {MASK_BITS{lane_select[lane]}} & head_mask[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_push <= '0;
    end else begin
      store_push <= bank_select;
    end
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (|lane_select),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    store_data <= data_next;
    store_mask <= mask_next;
  end

endmodule
