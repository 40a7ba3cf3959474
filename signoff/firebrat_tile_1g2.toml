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

# Port budgets, derived in the specification from the routed array of round H1 of release 1.5.1 at 833 ps, with a
# 45 ps margin

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [-0.0047, 0.3753]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0031, 0.3302]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["func"]
output_ns = [-0.0582, 0.5015]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-0.0447, 0.4623]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 29.1

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-0.0404, 0.5137]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["func"]
input_ns = [-0.0089, 0.3456]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [-0.0140, 0.4727]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [-0.0316, 0.4575]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [-0.0046, 0.4183]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.0038, 0.3658]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [-0.0163, 0.5935]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 39.3

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0414, 0.2408]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.6

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0163, 0.5182]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0276, 0.4296]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.0364, 0.4691]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.0214, 0.4264]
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
input_ns = [-0.0047, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.0031, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["shift"]
output_ns = [-0.0582, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [-0.0447, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 29.1

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-0.0404, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["shift"]
input_ns = [-0.0089, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["shift"]
input_ns = [-0.0140, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["shift"]
input_ns = [-0.0316, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["shift"]
input_ns = [-0.0046, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["shift"]
input_ns = [0.0038, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [-0.0163, 2.0]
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
input_ns = [0.0163, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.0364, 2.2191]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.0214, 2.1764]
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
