# Firebrat-SST

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband SoC. Complex
samples enter from the SoC fabric into four ingress SRAMs, travel around a ring of eight tiles at one
sample per compute cycle, and leave through two egress SRAMs. Each tile forwards the stream, consumes
it into six 16x16 multiply-accumulate lanes, or both, running a small kernel program (complex MAC, FIR
tap, radix-2 butterfly, scale). It is hardened on ASAP7 in two levels: `firebrat_tile`, built once and placed eight times, and the top
`firebrat`, whose GDS holds the eight tile instances. The block comes in two speed grades, which differ
only in the compute clock: release 1.5 at 1.2 GHz, which this tree builds, and release 1.4.1 at 1.1 GHz.

![The routed 1.2 GHz top (run F15): the SRAM column on the west, tiles 0 to 3 above and 7 to 4 below](doc/pictures/firebrat_1g2_routed.png)

**Status: signed off, release 1.5, the 1.2 GHz grade.** Run F15, `make signoff` on a clean clone of
commit b225189 with an empty build folder, builds both levels to GDS from `rtl/`, gives SIGNOFF PASS at
`firebrat_tile_1g2` and `firebrat_1g2`, with `lock` passing, and every check of the project's own
passes. Run F16 repeated it on a clean clone of commit 12177d0, the release's last change outside the
documents, in 33 minutes 38 seconds, with final DEFs, netlists, SPEF and every sign-off figure equal to
F15's. One
requirement stays open in `signoff/pending`: at 833 ps the fabric port carries 0.9994 samples per
compute cycle, so long streams run at the port's bound (see Open items).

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

## Release 1.5

Release 1.5 respins both levels from release 1.4.2's sources at 833 ps, in the same outlines and with
every pin where release 1.3 (tile) and release 1.4 (top) put it. No RTL changed, no ECO stage is left,
and the locked testbench passes unchanged on the RTL and on both routed netlists.

- The constraints write `clk_core` at 833 ps at both levels, and `make signoff` signs off the grade's
  two configurations and runs every own check on the routed top.
- The tile's port budgets are derived again from the grade's routed trial at 833 ps by release 1.2's
  method (`make port-budgets`), with a 23 ps margin from the tile clock pins' spread.
- Pin files hold every pin of both levels (`flow/pins/`), and an own check fails on a moved pin.
- The top's clock stage delays each tile's clock pin until the tile's flops meet the top's registers
  on the mean, which brings the flat skew to 71.0 ps and holds the `scan_en` hold in flat timing.
- A stage after detailed routing mends the last hold misses on extracted wires at both levels.
- Spare cells reach every point of each core, the top's south-west corner with its nearest cluster
  used up included.
- New reports: failing paths by class (`make path-classes`), leakage by threshold voltage and unit
  (`make vt-plan`), and a crosstalk estimate from the extracted coupling (`make crosstalk`).

The run record of release 1.5 (`runs/release_1_5.rst`) has the failing classes at 833 ps before and
after, each fix with its cause and round, the clock root trials, the threshold plan, cells and area by
kind, hold buffers by class, the clock trees, power, IR, crosstalk and what limits each level.

### Release 1.5 targets

Figures from run F15 on commit b225189 unless the row names another run. Timing is at SS 0.63 V 100 C
with 5% OCV, and hold also at FF. Sign-off figures are the `signoff` command's, the others the
project's own checks. Figures marked (estimate) rest on the SRAM's typical-only views.

