Release 1.4.2: sources folded, bench and constraints made ready for a faster compute grade, run F13
================================================================================================

Release 1.4.2 changes no layout. It folds the release 1.4 change into the sources, makes the top
testbench and its cases follow the clock periods of the run, writes the ``clk_core`` crossing bounds
from the compute period under a check of their own, and judges the power ratios at SS 0.63 V 100 C as
well as at TT. The next product of the block is a 1.2 GHz compute grade (833 ps), with the fabric
clock, the ports and every other requirement unchanged, and its testbench will be locked before it is
laid out. Run F13, ``make signoff NUM_THREADS=8`` on a clean clone of commit 45a3323 with an empty build
folder, gave SIGNOFF PASS at ``firebrat_tile`` and ``firebrat-eco`` in 29 minutes 55 seconds, and its layouts are
run F11's byte for byte. Run F12 on commit 5017ee2 (the fold and the constraints, before the bench and
power changes) did the same in 31 minutes 7 seconds.

Fold
----

``eco/rtl.patch``, ``eco/model.patch`` and the bench patch were applied to ``rtl/``, ``model/``,
``tb/`` and ``tests/cases`` (commit cca2e6f), and the cases were written again by the folded
generator. Before the fold, ``make eco-src`` on commit 2f298b0 wrote the patched copy that the release
1.4.1 sign-off read, and the tree after the fold was compared with it:

.. list-table::
   :header-rows: 1

   * - Folder
     - Against the patched copy of 2f298b0
   * - ``rtl/``, ``model/``, ``models/``
     - equal, file for file (``diff -r``)
   * - ``tests/cases``
     - equal, the five ``egress_full_*`` cases included
   * - ``tb/``
     - ``firebrat_tb.f`` equal. ``firebrat_tb.sv`` differs in one line, the cases' path
       (``tests/cases/`` in place of ``build/eco/src/tests/cases/``)

The comparison is that of commit cca2e6f. The later commits of this release change ``tb/`` and move
the cases into a folder for each pair of clock periods (next section), and ``rtl/`` and ``model/`` stay
as they are.

The bench patch is gone, since the bench is now the tree's own. The RTL and model patches stay under
``eco/`` as the means to get back to the base. ``make base-src`` copies ``rtl/`` and ``model/`` under
``build/base/src``, takes the two patches out in reverse without fuzz and compares all 27 files with
``eco/release_1_3.sha256``, which ``make base-record`` writes from release 1.3's commit b5b4576 with
``git archive``. ``designs/firebrat.json`` names the copy, so the release 1.3 top is synthesized from
it, and ``designs/firebrat_eco.json`` names the tree. Both synthesized tops came out byte for byte
equal to run F11's. ``make ci-bad-inputs`` holds the copy to a record that gives ``reg_block.sv`` its
release 1.4 hash, and the target fails on it as it must:

.. code-block:: text

   base: taking out eco/rtl.patch
   base: taking out eco/model.patch
   27c27
   < 3789113f67c85170d80b43cf851611c80bdd623a78c84d7d2786dfc4b5184618  rtl/top/reg_block.sv
   ---
   > a30e191132605ebb7f09061b3d66d8a27195331eee9778f47f37a96b5fb5d46c  rtl/top/reg_block.sv
   base: the copy differs from tests/cases/base_record_changed.sha256

The five wrong versions of the change now apply to the folded ``rtl/``, and ``make ci-eco-bench-bad``
takes the release 1.3 RTL from the base copy. On commit 45a3323 the released change passed all five
cases, the release 1.3 RTL failed all five and every wrong version failed its case (221 s with six
threads), as in release 1.4.1.

The bench follows the clock periods
-----------------------------------

