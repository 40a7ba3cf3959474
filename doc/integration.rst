Firebrat-SST integration guide
==============================

Firebrat-SST is an eight-tile systolic stream array for the small-cell baseband SoC. You receive it as
one hard macro, ``firebrat``, which holds eight placed instances of the tile ``firebrat_tile``, six
SRAM macros and the fabric-side logic. The SoC carries four arrays, one per carrier group, and you
place ``firebrat`` four times. Both levels are delivered, because the top's netlist refers to the tile
and the top's views are built on the tile's. What the block does at its ports and registers is given
in the interface specification.

You receive release 1.1. Its top is release 1.0's routed top with a functional ECO in the egress
logic: four egress regions instead of two halves, so that odd blocks of 13 samples and more leave at
one sample per cycle. Ports, pins, outline, the place of every other cell, the tile and the 1.0 clock
tree are unchanged. The design is signed off. Run F4, one ``make signoff NUM_THREADS=8`` on a clean
clone of commit cd2ecf1, rebuilt both release 1.0 levels and the ECO to GDS and gave SIGNOFF PASS at
``firebrat_tile``, at the release 1.0 ``firebrat`` and at the release 1.1 top (``firebrat-eco``), and
every check of the project's own passed on the routed databases. One requirement is met only in part
and stays open (see Known limits).

Measured figures name their source in parentheses. (F4) is run F4 in the table of runs. (F2) is
release 1.0's run F2, whose figures stand for release 1.1 where the ECO cannot change them: the pins,
the macros' places and the tile. Run F4's frozen check confirmed that those are unchanged.

Hand-off views
--------------

``make handoff`` builds both levels to GDS, applies the release 1.1 ECO to the routed top, and collects
the views of the tile and of the release 1.1 top in a separate folder each under ``build/handoff/``,
with a ``MANIFEST`` that names the commit and how each file was made.
``make handoff-collect`` collects them from levels that are already built. The views are not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Tile
     - Contents
   * - GDS
     - ``firebrat.gds``
     - ``firebrat_tile.gds``
     - the routed layout. The top's holds the eight tile instances, and its SRAM cells are empty
   * - LEF
     - ``firebrat.lef``
     - ``firebrat_tile.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``firebrat_ss.lib``, ``firebrat_tt.lib``, ``firebrat_ff.lib``
     - ``firebrat_tile_ss.lib``, ``firebrat_tile_tt.lib``, ``firebrat_tile_ff.lib``
     - port timing at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - Netlist
     - ``firebrat.v``, ``firebrat_physical.v``
     - ``firebrat_tile.v``, ``firebrat_tile_physical.v``
     - the routed netlist, without and with fill, decap and tap cells
   * - SPEF
     - ``firebrat_ss.spef``, ``firebrat_tt.spef``, ``firebrat_ff.spef``
     - ``firebrat_tile_ss.spef``, ``firebrat_tile_tt.spef``, ``firebrat_tile_ff.spef``
     - extracted wires, one file for each Liberty view
   * - SDC
     - ``firebrat.sdc``, ``firebrat_shift.sdc``
     - ``firebrat_tile.sdc``, ``firebrat_tile_shift.sdc``
     - functional and scan-shift constraints, with every value resolved

Timing is closed at SS with 5% on-chip variation, and hold also at FF. The top's Liberty views
read the tile's view of the same corner.

The SDC files are written from the project's constraints in an SS timing session that reads the
routed netlist and its SPEF. They source no file and read in any SDC timing tool as delivered. Each
port budget counts from the clock arrival at one register, the one whose SS arrival is nearest the
mean arrival of its clock, and the files name that register's clock pin with ``-reference_pin``.
The files therefore hold only for the routed database that they came with. Your timing tool times the
arrival at that pin at every corner, but the register is not chosen again at TT or FF, where it can
lie a few picoseconds off that corner's mean.

