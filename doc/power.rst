Firebrat-SST power
==================

Firebrat-SST's standard-cell power is measured on the routed netlists of both levels, with the
parasitics extracted from each level's routed layout and with switching activity from the testbench's
three power runs. You get the power of the top's own cells and of each of the eight tile instances,
split into clock, sequential, combinational and leakage power, and the idle and partial-load ratios
that the specification limits to 15% and 45% of full load. Both ratios are met in release 1.2.

The figures are those of release 1.2 from run F7, one ``make signoff NUM_THREADS=8`` call on a clean
clone of commit e73b486, unless a table names another run. Each table names the command that gives it
again.

Release 1.2 against release 1.1
-------------------------------

Release 1.1 was the routed release 1.0 top with a functional ECO in the egress logic, over the release
1.0 tile, and run F4 (commit cd2ecf1) measured it. Release 1.2 implements both levels again with the
same functions, ports and outlines. These of its changes move power:

* The router's noise cures are off at the top. Together with the other changes, the top's own cells
  fall from 11,612 to 7,571, not counting tap, fill and decap cells.
* The tile drives its link, credit, scan, read data and busy outputs through held BUFx6f buffers, and
  it is built against the output loads of the routed array.
* The top has a port buffer behind every input pin.
* Both levels carry clusters of spare cells, 255 in each tile and 405 in the top, 2,445 in the array.

.. list-table:: Release 1.2 against release 1.1, mW at TT (``make eco-power-ratio`` in run F4, ``make power-ratio`` in run F7)
   :header-rows: 1

   * - Figure
     - Release 1.1 (F4)
     - Release 1.2 (F7)
     - Limit
   * - Standard cells, full load
     - 64.347
     - 64.964
     -
   * - The top's own cells, full load
     - 4.053
     - 3.360
     -
   * - One tile, full load (mean of eight)
     - 7.537
     - 7.700
     -
   * - Standard cells, partial load
     - 28.137 (43.7%)
     - 28.797 (44.3%)
     - 45% of full load
   * - Partial-load headroom
     - 0.819 (1.3 points)
     - 0.437 (0.7 points)
     -
   * - Standard cells, idle
     - 6.118 (9.5%)
     - 6.920 (10.7%)
     - 15% of full load
   * - Six SRAMs, full load (estimate)
     - 6.806
     - 6.796
     -
   * - Flops behind clock gates
     - 97.4% (38,133 of 39,143)
     - 97.4% (38,133 of 39,143)
     - at least 90%
   * - SLVT share of cells
     - 3.1% (5,049 of 163,700)
     - 3.5% (5,670 of 162,803)
     - at most 28%
   * - Static IR drop, tile, worse rail
     - 0.32% (2.26 mV)
     - 0.25% (1.73 mV)
     - 0.5%
   * - Static IR drop, top, worse rail (estimate)
     - 1.10% (7.67 mV)
     - 1.09% (7.63 mV)
     - 2.5%

The partial-load ratio rose from 43.7% to 44.3% of full load, so its margin to the limit shrank from
1.3 to 0.7 points. Two changes in the tile add power that a forwarding tile draws nearly as much as a
computing one, and a smaller top takes part of it back. The table gives each change's power at both
loads and how much the ratio would fall if that change alone were undone. The port buffers' figures
come from a power session on run F7's and run F4's inputs that sums the cells named ``port_buffer_*``,
and the other rows from the reports by level and group.

.. list-table:: Causes of the partial-load ratio's rise from run F4 to run F7, mW at TT
   :header-rows: 1

   * - Change
     - Full load
     - Partial load
     - Ratio, points
   * - Port buffers of the eight tiles, 153 a tile in place of 5
     - +0.627
     - +0.613
     - +0.52
   * - Clock buffers and gates of the eight tiles
     - +0.550
     - +0.644
     - +0.62
   * - The top's own cells
     - -0.693
     - -0.698
     - -0.59
   * - Other cells of the eight tiles
     - +0.133
     - +0.101
     - +0.07
   * - Spare cells, leakage
     - +0.0002
     - +0.0002
     - 0.00

