# Firebrat-SST array sign-off configuration, 1.2 GHz grade
include = "signoff/firebrat_1g2.limits.toml"
design = "designs/firebrat_1g2.json"

[files]
synth = "build/firebrat/synth.v"
def = "build/firebrat/final.def"
gds = "build/firebrat/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/firebrat.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firebrat_shift.sdc"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain and, for the acknowledge, in the other"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.ack", "u_ingress_writer.half_request", "u_ingress_feeder.half_ack", "u_egress_packer.region_request", "u_egress_reader.region_ack"]
reason = "request and acknowledge toggles of the configuration bridge, of each ingress half and of each egress region"

# Reset flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.in_reset", "u_core_reset.ack", "u_fabric_reset.in_reset", "u_fabric_reset.ack"]
reason = "in-reset flag of each domain and the other domain's returned acknowledge"

# Tile status
[[crossing]]
scheme = "synchroniser"
from = ["u_tile_*"]
reason = "quasi-static sts_busy output of each tile, synchronized bit by bit for the TILE_BUSY register"

# Held buses and SRAM descriptors
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.bus_kind", "u_cfg_bridge.bus_tile", "u_cfg_bridge.bus_address", "u_cfg_bridge.bus_write_data"]
reason = "configuration command, held by the fabric until the core acknowledges its request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.read_data"]
reason = "tile read data, held by the core until the fabric has seen the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_writer.half_last_word", "u_ingress_writer.half_frame_length", "u_ingress_writer.half_block_length", "u_ingress_writer.half_fill_length"]
reason = "ingress half descriptor, held while the core owns the half"

[[crossing]]
scheme = "qualified"
from = ["u_egress_packer.region_last_word", "u_egress_packer.region_block_end"]
reason = "egress region descriptor and block-end map, held while the fabric owns the region"

# Scan ports in functional mode, budgets of the constraints
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.167]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement, and scan_out 16 and 17 are tied low in the RTL"

# SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened tile
[[macro]]
name = "firebrat_tile"
report = "build/signoff/firebrat_tile_1g2/report.json"
lef = "build/firebrat_tile/views/firebrat_tile.lef"
gds = "build/firebrat_tile/final.gds"
lib = { slow = "build/firebrat_tile/views/firebrat_tile_ss.lib", typical = "build/firebrat_tile/views/firebrat_tile_tt.lib", fast = "build/firebrat_tile/views/firebrat_tile_ff.lib" }