``make handoff-check`` is the intake check of a delivery. It compares the views of each level with
each other and with the routed layout. It checks that the Liberty view, LEF and netlist name the same
pins and supplies, that each GDS has the LEF's outline and a labelled shape on each LEF pin, and that
the top's GDS holds the eight tiles and six SRAMs where the routed DEF places them. It also times the
routed netlist with its SPEF and the delivered functional SDC at SS and FF, and requires each Liberty
view's port figures to agree within 5 ps. Each SDC file must read no file outside the delivery, and
must read in a plain timing session without an error or a warning on the constraints. The check lists each miss, and it fails when a
view is missing or a comparison cannot run. Run it on the delivery before you use the views.

Outline and pins
----------------

Both outlines are frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal wires
     - Supply pins
   * - ``firebrat``
     - 397.440 x 181.440, with a core of 395.28 x 179.28
     - M2 to M7
     - ``VDD`` and ``VSS`` on the M9 straps
   * - ``firebrat_tile``
     - 75.600 x 75.600, with a core of 73.44 um square (272 rows)
     - M2 to M6
     - ``VDD`` and ``VSS`` on the M6 straps

M1 holds only the cells' own pins and the rails, and neither level routes a signal wire on it (F2).

The top's LEF obstructs the layers that it routes on, and its M8 and M9 carry the supply mesh over the
whole die. Route chip signals around the array.

Inside the top, the upper row holds tiles 0 to 3 from west to east. The lower row holds tiles 7 to 4,
mirrored, so that tile 3 feeds tile 4 down the east side and tile 7 ends beside the egress SRAMs. The
west column holds the SRAMs with the ingress and egress logic between them, and a 15 um strip along the
south edge holds the register block, the configuration bridge and the reset synchronizers. The
specification gives the reasons in its section Floorplan. The tiles in a row stand 85.584 um apart,
which leaves channels of 9.984 um between them (F2).

.. list-table:: Macros inside the top, lower left corners (F2)
   :header-rows: 1

   * - Instances
     - Orientation
     - x (um)
     - y (um)
   * - ``u_tile_0`` to ``u_tile_3``
     - R0
     - 55.008, 140.592, 226.176, 311.760
     - 100.608
   * - ``u_tile_7`` to ``u_tile_4``
     - MY
     - 55.032, 140.616, 226.200, 311.784
     - 15.024
   * - ingress SRAMs 0 and 1
     - MY
     - 5.024
     - 142.608, 100.608
   * - ingress SRAMs 2 and 3
     - R0
     - 31.360
     - 142.608, 100.608
   * - egress SRAMs 0 and 1
     - MY, R0
     - 5.024, 31.360
     - 57.024

.. list-table:: Top pins, pin centres (F2)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place along the edge (um)
   * - ``ing_valid``, ``ing_addr[8:0]``, ``ing_data[63:0]``
     - west
     - M4
     - y from 109.9 to 137.3, beside the ingress SRAMs and tile 0
   * - ``egr_valid``, ``egr_last``, ``egr_data[63:0]``
     - west
     - M4
     - y from 54.7 to 90.1, beside the egress SRAMs and tile 7
   * - ``clk_core``
     - south
     - M5
     - x 198.732, the middle of the edge
   * - ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - south
     - M5
     - x from 28.1 to 29.6
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_err``,
       ``reg_rdata[31:0]``, ``reg_irq``
     - south
     - M5
     - x from 27.2 to 218.6
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - M5
     - x from 0.7 to 386.6
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps, see Power

The top's floorplan fixes the edge of each pin, the height band of the ingress and egress groups and
the place of ``clk_core``. The pin placer chooses the rest, and those places can move between layouts.
Take exact places from the delivered LEF.

.. list-table:: Tile pins, pin centres (F2)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place along the edge (um)
   * - ``in_valid``, ``in_credit``, ``in_data[33:0]``
     - west
     - M4
     - y from 34.332 to 41.052
   * - ``out_valid``, ``out_credit``, ``out_data[33:0]``
     - east
     - M4
     - the heights of their west partners
   * - ``clk_core``, ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``, ``sts_busy``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - M5
     - x from 0.7 to 74.8
   * - ``VDD``, ``VSS``
     - whole tile
     - M6
     - straps at a 5.4 um pitch

