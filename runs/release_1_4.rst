Release 1.4: egress-full interrupt by metal-only ECO, run F9
============================================================

Release 1.4 adds one interrupt to release 1.3 (commit b5b4576, built by run F8 on 8c61688) as a
metal-only change. ``IRQ_STATUS`` bit 5 ``EGR_FULL`` is set in every ``clk_fab`` cycle in which the
fabric owns all four egress regions, is cleared by writing one, and a set in the cycle of a clearing
write wins. ``IRQ_ENABLE`` bit 5 enables it onto ``reg_irq``. The base layers, the pins and the tile
are release 1.3's, and the change is wired from the top's spare cells in metal alone.

Run F9
------

Run F9 is ``make signoff NUM_THREADS=8`` on a clean clone. Its first pass, on commit 5336c9e, built
the release 1.3 tile and top from an empty build folder, then the ECO (``make eco-synth eco-gds
eco-paths eco-picture``), and signed off the tile (PASS) and ``firebrat-eco``, which failed only in the
``ownership`` bench case and the checks that repeat it. That case read ``IRQ_STATUS`` as a full word
after clearing bits 3 to 0, while ``EGR_FULL`` stayed set from the four full regions before it:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 146 s
   ERROR  8646.295 ns: read of 0x008 gives 0x00000020, expected 0x00000000 under mask 0xffffffff

``eco/bench.patch`` (98d859d) changes that one expectation to 0x20 and points the ECO top's bench at
the cases that ``make eco-src`` writes. The second pass, ``make signoff NUM_THREADS=8`` in the same
clone on 98d859d, redid only the stages whose inputs had changed (the patched sources, the sign-off
runs and the own checks). Every layout stage was current, and the ECO top's final DEF, its path report
and its flat timing summaries are byte for byte those of a separate build of the same layout inputs,
from which the document figures labelled F9 were first read. The verdicts of the second pass:

.. code-block:: text

   SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firebrat-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  frozen       12 of 12 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 982 s
   own checks, ECO: all passed
   own checks: all passed

The ``lock`` check is not applicable in the clone, which stands outside the project's folder; it
passed in the build from which the figures were first read. The own checks on the ECO top passed flat
timing, the power ratios, the gated and SLVT shares, scan shift, the four-state check of the patched
RTL and of both netlists, and the floorplan check. The four-state check of the patched RTL had
stopped in a build before F9 (``sync_reset has no port peer_seen``), because it took only
``rtl/top/`` from the patched copy. It now takes the patched common modules too (5336c9e).

On the clean clone after the second pass, with ``runs/signoff.csv`` restored, ``make handoff
handoff-check handoff-check-cases handoff-frame`` passed: the manifest names source commit 98d859d
and says the work tree equals it, the intake check passes, 8 of 8 broken copies fail it, and the top's
LEF (44,271 bytes), DIEAREA and PINS (1,155 lines) equal release 1.3's byte for byte.

The bench patch adds no case of its own for ``EGR_FULL``. The bit is exercised by the release 1.3
cases that fill all four egress regions, and the one changed read checks it as a full word, but
dedicated cases for it (the set cycle of the interface specification's table, a clear while full, a clear after a region returns,
``IRQ_ENABLE`` bit 5 gating ``reg_irq``, the bit after each reset, and bit 5 with bits 0 to 4 in one
cycle) are not in this release. They stay open.

.. figure:: ../doc/pictures/firebrat_eco_spares.png

   The south-west corner of the ECO top (``make eco-spares-picture``), with the spare cells in use in
   clusters 0 and 17, the nets that ``eco/spares.txt`` creates and the cells whose pins it moves.

.. figure:: ../doc/pictures/firebrat_eco_routed.png

   The routed ECO top (``make eco-picture``).

The change
----------

The change is RTL first. ``eco/rtl.patch`` changes the register block and the fabric's reset
synchronizer, and ``eco/model.patch`` the reference model. ``rtl/`` is unchanged, so release 1.3
builds from its commit, and ``make eco-src`` applies the patches to a copy, which ``make eco-synth``
synthesizes as the ECO's ``files.synth`` (4,765 cells, 4,663 in F8's top synthesis). The flag and
``reg_irq`` run on the free-running ``clk_fab``, because the register groups' gate stays closed while
the regions are full. The set is masked by the core's reset flag, taken straight from the fabric's
synchronizer (``sync_reset`` gives out ``peer_seen``, ``reg_block`` takes it as ``core_flag_seen``).

