module fill_broadcast
  import l1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   port_open,

  input  logic                   l2fill_valid,
  output logic                   l2fill_ready,
  input  logic [7:0]             l2fill_tag,
  input  logic [1:0]             l2fill_sector,
  input  logic [SECTOR_BITS-1:0] l2fill_data,

  input  logic [3:0]             fill_credit,
  output logic [3:0]             fill_valid,
  output logic [INDEX_BITS-1:0]  fill_index,
  output logic [1:0]             fill_sector,
  output logic [SECTOR_BITS-1:0] fill_data
);

  localparam int ENTRY_BITS = 8 + 2 + SECTOR_BITS;
  localparam int COUNT_BITS = $clog2(FQ_DEPTH + 1);

  logic [ENTRY_BITS-1:0]      in_entry;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [ENTRY_BITS-1:0]      tail_entry;
  logic                       head_valid;
  logic                       head_valid_next;
  logic                       tail_valid;
  logic                       tail_valid_next;
  logic                       push;
  logic                       pop;
  logic                       head_free;
  logic [1:0]                 head_bank;
  logic [1:0]                 tail_bank;
  logic [1:0]                 next_bank;
  logic [3:0][COUNT_BITS-1:0] credits;
  logic [3:0][COUNT_BITS-1:0] credits_next;
  logic [3:0]                 send_next;
  logic                       head_clk;
  logic                       tail_clk;

  assign in_entry = {l2fill_tag, l2fill_sector, l2fill_data};
  assign push = l2fill_valid && l2fill_ready;

  // the head is offered for exactly one cycle, so it leaves on the edge after fill_valid
  assign pop = |fill_valid;
  assign head_free = !head_valid || pop;
  assign head_valid_next = !head_free || tail_valid || push;
  assign tail_valid_next = tail_valid ? !pop : (push && head_valid && !pop);

  assign head_bank = head_entry[ENTRY_BITS-1 -: 2];
  assign tail_bank = tail_entry[ENTRY_BITS-1 -: 2];

  always_comb begin
    if (!head_free) begin
      next_bank = head_bank;
    end else if (tail_valid) begin
      next_bank = tail_bank;
    end else begin
      next_bank = l2fill_tag[7:6];
    end
  end

  // fill queue credits of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign credits_next[bank] = credits[bank] + COUNT_BITS'(fill_credit[bank]) - COUNT_BITS'(fill_valid[bank]);
    assign send_next[bank] = head_valid_next && next_bank == 2'(bank) && credits_next[bank] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      l2fill_ready <= 1'b0;
      fill_valid <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        credits[bank] <= COUNT_BITS'(FQ_DEPTH);
      end
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      l2fill_ready <= port_open && !tail_valid_next;
      fill_valid <= send_next;
      credits <= credits_next;
    end
  end

  // head entry, which also drives the broadcast to the banks
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free && (tail_valid || push)),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= tail_valid ? tail_entry : in_entry;
  end

  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (push && head_valid),
    .test_enable(scan_en),
    .gclk       (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_entry <= in_entry;
  end

  assign fill_index = head_entry[ENTRY_BITS-3 -: INDEX_BITS];
  assign fill_sector = head_entry[SECTOR_BITS +: 2];
  assign fill_data = head_entry[SECTOR_BITS-1:0];

endmodule
