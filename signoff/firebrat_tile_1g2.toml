# Firebrat-SST tile sign-off configuration, 1.2 GHz grade
include = "signoff/firebrat_tile_1g2.limits.toml"
design = "designs/firebrat_tile_1g2.json"

[files]
synth = "build/firebrat_tile/synth.v"
def = "build/firebrat_tile/final.def"
gds = "build/firebrat_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/firebrat_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firebrat_tile_shift.sdc"]

# Port budgets, derived in the specification from the routed array of run F14 at 833 ps

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0215, 0.334]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0247, 0.3154]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["func"]
output_ns = [-0.0418, 0.5238]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-0.0458, 0.5074]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 27.1

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-0.0453, 0.5256]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["func"]
input_ns = [0.0239, 0.2893]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0328, 0.5451]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0254, 0.5558]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [0.0622, 0.4634]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.0547, 0.5259]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [-0.0141, 0.5437]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 39.3

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0414, 0.1873]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.6

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0572, 0.5057]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0484, 0.3756]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.0123, 0.4777]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0016, 0.4422]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 16.5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 16.5

# Scan shift: the functional earliest arrivals, and 2 ns or the array's shift budgets as the latest

[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [0.0215, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.0247, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["shift"]
output_ns = [-0.0418, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [-0.0458, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 27.1

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-0.0453, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["shift"]
input_ns = [0.0239, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["shift"]
input_ns = [0.0328, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["shift"]
input_ns = [0.0254, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["shift"]
input_ns = [0.0622, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["shift"]
input_ns = [0.0547, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [-0.0141, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 39.3

[[timing.port]]
name = "sts_busy"
modes = ["shift"]
output_ns = [0.0414, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.6

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0572, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.0123, 2.2277]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0016, 2.1922]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 16.5

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 16.5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL"

# SRAM model for the array around the tile in the bench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]"]
reason = "no tile register has a bit 31, so the bus's top bit is never stored"

# Power and static IR at full load
# Power, and so the drop, is taken over the workload run's lane-rate window, in which all eight tiles run the
# complex MAC kernel at one MAC per lane per cycle. That is the bench's heaviest sustained load, well above the
# mean of the whole run. SS (0.63 V, 100 C) is the corner of the specification's targets.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
corner = "SS"
