Firebrat-SST power
==================

Firebrat-SST's standard-cell power is measured on the routed netlists of both levels, with the
parasitics extracted from each level's routed layout and with switching activity from the testbench's
three power runs. You get the power of the top's own cells and of each of the eight tile instances,
split into clock, sequential, combinational and leakage power, and the idle and partial-load ratios
that the specification limits to 15% and 45% of full load. Both ratios are met.

The delivered top is release 1.1, release 1.0's routed top with a functional ECO in the egress logic.
Its figures come first, from run F4. The sections after them give the full breakdown of release 1.0
from run F2, one ``make signoff NUM_THREADS=8`` call on a clean clone of commit 729c2d5, unless they
name another build. The tile is the same in both releases, so its figures hold for both. Each table
names the command that gives it again.

Release 1.1
-----------

Run F4 (commit cd2ecf1) measured the release 1.1 top with the same three bench runs, windows and
method as below, on the ECO's routed netlist and extracted parasitics with the release 1.0 tile.

.. list-table:: Release 1.1 against release 1.0, mW at TT (``make eco-power-ratio`` in run F4, ``make power-ratio`` in run F2)
   :header-rows: 1

   * - Figure
     - Release 1.0 (F2)
     - Release 1.1 (F4)
     - Limit
   * - Standard cells, full load
     - 64.201
     - 64.347
     -
   * - The top's own cells, full load
     - 3.909
     - 4.053
     -
   * - Standard cells, partial load
     - 27.999 (43.6%)
     - 28.137 (43.7%)
     - 45% of full load
   * - Standard cells, idle
     - 6.073 (9.5%)
     - 6.118 (9.5%)
     - 15% of full load
   * - Six SRAMs, full load (estimate)
     - 6.834
     - 6.806
     -
   * - Flops behind clock gates
     - 97.5%
     - 97.4% (38,133 of 39,143)
     - at least 90%
   * - SLVT share of cells
     - 3.1%
     - 3.1% (5,049 of 163,700)
     - at most 28%
   * - Static IR drop, top share (estimate)
     - 1.09%
     - 1.10% (7.67 mV)
     - 2.5%

The top's own cells draw 0.144 mW more at full load after the ECO, and each tile instance draws what
it drew in release 1.0 to within 0.001 mW. The partial-load ratio keeps 1.3 points of margin to its
limit.

Workloads and windows
---------------------

Each power run of the testbench marks the start and end of its window, and the activity is taken over
exactly that window. ``clk_core`` runs at 909 ps (1.1 GHz) and ``clk_fab`` at 1.667 ns, as in the
functional constraints.

.. list-table:: Power runs (run F2, ``make power-ratio POWER_STAGE=final``)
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

In the full and partial runs the stream passes the top at the same rate, so the top's own power is
nearly the same in both.

How the figures are made
------------------------

To keep the simulation model small, every load is simulated nine times from the same seed. The first
run has the top's routed netlist with all eight tiles in RTL and finds the window. Each of the other
eight runs puts the routed tile netlist in one tile instance, keeps the other seven in RTL, and dumps
the top's netlist and that instance over the window. Every run must pass the testbench's own checks
with the same window as the first.

