module bank_pick_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  assign first = request & (~request + WIDTH'(1));

endmodule
