# Firebrat-SST tile sign-off configuration
include = "signoff/firebrat_tile.limits.toml"
design = "designs/firebrat_tile.json"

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

# Link and configuration ports, 30% of the period inside the tile
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset and scan enable reach every flop, so half the period stays inside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
