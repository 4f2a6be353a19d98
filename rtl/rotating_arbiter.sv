module rotating_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam int POINTER_BITS = $clog2(WIDTH);

  logic [POINTER_BITS-1:0] last;
  logic [POINTER_BITS-1:0] index;
  logic [POINTER_BITS-1:0] grant_index;

  // the first requester after the last winner takes the grant, and the index wraps, so WIDTH must be a power of two
  always_comb begin
    grant = '0;
    grant_index = last;
    for (int step = WIDTH; step >= 1; step--) begin
      index = last + POINTER_BITS'(step);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
        grant_index = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= POINTER_BITS'(WIDTH - 1);
    end else if (advance && |request) begin
      last <= grant_index;
    end
  end

endmodule
