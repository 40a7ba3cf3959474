# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex samples
enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one sample per
compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes it into six
16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR tap, radix-2
butterfly, scale). It is hardened on ASAP7 in two levels: `firebrat_tile`, built once and placed eight
times, and the top `firebrat`, whose GDS holds the eight tile instances. Two speed grades differ only in
the compute clock: release 1.5 at 1.2 GHz, which this tree builds, and release 1.4.1 at 1.1 GHz.

![The routed 1.2 GHz top (run F15): the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_1g2_routed.png)

**Status: signed off, release 1.5, the 1.2 GHz grade.** Run F15, `make signoff` on a clean clone of
commit b225189 with an empty build folder, gives SIGNOFF PASS at `firebrat_tile_1g2` and
`firebrat_1g2` with `lock` passing, and every own check passes. One requirement stays open in
`signoff/pending` (see Open items). Each release's notes and targets are in the
[release notes](doc/release_notes.rst).

## Products

| Product | Release | `clk_core` | Built from | Limits | Sign-off configurations |
|---|---|---|---|---|---|
| 1.2 GHz grade | 1.5 | 833 ps | this tree, `make signoff` | `signoff/firebrat_tile_1g2.limits.toml`, `signoff/firebrat_1g2.limits.toml` | `signoff/firebrat_tile_1g2.toml`, `signoff/firebrat_1g2.toml` |
| 1.1 GHz | 1.4.1 | 909 ps | commit 45a3323 (release 1.4.2), `make signoff` there | `signoff/firebrat_tile.limits.toml`, `signoff/firebrat.limits.toml` | `signoff/firebrat_tile.toml` and `signoff/firebrat_eco.toml` of that commit |

Both pairs of limits are the specification's and stay in `signoff/` as they were locked. The 1.1 GHz
layouts are release 1.4.1's, release 1.3's levels with the release 1.4 change in metal, and build from
release 1.4.2's commit in a work tree of their own:

    git worktree add ../firebrat-1.4.2 45a3323
    cd ../firebrat-1.4.2 && make signoff

## Release 1.5 targets

