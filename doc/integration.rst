Firebrat-SST integration guide
==============================

Firebrat-SST is an eight-tile systolic stream array for the small-cell baseband SoC. You receive it as
one hard macro, ``firebrat``, which holds eight placed instances of the tile ``firebrat_tile``, six
SRAM macros and the fabric-side logic. The SoC carries four arrays, one per carrier group, and you
place ``firebrat`` four times. Both levels are delivered, because the top's netlist refers to the tile
and the top's views are built on the tile's. What the block does at its ports and registers is given
in the interface specification.

You receive release 1.3, which recovers power and area on release 1.2. The tile's link FIFO and
sequencer drop registers and clock pulses that did no work, the tile's clock tree needs fewer
buffers, and hold repair at both levels pads only the paths that need it, with the library's delay
cells where one does the work of several buffers. Function, ports, outlines and macro places are those
of release 1.2, so your RTL and verification need no change, and the unchanged testbench passes on the
new RTL. What you see change is the place of many pins along their edges, a later clock arrival at the
tiles and at the top's registers, fewer cells, the tile's output drivers and views, and lower power.
Release run F8, one ``make signoff NUM_THREADS=8`` on a clean clone of commit 8c61688, rebuilt both
levels to GDS and gave SIGNOFF PASS at ``firebrat_tile`` and at ``firebrat``, and every check of the
project's own passed on the routed databases. The design is signed off. One requirement is met only in
part and stays open (see Known limits).

Measured figures name their source in parentheses. (F8) is release run F8, read from its build and
reports. (F7) is run F7, which built release 1.2.

Changes in release 1.4
----------------------

Release 1.4 adds one register bit to release 1.3 by a metal-only change on the routed top.
``IRQ_STATUS`` bit 5 ``EGR_FULL`` is set while the fabric owns all four egress regions, and
``IRQ_ENABLE`` bit 5 enables it onto ``reg_irq`` (interface specification, Top registers). Both reset
to 0. Every other register, port and timing of the interface is release 1.3's.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
     - What you do
   * - Tile GDS, LEF, netlist, Liberty, SPEF
     - byte for byte release 1.3's
     - nothing
   * - Top LEF and pin places
     - byte for byte release 1.3's (``make handoff-frame``)
     - nothing
   * - Top GDS, netlist, SPEF
     - new: 17 spare cells wired in metal, 44 nets routed again, no cell added, moved or resized
     - take the new files
   * - Top Liberty views
     - written again from the new netlist and parasitics (``make eco-views``), pins unchanged
     - take the new files and time the top again
   * - Software
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5
     - mask or handle the bit, since a full-word write of ``IRQ_ENABLE`` now reaches it