The netlist patch is ``eco/spares.txt``, 68 connections on the routed release 1.3 top. ``make
eco-rewire`` applies it with every net's driver checked, takes 46 pins off the spare tie nets and
moves 5 pins of the start (F9, ``1_rewire.log``):

* ``u_fabric_reset.state[1]$_DFF_P_/SI`` to the flag's output, for the scan chain
* ``u_reg_block.irq_enable[0]$_DFFE_PP_/SI`` to enable bit 5's output, for the scan chain
* ``u_reg_block.reg_irq$_DFF_P_/D`` to the new next state
* ``u_reg_block.reg_irq$_DFF_P_/CLK`` from ``clknet_leaf_7__02612_`` to ``clknet_leaf_10_clk_fab``
* ``u_reg_block.reg_rdata[5]$_DFF_P_/D`` to the read mux that adds bit 5

``make eco-route`` routes only the changed nets, with every other net held as fixed wiring, and splices
their wires into the layout. The splice fails if any other net differs from the start.

Spares used
-----------

The change takes 17 of the top's 351 spare logic cells, 12 of cluster 0's 13 (all but BUFx2) and 5 of
cluster 17's. Both clusters lie in the south strip beside the register block. The distance is the
farthest pin on the cell's nets (F9, ``make spares-eco``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Farthest pin (um)
   * - ``spare_0_NAND2x1_0``, ``spare_0_NAND2x1_1``
     - regions 0 and 1, 2 and 3 owned
     - 54.5, 52.2
   * - ``spare_0_NOR2x1_0``
     - all four owned (``eco_egress_full``)
     - 2.2
   * - ``spare_0_AOI21x1_0``
     - clearing write to bit 5
     - 57.8
   * - ``spare_0_NOR2x1_1``
     - flag kept
     - 14.0
   * - ``spare_0_OAI21x1_0``, ``spare_0_INVx2_0``
     - core out of reset (``eco_core_quiet``)
     - 39.1, 2.6
   * - ``spare_0_AO22x1_0``
     - flag next state
     - 38.9
   * - ``spare_0_SDFHx1_0``
     - flag (``IRQ_STATUS`` bit 5)
     - 20.0
   * - ``spare_17_NOR2x1_0``
     - enable bit 5 next state
     - 57.9
   * - ``spare_17_SDFHx1_0``
     - ``IRQ_ENABLE`` bit 5
     - 60.6
   * - ``spare_0_AOI22x1_0``
     - bit 5 enabled and set
     - 59.5
   * - ``spare_17_AOI21x1_0``, ``spare_17_INVx2_0``
     - ``reg_irq`` next state
     - 59.2, 40.3
   * - ``spare_0_INVx2_1``, ``spare_0_OAI22x1_0``
     - read select of bit 5
     - 31.1, 61.1
   * - ``spare_17_AO22x1_0``
     - ``reg_rdata[5]`` next state
     - 67.0

After the change 334 of 351 spare logic cells are left. Over any kind every core point lies within
47.6 um of a cluster, as in F8, but nine kinds now lie beyond the 50 um reach in the south-west
corner: 74.5 um for AO22, AOI21 and SDFH and 69.5 um for INV, NAND2, NOR2, OAI21, AOI22 and OAI22.
``make spares-top`` fails on it, and it stays a listed miss.

Nets routed again
-----------------

44 nets changed, 7,679 other nets equal the start, and 43 were routed again. ``spare_low_0_1`` lost
all its loads and has one pin left. 21 nets are new (``eco_*``). The router reported 0 violations, and
M8, M9, V7 and V8 are unchanged. The counts are wire segments and vias by layer from the splice (F9,
``2_route_splice.log``), a few of the nets shown:

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - ``clknet_leaf_11_clk_fab``
     - M1 20, M2 49, M3 21, M4 5, M5 6, M6 4, M7 1
     - M1 21, M2 43, M3 49, M4 51, M5 30, M6 3
   * - ``clknet_leaf_10_clk_fab``
     - M1 8, M2 23, M3 16, M4 7, M5 1
     - M1 9, M2 19, M3 19, M4 25, M5 9, M6 1
   * - ``_02654_`` (IRQ_ENABLE write gate)
     - M1 6, M2 13, M3 12, M4 12, M5 3
     - M1 7, M2 16, M3 15, M4 23, M5 18, M6 2
   * - ``eco_irq_enable5_n``
     - new
     - M1 4, M2 17, M3 13, M4 11, M5 12, M6 2
   * - ``eco_read_bit5``
     - new
     - M1 2, M2 6, M3 4, M4 5, M5 6, M6 5, M7 1
   * - ``spare_low_0_0``
     - M1 21, M2 38, M3 10
     - M1 2, M2 4, M3 1