# Power and static IR at full load
# Power, and so the drop, is taken over the workload run's lane-rate window, in which all eight tiles run the
# complex MAC kernel at one MAC per lane per cycle. That is the bench's heaviest sustained load, well above the
# mean of the whole run. SS (0.63 V, 100 C) is the corner of the specification's targets.
# Bumps sit on a 50 um grid for each rail, VSS rows 25 um above VDD rows, with a pair over the ingress SRAMs.
# Each bump feeds the crossings of its rail's M8 and M9 straps under its 16 um pad. The points below are
# written by flow/ir_floorplan.tcl into build/firebrat/ir_floorplan/sources.toml and copied here.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
corner = "SS"
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 28.0], ["M9", 28.0, 20.0], ["M9", 28.0, 28.0],
  ["M9", 20.0, 68.0], ["M9", 20.0, 76.0], ["M9", 28.0, 68.0], ["M9", 28.0, 76.0],
  ["M9", 20.0, 124.0], ["M9", 20.0, 132.0], ["M9", 28.0, 124.0], ["M9", 28.0, 132.0],
  ["M9", 68.0, 20.0], ["M9", 68.0, 28.0], ["M9", 76.0, 20.0], ["M9", 76.0, 28.0],
  ["M9", 68.0, 68.0], ["M9", 68.0, 76.0], ["M9", 76.0, 68.0], ["M9", 76.0, 76.0],
  ["M9", 68.0, 124.0], ["M9", 68.0, 132.0], ["M9", 76.0, 124.0], ["M9", 76.0, 132.0],
  ["M9", 124.0, 20.0], ["M9", 124.0, 28.0], ["M9", 132.0, 20.0], ["M9", 132.0, 28.0],
  ["M9", 124.0, 68.0], ["M9", 124.0, 76.0], ["M9", 132.0, 68.0], ["M9", 132.0, 76.0],
  ["M9", 124.0, 124.0], ["M9", 124.0, 132.0], ["M9", 132.0, 124.0], ["M9", 132.0, 132.0],
  ["M9", 172.0, 20.0], ["M9", 172.0, 28.0], ["M9", 180.0, 20.0], ["M9", 180.0, 28.0],
  ["M9", 172.0, 68.0], ["M9", 172.0, 76.0], ["M9", 180.0, 68.0], ["M9", 180.0, 76.0],
  ["M9", 172.0, 124.0], ["M9", 172.0, 132.0], ["M9", 180.0, 124.0], ["M9", 180.0, 132.0],
  ["M9", 220.0, 20.0], ["M9", 220.0, 28.0], ["M9", 228.0, 20.0], ["M9", 228.0, 28.0],
  ["M9", 220.0, 68.0], ["M9", 220.0, 76.0], ["M9", 228.0, 68.0], ["M9", 228.0, 76.0],
  ["M9", 220.0, 124.0], ["M9", 220.0, 132.0], ["M9", 228.0, 124.0], ["M9", 228.0, 132.0],
  ["M9", 268.0, 20.0], ["M9", 268.0, 28.0], ["M9", 276.0, 20.0], ["M9", 276.0, 28.0],
  ["M9", 268.0, 68.0], ["M9", 268.0, 76.0], ["M9", 276.0, 68.0], ["M9", 276.0, 76.0],
  ["M9", 268.0, 124.0], ["M9", 268.0, 132.0], ["M9", 276.0, 124.0], ["M9", 276.0, 132.0],
  ["M9", 324.0, 20.0], ["M9", 324.0, 28.0], ["M9", 332.0, 20.0], ["M9", 332.0, 28.0],
  ["M9", 324.0, 68.0], ["M9", 324.0, 76.0], ["M9", 332.0, 68.0], ["M9", 332.0, 76.0],
  ["M9", 324.0, 124.0], ["M9", 324.0, 132.0], ["M9", 332.0, 124.0], ["M9", 332.0, 132.0],
  ["M9", 372.0, 20.0], ["M9", 372.0, 28.0], ["M9", 380.0, 20.0], ["M9", 380.0, 28.0],
  ["M9", 372.0, 68.0], ["M9", 372.0, 76.0], ["M9", 380.0, 68.0], ["M9", 380.0, 76.0],
  ["M9", 372.0, 124.0], ["M9", 372.0, 132.0], ["M9", 380.0, 124.0], ["M9", 380.0, 132.0],
]
sources.VSS = [
  ["M9", 24.0, 48.0], ["M9", 24.0, 56.0], ["M9", 32.0, 48.0], ["M9", 32.0, 56.0],
  ["M9", 24.0, 96.0], ["M9", 24.0, 104.0], ["M9", 32.0, 96.0], ["M9", 32.0, 104.0],
  ["M9", 24.0, 144.0], ["M9", 24.0, 152.0], ["M9", 32.0, 144.0], ["M9", 32.0, 152.0],
  ["M9", 72.0, 48.0], ["M9", 72.0, 56.0], ["M9", 80.0, 48.0], ["M9", 80.0, 56.0],
  ["M9", 72.0, 96.0], ["M9", 72.0, 104.0], ["M9", 80.0, 96.0], ["M9", 80.0, 104.0],
  ["M9", 72.0, 144.0], ["M9", 72.0, 152.0], ["M9", 80.0, 144.0], ["M9", 80.0, 152.0],
  ["M9", 120.0, 48.0], ["M9", 120.0, 56.0], ["M9", 128.0, 48.0], ["M9", 128.0, 56.0],
  ["M9", 120.0, 96.0], ["M9", 120.0, 104.0], ["M9", 128.0, 96.0], ["M9", 128.0, 104.0],
  ["M9", 120.0, 144.0], ["M9", 120.0, 152.0], ["M9", 128.0, 144.0], ["M9", 128.0, 152.0],
  ["M9", 168.0, 48.0], ["M9", 168.0, 56.0], ["M9", 176.0, 48.0], ["M9", 176.0, 56.0],
  ["M9", 168.0, 96.0], ["M9", 168.0, 104.0], ["M9", 176.0, 96.0], ["M9", 176.0, 104.0],
  ["M9", 168.0, 144.0], ["M9", 168.0, 152.0], ["M9", 176.0, 144.0], ["M9", 176.0, 152.0],
  ["M9", 224.0, 48.0], ["M9", 224.0, 56.0], ["M9", 232.0, 48.0], ["M9", 232.0, 56.0],
  ["M9", 224.0, 96.0], ["M9", 224.0, 104.0], ["M9", 232.0, 96.0], ["M9", 232.0, 104.0],
  ["M9", 224.0, 144.0], ["M9", 224.0, 152.0], ["M9", 232.0, 144.0], ["M9", 232.0, 152.0],
  ["M9", 272.0, 48.0], ["M9", 272.0, 56.0], ["M9", 280.0, 48.0], ["M9", 280.0, 56.0],
  ["M9", 272.0, 96.0], ["M9", 272.0, 104.0], ["M9", 280.0, 96.0], ["M9", 280.0, 104.0],
  ["M9", 272.0, 144.0], ["M9", 272.0, 152.0], ["M9", 280.0, 144.0], ["M9", 280.0, 152.0],
  ["M9", 320.0, 48.0], ["M9", 320.0, 56.0], ["M9", 328.0, 48.0], ["M9", 328.0, 56.0],
  ["M9", 320.0, 96.0], ["M9", 320.0, 104.0], ["M9", 328.0, 96.0], ["M9", 328.0, 104.0],
  ["M9", 320.0, 144.0], ["M9", 320.0, 152.0], ["M9", 328.0, 144.0], ["M9", 328.0, 152.0],
  ["M9", 368.0, 48.0], ["M9", 368.0, 56.0], ["M9", 376.0, 48.0], ["M9", 376.0, 56.0],
  ["M9", 368.0, 96.0], ["M9", 368.0, 104.0], ["M9", 376.0, 96.0], ["M9", 376.0, 104.0],
  ["M9", 368.0, 144.0], ["M9", 368.0, 152.0], ["M9", 376.0, 144.0], ["M9", 376.0, 152.0],
]

# Odd blocks of 13 to 31 samples at the fabric port's bound, 1.000 L / (L + 1) at 833 ps, less 1%
[[goal]]
figure = "bench_ring_rate_odd13"
min = 0.919

[[goal]]
figure = "bench_ring_rate_odd15"
min = 0.928

[[goal]]
figure = "bench_ring_rate_odd21"
min = 0.945

[[goal]]
figure = "bench_ring_rate_odd31"
min = 0.959
