# Top settings by stage

# Libraries
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL*
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set derate_early 0.95
set derate_late 1.05

# Supply metal above the tiles, which the platform leaves without resistance
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
set site_name asap7sc7p5t
set row_height 0.27
set core_margin 1.08
set west_column_width 45.0
# The west SRAMs stand 24 nm east of a round inset, so that their mirrored pin edge falls between two M5
# tracks as the east column's does. A track over the 24 nm pins made the router end wires inside them,
# within spacing of the macro's supply stripes.
set sram_channel 17.976
set sram_inset 5.024
# Tile channels are a 48 nm placement step under the 10 um limit, since tiles snap to that grid
set tile_channel 9.984
set south_strip 15.0
set east_margin 10.0
set north_margin 5.0
set macro_halo 2.0
set region_modules {
  ingress_channel {u_ingress_writer u_ingress_feeder}
  egress_channel {u_egress_packer u_egress_reader}
  register_strip {u_reg_block u_cfg_bridge}
}
set region_rounds 3
set region_net_limit 16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24
set sram_mask_pins wmask_in
set sram_mask_ties 3
set sram_mask_tie_cell TIEHIx1_ASAP7_75t_R

# Pins, at release 1.4's places
set pin_file pins/firebrat.pins

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
set strap_m8_width 1.6
set strap_m8_pitch 8.0
set strap_m9_width 1.6
set strap_m9_pitch 8.0

# Space the M6 to M7 cuts 78 nm apart, the pitch of the technology's own via rule, because pdngen's
# default leaves 34 nm between them where the rule deck wants 45. M8 to M9 cuts are spaced for the GDS check.
set via_m6_m7_pitch 0.078
set via_m8_m9_pitch 0.114

# Each rail's M8 and M9 straps lie 8 um apart, VDD at 4 + 8k um and VSS at 8k um from the die's
# origin, so that every 16 um pad of the bump grid covers two straps of its own rail.
set supply_strap_first 4.0

# Floorplan IR drop
set power_net VDD
set supply_voltage 0.7
set ir_share_pct 2.5
set sram_master fakeregfile_128x64
set sram_power 2e-3
set ingress_sram_pattern {*ingress*}
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {VDD {25.0 25.0} VSS {25.0 50.0}}
set ir_picture_resolution 0.12

# Scan
set scan_chains {clk_core {16} clk_fab {17}}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
               DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
               DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_not_last {*sync*stage*0*}

# Global placement
set place_density 0.6
set routing_layers M2-M7

# Repair
set max_fanout 24
set setup_margin 0
# Close every end within reach after the tree. Repair by the worst end alone left the tiles' read-back
# paths into the configuration bridge 30 ps short at global route.
set close_reachable 1

# Ports
set clock_ports {clk_core clk_fab}
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# Clock gates stay as synthesized, because the larger ICGs need up to 110 ps more enable setup, which
# scan_en and the late enables can't spare. Clock wires are priced on M5, where the trunks run.
set clock_dont_use {ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}
set clock_layers M4-M7
set clock_wire_layer M5
# LVT clock buffers. With RVT ones the compute clock reached the top's last flops 648 ps after the port,
# past the 595 ps insertion limit, and with LVT 479 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
# Cells that delay each tile's clock pin after the tree is built, and a first guess of the delay of one
set tile_clock_delay_cell BUFx4_ASAP7_75t_L
set tile_clock_delay_guess 20
set tile_clock_delay_most 4
# Give the non-default rule to the upper levels only. The nets into the tiles took it too by default,
# and at the tiles' south pin rows its double spacing overflowed the gcells.
set clock_ndr half
set clock_small_buffer BUFx4_ASAP7_75t_L
set clock_small_registers 10
set sram_clock_pins {wclk rclk}
# Lead of the SRAM clocks on the registers at the fast corner, so that the SRAMs' 50 ps hold needs no buffers
set sram_clock_lead 45
set sram_lead_pins {wclk}
# Tree nets tried for a moved clock sink, and how far off they may lie
set clock_move_tries 8
set clock_move_reach 120.0
# Clock gates farther than this from the median of their loads go onto it before the tree is built.
# Releases 1.3 and 1.4 keep the move off, because their metal-only change cannot move cells.
set clock_gates_to_loads 0
set clock_gate_distance 100.0
# Clock ports whose root buffer is moved beside the port once the tree is built. None are, because with the
# clk_core root at its port the four east tiles were clocked about 25 ps earlier against the top's registers at
# SS, and the flat scan_en hold at SS fell from 25.5 to 3.6 ps in the routed trial on the 833 ps placement.
set clock_roots_at_ports {}

