# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex samples
enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one sample per
compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes it into six
16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR tap, radix-2
butterfly, scale). It is hardened on ASAP7 in two levels: `firebrat_tile`, built once and placed eight
times, and the top `firebrat`, whose GDS holds the eight tile instances. Two speed grades differ only in
the compute clock: release 1.5.2 at 1.2 GHz, which this tree builds, and release 1.4.1 at 1.1 GHz.

![The routed 1.2 GHz top (run F22): the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_1g2_routed.png)

**Status: release 1.5.2, the 1.2 GHz grade, signed off by the `signoff` command with one own check
open.** Run F22, `make signoff` on a clean clone of commit f716f6e with an empty build folder, gives
SIGNOFF PASS at `firebrat_tile_1g2` and `firebrat_1g2` with `lock` passing. Every own check passes
except the crosstalk bound of the flat top at SS, -2.19 ps on one end (see Open items), so `make
signoff` ends failed. The design is therefore not signed off in full. One requirement stays in
`signoff/pending`. Each release's notes are in the
[release notes](doc/release_notes.rst).

## Products

| Product | Release | `clk_core` | Built from | `EGR_ABORT` mend | Limits | Sign-off configurations |
|---|---|---|---|---|---|---|
| 1.2 GHz grade | 1.5.2 | 833 ps | this tree, `make signoff` | carried (commit c0320e4) | `signoff/firebrat_tile_1g2.limits.toml`, `signoff/firebrat_1g2.limits.toml` | `signoff/firebrat_tile_1g2.toml`, `signoff/firebrat_1g2.toml` |
| 1.1 GHz | 1.4.1 | 909 ps | commit 45a3323 (release 1.4.2), `make signoff` there | not carried | `signoff/firebrat_tile.limits.toml`, `signoff/firebrat.limits.toml` | `signoff/firebrat_tile.toml` and `signoff/firebrat_eco.toml` of that commit |

Both pairs of limits are the specification's and stay in `signoff/` as they were locked. The 1.1 GHz
layouts are release 1.4.1's, release 1.3's levels with the release 1.4 change in metal, and build from
release 1.4.2's commit in a work tree of their own:

    git worktree add ../firebrat-1.4.2 45a3323
    cd ../firebrat-1.4.2 && make signoff

Only release 1.5.2 carries the mend of `EGR_ABORT` after a core reset that cuts a block on the egress
port (interface specification, Top registers). Releases 1.5.1 and earlier, the 1.1 GHz product among
them, decide the flag from the word before the last one on the port, so that after a core reset in
mid-stream it can be clear after a cut block and set after a whole one.

## Release 1.5.2 targets

Figures come from run F22 on commit f716f6e. Timing is at SS 0.63 V 100 C with 5% OCV, hold also at
FF. Sign-off figures are the `signoff` command's, the others the project's own checks. (estimate): the
SRAM has typical-only views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS | 1.2 GHz (833 ps) | tile +22.3 ps, top +65.4 ps, flat +21.6 ps | sign-off, flat check |
| Fabric clock, setup at SS | 600 MHz | flat +492.9 ps | flat check |
| Hold at SS and FF, both modes | no violation | tile +7.7 ps (FF), top +10.1 ps (FF), flat +32.3 ps (SS), +7.7 ps (FF); `scan_en` into the fabric domain +35.8 ps (SS), +23.6 ps (FF) | sign-off, flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 445.4 to 536.4 ps | flat check |
| Clock skew | at most 100 ps | 91.0 ps | flat check |
| Crosstalk bound, every data net | own: at least 0 ps | **miss**: flat setup at SS -2.19 ps (one end, the configuration broadcast into tile 3); tile and flat hold pass | `make crosstalk` |
| SLVT share of cells | at most 28% | 5.47% (8,755 of 160,035) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% (38,025 of 39,045) | `scripts/gated_share.py` |
| Idle, partial-load power at SS | at most 15%, 45% of full load | 12.5%, 44.97% (55.239 mW full); TT 10.2%, 43.5% | `make power-ratio` |
| Static IR drop, full-load window at SS | tile 0.5%, top 2.5% | tile 0.389% (6.452 mW), top VDD 1.417% (8.93 mV), VSS 1.225% (7.71 mV) | sign-off |
| Ring throughput, odd blocks | 1.0; port's bound less 1% | 1.000; 0.9308 to 0.9685 (goals 0.919 to 0.959) | bench |
| `consume_rate`, `hop_latency`, `lane_rate` | at least 1.0, at most 4, at least 1.0 | 1.0, 3, 1.0 | bench |
| Bench, gate-level runs, coverage, mutants | every run; 90%; 85%, 70% | pass; tile 100%, 98.62%, top 99.097%, 97.609%; tile 30/30, 19/20, top 29/30, 19/20 | sign-off |
| Tile outline and utilization | 75.6 um square, 58 +- 3% | 60.5% placed, 62.4% routed | `scripts/check_floorplan.py`, sign-off |
| Top die | at most 72,219 um2 | 72,111.5 um2 | sign-off |
| Pins at their places, spares within 50 um | every pin, every point | 157 and 262 pins; every spare kind | own checks |
| Scan shift, four-state reset, crossing bounds | pass | pass | own checks |
| Hand-off views and intake check | pass, broken copies fail | pass, every worst slack of both modes at SS and FF equal to sign-off's; 9 of 9 broken copies fail | `make handoff handoff-check handoff-check-cases` |
| CI with four threads | | 19 min 31 s (b6ace95) | `.ci/run` |