The base layers are release 1.3's, so only the metal masks of the top differ. ``make handoff``
collects the ECO top with the unchanged tile. Release run F9 covers the release, and the figures of
the ECO top are in the run record of release 1.4.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
     - What you do
   * - Function, ports, outlines, macro places, top port budgets
     - as the specifications give them
     - unchanged
     - nothing
   * - Pins
     - run F7's places
     - same edges, layers and bands, but 221 of the top's 262 signal pins moved along their edges, by
       up to 74.7 um inside the register port's stretch, and 80 of the tile's 157, all on its south
       edge, by up to 35.5 um (see Outline and pins)
     - take the places from the delivered LEF
   * - Tile outputs
     - a BUFx6f behind every output
     - a buffer of its own behind every output, a BUFx4 on ``out_data``, ``out_valid``, ``in_credit``
       and ``scan_out``, and a BUFx6f only on ``cfg_rdata`` and ``sts_busy``, whose nets run to the
       bridge in the south strip
     - nothing, they drive only nets inside the top
   * - Tile views
     - ``clk_core`` pin 8.09 fF, ``scan_en`` pin 2.48 fF, clock-tree arcs 157.2 to 249.9 ps at SS
       (F7)
     - same pin names and directions, ``clk_core`` pin 4.67 fF, ``scan_en`` pin 5.37 fF, clock-tree
       arcs 136.5 to 236.7 ps at SS (F8)
     - nothing, the top's views already read them
   * - Top views
     - ``clk_core`` pin 6.14 fF, ``clk_fab`` pin 4.91 fF, clock-tree arcs 309.1 to 448.7 ps on
       ``clk_core`` and 346.8 to 469.7 ps on ``clk_fab`` at SS (F7)
     - same pin names, directions, layers, supply pins and obstructions. ``clk_core`` pin 10.97 fF,
       with a longer wire to its root buffer, and ``clk_fab`` pin 6.35 fF. Clock-tree arcs 335.0 to
       489.2 ps on ``clk_core`` and 294.3 to 433.2 ps on ``clk_fab`` at SS. ``reg_rdata[13]`` takes at
       most 46.1 fF of load, like ``reg_rdata[6]`` (F8)
     - drive the clock pins for their new loads, and balance to the new arcs
   * - Clock
     - tile pins 165.0 to 192.4 ps, the top's registers 371.6 ps on average, flat insertion up to
       430.1 ps at SS, skew 69.3 ps (F7)
     - tile pins 224.1 to 249.8 ps, the top's registers 420.5 ps on average, flat insertion up to
       470.8 ps at SS, skew 67.1 ps (F8)
     - balance to the new insertion delay, and clock your port flops to the new arrivals (see Clocks
       and Port budgets)
   * - Hold repair cells
     - BUFx2 and BUFx4 buffers, 957 at the top and 330 in each tile (F7)
     - 280 at the top and 51 in each tile, of which 245 and 40 are the library's delay cells
       ``HB1xp67`` to ``HB4xp67`` (RVT) (F8)
     - keep them through any netlist change, since each pads a hold path
   * - Cells, spare cells included
     - tile 19,404, top's own 7,571 (F7)
     - tile 18,745, top's own 6,925 (F8)
     - nothing
   * - Scan chains
     - chains 0 to 15 of 2,342 and 2,343 flops, chain 16 of 1,024 (F7)
     - chains 0 to 15 of 2,336 and 2,337 flops, chain 16 of 1,020, the top's polarities unchanged,
       each of the tile's four chains of the opposite polarity (F8)
     - take lengths and polarities from the delivered netlists (see Scan)
   * - Standard-cell power at TT
     - full load 64.964 mW, idle 10.7%, partial load 44.3% (F7)
     - full load 63.133 mW, idle 9.3%, partial load 41.5% (F8)
     - nothing (see Power)

Hand-off views
--------------

``make handoff`` builds both levels to GDS, writes the top's timing views (``make views-top``) and
collects the views of each level in a folder of its own under ``build/handoff/``, with a
``MANIFEST`` that names the commit and how each file was made. ``make handoff-collect`` collects them
from levels that are already built. The views are not kept in the repository.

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
each other and with the routed layout. It checks that the Liberty views, LEF and netlists name the
same pins and supplies, that each GDS has the LEF's outline and a labelled shape on each LEF pin, and
that the top's GDS holds the eight tiles and six SRAMs where the routed DEF places them. It also times
the routed netlist with its SPEF and the delivered functional SDC at SS and FF, and requires each
Liberty view's port figures to agree within 5 ps. Each SDC file must read no file outside the
delivery, and must read in a plain timing session without an error or a warning on the constraints.
The check lists each miss, and it fails when a view is missing or a comparison cannot run. Run it on
the delivery before you use the views. ``make handoff-check-cases`` runs the check on broken copies of
the views, each of which must fail it.