Link pins are placed in pairs at equal heights, 0.192 um apart, so that facing tiles connect straight
across a channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Rate
     - Serves
     - Insertion at SS, port to flop
     - Skew at SS
     - Limit
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - tiles, ingress feeder, egress packer, core side of the SRAMs and the bridge
     - 380.8 to 458.9 ps (F4)
     - 78.1 ps (F4)
     - insertion 595 ps, skew 100 ps
   * - ``clk_fab``
     - 600 MHz (1,667 ps)
     - ingress writer, egress reader, register block, fabric side of the SRAMs and the bridge
     - 292.5 to 322.9 ps (F4)
     - 30.3 ps (F4)
     - none

``clk_core`` enters at the middle of the south edge. A balanced trunk feeds one spine in the south strip
for the lower row and one in the middle channel for the upper row, and the top's tree is balanced
against the tile's internal insertion delay. The clock buffers of both levels are LVT. The insertion
above counts from the ``clk_core`` pin to each of the array's flops, through the tiles, and was
measured by the flat timing check (``make eco-flat-timing``) on the late arrivals with 5% on-chip
variation. The latest flop, a new egress register, sits 136.1 ps inside the 595 ps limit (F4). Balance your tree so that the
array's flops line up with the neighbouring channel decoder's. The Liberty views give each corner's
insertion as clock-tree path arcs on the clock pins, for a tool that balances on pin insertion.

.. list-table:: Parts of the ``clk_core`` insertion (F2 for the tile, F4 for the top)
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - Port to the tiles' ``clk_core`` pins
     - 200.9 to 210.3 ps
     - 121.2 to 132.2 ps
   * - Tile pin to the tile's flops, mean
     - 176.1 ps
     - 100.2 ps
   * - Port to the top's own registers
     - 369.5 to 425.3 ps, mean 392.3 ps
     - 212.1 to 244.3 ps, mean 225.1 ps
   * - Port to every flop of the array, flat
     - 380.8 to 458.9 ps
     - 223.2 to 262.4 ps

The first three rows come from each level's final stage, and the top's rows give the mean of the early
and late arrival at each pin. The flat row counts late arrivals with both levels' extracted wires, so
the top's own flops read up to 458.9 ps there, and the latest flop of the array is one of them. The
ECO hangs its new registers on the 1.0 trees through buffers of their own, which set them up to 17 ps
later than release 1.0's latest register.

The ``clk_core`` skew in the clock table is the spread of the late arrivals. With on-chip variation
applied both ways (latest late arrival less earliest early arrival) it reads 129.9 ps at SS and
69.7 ps at FF (F4). The 100 ps limit is read as the first, and the second is not judged.

The ``clk_fab`` figures come from the top's final stage, as the mean of the early and late arrival at
each of its 641 registers (F4). ``clk_fab`` has no insertion limit, but your flops on the fabric ports
must be clocked to match it (see Port budgets).

The block is closed with 27 ps of setup uncertainty on ``clk_core``, 50 ps on ``clk_fab`` and 10 ps
of hold uncertainty on both. The two clocks are asynchronous. Each port is timed on one of them, and
the block's constraints bound the crossings inside it. Declare the two clocks asynchronous at the chip
level. Scan has no separate clock. In shift the tester drives both clock pins at 200 MHz.

Port budgets
------------

Each budget is the time outside the block, counted from the clock edge as it reaches the block's
registers on average. The constraints take as reference the register whose clock arrives nearest the
mean arrival of all registers on that clock, not the clock pin. Your flops at the other end of a port
should therefore get their clock at about that time, at SS about 307 ps after the pin for ``clk_fab``
and about 385 ps for ``clk_core`` (F2). The minimum of each budget is 0 ps, which means that your data
must not change before that edge. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output. Each output comes straight from a flop and each input goes to a flop.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - Ingress
     - ``ing_valid``, ``ing_addr``, ``ing_data``
     - ``clk_fab``
     - 750 ps input delay
     - 2,000 ps
   * - Egress
     - ``egr_valid``, ``egr_last``, ``egr_data``
     - ``clk_fab``
     - 830 ps output delay
     - 2,000 ps
   * - Register port, requests
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_fab``
     - 670 ps input delay
     - 2,000 ps
   * - Register port, answers
     - ``reg_ack``, ``reg_err``, ``reg_rdata``, ``reg_irq``
     - ``clk_fab``
     - 670 ps output delay
     - 2,000 ps
   * - Scan enable
     - ``scan_en``
     - ``clk_core``
     - 182 ps input delay
     - held high
   * - Scan chains 0 to 16
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk_core``
     - 273 ps each way
     - 2,000 ps each way
   * - Scan chain 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_fab``
     - 500 ps each way
     - 2,000 ps each way

