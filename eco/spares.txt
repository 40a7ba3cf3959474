# Release 1.4 netlist patch: the egress-full interrupt from spare cells
# Each line connects a pin of the routed release 1.3 top to a net. An existing net is given with the pin that
# drives it, and the stage stops if that pin does not, so that a patch written for another start fails. A net
# marked new is created. A pin that is connected already is moved, and the net that it leaves is routed again.
#
# pin                                             net                         driven by

# Fabric owns all four egress regions (EGR_STATUS bits, each the XOR of a synchronized request and its acknowledge)
spare_0_NAND2x1_0/A                               _03348_                     _06279_/Y
spare_0_NAND2x1_0/B                               _03344_                     _06275_/Y
spare_0_NAND2x1_0/Y                               eco_owns_01_n               new
spare_0_NAND2x1_1/A                               _03345_                     _06276_/Y
spare_0_NAND2x1_1/B                               _03342_                     _06273_/Y
spare_0_NAND2x1_1/Y                               eco_owns_23_n               new
spare_0_NOR2x1_0/A                                eco_owns_01_n               spare_0_NAND2x1_0/Y
spare_0_NOR2x1_0/B                                eco_owns_23_n               spare_0_NAND2x1_1/Y
spare_0_NOR2x1_0/Y                                eco_egress_full             new

# Clear strobe: a write of IRQ_STATUS (0x008) with bit 5 set. The AOI21 with both AND inputs on one net is a NOR2.
spare_0_AOI21x1_0/A1                              _03696_                     _06627_/Y
spare_0_AOI21x1_0/A2                              _03696_                     _06627_/Y
spare_0_AOI21x1_0/B                               _00160_                     u_reg_block.write_data[5]$_DFF_P_/QN
spare_0_AOI21x1_0/Y                               eco_full_clear              new

# Flag: reset, else set by a full cycle unless the core's reset flag is seen, else kept unless cleared
# The OAI21 with both OR inputs on one net is a NAND2.
spare_0_NOR2x1_1/A                                eco_full_flag_n             new
spare_0_NOR2x1_1/B                                eco_full_clear              spare_0_AOI21x1_0/Y
spare_0_NOR2x1_1/Y                                eco_full_keep               new
spare_0_OAI21x1_0/A1                              net1973                     rebuffer1973/Y
spare_0_OAI21x1_0/A2                              net1973                     rebuffer1973/Y
spare_0_OAI21x1_0/B                               _01065_                     u_fabric_reset.u_peer_sync.stage[1]$_DFF_P_/QN
spare_0_OAI21x1_0/Y                               eco_core_quiet_n            new
spare_0_INVx2_0/A                                 eco_core_quiet_n            spare_0_OAI21x1_0/Y
spare_0_INVx2_0/Y                                 eco_core_quiet              new
spare_0_AO22x1_0/A1                               eco_core_quiet              spare_0_INVx2_0/Y
spare_0_AO22x1_0/A2                               eco_egress_full             spare_0_NOR2x1_0/Y
spare_0_AO22x1_0/B1                               net1973                     rebuffer1973/Y
spare_0_AO22x1_0/B2                               eco_full_keep               spare_0_NOR2x1_1/Y
spare_0_AO22x1_0/Y                                eco_full_next               new

# Flag flop on a free clk_fab leaf, on the scan chain between the fabric reset's state bits 0 and 1
spare_0_SDFHx1_0/CLK                              clknet_leaf_11_clk_fab      clkbuf_leaf_11_clk_fab/Y
spare_0_SDFHx1_0/D                                eco_full_next               spare_0_AO22x1_0/Y
spare_0_SDFHx1_0/SE                               net1324                     rebuffer1324/Y
spare_0_SDFHx1_0/SI                               _01447_                     u_fabric_reset.state[0]$_DFF_P_/QN
spare_0_SDFHx1_0/QN                               eco_full_flag_n             new
u_fabric_reset.state[1]$_DFF_P_/SI                eco_full_flag_n             spare_0_SDFHx1_0/QN

