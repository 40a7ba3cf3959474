Release 1.1: the egress ECO and run F4
=======================================

Release 1.1 changes only the egress of the top. Four regions of 64 words replace the two halves of
128, and the reader streams across region boundaries without a gap, so odd blocks of 13 to 31 samples
leave the array at one sample per ``clk_core`` cycle (specification, Egress). The change is a
functional ECO on the routed release 1.0 top. The frozen RTL and scripts rebuild release 1.0 byte for
byte, the RTL and bench changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, and
``flow/eco.mk`` runs the ECO's stages on the routed 1.0 database. The tile is untouched.

Run F4
------

Run F4 is one ``make signoff NUM_THREADS=8`` call on a clean clone of commit cd2ecf1 with an empty
``build/``. It rebuilt both 1.0 levels to GDS, applied the patches, synthesized the patched top, ran
the ECO from the routed 1.0 top to GDS, ran the sign-off command on the tile, the 1.0 top and the
release 1.1 top with ``--record``, and ran every own check on both tops. It took 87 minutes 31 seconds.

Verdicts::

    SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS firebrat: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS firebrat-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    own checks, release 1.1: all passed
    own checks: all passed

The lock check is not applicable in a clone outside the project's work tree. In the work tree
``signoff run signoff/firebrat_eco.toml --only lock`` passes, and the locked ``firebrat`` limits bind
the ``firebrat-eco`` variant. ``record`` wrote the figures of all three configurations to
``runs/signoff.csv``.

The routed 1.0 DEFs of both levels are byte for byte those of runs F2 and F3. The ECO's synthesized
netlist, patch and stage DEFs are byte for byte those of an earlier build of the same flow in the work
tree, from which the frozen exceptions were generated.

Before and after
----------------

1.0 figures are from run F2 (commit 729c2d5), 1.1 figures from run F4. Timing is the sign-off
command's on the top alone, flat timing the project's own check across both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F2)
     - Release 1.1 (F4)
   * - Setup slack at SS, top alone
     - +70.4 ps
     - +66.7 ps
   * - Hold slack at FF, top alone
     - +8.0 ps
     - +9.1 ps
   * - Flat setup slack, ``clk_core`` at SS
     - +23.4 ps
     - +23.4 ps
   * - Flat hold slack, at FF
     - +9.9 ps
     - +7.7 ps
   * - Flat ``clk_core`` insertion at SS
     - 379.9 to 440.2 ps
     - 380.8 to 458.9 ps
   * - Flat ``clk_core`` skew at SS
     - 60.3 ps
     - 78.1 ps
   * - Idle power against full load
     - 9.5%
     - 9.5%
   * - Partial-load power against full load
     - 43.6%
     - 43.7%
   * - Flops behind clock gates
     - 97.5%
     - 97.4%
   * - SLVT share
     - 3.1%
     - 3.1%
   * - Static IR drop, top share (estimate)
     - 1.09%
     - 1.10%
   * - Top's own cells placed, at synthesis
     - 10,688, 4,548
     - 11,612, 4,676
   * - Odd blocks of 13, 15, 21 and 31 samples
     - 0.976, 0.980, 0.989, 0.994
     - 1.000 each
   * - Odd blocks of 11, 9, 7, 5, 3 and 1 sample
     - 0.971, 0.965, 0.945, 0.910, 0.812, 0.539
     - 1.000, 0.982, 0.957, 0.915, 0.819, 0.547
   * - Mutants caught, all and control (top's draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The 1.0 odd-block figures come from a run of the release 1.1 bench on the release 1.0 RTL, outside the
sign-off. Its windows open on four full regions' worth of backed-up words, so they read lower than
the 0.983 and 0.995 that release 1.0's shorter window gave at 15 and 31 samples.

The ECO's own figures, from the sign-off command's ``frozen`` check against the routed 1.0 top:

.. list-table::
   :header-rows: 1

   * - ``cells_added``
     - ``cells_removed``
     - ``cells_moved``
     - ``cells_resized``
     - ``nets_rerouted``
   * - 2,573
     - 1,649
     - 0
     - 0
     - 5,184

The frozen check passed all seven items (ports, pins, pin order, outline, placement and clock tree
against the routed 1.0 top), with 1,649 placement changes and 669 clock-tree changes allowed by the
generated exceptions.

Of the added cells, 1,499 are the patch's (1,173 gates of the new netlist's cones, 319 registers and
seven clock gates), 25 are the clock buffers that hang the new registers on the 1.0 trees, and the
repair added 1,049 (810 slew and load buffers, 5 wire buffers and 234 hold buffers). The removed cells
are the 291 old egress registers and the 1,358 gates that the patch left without a load. No cell of the 1.0 layout moved or
changed size. The goal of at most 3,500 added cells is an estimate: about 1,500 for the new cones, the new egress
logic at synthesis less what the patch keeps, and as much again for the repair, which had added 1,000
to 1,200 cells in the rounds before it was set.

The ECO stage
-------------

``scripts/eco_patch.py`` compares the routed 1.0 netlist with the netlist of the patched RTL. Registers
match by name and clock gates by the registers they clock, since synthesis numbers its inferred gates
afresh. A register, port or macro pin whose fan-in cone has the same structure in both netlists
(buffers, inverter pairs, sizes and thresholds aside) keeps its 1.0 logic. For every other one the
cone of the new netlist is copied into the database, joined to the 1.0 nets by register, port and
pin names, and the 1.0 gates left without a load are swept. The stages then place the new cells with
every 1.0 cell locked, join the new registers to their gates' 1.0 trees through a BUFx12 for each
group of up to 16, stitch them into the scan chain of their clock, repair slew, setup and hold on new
cells only, route the changed nets incrementally, and finish with the 1.0 finish script.