The case generator held the 909 ps figures as constants. Reading the generator and the bench for
every figure that depends on a clock gave this list.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.4.1
     - Release 1.4.2
   * - Port bound B, samples per ``clk_core`` cycle
     - 1.091, a constant
     - 2 T\ :sub:`core` / T\ :sub:`fab`, rounded up to the thousandth: 1.091 at 909 ps (1.0906), 1.000
       at 833 ps (0.9994)
   * - Odd lengths held to 1 and to the bound
     - 13 to 31 and 11 to 1, fixed
     - held to 1 where B L / (L + 1) less the 1% tolerance reaches 1: 13 to 31 at 909 ps, none at
       833 ps
   * - Even lengths of the ring windows that the port bounds
     - none measured
     - windows from four full regions by the same rule: none at 909 ps, 128 and 2 at 833 ps
       (``ring_rate_even128``, ``ring_rate_even2``)
   * - A region's length in ``clk_core`` cycles
     - 64 x 1.667 / 0.909
     - 64 T\ :sub:`fab` / T\ :sub:`core`
   * - Ring window length
     - 600 cycles, which crosses an ingress half boundary
     - 600 cycles where the fabric writes a half faster than the feeder drains one, otherwise inside
       one half: 259 cycles at 833 ps
   * - Ring window's frame
     - the last frame of the stream
     - the first frame where the port carries fewer samples than the ring at that length (every
       length at 833 ps)
   * - Watchdogs
     - ``clk_fab`` cycles set at 909 ps
     - scaled where ``clk_core`` is slower against ``clk_fab`` than at 909 ps, so unchanged at both
   * - ``clk_fab`` in the bench
     - 1.667 ns, written as two delays
     - ``+fab_period_ns=``, 1.667 ns when not given; the phase is taken modulo the fabric period
   * - The case read
     - ``tests/cases/RUN/commands.hex``
     - ``tests/cases/RUN/CORE_FAB/commands.hex`` for the run's periods (``909_1667``, ``833_1667``),
       and ERROR with BENCH FAIL when none exists
   * - ``tools/bench.sh``
     - 0.909 ns
     - ``--period`` and ``--fab-period``

Time-outs and bounds kept as they were, with the reason: the lone-block time-out of 200 ``clk_fab``
cycles and the bench's handover, interrupt and register bounds, whose ``clk_core`` parts only shorten at
833 ps; the three-regions-held wait of 300 ``clk_fab`` cycles, whose refill takes 70 ``clk_fab`` cycles at
909 ps and 64 at 833 ps; and the 150-cycle rate windows of ``consume``, ``workload``, ``partial`` and
``arith``, which lie inside one ingress half at both periods.

At 909 ps all 18 cases, written by the new generator into ``tests/cases/RUN/909_1667``, are byte for
byte those of release 1.4.1 (each compared with ``git show cca2e6f:tests/cases/RUN/commands.hex``). The
bench's logs of all 18 runs on release 1.4.1's tree and on this one (``tools/bench.sh``, seed 1) have
the same FIGURE lines and simulated end times. The new ``Minimum`` lines, printed beside each rate,
equal the minimums decoded from release 1.4.1's cases. In run F13 every figure of the ECO top's sign-off
report, the 66 bench figures among them, equals run F11's, apart from the simulation time.

The bench at 833 ps on the RTL
------------------------------

Every bench run and the five ``egress_full`` cases were run on the RTL of commit 45a3323 with
``tools/bench.sh --period 0.833`` (seed 1), and at 909 ps beside them. All 18 pass at both periods.
``reset_core`` and ``reset_fab``, whose seed sets the phase of ``clk_fab`` against ``clk_core``, also
passed with seeds 1 to 8 at both periods (16 of 16 runs at each).

.. list-table:: Figures at both periods, value (minimum)
   :header-rows: 1

   * - Figure
     - 909 ps
     - 833 ps
   * - ``ring_rate``, windows 0 to 2 (128, 2 and 41 samples)
     - 645/645, 646/646, 643/643 (1)
     - 306/306 in each (1)
   * - ``ring_rate_odd13``, ``15``, ``21``, ``31``
     - 1.0000 each (1)
     - 0.9308 (0.919), 0.9394 (0.928), 0.9542 (0.945), 0.9685 (0.959)
   * - ``ring_rate_odd11``, ``9``, ``7``
     - 1.0000 (0.990), 0.9818 (0.972), 0.9569 (0.945)
     - 0.9237 (0.907), 0.8991 (0.891), 0.8749 (0.866)
   * - ``ring_rate_odd5``, ``3``, ``1``
     - 0.9153 (0.900), 0.8194 (0.810), 0.5472 (0.540)
     - 0.8347 (0.825), 0.7546 (0.742), 0.4995 (0.495)
   * - ``ring_rate_even128``, ``even2``
     - not measured
     - 0.9990 (0.990), 0.9990 (0.990)
   * - ``hop_latency``
     - 3
     - 3
   * - ``consume_rate``, ``lane_rate``, ``partial_lane_rate``, ``butterfly_rate``
     - 1.0000 each (1)
     - 1.0000 each (1)
   * - Workload, partial and idle windows, ns
     - 4,438.8 to 4,820.5; 4,167.1 to 4,470.5; 623.0 to 5,623.9
     - 4,160.4 to 4,523.8; 3,965.4 to 4,248.7; 621.4 to 5,622.3
   * - Runs passed
     - 18 of 18
     - 18 of 18

