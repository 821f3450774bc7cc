// Small netlist in which four of six logic cells are SLVT
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(q));
  INVx2_ASAP7_75t_L u_out (.A(q), .Y(y));
endmodule
