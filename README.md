# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 at 1.1 GHz in two levels: `firebrat_tile`,
built once and placed eight times, and the top `firebrat`, whose GDS holds the eight tile instances.

![The routed release 1.1 top: the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_eco_routed.png)

**Status: signed off, release 1.1.** Run F4, one `make signoff` call on a clean clone of commit
cd2ecf1, rebuilds both release 1.0 levels and the release 1.1 ECO on the routed top, and gives
SIGNOFF PASS at `firebrat_tile`, at the release 1.0 top `firebrat` and at the release 1.1 top
`firebrat-eco`. Every check of the project's own passes on both tops. One requirement stays open in
`signoff/pending` for the lengths that the fabric port cannot carry: odd egress blocks shorter than
11 samples (see Open items).

## Release 1.1

Release 1.1 changes the egress only. Four regions of 64 words in the two egress SRAMs replace the two
halves of 128, and the reader streams across region boundaries without a gap, so odd blocks of 13,
15, 21 and 31 samples now leave the array at one sample per `clk_core` cycle (1.0 measured 0.983 at
15 and 0.995 at 31). `EGR_STATUS` has one bit for each region. The change is a functional ECO on the
routed release 1.0 top: the frozen RTL and scripts still rebuild release 1.0 byte for byte, the RTL and
bench changes are the patches in `eco/`, which `make eco-src` applies to a copy, and `flow/eco.mk`
patches, places, clocks, stitches, repairs and routes the routed 1.0 database. The ECO added 2,573
cells and removed 1,649, moved none of the 1.0 cells and routed 5,184 nets again. The tile is
unchanged. `signoff/firebrat_eco.toml` signs the result off under the same locked limits, with the 1.0
layout frozen and the odd-block rates as goals. `make handoff` builds the top's views from the release
1.1 top.

Release 1.1's figures are those of run F4 (commit cd2ecf1), recorded with the ECO's rounds in
`runs/release_1_1.rst`. Still open are the odd blocks shorter than 11 samples, bounded by the port,
and the estimates that rest on the SRAM's typical-only views. Release 1.0 is commit ea19767 (tag
v1.0), built by run F3. Run F4 rebuilt its routed databases of both levels byte for byte from this
tree.

## Targets and results

Every figure comes from run F4 (commit cd2ecf1) and is that of the release 1.1 top unless the row
names the tile. Sign-off figures are the `signoff` command's, the others the project's own scripts.
Timing is at SS 0.63 V 100 C with 5% OCV, power at TT. Figures marked (estimate) rest on the SRAM's
typical-only timing and power views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core`, setup at SS | 1.1 GHz (909 ps) | tile +15.5 ps, top +66.7 ps, flat across both levels +23.4 ps | sign-off; `scripts/flat_check.py` |
| Fabric clock `clk_fab`, setup at SS | 600 MHz (1,667 ps) | flat +400.1 ps | `scripts/flat_check.py` |
| Hold at FF and SS, both modes | no violation | tile +10.0 ps, top +9.1 ps, flat +7.7 ps (all at FF) | sign-off; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 380.8 to 458.9 ps at SS | flat check |
| Clock skew | at most 100 ps | 78.1 ps (latest less earliest arrival at SS) | flat check |
| SLVT share of cells | at most 28% | 3.1% (5,049 of 163,700) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% (38,133 of 39,143) | `scripts/gated_share.py` |
| Idle power | at most 15% of full load | 9.5% (6.118 of 64.347 mW) | `make eco-power-ratio` |
| Partial-load power | at most 45% of full load | 43.7% (28.137 of 64.347 mW) | `make eco-power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.32% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.10%, with 2 mW counted for each SRAM | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.000 with blocks of 128, 2, 41, 13, 15, 21 and 31 samples | bench `forward` |
| Odd blocks (`ring_rate_odd13` to `odd31`) | 1.0 at 13, 15, 21 and 31 samples | 1.000 each; 11 samples 1.000; 9, 7, 5, 3 and 1 samples 0.982, 0.957, 0.915, 0.819 and 0.547, at the port's bound | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 (2 in forward mode, 3 in both mode) | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | every run | 12 of 12 runs pass | bench |
| Coverage | 90% of lines and branches | tile 100% and 98.6%, top 98.8% and 97.4% | sign-off |
| Cells per tile | about 23,000 | 19,011 routed, 17,542 at synthesis (`LANES` = 6) | sign-off |
| Top's own cells | about 12,000 | 11,612 placed, 4,676 at synthesis | sign-off |
| ECO against the routed 1.0 top | no 1.0 cell moved, at most 3,500 cells added | 0 moved, 0 resized, 2,573 added, 1,649 removed, 5,184 nets routed again | sign-off `frozen` |
| Tile outline and utilization | square, 58% | 75.600 um square, 58.4% at the floorplan, 61.9% routed | floorplan log, sign-off |
| Tile channels | at most 10 um | 9.984 um | `scripts/check_floorplan.py` |
| Scan shift through every chain | every chain | 4 tile chains, 18 top chains pass | `tools/scan_shift.sh` |
| No control output unknown after reset | every control output | patched RTL, synthesized and routed netlists of the top, and the tile's, pass | `tools/four_state.sh` |

