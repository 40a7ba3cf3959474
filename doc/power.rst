Firebrat-SST power
==================

Firebrat-SST's standard-cell power is measured on the routed netlists of both levels, with the
parasitics extracted from each level's routed layout and with switching activity from the testbench's
three power runs. You get the power of the top's own cells and of each of the eight tile instances,
split into clock, sequential, combinational and leakage power, and the idle and partial-load ratios that
the specification limits to 15% and 45% of full load. The ratios are judged at the typical corner (TT
0.70 V 25 C) and at the corner of the specification's targets (SS 0.63 V 100 C). Release 1.3 meets both
limits and its own power targets.

The figures are those of release 1.3 from run F8, one ``make signoff NUM_THREADS=8`` call on a clean
clone of commit 8c61688, unless a table names another run. Release 1.2's figures come from run F7, the
same call on commit e73b486, and the 1.2 GHz grade's from run F15. Each table names the command that
gives it again.

Release 1.5.1: static IR at full load
-------------------------------------

From release 1.5.1 the sign-off command takes power, and so static IR, in the locked bench's
full-load window (the workload run from ``workload_from_ns`` to ``workload_to_ns``, 4,160.4 to
4,523.8 ns, in which all eight tiles compute) at SS 0.63 V 100 C, the corner of the targets. Release 1.5
took the whole run's mean at TT. The TT figures below come from copies of the two sign-off
configurations with the corner set to TT, run with ``--only power,ir`` into folders of their own.

.. list-table:: Power and static IR drop in the full-load window
   :header-rows: 1

   * - Level and build
     - Corner
     - Power
     - Worst drop (share of the supply)
     - Share of the level's limit
   * - Tile, F15's layout
     - SS
     - 6.330 mW
     - VSS 0.459% (2.89 mV), VDD 0.317%
     - 92% of 0.5%
   * - Tile, F15's layout
     - TT
     - 7.817 mW
     - VSS 0.469%
     - 94%
   * - Tile, round H1
     - SS
     - 6.380 mW
     - VSS 0.398% (2.51 mV), VDD 0.355% (2.24 mV)
     - 80%
   * - Tile, round H1
     - TT
     - 7.886 mW
     - 0.407% (2.85 mV)
     - 81%
   * - Tile, F18
     - SS
     - 6.452 mW
     - VSS 0.389% (2.45 mV), VDD 0.374% (2.35 mV)
     - 78%
   * - Tile, F18
     - TT
     - not run
     - not run on F18's layout
     - 
   * - Top (estimate), F15's layout
     - SS
     - 72.59 mW
     - VDD 1.414% (8.91 mV), VSS 1.221%
     - 57% of 2.5%
   * - Top (estimate), F15's layout
     - TT
     - 85.12 mW
     - 1.167%
     - 47%
   * - Top (estimate), F18
     - SS
     - 73.60 mW
     - VDD 1.414% (8.91 mV), VSS 1.219% (7.68 mV)
     - 57%
   * - Top (estimate), F18
     - TT
     - not run
     - not run on F18's layout
     - 

The tile's worst point stays at the clock leaf buffer ``clkbuf_leaf_3_clk_core`` (36.18, 57.24), north
of the tile's centre. 84% of its drop lies in the M1 and M2 rails and the V1 cuts: three LVT clock
buffers (the gated root ``BUFx16f``, a ``BUFx4`` and the leaf ``BUFx12``) share one 5.4 um VSS rail span
between the M5 straps at x 33.78 and 39.18 um, among the lane 2 accumulators at 2.8 times the tile's
mean power density, and draw 87 uA there (release 1.4.1: 68.5 uA). That local current grew faster than
the tile's power. With the M5 straps at a 3.6 um pitch, a what-if on F15's placement read 0.294%
(1.85 mV) on VSS and 0.230% on VDD, at 5.9% of M5's routing resource and no overflow; it is kept in
hand while the tile stays inside its share. The top's worst drop lies at ingress SRAM 0, whose 2 mW
count on top of its typical view, as in release 1.5.

Release 1.5, the 1.2 GHz grade
------------------------------

Release 1.5 runs ``clk_core`` at 833 ps (1.2 GHz) and keeps everything else of release 1.4.1. Its
figures below come from run F15, the release run (``make signoff NUM_THREADS=8`` on a clean clone of
commit b225189), whose own checks run ``make power-ratio POWER_STAGE=final`` with activity from the
testbench's 833 ps cases. Release 1.4.1's figures are those of run F13 at 909 ps, as in the section on
both corners. The windows span 436 ``clk_core`` cycles at full load (4,160.4 to 4,523.8 ns), 340 at
partial load (3,965.4 to 4,248.7 ns) and 6,003 at idle (621.4 to 5,622.3 ns), and every pin of both
levels has activity of its own.

