module bank_encode #(
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