| Target | Limit | Release 1.4.1 (F13, 909 ps) | Release 1.5 (F15, 833 ps) | Source |
|---|---|---|---|---|
| Compute clock, setup at SS | 1.2 GHz (833 ps) | tile +42.6 ps, ECO top +78.1 ps, flat +35.0 ps at 909 ps | tile +30.0 ps, top +38.7 ps, flat +24.2 ps | sign-off; `scripts/flat_check.py` |
| Fabric clock, setup at SS | 600 MHz | flat +411.4 ps | flat +553.9 ps | flat check |
| Hold at SS and FF, both modes | no violation | tile +5.4 ps, top +4.2 ps, flat +0.9 ps | tile +4.8 ps (FF), top +0.6 ps (SS), flat +6.5 ps (SS) and +7.6 ps (FF) | sign-off; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 403.7 to 471.5 ps | 404.3 to 475.3 ps | flat check |
| Clock skew | at most 100 ps | 67.8 ps | 71.0 ps | flat check |
| SLVT share of cells | at most 28% | 3.2% | 4.6% (7,335 of 158,995) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% | 97.4% (38,025 of 39,045) | `scripts/gated_share.py` |
| Idle power at SS | at most 15% of full load | 11.2% | 11.5% (6.310 of 54.691 mW) | `make power-ratio` |
| Partial-load power at SS | at most 45% of full load | 42.8% | 44.0% (24.058 of 54.691 mW) | `make power-ratio` |
| Idle and partial load at TT | | 9.3%, 41.5% | 9.4%, 42.6% (67.601 mW full) | `make power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.32% | 0.42% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.09% | 1.11% | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 | 1.000 | 1.000 where the port does not bound it | bench |
| Odd blocks (`ring_rate_odd13` to `odd31`) | at the port's bound less 1% at 833 ps | 1.000 each (909 ps) | 0.9308, 0.9394, 0.9542, 0.9685 (goals 0.919 to 0.959) | bench |
| `consume_rate`, `hop_latency`, `lane_rate` | at least 1.0, at most 4, at least 1.0 | 1.0, 3, 1.0 | 1.0, 3, 1.0 | bench |
| Bench and gate-level runs | every run | 12 and 24 pass | 12 runs and 24 gate-level items pass at 833 ps | sign-off |
| Coverage, lines and branches | at least 90% | tile 100%, 98.6%; top 99.097%, 97.609% | tile 100%, 98.62%; top 99.097%, 97.609% | sign-off |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30, 19 of 20; top 29 of 30, 19 of 20 | the same | sign-off |
| Tile outline and utilization | 75.6 um square, 58 +- 3% | 61.0% placed | 61.0% placed, 62.1% routed | `scripts/check_floorplan.py`, sign-off |
| Top die | at most 72,219 um2 | 72,111.5 um2 | 72,111.5 um2 | sign-off |
| Cells, tile and top's own (spares included) | | 18,745, 6,925 | 18,966, 7,267 | `make cell-breakdown` |
| Top pins at release 1.4's places, tile pins at release 1.3's | every pin | | 262 and 157 pins in place | `scripts/check_pins.py` |
| Spare cells, every kind within 50 um | every point | 69.5 to 74.5 um in the top's south-west corner after the change | tile 28.8 um, top 45.7 um, corner 45.0 um with its nearest cluster used up | `make spares-tile spares-top` |
| Scan shift, four-state reset, crossing bounds | pass | pass | pass | own checks |
| Hand-off views and intake check | pass, broken copies fail | pass, 8 of 8 | pass, 8 of 8 (on F15's build) | `make handoff handoff-check handoff-check-cases` |
| CI with four threads | | 17 min 38 s (45a3323) | 19 min 51 s (12177d0, beside a whole sign-off run) | `.ci/run` |

## Release 1.4.2

Release 1.4.2 changes no layout. It prepares the block for a 1.2 GHz compute grade (833 ps), whose
fabric clock, ports and other requirements are unchanged and whose testbench is locked before it is
laid out.

- The release 1.4 change is folded into `rtl/`, `model/`, `tb/` and `tests/cases`. The routed levels
  are still release 1.3's, built from a copy that `make base-src` writes: the RTL and model patches
  under `eco/` taken out of `rtl/` and `model/` in reverse, and every file held to the sha256 record of
  release 1.3 (`eco/release_1_3.sha256`, written by `make base-record` from commit b5b4576).
- The testbench and its case generator follow the clock periods of the run. The cases for each pair
  of periods are in `tests/cases/RUN/CORE_FAB/` (`909_1667` and `833_1667`), and the bench opens those
  of its `+period_ns=` and `+fab_period_ns=` or fails. The 909 ps cases are release 1.4.1's byte for
  byte. At 833 ps the port bounds every block length, and every run passes on the RTL.
- The constraints write the `clk_core` crossing bounds and the core reset bound from the compute
  period in both modes, and `make ci-crossing-bounds` fails when one of them differs from it.
- The power ratios are judged at SS 0.63 V 100 C, the targets' corner, as well as at TT.

The run record of release 1.4.2 (`runs/release_1_4_2.rst`) has the fold's comparisons, the bench's
clock figures before and after, the figures at 833 ps, the crossing-bound check, the power at both
corners and run F13.

### Release 1.4.2 targets

Figures from run F13 on commit 45a3323, against release 1.4.1's run F11.

| Target | Release 1.4.1 (F11) | Release 1.4.2 (F13) |
|---|---|---|
| Sign-off at the tile and at the changed top | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| Final DEF, netlist, SPEF and `paths.rpt` of both levels and of the changed top | | byte for byte F11's |
| `rtl/` and `model/` against release 1.4.1's patched copy | patches in `eco/` | folded, equal file for file; release 1.3 derived and equal to its record (27 files) |
| Bench cases at 909 ps against release 1.4.1's | | 18 of 18 byte for byte |
| Bench runs and gate-level runs at 909 ps | 12 and 24 pass | 12 and 24 pass, the same figures |
| Bench runs and the `EGR_FULL` cases at 833 ps on the RTL | `forward` fails (odd windows, `ring_rate` 0.9293) | 18 of 18 pass, every port-bound window above its minimum |
| Wrong versions of the change (`make ci-eco-bench-bad`) | each of five fails a case | the same, on the folded sources |
| `clk_core` crossing bounds and the core reset bound | written as 909 | from the compute period in both modes, held to it by `make ci-crossing-bounds` |
| Idle and partial load at TT | 9.3%, 41.5% | 9.3%, 41.5% |
| Idle and partial load at SS 0.63 V 100 C (at most 15% and 45%) | not judged | 11.2%, 42.8% |
| Coverage of the top, mutants of the top | 99.097%, 97.609%; 29 of 30, 19 of 20 | the same |
| Flat `clk_core` setup and hold at SS, insertion delay, skew | +35.0 ps, +0.9 ps, 403.7 to 471.5 ps, 67.8 ps | the same |
| CI with four threads | 17 min 32 s (4ca807e) | 17 min 38 s (45a3323) |

## Release 1.4.1

Release 1.4.1 adds the bench cases of `IRQ_STATUS` and `IRQ_ENABLE` bit 5 `EGR_FULL` that release 1.4
(commit 10ddbcb) left open. The cases found no fault, so the RTL, the spare patch and the layout are
release 1.4's, and run F11's layouts are byte for byte those of a build of release 1.4 (run F9a). The
integration guide is unchanged.

- The cases were in the bench patch, `eco/bench.patch` (folded into the bench in release 1.4.2), written from the interface specification's
  table of when `EGR_FULL` is first seen, its collision list and its reset table. They check the set
  cycle with the fourth region going last in two orders, a clear while the four regions stay owned and
  one after a region returns, `IRQ_ENABLE` bit 5 both ways, the bit over a core reset and a fabric
  reset, and `DROP` setting in the same cycle as `EGR_FULL`. Their steps run inside the `ownership`,
  `reset_core` and `reset_fab` runs, so sign-off keeps its twelve runs. Clearing writes are aimed at
  the cycles around the set, and a monitor compares `reg_irq` in every `clk_fab` cycle of every run
  with what the specification and the ports fix.
- Each case fails on the release 1.3 RTL, and `make ci-eco-bench-bad` (in CI) runs them on five wrong
  versions of the change kept in `tests/cases` (flag set a cycle late, a clear that wins over a set,
  enable bit 5 ignored, the core-reset mask left out, a fabric reset that keeps the flag), each of
  which fails a case.
- The flat `clk_fab` setup drop from release 1.3 to 1.4 is traced to the spare patch's load on one
  write-data register and its added read-multiplexer stage, within every bound. The change's own paths
  were given as at least +561 ps in release 1.4; they are +411.4 ps (`clk_fab`) and +299.0 ps (the
  `clk_core` to `clk_fab` crossing into `reg_rdata[5]`).
- The clock root fix is a flow script, off (`make clock-root-trial` runs it on a copy of the placed
  top), and `scripts/cell_breakdown.py` and `scripts/power_causes.py` count a spare in use as the logic
  it now is.

The run record of release 1.4.1 (`runs/release_1_4_1.rst`) has the cases, the wrong versions with the
case that fails each, runs F10 and F11 and what stays open.

### Release 1.4.1 targets

Figures from run F11 on commit 4ca807e, against release 1.4's run F9.

| Target | Release 1.4 (F9) | Release 1.4.1 (F11) |
|---|---|---|
| Sign-off at the tile and at the changed top | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| Bench runs and gate-level runs | 12 and 24 pass | 12 and 24 pass, with the `EGR_FULL` steps |
| New cases on the release 1.3 RTL | | all five fail |
| Wrong versions of the change (`make ci-eco-bench-bad`) | | each of five fails a case |
| Coverage of the top, lines and branches | 98.827%, 97.391% | 99.097% (1,098 of 1,108), 97.609% (449 of 460) |
| Mutants of the top, all and control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Tile's coverage and mutants | 100%, 98.62%; 30 of 30, 19 of 20 | unchanged |
| `frozen`: cells added, removed, moved, resized | 0, 0, 0, 0; 44 nets rerouted | 0, 0, 0, 0; 44 nets rerouted |
| Flat `clk_core` setup at SS, at least +15 ps | +35.0 ps | +35.0 ps |
| Flat hold, both clocks, SS and FF, not below 0 | +0.9 ps (`clk_core`, SS), `clk_fab` +6.7 ps at FF | the same |
| Insertion delay at most 595 ps, skew at most 100 ps | 403.7 to 471.5 ps, 67.8 ps | the same |
| Idle and partial load, gated flops, SLVT share | 9.3%, 41.5%, 97.39%, 3.17% | the same |
| Scan shift, four-state, floorplan | pass | pass |
| Hand-off check on a clean commit, broken copies | pass, 8 of 8 fail | pass on 4ca807e, 8 of 8 fail |
| Top's LEF and pins against release 1.3's | byte for byte | byte for byte |
| Unused spare logic cells on the changed top | 351 counted (17 in use among them) | 334, from both scripts |

## Release 1.4

Release 1.4 adds one interrupt to release 1.3 (commit b5b4576) as a metal-only change of the routed top.
`IRQ_STATUS` bit 5 `EGR_FULL` is set in every `clk_fab` cycle in which the fabric owns all four egress
regions (`EGR_STATUS` reads 0xF), is cleared by writing one, and a set in the cycle of a clearing write
wins. `IRQ_ENABLE` bit 5 enables it onto `reg_irq`. The interface specification (Top registers) gives
the cycle in which each observation first sees the bit. Releases 1.2, 1.1 and 1.0 are commits 0f28d6d,
0649ec0 and ea19767.

The base layers, the pins, the outline and the tile are release 1.3's. The change was made in this order:

- The RTL change is a patch, `eco/rtl.patch`, with the reference model's in `eco/model.patch` and the
  bench's in `eco/bench.patch`. In release 1.4 `rtl/` stayed release 1.3's, so that release 1.3 built from
  the tree as well as from its commit (release 1.4.2 folds the patches into the sources and derives
  release 1.3 from them). `make eco-src` applied the patches to a copy, and `make eco-synth` synthesizes
  it as the sign-off's `files.synth`.
- The netlist change, `eco/spares.txt`, rewires 17 of the top's spare cells (12 of cluster 0, 5 of
  cluster 17) and takes their inputs off the tie nets. The flag and enable bit 5 are the two clusters'
  SDFHx1 flops, and `reg_irq` moves to a free-running `clk_fab` leaf, since the register group's clock
  gate stays closed while the regions are full. The flag joins scan chain 17 (639 to 641 flops).
- `make eco-rewire` applies the netlist change with every driver checked, and `make eco-route` routes
  only the 44 nets that the change touches, with every other net held as fixed wiring, and splices their
  wires into the routed top, failing if any other net differs. No cell is added, removed, moved or
  resized, and M8, M9 and the power grid are unchanged.
- The sign-off's `frozen` check judges the changed layout against the routed release 1.3 top, so the
  `tool:` row that release 1.3 kept for it is closed.

The tile's GDS, LEF, netlist and timing views are release 1.3's byte for byte, and so are the changed
top's LEF and pin places. The record of run F9, with the spares used, the nets rerouted by layer, the
change's own paths, the rounds and what stays open, is `runs/release_1_4.rst`. What changed for you
as integrator is in `doc/integration.rst`.

### Release 1.4 targets

Figures are those of run F9, whose sign-off ran on commit 98d859d (the layouts built on 5336c9e with the
same layout inputs), against release 1.3's run F8 (commit 8c61688).

| Target | Release 1.3 (F8) | Release 1.4 (F9) |
|---|---|---|
| Sign-off at the tile and at the changed top | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| `frozen`: cells added, removed, moved, resized | not judged (`tool:` row) | 0, 0, 0, 0; 44 nets rerouted, all the change's |
| Flat `clk_core` setup at SS, at least +15 ps | +35.0 ps | +35.0 ps |
| Flat hold, both clocks, SS and FF, not below 0 | +0.5 ps (`clk_core`, SS) | +0.9 ps (`clk_core`, SS), `clk_fab` +6.7 ps at FF |
| Flat `clk_fab` setup at SS | +447.2 ps | +411.4 ps |
| The change's own paths | none | setup +411.4 ps at SS in `clk_fab` and +299.0 ps on the `clk_core` crossing into `reg_rdata[5]`, hold at least +27.1 ps at FF (`build/firebrat_eco/paths.rpt`; the +561 ps given first was a scan enable, corrected in release 1.4.1) |
| Insertion delay at most 595 ps, skew at most 100 ps | 403.7 to 470.8 ps, 67.1 ps | 403.7 to 471.5 ps, 67.8 ps |
| Idle and partial load against full load | 9.3%, 41.5% | 9.3%, 41.5% |
| Gated flops, SLVT share | 97.4%, 3.2% | 97.39% (38,025 of 39,045), 3.17% |
| Scan shift, four-state, floorplan | pass | pass, 18 chains, floorplan 43 of 43 |
| Top's LEF and pin places against release 1.3's | | byte for byte equal (`make handoff-frame`) |
| Hand-off views (`make handoff-check`), broken copies | pass, 8 of 8 fail | pass, 8 of 8 fail; the manifest names commit 98d859d |
| Spare cells left (`make spares-top`) | 351, largest distance 47.6 um | 334, 47.6 um over any kind; nine kinds beyond 50 um (69.5 and 74.5 um) |
| Bench runs, coverage and mutants of the top | 12 of 12; 98.819% and 97.37%; 29 of 30 and 19 of 20 | 12 of 12; 98.827% and 97.391%; 29 of 30 and 19 of 20 |

## Release 1.3

Release 1.3 recovers power and area on release 1.2 (commit 0f28d6d). The function, the ports, the
outlines and the testbench are those of release 1.2, and the bench files are byte for byte its own.
Release 1.1 is commit 0649ec0 and release 1.0 commit ea19767. What burned power or took cells for no
work was found and removed at its cause:

- The tile's clock tree builds leaves of up to 64 registers within a 100 um span, so that each clock
  gate's word hangs on one leaf. The tree builder's own span had split wide words into small leaves as
  the placement moved. Tree buffers: 335 to 206.
- Hold repair at both levels buffers only the ends under its margin. The router had padded ends that
  already met it, which made most of the tile's flop-to-flop hold buffers and the top's configuration
  and tile-link ones. The clock-tree stage's hold repair may use the library's delay cells, with the
  port buffers kept. Hold buffers of the whole array: 3,597 to 688.
- Every tile output drives through a buffer of its own, a BUFx6f only on the read data and busy bit,
  which run to the bridge, and a BUFx4 on the links, the credit and the scan outputs.
- A forwarding tile's sequencer keeps its step clock closed, and the link FIFO no longer clocks two
  registers that repeat others. A forwarding tile draws 1.319 mW at partial load, against 1.654 mW.
- Partial-load power fell from 44.3% to 41.5% of full load, with both loads lower: 28.797 to 26.208 mW
  at partial load and 64.964 to 63.133 mW at full load. Idle fell from 10.7% to 9.3%.
- The tile has 18,745 cells (19,404) and the top 6,925 of its own (7,571), spare cells included.
- The pins keep their names, sides and layers, but both levels' pins moved along their edges with the
  new placements. The integration guide lists what changed for you against release 1.2.

Release 1.3's figures are those of run F8, recorded with the causes, the rounds, the before-and-after
figures and what stays open in `runs/release_1_3.rst`. The power guide gives the savings by cause.

## Release 1.3 targets and results

Every figure in this table comes from run F8 (commit 8c61688), the build of the release 1.3 levels
that release 1.4 starts from. The metal-only change moves only the figures in the release 1.4 table above. Sign-off figures are the `signoff` command's, the
others the project's own scripts. Timing is at SS 0.63 V 100 C with 5% OCV, power at TT (release 1.4.2
judges the power ratios at SS as well, in its table above). Figures marked
(estimate) rest on the SRAM's typical-only timing and power views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock `clk_core`, setup at SS | 1.1 GHz (909 ps) | tile +42.6 ps, top +79.2 ps, flat across both levels +35.0 ps | sign-off; `scripts/flat_check.py` |
| Fabric clock `clk_fab`, setup at SS | 600 MHz (1,667 ps) | flat +447.2 ps | `scripts/flat_check.py` |
| Hold at FF and SS, both modes | no violation | tile +5.4 ps, top +3.2 ps (both at FF), flat +0.5 ps at SS and +3.1 ps at FF | sign-off; flat check |
| Insertion delay, `clk_core` port to any flop | at most 595 ps | 403.7 to 470.8 ps at SS | flat check |
| Clock skew | at most 100 ps | 67.1 ps (latest less earliest arrival at SS) | flat check |
| SLVT share of cells | at most 28% | 3.2% (4,973 of 156,885) | `scripts/vt_share.py` |
| Flops behind clock gates | at least 90% | 97.4% (38,025 of 39,043, spare flops left out) | `scripts/gated_share.py` |
| Idle power | at most 15% of full load | 9.3% (5.886 of 63.133 mW) | `make power-ratio` |
| Partial-load power | at most 45% of full load | 41.5% (26.208 of 63.133 mW) | `make power-ratio` |
| Static IR drop, tile share | at most 0.5% | 0.32% | sign-off |
| Static IR drop, top share (estimate) | at most 2.5% | 1.09%, with 2 mW counted for each SRAM | sign-off |
| Ring throughput (`ring_rate`) | at least 1.0 sample per cycle | 1.000 with blocks of 128, 2, 41, 13, 15, 21 and 31 samples | bench `forward` |
| Odd blocks (`ring_rate_odd13` to `odd31`) | 1.0 at 13, 15, 21 and 31 samples | 1.000 each; 11 samples 1.000; 9, 7, 5, 3 and 1 samples 0.982, 0.957, 0.915, 0.819 and 0.547, at the port's bound | bench `forward` |
| Consuming tile, scale (`consume_rate`) | at least 1.0 result per cycle | 1.0 | bench `consume` |
| Added latency of a forwarding tile (`hop_latency`) | at most 4 cycles | 3 | bench `forward` |
| Peak lane rate (`lane_rate`) | at least 1.0 real MAC per lane per cycle | 1.0 | bench `workload` |
| Results bit-exact against the model | every run | 12 of 12 runs pass | bench |
| Coverage | 90% of lines and branches | tile 100% and 98.6%, top 98.8% and 97.4% | sign-off |
| Mutants caught | 85% of all, 70% of control | tile 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | sign-off |
| Cells per tile | about 23,000 | 18,745 routed with 255 spare cells, 17,359 at synthesis (`LANES` = 6) | sign-off |
| Top's own cells | about 12,000 | 6,925 routed with 405 spare cells, 4,663 at synthesis | sign-off |
| Tile outline and utilization | square, 58% | 75.600 um square, 61.0% placed, 62% routed | `scripts/check_floorplan.py`, final report |
| Tile channels | at most 10 um | 9.984 um | `scripts/check_floorplan.py` |
| Scan shift through every chain | every chain | 4 tile chains, 18 top chains pass | `tools/scan_shift.sh` |
| No control output unknown after reset | every control output | RTL, synthesized and routed netlists of both levels pass | `tools/four_state.sh` |

Release 1.3 had targets of its own against release 1.2 (run F7, commit e73b486). Run F8 meets them all.

| Release 1.3 target | Release 1.2 (F7) | Release 1.3 (F8) |
|---|---|---|
| Partial load at most 43.0% of full load, partial below 28.797 mW, full not above 64.964 mW | 44.3%, 28.797 and 64.964 mW | 41.5%, 26.208 and 63.133 mW |
| Idle no higher than 10.7% | 10.7% | 9.3% |
| Tile clock tree at most 250 buffers | 335 | 206 |
| Hold buffers of the array down by a fifth, from 3,597 | 3,597 | 688 (51 a tile, 280 at the top) |
| Top's configuration hold buffers at most 30 | 116 | 9 |
| Tile's flop-to-flop hold buffers under 100 | 218 | 24 |
| Cells at either level, spare cells left out, no more than in F7 | tile 19,149, top 7,166 | tile 18,490, top 6,520 |
| Tile setup at SS at least +15 ps | +26.3 ps | +42.6 ps |
| Flat `clk_core` setup at SS at least +15 ps | +22.1 ps | +35.0 ps |

The tile's outline is 75.600 um square (core 73.44 um square) and the top's 397.440 by 181.440 um
(core 395.28 by 179.28 um). The power analysis for a chip power engineer is in `doc/power.rst`, and the
guide for the chip integrator in `doc/integration.rst`.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels of the grade, the
`EGR_PAUSE` test on a reader that stops a word late (which must fail) and the bench at a period without
cases (which must fail), the `EGR_FULL` cases on the release 1.3 RTL and on five wrong versions of the
change (each must fail a case), the crossing-bound check on the constraints and on three bad pairs, the
project's analysis scripts on broken inputs (each of which must fail), the unit benches of the lane, the
tile and the top, the tile's flow through placement with checks of constraint coverage, supplies and
macros, the equivalence check of that netlist against the RTL, `signoff run --early` on the placed tile
and on the top's netlist, the floorplan, pin and scan plan checks, and the reference model's tests. It
took 19 minutes 51 seconds on this machine with four threads, on commit 12177d0, while a whole sign-off
run shared the machine.

`make signoff` builds both levels of the grade to GDS from `rtl/`, runs the sign-off command with
`--record` on `signoff/firebrat_tile_1g2.toml` and then on `signoff/firebrat_1g2.toml`, and runs every
own check: scan shift through every chain, the four-state reset of the RTL and of the synthesized and
routed netlists, the floorplans, the pins against their pin files and the spare cells' reach at both
levels, and at the top the crossing bounds, flat timing in both modes at SS and FF with insertion delay
and skew, the power ratios at TT and SS, and the gated-flop and SLVT shares. Run F15 took 36 minutes
with eight threads.

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-tile gds-tile views-tile` | the tile to GDS, and its routed views for the top |
| `make final-top gds-top` | the top to GDS, with the tile's GDS merged in |
| `make signoff` | both levels of the grade to GDS, the sign-off command on each, and the project's own checks |
| `make flat-timing`, `make power-ratio`, `make ir-floorplan` | the flat timing, power-ratio and floorplan IR checks |
| `make path-classes` | failing setup and hold paths of both levels by class, at placement or with `CLASSES_STAGE=final` on extracted wires |
| `make port-budgets` | the tile's port budgets derived from the routed array at the constraints' period, with the specification's tables |
| `make pin-files PIN_SOURCE=BUILD` | the pin files of both levels written again from a build's final DEFs |
| `make crosstalk` | the crosstalk estimate of the tile and of the array, from the extracted coupling |
| `make vt-plan POWER_STAGE=final` | leakage at SS by threshold voltage and unit, against an earlier build with `VT_BASE=BUILD` |
| `make clock-root-trial` | the top's clock tree built again on a copy of the placed top with every clock gate farther than 100 um from its loads moved onto them (`CLOCK_ROOTS_AT_PORTS=clk_core` moves the root to the port instead) |
| `make power-cells`, `make power-causes POWER_BASE=DIR` | each cell's power in the power runs of a built array, and the change from an earlier build by cause (both with `POWER_STAGE=final`) |
| `make cell-breakdown`, `make repeater-plan` | cells and cell area of both levels by kind, net class and hold link, and the top's repeater plan against its outcome |
| `make ci-eco-bench-bad` | the five `egress_full` cases on `rtl/` (all pass), the release 1.3 RTL (all fail) and each wrong version in `tests/cases/egress_full_*.patch` (each fails one) |
| `make base-src`, `make base-record` | the release 1.3 sources, for the negative runs above: the patches in `eco/` taken out of a copy of `rtl/` and `model/` and held to `eco/release_1_3.sha256`, and that record written from release 1.3's commit |
| `make spares-tile`, `make spares-top` | the spare cells of each level: count, area, leakage and reach, at the top also in its south-west corner with the nearest cluster used up |
| `make handoff`, `make handoff-collect`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, the collection alone from built levels, and the intake check that they agree with each other |
| `make handoff-check-cases` | the intake check on broken views, each of which must fail it |
| `make ci-crossing-bounds` | the `clk_core` crossing bounds of both modes against the compute period, and three bad constraint pairs that must fail |
| `make equivalence-tile`, `make equivalence-top` | proves the placed netlist equal to the RTL |
| `make model`, `make model-bad` | the three protocol models, and the egress model's seeded faults, each of which must fail (needs the `rumur` package, outside CI) |
| `make doc-pictures` | the documents' pictures from the layout pictures (needs ImageMagick) |
| `tools/bench.sh` | the twelve bench runs outside sign-off, or the runs named, `--period NS` for the `clk_core` period (0.833 by default, 0.909 for release 1.4.1's cases), `--four-state` for the four-state simulator |

`build/` may be a link to a folder elsewhere. A stage is redone only when the content of its inputs
changes. The copies of the constraints that the timing views read and the documents' pictures are
the exceptions: they go by file time.

## Earlier releases

Each release builds from its own commit, in a work tree of its own, with `make signoff` there.

| Release | Commit | Last built by |
|---|---|---|
| 1.0 | ea19767 | run F3, on commit cdd6133, which differs only in the release note and the run records |
| 1.1 | 0649ec0 | run F4, on commit cd2ecf1, which differs only in documents and the pictures' make include |
| 1.2 | 0f28d6d | run F7, on commit e73b486, which differs only in documents and run records |
| 1.3 | b5b4576 | run F8, on commit 8c61688, which differs in documents, run records, the pictures and the added `make power-cells` and `make power-causes`, which change no layout |
| 1.4 | 10ddbcb | run F9, on commit 98d859d, which differs only in documents and run records; run F9a on 10ddbcb itself |
| 1.4.1 | 2f298b0 | run F11, on commit 4ca807e, which differs only in documents and run records |
| 1.4.2 | 45a3323 | run F13, on 45a3323 itself; the records follow up to commit 56497a4 |
| 1.5 | this tree | run F15 on commit b225189, and run F16 on commit 12177d0, which differs from this tree only in documents and run records |

    git worktree add ../firebrat-1.2 0f28d6d
    cd ../firebrat-1.2 && make signoff

In release 1.1, `make signoff` also applies the ECO: it builds the release 1.0 levels, writes the patched
sources with `make eco-src`, runs the ECO on the routed 1.0 top (`make eco-gds eco-picture`) and signs off
the tile and both tops, with `make eco-own-checks` among the own checks. `make eco-frozen` then compares
the frozen-layout exceptions of the build with the committed list, and `make handoff` collects the views
of the release 1.1 top. That tree's README describes these steps. Releases 1.4 to 1.4.2 apply the
release 1.4 change to the routed release 1.3 top the same way, and their READMEs describe it.

    git worktree add ../firebrat-1.1 0649ec0
    cd ../firebrat-1.1 && make signoff && make eco-frozen

A clone holds the main branch without tags, so the releases are named here by commit. To name them by
tag in your clone, make the tags yourself:

    git tag v1.0 ea19767
    git tag v1.1 0649ec0
    git tag v1.2 0f28d6d
    git tag v1.3 b5b4576
    git tag v1.4 10ddbcb
    git tag v1.4.1 2f298b0
    git tag v1.4.2 56497a4

Release 1.5 is the commit that holds this README; tag it `v1.5` in your clone the same way.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. Synthesis, layout, simulation and equivalence run on the tools listed in `tools/README.rst`, with
OpenROAD for pictures, KLayout for the GDS, Verilator for the bench, Python 3 with pytest, and the
ASAP7 platform of the OpenROAD flow scripts. CI installs what it needs beyond these.

## Open items

`signoff/pending` lists what is open, with its figure:

- At 833 ps the fabric port carries 2 x 833 / 1667 = 0.9994 samples per `clk_core` cycle, so a stream
  that outlasts the egress regions runs at the port's bound: B L / (L + 1) with odd blocks of L samples
  and B with even ones. The locked bench measures 0.9308, 0.9394, 0.9542 and 0.9685 with odd blocks of
  13, 15, 21 and 31 samples, 0.9237 down to 0.4995 with 11 down to 1, and 0.999 with even blocks of 128
  and 2 (run F15), while the ring itself sustains 1.000 where the port does not bound it. The fabric
  clock is fixed, so no change inside the block can lift it. The grade's configuration holds the odd
  lengths to the bound less 1%.

Known weaknesses, written down and not pending:

- The top's hold at SS in sign-off is +0.6 ps on `scan_en` into the bridge's scan enables, where the
  flow's own timing reads +6.2 ps. The sign-off session's reference register for the `scan_en` budget
  is clocked 62 ps ahead of the bridge's registers with the derates (run record of release 1.5).
- Partial load at SS reads 44.0% of full load against the 45% limit, the tightest power figure.
- The sign-off command's IR check takes the tile's mean power over its whole workload run (6.056 mW at
  TT), and gives 0.42% against the tile's 0.5% share. In the full-load window a tile draws 7.82 to
  8.18 mW at TT, and scaled by that the tile's drop would be about 0.57%. That is arithmetic, not an
  analysis (power guide, Static IR drop of the grade).
- The crosstalk estimate's bound, with every aggressor switching against every victim at once, leaves
  one end of the configuration broadcast at -4.4 ps in F15, where F14's routing of the same netlist had
  36 ends down to -106.7 ps. Nothing in the flow holds the broadcast's coupling, the router's noise
  cures stay off at the top, and the estimate takes no switching window.
- The top's clock root stays 60.8 um west of its port. The routed trial on F14 with the root at the port
  lowered the flat `scan_en` hold at SS from 25.5 to 3.6 ps. It was not made again on F15's tree, whose
  tile clock delay buffers changed the balance.
- The tile's clock tree came out between 175 and 206 ps of mean insertion in the rounds of the respin,
  with placements that differ only slightly, and the top's tree follows it. F15's is 174.6 ps.
- The tile port budgets' margin of 23 ps is the tile clock pins' spread at FF in F14. F15's spread is
  24.3 ps. Flat timing, which times every link with the real tree, passes.
- The crossing-bound check reads bounds given by `-from` and `-to` on ports and clocks. A bound written
  on pins or with `-through` alone would not be seen.
- With 2-sample blocks, while the egress regions fill under a backlog, the port delivered 0.977 samples
  per cycle at 833 ps in a window of 306 cycles, below its bound of 0.9994, because each block end hands
  a region over before it is full. From four full regions the same blocks reach 0.999. No window holds
  the transient (run record of release 1.4.2).
- In a forwarding tile the FIFO entries' data pins still follow the stream (about 80 uW a tile at
  placement in release 1.3); gating them per entry would cost up to 272 cells a tile.