.. list-table:: Intake check of the release 1.3 views (F8)
   :header-rows: 1

   * - Item
     - Top
     - Tile
   * - Views present
     - 12 of 12
     - 12 of 12
   * - Liberty views and netlists against the LEF
     - 262 of 262 pins agree
     - 157 of 157 pins agree
   * - LEF pins on their GDS labels and shapes
     - 264 of 264
     - 159 of 159
   * - GDS outline against the LEF
     - equal
     - equal
   * - Macros in the GDS where the DEF places them
     - 8 tiles and 6 SRAMs
     - none
   * - SDC files reading files outside the delivery
     - none
     - none
   * - Port figures compared at SS and FF
     - 1,042, none off by more than 5 ps
     - 620, none off by more than 5 ps
   * - Worst view against netlist difference
     - 2.38 ps at SS (``scan_out[9]``), 2.44 ps at FF
     - 0.79 ps at SS (``sts_busy``), 0.74 ps at FF
   * - Verdict
     - PASS
     - PASS

The figures above come from ``make handoff handoff-check`` on run F8's build, after its sign-off.
``make handoff-check-cases`` then failed the check on each of its 8 broken copies, as it must (F8).

Outline and pins
----------------

Both outlines are frozen with the RTL and are unchanged since release 1.1.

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

M1 holds only the cells' own pins and the rails, and neither level routes a signal wire on it.

The top's LEF obstructs the layers that it routes on, and its M8 and M9 carry the supply mesh over the
whole die. Route chip signals around the array.

Inside the top, the upper row holds tiles 0 to 3 from west to east. The lower row holds tiles 7 to 4,
mirrored, so that tile 3 feeds tile 4 down the east side and tile 7 ends beside the egress SRAMs. The
west column holds the SRAMs with the ingress and egress logic between them, and a 15 um strip along the
south edge holds the register block, the configuration bridge and the reset synchronizers. The
specification gives the reasons in its section Floorplan. The tiles in a row stand 85.584 um apart,
which leaves channels of 9.984 um between them.

.. list-table:: Macros inside the top, lower left corners (F8, as in releases 1.1 and 1.2)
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

.. list-table:: Top pins, pin centres (F8)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place along the edge (um)
   * - ``ing_valid``, ``ing_addr[8:0]``, ``ing_data[63:0]``
     - west
     - M4
     - y from 105.3 to 137.1, beside the ingress SRAMs and tile 0
   * - ``egr_data[63:0]``
     - west
     - M4
     - y from 54.9 to 68.4, beside the egress SRAMs and tile 7
   * - ``egr_valid``, ``egr_last``
     - west
     - M4
     - y 34.620 and 34.908, below the egress SRAMs
   * - ``clk_core``
     - south
     - M5
     - x 198.732, the middle of the edge
   * - ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - south
     - M5
     - x from 38.3 to 38.5
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_err``,
       ``reg_rdata[31:0]``, ``reg_irq``
     - south
     - M5
     - x from 55.1 to 144.9, on the stretch from 55.0 to 145.0
   * - ``scan_en``
     - south
     - M5
     - x 59.580
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - M5
     - x from 0.7 to 386.6
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps, see Power

Every signal pin of the top and of the tile is placed from a pin file in ``flow/pins/``, so the pins
stay where they are from one layout to the next. The top's file holds the pins of the release 1.4
top and the tile's file those of the release 1.3 tile, so the 1.2 GHz grade drops in for both.
``scripts/pin_file.py`` writes a pin file from a routed DEF (``make pin-files``), the floorplan stops
on any port that its file does not place, and ``scripts/check_pins.py`` holds each routed level to its
file, pin by pin, in layer and box. The tables give the pins as the F8 layouts placed them.

.. list-table:: Top pins moved since release 1.2 (F7 against F8)
   :header-rows: 1

   * - Pins
     - Moved
     - Largest move (um)
     - Where they are now
   * - ``reg_`` (81)
     - 68
     - 74.7, 9.4 on average
     - x 55.1 to 144.9, the same stretch
   * - ``egr_valid``, ``egr_last``
     - both
     - 6.8
     - y 34.620 and 34.908, still below the egress SRAMs
   * - ``egr_data`` (64)
     - 55
     - 0.6
     - the same band
   * - ``ing_`` (74)
     - 73
     - 14.5
     - y 105.3 to 137.1, from 108.4 to 135.5
   * - ``scan_out`` (18)
     - all
     - 49.3
     - each below the scan outputs of the tile whose chains it ends, which moved with the tile's pins
   * - ``scan_in`` (18)
     - 1
     - 1.9
     - the same places
   * - ``clk_fab``, ``rst_core_n``, ``rst_fab_n``, ``scan_en``
     - all
     - 5.7
     - a few microns east
   * - ``clk_core``
     - no
     - 0
     - x 198.732

