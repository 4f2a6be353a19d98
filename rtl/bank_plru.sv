module bank_plru
  import l1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SET_BITS-1:0] read_set,
  input  logic [3:0]          line_valid,
  input  logic [3:0]          in_flight,
  output logic                victim_found,
  output logic [1:0]          victim_way,

  input  logic                touch,
  input  logic                forward,
  input  logic [SET_BITS-1:0] touch_set,
  input  logic [1:0]          touch_way
);

  localparam int SETS = 1 << SET_BITS;

  logic [2:0] tree [SETS];
  logic [2:0] current;
  logic [1:0] lru_way;
  logic [3:0] empty_ways;
  logic [3:0] settled_ways;

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    logic [1:0] way;
    way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (ways[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  function automatic logic [2:0] after_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  // bit 0 picks the half, bits 1 and 2 the way in it
  always_comb begin
    current = tree[read_set];

    // a touch in the same cycle is forwarded even if its decision replays, because the replay squashes this op too
    if (forward && touch_set == read_set) begin
      current = after_touch(current, touch_way);
    end
  end

  assign lru_way = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

  // victim is an empty way, else the lru way, else any way with no fill in flight
  assign empty_ways = ~line_valid;
  assign settled_ways = ~in_flight;
  assign victim_found = |settled_ways;

  always_comb begin
    if (|empty_ways) begin
      victim_way = lowest_way(empty_ways);
    end else if (settled_ways[lru_way]) begin
      victim_way = lru_way;
    end else begin
      victim_way = lowest_way(settled_ways);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n) begin
        tree[s] <= '0;
      end else if (touch && touch_set == SET_BITS'(s)) begin
        tree[s] <= after_touch(tree[s], touch_way);
      end
    end
  end

endmodule