Of the tile's 153 port buffers, 73 are the held BUFx6f buffers behind its link, credit, scan, read
data and busy outputs, which drive the top's wires to the next tile or the bridge, and 78 are BUFx4
buffers behind its inputs. The stream passes every tile at partial load, so these buffers switch as
often in a forwarding tile as in a computing one. The
tile's clock tree holds 325 buffers in run F7 against 215 in run F4, most of the added ones driving
3 to 12 flops, and its mean insertion delay at SS went from 184.5 to 212.0 ps. Each tile's clock power
at idle rose from 0.496 to 0.584 mW. Which change of the respin made the tree builder split the leaves
further was not found, and this is the first place to look for partial-load margin.
The top lost the router's noise cures and draws 0.69 mW less at both loads. The spare cells leak
0.24 uW in the whole array and move neither ratio. The idle ratio rose from 9.5% to 10.7% for the
same reason as the partial one, since the tiles' clock trees run at idle too.

Workloads and windows
---------------------

Each power run of the testbench marks the start and end of its window, and the activity is taken over
exactly that window. ``clk_core`` runs at 909 ps (1.1 GHz) and ``clk_fab`` at 1.667 ns, as in the
functional constraints.

.. list-table:: Power runs (run F7, ``make power-ratio POWER_STAGE=final``)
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

