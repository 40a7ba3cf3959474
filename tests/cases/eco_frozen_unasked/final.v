// Frozen check case, ECO result with a removal outside the patch
module firebrat(clk_core, in_a, in_b, out_q);
  input clk_core;
  input in_a;
  input in_b;
  output out_q;
  wire clk_leaf;
  wire first_q;
  wire second_d;
  BUFx4_ASAP7_75t_R clock_buffer_1 (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R first_register (.CLK(clk_leaf), .D(in_a), .QN(first_q));
  INVx1_ASAP7_75t_R second_inverter (.A(first_q), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R second_register (.CLK(clk_leaf), .D(second_d), .QN(out_q));
endmodule
