Release 1.5.1: the 1.2 GHz grade judged at its worst case, run F18
==================================================================

Release 1.5.1 respins both levels of the 1.2 GHz grade (``clk_core`` at 833 ps) with five fixes that a
production block needs before hand-off: static IR judged at full load, the flow's timing read as
sign-off reads it, a routing rule on the coupled net classes, tile port budgets derived again with a
margin rule, and a short README. Function, RTL, the locked bench, the outlines, the pins, the macro
places and the spare plan are release 1.5's (``git diff b225189 HEAD -- rtl/ tb/ flow/pins/`` is
empty). Run F18, ``make signoff NUM_THREADS=8`` on a clean clone of commit 0432ac6 with an empty build
folder, is the release run; its figures are in `Sign-off`_.

Rounds
------

Each round is named by its tile. Round H1 is the tile of the release flow with release 1.5's port
budgets (the flow changes of commits a9f6b10 to e4e13cd change nothing before the tile's clock tree,
so its synthesis and placement are run F15's). Its top was built five times, once for each step of the
routing rule. Round H1c's routed array gave the new port budgets. Run F18 is the tile with those
budgets and the release flow, and so the round after H1.

.. list-table:: Rounds of release 1.5.1
   :header-rows: 1

   * - Round
     - Change
     - Top result
   * - H1a
     - release flow, coupling rule given after global route
     - routed; 266 nets gave up the rule's spacing (20,614 um as taper); FF hold bound -0.84 ps
   * - H1b
     - rule on the trunks from the start, M6 holds back 8%, SRAM address hold goal 13 ps
     - routed; 14 nets taper near pins (14.3 um); SS setup bound -17.94 ps (bridge read mux)
   * - H1c
     - read mux of the bridge spaced
     - routed; SS setup bound -11.47 ps (compute reset into the ingress feeder); port budgets derived
   * - H1d
     - compute reset's buffer trees spaced
     - stopped: one gcell edge over after the repairs were routed again
   * - H1e
     - global route holds back 10% (commit 865e700's flow, release 1.5 budgets)
     - see `Round before the release`_
   * - F17
     - port budgets of H1c (margin 45 ps), commit 865e700
     - stopped after the tile's sign-off failed ``sdc``: the shift constraints kept the stream's load of 27.1 fF
   * - F18
     - port budgets of H1c (margin 45 ps)
     - release run

Static IR at full load
----------------------

**Case.** Release 1.5 took power, and so static IR, from the whole workload run's mean at TT (tile
6.056 mW, 0.419%; top 68.72 mW, 1.110%; run F15). A tile draws 7.8 to 8.2 mW at TT in the window in
which all eight tiles compute, so the whole-run mean understates the drop.

**Fix.** Both grade sign-off configurations take power from the locked bench's full-load window, the
workload run between ``workload_from_ns`` and ``workload_to_ns`` (4160.4 to 4523.8 ns), at SS 0.63 V
100 C (commit e6699eb). That is the window in which all eight tiles compute: the workload case loads
every tile's kernel before it, starts all eight, and the bench measures the lane rate inside it. TT
figures of the same window come from copies of the two configurations with ``corner = "TT"``, each run
with ``--only power,ir`` into its own folder.

.. list-table:: Static IR in the full-load window (drop as a share of the supply)
   :header-rows: 1

   * - Build, level, corner
     - Power
     - Worst drop
     - Worst point
   * - F15 tile, SS
     - 6.330 mW
     - VSS 0.459% (2.89 mV), VDD 0.317%
     - ``clkbuf_leaf_3_clk_core`` (36.18, 57.24)
   * - F15 tile, TT
     - 7.817 mW
     - 0.469%
     - same
   * - F15 top, SS (estimate)
     - 72.59 mW
     - VDD 1.414% (8.91 mV), VSS 1.221%
     - ingress SRAM 0
   * - F15 top, TT (estimate)
     - 85.12 mW
     - 1.167%
     -
   * - H1 tile, SS
     - 6.380 mW
     - VSS 0.398% (2.51 mV), VDD 0.355% (2.24 mV)
     - ``clkbuf_leaf_3_clk_core`` (36.18, 57.24); VDD at ``_23259_`` (36.10, 57.51)
   * - H1 tile, TT
     - 7.886 mW
     - 0.407% (2.85 mV)
     - same
   * - F18 tile, SS
     - 6.452 mW
     - VSS 0.389% (2.45 mV), VDD 0.374% (2.35 mV)
     - ``port_buffer_1401639`` (74.22, 35.64); VDD at ``port_buffer_1251624`` (74.22, 39.15)
   * - F18 top, SS (estimate)
     - 73.60 mW
     - VDD 1.414% (8.91 mV), VSS 1.219% (7.68 mV)
     - ingress SRAM 0 (VDD), egress SRAM 0 (VSS)

The tile's share is 0.5% and the top's 2.5%, so the sum stays within 3% on each rail. The top's figures
rest on the SRAM's typical-only power view and count the tiles at their own power.

**Why the tile's drop grew faster than its power.** 84% of the tile's worst drop lies in the M1 rails,
the V1 cuts and the M2 rails, not in the straps. The worst point sits where three LVT clock buffers (the
gated root ``BUFx16f``, a ``BUFx4`` and the leaf ``BUFx12``) share one 5.4 um VSS rail span between the
M5 straps at x 33.78 and 39.18 um, among the lane 2 accumulators at 2.8 times the tile's mean power
density. The span draws 87 uA, of which the via stack above it carries 51.2 uA against a mean of 4.5 uA.
Release 1.4.1's worst point drew 68.5 uA; the grade's faster clock and the larger clock cells at the
same place take the local current up by more than the tile's total. A what-if on F15's placement with
the M5 strap pitch at 3.6 um took the VSS drop to 0.294% (1.85 mV) and VDD to 0.230%, with no global
route overflow, 5.9% less M5 and 2.1% less M3 and M4 routing resource, the tightest area from 75% to
82% full and setup 4.1 ps lower in the flow. It is not applied: the tile stays within its share with
22% of it in hand at SS.

The timing of the flow against sign-off
----------------------------------------

**Case.** On run F15's database the tile's setup read +16.5 ps in the flow's final session, +30.0 ps
in sign-off and +24.5 ps from the hand-off views read back, and the top's hold at SS +6.2 ps in the
flow against +0.6 ps in sign-off, on ``scan_en`` into ``u_cfg_bridge``.

**Causes**, each traced on F15's databases by reading the same path in both timers:

1. Output budgets counted from the reference register on the wrong side: sign-off counts an output's
   budget from the reference register's arrival on the check's side, with its pessimism removed; the
   flow counted from the clock's mean. Tile ``out_data[18]``: +19.3 ps in the flow, +48.6 ps in
   sign-off (29.3 ps). This is also the likeliest cause of F14's -11.5 ps against +13.2 ps, which was not
   timed again.
2. Extraction: the flow's final stage used the router's own estimate of the routed wires; sign-off
   extracts with the platform's rules and via resistance. 5.5 ps of tile setup, 2.1 ps of FF hold.
3. Order of reading: the flow read the constraints before the loads and parasitics, so budgets that
   count from clock arrival were fixed on the placement's tree. 4.7 ps on the top's ``scan_en`` hold.
4. One reference register for both corners, where sign-off chooses one at each: 1 to 3 ps.
5. Joined inputs: the router's timer timed a gate's joined inputs together, 23.4 ps on a top crossing
   in shift mode at SS.
6. Shift mode was not timed by the flow at all after the tree.
7. The hand-off read-back uses the flow's SPEF and the stock clock gate model in shift mode, so it
   stays up to 4 ps apart (see below); ``scripts/handoff_check.py`` is unchanged.

**Fix** (commits a9f6b10, 3c6fcbb, a88bb1f). The clock, route, fix and final stages read the
constraints again once loads and parasitics are in place, count port budgets from sign-off's
reference register at each corner and outputs from its arrival on the check's side, take the routed
wires from OpenROAD's extractor with the platform's via resistance, time a gate's joined inputs one by
one, list hold misses in both modes, and report each mode and corner alone. An extraction failure
stops the stage.

.. list-table:: Tile, run F18: worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, check, corner
     - Flow final
     - Sign-off
     - Views read back
     - Worst path
   * - func, setup, SS
     - +22.28
     - +22.28
     - +22.3
     - g_lane[0] m1_clear to last_overflow, both
   * - func, hold, SS
     - +23.35
     - +23.79
     - +23.8
     - scan_en to u_config.kernel[375] SE, both
   * - func, setup, FF
     - +135.16
     - +134.12
     - not read back at FF
     - cfg_rdata[24] output, both
   * - func, hold, FF
     - +7.73
     - +7.73
     - not read back at FF
     - u_link_out.slot[422] to g_lane[5] acc[16] SI, both
   * - shift, setup, SS
     - +2450.72
     - +2451.20
     - +2646.2
     - scan_in[3] to u_config.kernel[427] SI, both
   * - shift, hold, SS
     - +35.55
     - +36.01
     - +25.5
     - rst_n to rst_local_n, both
   * - shift, setup, FF
     - +2614.74
     - +2614.30
     - not read back at FF
     - scan_in[3] to u_config.kernel[427] SI, both
   * - shift, hold, FF
     - +7.73
     - +7.73
     - not read back at FF
     - u_link_out.slot[422] to acc[16] SI, both

.. list-table:: Top, run F18: worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, check, corner
     - Flow final
     - Sign-off
     - Views read back
     - Worst path
   * - func, setup, SS
     - +22.72
     - +22.56
     - +24.2
     - scan_en to u_tile_1/scan_en, both
   * - func, hold, SS
     - +13.51
     - +13.66
     - +12.5
     - scan_en to u_egress_packer.region_block_end[218] SE, both
   * - func, setup, FF
     - +283.96
     - +283.92
     - not read back at FF
     - scan_en to u_tile_4/scan_en, both
   * - func, hold, FF
     - +9.14
     - +9.13
     - not read back at FF
     - u_egress_packer.u_link_in.entry[173] to entry[5] SI, both
   * - shift, setup, SS
     - +297.68
     - +297.76
     - +297.8
     - u_tile_6/sts_busy to u_reg_block busy sync, both
   * - shift, hold, SS
     - +20.68
     - +20.74
     - +52.1
     - reg_addr[5] to u_reg_block.address[5], both
   * - shift, setup, FF
     - +531.76
     - +531.82
     - not read back at FF
     - u_tile_6/sts_busy to busy sync, both
   * - shift, hold, FF
     - +9.14
     - +9.13
     - not read back at FF
     - entry[173] to entry[5] SI, both

Flow and sign-off agree within 1.1 ps on every row at both levels, at the same endpoints. The views
read back (``make handoff-check``, which reads each level's netlist, SS SPEF and written SDC in a plain
OpenSTA session at SS only) agree within 2 ps on the tile's functional mode, but differ by up to 1.6 ps
on the top's functional setup, 1.2 ps on its hold, and far more in shift mode (tile setup +2646.2 against
+2451.2 ps and hold +25.5 against +36.0 ps, top hold +52.1 against +20.7 ps). The read-back session
uses the flow's SPEF and the stock clock gate model in shift mode (cause 7); these shift mode
differences were not traced further in this release.

