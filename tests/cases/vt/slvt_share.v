module choshi_grc (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_R g3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R g4 (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L q1 (.CLK(clk), .D(n3), .QN(z));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  FILLER_ASAP7_75t_R fill1 ();
endmodule
