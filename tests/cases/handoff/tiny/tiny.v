module tiny (clk);
  input clk;
endmodule
