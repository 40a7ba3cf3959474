Firebrat-SST power
==================

Firebrat-SST's standard-cell power is measured on the routed netlists of both levels, with the
parasitics that the flow extracted from each level's routed layout, and with switching activity from
the testbench's three power runs. You get the power of the top's own cells and of each of the eight tile
instances, split into clock, sequential, combinational and leakage power, and the idle and
partial-load ratios that the specification limits to 15% and 45% of full load.

Unless a figure names another run, it was measured on the commit 4b24f43 build, with the power
scripts of commit c2f53b8. The layout databases (``build/firebrat_tile/final.*`` and
``build/firebrat/final.*``) were built from commit 4b24f43. Commit 3081c06, made after that build,
builds both clock trees from LVT buffers, so the clock figures will move with the next build. The figures will be refreshed from the clean sign-off
run, and each table names the command that gives it again.

Workloads and windows
---------------------

Each power run of the testbench marks the start and end of its window, and the activity is taken over
exactly that window. ``clk_core`` runs at 909 ps (1.1 GHz) and ``clk_fab`` at 1.667 ns, as in the
functional constraints.

.. list-table:: Power runs (measured on commit 4b24f43 build)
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

A gate-level model of the whole array did not finish building in 35 minutes, so every load is
simulated nine times from the same seed. The first run has the top's routed netlist with all eight
tiles in RTL and finds the window. Each of the other eight runs puts the routed tile netlist in one
tile instance, keeps the other seven in RTL, and dumps the top's netlist and that instance over the
window. Every run must pass the testbench's own checks with the same window as the first.

