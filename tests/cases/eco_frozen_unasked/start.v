// Frozen check case, start
module firebrat(clk_core, in_a, in_b, out_q);
  input clk_core;
  input in_a;
  input in_b;
  output out_q;
  wire clk_leaf;
  wire and_out;
  wire first_q;
  wire second_d;
  wire spare_out;
  BUFx4_ASAP7_75t_R clock_buffer_1 (.A(clk_core), .Y(clk_leaf));
  AND2x2_ASAP7_75t_R old_and (.A(in_a), .B(in_b), .Y(and_out));
  DFFHQNx1_ASAP7_75t_R first_register (.CLK(clk_leaf), .D(and_out), .QN(first_q));
  INVx1_ASAP7_75t_R second_inverter (.A(first_q), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R second_register (.CLK(clk_leaf), .D(second_d), .QN(out_q));
  INVx1_ASAP7_75t_R spare_inverter (.A(in_a), .Y(spare_out));
endmodule