The RTL of release 1.0 is frozen, with the tile's outline at 75.600 um square (core 73.44 um square)
and the top's at 397.440 by 181.440 um (core 395.28 by 179.28 um). Release 1.1 changes it only through
the patches in `eco/`. The power analysis for a chip power engineer is in `doc/power.rst`, and the guide
for the chip integrator in `doc/integration.rst`.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the release 1.1
configuration's lock, design and bench checks on the patched copy, the unit benches of
the lane, the tile and the top, the tile's flow through placement with checks of constraint coverage,
supplies and macros, the equivalence check of that netlist against the RTL, `signoff run --early` on
the placed tile and on the top's netlist, the floorplan and scan plan checks, and the reference
model's tests. It took 17 minutes 22 seconds on this machine with four threads, on commit ad22825.

`make signoff` rebuilds both levels to GDS, applies the release 1.1 ECO to the routed top, runs the
sign-off command with `--record` on the tile, the release 1.0 top and the release 1.1 top, and runs
every own check on both tops: flat timing in both modes at SS and FF with insertion delay and skew,
the power ratios, the gated-flop and SLVT shares, scan shift through every chain, the four-state reset
of the RTL and the synthesized and routed netlists, and the floorplan checks. Run F4 took 87 minutes
with eight threads.

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make eco-src` | the release 1.1 sources: the frozen RTL and bench with the patches in `eco/`, in `build/eco/src` |
| `make eco-gds eco-picture` | the release 1.1 ECO on the routed 1.0 top: synthesis of the patched top, patch, placement, clock, scan, repair and route, GDS and pictures |
| `make eco-own-checks`, `make eco-frozen` | the own checks of the release 1.1 top, and its frozen-layout exceptions from the build |
| `make signoff` | both levels to GDS, the ECO, the sign-off command on the tile and both tops, and the project's own checks |
| `make flat-timing`, `make power-ratio`, `make ir-floorplan` | the flat timing, power-ratio and floorplan IR checks |
| `make handoff`, `make handoff-collect`, `make handoff-check` | the hand-off views of the tile and of the release 1.1 top in `build/handoff/`, the collection alone from built levels, and the intake check that they agree with each other |
| `make handoff-check-cases` | the intake check on broken views, each of which must fail it |
| `make equivalence-tile`, `make equivalence-top` | proves the placed netlist equal to the RTL |
| `make model`, `make model-bad` | the three protocol models, and the egress model's seeded faults, each of which must fail (needs the `rumur` package, outside CI) |
| `make doc-pictures` | the documents' pictures from the layout pictures (needs ImageMagick) |
| `tools/bench.sh` | the twelve bench runs outside sign-off, `--four-state` for the four-state simulator |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes. The copies of the constraints that the timing views read and the documents' pictures are
the exceptions: they go by file time.

## Earlier releases

`make signoff` on this tree builds release 1.2 only. Releases 1.0 and 1.1 build from their own commits,
each in a work tree of its own, with `make signoff` there.

| Release | Commit | Tag | Last built by |
|---|---|---|---|
| 1.0 | ea19767 | `v1.0` | run F3, on commit cdd6133, which differs only in the release note and the run records |
| 1.1 | 0649ec0 | `v1.1` | run F4, on commit cd2ecf1, which differs only in documents and the pictures' make include |

    git worktree add ../firebrat-1.0 ea19767
    cd ../firebrat-1.0 && make signoff

In release 1.1, `make signoff` also applies the ECO: it builds the release 1.0 levels, writes the patched
sources with `make eco-src`, runs the ECO on the routed 1.0 top (`make eco-gds eco-picture`) and signs off
the tile and both tops, with `make eco-own-checks` among the own checks. `make eco-frozen` then compares
the frozen-layout exceptions of the build with the committed list, and `make handoff` collects the views
of the release 1.1 top. That tree's README describes these steps.

    git worktree add ../firebrat-1.1 0649ec0
    cd ../firebrat-1.1 && make signoff && make eco-frozen

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. Synthesis, layout, simulation and equivalence run on the tools listed in `tools/README.rst`, with
OpenROAD for pictures, KLayout for the GDS, Verilator for the bench, Python 3 with pytest, and the
ASAP7 platform of the OpenROAD flow scripts. CI installs what it needs beyond these.

## Open items

`signoff/pending` lists what is open, with its figure:

- Odd egress blocks shorter than 11 samples need more words than the fabric port carries (0.6 words
  per ns), so the array runs at the port's bound of 1.091 L / (L + 1) samples per `clk_core` cycle:
  0.982 at 9 samples, 0.957 at 7, 0.915 at 5, 0.819 at 3 and 0.547 at 1 (release 1.1 bench run
  `forward`). Blocks of 11 samples need exactly the port's rate and read 1.000 in the bench's window.

Known weaknesses, written down and not pending:

- The SRAMs' views are typical only, so the SRAMs' power, the top's power and its IR drop are
  estimates. The wires are extracted at one RC corner.
- The ECO leaves 19 clock buffers of the old map gates' trees placed and clocked with no sinks, and its
  incremental global route leaves 2 gcell edges one track over beside the egress SRAMs, which the
  detailed router clears (`runs/release_1_1.rst`).
- The rule that `EGR_PAUSE` stops the stream within two words is not checked by a test.
- Two mutants of the top's draw survive the bench, both in the tile's link output (numbers 10 and 95),
  with the reasoning that they change no port or register value in `runs/closure_signoff.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `eco/` | the release 1.1 patches of the RTL and the bench |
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
