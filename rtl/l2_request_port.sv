module l2_request_port
  import l1_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 bank_valid,
  input  logic [3:0]                 bank_write,
  input  logic [3:0][TAG_BITS-1:0]   bank_tag,
  input  logic [3:0][SET_BITS-1:0]   bank_set,
  input  logic [3:0][1:0]            bank_sector,
  input  logic [3:0][CTX_BITS-1:0]   bank_ctx,
  input  logic [3:0][INDEX_BITS-1:0] bank_index,
  output logic [3:0]                 bank_credit,

  input  logic [3:0]                 store_push,
  input  logic [SECTOR_BITS-1:0]     store_data,
  input  logic [MASK_BITS-1:0]       store_mask,
  output logic [3:0]                 store_release,

  output logic                       write_held,
  output logic                       wt_event,

  output logic                       l2req_valid,
  input  logic                       l2req_ready,
  output logic                       l2req_write,
  output logic [VA_BITS-1:5]         l2req_va,
  output logic [CTX_BITS-1:0]        l2req_ctx,
  output logic [SECTOR_BITS-1:0]     l2req_data,
  output logic [MASK_BITS-1:0]       l2req_mask,
  output logic [7:0]                 l2req_tag
);

  localparam int TOKEN_BITS = 1 + TAG_BITS + SET_BITS + 2 + CTX_BITS + INDEX_BITS;
  localparam int STORE_BITS = SECTOR_BITS + MASK_BITS;

  logic [3:0]                  token_valid;
  logic [3:0][TOKEN_BITS-1:0]  token;
  logic [3:0]                  token_write;
  logic [3:0][TAG_BITS-1:0]    token_tag;
  logic [3:0][SET_BITS-1:0]    token_set;
  logic [3:0][1:0]             token_sector;
  logic [3:0][CTX_BITS-1:0]    token_ctx;
  logic [3:0][INDEX_BITS-1:0]  token_index;
  logic [3:0]                  data_valid;
  logic [3:0][STORE_BITS-1:0]  data_entry;
  logic [3:0]                  candidate;
  logic [3:0]                  pick;
  logic [3:0]                  token_pop;
  logic [3:0]                  data_pop;
  logic                        out_free;
  logic                        load;
  logic                        next_write;
  logic [1:0]                  next_bank;
  logic [INDEX_BITS-1:0]       next_index;
  logic [VA_BITS-1:5]          next_va;
  logic [CTX_BITS-1:0]         next_ctx;
  logic [SECTOR_BITS-1:0]      next_data;
  logic [MASK_BITS-1:0]        next_mask;
  logic                        out_clk;

  // request and store data queues of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    gated_queue #(
      .WIDTH(TOKEN_BITS),
      .DEPTH(L2Q_DEPTH)
    ) u_request_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (bank_valid[bank]),
      .push_entry({bank_write[bank], bank_tag[bank], bank_set[bank], bank_sector[bank], bank_ctx[bank], bank_index[bank]}),
      .pop       (token_pop[bank]),
      .not_empty (token_valid[bank]),
      .head_entry(token[bank])
    );

    assign {token_write[bank], token_tag[bank], token_set[bank], token_sector[bank], token_ctx[bank], token_index[bank]} = token[bank];

    gated_queue #(
      .WIDTH(STORE_BITS),
      .DEPTH(STORE_DEPTH)
    ) u_store_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (store_push[bank]),
      .push_entry({store_data, store_mask}),
      .pop       (data_pop[bank]),
      .not_empty (data_valid[bank]),
      .head_entry(data_entry[bank])
    );
  end

  // a write-through waits until its data has reached the store data queue
  assign candidate = token_valid & (~token_write | data_valid);

  rotating_arbiter #(
    .WIDTH(4)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(candidate),
    .advance(load),
    .grant  (pick)
  );

  assign out_free = !l2req_valid || l2req_ready;
  assign load = out_free && |candidate;
  assign token_pop = pick & {4{load}};
  assign data_pop = token_pop & token_write;

  // a line request carries no data, and a write-through carries index 0
  always_comb begin
    next_write = 1'b0;
    next_bank = '0;
    next_index = '0;
    next_va = '0;
    next_ctx = '0;
    next_data = '0;
    next_mask = '0;
    for (int bank = 0; bank < 4; bank++) begin
      next_write |= pick[bank] & token_write[bank];
      next_bank |= {2{pick[bank]}} & 2'(bank);
      next_index |= {INDEX_BITS{pick[bank] & !token_write[bank]}} & token_index[bank];
      next_va |= {(VA_BITS - 5){pick[bank]}} & {token_tag[bank], token_set[bank], 2'(bank), token_sector[bank]};
      next_ctx |= {CTX_BITS{pick[bank]}} & token_ctx[bank];
      next_data |= {SECTOR_BITS{pick[bank] & token_write[bank]}} & data_entry[bank][STORE_BITS-1:MASK_BITS];
      next_mask |= {MASK_BITS{pick[bank] & token_write[bank]}} & data_entry[bank][MASK_BITS-1:0];
    end
  end

  // output register, held until l2req_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2req_valid <= 1'b0;
      l2req_write <= 1'b0;
      l2req_tag <= '0;
      bank_credit <= '0;
      store_release <= '0;
      wt_event <= 1'b0;
    end else begin
      if (out_free) begin
        l2req_valid <= |candidate;
      end
      if (load) begin
        l2req_write <= next_write;
        l2req_tag <= {next_bank, next_index};
      end
      bank_credit <= token_pop;
      store_release <= data_pop;
      wt_event <= l2req_valid && l2req_ready && l2req_write;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    l2req_va <= next_va;
    l2req_ctx <= next_ctx;
    l2req_data <= next_data;
    l2req_mask <= next_mask;
  end

  assign write_held = l2req_valid && l2req_write;

endmodule
