module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire a_buffered;
  wire b_buffered;
  wire sum;
  wire sum_inverted;
  wire q;

  BUFx2_ASAP7_75t_SL a_buffer (.A(a), .Y(a_buffered));
  BUFx2_ASAP7_75t_SL b_buffer (.A(b), .Y(b_buffered));
  XOR2xp5_ASAP7_75t_SL adder (.A(a_buffered), .B(b_buffered), .Y(sum));
  INVx1_ASAP7_75t_R inverter (.A(sum), .Y(sum_inverted));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(sum_inverted), .QN(q));
  BUFx2_ASAP7_75t_L output_buffer (.A(q), .Y(y));
  TIELOx1_ASAP7_75t_R tie_low ();
  TIEHIx1_ASAP7_75t_L tie_high ();
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLER_ASAP7_75t_R fill_0 ();
  FILLER_ASAP7_75t_R fill_1 ();
  FILLER_ASAP7_75t_R fill_2 ();
  FILLERxp5_ASAP7_75t_R fill_3 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
  DECAPx2_ASAP7_75t_R decap_1 ();
  DECAPx4_ASAP7_75t_R decap_2 ();
  DECAPx4_ASAP7_75t_R decap_3 ();
endmodule