.. list-table:: Tile pins, pin centres (F8)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place along the edge (um)
   * - ``in_valid``, ``in_credit``, ``in_data[33:0]``
     - west
     - M4
     - y from 34.332 to 41.052, as in releases 1.1 and 1.2
   * - ``out_valid``, ``out_credit``, ``out_data[33:0]``
     - east
     - M4
     - the heights of their west partners
   * - ``clk_core``, ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``, ``sts_busy``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - M5
     - x from 0.7 to 74.8. All but ``scan_in`` and ``cfg_wdata[31]`` moved since release 1.2, by up to
       35.5 um
   * - ``VDD``, ``VSS``
     - whole tile
     - M6
     - straps at a 5.4 um pitch

Link pins are placed in pairs at equal heights, 0.192 um apart, so that facing tiles connect straight
across a channel. The pin file keeps them there.

Every input port of the top other than ``clk_core`` and ``clk_fab`` drives exactly one buffer, placed
beside its pin, and repair has resized or replaced a few of them. Each output is driven by a buffer or
an inverter behind its flop. The buffer at each input keeps the wire from the pin into the block
short, so that the top's timing views and a flat timing session see the same port figures.

Inside the top, each tile output drives its net through a buffer of its own. A BUFx4 drives the
links, the credit and the scan outputs, and a BUFx6f the read data and the busy bit, which run to the
bridge in the south strip (F8).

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
     - 403.7 to 470.8 ps (F8)
     - 67.1 ps (F8)
     - insertion 595 ps, skew 100 ps
   * - ``clk_fab``
     - 600 MHz (1,667 ps)
     - ingress writer, egress reader, register block, fabric side of the SRAMs and the bridge
     - 323.7 to 365.0 ps (F8)
     - 41.2 ps (F8)
     - none

Release 1.2 read 360.9 to 430.1 ps and 69.3 ps of skew for ``clk_core``, and 367.8 to 403.8 ps for
``clk_fab`` (F7).

``clk_core`` enters at the middle of the south edge. A balanced trunk feeds one spine in the south strip
for the lower row and one in the middle channel for the upper row, and the top's tree is balanced
against the tile's internal insertion delay. The clock buffers of both levels are LVT. The insertion
above counts from the ``clk_core`` pin to each of the array's flops, through the tiles, and was
measured by the flat timing check (``make flat-timing``) on the late arrivals with 5% on-chip
variation. The latest flop, a register of the configuration bridge, sits 124.2 ps inside the 595 ps
limit (F8).

The ``clk_core`` insertion is about 40 ps longer than in release 1.2. The tree builder placed the
root buffer about 62 um west of the pin, where release 1.2 had it 22 um east, and the whole top tree
arrives later for it, while the tile's own tree is about 29 ps shorter. Balance your tree so that the
array's flops line up with the neighbouring channel decoder's. The Liberty views give each corner's
insertion as clock-tree path arcs on the clock pins, for a tool that balances on pin insertion.

.. list-table:: Parts of the ``clk_core`` insertion
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - Port to the tiles' ``clk_core`` pins (F8)
     - 224.1 to 249.8 ps
     - 128.8 to 144.4 ps
   * - Tile pin to the tile's flops, mean (F8)
     - 170.5 ps
     - 96.2 ps
   * - Port to the top's own registers (F8)
     - 405.2 to 436.5 ps, mean 420.5 ps
     - 228.8 to 251.7 ps, mean 240.1 ps
   * - Port to every flop of the array, flat (F8)
     - 403.7 to 470.8 ps
     - 230.2 to 269.0 ps