Frozen layout
-------------

``signoff/firebrat_eco.toml`` starts from ``build/firebrat/final.def`` and keeps ports, pins,
pin_order, outline, placement, base_layers and clock_tree, and the layers V7, M8, V8 and M9. Its
``except`` names the two spare flops and ``reg_irq``, which join ``clk_fab`` leaves. The check judged
the changed layout (F9): 12 of 12 items passed, cells added, removed, moved and resized all 0, 44
nets rerouted, and the clock tree's three changes are exactly the excepted ones. The
``firebrat-eco:frozen`` row left the pending list.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top (F8)
     - ECO top (F9)
   * - Setup slack at SS, top alone
     - +79.2 ps
     - +78.1 ps
   * - Hold slack at FF, top alone
     - +3.2 ps
     - +4.2 ps
   * - Flat setup slack, ``clk_core`` and ``clk_fab`` at SS
     - +35.0 ps, +447.2 ps
     - +35.0 ps, +411.4 ps
   * - Flat hold slack at SS and FF, functional mode
     - +0.5 ps, +3.1 ps
     - +0.9 ps, +3.2 ps
   * - Flat hold slack at SS and FF, scan shift
     - +30.8 ps, +5.3 ps
     - +31.0 ps, +6.5 ps
   * - Flat ``clk_core`` insertion and skew at SS
     - 403.7 to 470.8 ps, 67.1 ps
     - 403.7 to 471.5 ps, 67.8 ps
   * - Idle power against full load
     - 9.3% (5.886 of 63.133 mW)
     - 9.3% (5.889 of 63.137 mW)
   * - Partial-load power against full load
     - 41.5% (26.208 of 63.133 mW)
     - 41.5% (26.212 of 63.137 mW)
   * - Flops behind clock gates
     - 97.4%
     - 97.39% (38,025 of 39,045)
   * - SLVT share
     - 3.2%
     - 3.17% (4,973 of 156,885)
   * - Static IR drop, top (an estimate)
     - 1.09%
     - 1.09%
   * - Wire length, top
     - 174,520 um
     - 175,271 um
   * - Cells placed, top
     - 6,925
     - 6,925
   * - Scan chain 17
     - 639 flops
     - 641 flops
   * - Bench, gate-level runs, coverage and mutants of the top
     - 12 runs pass, 98.819% and 97.37%, 29 of 30 and 19 of 20
     - 12 runs pass, 24 of 24 gate-level, 98.827% (1,095 of 1,108) and 97.391% (448 of 460), 29 of 30 and 19 of 20

The tile's own sign-off is unchanged (F9): setup +42.6 ps at SS, hold +5.4 ps at FF, lines 100%
(541 of 541), branches 98.62%, mutants 30 of 30 and 19 of 20. The flat ``clk_fab`` setup fell by
35.8 ps, because the spare patch loads ``u_reg_block.write_data[5]`` and adds an AO22 stage into
``reg_rdata[5]/D``. The path is traced in the run record of release 1.4.1 (Flat ``clk_fab`` setup from F8
to F9). No hold figure of either clock is under 0 at SS or FF.

The change's paths
------------------

Setup and hold slack at each changed flop input (F9, ``paths.rpt``). Scan enable inputs have no hold
check.

.. list-table::
   :header-rows: 1

   * - Input
     - Setup SS, FF (ps)
     - Hold SS, FF (ps)
   * - ``spare_0_SDFHx1_0/D``
     - 1,004.3, 1,330.5
     - 156.4, 63.9
   * - ``spare_0_SDFHx1_0/SI``
     - 1,451.2, 1,541.1
     - 91.4, 35.1
   * - ``spare_17_SDFHx1_0/D``
     - 1,156.2, 1,401.2
     - 153.0, 53.1
   * - ``spare_17_SDFHx1_0/SI``
     - 803.5, 963.2
     - 132.4, 54.9
   * - ``u_fabric_reset.state[1]/SI``
     - 1,428.5, 1,529.1
     - 104.1, 43.0
   * - ``u_reg_block.irq_enable[0]/SI``
     - 1,371.9, 1,503.4
     - 145.8, 68.9
   * - ``u_reg_block.reg_irq/D``
     - 980.8, 1,312.8
     - 152.3, 69.5
   * - ``u_reg_block.reg_irq/SI``
     - 1,385.7, 1,506.1
     - 76.8, 27.1
   * - ``u_reg_block.reg_rdata[5]/D``
     - 299.0, 617.6
     - 204.3, 85.6