The reset pins are asynchronous and have no budget outside the block. Inside, each is bounded to one
period of its clock up to its synchronizer. The handshakes on the register, ingress and egress
ports are described in the interface specification.

Timing exceptions
-----------------

The delivered SDC files are written by the timing tool, which drops the comments of the project's
constraints. The table gives every exception in them with its reason. The same exceptions stand in
both modes of the top, and the tile has none apart from the scan enable's case analysis in shift.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay 909 -ignore_clock_latency -from rst_core_n``
     - both
     - The pin is asynchronous and enters a two-flop synchronizer in the ``clk_core`` domain. The bound
       keeps the wire to the synchronizer within one period, so the synchronizer's settling time is
       not eaten by the route.
   * - ``set_false_path -hold -from rst_core_n``
     - both
     - A hold check means nothing for an asynchronous pin, which the synchronizer samples.
   * - ``set_max_delay 1667 -ignore_clock_latency -from rst_fab_n``
     - both
     - The same for the fabric reset pin, bounded to one ``clk_fab`` period.
   * - ``set_false_path -hold -from rst_fab_n``
     - both
     - As for ``rst_core_n``.
   * - ``set_max_delay 909 -ignore_clock_latency -from clk_fab -to clk_core``
     - both
     - The clocks are asynchronous. Every path between them is a handshake toggle or reset flag into a
       synchronizer, or a bus held stable until a synchronized toggle qualifies it. One ``clk_core``
       period bounds the skew between the bits of a held bus and keeps each toggle's wire short.
   * - ``set_false_path -hold -from clk_fab -to clk_core``
     - both
     - Hold between asynchronous clocks has no meaning. The held buses are stable for several cycles
       of the receiving clock before they are sampled.
   * - ``set_max_delay 909 -ignore_clock_latency -from clk_core -to clk_fab``
     - both
     - As above, for toggles, reset flags, the tiles' busy bits, the egress region descriptors and the
       tiles' read data into the fabric domain.
   * - ``set_false_path -hold -from clk_core -to clk_fab``
     - both
     - As above.
   * - ``set_max_delay 1667 -ignore_clock_latency -from scan_en -to clk_fab``
     - functional
     - ``scan_en`` is timed on ``clk_core`` and is a static level in functional mode. Into fabric flops it
       is bounded to one fabric period from its port, since the crossing bound would only measure the
       ``clk_core`` reference latency.
   * - ``set_case_analysis 1 scan_en``
     - shift
     - Holds every flop on its scan input and opens every clock gate, so shift times only the chains.

Resets
------

Both reset pins are active low. Each is sampled by a two-flop synchronizer in its domain and used as a
synchronous reset inside. Both clocks must run while either pin is low, because each domain leaves
reset only after the other domain has acknowledged it, and a stopped clock keeps the other domain in
reset.

At power-up, with both clocks running, hold ``rst_core_n`` and ``rst_fab_n`` low together for at least
16 ``clk_fab`` cycles (26.7 ns), then release them. Later, either pin alone may be pulsed low for at
least two cycles of its clock. The block lengthens each pulse internally, by a few cycles of each
clock, until both domains have settled.

