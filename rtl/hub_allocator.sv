module hub_allocator
  import l1_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] candidate,
  input  logic [3:0] head_store,
  input  logic       store_win,
  output logic [3:0] select,
  output logic       store_request,
  output logic       grant,

  input  logic       req_credit,
  input  logic       store_release,
  output logic       stores_idle
);

  localparam int QUEUE_COUNT_BITS = $clog2(IQ_DEPTH + 1);
  localparam int STORE_COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [QUEUE_COUNT_BITS-1:0] queue_credits;
  logic [QUEUE_COUNT_BITS-1:0] queue_credits_next;
  logic                        queue_open;
  logic [STORE_COUNT_BITS-1:0] store_credits;
  logic [STORE_COUNT_BITS-1:0] store_credits_next;
  logic                        store_open;
  logic [3:0]                  eligible;
  logic [3:0]                  waiting;
  logic [3:0]                  next_turn;
  logic [3:0]                  turn;
  logic [3:0]                  turn_next;
  logic                        turn_held;
  logic                        turn_held_next;
  logic [3:0]                  turn_mask;

  // a store head passed over for want of a store credit keeps its turn, and
  // the next credit goes to it ahead of every other lane
  assign waiting = candidate & head_store & {4{queue_open && !store_open}};

  rotating_arbiter #(
    .WIDTH(4)
  ) u_turn_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .advance(!turn_held),
    .grant  (next_turn)
  );

  always_comb begin
    turn_held_next = turn_held;
    turn_next = turn;
    if (!turn_held) begin
      turn_held_next = |waiting;
      turn_next = next_turn;
    end else if (grant && |(select & turn)) begin
      turn_held_next = 1'b0;
    end
  end

  // The mask of lanes that may be granted is registered, so that the held
  // turn adds no logic ahead of the arbiter on the request path. It holds
  // every lane but the turn's while the turn is held and a store credit is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_held <= 1'b0;
      turn <= '0;
      turn_mask <= '1;
    end else begin
      turn_held <= turn_held_next;
      turn <= turn_next;
      turn_mask <= ~{4{turn_held_next && store_credits_next != '0}} | turn_next;
    end
  end

  // a store also needs room in the store data queue of this bank
  assign eligible = candidate & {4{queue_open}} & (~head_store | {4{store_open}}) & turn_mask;

  rotating_arbiter #(
    .WIDTH(4)
  ) u_lane_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(eligible),
    .advance(grant),
    .grant  (select)
  );

  // a store that loses the cross-bank store slot holds this bank for the cycle
  assign store_request = |(select & head_store);
  assign grant = |select && (!store_request || store_win);

  // credits
  assign queue_credits_next = queue_credits + QUEUE_COUNT_BITS'(req_credit) - QUEUE_COUNT_BITS'(grant);
  assign store_credits_next = store_credits + STORE_COUNT_BITS'(store_release) - STORE_COUNT_BITS'(grant && store_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credits <= QUEUE_COUNT_BITS'(IQ_DEPTH);
      queue_open <= 1'b1;
      store_credits <= STORE_COUNT_BITS'(STORE_DEPTH);
      store_open <= 1'b1;
    end else begin
      queue_credits <= queue_credits_next;
      queue_open <= queue_credits_next != '0;
      store_credits <= store_credits_next;
      store_open <= store_credits_next != '0;
    end
  end

  assign stores_idle = store_credits == STORE_COUNT_BITS'(STORE_DEPTH);

endmodule