Each failure on the way was traced:

1. Release 1.4.1's bench and cases at 833 ps fail ``forward``: every odd window (13 to 31 demanded 1.0
   and read 0.929 to 0.969, 11 and below demanded the 909 ps bound, ``ring_rate_odd11`` 0.9179 against
   0.990) and ``ring_rate`` at 0.9293 (632 of 647, 625 of 646 and 632 of 647). Both are clock
   assumptions of the bench: the 909 ps bound and split, and ring windows that cross an ingress half
   boundary, where at 833 ps the feeder waits 14 to 23 ``clk_core`` cycles for the next half. Both are
   now derived from the periods.
2. The first 833 ps cases of the new generator read ``ring_rate`` 0.9771, from the 2-sample window (299
   of 306). The window was in the stream's second frame, where the egress regions had filled and the
   port bounded the ring. An instrumented copy of the bench (not kept) counted 14 cycles of packer
   stall and 8 ``clk_fab`` cycles of reader idle in the window, and no feeder idle. The window is now in
   the first frame wherever the port carries fewer samples than the ring, and reads 306 of 306, with no
   feeder, tile 7 or packer stall in any of the three windows.
3. No run fails on the design. The transient of item 2, 0.977 samples per cycle with 2-sample blocks
   while the regions fill, lies below the port's bound because each block end hands the open region
   over as soon as the next one is back. Streamed from four full regions, the same blocks read 0.9990.
   The specification (Egress) states both, and no window holds the transient.

Crossing bounds
---------------

Both array constraints set the functional compute period once (``core_period``, and ``fabric_period``
for the fabric), and write the ``rst_core_n`` bound, both ``clk_core`` crossing bounds, the fabric
bounds and the scan budgets from them. The shift mode keeps the functional periods beside its 5,000 ps
clocks. Read back in the check's interpreter, every resolved command of the old and new files is the
same (45 commands in functional mode, 39 in shift, 48 and 47 for the tile), and four timing sessions
on run F11's routed top wrote the same constraints and figures. The tile's ``sts_busy`` budget names
the crossing bound it comes from. Its number is the top's share of that bound, not a share of the
tile's period, so it is left as a number.

``scripts/check_crossing_bounds.tcl`` reads both array constraint files with stub commands, any other
command failing the read, and fails unless the ``rst_core_n`` bound and both crossing bounds stand in
each mode at the functional ``clk_core`` period. It runs in CI (``make ci-crossing-bounds``) and among
the own checks of ``make signoff``:

.. code-block:: text

   ok    func  line  72: rst_core_n           909 ps
   ok    func  line  83: clk_fab to clk_core  909 ps
   ok    func  line  95: clk_core to clk_fab  909 ps
   ok    shift line  64: rst_core_n           909 ps
   ok    shift line  74: clk_fab to clk_core  909 ps
   ok    shift line  80: clk_core to clk_fab  909 ps
   crossing bounds: PASS, every bound in both modes equals the functional compute period of 909 ps

On the three bad pairs in ``tests/cases`` it fails for each one's own reason:

.. code-block:: text

   FAIL  shift line  16: clk_core to clk_fab  909 ps, not the functional compute period of 833 ps
   FAIL  shift: no set_max_delay bounds clk_fab to clk_core
   FAIL  read tests/cases/crossing_bounds_unread/firebrat_shift.sdc line 13: invalid command name "set_clock_groups"

The check sees bounds given by ``-from`` and ``-to`` on ports and clocks only. A bound written on pins
or with ``-through`` alone would not be seen.

Power at both corners
---------------------

Each power run is now reported at TT and at SS from the same dumps, netlists and parasitics, and
``scripts/power_ratio.py`` judges both corners. Run F13's own check on the ECO top:

.. code-block:: text

   corner  idle mW partial mW  full mW idle/full partial/full leak idle leak partial leak full verdict
   TT        5.889     26.212   63.137      9.3%        41.5%      2.1%         0.4%      0.2% PASS
   SS        5.660     21.686   50.695     11.2%        42.8%     19.2%         4.7%      1.8% PASS
   POWER RATIO PASS at TT SS