.. list-table:: Release 1.5 against release 1.4.1, mW (runs F13 and F15, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Figure
     - F13, TT
     - F15, TT
     - F13, SS
     - F15, SS
     - Limit
   * - Standard cells, full load
     - 63.137
     - 67.601
     - 50.695
     - 54.691
     -
   * - Standard cells, partial load
     - 26.212
     - 28.794
     - 21.686
     - 24.058
     -
   * - Standard cells, idle
     - 5.889
     - 6.371
     - 5.660
     - 6.310
     -
   * - Partial load against full load
     - 41.5%
     - 42.6%
     - 42.8%
     - 44.0%
     - at most 45%
   * - Idle against full load
     - 9.3%
     - 9.4%
     - 11.2%
     - 11.5%
     - at most 15%
   * - Headroom to the partial-load limit
     - 2.200
     - 1.626
     - 1.127
     - 0.553
     -
   * - Headroom to the idle limit
     - 3.581
     - 3.769
     - 1.945
     - 1.894
     -
   * - Leakage, full load
     - 0.104 (0.2%)
     - 0.138 (0.2%)
     - 0.903 (1.8%)
     - 1.139 (2.1%)
     -
   * - Leakage, partial load
     - 0.117 (0.4%)
     - 0.158 (0.5%)
     - 1.028 (4.7%)
     - 1.310 (5.4%)
     -
   * - Leakage, idle
     - 0.123 (2.1%)
     - 0.166 (2.6%)
     - 1.089 (19.2%)
     - 1.393 (22.1%)
     -
   * - Six SRAMs, full load (estimate, typical view)
     - 6.796
     - 7.092
     - 6.796
     - 7.092
     -

Both corners meet both limits. Partial load at SS is the nearest, at 44.0% of full load and 0.553 mW
(1.0 point) under its limit. The clock rate rose by 9.1%. Full load rose by 7.1% at TT and 7.9% at SS,
while partial load rose by 9.9% and 10.9% and idle by 8.2% and 11.5%, so both ratios grew. Note that
the partial-load ratio at SS is the figure that any change of the grade must watch first.

Run F14, the grade's first trial (commit 783c3b1), read 44.3% and 11.8% at SS, only 0.374 mW under
the partial-load limit. Of the 0.218 mW by which F15's partial load at SS is lower, 0.207 mW is clock
power (6.132 against 6.339 mW), and F15's tile has 199 clock tree buffers where F14's had 210.

The next table splits the growth at SS by part of the array. At partial load every part grew more than
the clock rate, and leakage by 27.5%.

.. list-table:: Power at SS by part of the array, mW (runs F13 and F15, level tables of ``workload.power.rpt`` and ``partial.power.rpt`` in ``build/power/ss``)
   :header-rows: 1

   * - Part
     - Full, F13
     - Full, F15
     - Partial, F13
     - Partial, F15
     - Partial, change
   * - Top's own cells
     - 2.601
     - 2.909
     - 2.610
     - 2.940
     - +12.7%
   * - Tiles 0 and 1
     - 11.876
     - 12.681
     - 12.024
     - 13.262
     - +10.3%
   * - Tiles 2 to 7
     - 36.218
     - 39.101
     - 7.053
     - 7.856
     - +11.4%
   * - Leakage of all cells, included above
     - 0.903
     - 1.139
     - 1.028
     - 1.310
     - +27.5%

A forwarding tile (``u_tile_2``) draws 1.300 mW at SS against 1.161 mW. Its clock power grew from
0.448 to 0.475 mW (5.9%), less than the clock rate, its registers from 0.383 to 0.413 mW (8.1%), its
logic from 0.204 to 0.251 mW (23%) and its leakage from 0.126 to 0.161 mW (28%). Its leakage grew with
the tile's threshold mix, which a later section gives. Why its logic draws more than the clock rate
explains was not analysed.

Energy per complex MAC
~~~~~~~~~~~~~~~~~~~~~~

In the workload run all eight tiles run the CMAC kernel with ``DUAL`` set, and each takes one sample
a cycle. The testbench prints this rate as ``lane_rate``, which is the count of samples in a tile's
window times the 6 real MACs of a dual CMAC step, over the 6 lanes and the window's cycles. In run F15
at 833 ps it reads 1.0000 (293 samples in 293 cycles in each of the testbench's three windows), and at
909 ps it also read 1.0000. Each sample is one complex MAC, so the energy per complex MAC is::

  E = P_full / (N_tiles × r × f_core)

with the full-load standard-cell power P_full, N_tiles = 8, the rate r = 1.000 complex MAC per tile
and cycle, and f_core = 1 / 833 ps. The array then does 9.604 G complex MAC/s, against 8.801 G/s at
909 ps. Each step also runs pair 2's real FIR tap, whose energy is included. One sixth of E is the
energy per real MAC.

.. list-table:: Energy per complex MAC, pJ (runs F13 and F15)
   :header-rows: 1

   * - Figure
     - F13, TT
     - F15, TT
     - F13, SS
     - F15, SS
   * - Standard cells
     - 7.174
     - 7.039
     - 5.760
     - 5.695
   * - Standard cells and SRAMs (estimate)
     - 7.946
     - 7.778
     - 6.532
     - 6.433

The energy per complex MAC fell by 1.9% at TT and 1.1% at SS, because full-load power grew less than
the clock rate. The SRAMs' share rests on their typical view and is an estimate.

Cost of the threshold plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops and clock gates are RVT, clock buffers and logic LVT, and timing repair may take SLVT. At
833 ps repair took more LVT and SLVT cells. ``make vt-plan`` reports each cell's leakage at SS in the
idle run, where leakage weighs most, and sums it with the cell counts by threshold voltage and by unit.
With ``VT_BASE`` it also reads an earlier build in place and compares. A cell is counted in the unit
that its name gives (``g_lane`` for the lanes, ``u_config`` for the configuration and so on). Cells
that synthesis or layout named without a unit, about 70% of them, are counted in the unit that most of
their loads belong to, following unnamed loads forward, and where no load has a unit, in the unit of
their drivers. Clock tree buffers and spare cells are counted apart.

.. list-table:: Whole array by threshold voltage at SS, idle run (runs F13 and F15, ``make vt-plan``)
   :header-rows: 1

   * - Threshold voltage
     - Cells, F13
     - Cells, F15
     - Leakage, F13 (mW)
     - Leakage, F15 (mW)
     - Per cell, F15 (nW)
   * - RVT
     - 136,493 (87.0%)
     - 128,995 (81.1%)
     - 0.341 (31.3%)
     - 0.324 (23.3%)
     - 2.5
   * - LVT
     - 15,419 (9.8%)
     - 22,665 (14.3%)
     - 0.324 (29.8%)
     - 0.431 (30.9%)
     - 19.0
   * - SLVT
     - 4,973 (3.2%)
     - 7,335 (4.6%)
     - 0.425 (39.0%)
     - 0.638 (45.8%)
     - 87.0
   * - All
     - 156,885
     - 158,995
     - 1.089
     - 1.393
     -

An SLVT cell leaks about 35 times as much as an RVT cell, so 4.6% of the cells give 46% of the
leakage. Leakage at idle grew by 0.304 mW, 35.8 uW in each tile and 17.0 uW in the top's own cells.
The SLVT share stays far below its limit of 28% of cells.

With F13's leakage in place of F15's at each load, partial load at SS would read 43.7% and idle 11.0%
of full load, against 44.0% and 11.5%. The growth of leakage therefore costs 0.3 points of the
partial-load ratio and 0.5 points of the idle ratio at SS. At partial load it adds 0.282 mW, half of
the 0.553 mW that remain under the limit.

.. list-table:: One tile by unit at SS, idle run (runs F13 and F15, ``make vt-plan``, mean of the eight copies)
   :header-rows: 1

   * - Unit
     - Cells, F13
     - Cells, F15
     - LVT, F13
     - LVT, F15
     - SLVT, F13
     - SLVT, F15
     - Leakage, F13 (uW)
     - Leakage, F15 (uW)
   * - Lanes
     - 8,683
     - 8,789
     - 770
     - 1,429
     - 205
     - 332
     - 41.59
     - 59.76
   * - Readout
     - 2,824
     - 2,990
     - 596
     - 705
     - 111
     - 184
     - 20.53
     - 27.09
   * - Link in
     - 414
     - 423
     - 8
     - 17
     - 10
     - 14
     - 2.94
     - 3.70
   * - Link out
     - 1,601
     - 1,674
     - 124
     - 199
     - 70
     - 128
     - 11.67
     - 18.34
   * - Local store
     - 1,337
     - 1,332
     - 38
     - 29
     - 32
     - 39
     - 10.32
     - 11.98
   * - Sequencer
     - 437
     - 438
     - 45
     - 53
     - 43
     - 37
     - 4.85
     - 4.59
   * - Configuration
     - 2,988
     - 3,001
     - 61
     - 111
     - 114
     - 132
     - 19.18
     - 21.73
   * - Clock tree
     - 206
     - 199
     - 206
     - 199
     - 0
     - 0
     - 16.59
     - 16.43
   * - Spare cells
     - 255
     - 120
     - 0
     - 0
     - 0
     - 0
     - 0.24
     - 0.11
   * - Tile
     - 18,745
     - 18,966
     - 1,848
     - 2,742
     - 585
     - 866
     - 127.91
     - 163.74

The lanes carry half of the tile's growth (18.2 of 35.8 uW), with 659 more LVT and 127 more SLVT
cells. The link output and the readout add 6.7 and 6.6 uW. Most of the added LVT and SLVT cells are
logic gates that synthesis named without a unit (739 of the lanes' 786). Which paths they serve was not
analysed.

.. list-table:: Top's own cells by unit at SS, idle run (runs F13 and F15, ``make vt-plan``)
   :header-rows: 1

   * - Unit
     - Cells, F13
     - Cells, F15
     - SLVT, F13
     - SLVT, F15
     - Leakage, F13 (uW)
     - Leakage, F15 (uW)
   * - Bridge
     - 1,244
     - 1,258
     - 143
     - 288
     - 24.00
     - 40.54
   * - Feeder
     - 753
     - 759
     - 83
     - 60
     - 8.43
     - 6.59
   * - Packer
     - 1,746
     - 1,731
     - 54
     - 33
     - 9.72
     - 8.25
   * - Register block
     - 824
     - 834
     - 2
     - 10
     - 2.32
     - 3.69
   * - Ingress writer
     - 920
     - 926
     - 3
     - 5
     - 3.12
     - 2.71
   * - Egress reader
     - 629
     - 643
     - 8
     - 8
     - 2.14
     - 2.16
   * - Clock tree
     - 343
     - 393
     - 0
     - 0
     - 15.38
     - 17.72
   * - Spare cells and others
     - 466
     - 723
     - 0
     - 3
     - 0.60
     - 1.04
   * - Top's own cells
     - 6,925
     - 7,267
     - 293
     - 407
     - 65.70
     - 82.70

The top's own cells leak 17.0 uW more, 16.5 uW of it in the bridge, whose SLVT cells grew from 143
to 288. Of those 288, 227 are repair buffers (``rebuffer`` and ``load_slew`` cells). In run F14 the
top's own cells leaked 2.8 uW less than in F13, with 184 SLVT cells in the bridge. Both runs lay out the
same RTL, and which of the top's layout changes since F14 added the repair was not analysed.

Run F13's top is release 1.4's ECO top and its tile release 1.3's. Its counts agree with the threshold
table of release 1.3 below, and its leakage adds up to the 1.089 mW of the section on both corners.
Note that the unit of an unnamed cell is an attribution, not a fact of the netlist. A buffer that
feeds two units is counted in the one with more of its loads.

Static IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's IR check of run F15 counts the grade's power. The tile's analysis takes the
6.056 mW that the tile draws at TT over the sign-off's own workload run (7,139 ns at 833 ps), against
5.638 mW in F13. The top's takes 68.72 mW against 64.75 mW, made of 2.81 mW in its own cells,
48.45 mW for the eight tiles and 17.46 mW for the six SRAMs, which count 2 mW each on top of their
typical view.

.. list-table:: Static IR drop by level (runs F13 and F15, ``make signoff``)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - VDD, F13
     - VDD, F15
     - VSS, F13
     - VSS, F15
     - Share used, F15
   * - Tile
     - 0.5%
     - 0.28% (1.93 mV)
     - 0.28% (1.99 mV)
     - 0.32% (2.21 mV)
     - 0.42% (2.93 mV)
     - 84%
   * - Top (estimate)
     - 2.5%
     - 1.09% (7.60 mV)
     - 1.11% (7.77 mV)
     - 0.86% (6.05 mV)
     - 0.89% (6.21 mV)
     - 44%
   * - Sum
     - 3%
     - 1.36% (9.53 mV)
     - 1.39% (9.76 mV)
     - 1.18% (8.26 mV)
     - 1.31% (9.14 mV)
     - 46%

Both levels stay inside their shares. The tile's worse rail is VSS, at 0.42% against 0.32%, while its
power grew by 7.4%. Both of its worst points lie at the clock leaf buffer ``clkbuf_leaf_3_clk_core``,
north of the tile's centre, and why the drop grew more than the power was not analysed. The top's worst
VDD drop lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0, as in F13.

Note that the tile's 6.056 mW averages its power over the whole workload run, while a tile draws 7.82
to 8.18 mW at TT in the full-load window. If every current grew by the ratio of 8.18 to 6.056 mW, the
drops would be about 0.57% in the tile, over its share of 0.5%, and 1.50% at the top, 2.06% together
and inside the limit of 3%. That is arithmetic on these figures, not a measured drop.

Release 1.4
-----------

Release 1.4 wires 17 spare cells of the top into the egress-full interrupt in metal alone, so the cells
and their leakage are release 1.3's and only the activity of the new nets and the two clocked spare
flops adds power. The ECO top's own checks give these ratios (F9):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (F8)
     - Release 1.4 (F9)
     - Limit
   * - Idle against full load
     - 9.3% (5.886 of 63.133 mW)
     - 9.3% (5.889 of 63.137 mW)
     - at most 15%
   * - Partial load against full load
     - 41.5% (26.208 of 63.133 mW)
     - 41.5% (26.212 of 63.137 mW)
     - at most 45%
   * - Flops behind clock gates
     - 97.4%
     - 97.39% (38,025 of 39,045)
     - at least 90%
   * - SLVT share
     - 3.2%
     - 3.17% (4,973 of 156,885)
     - at most 28%

The flag and ``reg_irq`` run on free-running ``clk_fab`` leaves, and enable bit 5 sits behind the
``IRQ_ENABLE`` write gate. The top's own flops are therefore 1,553 gated of 1,661 (93.50%), with 67
ungated on ``clk_fab`` against F8's 65. The rest of this guide keeps release 1.3's figures.

``make eco-power-causes`` splits the change from the routed release 1.3 top by cause (run F11). Power
rises by 0.004 mW at full and partial load and by 0.003 mW at idle, all of it in the top's own cells:
about 2 uW in its clock buffers and gates and 2 uW in its registers and logic, among them the 17
spares in use. The tiles and the SRAMs do not change. The script counts a spare cell in use
as the logic it has become, and finds 334 of the top's 351 spare logic cells unused.

Both corners
------------

The specification states its targets at SS 0.63 V 100 C, so each power run is reported at TT and at SS
from the same netlists, parasitics and dumps, with only the cell libraries changed. The SRAMs have a
typical view only, so their power is the same at both corners and is an estimate. It is not
standard-cell power and stays out of the ratios.

.. list-table:: Release 1.4.1 ECO top at both corners, mW (run F11's build of commit 4ca807e, recomputed with ``make eco-power-ratio``, and run F13's own check on commit 45a3323, which gives the same figures)
   :header-rows: 1

   * - Figure
     - TT 0.70 V 25 C
     - SS 0.63 V 100 C
     - Limit
   * - Standard cells, full load
     - 63.137
     - 50.695
     -
   * - Standard cells, partial load
     - 26.212
     - 21.686
     -
   * - Standard cells, idle
     - 5.889
     - 5.660
     -
   * - Partial load against full load
     - 41.5%
     - 42.8%
     - at most 45%
   * - Idle against full load
     - 9.3%
     - 11.2%
     - at most 15%
   * - Headroom to the partial-load limit
     - 2.200
     - 1.127
     -
   * - Headroom to the idle limit
     - 3.581
     - 1.945
     -
   * - Leakage, full load
     - 0.104 (0.2%)
     - 0.903 (1.8%)
     -
   * - Leakage, partial load
     - 0.117 (0.4%)
     - 1.028 (4.7%)
     -
   * - Leakage, idle
     - 0.123 (2.1%)
     - 1.089 (19.2%)
     -
   * - Six SRAMs, full load (estimate, typical view)
     - 6.796
     - 6.796
     -

Both corners meet both limits. The TT figures are those of run F11's own check, unchanged, and run
F13 (release 1.4.2, the same layouts) gives the same figures at both corners. At SS the
dynamic power falls to 79% of its TT value, close to the square of 0.63 V over 0.70 V, while leakage
grows about nine times. Idle power is mostly the clock trees with every gate closed, so leakage takes the
largest share there and the idle ratio rises the most, from 9.3% to 11.2%. Partial load is the nearer
limit at SS, with 1.127 mW of headroom against 2.200 mW at TT.

Note that SS leakage sets the margin. If every cell's SS leakage grew by one factor while dynamic power
stayed, partial load would reach its limit at about 2.8 times the leakage above and idle at about 3.0
times. That is arithmetic on this table, not a measurement. A netlist with a different threshold mix
(the SLVT share is 3.2% of cells against a limit of 28%) must be measured again at SS.

The release 1.3 top's power folder, recomputed from the same build with ``make power-ratio
POWER_STAGE=final``, gives 50.692, 21.683 and 5.657 mW at SS (42.8% and 11.2%) and the same leakage
to within 0.001 mW.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 keeps release 1.2's functions, ports, outlines and testbench, and removes power that did no
work at its cause. These of its changes move power:

* The tile's clock tree puts up to 64 registers within a 100 um span on one leaf (commit f4da240), so
  that each clock gate's word hangs on one leaf. The tree holds 206 buffers a tile in place of 335.
* Hold repair buffers only the ends under its margin at both levels, and at the clock tree stage it
  may use the library's delay cells (commits 1e37126, 526b84a and 8d1d7bc in the tile, 1acfc78,
  e80a5de, a4bfb11 and d2acd44 at the top). The array holds 688 hold buffers in place of 3,597.
* Every tile output drives its top net through a held buffer of its own, a BUFx6f on the read data and
  busy bit and a BUFx4 on the links, the credit and the scan outputs (commit 9ec4e8d).
* The link FIFO no longer keeps a next read pointer and a next read select, 12 flops fewer in each
  FIFO (commit ceb0225). The sequencer keeps its step clock closed in forward mode and runs its commit
  flag on the core clock (commit 9fb4118).

.. list-table:: Release 1.3 against release 1.2, mW at TT (``make signoff`` in runs F7 and F8)
   :header-rows: 1

   * - Figure
     - Release 1.2 (F7)
     - Release 1.3 (F8)
     - Release 1.3 target
     - Limit
   * - Standard cells, full load
     - 64.964
     - 63.133
     - not above 64.964
     -
   * - The top's own cells, full load
     - 3.360
     - 3.187
     -
     -
   * - One tile, full load (mean of eight)
     - 7.701
     - 7.493
     -
     -
   * - Forwarding tile, partial load (mean of tiles 2 to 7)
     - 1.668
     - 1.337
     -
     -
   * - Standard cells, partial load
     - 28.797 (44.3%)
     - 26.208 (41.5%)
     - below 28.797 and at most 43.0% of full load
     - 45% of full load
   * - Partial-load headroom to the limit
     - 0.437 (0.7 points)
     - 2.202 (3.5 points)
     -
     -
   * - Standard cells, idle
     - 6.920 (10.7%)
     - 5.886 (9.3%)
     - at most 10.7% of full load
     - 15% of full load
   * - Six SRAMs, full load (estimate)
     - 6.796
     - 6.796
     -
     -
   * - Flops behind clock gates
     - 97.4% (38,133 of 39,143)
     - 97.4% (38,025 of 39,043)
     -
     - at least 90%
   * - SLVT share of cells
     - 3.5% (5,670 of 162,803)
     - 3.2% (4,973 of 156,885)
     -
     - at most 28%
   * - Static IR drop, tile, worse rail
     - 0.25% (1.73 mV)
     - 0.32% (2.21 mV)
     -
     - 0.5%
   * - Static IR drop, top, worse rail (estimate)
     - 1.09% (7.63 mV)
     - 1.09% (7.60 mV)
     -
     - 2.5%

Partial load fell from 44.3% to 41.5% of full load, so its headroom to the limit grew from 0.7 to 3.5
points. It lies 0.939 mW below the release's 43.0%, and idle lies 0.869 mW below its 10.7%.

The next table splits the change by the cells that carry it. ``make power-cells`` lists every cell's
power in each power run of a built array, from the same netlists, parasitics and activity as
``make power-ratio POWER_STAGE=final``, and ``make power-causes POWER_BASE=DIR`` sums the cells of this
build and of the earlier one by level and kind and prints the change. Clock buffers and gates are the
cells whose every output is a clock, hold buffers the cells named ``hold*``, and port buffers those named
``port_buffer_*``, split by the tile netlist into those behind an input and those ahead of an output.
Registers and logic are all other cells. The ratio column gives how far the partial-load ratio would
move from run F7's 44.33% if that change alone were made, and the trial column names the trial of
release 1.3 that first showed the change on its own.

.. list-table:: Change from run F7 to run F8 by cause, mW at TT (``make power-cells`` in both builds, then ``make power-causes POWER_STAGE=final POWER_BASE=`` F7's build in F8's)
   :header-rows: 1

   * - Change
     - Full load
     - Partial load
     - Idle
     - Ratio, points
     - Trial
   * - Clock buffers and gates of the eight tiles, 335 to 206 buffers a tile
     - -1.008
     - -1.283
     - -0.948
     - -1.31
     - L5
   * - Hold buffers of the eight tiles, 330 to 51 a tile
     - -0.530
     - -0.514
     - 0.000
     - -0.43
     - L7
   * - Input port buffers of the eight tiles, which now drive the link's entry registers
     - +0.232
     - +0.240
     - 0.000
     - +0.21
     -
   * - Hold buffers of the top, 957 to 280
     - -0.120
     - -0.127
     - 0.000
     - -0.11
     - M1, M4
   * - Output port buffers of the eight tiles, a BUFx4 on 40 outputs
     - -0.071
     - -0.053
     - 0.000
     - -0.03
     - L9
   * - Registers and logic of tiles 2 to 7
     - -0.210
     - -0.725
     - +0.005
     - -0.98
     - R-a, R-b
   * - Registers and logic of tiles 0 and 1
     - -0.071
     - -0.076
     - +0.002
     - -0.07
     - R-a, R-b
   * - The top's other cells
     - -0.053
     - -0.052
     - -0.092
     - -0.04
     -
   * - All standard cells
     - -1.831
     - -2.589
     - -1.034
     - -2.82
     -

The tree builder's own leaf span split the tile's wide gated words (31 to 41 registers over 45 to 68 um
in the kernel table, the local store and the readout delay words) into 5 to 9 leaves of 3 to 8
registers, and how far it split them followed the placement. That is why the tile's tree grew from 225
buffers in run F4 to 335 in run F7, which release 1.2 left unexplained. With leaves of up to 64
registers in a 100 um span, the tree builds 193 to 211 buffers on the placements of runs F4, F5 and F7,
and trial L5 on run F7's placement took it from 335 to 206. Each tile's clock buffers and gates now draw
0.466 mW at idle against 0.584 mW, and this is the largest saving at every load.

At global route the router's hold repair used to pad ends that already met the margin. In run F7 it
added 193 buffers on 268 such ends in the tile, most of the tile's flop-to-flop hold buffers, and 367 of
the 380 buffers that it placed at the top's global route. Hold repair now buffers only the ends under
the margin. In the tile it aims 3 ps past the 6 ps margin, because the router's estimates read hold up
to 3 ps better than sign-off's extraction. At the clock tree stage it may take the delay cells HB1 to
HB4, of which one does the work of several BUFx2, while the port buffers keep their size. Trial L7 took
the tile from 266 to 151 hold buffers after the new tree, and trials M1 and M4 took the top from 957 to
597 and 271. In the tile the delay cells saved no cell (trial I2 against I1, 91 to 90 hold cells). Run F8 holds 51 in each tile and 280 at the
top.

Where the link inputs' hold buffers are gone, each input's BUFx4 port buffer drives the eight entry
registers' data pins itself. The input port buffers therefore draw 0.240 mW more at partial load, which
gives back nearly half of what the tiles' hold buffers saved. The 40 link, credit and scan outputs
traded their BUFx6f for a BUFx4, with 0.51 fF of input against 1.12 fF, since their top nets end on the
next tile's pins. The read data and busy bit keep a BUFx6f, because they run to the bridge in the south
strip.

The link FIFO's next read pointer and next read select drew 9.4 and 15.6 uW in run F7's tile 2. Commit
ceb0225 takes the next select from the registers the FIFO already has, in the tile and in the egress
packer's copy. Commit 9fb4118 keeps the sequencer's step clock closed in forward mode, since a
forwarding tile pops without a fire decision, and runs the commit flag on the core clock, because a
forwarded CMT marker must still set it. At placement, before any clock tree or hold buffer, rounds R-a
(ceb0225) and R-b (with 9fb4118) took the forwarding tile from 0.953 to 0.915 and 0.817 mW, and partial
load from 21.556 to 21.251 and 20.631 mW (``make power-ratio POWER_STAGE=7_place``). In run F8 the
registers and logic of the six forwarding tiles draw 0.725 mW less at partial load. That row also
carries the lighter loads of the flops whose hold buffers were removed.

The top's clock tree was built again over the new tiles, with 343 buffers against 334. Its buffers draw
0.062 mW less at partial load and 0.093 mW less at idle (clock buffers and gates), and the top's other cells changed little. Why
the top's buffers draw less was not analysed.

Workloads and windows
---------------------

Each power run of the testbench marks the start and end of its window, and the activity is taken over
exactly that window. ``clk_core`` runs at 909 ps (1.1 GHz) and ``clk_fab`` at 1.667 ns, as in the
functional constraints.

.. list-table:: Power runs (run F8, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Load
     - Bench run
     - Traffic in the window
     - Window (ns)
     - ``clk_core`` cycles
   * - Full
     - ``workload``
     - all eight tiles run the complex MAC on the stream
     - 4,438.8 to 4,820.5
     - 420
   * - Partial
     - ``partial``
     - tiles 0 and 1 run the complex MAC, tiles 2 to 7 forward
     - 4,167.1 to 4,470.5
     - 334
   * - Idle
     - ``idle``
     - configured, no tokens, both clocks running
     - 623.0 to 5,623.9
     - 5,502

The windows are the same as in run F7. In the full and partial runs the stream passes the top at the
same rate, so the top's own power is nearly the same in both.

How the figures are made
------------------------

To keep the simulation model small, every load is simulated nine times from the same seed. The first run
has the top's routed netlist with all eight tiles in RTL and finds the window. Each of the other eight
runs puts the routed tile netlist in one tile instance, keeps the other seven in RTL, and dumps the
top's netlist and that instance over the window. Every run must pass the testbench's own checks with the
same window as the first.

Two power sessions a load then read the activity, one at the typical corner (ASAP7 TT, 0.70 V, 25 C)
and one at the slow corner (ASAP7 SS, 0.63 V, 100 C), each with the NLDM libraries of every threshold
voltage and the SRAM's typical view. Each links the top over the tile's
netlist with the hierarchy kept, reads the top's SPEF, reads the tile's SPEF once under each tile
instance, and reads the eight dumps, each under its own instance. Every tile instance therefore carries
the activity of its own place in the ring.

.. list-table:: Pins with activity of their own, every load (run F8, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Level
     - Pins
     - Annotated from the dumps
   * - Top, own cells
     - 26,284
     - 100%
   * - Each tile instance
     - 79,459
     - 100%
   * - Whole array
     - 661,956
     - 100%

Of all drivers, 2,185 have no parasitics. They are the 2,119 outputs of the spare cells, which are left
open, and 66 unused carry outputs of adders.

The check reads the three reports of each corner and prints, for each corner, the idle, partial-load
and full-load power, both ratios, the leakage share of each load and PASS or FAIL. It fails when a ratio
is over its limit at either corner. It also fails when any level is below 95% annotated, when a tile
instance is missing or has no dump of its own, when a report's header names another corner than its set,
or when the two corners' reports of one load differ in window, dumps, netlists or parasitics. The TT
reports lie in the power folder (``build/power`` or ``build/power_eco``) and the SS reports in its
``ss`` folder.

Power by level
--------------

Clock power is that of the clock buffers and clock gates. Sequential power is that of the registers,
including their clock pins. The three groups are dynamic power, and the leakage of all three is given
apart.

.. list-table:: Standard-cell power by level and group, mW (run F8, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Load
     - Level
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - Full
     - top, own cells
     - 1.284
     - 1.182
     - 0.713
     - 0.007
     - 3.187
   * - Full
     - one tile (mean of eight)
     - 1.120
     - 2.554
     - 3.807
     - 0.012
     - 7.493
   * - Full
     - whole array
     - 10.247
     - 21.616
     - 31.166
     - 0.104
     - 63.133
   * - Partial
     - top, own cells
     - 1.278
     - 1.187
     - 0.725
     - 0.007
     - 3.198
   * - Partial
     - computing tile (mean of 0 and 1)
     - 1.124
     - 2.565
     - 3.792
     - 0.012
     - 7.493
   * - Partial
     - forwarding tile (mean of 2 to 7)
     - 0.565
     - 0.485
     - 0.272
     - 0.014
     - 1.337
   * - Partial
     - whole array
     - 6.919
     - 9.228
     - 9.943
     - 0.117
     - 26.208
   * - Idle
     - top, own cells
     - 0.538
     - 0.107
     - 0.000
     - 0.008
     - 0.653
   * - Idle
     - one tile (each of eight)
     - 0.466
     - 0.170
     - 0.005
     - 0.014
     - 0.654
   * - Idle
     - whole array
     - 4.264
     - 1.463
     - 0.036
     - 0.123
     - 5.886

The whole-array rows are sums over the top and the eight instances, so their groups can differ from the
total by 0.001 mW of rounding.

.. list-table:: Change from run F7 to run F8 by level and group, mW (``make power-ratio POWER_STAGE=final`` in both)
   :header-rows: 1

   * - Load
     - Level
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - Full
     - top, own cells
     - -0.062
     - +0.002
     - -0.115
     - +0.002
     - -0.173
   * - Full
     - one tile (mean of eight)
     - -0.126
     - +0.006
     - -0.087
     - 0.000
     - -0.207
   * - Full
     - whole array
     - -1.067
     - +0.051
     - -0.814
     - -0.001
     - -1.831
   * - Partial
     - top, own cells
     - -0.062
     - +0.002
     - -0.120
     - +0.002
     - -0.178
   * - Partial
     - computing tile (mean of 0 and 1)
     - -0.126
     - +0.005
     - -0.092
     - 0.000
     - -0.213
   * - Partial
     - forwarding tile (mean of 2 to 7)
     - -0.171
     - -0.064
     - -0.095
     - 0.000
     - -0.331
   * - Partial
     - whole array
     - -1.342
     - -0.373
     - -0.873
     - -0.002
     - -2.589
   * - Idle
     - top, own cells
     - -0.093
     - -0.001
     - 0.000
     - +0.002
     - -0.092
   * - Idle
     - one tile (each of eight)
     - -0.118
     - +0.002
     - -0.001
     - 0.000
     - -0.118
   * - Idle
     - whole array
     - -1.037
     - +0.017
     - -0.011
     - -0.002
     - -1.034

Clock power falls at every level and load, because of the tiles' smaller trees. The top's combinational
power falls with its hold buffers. A forwarding tile also draws less sequential power, since its
sequencer's registers no longer see the clock.

.. list-table:: Standard-cell power by instance, mW (``make power-ratio POWER_STAGE=final`` in runs F7 and F8)
   :header-rows: 1

   * - Instance
     - Full, F7
     - Full, F8
     - Partial, F7
     - Partial, F8
     - Idle, F7
     - Idle, F8
   * - top, own cells
     - 3.360
     - 3.187
     - 3.376
     - 3.198
     - 0.745
     - 0.653
   * - ``u_tile_0``
     - 7.636
     - 7.426
     - 7.665
     - 7.451
     - 0.772
     - 0.654
   * - ``u_tile_1``
     - 7.582
     - 7.373
     - 7.747
     - 7.535
     - 0.772
     - 0.654
   * - ``u_tile_2``
     - 7.755
     - 7.545
     - 1.654
     - 1.319
     - 0.772
     - 0.654
   * - ``u_tile_3``
     - 7.747
     - 7.537
     - 1.722
     - 1.389
     - 0.772
     - 0.654
   * - ``u_tile_4``
     - 7.749
     - 7.538
     - 1.654
     - 1.319
     - 0.772
     - 0.654
   * - ``u_tile_5``
     - 7.755
     - 7.545
     - 1.655
     - 1.321
     - 0.772
     - 0.654
   * - ``u_tile_6``
     - 7.657
     - 7.448
     - 1.655
     - 1.320
     - 0.772
     - 0.654
   * - ``u_tile_7``
     - 7.723
     - 7.534
     - 1.671
     - 1.356
     - 0.772
     - 0.654
   * - whole array
     - 64.964
     - 63.133
     - 28.797
     - 26.208
     - 6.920
     - 5.886

The report of each load (``build/power/workload.power.rpt``, ``partial.power.rpt`` and
``idle.power.rpt``) lists every instance, and every block of each instance with the part of its power in
registers whose clock is stopped.

At idle the clock trees take 4.264 of the array's 5.886 mW. Each tile's clock buffers and gates draw
0.466 mW with every clock gate closed, and the top's draw 0.538 mW. Leakage is 2.1% of the standard-cell
power at idle and less at the other loads, so at TT the threshold mix barely moves the ratios. At SS it
is 19.2% at idle, as the section on both corners shows.

Ratios against the limits
-------------------------

.. list-table:: Ratios of standard-cell power (run F8, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Ratio
     - Power (mW)
     - Measured
     - Release 1.3 target
     - Limit
     - Headroom to the limit (mW)
     - Result
   * - Idle to full load
     - 5.886 / 63.133
     - 9.3%
     - 10.7%
     - 15%
     - 3.584
     - met
   * - Partial to full load
     - 26.208 / 63.133
     - 41.5%
     - 43.0%
     - 45%
     - 2.202
     - met

The headroom is the power that the load could add before it reaches its limit at the same full-load
figure. Partial load also stays below run F7's 28.797 mW and full load below its 64.964 mW, as the
release's targets ask.

Clock gating and threshold voltages
-----------------------------------

.. list-table:: Flops behind clock gates (run F8, ``scripts/gated_share.py``)
   :header-rows: 1

   * - Level
     - Gated flops
     - Share
     - Ungated
   * - Tile
     - 4,559 of 4,673
     - 97.6%
     - 114 on ``clk_core``
   * - Top, own flops
     - 1,553 of 1,659
     - 93.6%
     - 41 on ``clk_core``, 65 on ``clk_fab``
   * - Whole array
     - 38,025 of 39,043
     - 97.4%
     - 1,018

The specification asks for at least 90% of flops behind clock gates. The spare flops have their clock
pins tied and are left out of these counts. Against run F7 each tile lost the FIFO's 12 flops, and its
commit flag moved from behind the step clock's gate to the core clock.

.. list-table:: Cells and area by threshold voltage (run F8, ``scripts/vt_share.py``)
   :header-rows: 1

   * - Level
     - RVT cells
     - LVT cells
     - SLVT cells
     - RVT area
     - LVT area
     - SLVT area
   * - Tile
     - 16,312 (87.0%)
     - 1,848 (9.9%)
     - 585 (3.1%)
     - 3,043.2 um² (91.7%)
     - 229.4 um² (6.9%)
     - 45.0 um² (1.4%)
   * - Top, own cells
     - 5,997 (86.6%)
     - 635 (9.2%)
     - 293 (4.2%)
     - 1,025.6 um² (89.6%)
     - 93.9 um² (8.2%)
     - 25.7 um² (2.2%)
   * - Whole array
     - 136,493 (87.0%)
     - 15,419 (9.8%)
     - 4,973 (3.2%)
     - 25,371.2 um² (91.6%)
     - 1,929.0 um² (7.0%)
     - 385.4 um² (1.4%)

The tile holds 18,745 counted cells (3,317.5 um²), the top 6,925 of its own (1,145.2 um²) and the whole
array 156,885 (27,685.6 um²), against 19,404, 7,571 and 162,803 in run F7.

Counts leave out tap, fill and decap cells and include the spare cells. The SLVT limit is 28% of cells.

Spare cells
-----------

The spare cells are idle, with every input tied low and every output open, so they draw leakage alone.

.. list-table:: Spare cells of run F8's final layouts (``make spares-tile``, ``make spares-top``)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um²)
     - Leakage at TT (nW)
     - Largest distance (um)
   * - Tile, each
     - 17
     - 255
     - 28.0
     - 24.8
     - 20.5
   * - Top's own
     - 27
     - 405
     - 44.5
     - 39.5
     - 47.6
   * - Array
     - 163
     - 2,445
     - 268.5
     - 238
     -

The array's spares leak 0.24 uW at TT, about 0.2% of the array's standard-cell leakage at full load, so
they move neither ratio.

Forwarding tiles
----------------

Tile 2 draws 1.319 mW forwarding, against 0.654 mW at idle, and a computing tile 7.493 mW. The table
compares tile 2 in the partial and idle runs block by block, before and after. A block is named by the
first part of its cells' names, and cells that layout or synthesis named without a block (clock buffers,
port buffers, hold buffers and most logic gates) are counted apart.

.. list-table:: Tile 2 forwarding and idle, uW (runs F7 and F8, block table of ``partial.power.rpt`` and ``idle.power.rpt``)
   :header-rows: 1

   * - Block
     - Idle, F7
     - Forwarding, F7
     - Idle, F8
     - Forwarding, F8
     - Forwarding, change
   * - ``u_link_in``
     - 5.4
     - 221.7
     - 5.4
     - 202.7
     - -19.0
   * - ``u_link_out``
     - 42.0
     - 120.0
     - 42.0
     - 122.4
     - +2.4
   * - ``u_sequencer``
     - 3.6
     - 64.0
     - 5.0
     - 13.8
     - -50.2
   * - ``u_config``
     - 64.2
     - 103.7
     - 64.9
     - 104.0
     - +0.3
   * - ``u_local_store``
     - 60.8
     - 60.8
     - 61.3
     - 61.3
     - +0.5
   * - six lanes
     - 24.4
     - 24.4
     - 24.4
     - 24.4
     - 0.0
   * - ``u_readout``
     - 20.2
     - 20.2
     - 20.2
     - 20.2
     - 0.0
   * - cells without a block
     - 551.4
     - 1,038.9
     - 430.9
     - 770.6
     - -268.3
   * - Tile
     - 771.9
     - 1,653.7
     - 654.1
     - 1,319.4
     - -334.3

The next table splits the cells without a block by kind. It sums tile 2's cells in the cell lists that
``make power-cells`` writes (``build/power/partial.cells.txt`` and ``idle.cells.txt``) by their names
and by the cells' clock group.

.. list-table:: Cells of tile 2 without a block, uW (``make power-cells`` in runs F7 and F8)
   :header-rows: 1

   * - Kind
     - Idle, F7
     - Forwarding, F7
     - Idle, F8
     - Forwarding, F8
     - Forwarding, change
   * - clock buffers
     - 529.1
     - 659.7
     - 410.6
     - 493.6
     - -166.1
   * - logic gates
     - 12.7
     - 193.3
     - 11.2
     - 142.7
     - -50.7
   * - port buffers
     - 0.0
     - 65.4
     - 0.0
     - 87.0
     - +21.6
   * - hold buffers
     - 0.1
     - 63.5
     - 0.0
     - 0.2
     - -63.3
   * - repair buffers
     - 6.6
     - 43.9
     - 6.1
     - 37.5
     - -6.4
   * - clock gates
     - 2.9
     - 13.1
     - 2.9
     - 9.6
     - -3.5
   * - all
     - 551.4
     - 1,038.9
     - 430.9
     - 770.6
     - -268.3

The input FIFO, the output link and the port buffers are the forwarding itself. The sequencer no longer
steps in forward mode, and its power fell from 64.0 to 13.8 uW. The local store and the lanes draw no
more than at idle. Of what remains in the FIFO, about 80 uW a forwarding tile is in the data pins of its
272 entry registers, which see every sample. Holding them still entry by entry would cost up to 272
cells, so it was not done.

SRAMs
-----

The six ``fakeregfile_128x64`` SRAMs have a typical view only, so every SRAM figure is an estimate. They
are left out of the ratios, which count standard cells alone.

.. list-table:: SRAM power, six macros together (estimates, run F8)
   :header-rows: 1

   * - Figure
     - mW
     - Command
   * - Full load, typical view
     - 6.796
     - ``make power-ratio POWER_STAGE=final``
   * - Partial load, typical view
     - 6.849
     - ``make power-ratio POWER_STAGE=final``
   * - Idle, typical view
     - 0.773
     - ``make power-ratio POWER_STAGE=final``
   * - Counted for IR drop, 2 mW each
     - 12.00
     - ``make signoff``
   * - Added for IR drop, typical view over the sign-off's workload run
     - 5.15
     - ``make signoff``
   * - Counted for IR drop in all
     - 17.15
     - ``make signoff``

At idle each SRAM draws only its leakage of 0.129 mW, because its clock gate opens only in cycles with
an access. For IR drop, the top's sign-off counts 2 mW for each SRAM on top of the power that the
typical view gives over the sign-off's own workload run.

IR drop
-------

The specification limits static IR drop to 3% per rail and shares it as 0.5% inside the tile and 2.5% at
the top, because the two drops add. At 0.70 V these are 3.5 mV and 17.5 mV.

.. list-table:: Static IR drop by level (run F8, ``make signoff``)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - VDD
     - VSS
     - Share used
     - Feed
   * - Tile
     - 0.5%
     - 0.28% (1.93 mV)
     - 0.32% (2.21 mV)
     - 63%
     - the tile's 42 M6 supply pins a rail, where the top's M7 straps land
   * - Top (estimate)
     - 2.5%
     - 1.09% (7.60 mV)
     - 0.86% (6.05 mV)
     - 43%
     - 96 points a rail on M9, from 24 VDD and 24 VSS bumps
   * - Sum
     - 3%
     - 1.36% (9.53 mV)
     - 1.18% (8.26 mV)
     - 45%
     -

The tile's worst VDD drop is at a logic cell a little north of its centre, and its worst VSS drop at a
leaf buffer of its clock tree in the south-east quarter. The tile's worse rail rose from 0.25% to 0.32%
while its sign-off power fell from 5.822 to 5.638 mW. Its worst point is now a clock leaf buffer, and
the leaves now drive up to 64 registers each, but the cause of the rise was not analysed. The top's
worst VDD drop lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0, both on the west edge, as
in run F7.

The share used is the worse rail's drop over the level's share. The top's figures are estimates, because
they rest on the SRAM's typical-only view.

Each analysis holds its feed points at the ideal supply. The top is fed from the SoC's bumps, 24 a rail
in three rows of eight about 50 um apart, with the VSS rows offset from the VDD rows and a pair over the
ingress SRAMs. Each bump feeds the four crossings of its rail's M8 and M9 straps under its 16 um pad,
and the top's sign-off configuration lists the 96 points of each rail. The drop in your package and
bumps comes on top of these figures.

.. list-table:: Power that each IR-drop analysis counts (run F8, ``make signoff``)
   :header-rows: 1

   * - Level
     - Part
     - mW
   * - Tile
     - standard cells, from the tile's own sign-off workload run
     - 5.638
   * - Top
     - own standard cells, from the top's sign-off workload run
     - 2.49
   * - Top
     - eight tiles at 5.638 mW each
     - 45.10
   * - Top
     - six SRAMs, estimate
     - 17.15
   * - Top
     - total
     - 64.75

Note that the tile's 5.638 mW averages its power over the 7,629 ns of the sign-off's whole workload run,
of which the full-load window is 382 ns, so it lies below the 7.37 to 7.55 mW that a tile draws in that
window. If every current grew by the ratio of 7.55 to 5.638, the drops would be about 0.42% in the tile
and 1.45% at the top, still inside their shares. That is an estimate, not a measured figure.

Earlier releases
----------------

Release 1.2 (run F7, commit e73b486) read 44.3% of full load at partial load and 10.7% at idle. Release
1.1 (run F4, commit cd2ecf1) read 43.7%, and release 1.0 (run F2, commit 729c2d5) 43.6%. The two shared
the tile, and the release 1.1 ECO added 0.144 mW to the top's own cells at full load. Before commit
729c2d5, partial load read 49.3% of full load, because the stream toggled the data pins of the local
store's word flops and of the lanes' operand flops behind stopped clocks.

Regenerating the figures
------------------------

Run these from the project's root on a routed build. ``make power-ratio`` took about 4 minutes with 8
threads in run F8, at TT alone, and writes its reports under ``build/power`` and ``build/power/ss``. On
run F11's build, whose activity was already made, the six sessions of both corners took 1 min 39 s with
4 threads. On run F14's build the whole call, activity included, took 3 min 29 s with 4 threads, and
``make vt-plan`` with an earlier build took 45 s. For the 1.2 GHz grade ``make signoff`` runs ``make
power-ratio POWER_STAGE=final`` and the gating and threshold scripts on the whole array, and writes
their logs to ``build/own_checks/power.log``, ``gated.log`` and ``vt.log``. Release 1.4.1's sign-off
ran ``make eco-power-ratio`` on the ECO top and wrote them to ``build/own_checks_eco``.

.. list-table::
   :header-rows: 1

   * - Tables
     - Command
   * - Both corners, release 1.4.1 ECO top
     - ``make eco-power-ratio NUM_THREADS=4`` at commit 45a3323
   * - Release 1.5 at both corners, energy per complex MAC
     - ``make power-ratio POWER_STAGE=final NUM_THREADS=4``, and the ``lane_rate`` figure in
       ``build/power/logs/workload.window.log``
   * - Cost of the threshold plan
     - ``make vt-plan POWER_STAGE=final VT_NAME=F15 VT_BASE=`` the earlier build ``VT_BASE_NAME=F13
       VT_BASE_TOP=firebrat_eco VT_BASE_POWER=power_eco``, after ``make power-ratio POWER_STAGE=final``
   * - Power runs, pins annotated, power by level and instance, ratios, tile 2 by block, SRAM power
       from the typical view
     - ``make power-ratio POWER_STAGE=final NUM_THREADS=8``
   * - Change by cause, cells of tile 2 without a block
     - ``make power-cells POWER_STAGE=final`` in each build, then ``make power-causes POWER_STAGE=final
       POWER_BASE=`` the earlier build; tile 2's cells summed by name from the cell lists
   * - Flops behind clock gates, tile
     - ``python3 scripts/gated_share.py build/firebrat_tile/final.v LIBS``
   * - Flops behind clock gates, top's own and whole array
     - ``python3 scripts/gated_share.py build/firebrat/final.v build/firebrat_tile/final.v LIBS --top
       firebrat``, whose lines by module give each level
   * - Threshold voltages
     - ``python3 scripts/vt_share.py NETLISTS --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef``,
       where NETLISTS is ``build/firebrat_tile/final.v`` for the tile, ``build/firebrat/final.v`` for
       the top's own cells, or both with ``--top firebrat`` for the whole array
   * - Spare cells
     - ``make spares-tile`` and ``make spares-top``
   * - IR drop, power that it counts, SRAMs counted for IR
     - ``make signoff``, then ``ir_drop_pct``, ``ir_drop_mv``, ``power_mw`` and ``macro_power_mw`` in
       ``build/signoff/firebrat_tile/report.json`` and ``build/signoff/firebrat/report.json``

LIBS stands for ``$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*`` and
``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib``.