One power session a load then reads the activity at the typical corner (ASAP7 TT, 0.70 V, 25 C, NLDM
libraries of every threshold voltage, and the SRAM's typical view). It links the top over the tile's
netlist with the hierarchy kept, reads the top's SPEF, reads the tile's SPEF once under each tile
instance, and reads the eight dumps, each under its own instance. Every tile instance therefore
carries the activity of its own place in the ring.

.. list-table:: Pins with activity of their own, every load (measured on commit 4b24f43 build)
   :header-rows: 1

   * - Level
     - Pins
     - Annotated from the dumps
   * - Top, own cells
     - 33,963
     - 100%
   * - Each tile instance
     - 81,707
     - 100%
   * - Whole array
     - 687,619
     - 100%

Of all drivers, 67 have no parasitics. They are the carry outputs of full adders that drive nothing,
19 in the top and 6 in each tile. The check fails when any level is below 95% annotated, when a tile
instance is missing or has no dump of its own, when the corner is not the typical one, or when a
ratio is over its limit.

Power by level
--------------

.. list-table:: Standard-cell power by level and group, mW (measured on commit 4b24f43 build, ``make power-ratio POWER_STAGE=final NUM_THREADS=4``)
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
     - 1.412
     - 1.148
     - 1.402
     - 0.023
     - 3.985
   * - Full
     - one tile (mean of eight)
     - 1.419
     - 2.979
     - 3.930
     - 0.014
     - 8.342
   * - Full
     - whole array
     - 12.761
     - 24.980
     - 32.844
     - 0.137
     - 70.722
   * - Partial
     - top, own cells
     - 1.405
     - 1.153
     - 1.437
     - 0.023
     - 4.018
   * - Partial
     - computing tile (mean of 0 and 1)
     - 1.423
     - 2.995
     - 3.930
     - 0.014
     - 8.363
   * - Partial
     - forwarding tile (mean of 2 to 7)
     - 0.869
     - 1.005
     - 0.465
     - 0.016
     - 2.354
   * - Partial
     - whole array
     - 9.463
     - 13.174
     - 12.085
     - 0.147
     - 34.869
   * - Idle
     - top, own cells
     - 0.571
     - 0.098
     - 0.000
     - 0.024
     - 0.693
   * - Idle
     - one tile (each of eight)
     - 0.659
     - 0.200
     - 0.005
     - 0.016
     - 0.880
   * - Idle
     - whole array
     - 5.846
     - 1.695
     - 0.037
     - 0.154
     - 7.732

Clock power is that of the clock buffers and clock gates. Sequential power is that of the registers,
including their clock pins. At full load the eight tile instances lie between 8.234 and 8.409 mW, and
at idle all eight draw 0.880 mW. At partial load tiles 0 and 1 draw 8.323 and 8.403 mW and each of
tiles 2 to 7 between 2.352 and 2.357 mW. The report of each load (``build/power/*.power.rpt``) lists
every instance, and every block of each instance.

At idle the clock tree takes 5.85 of the array's 7.73 mW. Each tile's tree buffers draw 0.61 mW with
every clock gate closed, and the top's draw 0.56 mW. Nearly all of each tile's 0.20 mW of register
power is taken by the 139 flops behind no gate, among them the free-running 32-bit cycle counter of
the tile's status registers.

Ratios against the limits
-------------------------

.. list-table:: Ratios of standard-cell power (measured on commit 4b24f43 build, ``make power-ratio POWER_STAGE=final NUM_THREADS=4``)
   :header-rows: 1

   * - Ratio
     - Power (mW)
     - Measured
     - Limit
     - Result
   * - Idle to full load
     - 7.732 / 70.722
     - 10.9%
     - 15%
     - met
   * - Partial to full load
     - 34.869 / 70.722
     - 49.3%
     - 45%
     - missed

.. list-table:: Flops behind clock gates (measured on commit 4b24f43 build, ``scripts/gated_share.py``)
   :header-rows: 1

   * - Level
     - Gated flops
     - Share
     - Ungated
   * - Tile
     - 4,544 of 4,683
     - 97.0%
     - 139 on ``clk_core``
   * - Top, own flops
     - 1,541 of 1,635
     - 94.3%
     - 35 on ``clk_core``, 59 on ``clk_fab``
   * - Whole array
     - 37,893 of 39,099
     - 96.9%
     - 1,206

.. list-table:: Cells and area by threshold voltage (measured on commit 4b24f43 build, ``scripts/vt_share.py``)
   :header-rows: 1

   * - Level
     - RVT cells
     - LVT cells
     - SLVT cells
     - RVT area
     - LVT area
     - SLVT area
   * - Tile
     - 17,157 (88.3%)
     - 1,521 (7.8%)
     - 750 (3.9%)
     - 3,154.3 um² (93.8%)
     - 150.8 um² (4.5%)
     - 58.6 um² (1.7%)
   * - Top, own cells
     - 9,063 (81.7%)
     - 1,059 (9.5%)
     - 978 (8.8%)
     - 1,274.1 um² (88.7%)
     - 68.5 um² (4.8%)
     - 93.7 um² (6.5%)
   * - Whole array
     - 146,319 (87.9%)
     - 13,227 (7.9%)
     - 6,978 (4.2%)
     - 26,508.3 um² (93.5%)
     - 1,274.5 um² (4.5%)
     - 562.2 um² (2.0%)

Counts leave out tap, fill and decap cells. Leakage is at most 2% of the standard-cell power at any
load, so the threshold mix barely moves the ratios.

Partial load over its limit
---------------------------

The partial-load ratio misses by 3.04 mW, or 0.51 mW in each of the six forwarding tiles. A
forwarding tile draws 2.354 mW against 0.880 mW at idle. The table compares tile 2 in the two runs,
block by block. A block is named by the first part of its cells' names, and cells that the layout or
synthesis named without a block (clock buffers and most logic gates) are counted apart.

.. list-table:: Tile 2 forwarding against idle, uW (measured on commit 4b24f43 build, block table of ``build/power/partial.power.rpt`` and ``idle.power.rpt``)
   :header-rows: 1

   * - Block
     - Idle
     - Forwarding
     - Added
     - Added in registers with a stopped clock
   * - ``u_local_store``
     - 60.0
     - 344.2
     - 284.2
     - 284.3
   * - ``u_link_in``
     - 5.4
     - 222.0
     - 216.6
     - −0.1
   * - ``u_config``
     - 96.5
     - 247.1
     - 150.5
     - −1.1
   * - ``u_link_out``
     - 41.4
     - 123.3
     - 82.0
     - 0
   * - ``u_sequencer``
     - 3.6
     - 63.0
     - 59.4
     - 8.8
   * - six lanes
     - 24.4
     - 50.8
     - 26.5
     - 26.4
   * - ``u_readout``
     - 20.2
     - 20.2
     - 0
     - 0
   * - clock buffers and unnamed logic
     - 628.3
     - 1,282.3
     - 654.0 (clock 194.7, logic 459.5)
     - 0
   * - Tile
     - 879.8
     - 2,353.0
     - 1,473.2
     -

The main cause is the local store's write data. The store's 1,024 data flops (two banks of 16 words
by 32 bits) keep their clocks stopped in a forwarding tile, but every one of them takes the same fill
data on its data pin, and the fill data follows the stream whether fill is on or off. That costs
0.28 mW of register power in each forwarding tile, and the buffers that spread the fill data over the
store add to the unnamed logic. The input FIFO (0.22 mW) and the output link (0.08 mW) are the
forwarding itself. The status registers that time-stamp arrivals and count samples
and sent samples (three 32-bit registers and their gates) change with every forwarded sample and take
0.15 mW.

Holding the fill data while fill is off would remove the 0.28 mW a tile in the store's registers,
which alone takes the ratio to about 46.9%. The rest has to come from the buffers that spread the fill
data and from the other blocks of a forwarding tile. The RTL is frozen, so no change
has been made, and the miss stays on the pending list with these figures.

SRAMs
-----

The six ``fakeregfile_128x64`` SRAMs have a typical view only, so their figures are estimates. They
are left out of the ratios, which count standard cells alone.

.. list-table:: SRAM power, six macros together, mW (estimates)
   :header-rows: 1

   * - Source
     - Full
     - Partial
     - Idle
   * - Measured from the typical view (commit 4b24f43 build)
     - 6.834
     - 6.914
     - 0.773
   * - Counted for IR drop, 2 mW each
     - 12.0
     - 12.0
     - 12.0

At idle each SRAM draws only its leakage of 0.129 mW, because its clock gate opens only in cycles with
an access.

IR drop
-------

The specification limits static IR drop to 3% per rail and shares it as 0.5% inside the tile and 2.5%
at the top, because the two drops add. At 0.70 V these are 3.5 mV and 17.5 mV.

.. list-table:: Static IR drop by level
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Commit 4b24f43 build
     - Run F1 (commit 262ec48)
     - Feed
   * - Tile
     - 0.5%
     - not measured, see below
     - 0.28%
     - the tile's M6 supply pins, where the top's M7 straps land
   * - Top
     - 2.5%
     - not measured, see below
     - 1.08%
     - 24 VDD and 24 VSS bumps
   * - Sum
     - 3%
     - not measured
     - 1.36%
     -

**Not measured on this build.** No sign-off run has been made of the commit 4b24f43 layouts. The next
``make signoff`` gives both levels' figures (``ir_drop_pct`` in
``build/signoff/firebrat_tile/report.json`` and ``build/signoff/firebrat/report.json``).

The top is fed from the SoC's bumps. Each rail has a bump every 50 um in both directions, the VSS
rows 25 um from the VDD rows, and a pair sits over the ingress SRAMs. Each bump feeds the four
crossings of its rail's M8 and M9 straps under its 16 um pad, 96 points a rail, as listed in the top's
sign-off configuration. The sign-off takes the standard cells' power from its own workload run, and
adds 2 mW for each SRAM and, for each tile, the power of the tile's own sign-off run.

Regenerating the figures
------------------------

Run these from the project's root on a routed build. ``make power-ratio`` takes about 7 minutes with
4 threads and writes its reports under ``build/power``.

.. list-table::
   :header-rows: 1

   * - Tables
     - Command
   * - Power runs, pins annotated, power by level, ratios, tile 2 by block
     - ``make power-ratio POWER_STAGE=final NUM_THREADS=4``
   * - Flops behind clock gates, tile
     - ``python3 scripts/gated_share.py build/firebrat_tile/final.v $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*``
   * - Flops behind clock gates, top's own
     - ``python3 scripts/gated_share.py build/firebrat/final.v build/firebrat_tile/views/firebrat_tile_ss.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*``
   * - Flops behind clock gates, whole array
     - the same with ``build/firebrat_tile/final.v`` in place of the tile's Liberty view, and ``--top firebrat``
   * - Threshold voltages
     - ``python3 scripts/vt_share.py NETLISTS --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef``, where NETLISTS is ``build/firebrat_tile/final.v``, ``build/firebrat/final.v``, or both
   * - IR drop
     - ``make signoff``