Rounds
------

The flow was built on a small trial patch of the reader (one register added and one removed, a clock
gate added), then run on the real patch. Each round was judged on the stage logs, the sign-off
command's timing and clock checks, and the layout picture.

* Trial rounds ECO T1 to ECO T3. Copying every register's cone in the two changed modules rebuilt 1,116 sinks and
  left 14 global-route edges over capacity beside the egress SRAMs. Keeping every cone whose structure
  is the same in both netlists cut the rebuilt sinks to 99 and the overflow to none. Hold then missed by
  40.2 ps at SS, because the new gate hung on a leaf eight buffers deep, and repair moved 190 1.0 cells
  by a site or two. New gates now join a tree net beside their sibling gates, and 1.0 cells stay locked
  through repair.
* ECO R1, the release patch. Four nets lost their driver and the scan shift failed (``chain scan_in[16] is
  broken after u_egress_packer.free[1]``), 128 clock pins were over the slew limit (897 ps at
  ``region_block_end[*]/CLK``), hold missed by 312 ps at the clock stage and setup by 78.3 ps. The
  sweep had taken out hold buffers on scan links whose successors the patch moved, and the 1.0 trees
  of ``g_map[0]`` and ``g_map[1]`` had lost all their flops, so the 64 new ones of each gate hung on the
  gate's output. Leaves are now the trees' last nets even when empty, and removed registers keep their
  scan input as a load while the sweep runs.
* ECO R2 and ECO R3. Setup missed by 14.5 ps from ``u_ingress_feeder.g_request_sync[0].stage[0]`` to
  ``u_ingress_feeder.sample_index[9]/SI``, 1,260 ps through twenty 1.0 scan-link buffers where 1.0 had
  640 ps. A run of removed map flops had kept the buffers between them alive in series. The successor of
  each removed register now joins the first live net ahead of its scan input, after the sweep.
* ECO R4 and ECO R5. FF hold missed by 2.67 ps on a held 1.0 scan link, and the incremental global route left
  181 edges over capacity beside the egress SRAMs. A buffer now mends each pin that repair leaves under
  the hold margin, and new and repair cells are legalized with a site of padding (overflow 11 edges).
* ECO R7. The sign-off command's clock check failed::

      fail slew/func/TT: 71.443 ps (at most 60), u_egress_packer.region_block_end[14]$_DFF_P_/CLK; 68 of 1663 pins over

  The new map flops hung straight on empty 1.0 leaves, up to 24 on a leaf and 65 um from its driver.
  Each group of new registers now has a BUFx12 of its own at its centre.
* ECO R9. Clock slew passed, and port skew failed::

      fail port_skew/func/SS/clk_core: 0.066148 ns (at most 0.04545), u_egress_packer.region_block_end[0]$_DFF_P_/CLK at 0.4622, mean 0.396; 78 of 1024 port registers over

  The group buffers sat a level below the 1.0 leaves, so ``clk_core`` reached the new flops up to
  504 ps after its port against a mean of 430 ps. Each group buffer now hangs on the tree net whose
  arrival plus the buffer's measured stage comes nearest the clock's mean arrival (ECO R10), and hold is
  mended once more on the global routes (ECO R11), which closed a 5.7 ps SS miss on a new scan link.
* ECO R11 is the flow of run F4. A spreading loop that moved new cells out of overflowing global-route
  cells (ECO R7 and ECO R8) was taken out again, because it oscillated (9, 10, 32 and 15 edges) and moved cells
  after hold repair.

Pictures
--------

.. image:: ../doc/pictures/release_1_1_eco_routed.png

The routed release 1.1 top. The new egress cells lie in the west column between and beside the egress
SRAMs, where the 1.0 egress logic was.

Hand-off
--------

``make handoff NUM_THREADS=8`` then ran on F4's build. It found every level built, wrote the release
1.1 top's views, one session a corner, and collected the tile and the release 1.1 top into
``build/handoff/`` in 2 minutes 22 seconds. ``make handoff-check`` passed in 2 minutes 41 seconds::

    handoff: PASS

Every port figure of the Liberty views agreed with the routed netlist, timed with its SPEF and the
delivered SDC, within 2.3 ps (tile 2.3 ps at SS and 2.1 ps at FF, top 1.1 ps at SS and 0.7 ps at FF,
against 5 ps allowed). ``make handoff-check-cases`` printed ``cases: 8 of 8 broken inputs failed the
check or the constraints writer``. The delivered SDC files drop the constraints' comments, so the
integration guide gives every timing exception with its reason.

Open and unchecked
------------------

* The incremental global route leaves 2 gcell edges one track over the adjusted capacity beside the
  egress SRAMs ("all have free tracks"). The detailed router ends with no violation, and the sign-off
  routing check passes. The 1.0 route stage stops on any overflow, the ECO's route stage reports it
  and goes on.
* Nineteen clock buffers of the 1.0 trees under the old map gates lost all their sinks and stay placed
  and clocked, driving nothing. They are listed in the frozen exceptions. Removing them would make them
  removed cells instead and save their switching power, a few microwatts.
* The bound that ``EGR_PAUSE`` stops the stream within two words is not checked by a test.
* ``ring_rate_odd11`` reads 1.000 in a 1,000-cycle window. With the bench's clocks, 11-sample blocks
  need 0.03% more words than the port carries, which such a window cannot show.
* The odd-block windows of the bench open on a backed-up ring after four full regions have drained
  without a gap, so a reader slower than the packer would show in them. They were seen to fail on the
  release 1.0 RTL (0.976 at 13 samples, 0.980 at 15, 0.989 at 21, 0.994 at 31).