The first three rows come from each level's final stage, and the top's rows give the mean of the early
and late arrival at each pin. The flat row counts late arrivals with both levels' extracted wires.
The tiles' clock pins lie up to 25.7 ps apart at SS and 15.6 ps at FF, which is more than the tile's
own port budgets allow for, so the top's hold repair covers the links between tiles, and the flat
check is what times those links.

The ``clk_core`` skew in the clock table is the spread of the late arrivals. With on-chip variation
applied both ways (latest late arrival less earliest early arrival) it reads 124.9 ps at SS and
69.8 ps at FF (F8). The 100 ps limit is read as the first, and the second is not judged.

The ``clk_fab`` figures come from the top's final stage, as the mean of the early and late arrival at
each of its 641 registers (F8). At FF they read 188.5 to 212.1 ps. ``clk_fab`` has no insertion limit,
but your flops on the fabric ports must be clocked to match it (see Port budgets).

Each SRAM needs its inputs held for 50 ps after its clock edge. The write clock of each SRAM therefore
arrives ahead of the registers that write it, by 27.9 to 55.0 ps at FF and 53.1 to 101.9 ps at SS
(F8). The read clocks arrive with the registers, from 15.3 ps before to 2.2 ps after their mean at
SS (F8). This lead is inside the block and needs nothing from you, but a chip-level tool that
rebalances the top's tree must keep it.

The block is closed with 27 ps of setup uncertainty on ``clk_core``, 50 ps on ``clk_fab`` and 10 ps
of hold uncertainty on both. The two clocks are asynchronous. Each port is timed on one of them, and
the block's constraints bound the crossings inside it. Declare the two clocks asynchronous at the chip
level. Scan has no separate clock. In shift the tester drives both clock pins at 200 MHz.

Port budgets
------------

The top's port budgets are the specification's and are unchanged since release 1.1. Each budget is
the time outside the block, counted from the clock edge as it reaches the block's registers on
average. The constraints take as reference the register whose clock arrives nearest the mean arrival
of all registers on that clock, not the clock pin. Your flops at the other end of a port should
therefore get their clock at about that time, at SS about 350 ps after the pin for ``clk_fab`` and
about 421 ps for ``clk_core`` (F8). Release 1.2 had 393 ps and 372 ps (F7), so clock your ``clk_core``
port flops about 49 ps later and your ``clk_fab`` port flops about 43 ps earlier than for release
1.2. The minimum of each budget is 0 ps, which means that your data must not change before that edge.
The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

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

The tile's own port budgets are those of release 1.2. They come from the routed release 1.1 array,
and each output carries the load that it met in the routed release 1.2 array, with 20% added. They
matter to you only through the tile's views. The specification derives them in its section Tile port
budgets.

Timing exceptions
-----------------

The delivered SDC files are written by the timing tool, which drops the comments of the project's
constraints. The table gives every exception in them with its reason. The tile has none apart from
the scan enable's case analysis in shift. The 909 ps bounds are one ``clk_core`` period in both modes,
and the 1,667 ps bounds one ``clk_fab`` period. The project's constraints write them from the periods,
so a grade at another compute period gets its bounds at that period.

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

The constraints also give each reset pin an input delay of 0 ps on its own clock, only so that the
bounds above have a path to act on. The six SRAMs are derated by 10% each way on top of the 5%,
because their timing view is typical only.

Crosstalk
---------

The router's own cures against switching neighbours are off at the top since release 1.2, and the
tile keeps them. In release 1.0, whose top release 1.1 kept, they added one buffer to each of 2,848
nets into or over the tiles and SRAMs, while none of those nets broke a slew, capacitance or fanout
limit. Repair at the top now buffers only for the libraries' limits and for timing.

No crosstalk or noise check has been run on either level or on the flat array. Neither the sign-off
command nor any check of the project analyses it. A glitch matters most on nets that are not sampled
at a clock edge:

* the nets from ``rst_core_n`` and ``rst_fab_n`` to their two-flop synchronizers
* the first stages of the crossing synchronizers between ``clk_core`` and ``clk_fab``
* the gated clock nets of the six SRAMs, on which a rising glitch is a write

