module firebrat_tile (clk_core,
    in_data,
    out_data);
 input clk_core;
 input in_data;
 output out_data;

 wire launch;
 wire inverted;

 SDFHx1_ASAP7_75t_R \u_link_in.entry[0]$_DFF_P_  (.CLK(clk_core),
    .D(in_data),
    .SE(1'b0),
    .SI(1'b0),
    .QN(launch));
 INVx1_ASAP7_75t_L _00001_ (.A(launch),
    .Y(inverted));
 SDFHx1_ASAP7_75t_R \u_link_out.out_data$_DFF_P_  (.CLK(clk_core),
    .D(inverted),
    .SE(1'b0),
    .SI(1'b0),
    .QN(out_data));
endmodule