# Hold repair
set hold_margin 5
# Ends that extraction reads under 3 ps of hold after routing get a delay cell of their own, where setup has
# 60 ps to give. The global-route estimate had read reg_addr[9] into the register block 5.2 ps better than
# extraction at FF.
set fix_hold_goal 3
set fix_hold_setup_room 60
set fix_hold_cell HB1xp67_ASAP7_75t_R
# SRAM address pins are mended under a goal of 13 ps. Their nets run up to 40 um side by side over the SRAM
# columns, and with the coupling rule's empty track the crosstalk estimate still took 7.6 ps off the hold of
# an ingress SRAM read address at FF, below the 3 ps goal's reach.
set fix_hold_coupled_pins {*addr_in*}
set fix_hold_coupled_goal 13
# Delay cells for the hold repair after the tree. One of them gives the 30 to 45 ps that an input port needs
# at FF under its budget, where four BUFx2 did in run F7. Global route keeps to full buffers, because delay
# cells that it put on the SRAM read address nets ended up to 6 ps over the slew limit once extracted.
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}
# Options of the router's own for hold repair on the global routes, from its settings file
set route_hold_options {}

# Global route
# Global route holds back 10% of each layer's tracks. Held at a quarter, a fifth, 15%, then 12%, one gcell edge went a
# track over in the south strip's top row, at the east egress SRAM's pin edge or at the mouth of a tile channel,
# with free tracks left there and 8% of the tracks used overall. At 15% that edge was the mouth of the channel
# between tiles 7 and 6, under the configuration broadcast, once the top had its 41 spare clusters. At 12%, with
# the compute reset's trees spaced as well, an edge at the same mouth went a track over once the repairs were
# routed again, also with 50 rip-up iterations in place of 3.
set layer_adjustment 0.10
# M6 holds back 8%. With the trunks of the coupling rule charged at global route, the same edge at the mouth of
# the channel between tiles 7 and 6 went one M6 track over at 12% in the south strip's top row, where tile 7's
# read data and scan output come down past the configuration broadcast; more rip-up iterations (100 against 50)
# left it over, and M6 carries 12.5% of its tracks' demand over the whole top.
set layer_adjustments {M6 0.08}
# Coupling rule, given to the configuration broadcast into the tile pins named here, the scan enable tree and
# the SRAM address pins named here
set coupling_rule coupling_space
set coupling_spacing *2
set coupling_tile_pins cfg_*
set coupling_sram_pins *addr_in*
# and the logic of the configuration bridge's read mux, back from its read data registers. The mux gathers
# the eight tiles' read data along the south strip, and with every neighbour switching against its long nets the
# estimate took the bridge's read data setup at SS under 0 ps in this release's first round (-17.9 ps at
# read_data[12]).
set coupling_cone_registers {u_cfg_bridge.read_data*}
# and the buffer trees from the compute clock's reset registers, which carry the link reset along the strip into
# the ingress channel
set coupling_reset_registers {u_core_reset.*reset*}

# Detailed route
# SRAM signal pins lie on M4 at a 0.144 um pitch between the macro's supply stripes. Vias dropped onto them
# or right beside them break cut spacing and end-of-line rules, so M3 and M5 are kept out of a strip along
# the pin edge while the router runs, and the wires leave each pin on M4 first.
set sram_pin_keepout 0.4
set sram_pin_keepout_layers {M3 M5}

# Fill
# Every threshold voltage gets its own fill, so that implants stay continuous along a row
set fill_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