Run a noise analysis of the flat layout, with the tile's own layout and not its abstract, and
cover these nets. The tile's LEF hides its side of any coupling.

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
     - ingress halves discarded, the egress region being read abandoned, ``EGR_ABORT`` set when a block
       was open on the port
     - the ingress halves and egress regions emptied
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

The block has full scan with mux-D scan flops. Every flop other than the spare flops is a scan flop
on a chain, and ``scan_en`` drives the test enable of each clock gate, which opens all gates while it
is high. Chain j runs from ``scan_in[j]`` to ``scan_out[j]``.

.. list-table:: Scan chains (F8)
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Flops
     - Polarity
   * - even j, 0 to 14
     - ``clk_core``
     - tile chains 0 and 1 of tile j/2
     - 2,336
     - non-inverting
   * - odd j, 1 to 15
     - ``clk_core``
     - tile chains 2 and 3 of tile (j−1)/2
     - 2,337
     - inverting
   * - 16
     - ``clk_core``
     - the top's compute flops
     - 1,020
     - non-inverting
   * - 17
     - ``clk_fab``
     - the top's fabric flops
     - 639
     - inverting
   * - tile chains 0 to 3
     - ``clk_core``
     - one tile
     - 1,168, 1,168, 1,168, 1,169
     - three non-inverting, then inverting

The chains hold 39,043 of the array's 39,206 scan flops. The other 163 are the spare flops, whose
clocks are tied and which are on no chain (F8, ``scripts/scan_chains.py``). The scan shift simulation
passed through all 18 chains of the top's routed netlist and all 4 of the tile's (F8).

Shift at 200 MHz on both clocks with ``scan_en`` held high. One load of the longest chain takes 2,337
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

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes. Each cluster holds two INVx2, one
BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1, one
SDFHx1 scan flop and two TIELOx1. Each input is tied low through one of the cluster's two tie cells
and each output is open. The library has no mux cell, so the AO22 with a spare inverter on its select
serves as a two-input mux.

.. list-table:: Spare cells (F8)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Where
   * - Tile, each
     - 17
     - 255
     - spread over the core, every point within 22 um of a cluster
   * - Top's own
     - 27
     - 405
     - west column, south strip, middle channel, north and east margins, every point outside the
       tiles and SRAMs within 50 um of a cluster
   * - Array
     - 163
     - 2,445
     -

No top cluster stands over a tile or an SRAM or in the ingress and egress logic channels. The spare
gates and ties are held through repair, and the spare flops have their clocks tied low, so no tree
reaches them. The specification, section Spare cells, gives their area and leakage.

To use a spare in a metal-only change:

1. Pick the nearest cluster that has the cell you need. Cells are named
   ``spare_<cluster>_<cell>_<n>``, tie cells ``spare_tie_<cluster>_<n>`` and their nets
   ``spare_low_<cluster>_<n>``.
2. Take the inputs that you need off the tie net and connect them and the output to the changed nets.
   Inputs that you don't use stay tied.
3. For a flop, connect its clock to a leaf net whose arrival lies near the mean of the flops that it
   exchanges data with, and whose clock gate is open in every cycle in which the flop must load. Never
   use a branch that feeds a tile clock pin, because it arrives 171 to 196 ps before the top's flops
   at SS (F8). At the top, clusters in the tile channels and the east margin have no such leaf
   nearby, so a flop there needs a longer clock wire. Where the flop must hold its value, build the
   load enable from the cluster's AO22 as a mux. Its scan enable and scan input stay tied low unless
   the change also puts it on a chain.
4. Route only the nets that you changed, so that the base layers stay as they are.

The project's ECO flow keeps every idle spare in place and out of its netlist patch, and counts a
spare as logic once a change has used it.

Power
-----

The top is fed from the SoC's bumps through an M8 and M9 mesh over the whole die. Each rail has a
1.6 um strap every 8 um on both layers, with VDD at 4 + 8k um and VSS at 8k um from the top's origin.
A 16 um pad anywhere over the block therefore covers a strap of its rail. M7 straps land on the tiles'
M6 supply pins, and the SRAMs' M4 supply pins join the M5 straps that cross them.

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