Figures come from run F15 on commit b225189 unless the row names another run. Timing is at SS 0.63 V
100 C with 5% OCV, and hold also at FF. Sign-off figures are the `signoff` command's, the others the
project's own checks. Figures marked (estimate) rest on the SRAM's typical-only views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 1.2 GHz (833 ps) | tile +30.0 ps, top +38.7 ps, flat +24.2 ps | sign-off, flat check |
| Fabric clock, setup at SS | 600 MHz | flat +553.9 ps | flat check |
| Hold at SS and FF, both modes | no violation | tile +4.8 ps (FF), top +0.6 ps (SS), flat +6.5 ps (SS) and +7.6 ps (FF) | sign-off, flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 404.3 to 475.3 ps | flat check |
| Clock skew | at most 100 ps | 71.0 ps | flat check |
| SLVT share of cells | at most 28% | 4.6% (7,335 of 158,995) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% (38,025 of 39,045) | `scripts/gated_share.py` |
| Idle power at SS | at most 15% of full load | 11.5% (6.310 of 54.691 mW) | `make power-ratio` |
| Partial-load power at SS | at most 45% of full load | 44.0% (24.058 of 54.691 mW) | `make power-ratio` |
| Idle and partial load at TT | | 9.4%, 42.6% (67.601 mW full) | `make power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.42% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.11% | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 | 1.000 where the port does not bound it | bench |
| Odd blocks (`ring_rate_odd13` to `odd31`) | the port's bound less 1% | 0.9308, 0.9394, 0.9542, 0.9685 (goals 0.919 to 0.959) | bench |
| `consume_rate`, `hop_latency`, `lane_rate` | at least 1.0, at most 4, at least 1.0 | 1.0, 3, 1.0 | bench |
| Bench and gate-level runs | every run | 12 runs and 24 gate-level items pass | sign-off |
| Coverage, lines and branches | at least 90% | tile 100%, 98.62%; top 99.097%, 97.609% | sign-off |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30, 19 of 20; top 29 of 30, 19 of 20 | sign-off |
| Tile outline and utilization | 75.6 um square, 58 +- 3% | 61.0% placed, 62.1% routed | `scripts/check_floorplan.py`, sign-off |
| Top die | at most 72,219 um2 | 72,111.5 um2 | sign-off |
| Cells, tile and top's own (spares included) | | 18,966, 7,267 | `make cell-breakdown` |
| Pins at their places (top 1.4, tile 1.3) | every pin | 262 and 157 | `scripts/check_pins.py` |
| Spare cells, every kind within 50 um | every point | tile 28.8 um, top 45.7 um, corner 45.0 um with its nearest cluster used up | `make spares-tile spares-top` |
| Scan shift, four-state reset, crossing bounds | pass | pass | own checks |
| Hand-off views and intake check | pass, broken copies fail | pass, 8 of 8 (F15's build) | `make handoff handoff-check handoff-check-cases` |
| CI with four threads | | 19 min 51 s (12177d0, beside a whole sign-off run) | `.ci/run` |

## Building and testing

The test command is the one that CI (`.ci/run`) calls on a clean checkout after installing its
packages:

    make tools-check
    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the bench, the
`EGR_FULL` cases, the crossing bounds and the analysis scripts on bad inputs that must fail
(`make base-src` gives release 1.3's RTL for them), the unit benches, the tile's flow through placement
and its equivalence, `signoff run --early` on both levels, the floorplan, pin and scan checks, and the
reference model's tests.

`make signoff` builds both levels to GDS from `rtl/`, runs the sign-off command with `--record` on
each configuration, and runs every own check. Run F15 took 36 minutes with eight threads.

| Command | What it does |
|---|---|
| `make place-tile place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make flat-timing power-ratio ir-floorplan` | flat timing, power ratios, floorplan IR |
| `make path-classes crosstalk` | failing paths by class (`CLASSES_STAGE=final` on extracted wires), crosstalk estimate |
| `make port-budgets` | the tile's port budgets from the routed array |
| `make pin-files PIN_SOURCE=BUILD` | the pin files from a build's final DEFs |
| `make vt-plan POWER_STAGE=final` | leakage at SS by threshold voltage and unit (`VT_BASE=BUILD` to compare) |
| `make clock-root-trial` | the top's tree rebuilt on a copy with far clock gates on their loads (`CLOCK_ROOTS_AT_PORTS=clk_core` for the root at the port) |
| `make power-cells power-causes POWER_BASE=DIR` | each cell's power, and the change from an earlier build by cause (`POWER_STAGE=final` for routed levels) |
| `make cell-breakdown repeater-plan` | cells and area by kind, and the top's repeaters against their plan |
| `make ci-eco-bench-bad ci-crossing-bounds` | the `egress_full` cases on good and wrong RTL, and the crossing bounds |
| `make spares-tile spares-top` | spare count, area, leakage and reach |
| `make handoff handoff-check handoff-check-cases` | the hand-off views in `build/handoff/`, their intake check, and broken views that must fail it |
| `make equivalence-tile equivalence-top` | the placed netlist proved equal to the RTL |
| `make model model-bad` | the protocol models and their seeded faults (needs `rumur`, outside CI) |
| `make doc-pictures` | the documents' pictures (needs ImageMagick) |
| `tools/bench.sh` | bench runs outside sign-off (`--period` 0.833 by default or 0.909, `--four-state`) |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes, except the timing views' copies of the constraints and the documents' pictures, which go by
file time.

## Open items

`signoff/pending` holds one item. At 833 ps the fabric port carries 2 x 833 / 1667 = 0.9994 samples
per `clk_core` cycle, so a stream that outlasts the egress regions runs at the port's bound (B L / (L +
1) with odd blocks of L samples). The locked bench measures 0.9308 to 0.9685 with odd blocks of 13 to
31 samples, 0.9237 down to 0.4995 with 11 down to 1, and 0.999 with even blocks (run F15). The fabric
clock is fixed, so no change inside the block can lift it.

The release notes list release 1.5's known weaknesses with their causes. The main ones:

- Sign-off reads the top's hold at SS as +0.6 ps on `scan_en` into the bridge, the flow +6.2 ps.
- Static IR is judged on the tile's mean workload power (6.056 mW at TT), not at full load.
- One end of the configuration broadcast reads -4.4 ps in the crosstalk bound.
- The tile tree's mean insertion moved between 175 and 206 ps over the rounds, and F15's tile clock
  pins spread 24.3 ps against the port budgets' 23 ps margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `eco/` | release 1.4's patches and the sha256 record of release 1.3's sources |
| `model/`, `models/` | the reference and protocol models, and the SRAM's simulation model |
| `tb/`, `tests/` | the top-level bench, its cases, unit benches and check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, each level's settings and pin file, and the checks' make includes |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configurations, both grades' limits and the pending list |
| `designs/` | the grade's design descriptions |
| `doc/` | specification, interface, design review, integration and power guides, release notes |
| `runs/` | the run table, the run records and `signoff.csv` |

## Tools

The installed `signoff` command is the project's sign-off. Synthesis, layout, simulation and
equivalence run on the tools that `tools/README.rst` lists with their versions and steps, and
everything that names them is in `tools/`. OpenROAD (pictures), KLayout (GDS), Verilator (bench),
Python 3 with pytest and the ASAP7 platform of the OpenROAD flow scripts are also needed.
