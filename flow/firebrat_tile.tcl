# Tile settings by stage

# Libraries
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL*
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set derate_early 0.95
set derate_late 1.05

# Floorplan
set core_utilization 0.58
set core_margin 1.08
set site_name asap7sc7p5t
set row_height 0.27
set die_step_x 0.432
set die_step_y 0.064
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24

# Pins
set edge_pin_layer M4
set south_pin_layer M5
set link_pin_step 0.192
set south_pins {clk_core rst_n cfg_* sts_busy scan_*}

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