- During a core reset `EGR_STATUS` can read 0xF for a cycle or two. `EGR_FULL` is masked by the core's
  reset flag, so it is not set then, but a read of `EGR_STATUS` still shows it.
- The bench's `reg_irq` monitor leaves some cycles of `ownership`, `reset_core` and `reset_fab`
  undecided, mostly `EGR_FULL` between fills and half returns that no read shows, and its bounds for the
  events of bits 0 to 4 are its own, since the specification gives none. The run record of release
  1.4.1 gives the detail, measured at 909 ps.
- The top's repeaters are measured against their plan by net class in the specification (Repeaters at
  the top), and several classes stay more than a quarter off their plan without being bound by their
  wire.
- The SRAMs' views are typical only, so the SRAMs' power, the top's power and its IR drop are
  estimates. The wires are extracted at one RC corner.
- Three mutants survive the bench, the same as in release 1.4.1: one in the tile's sequencer (90) and
  two in the tile's link output (10 and 95 of the top's draw), with the reasoning that they change no
  port or register value in `runs/closure_signoff.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of releases 1.4 to 1.5: `tile/`, `top/` and `common/` wrappers (clock gate, synchronizers, SRAM) |
| `eco/` | release 1.4's patches of the RTL and model, which `make base-src` takes out to get release 1.3 for the `EGR_FULL` cases' negative runs, and the sha256 record of release 1.3's sources |
| `models/` | the simulation model of the SRAM macro |
| `tb/`, `tests/` | the top-level bench, its generated cases, unit benches and check inputs |
| `model/` | the bit-exact reference model and the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, each level's settings and pin file, and the make includes of the checks |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | the grade's sign-off configurations, the specification's limits of both grades and the pending list |
| `designs/` | the design descriptions of the grade's two levels, which its sign-off configurations name |
| `doc/` | specification, interface specification, design review, integration notes, power analysis |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
