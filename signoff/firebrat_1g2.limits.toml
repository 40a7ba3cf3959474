# Firebrat-SST top level: 1.2 GHz compute grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.5                  # 3% per rail, shared as 2.5% top and 0.5% tile

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0  # counted per SRAM for static IR

# compute clock, 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

# fabric clock, 600 MHz, asynchronous
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

# scan shift, 200 MHz on both clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.050]

# ingress write port, fabric clock
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# egress stream, fabric clock
[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.830]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, fabric clock, each way
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring throughput: samples per cycle at tile 7's output, forwarding run
[[goal]]
figure = "bench_ring_rate"
min = 1.0

# results per cycle at a consuming tile running the scale operation
[[goal]]
figure = "bench_consume_rate"
min = 1.0

# cycles that one forwarding tile adds
[[goal]]
figure = "bench_hop_latency"
max = 4

# real MACs per lane per cycle in the peak-rate window
[[goal]]
figure = "bench_lane_rate"
min = 1.0

# frozen outline: west SRAM column, two rows of four tiles with 10 um channels, south strip
[[goal]]
figure = "die_area_um2"
max = 72219