.. list-table:: Static IR drop at 0.70 V (F8)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - tile
     - 0.5%
     - 0.28% (1.93 mV)
     - 0.32% (2.21 mV)
   * - top
     - 2.5%
     - 1.09% (7.60 mV)
     - 0.86% (6.05 mV)
   * - both
     - 3%
     - 1.36% (9.54 mV)
     - 1.18% (8.27 mV)

The analysis counts each SRAM at 2 mW, so the top's figures are estimates. The top's worst VDD drop
lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0. Release 1.2 read 1.34% and 1.10% for
both levels together (F7).

At full load (bench run ``workload``, TT corner) the array's standard cells draw 63.133 mW, of which
each tile instance takes 7.373 to 7.545 mW and the top's own cells 3.187 mW (F8). The six SRAMs add
6.796 mW, an estimate from their typical view (F8). Standard-cell power at idle is 9.3% of full load
(5.886 mW) and at partial load 41.5% (26.208 mW), inside the specification's 15% and 45% (F8).
Release 1.2 drew 64.964 mW at full load, 10.7% at idle and 44.3% at partial load (F7). The power
guide, Firebrat-SST power, gives the figures by level, block and load, with the gated-flop share and
the threshold mix.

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
   * - Coupling
     - nothing
     - crosstalk delay and noise
   * - Power
     - the full-load figures above
     - a power view

The Liberty views were written with the 5% derate in place. Do not derate their arcs again. The
timing and power of the six SRAMs are estimates until you replace their views with the final SRAM's.
For shift-mode timing, use the netlist with its SPEF and the shift constraints.

Known limits
------------

* The array sustains one sample per ``clk_core`` cycle with all even block lengths and with odd blocks
  of 13 samples or more, measured at 1.000 with 13, 15, 21 and 31 samples (bench run ``forward``, F8).
  Below 11 samples the egress port's 0.6 words per ns bound the rate to 1.091 L / (L + 1) samples per
  cycle for blocks of L samples, measured 0.982 at 9 samples down to 0.547 at 1 (F8). Blocks of 11
  samples need exactly the port's rate. This is the requirement that stays open. The specification
  explains it in its section Egress.
* No crosstalk or noise analysis has been run (see Crosstalk).
* The six SRAMs have a typical view only, at 0.70 V 25 C. Their timing at SS and FF, their power and
  the top's IR drop are therefore estimates.
* The wires are extracted at one RC corner, from the kit's only extraction rules, and that corner is
  used with all three cell corners. No slow or fast RC corner has been timed.
* The tiles' clock pins lie up to 25.7 ps apart at SS (F8), more than the 12 ps that the tile's port
  budgets leave for it. The tile's own sign-off therefore does not judge the links between tiles. The
  flat check does, and the top's hold repair covers them in the channels, though none needed a cell
  in F8. A change of the top's tree must be timed flat.
* The array's worst hold in flat timing is +0.5 ps at SS and +3.1 ps at FF in functional mode (F8),
  both from ``scan_en`` into a register of the configuration bridge. The bridge's registers are among
  the array's latest ``clk_core`` flops, while the ``scan_en`` budget counts from a register near the
  mean arrival. Keep ``scan_en`` from changing before that reference edge, as the budget's 0 ps minimum
  requires.
* DRC of the GDS shows markers only in the rule classes that the kit's stock blocks also break,
  15,240 in 11 rules in the tile and 110,039 in 14 rules in the top (F8). The sign-off DRC ran on
  36 of the tile's 64 windows and 152 of the top's 760.
* Two mutants of the tile's link output survive the top's bench (F8), the same two as in releases 1.0,
  1.1 and 1.2. Both were shown in release 1.0 to change no value at any port or register. The tile's
  own bench leaves one control mutant of the sequencer alive (F8), the same one as in release 1.2.