The register port answers from the first ``clk_fab`` cycle after the fabric's internal reset ends.
Accesses that need the core (tile registers, broadcasts and ``COMMIT`` writes) answer ``reg_err``
until the fabric sees the core out of reset. Read a tile register until it answers without
``reg_err``, then program the tiles and write ``COMMIT`` before the first frame.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Item
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - Logic reset
     - tiles (stream, kernel state and configuration), ingress feeder, egress packer, core side of the
       bridge
     - register block, ingress writer, egress reader, fabric side of the bridge, and also the tiles,
       feeder and packer while the core sees the fabric in reset
   * - Top registers
     - kept
     - back to their reset values
   * - Stream data
     - ingress halves discarded, the egress half being read abandoned, ``EGR_ABORT`` set when a block
       was open on the port
     - the ingress and egress halves emptied
   * - Register port
     - accesses that need the core answer ``reg_err``, the others as usual
     - no answer until the fabric leaves reset
   * - Ingress writes
     - dropped and counted in ``DROPS``
     - ignored
   * - Afterwards
     - program the tiles and write ``COMMIT``
     - program the top registers and the tiles, and write ``COMMIT``

The outcome of each access during and right after a reset is given in the interface specification,
section Resets.

Scan
----

The block has full scan with mux-D scan flops. Every flop is a scan flop, and ``scan_en`` drives the
test enable of each clock gate, which opens all gates while it is high. Chain j runs from
``scan_in[j]`` to ``scan_out[j]``.

