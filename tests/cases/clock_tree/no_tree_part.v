module tree_part (clk, d, q);
  input clk;
  input [15:0] d;
  output [15:0] q;

  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R flop3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R flop4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R flop5 (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R flop6 (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R flop7 (.CLK(clk), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R flop8 (.CLK(clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R flop9 (.CLK(clk), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R flop10 (.CLK(clk), .D(d[10]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R flop11 (.CLK(clk), .D(d[11]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R flop12 (.CLK(clk), .D(d[12]), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R flop13 (.CLK(clk), .D(d[13]), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R flop14 (.CLK(clk), .D(d[14]), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R flop15 (.CLK(clk), .D(d[15]), .QN(q[15]));
endmodule