.. list-table:: Clock of the changed flops at SS (F9, ``paths.rpt``), register block's 170 flops at a mean of 366.7 ps
   :header-rows: 1

   * - Flop
     - Leaf
     - Gate
     - Arrival (ps)
   * - ``spare_0_SDFHx1_0`` (flag)
     - ``clknet_leaf_11_clk_fab``
     - none, free-running
     - 373.4
   * - ``spare_17_SDFHx1_0`` (enable bit 5)
     - ``_02654_``
     - ``clockgate$_3``, the ``IRQ_ENABLE`` write gate
     - 360.5
   * - ``u_reg_block.reg_irq``
     - ``clknet_leaf_10_clk_fab``
     - none, free-running
     - 373.7

Scan chains
-----------

Both new flops are on chain 17, which a metal-only change can reach because its scan inputs were
spare pins tied low. The flag sits between ``u_fabric_reset.state[0]`` and ``state[1]``, and enable
bit 5 ahead of ``irq_enable[0]``. Chain 17 grew from 639 to 641 flops, and all 18 chains shift with 0
mismatches (F9). 161 spare flops with tied clocks stay off the chains.

Rounds
------

E1 (commit ec09be2) set the flag whenever ``EGR_STATUS`` read 0xF, with 15 spares and 40 nets routed
again. Frozen, equiv and rtl passed, but the release 1.3 bench's core-reset case set the flag: a core
reset returns the request toggles to idle, and ``EGR_STATUS`` can read 0xF for a cycle or two before
the fabric's registered view of the reset rises. The lesson was that a flag built from a status word
inherits that word's transients.

E2 (commit daa2667) masks the set with the core's reset flag straight from the fabric's synchronizer,
through cluster 0's OAI21 and inverter into the flag's AO22, and moves ``reg_irq``'s next state to
cluster 17's AOI21 and inverter: 17 spares and 44 nets. Equiv, rtl, frozen and crossings passed. The
splice had written the supply pins first, so the ECO top's LEF missed release 1.3's byte for byte
(``make handoff-frame``). It now writes them after the signal pins, as the start's database holds
them, and the LEF and the final DEF's PINS equal release 1.3's. E2's patch is the release's.

The build of F9 found that ``make signoff`` from an empty build did not synthesize the ECO's patched
top, so its ``files.synth`` was missing. ``make signoff`` now runs that synthesis before the ECO layout.

Clock root trace
----------------

In F8 the top's tree builder put the ``clk_core`` root buffer 62 um west of the port (F7: 22 um east),
which made the top's registers later at SS (mean 441.5 ps) and left the thinnest hold of the array,
``scan_en`` into ``u_cfg_bridge.core_kind`` at +0.5 ps flat at SS. Reading F8's clock-tree stage shows
the cause. The 32 ``u_cfg_bridge.read_data`` registers behind one read clock gate were spread by
placement from x 36 to 395 um, and the builder placed the root at the start of the branch that serves
that gate's loads.

A trial on a copy of F8's placed top moved every clock gate more than 100 um from the median of its
loads to that median before the tree was built, and the root came back to about 20 um east of the port.
That trial used a scratch script whose logs are gone, and its other figures (a mean arrival of
418.3 ps, a lower ``scan_en`` hold) did not reproduce. The script is now in the flow, off, and its run
on the release 1.3 placed top is recorded in the run record of release 1.4.1 (Clock root trial). A
metal-only change cannot move cells, so release 1.4 keeps F8's tree. A respin should place each clock
gate at its loads, or keep ``u_cfg_bridge.read_data`` together, before clock-tree synthesis.

What stays open
---------------

* The spare reach by kind, nine kinds beyond 50 um in the south-west corner (pending list). Metal
  cannot add a cluster.
* ``EGR_STATUS`` reads 0xF for a cycle or two during a core reset, a release 1.3 behaviour that stays.
  The flag masks it.
* The clock root fix above is not taken.
* ``scripts/power_causes.py`` and ``scripts/cell_breakdown.py`` still count the 17 spares in use as
  spares, so their spare figures for the ECO top overstate the unused spares by those cells. Mended in
  release 1.4.1.
* The open items that release 1.3 carries (run record of release 1.3).
* Dedicated bench cases of ``EGR_FULL`` are not written (see Run F9). The new RTL lines
  and branches are reached by the existing cases: ``uncovered.txt`` of F9 lists no line of the change.
  Release 1.4.1 adds them (run record of release 1.4.1).
