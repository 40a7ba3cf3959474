// Test input for scripts/scan_chains.py and tools/scan_shift.sh: the two chains with the link into u_chain0_c broken
module scan_pair (clk, scan_en, d, si, so, q);
  input clk;
  input scan_en;
  input [1:0] d;
  input si;
  output so;
  output [1:0] q;
  wire first_qn;

  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(si), .QN(first_qn));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(first_qn), .QN(so));
  assign q = {so, first_qn};
endmodule

module scan_top (clk_core, enable, scan_en, d, q, scan_in, scan_out);
  input clk_core;
  input enable;
  input scan_en;
  input [4:0] d;
  output [4:0] q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire chain0_link;
  wire chain0_inverted;
  wire chain1_buffered;
  wire chain1_end;
  wire [1:0] pair_q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_chain0_a (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link));
  INVx1_ASAP7_75t_R u_chain0_inverter (.A(chain0_link), .Y(chain0_inverted));
  SDFHx1_ASAP7_75t_R u_chain0_b (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(chain0_inverted), .QN(q[1]));
  SDFHx1_ASAP7_75t_R u_chain0_c (.CLK(clk_core), .D(d[2]), .SE(scan_en), .SI(d[1]), .QN(scan_out[0]));
  assign q[0] = chain0_link;
  assign q[2] = scan_out[0];

  BUFx2_ASAP7_75t_R u_chain1_buffer (.A(scan_in[1]), .Y(chain1_buffered));
  scan_pair u_pair (.clk(clk_core), .scan_en(scan_en), .d(d[4:3]), .si(chain1_buffered), .so(chain1_end),
                    .q(pair_q));
  INVx2_ASAP7_75t_R u_chain1_inverter (.A(chain1_end), .Y(scan_out[1]));
  assign q[4:3] = pair_q;
endmodule
