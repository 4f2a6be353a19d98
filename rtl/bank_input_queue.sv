module bank_input_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 62,
  parameter int PTR_BITS = $clog2(DEPTH) + 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,

  input  logic                issue,
  input  logic                rewind,
  input  logic [PTR_BITS-1:0] rewind_ptr,
  input  logic                commit,

  output logic                pending,
  output logic [WIDTH-1:0]    issue_data,
  output logic [PTR_BITS-1:0] issue_ptr,
  output logic [PTR_BITS-1:0] commit_ptr,
  output logic [PTR_BITS-1:0] tail_ptr
);

  localparam int SLOT_BITS = PTR_BITS - 1;

  logic [PTR_BITS-1:0] tail_q;
  logic [PTR_BITS-1:0] tail_next_q;
  logic [PTR_BITS-1:0] issue_q;
  logic [PTR_BITS-1:0] commit_q;
  logic [WIDTH-1:0]    slot [DEPTH];
  logic                full;

  // pointers
  // the tail's next value is held in a register of its own, so the late push
  // from the hub only selects between two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      tail_next_q <= PTR_BITS'(1);
      issue_q <= '0;
      commit_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_next_q;
        tail_next_q <= tail_next_q + 1'b1;
      end
      if (rewind) begin
        issue_q <= rewind_ptr;
      end else if (issue) begin
        issue_q <= issue_q + 1'b1;
      end
      if (commit) begin
        commit_q <= commit_q + 1'b1;
      end
    end
  end

  assign full = tail_q == {~commit_q[PTR_BITS-1], commit_q[SLOT_BITS-1:0]};

  // the free slot at the tail loads every cycle, whether a request arrives or not, because the
  // request valid comes late from the hub and the clock gate's enable is due before the flops' clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!full && tail_q[SLOT_BITS-1:0] == SLOT_BITS'(i)),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= push_data;
    end

    assign slot[i] = stored;
  end

  assign pending = issue_q != tail_q;
  assign issue_data = slot[issue_q[SLOT_BITS-1:0]];
  assign issue_ptr = issue_q;
  assign commit_ptr = commit_q;
  assign tail_ptr = tail_q;

endmodule
