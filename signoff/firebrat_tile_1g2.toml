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

# Port budgets, derived in the specification from the routed release 1.1 array

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0172, 0.3958]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0437, 0.3682]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["func"]
output_ns = [-0.0341, 0.568]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-0.0295, 0.5384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 26.6

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-0.0402, 0.5651]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["func"]
input_ns = [0.0223, 0.3228]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0254, 0.4902]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.029, 0.5588]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["func"]
input_ns = [0.0478, 0.4481]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.061, 0.5261]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0381, 0.6356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 27.4

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0414, 0.2839]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.6

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1088, 0.5437]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0468, 0.386]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.0039, 0.4624]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.001, 0.5694]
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
input_ns = [0.0172, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.0437, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_credit"
modes = ["shift"]
output_ns = [-0.0341, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.2

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [-0.0295, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 26.6

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-0.0402, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25.1

[[timing.port]]
name = "out_credit"
modes = ["shift"]
input_ns = [0.0223, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_addr*"
modes = ["shift"]
input_ns = [0.0254, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_wdata*"
modes = ["shift"]
input_ns = [0.029, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_valid"
modes = ["shift"]
input_ns = [0.0478, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_write"
modes = ["shift"]
input_ns = [0.061, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [0.0381, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 27.4

[[timing.port]]
name = "sts_busy"
modes = ["shift"]
output_ns = [0.0414, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 22.6

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.1088, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.0039, 2.2124]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.001, 2.3194]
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
