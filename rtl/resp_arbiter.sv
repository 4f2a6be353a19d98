module resp_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] winner
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;

  // requesters above the last winner come first, then the lowest index
  assign after_last = ~((last << 1) - N'(1));
  assign masked = request & after_last;
  assign winner = (|masked) ? (masked & (~masked + N'(1))) : (request & (~request + N'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && |request) begin
      last <= winner;
    end
  end

endmodule
