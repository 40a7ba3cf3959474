Release 1.5: the 1.2 GHz grade of both levels, run F15
======================================================

Release 1.5 is a faster speed grade of the same block: ``clk_core`` at 833 ps (1.2 GHz), with the
fabric clock, the ports, the cycle behaviour at the ports, the outlines, the top pins and every other
requirement of release 1.4.1. Both levels are respun from ``rtl/`` with no ECO stage. Run F15,
``make signoff NUM_THREADS=8`` on a clean clone of commit b225189 with an empty build folder, gave
SIGNOFF PASS at ``firebrat_tile_1g2`` (27 checks) and ``firebrat_1g2`` (29 checks, ``lock`` and
``levels`` among them) in 35 minutes 57 seconds, and every own check passed. The commits after b225189
change documents, records, pictures, the cell breakdown script's report and two make rules that build
no layout. Run F16, the same call on a clean clone of commit 12177d0, the last of those changes outside
the documents, passed the same way in 33 minutes 38 seconds. Its final DEFs, netlists and SPEF of both
levels, both synthesized netlists and the tile's views are F15's byte for byte, and so is every figure
of both sign-off reports.

Release 1.4.1 stays the 1.1 GHz product. Its layouts build from release 1.4.2's commit 45a3323 with
``make signoff`` there, against ``signoff/firebrat_tile.limits.toml`` and ``signoff/firebrat.limits.toml``,
which stay in the project as they were locked.

No RTL changed. ``git diff 45a3323 HEAD -- rtl/`` is empty, so every unit of the grade is release
1.4.2's source, and the sign-off command's ``equiv`` and ``rtl`` checks prove both levels' netlists
equal to it (F15: 5 and 6 items at the tile, 6 and 6 at the top). No path report at 833 ps showed
logic depth that placement, the threshold swaps and sizing could not close, so no unit was rewritten.

Timing at 833 ps before any fix
-------------------------------

Release 1.4.2's placed levels (run F13's build, the tile and the release 1.3 top, placed at 909 ps)
were timed with the 833 ps constraints and estimated wires (``make path-classes`` on those
databases, ideal clocks). Every failing path is listed by class.

.. list-table:: Failing setup paths of release 1.4.2's placements at 833 ps (ps)
   :header-rows: 1

   * - Level, class
     - Ends
     - Worst
     - Total
     - Worst path
   * - tile, readout R1 to R3
     - 21
     - -46.1
     - -492.6
     - ``u_readout.g_delay[3].stage[38]`` to ``u_readout.r1_first_sum[44]``
   * - tile, sequencer and token counters
     - 1
     - -27.2
     - -27.2
     - ``u_config.samples[5]`` to ``u_config.samples[31]``
   * - tile, ports
     - 4
     - -17.6
     - -41.6
     - ``u_config.cfg_rdata[0]`` to ``cfg_rdata[0]``
   * - tile, lanes' M1 stage
     - 1
     - -16.0
     - -16.0
     - ``g_lane[3].u_lane.op_w[11]`` to ``m1_sum[14]``
   * - tile, M2 accumulate loop
     - 1
     - -10.6
     - -10.6
     - ``g_lane[1].u_lane.m1_clear`` to ``last_overflow``
   * - top, tile pins from the top
     - 7
     - -93.8
     - -386.2
     - ``u_cfg_bridge.cfg_wdata[10]`` to ``u_tile_3/cfg_wdata[10]``
   * - top, ports
     - 1
     - -2.2
     - -2.2
     - ``scan_en`` to ``u_tile_4/scan_en``

The link FIFO and credit logic, the clock-gate enables, the top's bridge, feeder and packer and the
crossings had no failing path. Hold at placement lists 72 top inputs and one tile scan input, which the
clock stage repairs in every build. The top's tile pin class is an artefact of ideal clocks: the tile's
view counts its own clock tree into the input's setup, and the top's tree clocks the tile pins about
190 ps ahead of its registers.

