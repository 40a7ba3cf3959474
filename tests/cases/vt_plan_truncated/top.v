module firebrat (clk_core,
    in_data,
    out_data);
 input clk_core;
 input in_data;
 output out_data;

 wire ring;
 wire driven;

 BUFx2_ASAP7_75t_SL port_buffer_1 (.A(in_data),
    .Y(driven));
 firebrat_tile u_tile_0 (.clk_core(clk_core),
    .in_data(driven),
    .out_data(ring));
 firebrat_tile u_tile_1 (.clk_core(clk_core),
    .in_data(ring),
    .out_data(out_data));
endmodule
