// Test input for scripts/gated_share.py: two of five flops behind a clock gate, so the share is 40%
module gated_group (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk_inverted;

  INVx1_ASAP7_75t_R u_clock_inverter (.A(clk), .Y(clk_inverted));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_inverted), .D(d[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
endmodule

module gated_top (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated_clk), .Y(buffered_clk));
  gated_group u_group (.clk(buffered_clk), .d(d[1:0]), .q(q[1:0]));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clk_core), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_SL u_flop_3 (.CLK(clk_core), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop_4 (.CLK(clk_core), .D(d[4]), .QN(q[4]));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
