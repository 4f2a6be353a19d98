module bank_summary
  import l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                add,
  input  logic [SET_BITS-1:0] add_set,
  input  logic [3:0]          add_region,

  input  logic                rebuild,
  input  logic [SET_BITS-1:0] rebuild_set,
  input  logic [15:0]         rebuild_regions,

  input  logic                todo_load,
  input  logic [15:0]         todo_mask,
  input  logic                todo_take,
  output logic                todo_any,
  output logic [SET_BITS-1:0] todo_set
);

  localparam int SETS = 1 << SET_BITS;

  logic [SETS-1:0]     todo;
  logic [SETS-1:0]     todo_next;
  logic [SETS-1:0]     todo_d;
  logic [SETS-1:0]     todo_first;
  logic [SETS-1:0]     first_d;
  logic [SET_BITS-1:0] set_d;

  // one gated word of region bits per set
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic        set_clk;
    logic        add_here;
    logic        rebuild_here;
    logic [15:0] regions;

    assign add_here = add && add_set == SET_BITS'(s);
    assign rebuild_here = rebuild && rebuild_set == SET_BITS'(s);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || add_here || rebuild_here),
      .test_enable(scan_en),
      .gclk       (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        regions <= '0;
      end else if (rebuild_here) begin
        regions <= rebuild_regions;
      end else begin
        regions <= regions | (16'b1 << add_region);
      end
    end

    assign todo_next[s] = |(regions & todo_mask);
  end

  // sets left to sweep, with the next one picked a cycle ahead
  always_comb begin
    if (todo_load) begin
      todo_d = todo_next;
    end else if (todo_take) begin
      todo_d = todo & ~todo_first;
    end else begin
      todo_d = todo;
    end
  end

  bank_pick_first #(
    .WIDTH(SETS)
  ) u_pick (
    .request(todo_d),
    .first  (first_d)
  );

  bank_encode #(
    .WIDTH      (SETS),
    .INDEX_WIDTH(SET_BITS)
  ) u_encode (
    .onehot(first_d),
    .index (set_d)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      todo <= '0;
      todo_first <= '0;
      todo_set <= '0;
      todo_any <= 1'b0;
    end else begin
      todo <= todo_d;
      todo_first <= first_d;
      todo_set <= set_d;
      todo_any <= |todo_d;
    end
  end

endmodule
