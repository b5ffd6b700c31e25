module kit_banned (clk, a, b, c, d, q0, q1);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output q0;
  output q1;
  wire n0;
  wire q0_n;
  wire q1_n;

  AOI22xp5_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n0));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n0), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_SL u_flop1 (.CLK(clk), .D(a), .QN(q1_n));
  INVx1_ASAP7_75t_L u_inv0 (.A(q0_n), .Y(q0));
  INVx1_ASAP7_75t_L u_inv1 (.A(q1_n), .Y(q1));
endmodule
