# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 at 1.1 GHz in two levels: `firebrat_tile`,
built once and placed eight times, and the top `firebrat`, whose GDS holds the eight tile instances.

![The routed release 1.2 top: the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_routed.png)

**Status: signed off, release 1.2.** Run F7, one `make signoff` call on a clean clone of commit
e73b486, builds both levels to GDS and gives SIGNOFF PASS at `firebrat_tile` and at `firebrat`, and
every check of the project's own passes. One requirement stays open in `signoff/pending` for the
lengths that the fabric port cannot carry: odd egress blocks shorter than 11 samples (see Open items).

## Release 1.2

Release 1.2 is a respin of both levels on the sources of release 1.1 (commit 0649ec0), whose egress ECO
is now folded into `rtl/`, `tb/` and `tests/`. Release 1.0 is commit ea19767. The function, the ports and
the outlines are those of release 1.1. The respin fixes at their causes what the ECO and the 1.0
implementation had left:

- The router's noise cures are off at the top. They had added about 2,850 buffers on nets into or over
  the tiles and SRAMs that broke no limit. The top's setup and electrical repair cells fell from 4,597
  to 1,095, and the top from 10,688 cells (release 1.0) to 7,571, with 405 spare cells among them.
- Three shared ties hold each SRAM's write mask (18 in all, from 384), and the SRAM write clocks lead
  their registers by about 45 ps at FF, so SRAM-pin hold buffers fell from 204 to 58.
- The register block and the bridge are held in the south strip, with the register port below the
  strip's west end. Every input of the top has a buffer beside its pin.
- The tile's port budgets come from the routed release 1.1 array, so its hold buffers behind inputs
  fell from 332 to 112, and its outputs drive loads taken from the routed 1.2 array.
- Spare-cell clusters for metal-only changes stand in both levels.
- The `EGR_PAUSE` bound of two words has a bench test, which fails on a reader that stops a word late.
- The ECO flow stays for the next ECO and starts from the routed 1.2 top. Without a patch it leaves
  the top unchanged byte for byte.

Release 1.2's figures are those of run F7, recorded with the rounds, the before-and-after figures and
what stays open in `runs/release_1_2.rst`.

## Targets and results