.. list-table:: Pins with activity of their own, every load (run F7, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Level
     - Pins
     - Annotated from the dumps
   * - Top, own cells
     - 27,586
     - 100%
   * - Each tile instance
     - 81,784
     - 100%
   * - Whole array
     - 681,858
     - 100%

Of all drivers, 2,209 have no parasitics. They are the 2,119 outputs of the spare cells, which are left
open, and 90 unused carry and sum outputs of adders.

The check fails when any level is below 95% annotated, when a tile instance is missing or has no dump
of its own, when the corner is not the typical one, or when a ratio is over its limit.

Power by level
--------------

Clock power is that of the clock buffers and clock gates. Sequential power is that of the registers,
including their clock pins. The three groups are dynamic power, and the leakage of all three is
given apart.

.. list-table:: Standard-cell power by level and group, mW (run F7, ``make power-ratio POWER_STAGE=final``)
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
     - 1.346
     - 1.180
     - 0.828
     - 0.005
     - 3.360
   * - Full
     - one tile (mean of eight)
     - 1.246
     - 2.548
     - 3.894
     - 0.012
     - 7.700
   * - Full
     - whole array
     - 11.314
     - 21.564
     - 31.980
     - 0.105
     - 64.964
   * - Partial
     - top, own cells
     - 1.340
     - 1.185
     - 0.845
     - 0.005
     - 3.376
   * - Partial
     - computing tile (mean of 0 and 1)
     - 1.250
     - 2.560
     - 3.884
     - 0.013
     - 7.706
   * - Partial
     - forwarding tile (mean of 2 to 7)
     - 0.737
     - 0.550
     - 0.367
     - 0.015
     - 1.669
   * - Partial
     - whole array
     - 8.261
     - 9.601
     - 10.816
     - 0.118
     - 28.797
   * - Idle
     - top, own cells
     - 0.631
     - 0.107
     - 0.000
     - 0.006
     - 0.745
   * - Idle
     - one tile (each of eight)
     - 0.584
     - 0.167
     - 0.006
     - 0.015
     - 0.772
   * - Idle
     - whole array
     - 5.301
     - 1.446
     - 0.048
     - 0.125
     - 6.920

The whole-array rows are sums over the top and the eight instances, so their groups can differ from
the total by 0.001 mW of rounding.

.. list-table:: Standard-cell power by instance, mW (run F7, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Instance
     - Full
     - Partial
     - Idle
   * - top, own cells
     - 3.360
     - 3.376
     - 0.745
   * - ``u_tile_0``
     - 7.636
     - 7.665
     - 0.772
   * - ``u_tile_1``
     - 7.582
     - 7.747
     - 0.772
   * - ``u_tile_2``
     - 7.755
     - 1.654
     - 0.772
   * - ``u_tile_3``
     - 7.747
     - 1.722
     - 0.772
   * - ``u_tile_4``
     - 7.749
     - 1.654
     - 0.772
   * - ``u_tile_5``
     - 7.755
     - 1.655
     - 0.772
   * - ``u_tile_6``
     - 7.657
     - 1.655
     - 0.772
   * - ``u_tile_7``
     - 7.723
     - 1.671
     - 0.772
   * - whole array
     - 64.964
     - 28.797
     - 6.920

The report of each load (``build/power/workload.power.rpt``, ``partial.power.rpt`` and
``idle.power.rpt``) lists every instance, and every block of each instance with the part of its
power in registers whose clock is stopped.

At idle the clock trees take 5.30 of the array's 6.92 mW. Each tile's clock buffers and gates draw
0.584 mW with every clock gate closed, and the top's draw 0.631 mW. Leakage is 1.8% of the
standard-cell power at idle and less at the other loads, so the threshold mix barely moves the ratios.

Ratios against the limits
-------------------------

.. list-table:: Ratios of standard-cell power (run F7, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Ratio
     - Power (mW)
     - Measured
     - Limit
     - Headroom (mW)
     - Result
   * - Idle to full load
     - 6.920 / 64.964
     - 10.7%
     - 15%
     - 2.825
     - met
   * - Partial to full load
     - 28.797 / 64.964
     - 44.3%
     - 45%
     - 0.437
     - met

The headroom is the power that the load could add before it reaches its limit at the same full-load
figure.

Clock gating and threshold voltages
-----------------------------------

.. list-table:: Flops behind clock gates (run F7, ``scripts/gated_share.py``)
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
     - 1,557 of 1,663
     - 93.6%
     - 41 on ``clk_core``, 65 on ``clk_fab``
   * - Whole array
     - 38,133 of 39,143
     - 97.4%
     - 1,010

The specification asks for at least 90% of flops behind clock gates. The spare flops have their clock
pins tied and are left out of these counts.

.. list-table:: Cells and area by threshold voltage (run F7, ``scripts/vt_share.py``)
   :header-rows: 1

   * - Level
     - RVT cells
     - LVT cells
     - SLVT cells
     - RVT area
     - LVT area
     - SLVT area
   * - Tile
     - 16,782 (86.5%)
     - 1,935 (10.0%)
     - 687 (3.5%)
     - 3,078.8 um² (91.6%)
     - 233.2 um² (6.9%)
     - 50.8 um² (1.5%)
   * - Top, own cells
     - 6,807 (89.9%)
     - 590 (7.8%)
     - 174 (2.3%)
     - 1,087.3 um² (91.7%)
     - 84.4 um² (7.1%)
     - 14.7 um² (1.2%)
   * - Whole array
     - 141,063 (86.6%)
     - 16,070 (9.9%)
     - 5,670 (3.5%)
     - 25,718.0 um² (91.6%)
     - 1,949.8 um² (6.9%)
     - 421.4 um² (1.5%)

The tile holds 19,404 counted cells (3,362.8 um²), the top 7,571 of its own (1,186.4 um²) and the whole
array 162,803 (28,089.2 um²).

Counts leave out tap, fill and decap cells and include the spare cells. The SLVT limit is 28% of
cells.

Spare cells
-----------

The spare cells are idle, with every input tied low and every output open, so they draw leakage alone.

.. list-table:: Spare cells of run F7's final layouts (``make spares-tile``, ``make spares-top``)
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
     - 47.7
   * - Array
     - 163
     - 2,445
     - 268.6
     - 238
     -

The array's spares leak 0.24 uW at TT, about 0.2% of the array's standard-cell leakage at full
load, so they move neither ratio.

Forwarding tiles
----------------

Tile 2 draws 1.654 mW forwarding, against 0.772 mW at idle, and a computing tile 7.706 mW. The table compares
tile 2 in the partial and idle runs block by block. A block is named by the first part of its cells'
names, and cells that layout or synthesis named without a block (clock buffers, port buffers and most
logic gates) are counted apart.

.. list-table:: Tile 2 forwarding against idle, uW (run F7, block table of ``partial.power.rpt`` and ``idle.power.rpt``)
   :header-rows: 1

   * - Block
     - Idle
     - Forwarding
     - Added
   * - ``u_link_in``
     - 5.4
     - 221.7
     - 216.3
   * - ``u_link_out``
     - 42.0
     - 120.0
     - 78.0
   * - ``u_sequencer``
     - 3.6
     - 64.0
     - 60.4
   * - ``u_config``
     - 64.2
     - 103.7
     - 39.5
   * - ``u_local_store``
     - 60.8
     - 60.8
     - 0
   * - six lanes
     - 24.6
     - 24.6
     - 0
   * - ``u_readout``
     - 20.2
     - 20.2
     - 0
   * - clock buffers, port buffers and unnamed logic
     - 551.4
     - 1,038.9
     - 487.5
   * - Tile
     - 772.2
     - 1,653.9
     - 881.7

The input FIFO, the output link and the port buffers are the forwarding itself. The local store and
the lanes draw no more than at idle.

SRAMs
-----

The six ``fakeregfile_128x64`` SRAMs have a typical view only, so every SRAM figure is an estimate.
They are left out of the ratios, which count standard cells alone.

.. list-table:: SRAM power, six macros together (estimates, run F7)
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
     - 5.16
     - ``make signoff``
   * - Counted for IR drop in all
     - 17.16
     - ``make signoff``

At idle each SRAM draws only its leakage of 0.129 mW, because its clock gate opens only in cycles with
an access. For IR drop, the top's sign-off counts 2 mW for each SRAM on top of the power that the
typical view gives over the sign-off's own workload run.

IR drop
-------

The specification limits static IR drop to 3% per rail and shares it as 0.5% inside the tile and 2.5%
at the top, because the two drops add. At 0.70 V these are 3.5 mV and 17.5 mV.

.. list-table:: Static IR drop by level (run F7, ``make signoff``)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - VDD
     - VSS
     - Share used
     - Feed
   * - Tile
     - 0.5%
     - 0.25% (1.73 mV)
     - 0.24% (1.66 mV)
     - 49%
     - the tile's 42 M6 supply pins a rail, where the top's M7 straps land
   * - Top (estimate)
     - 2.5%
     - 1.09% (7.63 mV)
     - 0.86% (6.04 mV)
     - 44%
     - 96 points a rail on M9, from 24 VDD and 24 VSS bumps
   * - Sum
     - 3%
     - 1.34% (9.36 mV)
     - 1.10% (7.70 mV)
     - 45%
     -

The tile's worst VDD drop is at a logic cell in its north-east quarter and its worst VSS drop at a port
buffer on its east edge. The top's worst VDD drop lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0,
both on the west edge.

The share used is the worse rail's drop over the level's share. The top's figures are estimates,
because they rest on the SRAM's typical-only view.

Each analysis holds its feed points at the ideal supply. The top is fed from the SoC's bumps, 24 a
rail in three rows of eight about 50 um apart, with the VSS rows offset from the VDD rows and a pair
over the ingress SRAMs. Each bump feeds the four crossings of its rail's M8 and M9 straps under its 16 um
pad, and the top's sign-off configuration lists the 96 points of each rail. The drop in your package
and bumps comes on top of these figures.

.. list-table:: Power that each IR-drop analysis counts (run F7, ``make signoff``)
   :header-rows: 1

   * - Level
     - Part
     - mW
   * - Tile
     - standard cells, from the tile's own sign-off workload run
     - 5.822
   * - Top
     - own standard cells, from the top's sign-off workload run
     - 2.64
   * - Top
     - eight tiles at 5.822 mW each
     - 46.58
   * - Top
     - six SRAMs, estimate
     - 17.16
   * - Top
     - total
     - 66.38

Note that the tile's 5.822 mW averages its power over the 7,629 ns of the sign-off's whole workload
run, of which the full-load window is 382 ns, so it lies below the 7.58 to 7.76 mW that a tile draws
in that window. If every current grew by the ratio of 7.76 to 5.822, the drops would be about 0.33% in
the tile and 1.45% at the top, still inside their shares. That is an estimate, not a measured figure.

Earlier releases
----------------

Release 1.0 (run F2, commit 729c2d5) and release 1.1 (run F4) shared the tile. The release 1.1 ECO
added 0.144 mW to the top's own cells at full load and left every tile instance within 0.001 mW, so
the partial-load ratio went from 43.6% to 43.7%. Before commit 729c2d5, partial load read 49.3% of full
load, because the stream toggled the data pins of the local store's word flops and of the lanes'
operand flops behind stopped clocks. That commit holds those inputs still outside a write or in
forward mode, and clocks the counts' upper bits only on a carry.

Regenerating the figures
------------------------

Run these from the project's root on a routed build. ``make power-ratio`` took under 5 minutes with 8
threads in run F7 and writes its reports under ``build/power``. ``make signoff`` runs it, and the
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
   * - Spare cells
     - ``make spares-tile`` and ``make spares-top``
   * - IR drop, power that it counts, SRAMs counted for IR
     - ``make signoff``, then ``ir_drop_pct``, ``ir_drop_mv``, ``power_mw`` and ``macro_power_mw`` in
       ``build/signoff/firebrat_tile/report.json`` and ``build/signoff/firebrat/report.json``

LIBS stands for ``$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*`` and
``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib``.