# Enable bit 5: loads write data bit 5 under the IRQ_ENABLE write gate, like bits 0 to 4
spare_17_NOR2x1_0/A                               net24                       rebuffer24/Y
spare_17_NOR2x1_0/B                               _00160_                     u_reg_block.write_data[5]$_DFF_P_/QN
spare_17_NOR2x1_0/Y                               eco_irq_enable5_next        new
spare_17_SDFHx1_0/CLK                             _02654_                     clock_small_122342/Y
spare_17_SDFHx1_0/D                               eco_irq_enable5_next        spare_17_NOR2x1_0/Y
spare_17_SDFHx1_0/SE                              net1794                     fanout1794/Y
spare_17_SDFHx1_0/SI                              net2828                     hold2903/Y
spare_17_SDFHx1_0/QN                              eco_irq_enable5_n           new
u_reg_block.irq_enable[0]$_DFFE_PP_/SI            eco_irq_enable5_n           spare_17_SDFHx1_0/QN

# Interrupt output: the old OR of bits 0 to 4, or flag and enable 5 out of reset, on a free clk_fab leaf
# The AOI22 with each AND pair on one net is a NOR2.
spare_0_AOI22x1_0/A1                              eco_full_flag_n             spare_0_SDFHx1_0/QN
spare_0_AOI22x1_0/A2                              eco_full_flag_n             spare_0_SDFHx1_0/QN
spare_0_AOI22x1_0/B1                              eco_irq_enable5_n           spare_17_SDFHx1_0/QN
spare_0_AOI22x1_0/B2                              eco_irq_enable5_n           spare_17_SDFHx1_0/QN
spare_0_AOI22x1_0/Y                               eco_full_irq                new
spare_17_AOI21x1_0/A1                             net1489                     fanout1489/Y
spare_17_AOI21x1_0/A2                             eco_full_irq                spare_0_AOI22x1_0/Y
spare_17_AOI21x1_0/B                              _05405_                     _08332_/Y
spare_17_AOI21x1_0/Y                              eco_reg_irq_next_n          new
spare_17_INVx2_0/A                                eco_reg_irq_next_n          spare_17_AOI21x1_0/Y
spare_17_INVx2_0/Y                                eco_reg_irq_next            new
u_reg_block.reg_irq$_DFF_P_/D                     eco_reg_irq_next            spare_17_INVx2_0/Y
u_reg_block.reg_irq$_DFF_P_/CLK                   clknet_leaf_10_clk_fab      clkbuf_leaf_10_clk_fab/Y

# Read data bit 5: flag at IRQ_STATUS (0x008), enable at IRQ_ENABLE (0x009), on a local read out of reset
spare_0_INVx2_1/A                                 _03053_                     _06001_/Y
spare_0_INVx2_1/Y                                 eco_enable_select_n         new
spare_0_OAI22x1_0/A1                              net833                      rebuffer833/Y
spare_0_OAI22x1_0/A2                              eco_full_flag_n             spare_0_SDFHx1_0/QN
spare_0_OAI22x1_0/B1                              eco_enable_select_n         spare_0_INVx2_1/Y
spare_0_OAI22x1_0/B2                              eco_irq_enable5_n           spare_17_SDFHx1_0/QN
spare_0_OAI22x1_0/Y                               eco_read_bit5               new
spare_17_AO22x1_0/A1                              _03438_                     _06369_/Y
spare_17_AO22x1_0/A2                              eco_read_bit5               spare_0_OAI22x1_0/Y
spare_17_AO22x1_0/B1                              _03449_                     _06380_/Y
spare_17_AO22x1_0/B2                              _03449_                     _06380_/Y
spare_17_AO22x1_0/Y                               eco_reg_rdata5_next         new
u_reg_block.reg_rdata[5]$_DFF_P_/D                eco_reg_rdata5_next         spare_17_AO22x1_0/Y
