# Firebrat-SST tile: 1.2 GHz compute grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                      # twice the tile's estimate of 23,000 cells

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# compute clock, 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

# frozen outline: the 73.44 um square core that holds the cells at 58% utilization, with 1.08 um margins
[[goal]]
figure = "die_area_um2"
max = 5716

# tiles are square
[[goal]]
figure = "tile_aspect"
value = "die_width_um / die_height_um"
min = 0.999
max = 1.001
