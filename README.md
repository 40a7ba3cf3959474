# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 at 1.1 GHz in two levels: `firebrat_tile`,
built once and placed eight times, and the top `firebrat`, whose GDS holds the eight tile instances.

![The routed top: the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_routed.png)

**Status: signed off.** Run F2, one `make signoff` call on a clean clone of commit 729c2d5, gives
SIGNOFF PASS at `firebrat_tile` and at `firebrat`, and every check of the project's own passes. One
requirement is met only in part and stays open in `signoff/pending`: odd egress blocks shorter than
39 samples leave the array below one sample per cycle (see Open items).

## Release 1.0

Release 1.0 holds the RTL of both levels, the testbench and unit benches, the reference and protocol
models, the constraints by mode, the layout flow from synthesis to GDS with the hand-off targets, the
sign-off configurations, the documents and the run records. `make handoff` builds the hand-off views
of both levels (GDS, LEF, Liberty at SS, TT and FF, the netlist with and without physical cells, SPEF
by corner, SDC by mode), and `make handoff-check` is their intake check.

Its figures are those of run F2 (commit 729c2d5) in the table below. The release run F3 (commit
cdd6133, `make signoff` with the sign-off command's release bars, recorded in `runs/release_1_0.rst`)
gave SIGNOFF PASS at both levels with every figure within the recorded tolerance of F2's, and every
own check passed. This commit adds only this note. Open are the odd egress blocks shorter than 39
samples and the estimates that rest on the SRAM's typical-only views (see Open items).

## Targets and results

Every figure comes from run F2 (commit 729c2d5, recorded in `runs/closure_signoff.rst`). Sign-off
figures are the `signoff` command's, the others the project's own scripts. Timing is at SS 0.63 V
100 C with 5% OCV, power at TT. Figures marked (estimate) rest on the SRAM's typical-only timing and
power views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core`, setup at SS | 1.1 GHz (909 ps) | tile +15.5 ps, top +70.4 ps, flat across both levels +23.4 ps | sign-off; `scripts/flat_check.py` |
| Fabric clock `clk_fab`, setup at SS | 600 MHz (1,667 ps) | flat +426.4 ps | `scripts/flat_check.py` |
| Hold at FF and SS, both modes | no violation | tile +10.0 ps, top +8.0 ps, flat +9.9 ps (all at FF) | sign-off; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 379.9 to 440.2 ps at SS | flat check |
| Clock skew | at most 100 ps | 60.3 ps (latest less earliest arrival at SS) | flat check |
| SLVT share of cells | at most 28% | 3.1% (5,005 of 162,776) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.5% (38,117 of 39,115) | `scripts/gated_share.py` |
| Idle power | at most 15% of full load | 9.5% (6.073 of 64.201 mW) | `make power-ratio` |
| Partial-load power | at most 45% of full load | 43.6% (27.999 of 64.201 mW) | `make power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.32% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.09%, with 2 mW counted for each SRAM | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.0 with blocks of 128, 2 and 41 samples; odd blocks under 39 samples open | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 (2 in forward mode, 3 in both mode) | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | every run | 12 of 12 runs pass, both simulators | bench |
| Coverage | 90% of lines and branches | tile 100% and 98.6%, top 98.8% and 97.4% | sign-off |
| Cells per tile | about 23,000 | 19,011 routed, 17,542 at synthesis (`LANES` = 6) | sign-off |
| Top's own cells | about 12,000 | 10,688 routed, 4,548 at synthesis | sign-off |
| Tile outline and utilization | square, 58% | 75.600 um square, 58.4% at the floorplan, 61.9% routed | floorplan log, sign-off |
| Tile channels | at most 10 um | 9.984 um | `scripts/check_floorplan.py` |
| Scan shift through every chain | every chain | 4 tile chains, 18 top chains pass | `tools/scan_shift.sh` |
| No control output unknown after reset | every control output | RTL, synthesized and routed netlists of both levels pass | `tools/four_state.sh` |

The RTL is frozen, with the tile's outline at 75.600 um square (core 73.44 um square) and the top's
at 397.440 by 181.440 um (core 395.28 by 179.28 um). Later RTL changes need a reason from a report, a
review or a failing test. The power analysis for a chip power engineer is in `doc/power.rst`, and the
guide for the chip integrator in `doc/integration.rst`.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the unit benches of
the lane, the tile and the top, the tile's flow through placement with checks of constraint coverage,
supplies and macros, the equivalence check of that netlist against the RTL, `signoff run --early` on
the placed tile and on the top's netlist, the floorplan and scan plan checks, and the reference
model's tests. It took 18 minutes 39 seconds on this machine with four threads, on commit 729c2d5.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each with `--record`, and
runs every own check: flat timing in both modes at SS and FF with insertion delay and skew, the power
ratios, the gated-flop and SLVT shares, scan shift through every chain, the four-state reset of the
RTL and the synthesized and routed netlists, and the floorplan checks of both levels. Run F2 took
61 minutes with eight threads.

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make flat-timing`, `make power-ratio`, `make ir-floorplan` | the flat timing, power-ratio and floorplan IR checks |
| `make handoff`, `make handoff-collect`, `make handoff-check` | both levels' hand-off views in `build/handoff/`, the collection alone from built levels, and the intake check that they agree with each other |
| `make handoff-check-cases` | the intake check on broken views, each of which must fail it |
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

`signoff/pending` lists what is open, with its figure:

- Odd egress blocks shorter than 39 samples leave the array below one sample per `clk_core` cycle
  (0.983 with 15-sample blocks and 0.995 with 31, measured with bench run `forward`'s window on
  commit 088108f, whose egress logic F2 keeps), because a full
  egress half then fills faster than its handover round trip through both domains' synchronizers.
  Below 15 samples the fabric port's bandwidth bounds the rate to 1.074 L / (L + 1). Even blocks and
  odd blocks of 39 samples or more sustain 1.000.
- The SRAMs' views are typical only, so the SRAMs' power, the top's power and its IR drop are
  estimates.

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
| `doc/` | specification, interface specification, design review, integration notes, power analysis |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
