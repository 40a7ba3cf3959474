module firebrat (clk_fab, reg_irq);
  input clk_fab;
  output reg_irq;
  wire spare_low_0_0;
  TIELOx1_ASAP7_75t_R spare_tie_0_0 (.L(spare_low_0_0));
  NAND2x1_ASAP7_75t_R spare_0_NAND2x1_0 (.A(spare_low_0_0), .B(spare_low_0_0));
  SDFHx1_ASAP7_75t_R \u_reg_block.reg_irq$_DFF_P_  (.CLK(clk_fab), .D(spare_low_0_0), .QN(reg_irq));
endmodule