On F15's placements with the fixed flow (a trial build, the tile and top rebuilt
from the clock tree), the tile's SS setup read +28.12 ps in the flow and +28.17 ps in sign-off, FF hold
+4.44 and +4.90 ps; the top's SS hold +21.90 and +21.93 ps, FF hold +5.35 and +5.35 ps.

**scan_en into the bridge.** Its hold budget counts from the reference register at 376.9 ps, while the
bridge register sits behind two clock gates in series 62 ps later, and its scan enable hold is 7.7 ps.
The flow read +6.2 ps there and so fixed nothing; timed as sign-off times it, the clock stage's hold
repair pads it, and it reads at least +13.7 ps at SS (sign-off's worst hold at SS, +13.66 ps, lies elsewhere; at the clock stage +130.8 ps at SS and +64.3 ps at FF into ``u_cfg_bridge.core_kind``) in F18.

.. list-table:: Setup repair and hold cells by kind
   :header-rows: 1

   * - Level
     - Setup repair cells, F15 / F18
     - Hold cells, F15 / F18
     - Fix stage delay cells, F15 / F18
   * - Tile
     - ``rebuffer`` 536 / 684, ``remap`` - / 145
     - 114 / 413
     - 1 / 0
   * - Top
     - ``rebuffer`` 1,029 / 914, ``remap`` - / 24, ``load_slew`` - / 204
     - 243 / 326
     - 0 / 0

The setup repair and hold cells are counted by instance name in the routed netlists (``rebuffer``: setup
repair buffers, ``remap``: setup repair logic changes, ``load_slew``: repair for slew, ``hold``: hold
repair, ``hold_fix``: the fix stage). The F15 figures come from the same count made on F15's build
before it was removed; for the tile the count gives round H1's figures (492 and 132) in the same way,
for the top it was not repeated. F18's tile has more of both because its new budgets are tighter on
both sides (the margin of 45 ps against 23 ps).

Coupling on the configuration broadcast
---------------------------------------

**Case.** F15's crosstalk bound, every data net's coupling counted alike, had one end at -4.35 ps (the
broadcast ``cfg_wdata`` into ``u_tile_4`` ``access_data[18]``, setup at SS), and F14's had 36 ends down to
-106.7 ps, on the same netlist routed otherwise. Classes under +5 ps in F15: the broadcast (-4.35 ps),
the ``scan_en`` trunk into tile 4's readout clock gate enable (+1.99 ps), ``scan_en`` into the bridge
(hold at SS, +1.27 ps) and the egress SRAM read address (hold at FF, +0.68 ps).

**Rule** (flow/routing_rules.tcl, settings in flow/firebrat.tcl). A non-default rule
``coupling_space`` doubles the spacing at the default width, so that each of its wires keeps an empty
track on each side. The flow finds its nets by query: back through repeaters from every tile ``cfg_*``
input pin (the broadcast), from every SRAM ``*addr_in*`` pin (the addresses), forward through
repeaters from the ``scan_en`` port (the scan enable tree), back through logic from the bridge's
``read_data`` registers (the read mux) and forward through repeaters from the compute reset's
``*reset*`` registers (the reset spread). Nets that end on no tile or SRAM pin take the rule before
global route, so that global route charges their tracks; the nets at block pins take it once the repairs
are routed, because global route charges a spaced wire on every layer and the tiles' pin edges have
only part of their tracks (17 to 28 edges over when they took it from the start). The read mux's nets
at the tiles' read data pins keep the default rule; spaced, the detailed router gave up the rule on 369
to 880 nets. SRAM address pins are mended to 13 ps of hold in the fix stage, because their nets run
40 um side by side over the SRAM columns and the rule alone left 7.6 ps of coupling on the ingress SRAM
read address.

Every class came from the estimate of a round: the first four from F15, the read mux from H1b and the
reset spread from H1c, each the class of the worst bound of that round.

**Track cost at global route** (round H1's placement): 6.17% of the tracks without the rule, 7.32% with
the trunks charged at 12% held back, one M6 edge over by a track at the mouth of the channel between
tiles 7 and 6, where tile 7's read data and scan output come down past the trunk. More rip-up
iterations (100) left it over; M6 at 8% held back cleared it. With the reset spread too, an edge at
the same mouth went over after the repairs were routed again, with 3 or with 50 iterations, and all
layers at 10% held back cleared it. F18: 9.20% of the tracks at global route with no overflow, 212,864 um of global routes; 194,341 um of routed wire and 106,607 vias against 175,796 um in F15 (+10.5%); 27 nets (141 um) written as taper beside pins, 0 router violations.

Convergence of the tile's tree and budgets
------------------------------------------

**Trace.** Each build's tile was rebuilt to its clock tree from its own commit (F14 783c3b1, G3
36327ac, G4 e3b2c82, F15 b225189) and every register's clock path walked back to the port on the
placement's estimate at SS.

.. list-table:: Tile tree by build (clock stage, SS)
   :header-rows: 1

   * - Build
     - Mean insertion
     - Range
     - Buffer levels to the registers (registers)
     - Root's children
   * - F14
     - 179.5 ps
     - 171.4 to 191.1 ps
     - 4 (4,292), 5 (375), 6 (6)
     - 16: 11 leaf buffers, 2 clock gates, 3 branch buffers
   * - G3
     - 213.3 ps
     - 188.9 to 226.0 ps
     - 4 (114), 5 (4,553), 6 (6)
     - 6: 2 leaf buffers, 2 branch buffers, 2 clock gates
   * - G4, F15, H1
     - 185.4 ps
     - 178.1 to 199.7 ps
     - 4 (3,976), 5 (691), 6 (6)
     - 15: 9 leaf buffers, 2 clock gates, 4 others
   * - F18
     - 211.1 ps
     - 198.3 to 219.6 ps
     - 4 (114), 5 (4,553), 6 (6)
     - 10: 5 branch buffers, 3 leaf buffers, 2 clock gates

**Cause.** The depth is set at the root net, the net from the tile's clock port to the leaf buffers
that drive the 143 clock gates. In F14 and G4 the root drives 15 or 16 children directly, and most
registers sit four buffers or gates from the port. In G3 the tree builder put one branching level
under the root (two ``clkbuf_1_*`` buffers with 40 children between them), so 97% of the registers sit
one level deeper, 28 ps later. The clock gates are not the cause: their mean place and spread are the
same in G3 and G4 within 0.1 um (G3 and G4 differ only in the spare clusters). The root buffer moved
from (41.6, 30.8) in G4 to (55.7, 33.2) in G3. F15's and H1's tiles have G4's placement and tree.

**Trials** on G3's and G4's placements with the release flow: G3's placement gives 213.2 ps as in G3.
``-distance_between_buffers 100`` and ``-sink_buffer_max_cap_derate 1.0`` change neither tree (212.9 and
185.4 ps). ``BUFx16f`` in the buffer list gives 209.9 ps on G3 and 203.5 ps on G4, deeper trees on
both (five to seven levels). The builder chooses its own levels (``-sink_clustering_levels`` and
``-num_static_layers`` have no effect in this tool), so none of these is in the flow, and the tree's
level choice stays a weakness: the range of the mean over this release's rounds is 185.4 ps (round H1) to 211.1 ps (F18) at the clock stage, 174.3 to 196.1 ps on the routed tile (F18's tile, traced the same way, has G3's extra branching level again after its budgets changed).

**Budgets.** ``make port-budgets`` on round H1c's routed array (SS and FF, both modes) gave the tile
clock pins' spread 41.7 ps at SS and 36.9 ps at FF (F14 22.7 ps, F15 24.3 ps, H1b 35.5 ps). The margin
rule is now 1.2 times the deriving build's spread at FF, rounded up: 45 ps. The build that signs off
must have its own FF spread within it: F18's is 6.6 ps at FF (10.3 ps at SS), from ``make port-budgets PORT_RUN=F18`` on F18's build, inside the 45 ps margin.

**Clock root trial** on F18's placed top and tree: ``make clock-root-trial`` on F18's build (clock stage figures; the trial trees were not routed).
The built root lies 20.2 um east of the port, the top's registers at a mean of 496.5 ps at SS, scan_en
hold +32.5 ps at SS and +17.8 ps at FF. With the far clock gates on their loads the mean falls to
453.4 ps and the scan_en hold at FF to +11.2 ps; with the root at the port the mean is 477.1 ps. The
decision is to keep the built tree: neither trial gains timing that sign-off lacks (F18's top has
+22.6 ps setup and +9.1 ps hold at FF), the gate move thins the scan_en hold, and the routed figures
that would settle it were not made in this release..

Sign-off
--------

Run F18, ``make signoff NUM_THREADS=8`` on a clean clone of commit 0432ac6 with an empty build folder,
took 37 minutes 12 seconds. ``firebrat_tile_1g2``: SIGNOFF PASS, 27 checks passed. ``firebrat_1g2``:
SIGNOFF PASS, 29 checks passed, ``lock`` and ``levels`` among them. Every own check passed except one:

* **Crosstalk bound, flat top at SS: FAIL, -10.51 ps with 25 failing endpoints**, all scan enable pins of
  tile 1's clock gates (worst ``u_tile_1/u_readout.u_gate_r1.u_icg/SE``). The path's nominal slack is
  +13.86 ps; it runs from ``scan_en`` through the top's spaced tree, three hold buffers that the top's
  hold repair put in front of tile 1 (``hold3198`` to ``hold3200``, 113 ps at SS), and the tile's own
  unspaced scan enable tree, whose last stage is an ``INVx1`` at 66 ps slew. The tile's new scan enable
  budget (``-min 27.6``, ``-max 429.6``) leaves the top a narrow window, so hold padding at FF takes the
  setup room at SS. Not fixed in this release: ``make signoff`` ends with this own check failed.
* Crosstalk bound, tile alone: every bound at or above 0 (setup +10.43 ps, hold +15.53 ps at SS and
  +3.32 ps at FF). Flat top at FF: +4.04 ps (hold), at SS hold +12.12 ps.
* Flat timing: SS setup +13.9 ps, fabric +426.0 ps, hold +20.7 ps at SS and +7.7 ps at FF, insertion
  466.9 to 519.6 ps, skew 52.8 ps (F15: 71.0 ps).
* Power ratios at SS 12.4% and 44.8% of 55.109 mW, at TT 10.1% and 43.4% of 67.909 mW; SLVT 5.46%
  (8,730 of 159,952 cells); gated flops 97.39% (38,025 of 39,045); scan shift, four-state, crossing
  bounds, floorplans (tile placed at 60.5%, routed 62.4%), pins (157 and 262) and spares pass.
* Bench and gate-level runs pass at both levels; coverage tile 100% and 98.62%, top 99.097% and 97.609%;
  mutants tile 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20, as in release 1.5.

Hand-off: ``make handoff handoff-check handoff-check-cases`` on F18's clone passes. Pins of both levels
equal their pin files.

Excerpt of the top's sign-off report (F18)::

    SIGNOFF PASS firebrat_tile_1g2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS firebrat_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir drop/VDD | 1.4138 % (at most 2.5), 8.91 mV at g_ingress_sram[0].u_sram.u_macro (9.204, 159.552)
    ir drop/VSS | 0.38921 % (at most 0.5), 2.45 mV at port_buffer_1401639 (74.223, 35.64)   (tile)
    crosstalk: FAIL firebrat flat at SS: setup slow bound -10.51 ps with 25 failing endpoints

Round before the release
------------------------

Round H1e is round H1's tile with commit 865e700's flow at the top (release 1.5's budgets), built in a
work tree of its own. The crosstalk bound of every check was at or above 0 ps at both levels: tile setup
+8.73 ps and hold +13.18 ps at SS and +4.24 ps at FF; flat setup +8.65 ps and hold +29.84 ps at SS and
hold +2.22 ps at FF. Flat timing: setup +27.1 ps, hold +37.0 ps at SS, +6.8 ps at FF, insertion up to
508.9 ps, skew 89.3 ps. Global route: 8.43% of the tracks, no overflow; routed 181,102 um and 102,793
vias; 21 nets (20.3 um) as taper beside pins. The release run F18, with the new tile, does not hold the
bound on every end (above), so the bound holds in one of the two builds.

Layout pictures
---------------

The routed top and tile of run F18 are ``doc/pictures/firebrat_1g2_routed.png`` and
``doc/pictures/firebrat_tile_1g2_routed.png``.

What limits each level
----------------------

- Tile: setup at SS, +22.3 ps on the lane's ``m1_clear`` into ``last_overflow``; hold at FF +7.7 ps; its IR
  drop uses 78% of its share.
- Top: setup at SS on ``scan_en`` into tile 1 (+22.6 ps alone, +13.9 ps flat), the path that the
  crosstalk bound fails; hold at FF +9.1 ps.
- Flat: the scan enable into tile 1's clock gates sets both the flat setup and the crosstalk miss.

What would be tried next
------------------------

- A tile tree whose levels do not follow small placement changes: a fixed first level of clock gate
  groups, or the clock gates placed in rows that the root's leaves reach alike.
- The top tree's growth from the clock stage to the routed top (tile clock pins 20 to 30 ps later once
  routed), which widens the tile clock pin spread and so the budgets' margin.
- The M5 strap pitch of 3.6 um in the tile, if the tile's drop comes nearer its share.
