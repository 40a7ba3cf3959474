# Tile settings by stage

# Libraries
# Clock gates stay ICGx1: the larger ones need about 50 ps more enable setup, which late enables can't spare.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL*
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}
set derate_early 0.95
set derate_late 1.05

# Floorplan
set core_utilization 0.58
set core_margin 1.08
set frozen_die {75.600 75.600}
set site_name asap7sc7p5t
set row_height 0.27
set die_step_x 0.432
set die_step_y 0.064
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24

# Pins, at release 1.3's places
set pin_file pins/firebrat_tile.pins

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

# Scan
set scan_chains {clk_core {0 1 2 3}}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
               DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
               DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_not_last {*sync*stage*0*}

# Global placement
set place_density 0.68
set routing_layers M2-M6

# Repair
set max_fanout 24
set setup_margin 0

# Ports
set clock_ports {clk_core}
set port_buffer BUFx4_ASAP7_75t_R
# Every output drives its top net through a held buffer of its own, sized for the net that the routed array gives it.
# The links and chains end on the neighbour's pins across a channel, under 8 fF in run F7's top but for the ring's turn
# from tile 3 to tile 4 (up to 22.4 fF), which a BUFx4 drives. The read data and busy bit run to the bridge in the
# south strip, up to 27.6 fF without the top's noise cures, and keep a BUFx6f.
set output_buffers {cfg_rdata* BUFx6f_ASAP7_75t_R sts_busy BUFx6f_ASAP7_75t_R}

# Clock tree
# Clock wires are priced on M5, where the trunks run, not at the platform's average of 51 ohm/um.
set clock_layers M4-M6
set clock_wire_layer M5
# LVT clock buffers, which cut the tile's insertion delay from 249 to 203 ps at SS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
# A leaf takes up to 64 registers within a span that covers the core, so that each clock gate's word hangs on one
# leaf. Left to the tree's own span, words whose registers spread over 45 to 68 um were split into 5 to 9 leaves of
# 3 to 8 registers as placement moved, 90 more buffers in run F7 than in F4 on the same flow.
set clock_leaf_registers 64
set clock_leaf_span 100
set clock_small_buffer BUFx4_ASAP7_75t_L
set clock_small_registers 10

# Hold repair
# Hold inside the tile reads a few ps worse in flat timing than alone, so the tile keeps that in hand.
set hold_margin 6
# Repair aims 3 ps past the margin, since the estimates read hold up to 3 ps better than sign-off's extraction: with
# repair held to the margin alone, the routed tile read +3.3 ps at FF in sign-off.
set hold_estimate_allowance 3
# Ends that extraction reads under 3 ps of hold after routing get a delay cell of their own, where setup has
# 60 ps to give. A rebuilt grade tile read -1.4 ps at FF from scan_in[2] into a link entry.
set fix_hold_goal 3
set fix_hold_setup_room 60
set fix_hold_cell HB1xp67_ASAP7_75t_R
# Delay cells for the hold repair after the tree, where one gives the delay of several buffers
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}
# Options of the router's own for hold repair, from its settings file
set hold_repair_options {}

# Global route
set layer_adjustment 0.25

# Fill
# Every threshold voltage gets its own fill, so that implants stay continuous along a row
set fill_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