## Building and testing

The test command is the one that CI (`.ci/run`) calls on a clean checkout after installing its
packages:

    make tools-check
    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the bench, the
`EGR_FULL` cases, the `EGR_ABORT` bench on the old rule, the crossing bounds and the analysis scripts on bad inputs that must fail
(`make base-src` gives release 1.3's RTL for them), the unit benches, the tile's flow through placement
and its equivalence, `signoff run --early` on both levels, the floorplan, pin and scan checks, and the
reference model's tests.

`make signoff` builds both levels to GDS from `rtl/`, runs the sign-off command with `--record` on
each configuration, and runs every own check. Run F22 took 31 minutes with eight threads.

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
| `make ring-window-probe` | tile 7's rate with even blocks at 833 ps in the bench's windows and in a long stream, inside and across ingress halves |
| `tools/bench.sh` | bench runs outside sign-off (`--period` 0.833 by default or 0.909, `--four-state`) |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes, except the timing views' copies of the constraints and the documents' pictures, which go by
file time.

## Open items

`signoff/pending` holds one item. At 833 ps the fabric port carries 2 x 833 / 1667 = 0.9994 samples
per `clk_core` cycle, so a stream of odd blocks of L samples that outlasts the egress regions runs at
the port's bound, B L / (L + 1). The locked bench measures 0.9308 to 0.9685 with odd blocks of 13 to 31
samples and 0.9237 down to 0.4995 with 11 down to 1 (run F22). With even blocks it measures 0.999 in
the 1,000 cycles after the words held in four full egress regions have left, where the samples
standing in the ring cover the feeder's wait at the one ingress half boundary inside. Across ingress
halves the feeder also waits for each half, so a long stream of even blocks runs at about 0.97 (0.977
over 23 halves in run K1, `make ring-window-probe`). The fabric clock is fixed, so no change inside the
block can lift the port's bound.

Open in release 1.5.2, with causes in the run records:

- Crosstalk bound, flat top at SS: -2.19 ps on one end, the configuration broadcast `cfg_addr[4]` into
  tile 3 (F22), with every data net's coupling counted alike. Its path runs through a chain of five small
  repair buffers that the clock stage left at the mouth of the channel between tiles 7 and 6, 94
  ps, and through tile 3's own hold buffers. No fix was tried in this release. Release 1.5.1's 25 ends on
  the scan enable of tile 1's clock gates (-10.51 ps in F18) hold in F22.
- Thin figures that pass: partial load at SS 44.97% against 45%, flat skew 91.0 ps against 100 ps.
- The tile tree's depth follows small placement changes (mean insertion 185.4 ps in round H1, 211.1 ps
  in F18 at the clock stage); three tree builder settings were tried, none holds it.
- TT power and IR of the release layouts in the full-load window were not run.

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
