module small (clk);
  input clk;
endmodule
