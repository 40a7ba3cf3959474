module firebrat_tile (in_data, out_data);
  input [1:0] in_data;
  output [1:0] out_data;
  wire port_net_1;
  BUFx4_ASAP7_75t_R port_buffer_1 (.A(in_data[0]), .Y(port_net_1));
  BUFx4_ASAP7_75t_R port_buffer_2 (.A(port_net_1), .Y(out_data[0]));
endmodule
