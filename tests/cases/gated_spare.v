// Test input for scripts/gated_share.py: a spare flop with a tied clock is left out, one put to use is counted
module gated_spare (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire gated_clk;
  wire tie_low;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(gated_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(gated_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(gated_clk), .D(d[3]), .QN(q[3]));
  TIELOx1_ASAP7_75t_R spare_tie_0_0 (.L(tie_low));
  SDFHx1_ASAP7_75t_R spare_0_SDFHx1_0 (.CLK(tie_low), .D(tie_low), .SE(tie_low), .SI(tie_low), .QN());
  SDFHx1_ASAP7_75t_R spare_1_SDFHx1_0 (.CLK(clk_core), .D(d[4]), .SE(tie_low), .SI(tie_low), .QN(q[4]));
endmodule