One power session a load then reads the activity at the typical corner (ASAP7 TT, 0.70 V, 25 C, NLDM
libraries of every threshold voltage, and the SRAM's typical view). It links the top over the tile's
netlist with the hierarchy kept, reads the top's SPEF, reads the tile's SPEF once under each tile
instance, and reads the eight dumps, each under its own instance. Every tile instance therefore
carries the activity of its own place in the ring.

.. list-table:: Pins with activity of their own, every load (run F2, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Level
     - Pins
     - Annotated from the dumps
   * - Top, own cells
     - 33,108
     - 100%
   * - Each tile instance
     - 80,874
     - 100%
   * - Whole array
     - 680,100
     - 100%

Of all drivers, 75 have no parasitics. They are the inverted carry outputs of full adders that drive
nothing, 19 in the top and 7 in each tile. The check fails when any level is below 95% annotated, when
a tile instance is missing or has no dump of its own, when the corner is not the typical one, or when a
ratio is over its limit.

Power by level
--------------

Clock power is that of the clock buffers and clock gates. Sequential power is that of the registers,
including their clock pins. The three groups are dynamic power, and the leakage of all three is
given apart.

.. list-table:: Standard-cell power by level and group, mW (run F2, ``make power-ratio POWER_STAGE=final``)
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
     - 1.300
     - 1.151
     - 1.438
     - 0.019
     - 3.909
   * - Full
     - one tile (mean of eight)
     - 1.177
     - 2.560
     - 3.789
     - 0.011
     - 7.537
   * - Full
     - whole array
     - 10.718
     - 21.629
     - 31.751
     - 0.104
     - 64.201
   * - Partial
     - top, own cells
     - 1.292
     - 1.156
     - 1.470
     - 0.020
     - 3.938
   * - Partial
     - computing tile (mean of 0 and 1)
     - 1.181
     - 2.571
     - 3.785
     - 0.011
     - 7.548
   * - Partial
     - forwarding tile (mean of 2 to 7)
     - 0.652
     - 0.554
     - 0.275
     - 0.012
     - 1.494
   * - Partial
     - whole array
     - 7.568
     - 9.623
     - 10.692
     - 0.115
     - 27.999
   * - Idle
     - top, own cells
     - 0.512
     - 0.097
     - 0.000
     - 0.021
     - 0.630
   * - Idle
     - one tile (each of eight)
     - 0.496
     - 0.166
     - 0.006
     - 0.013
     - 0.680
   * - Idle
     - whole array
     - 4.481
     - 1.425
     - 0.046
     - 0.122
     - 6.073

The whole-array rows are sums over the top and the eight instances, so their groups can differ from
the total by 0.001 mW of rounding.

.. list-table:: Standard-cell power by instance, mW (run F2, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Instance
     - Full
     - Partial
     - Idle
   * - top, own cells
     - 3.909
     - 3.938
     - 0.630
   * - ``u_tile_0``
     - 7.483
     - 7.507
     - 0.680
   * - ``u_tile_1``
     - 7.427
     - 7.589
     - 0.680
   * - ``u_tile_2``
     - 7.601
     - 1.493
     - 0.680
   * - ``u_tile_3``
     - 7.530
     - 1.496
     - 0.680
   * - ``u_tile_4``
     - 7.594
     - 1.494
     - 0.680
   * - ``u_tile_5``
     - 7.598
     - 1.494
     - 0.680
   * - ``u_tile_6``
     - 7.504
     - 1.494
     - 0.680
   * - ``u_tile_7``
     - 7.555
     - 1.496
     - 0.680
   * - whole array
     - 64.201
     - 27.999
     - 6.073

The report of each load (``build/power/workload.power.rpt``, ``partial.power.rpt`` and
``idle.power.rpt``) lists every instance, and every block of each instance with the part of its
power in registers whose clock is stopped.

At idle the clock trees take 4.48 of the array's 6.07 mW. Each tile's clock buffers and gates draw
0.496 mW with every clock gate closed, and the top's draw 0.512 mW. Leakage is 2.0% of the
standard-cell power at idle and less at the other loads, so the threshold mix barely moves the ratios.

Ratios against the limits
-------------------------

.. list-table:: Ratios of standard-cell power (run F2, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Ratio
     - Power (mW)
     - Measured
     - Limit
     - Headroom (mW)
     - Result
   * - Idle to full load
     - 6.073 / 64.201
     - 9.5%
     - 15%
     - 3.557
     - met
   * - Partial to full load
     - 27.999 / 64.201
     - 43.6%
     - 45%
     - 0.891
     - met

The headroom is the power that the load could add before it reaches its limit at the same full-load
figure.

Clock gating and threshold voltages
-----------------------------------

.. list-table:: Flops behind clock gates (run F2, ``scripts/gated_share.py``)
   :header-rows: 1

   * - Level
     - Gated flops
     - Share
     - Ungated
   * - Tile
     - 4,572 of 4,685
     - 97.6%
     - 113 on ``clk_core``
   * - Top, own flops
     - 1,541 of 1,635
     - 94.3%
     - 35 on ``clk_core``, 59 on ``clk_fab``
   * - Whole array
     - 38,117 of 39,115
     - 97.5%
     - 998

The specification asks for at least 90% of flops behind clock gates.

.. list-table:: Cells and area by threshold voltage (run F2, ``scripts/vt_share.py``)
   :header-rows: 1

   * - Level
     - RVT cells
     - LVT cells
     - SLVT cells
     - RVT area
     - LVT area
     - SLVT area
   * - Tile
     - 16,944 (89.1%)
     - 1,555 (8.2%)
     - 512 (2.7%)
     - 3,084.0 um² (93.2%)
     - 188.1 um² (5.7%)
     - 38.4 um² (1.2%)
   * - Top, own cells
     - 8,323 (77.9%)
     - 1,456 (13.6%)
     - 909 (8.5%)
     - 1,177.4 um² (84.6%)
     - 132.0 um² (9.5%)
     - 82.7 um² (5.9%)
   * - Whole array
     - 143,875 (88.4%)
     - 13,896 (8.5%)
     - 5,005 (3.1%)
     - 25,849.4 um² (92.7%)
     - 1,637.1 um² (5.9%)
     - 390.1 um² (1.4%)

The tile holds 19,011 counted cells (3,310.6 um²), the top 10,688 of its own (1,392.1 um²) and the
whole array 162,776 (27,876.7 um²). Counts leave out tap, fill and decap cells, and the SLVT limit is
28% of cells.

Forwarding tiles
----------------

A forwarding tile draws 1.494 mW, against 0.680 mW at idle and 7.548 mW computing. The table compares
tile 2 in the partial and idle runs block by block. A block is named by the first part of its cells'
names, and cells that layout or synthesis named without a block (clock buffers and most logic gates)
are counted apart.

.. list-table:: Tile 2 forwarding against idle, uW (run F2, block table of ``partial.power.rpt`` and ``idle.power.rpt``)
   :header-rows: 1

   * - Block
     - Idle
     - Forwarding
     - Added
   * - ``u_link_in``
     - 4.8
     - 226.9
     - 222.1
   * - ``u_link_out``
     - 41.4
     - 120.7
     - 79.3
   * - ``u_sequencer``
     - 3.6
     - 63.2
     - 59.6
   * - ``u_config``
     - 64.5
     - 103.7
     - 39.2
   * - ``u_local_store``
     - 61.3
     - 61.3
     - 0
   * - six lanes
     - 24.4
     - 24.4
     - 0
   * - ``u_readout``
     - 19.7
     - 19.7
     - 0
   * - clock buffers and unnamed logic
     - 460.7
     - 873.0
     - 412.2 (clock 144.2, logic 268.2)
   * - Tile
     - 680.4
     - 1,492.9
     - 812.4

The input FIFO and the output link are the forwarding itself. The local store and the lanes draw no
more than at idle.

On the commit 4b24f43 build, partial load read 49.3% of full load and idle 10.9%, and a forwarding
tile drew 2.354 mW. The stream toggled the data pins of the local store's 1,024 word flops and of the
lanes' operand flops although their clocks were stopped, and the count registers clocked all 32 bits
on every sample. Commit 729c2d5 holds the store's word data low outside a write, holds the lanes'
sample inputs at zero in forward mode, and clocks the counts' upper 28 bits only on a carry. The
register values are unchanged. Between the two builds the clock trees were also rebuilt from LVT
buffers, and the array's idle clock power fell from 5.85 to 4.48 mW.

SRAMs
-----

The six ``fakeregfile_128x64`` SRAMs have a typical view only, so every SRAM figure is an estimate.
They are left out of the ratios, which count standard cells alone.

.. list-table:: SRAM power, six macros together (estimates, run F2)
   :header-rows: 1

   * - Figure
     - mW
     - Command
   * - Full load, typical view
     - 6.834
     - ``make power-ratio POWER_STAGE=final``
   * - Partial load, typical view
     - 6.913
     - ``make power-ratio POWER_STAGE=final``
   * - Idle, typical view
     - 0.773
     - ``make power-ratio POWER_STAGE=final``
   * - Counted for IR drop, 2 mW each
     - 12.00
     - ``make signoff``
   * - Added for IR drop, typical view over the sign-off's workload run
     - 5.09
     - ``make signoff``
   * - Counted for IR drop in all
     - 17.09
     - ``make signoff``

At idle each SRAM draws only its leakage of 0.129 mW, because its clock gate opens only in cycles with
an access. For IR drop, the top's sign-off counts 2 mW for each SRAM on top of the power that the
typical view gives over the sign-off's own workload run.

IR drop
-------

The specification limits static IR drop to 3% per rail and shares it as 0.5% inside the tile and 2.5%
at the top, because the two drops add. At 0.70 V these are 3.5 mV and 17.5 mV.

.. list-table:: Static IR drop by level (run F2, ``make signoff``)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - VDD
     - VSS
     - Share used
     - Feed
   * - Tile
     - 0.5%
     - 0.32% (2.26 mV)
     - 0.30% (2.07 mV)
     - 65%
     - the tile's 42 M6 supply pins a rail, where the top's M7 straps land
   * - Top (estimate)
     - 2.5%
     - 1.09% (7.64 mV)
     - 0.86% (6.04 mV)
     - 44%
     - 96 points a rail on M9, from 24 VDD and 24 VSS bumps
   * - Sum
     - 3%
     - 1.42% (9.91 mV)
     - 1.16% (8.11 mV)
     - 47%
     -

The share used is the worse rail's drop over the level's share. The tile's worst VDD drop is at a
clock buffer near the tile's middle. The top's worst VDD drop lies at ingress SRAM 0 and its worst
VSS drop at egress SRAM 0, both on the west edge. The top's figures are estimates, because they rest
on the SRAM's typical-only view.

Each analysis holds its feed points at the ideal supply. The top is fed from the SoC's bumps, 24 a
rail in three rows of eight about 50 um apart, with the VSS rows offset from the VDD rows and a pair
over the ingress SRAMs. Each bump feeds the four crossings of its rail's M8 and M9 straps under its 16 um
pad, and the top's sign-off configuration lists the 96 points of each rail. The drop in your package
and bumps comes on top of these figures.

.. list-table:: Power that each IR-drop analysis counts (run F2, ``make signoff``)
   :header-rows: 1

   * - Level
     - Part
     - mW
   * - Tile
     - standard cells, from the tile's own sign-off workload run
     - 5.557
   * - Top
     - own standard cells, from the top's sign-off workload run
     - 2.97
   * - Top
     - eight tiles at 5.557 mW each
     - 44.46
   * - Top
     - six SRAMs, estimate
     - 17.09
   * - Top
     - total
     - 64.52

Note that the tile's 5.557 mW averages its power over the 7,751 ns of the sign-off's whole workload
run, of which the full-load window is 382 ns, so it lies below the 7.43 to 7.60 mW that a tile draws
in that window. If every current grew by the ratio of
7.60 to 5.557, the drops would be about 0.44% in the tile and 1.49% at the top, still inside their
shares. That is an estimate, not a measured figure.

Regenerating the figures
------------------------

Run these from the project's root on a routed build. ``make power-ratio`` took under 5 minutes with 8
threads in run F2 and writes its reports under ``build/power``. ``make signoff`` runs it, and the
gating and threshold scripts on the whole array, and writes their logs to ``build/own_checks/power.log``,
``gated.log`` and ``vt.log``.

.. list-table::
   :header-rows: 1

   * - Tables
     - Command
   * - Power runs, pins annotated, power by level and instance, ratios, tile 2 by block, SRAM power
       from the typical view
     - ``make power-ratio POWER_STAGE=final NUM_THREADS=8``
   * - Flops behind clock gates, tile
     - ``python3 scripts/gated_share.py build/firebrat_tile/final.v LIBS``
   * - Flops behind clock gates, top's own and whole array
     - ``python3 scripts/gated_share.py build/firebrat/final.v build/firebrat_tile/final.v LIBS --top
       firebrat``, whose lines by module give each level
   * - Threshold voltages
     - ``python3 scripts/vt_share.py NETLISTS --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef``,
       where NETLISTS is ``build/firebrat_tile/final.v`` for the tile, ``build/firebrat/final.v`` for
       the top's own cells, or both with ``--top firebrat`` for the whole array
   * - IR drop, power that it counts, SRAMs counted for IR
     - ``make signoff``, then ``ir_drop_pct``, ``ir_drop_mv``, ``power_mw`` and ``macro_power_mw`` in
       ``build/signoff/firebrat_tile/report.json`` and ``build/signoff/firebrat/report.json``

LIBS stands for ``$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*`` and
``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib``.