Synthesized and placed again at 833 ps with no other change (run F14), the tile had no failing setup
path at placement (+25.8 ps) and the top two on the same tile pin class (-37.9 ps). Synthesis and repair
at 833 ps closed the readout, counter and lane classes by sizing and threshold swaps: the routed tile
holds 892 SLVT and 2,638 LVT cells against release 1.3's 585 and 1,848. Routed, F14's tile failed only
its own ``cfg_rdata`` output budget, by 11.5 ps on five bits. That budget was release 1.1's capture-side figure, which does not move with the period, so the
tile's own share shrank by 76 ps. The top met +35.1 ps, and flat timing across both levels +7.7 ps.

.. list-table:: Failing paths by class at each step (``make path-classes``; SS, ps)
   :header-rows: 1

   * - Run, stage
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - F13's placements at 833 ps
     - 28 ends, -46.1
     - 1 port, -3.5
     - 8 ends, -93.8
     - 72 ports, -8.6
   * - F14, placed
     - 0 (+25.8)
     - 0
     - 2 tile pins, -37.9
     - 72 ports, -8.6
   * - F14, final
     - 5 ``cfg_rdata`` ports, -11.5
     - 0
     - 0 (+70.1, ideal clocks at the report's SDC read)
     - 0
   * - F15, placed
     - 0 (+27.2)
     - 1 port, -10.1
     - 3 tile pins, -72.3
     - 73 ports, -8.6
   * - F15, final
     - 0 (+16.5)
     - 0 (+14.2 at SS)
     - 0
     - 0

F14 went on to ``make signoff`` (commit 2a60158, the same layouts, 28 minutes 44 seconds) and passed at
both levels, the tile at +13.2 ps setup in the sign-off command's own timing, where the flow's session
read -11.5 ps against the same budgets. The difference was not traced. The respin still had to bring the
flow's own timing, the pins, the spares and the clock tree to the requirements, which the next sections
describe.

Fixes
-----

Each fix was judged on a routed build of both levels, which takes about two minutes here. The rounds
are listed in the run table as G1 to G6.

**Tile port budgets (G1, commit 7b132ab).** ``make port-budgets`` derives every budget again by release
1.2's method from F14's routed array, timed flat at 833 ps one corner a session. The margin for the
top's own tree and channels is now 23 ps, the spread of F14's eight tile clock pins at FF (22.7 ps), in
place of 12 ps. ``cfg_rdata``'s ``-max`` became 543.7 ps (was 635.6), and the read data and stream loads
grew to F14's largest nets with 20% (39.3 and 27.1 fF). The specification's section Tile port budgets
has the tables. Rebuilt, the tile met +4.7 ps and flat timing +25.8 ps. The top's tree came out 80 ps
deeper on the changed tile views, and the top missed hold by 0.23 ps at FF on ``reg_addr[9]``.

**Pins (G2, commits 6f60cb6 to 97d79a9).** F14's floorplans had put 80 tile pins and 233 top pins
elsewhere than release 1.3 and 1.4. Both floorplans now place every pin from a pin file
(``flow/pins/firebrat_tile.pins``, release 1.3's tile; ``flow/pins/firebrat.pins``, release 1.4's top;
``make pin-files`` writes them from run F13's DEFs), and ``scripts/check_pins.py`` fails on any moved,
missing, extra or re-layered pin, in the own checks of both levels and in CI on a case with one pin
moved. No pin moved for timing.

**Spares (G2, G4).** The top's cluster sites are chosen for 45 um, and every point of its south-west
corner is reached by two clusters, so a change that uses up the nearest still finds every kind within
50 um (41 clusters, was 27). The tile's sites were planned for 22 um with 17 clusters. With release
1.3's pins and the 833 ps repair the placed tile read 61.2% of its core, over the 58 +- 3% plan, so its
sites are now planned for 30 um (8 clusters, 14.8 um2 less), and it reads 61.0%. The top's global route
keeps back 12% of each layer's tracks in place of 15%, where one M6 edge at the channel mouth between
tiles 7 and 6 stayed one track over with the added clusters.

**Hold after routing (G3, G6).** A stage ``11_fix`` between detailed routing and the final stage
extracts the routed level, times it at SS and FF, puts a delay cell in front of every register or macro
input under 3 ps of hold where setup has 60 ps to give, and routes the opened nets again. The
global-route estimate had read ``reg_addr[9]`` 5.2 ps better than extraction. In F15 the tile's stage
mends ``scan_in[2]`` into ``u_link_in.entry[42]`` (-1.39 to +5.67 ps at FF), and the top's finds nothing.

**Tile clocks against the top's registers (G5, commit b225189).** With G1 to G4 in, flat timing failed
hold at SS by 25.1 ps on ``scan_en`` into seven bridge registers, and the skew stood at 94.4 ps. The
top's tree lines up each tile's latest flop, as the tile's timing view gives it, with the top's
registers, so the tiles' flops sat 23 to 49 ps ahead of the top's in flat timing (mean 358.8 against
393.9 ps). The array's mean arrival, from which the ``scan_en`` budget counts, then lay 34 ps ahead of
the top's registers. The routed SS view session now writes the tile's mean insertion from its clock pin
(156.6 ps in F15), and the clock stage delays each tile's clock pin by held buffers until the tile's
mean flop meets the top registers' mean.

.. code-block:: text

   clock: u_tile_0 flops -5.7 ps from the registers' mean, 2 delay buffers, -56.9 ps before
   clock: u_tile_2 flops 10.5 ps from the registers' mean, 2 delay buffers, -39.8 ps before
   clock: u_tile_5 flops -11.9 ps from the registers' mean, 1 delay buffers, -38.0 ps before
   clock: u_tile_7 flops -11.0 ps from the registers' mean, 1 delay buffers, -37.4 ps before

Flat skew fell to 71.0 ps and the flat hold at SS rose to +6.5 ps.

**Tried and not taken.** On G3's tile, whose tree came out at 213.3 ps mean insertion at the clock
stage, a clock leaf slew of 33 ps (release 1.3's aim, where the grade's aim read 37.5 ps) gave 205.7 ps
and SLVT clock buffers 200.6 ps. The same tile without either, in G4, came out at 185.4 ps, so the
tree's depth follows the placement more than either setting, and neither is in the flow. The clock root trials are in their own section below.

.. list-table:: Rounds of the respin (flow's final reports and flat timing, ps)
   :header-rows: 1

   * - Round
     - Change
     - Tile setup / hold
     - Top setup / hold
     - Flat SS setup / hold, FF hold
     - Insertion max, skew
   * - F14
     - 833 ps constraints only
     - -11.5 / +8.5
     - +35.1 / +5.1
     - +7.7 / +25.5, +3.5
     - 420.7, 77.1
   * - G1
     - tile budgets
     - +4.7 / +7.2
     - +39.7 / -0.2
     - +25.8 / +16.5, +3.0
     - 500.3, 84.3
   * - G2
     - pins and top spares (without G1)
     - -25.6 / +7.4
     - +54.8 / +7.9
     - +5.1 / -4.1, -4.4
     - 494.0, 100.9
   * - G3
     - G1, G2 and the top's fix stage
     - +11.1 / +6.6
     - +34.3 / +7.7
     - +22.2 / +13.8, +2.7
     - 522.9, 95.0
   * - G4
     - tile spares for 30 um
     - +16.5 / -1.4
     - +34.7 / +7.0
     - +24.2 / -25.1, -6.1
     - 453.9, 94.4
   * - G5, G6 = F15
     - tile clock delay buffers, tile fix stage
     - +16.5 / +5.7
     - +41.2 / +6.2
     - +24.2 / +6.5, +7.6
     - 475.3, 71.0

G2's figures are a build of the pin and spare commits alone, and G3 and G4 the integrated
builds. Their differences show how much the top's tree moves with small changes of the tile: G3's and
G4's tiles differ only in the spare clusters, and their tile insertion in 24 ps.

The top's clock root
--------------------

The root stays where the tree builder puts it, at the middle of its three children's span, 60.8 um
west of the port in F14. Two routed trials on F14's placement, with flat timing:

.. list-table:: Clock root trials on F14 (ps)
   :header-rows: 1

   * - Figure
     - F14
     - Root at the port
     - Clock gates moved to their loads
   * - Root place
     - 60.8 um west
     - at the port
     - 20.3 um east
   * - Top registers at SS, mean and skew
     - 364.3, 51.5
     - 356.0, 56.8
     - 424.2, 51.5
   * - Flat insertion SS, max and skew
     - 420.7, 77.1
     - 412.1, 77.6
     - 488.9, 73.1
   * - Top setup SS / hold FF
     - +35.1 / +5.1
     - +67.1 / +10.4
     - +18.5 / +2.5
   * - ``scan_en`` hold, flat, SS / FF
     - +25.5 / +15.9
     - +3.6 / +6.7
     - -5.4 / +0.8
   * - Flat hold FF
     - +3.5
     - +6.7
     - +0.8

With the root at the port the east tile branch is 122 um shorter, so tiles 2 to 5 are clocked about
25 ps earlier against the top's registers, and the flat ``scan_en`` hold at SS falls from 25.5 to 3.6 ps.
The gate move is worse on nearly every figure. ``flow/clock_root_place.tcl`` keeps the first trial
repeatable (setting ``clock_roots_at_ports``, off). Since the tile clock delay buffers now line the
tiles up with the top's registers, the trial would have to be made again on F15 before the root could
move.

Threshold plan
--------------

Synthesis maps logic to LVT and flops and clock gates to RVT, and repair may use SLVT. No cone needed
more. F15's leakage at SS in the idle run (``make vt-plan`` against F13):

.. list-table:: Cells and leakage at SS by threshold voltage, array (F13 against F15)
   :header-rows: 1

   * - Vt
     - F13 cells
     - F15 cells
     - F13 mW
     - F15 mW
   * - RVT
     - 136,493
     - 128,995
     - 0.341
     - 0.324
   * - LVT
     - 15,419
     - 22,665
     - 0.324
     - 0.431
   * - SLVT
     - 4,973 (3.2%)
     - 7,335 (4.6%)
     - 0.425
     - 0.638
   * - all
     - 156,885
     - 158,995
     - 1.089
     - 1.393

A tile leaks 35.8 uW more (lanes +18.2, link out +6.7, readout +6.6, configuration +2.6), and the top's
own cells 17.0 uW more, 16.5 of them in the bridge, which now holds 288 SLVT cells against 143. The power guide gives the units in full and what the leakage growth costs in the ratios at SS.

Cells by kind and area
----------------------

.. list-table:: Cells and cell area (um2) by kind at the final stage, release 1.3 (F13's build) against F15 (``make cell-breakdown``)
   :header-rows: 1

   * - Kind
     - Tile 1.3
     - Tile F15
     - Top 1.3
     - Top F15
   * - Synthesis logic
     - 12,285 / 1,385.2
     - 12,798 / 1,422.8
     - 2,856 / 261.8
     - 2,834 / 256.2
   * - Scan flops
     - 4,673 / 1,707.3
     - 4,673 / 1,705.0
     - 1,659 / 609.5
     - 1,661 / 609.1
   * - Clock gates
     - 143 / 37.5
     - 143 / 37.5
     - 75 / 19.7
     - 75 / 19.7
   * - Clock tree buffers
     - 206 / 51.7
     - 199 / 50.9
     - 343 / 56.2
     - 405 / 65.7
   * - Hold buffers
     - 51 / 3.2
     - 114 / 7.5
     - 280 / 21.7
     - 243 / 19.9
   * - Port buffers
     - 154 / 17.1
     - 152 / 17.0
     - 143 / 14.4
     - 146 / 14.5
   * - Electrical repair
     - 172 / 16.9
     - 222 / 22.2
     - 215 / 24.0
     - 241 / 26.9
   * - Setup repair
     - 797 / 70.1
     - 536 / 45.4
     - 931 / 92.7
     - 1,029 / 87.1
   * - Spare cells and their ties
     - 255 / 28.0
     - 120 / 13.2
     - 405 / 44.5
     - 615 / 67.6
   * - All but taps, endcaps, fill and macros
     - 18,745 / 3,317.5
     - 18,966 / 3,321.8
     - 6,925 / 1,145.2
     - 7,267 / 1,167.4

The tile's cell area grew by 4.3 um2 in all: synthesis logic by 37.6 um2 and hold and electrical
repair by 9.6 um2, paid for by setup repair (24.7 um2 less) and the spare clusters (14.8 um2 less). The placed tile reads 61.0% of its core, the top
of its plan (``scripts/check_floorplan.py``), and 62.1% routed.

Hold buffers by class
---------------------

Every hold cell of both builds was traced at FF (and at SS where SS binds) on extracted wires, in one
corner a session. "Without cells" is the slack less the hold cells' delay, an approximation that leaves
out load and slew changes. The tile repairs to 9 ps (margin 6 ps and 3 ps for the estimate), the top
to 5 ps.

.. list-table:: Tile hold buffers by the inputs behind them, release 1.3 (F13's build) against F15
   :header-rows: 1

   * - Class
     - 1.3
     - F15
     - Cause
   * - ``out_data`` outputs
     - 0
     - 37
     - The ``-min`` budget went from -29.5 to -45.8 ps, 16.3 ps more to hold, and the launch flops' clock
       came about 9 ps closer to the reference pin's. Without cells these ends read -3.8 to +7.2 ps,
       against +23.4 to +31.3 ps in release 1.3. The launch flop is an SDFHx1 where release 1.3 had an
       SDFHx4, so the path is slower, not faster.
   * - Scan links
     - 20
     - 31
     - The chains were stitched anew (500 of 4,669 links are common). Of the 141 links between
       different clock gates, 34 capture more than 15 ps late against 21, and 30 read under 9 ps
       without cells against 22. Clock to SI averages 42.3 ps against 41.7.
   * - Other flop to flop
     - 4
     - 3
     -
   * - ``cfg_wdata``
     - 16
     - 31
     - The ``-min`` budget went from 29.0 to 25.4 ps. Without cells all 31 ends read 5.3 to 8.7 ps,
       under the 9 ps target, where release 1.3's read 9.3 to 12.3 and only half took a cell. The
       capture clock did not move.
   * - ``cfg_addr``
     - 7
     - 0
     - The ``-min`` budget went from 25.4 to 32.8 ps, so every end reads 12.7 to 13.3 ps with no cell.
   * - ``scan_*``
     - 4
     - 12
     - The ``scan_in`` ``-min`` budget went from -3.9 to -12.3 ps, and SS binds: the ends need 30 to
       67 ps there. Seven of the cells came from the clock stage's setup step, which may not use the
       delay cells, so BUFx2 and BUFx4 of 12 to 19 ps stand where release 1.3 had one delay cell of 25
       to 33 ps a port, and one from the fix stage.
   * - ``in_*``
     - 0
     - 0
     -
   * - all
     - 51
     - 114
     -

.. list-table:: Top hold buffers by link, release 1.3 against F15
   :header-rows: 1

   * - Link
     - 1.3
     - F15
     - Cause
   * - Scan links
     - 7
     - 13
     - Tile scan inputs fed from the top's ports went from 2 to 9 buffered. The tile clock delay
       buffers clock tile 6 at 167.7 ps against 145.5 ps at FF, so ``scan_in[12]`` into tile 6 reads
       2.0 ps without its cell (24.6 ps in release 1.3). The global-route estimate put the clock pins
       of tiles 4 to 6 39 to 47 ps later than routed, which added cells to ends that read 18 to 29 ps
       routed.
   * - Configuration
     - 9
     - 7
     - Five sit on ``u_cfg_bridge.read_data[0]``, where global-route setup repair sized the launch flop
       up (clock to QN 63.7 to 34.9 ps) and the estimate put the capture clock 39 ps later than routed.
       This is the one traced path where a faster cell mattered.
   * - SRAM pins
     - 29
     - 15
     - The egress read address reads -13.7 ps at worst without cells, against -21.8 ps, because capture
       lands 31.0 ps after launch against 37.1 ps, and the global-route estimate added none (8 in release
       1.3).
   * - Top ports
     - 197
     - 193
     - The budgets are the same. Not traced further.
   * - Other
     - 38
     - 15
     - Release 1.3's clock stage padded 22 ends of ``u_egress_packer.sample[*]`` that read 7.6 to 10 ps,
       above the 5 ps margin. In F15 they capture 28.2 ps after the link entries against 43.2 ps and read
       23.7 ps or more.
   * - Tile links, crossings
     - 0
     - 0
     -
   * - all
     - 280
     - 243
     -

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Level
     - Placement
     - Clock stage
     - Global route
     - Fix stage
   * - Tile, release 1.3
     - 0
     - 40
     - 11
     - (none)
   * - Tile, F15
     - 2
     - 102
     - 9
     - 1
   * - Top, release 1.3
     - 1
     - 267
     - 12
     - (none)
   * - Top, F15
     - 0
     - 234
     - 9
     - 0

The faster cells of the grade explain almost none of the change. The tile's count follows its new
``-min`` budgets and where the chains were stitched, and the top's follows the clock tree and the
global-route estimate. The flat check and the tile's own sign-off judge the tile's output and input
budgets against each other, and both pass.

Insertion delay and skew
------------------------

.. list-table:: Clock trees at SS (ps)
   :header-rows: 1

   * - Figure
     - F8 (release 1.3)
     - F15
   * - Tile mean insertion, alone (sign-off latency)
     - 169.4
     - 174.6
   * - Tile skew, alone (sign-off)
     - 23.5
     - 25.7
   * - Top registers, mean insertion (sign-off latency)
     -
     - 408.4
   * - Flat insertion, ``clk_core`` port to any flop
     - 403.7 to 470.8
     - 404.3 to 475.3
   * - Flat skew
     - 67.1
     - 71.0

Power, IR and crosstalk
-----------------------

F15's own power check, from the locked bench's activity at 833 ps (``make power-ratio
POWER_STAGE=final``):

.. code-block:: text

   corner  idle mW partial mW  full mW idle/full partial/full leak idle leak partial leak full verdict
   TT        6.371     28.794   67.601      9.4%        42.6%      2.6%         0.5%      0.2% PASS
   SS        6.310     24.058   54.691     11.5%        44.0%     22.1%         5.4%      2.1% PASS
   POWER RATIO PASS at TT SS

Release 1.4.1 (F13) read 63.137, 26.212 and 5.889 mW at TT (41.5% and 9.3%) and 50.695, 21.686 and
5.660 mW at SS (42.8% and 11.2%). The full-load energy per complex MAC is 5.69 pJ at SS and 7.04 pJ at
TT (F13: 5.76 and 7.17 pJ), the full load over eight tiles at one complex MAC a cycle each
(``lane_rate`` 1.0) at 1.2005 GHz. Static IR from the sign-off command: tile 0.42% (2.93 mV), top 1.11%
(7.77 mV) with 2 mW counted for each SRAM. The power guide splits the change by part of the array.

The crosstalk estimate (``make crosstalk``, method and limits in the specification's section
Crosstalk) counts each victim net's extracted coupling twice for setup and not at all for hold:

.. list-table:: Crosstalk estimate of F15 (worst slack, ps)
   :header-rows: 1

   * - Check
     - Nominal
     - 50 worst paths re-timed
     - Every data net counted alike
   * - Tile setup, SS
     - +16.5
     - +15.7
     - +15.7
   * - Tile hold, FF
     - +5.7
     - +5.7
     - +5.7
   * - Flat setup, SS
     - +24.2
     - +23.3
     - -4.4 (1 end)
   * - Flat hold, SS
     - +6.5
     - +2.7
     - +1.3
   * - Flat hold, FF
     - +7.6
     - +7.6
     - +0.7

The one end under the bound is ``u_tile_4/u_config.access_data[18]``, fed by the configuration
broadcast, where F14's bound had 36 ends down to -106.7 ps. The same netlist routed differently, so the
broadcast's exposure depends on its routing, which nothing holds. The top keeps the router's noise
cures off.

Hand-off
--------

``make handoff handoff-check handoff-check-cases`` on F15's build (commit b225189) passed. The views
and the routed netlists agree within 1.3 ps at the tile and 2.6 ps at the top (tolerance 5 ps), the
written constraints read back in a plain session with the same figures (tile functional setup +24.5 ps
and hold +15.0 ps, top +46.2 and +0.6 ps at SS), and all eight broken copies failed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS firebrat_tile_1g2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firebrat_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: 4 summaries, 0 misses, 0 not judged
   POWER RATIO PASS at TT SS
   Gated flops: 38025 of 39045 = 97.39% (limit at least 90.00%)
   SLVT cells: 7335 of 158995 = 4.61% (limit at most 28.00%)
   pin check: PASS, all 157 signal pins of firebrat_tile on their layers and boxes, same die, no extra pin
   pin check: PASS, all 262 signal pins of firebrat on their layers and boxes, same die, no extra pin
   spare report: PASS, every kind within 50.0 um, and in the corner with the nearest cluster used up
   crossing bounds: PASS, every bound in both modes equals the functional compute period of 833 ps
   own checks: all passed

.. list-table:: Sign-off figures of F15 against F13 (release 1.4.1)
   :header-rows: 1

   * - Figure
     - F13 tile
     - F15 tile
     - F13 top (ECO)
     - F15 top
   * - Setup at SS
     - +42.6 ps (909 ps)
     - +30.0 ps (833 ps)
     - +78.1 ps
     - +38.7 ps
   * - Hold, worst corner
     - +5.4 ps
     - +4.8 ps (FF)
     - +4.2 ps
     - +0.6 ps (SS)
   * - Lines, branches
     - 100%, 98.6%
     - 100%, 98.62%
     - 99.097%, 97.609%
     - 99.097%, 97.609%
   * - Mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Gate-level runs
     - pass
     - 24 of 24 items
     - pass
     - 24 of 24 items

The locked bench's twelve runs pass at 833 ps on the RTL and on both routed netlists: ``ring_rate`` 1,
``consume_rate`` 1, ``hop_latency`` 3, ``lane_rate`` 1, and the odd-block figures at the fabric port's
bound (0.9308 to 0.9685 for 13 to 31 samples, the goals of the grade's configuration, and 0.4995 to
0.9237 for 1 to 11).

What limits each level
----------------------

The tile's worst setup path is the ``out_data`` link output against its budget, which the 60 ps own-run
share sets, and its worst hold is the routed fix stage's goal. Its placed utilization is at the top of
its plan, so any growth needs area recovered elsewhere.

The top's thinnest figure is hold at SS in sign-off: +0.6 ps on ``scan_en`` into
``u_cfg_bridge.cfg_wdata[2]``'s scan enable, where the flow's own timing reads +6.2 ps on ``scan_en`` at
SS. The sign-off session's reference register for the ``scan_en`` budget is a packer link entry
(``u_egress_packer.u_link_in.entry[116]``), whose early clock arrival at SS lies 62 ps ahead of the
bridge register's late one. The
partial-load ratio at SS (44.0% against 45%) is the tightest power figure.

What would be tried next: a ``scan_en`` tree for the bridge's scan enables whose leg is timed against
the bridge's own clock branch, the tile's clock tree depth (174.6 ps alone against 169.4 in release
1.3, and up to 206 ps in rounds with other placements), the configuration broadcast's coupling (a
spacing rule on its nets), and the clock root on F15's tree.

Not run
-------

- The clock root trial was routed on F14, not on F15.
- The crosstalk estimate takes no switching windows or slews into account and leaves clock nets as
  they are.
- The SRAMs have only a typical view, so their power and the top's IR drop are estimates.