.. list-table:: Run F13, ECO top, standard-cell power (mW)
   :header-rows: 1

   * - Load
     - TT 0.70 V 25 C
     - SS 0.63 V 100 C
   * - Full load (``workload``)
     - 63.137, leakage 0.2%
     - 50.695, leakage 1.8%
   * - Partial load (``partial``), against full load
     - 26.212, 41.5% (limit 45%)
     - 21.686, 42.8%
   * - Idle (``idle``), against full load
     - 5.889, 9.3% (limit 15%)
     - 5.660, 11.2%

Both ratios meet their limits at both corners, so ``signoff/pending`` gains no row. At SS leakage is
19% of idle power against 2% at TT, and partial load is the nearer limit. The power guide gives the
headroom. ``make ci-bad-inputs`` now runs the ratio check's broken inputs, the three that no target
ran before and three new ones: idle missed at SS alone, a TT report in the SS set and an SS report of
another window.

Run F13
-------

Run F13 is ``make signoff NUM_THREADS=8`` on a clean clone of commit 45a3323 with an empty build folder,
followed by the hand-off, spare, cell, flat, power and frame targets as in run F11. The sign-off took
29 minutes 55 seconds and the whole run 38 minutes.

.. code-block:: text

   SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed, 30 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 891 s
   SIGNOFF PASS firebrat-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   crossing bounds: PASS, every bound in both modes equals the functional compute period of 909 ps
   POWER RATIO PASS at TT SS
   own checks, ECO: all passed
   own checks: all passed

``lock`` is not applicable in a clone outside the project's folder, as in run F11.

.. list-table:: Release 1.4.1 (F11) against release 1.4.2 (F13)
   :header-rows: 1

   * - Figure
     - F11
     - F13
   * - Final DEF, netlist and SPEF of the tile, the release 1.3 top and the ECO top, ``paths.rpt``,
       both synthesized tops, the tile's LEF and timing views
     -
     - byte for byte F11's; the GDS files of the same size, apart from their time stamps
   * - Hand-off SDC files of both levels
     -
     - byte for byte F11's
   * - ``frozen``: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 44
     - the same
   * - Bench runs, gate-level runs
     - 12, 24
     - 12, 24
   * - Coverage of the top, lines and branches
     - 99.097%, 97.609%
     - 99.097%, 97.609%
   * - Mutants of the top and of the tile, all and control
     - 29 of 30, 19 of 20; 30 of 30, 19 of 20
     - the same
   * - Flat ``clk_core`` setup and hold at SS, ``clk_fab`` setup
     - +35.0, +0.9, +411.4 ps
     - the same
   * - Insertion delay and skew
     - 403.7 to 471.5 ps, 67.8 ps
     - the same
   * - Gated flops, SLVT share
     - 97.39%, 3.17%
     - the same
   * - Idle and partial load at TT
     - 9.3%, 41.5%
     - the same
   * - Idle and partial load at SS
     - not judged
     - 11.2%, 42.8%
   * - Crossing bounds against the compute period
     - not checked
     - 6 of 6 at 909 ps
   * - Hand-off check, broken copies, frame
     - pass, 8 of 8 fail, LEF and pins equal to release 1.3's
     - pass with the manifest on 45a3323, 8 of 8 fail, the same frame
   * - Unused spare logic cells on the ECO top
     - 334
     - 334, nine kinds beyond 50 um as listed in ``signoff/pending``

``make spares-top`` fails on the nine kinds beyond the reach, as in run F11, which the pending list
carries. ``make handoff`` stops at ``handoff-frame`` until ``make views-top eco-views`` has run, as in
F11, and the frame passes after them. ``make eco-power-causes`` gives +0.004 mW from release 1.3's
routed top to the ECO top at full load, as in F11. CI on a clean clone of 45a3323 with four threads
took 17 minutes 38 seconds.

What was not run
----------------

* The four-state simulator, the gate-level runs, coverage and mutants ran at 909 ps only, in
  sign-off. At 833 ps only the functional bench ran, at one seed except for the two reset runs.
* The power activity comes from the 909 ps runs. No 833 ps power was computed.
* The 833 ps feeder gaps and the 0.977 transient come from an instrumented copy of the bench that was
  not kept. The feeder gaps include the bench writer's ``ING_STATUS`` polls.
* The SRAMs have a typical view only, so their power is the same at both corners and is an estimate.
