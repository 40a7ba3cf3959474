// Test input for scripts/vt_share.py: three of seven standard cells are SLVT, so the share is 42.9%
module vt_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inverter (.A(n1), .Y(y));
endmodule

module vt_top (clk, a, b, q);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output q;
  wire [1:0] y;
  wire n2;

  vt_leaf u_leaf_0 (.a(a[0]), .b(b[0]), .y(y[0]));
  vt_leaf u_leaf_1 (.a(a[1]), .b(b[1]), .y(y[1]));
  AND2x2_ASAP7_75t_SL u_and (.A(y[0]), .B(y[1]), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
