module tree_top (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;

  wire [15:0] part0_q;
  wire [15:0] part1_q;

  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(part0_q[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(part1_q[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop2 (.CLK(clk), .D(part0_q[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R flop3 (.CLK(clk), .D(part1_q[3]), .QN(q[3]));
  tree_part u_part0 (.clk(clk), .d({d, d, d, d}), .q(part0_q));
  tree_part u_part1 (.clk(clk), .d({d, d, d, d}), .q(part1_q));
endmodule
