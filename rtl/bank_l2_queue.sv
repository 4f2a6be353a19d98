module bank_l2_queue
  import l1_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic                  push_write,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [SET_BITS-1:0]   push_set,
  input  logic [1:0]            push_sector,
  input  logic [CTX_BITS-1:0]   push_ctx,
  input  logic [INDEX_BITS-1:0] push_index,
  output logic                  full,
  output logic                  empty,

  output logic                  l2_valid,
  output logic                  l2_write,
  output logic [TAG_BITS-1:0]   l2_tag,
  output logic [SET_BITS-1:0]   l2_set,
  output logic [1:0]            l2_sector,
  output logic [CTX_BITS-1:0]   l2_ctx,
  output logic [INDEX_BITS-1:0] l2_index,
  input  logic                  l2_credit
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(L2Q_DEPTH + 1);

  typedef struct packed {
    logic                  write;
    logic [TAG_BITS-1:0]   tag;
    logic [SET_BITS-1:0]   set;
    logic [1:0]            sector;
    logic [CTX_BITS-1:0]   ctx;
    logic [INDEX_BITS-1:0] index;
  } token_t;

  logic [SLOT_BITS:0]     write_ptr;
  logic [SLOT_BITS:0]     read_ptr;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  token_t                 slot [DEPTH];
  token_t                 head;
  token_t                 out_q;
  logic                   out_clk;

  assign empty = write_ptr == read_ptr;
  assign full = write_ptr == {~read_ptr[SLOT_BITS], read_ptr[SLOT_BITS-1:0]};
  assign send = !empty && credits != '0;
  assign head = slot[read_ptr[SLOT_BITS-1:0]];

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      credits <= CREDIT_BITS'(L2Q_DEPTH);
      l2_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (send && !l2_credit) begin
        credits <= credits - 1'b1;
      end else if (!send && l2_credit) begin
        credits <= credits + 1'b1;
      end
      l2_valid <= send;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic   slot_clk;
    token_t stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr[SLOT_BITS-1:0] == SLOT_BITS'(i)),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored.write <= push_write;
      stored.tag <= push_tag;
      stored.set <= push_set;
      stored.sector <= push_sector;
      stored.ctx <= push_ctx;
      stored.index <= push_index;
    end

    assign slot[i] = stored;
  end

  // output register
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= head;
  end

  assign l2_write = out_q.write;
  assign l2_tag = out_q.tag;
  assign l2_set = out_q.set;
  assign l2_sector = out_q.sector;
  assign l2_ctx = out_q.ctx;
  assign l2_index = out_q.index;

endmodule
