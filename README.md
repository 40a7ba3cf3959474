# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 at 1.1 GHz in two levels: `firebrat_tile`,
built once and placed eight times, and the top `firebrat`.

![Top level after placement: the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_placed.png)

**Status: not signed off.** Both levels are placed and meet setup timing at placement. No clock tree,
routing, GDS or whole sign-off run exists yet, so every layout, timing and power target below is open.

## Targets and results

Figures name the run that gave them (records in `runs/`). "Open" means not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core` | 1.1 GHz (909 ps) | tile WNS +41.5 ps, top +106 ps, at placement | run P3 |
| Fabric clock `clk_fab` | 600 MHz (1,667 ps) | top WNS +491 ps at placement | run P3 |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.0 | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 (2 in forward mode, 3 in both mode) | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | all runs | 12 of 12 runs pass | bench, both simulators |
| Cells per tile | about 23,000 | 18,347 placed (`LANES` = 6) | run P3 |
| Top's own cells | about 12,000 | 6,548 placed (3,803 at synthesis) | run P3 |
| Tile utilization | 58% | 58% at the floorplan, 60% after repair | run P3 |
| SLVT share of cells | at most 28% | 4.6% tile, 4.5% whole array | run P3, `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.0% tile, 96.9% whole array | run P3, `scripts/gated_share.py` |
| Insertion delay, port to flop | at most 595 ps | open | |
| Clock skew | at most 100 ps | open | |
| Idle power | at most 15% of full load | open | |
| Partial-load power | at most 45% of full load | open | |
| Static IR drop | at most 3% per rail (0.5% tile, 2.5% top) | open | |
| Setup and hold at SS and FF, every mode | no violation | open (not routed) | |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels, the tile's flow through placement,
the equivalence check of that netlist against the RTL, `signoff run --early` on both levels, the
floorplan and scan plan check, and the reference model's tests. Other targets:

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan, placement of a level |
| `make equivalence-tile`, `make equivalence-top` | proves the placed netlist equal to the RTL |
| `make pictures` | layout pictures under `build/` |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `tools/bench.sh` | the twelve bench runs outside sign-off, with `--four-state` for the four-state simulator |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. Synthesis, layout, simulation and equivalence run on the tools listed in `tools/README.rst`, with
OpenROAD for pictures, Verilator for the bench, Python 3 with pytest, and the ASAP7 platform of the
OpenROAD flow scripts. CI installs what it needs beyond these.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `models/` | the simulation model of the SRAM macro |
| `tb/`, `tests/` | the top-level bench, its generated cases, unit benches and check inputs |
| `model/` | the bit-exact reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, and each level's settings |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
