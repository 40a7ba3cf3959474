# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 at 1.1 GHz in two levels: `firebrat_tile`,
built once and placed eight times, and the top `firebrat`, whose GDS holds the eight tile instances.

![The routed top: the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have had a whole sign-off run.
In run F1 the sign-off command gives SIGNOFF PASS at both levels, but two of the project's own
checks still miss: the power ratios have no trusted figure, and the top's routed netlist fails the
four-state reset check. The design is therefore not signed off.

## Targets and results

The figures come from run F1 in `runs/`: a clean build of commit 262ec48 in which the tile's GDS was
streamed by the script of commit e974192, which differs only in how a cell without layout stops the
stream. Sign-off figures are the `signoff` command's, the others the project's own
scripts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core`, setup at SS | 1.1 GHz (909 ps) | tile +16.0 ps, top +34.1 ps, flat across both levels +28.4 ps | sign-off F1; `scripts/flat_check.py` |
| Fabric clock `clk_fab` | 600 MHz (1,667 ps) | met, flat +407.5 ps at SS | `scripts/flat_check.py` |
| Hold at FF and SS, both modes | no violation | tile +5.7 ps, top +9.4 ps, flat +4.9 ps (FF) | sign-off F1; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 487.9 to 563.6 ps at SS | flat check |
| Clock skew | at most 100 ps | 75.7 ps (latest less earliest arrival at SS) | flat check |
| SLVT share of cells | at most 28% | 4.1% | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 96.9% (38,828 flops) | `scripts/gated_share.py` |
| Idle power | at most 15% of full load | open: no trusted figure | `signoff/pending` |
| Partial-load power | at most 45% of full load | open: no trusted figure | `signoff/pending` |
| Static IR drop, tile share | at most 0.5% | 0.28% | sign-off F1 |
| Static IR drop, top share | at most 2.5% | 1.08% | sign-off F1 |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.0 | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 (2 in forward mode, 3 in both mode) | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | every run | 12 of 12 runs pass, both simulators | bench |
| Coverage | 90% of lines and branches | tile 100% and 98.5%, top 98.6% and 97.0% | sign-off |
| Cells per tile | about 23,000 | 20,912 placed, 17,473 at synthesis (`LANES` = 6) | sign-off F1 |
| Top's own cells | about 12,000 | 10,556 placed, 3,790 at synthesis | sign-off F1 |
| Tile utilization | 58% | 58.1% at the floorplan, 64.9% routed | F1 floorplan log, sign-off F1 |
| Scan shift through every chain | every chain | 4 tile chains, 18 top chains pass | `tools/scan_shift.sh` |
| No control output unknown after reset | every control output | RTL and tile netlist pass, top netlist fails | `tools/four_state.sh`, `signoff/pending` |

The RTL is frozen, with the tile's outline at 75.600 by 75.776 um (core 73.44 um square) and the
top's at 397.440 by 181.710 um (core 395.28 by 179.55 um). Later RTL changes need a reason from a
report, a review or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels (about 11 minutes),
the tile's flow through placement with checks of constraint coverage, supplies and macros (about
3 minutes), the equivalence check of that netlist against the RTL (under a minute), `signoff run
--early` on the placed tile and on the top's netlist (about 4 minutes), the floorplan and scan plan
check, and the reference model's tests. It took about 15 minutes on this machine with four threads.

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make flat-timing`, `make power-ratio`, `make ir-floorplan` | the flat timing, power-ratio and floorplan IR checks |
| `make handoff`, `make handoff-collect`, `make handoff-check` | both levels' hand-off views in `build/handoff/`, the collection alone from built levels, and the check that they agree with each other |
| `make equivalence-tile`, `make equivalence-top` | proves the placed netlist equal to the RTL |
| `make model` | the two protocol models (needs the `rumur` package, outside CI) |
| `make doc-pictures` | the documents' pictures from the layout pictures (needs ImageMagick) |
| `tools/bench.sh` | the twelve bench runs outside sign-off, `--four-state` for the four-state simulator |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. Synthesis, layout, simulation and equivalence run on the tools listed in `tools/README.rst`, with
OpenROAD for pictures, KLayout for the GDS, Verilator for the bench, Python 3 with pytest, and the
ASAP7 platform of the OpenROAD flow scripts. CI installs what it needs beyond these.

## Open items

`signoff/pending` lists every miss with its figure. In short:

- The power ratios have no trusted figure. Gate-level simulation of the whole array did not finish
  building in Verilator within 35 minutes. From RTL activity mapped to 12% of the netlist's pins the
  ratios read 0.015 (idle) and 0.344 (partial load), but the check refuses fewer than 95% annotated
  pins.
- The four-state reset run of the top's routed netlist leaves `reg_irq`, `egr_valid` and `egr_last`
  unknown. The reset controller's restart branch depends on its own state, which starts unknown, so the
  netlist never resolves it, while the RTL does.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `models/` | the simulation model of the SRAM macro |
| `tb/`, `tests/` | the top-level bench, its generated cases, unit benches and check inputs |
| `model/` | the bit-exact reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, each level's settings, and the make includes of the checks |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
