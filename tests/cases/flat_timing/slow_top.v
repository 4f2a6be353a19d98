module slow_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_q;
  wire part_q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R input_flop (.CLK(clk), .D(d), .QN(d_q));
  slow_part u_part (.clk(clk), .d(d_q), .q(part_q));
  DFFHQNx1_ASAP7_75t_R output_flop (.CLK(clk), .D(part_q), .QN(q_n));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n), .Y(q));
endmodule