Every figure comes from run F7 (commit e73b486). Sign-off figures are the `signoff` command's, the
others the project's own scripts. Timing is at SS 0.63 V 100 C with 5% OCV, power at TT. Figures marked
(estimate) rest on the SRAM's typical-only timing and power views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core`, setup at SS | 1.1 GHz (909 ps) | tile +26.3 ps, top +63.3 ps, flat across both levels +22.1 ps | sign-off; `scripts/flat_check.py` |
| Fabric clock `clk_fab`, setup at SS | 600 MHz (1,667 ps) | flat +518.3 ps | `scripts/flat_check.py` |
| Hold at FF and SS, both modes | no violation | tile +6.2 ps, top +13.6 ps, flat +9.7 ps (all at FF) | sign-off; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 360.9 to 430.1 ps at SS | flat check |
| Clock skew | at most 100 ps | 69.3 ps (latest less earliest arrival at SS) | flat check |
| SLVT share of cells | at most 28% | 3.5% (5,670 of 162,803) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% (38,133 of 39,143, spare flops left out) | `scripts/gated_share.py` |
| Idle power | at most 15% of full load | 10.7% (6.920 of 64.964 mW) | `make power-ratio` |
| Partial-load power | at most 45% of full load | 44.3% (28.797 of 64.964 mW) | `make power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.25% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.09%, with 2 mW counted for each SRAM | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.000 with blocks of 128, 2, 41, 13, 15, 21 and 31 samples | bench `forward` |
| Odd blocks (`ring_rate_odd13` to `odd31`) | 1.0 at 13, 15, 21 and 31 samples | 1.000 each; 11 samples 1.000; 9, 7, 5, 3 and 1 samples 0.982, 0.957, 0.915, 0.819 and 0.547, at the port's bound | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | every run | 12 of 12 runs pass | bench |
| Coverage | 90% of lines and branches | tile 100% and 98.6%, top 98.8% and 97.4% | sign-off |
| Mutants caught | 85% of all, 70% of control | tile 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | sign-off |
| Cells per tile | about 23,000 | 19,404 routed with 255 spare cells, 17,436 at synthesis (`LANES` = 6) | sign-off |
| Top's own cells | about 12,000 | 7,571 routed with 405 spare cells, 4,675 at synthesis | sign-off |
| Tile outline and utilization | square, 58% | 75.600 um square, 60.7% placed, 63% routed | `scripts/check_floorplan.py`, final report |
| Tile channels | at most 10 um | 9.984 um | `scripts/check_floorplan.py` |
| Scan shift through every chain | every chain | 4 tile chains, 18 top chains pass | `tools/scan_shift.sh` |
| No control output unknown after reset | every control output | RTL, synthesized and routed netlists of both levels pass | `tools/four_state.sh` |

The tile's outline is 75.600 um square (core 73.44 um square) and the top's 397.440 by 181.440 um
(core 395.28 by 179.28 um). The power analysis for a chip power engineer is in `doc/power.rst`, and the
guide for the chip integrator in `doc/integration.rst`.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the `EGR_PAUSE` test on
a reader that stops a word late (which must fail), the project's analysis scripts on broken inputs
(each of which must fail), the unit benches of the lane, the tile and the top, the tile's flow through
placement with checks of constraint coverage, supplies and macros, the equivalence check of that
netlist against the RTL, `signoff run --early` on the placed tile and on the top's netlist, the
floorplan and scan plan checks, and the reference model's tests. It took 14 minutes 28 seconds on this machine
with four threads, on commit 0b87f13.

`make signoff` rebuilds both levels to GDS, runs the sign-off command with `--record` on the tile and
the top, and runs every own check: flat timing in both modes at SS and FF with insertion delay and
skew, the power ratios, the gated-flop and SLVT shares, scan shift through every chain, the four-state
reset of the RTL and the synthesized and routed netlists, and the floorplan checks. Run F7 took 54
minutes with eight threads.

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make signoff` | both levels to GDS, the sign-off command on both, and the project's own checks |
| `make flat-timing`, `make power-ratio`, `make ir-floorplan` | the flat timing, power-ratio and floorplan IR checks |
| `make cell-breakdown`, `make repeater-plan` | cells of both levels by kind, net class and hold link, and the top's repeater plan against its outcome |
| `make spares-tile`, `make spares-top` | the spare cells of each level: count, area, leakage and largest distance |
| `make handoff`, `make handoff-collect`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, the collection alone from built levels, and the intake check that they agree with each other |
| `make handoff-check-cases` | the intake check on broken views, each of which must fail it |
| `make eco-src`, `make eco-gds`, `make eco-frozen`, `make eco-unchanged` | the next ECO: the sources with the patches in `eco/` (none now), the ECO on the routed top to GDS, its frozen-layout exceptions, and the check that an ECO without a patch leaves the top unchanged |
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
  0.982 at 9 samples, 0.957 at 7, 0.915 at 5, 0.819 at 3 and 0.547 at 1 (bench run `forward`, run F7).
  Blocks of 11 samples need exactly the port's rate and read 1.000 in the bench's window.
- The sign-off command's `frozen` check stops on an ECO without a patch, whose layout is the routed
  top's byte for byte (`tool:` row). `make eco-unchanged` stands in and passes on run F7's build.

Known weaknesses, written down and not pending:

- No crosstalk analysis was run, and the router's noise cures are off at the top. The specification
  (Top) names the nets where a glitch would matter most.
- The top's repeaters meet their plan within a quarter in five of ten net classes. The others are off
  their plan without being bound by their wire (`runs/release_1_2.rst`).
- The top's hold buffers rose from 735 (release 1.0) to 957, most behind the top's input ports, whose
  budgets start at the clock edge. The top's tree spreads the tile clock pins over 20 to 30 ps at FF,
  more than the 12 ps that the tile budgets leave, so the top repairs hold on some tile links, and flat
  timing, not the tile's own sign-off, proves the links.
- Partial-load power is 44.3% of full load, 0.7 points under the limit (43.7% in release 1.1), with the
  causes in `doc/power.rst`.
- The SRAMs' views are typical only, so the SRAMs' power, the top's power and its IR drop are
  estimates. The wires are extracted at one RC corner.
- Three mutants survive the bench, one in the tile's sequencer (90) and two in the tile's link output
  (10 and 95 of the top's draw), with the reasoning that they change no port or register value in
  `runs/closure_signoff.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.2: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `eco/` | the next ECO's patches for `patch -p1` on a copy, absent while there is none, as in release 1.2 |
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
