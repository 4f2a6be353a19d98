module hub_store_register
  import l1_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  bank_select,
  input  logic [3:0][SECTOR_BITS-1:0] popped_data,
  input  logic [3:0][MASK_BITS-1:0]   popped_mask,

  output logic [3:0]                  store_push,
  output logic [SECTOR_BITS-1:0]      store_data,
  output logic [MASK_BITS-1:0]        store_mask
);

  logic [3:0]             bank_q;
  logic [SECTOR_BITS-1:0] data_next;
  logic [MASK_BITS-1:0]   mask_next;
  logic                   data_clk;

  // The grant is registered first and the data taken from the lane buffers a
  // cycle later, where only the lane that popped a store drives it, because
  // the grant logic and a select fanned out to 288 bits missed timing in one
  // cycle. Data and push reach the store data queue two edges after the grant,
  // well ahead of the write-through token.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q <= '0;
      store_push <= '0;
    end else begin
      bank_q <= bank_select;
      store_push <= bank_q;
    end
  end

  assign data_next = popped_data[0] | popped_data[1] | popped_data[2] | popped_data[3];
  assign mask_next = popped_mask[0] | popped_mask[1] | popped_mask[2] | popped_mask[3];

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (|bank_q),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    store_data <= data_next;
    store_mask <= mask_next;
  end

endmodule