.. list-table:: Scan chains (F2 for the tile chains, F4 for the top's own)
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Flops
     - Polarity
   * - even j, 0 to 14
     - ``clk_core``
     - tile chains 0 and 1 of tile j/2
     - 2,342
     - non-inverting
   * - odd j, 1 to 15
     - ``clk_core``
     - tile chains 2 and 3 of tile (j−1)/2
     - 2,343
     - inverting
   * - 16
     - ``clk_core``
     - the top's compute flops
     - 1,024
     - non-inverting
   * - 17
     - ``clk_fab``
     - the top's fabric flops
     - 639
     - inverting
   * - tile chains 0 to 3
     - ``clk_core``
     - one tile
     - 1,171, 1,171, 1,171, 1,172
     - three inverting, then non-inverting

The scan shift simulation passed through all 18 chains of the release 1.1 top's routed netlist (F4)
and all 4 chains of the tile's (F2, and again in F4). The ECO inserted its new flops into chain 16 or
17 by their clock and took the removed ones out.

Shift at 200 MHz on both clocks with ``scan_en`` held high. One load of the longest chain takes 2,343
cycles (11.7 us). No chain crosses between the two clocks, and their phase in shift is free. The
shift constraints hold ``scan_en`` at 1 and give each port 2,000 ps of the 5,000 ps period outside the
block.

To capture, drop ``scan_en`` and clock the design. Capture is timed as functional mode, in which
``scan_en`` is a ``clk_core`` input with 182 ps outside the block, and its paths into the ``clk_fab``
flops are bounded to one fabric period (1,667 ps).

The ASAP7 scan flop has only an inverted output, and each flop inverts what it passes on. A chain
inverts when its flops and the inverters on its links invert an odd number of times in total. Each
layout can change the polarities above. Take them from the delivered netlists::

    python3 scripts/scan_chains.py firebrat.v firebrat_tile.v --top firebrat --table chains.txt

The chains are stitched in the layout. The RTL ties each ``scan_out`` low, and a simulation of the RTL
shows no chain.

Power
-----

The top is fed from the SoC's bumps through an M8 and M9 mesh over the whole die. Each rail has a
1.6 um strap every 8 um on both layers, with VDD at 4 + 8k um and VSS at 8k um from the top's origin.
A 16 um pad anywhere over the block therefore covers a strap of its rail. M7 straps land on the tiles' M6
supply pins, and the SRAMs' M4 supply pins join the M5 straps that cross them.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - along the rows
     - 0.018
     - one row
     - cell rows of both levels
   * - M5
     - vertical
     - 0.12
     - 5.4
     - tile, and the top's cell areas
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - tile (its supply pins), and the top's cell areas
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole top, onto the tiles' M6 pins
   * - M8
     - horizontal
     - 1.6
     - 8 for each rail
     - whole top
   * - M9
     - vertical
     - 1.6
     - 8 for each rail
     - whole top, its supply pins

The sign-off IR analysis assumes the bumps below, in the top's coordinates with the origin at its lower
left corner. Each bump is a 16 um pad that feeds the four crossings of its rail's M8 and M9 straps
under it. The VDD bump at (25, 125) and the VSS bump at (25, 150) sit over the ingress SRAMs, which
count 8 mW in about 2,350 um². Give each array at least these bumps, because the IR figures below hold
only for them.

.. list-table:: Bumps assumed at sign-off
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 25, 75, 125 and on to 375
     - 25, 75, 125
     - 24
   * - VSS
     - 25, 75, 125 and on to 375
     - 50, 100, 150
     - 24

Static IR drop is limited to 3% per rail for the array as a whole, counted from the bumps to the cells.
The tile and the top share it, because their drops add. The drop in your package and bumps comes on
top of it.

.. list-table:: Static IR drop at 0.70 V (F4)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - tile
     - 0.5%
     - 0.32% (2.26 mV)
     - 0.30% (2.07 mV)
   * - top
     - 2.5%
     - 1.10% (7.67 mV)
     - 0.87% (6.08 mV)
   * - both
     - 3%
     - 1.42% (9.93 mV)
     - 1.16% (8.15 mV)

The analysis counts each SRAM at 2 mW, so the top's figures are estimates. The top's worst VDD drop
lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0.

At full load (bench run ``workload``, TT corner) the array's standard cells draw 64.347 mW, of which
each tile instance takes 7.427 to 7.601 mW and the top's own cells 4.053 mW (F4). The six SRAMs add
6.806 mW, an estimate from their typical view (F4). Standard-cell power at idle is 9.5% of full load
and at partial load 43.7%, inside the specification's 15% and 45% (F4). The power guide, Firebrat-SST
power, gives the figures by level, block and load, with the gated-flop share and the threshold mix.

What the views model
--------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Modelled
     - Left out
   * - Tile and top, Liberty
     - port timing of each corner from the routed layout, with extracted wires, propagated clocks and
       5% on-chip variation, and clock-tree insertion on the clock pins
     - internal paths, scan-shift timing (the views are written from the functional constraints), and
       power of any kind
   * - The six ``fakeregfile_128x64`` SRAMs
     - one typical view at 0.70 V 25 C for timing and power, used at each corner with a 10% timing
       derate each way
     - other corners, and the layout (their GDS cells are empty)
   * - Wires
     - one RC corner, from the kit's only extraction rules, used with all three cell corners
     - slow and fast RC corners
   * - Power
     - the full-load figures above (F4)
     - a power view

The Liberty views were written with the 5% derate in place. Do not derate their arcs again. The
timing and power of the six SRAMs are estimates until you replace their views with the final SRAM's.
For shift-mode timing, use the netlist with its SPEF and the shift constraints.

Known limits
------------

* The array sustains one sample per ``clk_core`` cycle with all even block lengths and with odd blocks
  of 13 samples or more, measured at 1.000 with 13, 15, 21 and 31 samples (bench run ``forward``, F4).
  Below 11 samples the egress port's 0.6 words per ns bound the rate to 1.091 L / (L + 1) samples per
  cycle for blocks of L samples, measured 0.982 at 9 samples down to 0.547 at 1 (F4). Blocks of 11
  samples need exactly the port's rate. The specification explains this in its section Egress.
* The six SRAMs have a typical view only, at 0.70 V 25 C. Their timing at SS and FF, their power and
  the top's IR drop are therefore estimates.
* The wires are extracted at one RC corner, from the kit's only extraction rules, and that corner is
  used with all three cell corners. No slow or fast RC corner has been timed.
* The register block, the bridge and the reset synchronizers are not fenced into the south strip. A
  fence in run P4 let placement pull the configuration bus buffers far back from tile 3, which cost
  ``clk_core`` setup slack. Without the fence 106 of the register block's 168 flops lie in the west
  column and 61 in the south strip (F2), and their places can change from one layout to the next.
* DRC of the GDS shows markers only in the rule classes that the kit's stock blocks also break, 14,406
  in the tile and 113,343 in the release 1.1 top (F4). The sign-off DRC ran on 36 of the tile's 64
  windows and 152 of the top's 760 in run F2.
