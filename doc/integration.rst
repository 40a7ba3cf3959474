Firebrat-SST integration guide
==============================

Firebrat-SST is an eight-tile systolic stream array for the small-cell baseband SoC. You receive it as
one hard macro, ``firebrat``, which holds eight placed instances of the tile ``firebrat_tile``, six
SRAM macros and the fabric-side logic. The SoC carries four arrays, one per carrier group, and you
place ``firebrat`` four times. Both levels are delivered, because the top's netlist refers to the tile
and the top's views are built on the tile's. What the block does at its ports and registers is given
in the interface specification.

You receive release 1.5.2, the 1.2 GHz speed grade. It respins release 1.5.1 with three mends (section
Changes in release 1.5.2): ``EGR_ABORT`` after a core reset, the hold check of ``scan_en`` into the
fabric domain, and hand-off constraints that agree with sign-off in both modes at every corner. The
grade runs ``clk_core`` at 833 ps and keeps the function, ports, registers, outlines, pins and macro
places of release 1.4.1, so your RTL and verification need no change; software that reads
``EGR_ABORT`` after a core reset now gets the flag that the interface specification gives. Release run
F22, one ``make signoff NUM_THREADS=8`` on a clean clone of commit f716f6e with an empty build folder,
rebuilt both levels to GDS and gave SIGNOFF PASS at ``firebrat_tile`` and at ``firebrat`` with the
grade's sign-off configurations, and every own check passed except the crosstalk bound of the flat top
at SS (-2.19 ps on one end). The 1.1 GHz product stays release 1.4.1, without the ``EGR_ABORT`` mend.
The sections after the changes give release 1.5's figures (F15) where they name no later run.

Measured figures name their source in parentheses. (F15) is release run F15, read from its build and
reports. (F11) is run F11, which built release 1.4.1, and (F13) is run F13, which built the same
layouts again from commit 45a3323. (F9) is run F9, which built release 1.4, (F8) run F8, which built
release 1.3, and (F7) run F7, which built release 1.2.

Changes in release 1.5.2
------------------------

Release 1.5.2 respins the top from the mended RTL (run F22). The tile's RTL, constraints and layout are
release 1.5.1's, and its views are equal to F18's. What changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5.1
     - Release 1.5.2
     - What you do
   * - ``EGR_ABORT``
     - decided from the word before the last one on the port, so a cut after a word without
       ``egr_last`` could leave it clear
     - set exactly when the last word that left the port before the core reset has no ``egr_last``
     - nothing; software that discards a cut block now sees every one
   * - Hold of ``scan_en`` into the ``clk_fab`` flops and clock gates
     - unchecked in every mode (the crossings' hold false path matched it)
     - checked in functional mode, worst +35.8 ps at SS and +23.6 ps at FF (F22)
     - drive ``scan_en`` as before; your timing now sees this check in the delivered SDC
   * - Hand-off SDC
     - one SDC per mode, resolved at SS; shift mode and FF read back up to 31 ps from sign-off
     - one SDC per mode and corner (``_ss``, ``_tt``, ``_ff``), resolved as sign-off resolves them;
       every worst setup and hold at SS and FF reads sign-off's figure
     - time each corner with its own SDC files; read shift mode with ``scan_en`` held at the
       registers if your timer passes no clock through a held clock gate (see Hand-off views)
   * - Top layout
     - F18: setup +22.6 ps at SS, hold +9.1 ps at FF, flat skew 52.8 ps
     - F22: setup +65.4 ps, hold +10.1 ps, flat insertion 445.4 to 536.4 ps, skew 91.0 ps
     - take the new views and balance to the new insertion
   * - Power and static IR at SS
     - top 73.60 mW, VDD 1.414%
     - top 73.73 mW, VDD 1.417%, VSS 1.225% (estimate); full load 55.239 mW standard cells
     - nothing

Changes in release 1.5.1
------------------------

Release 1.5.1 respins both levels of the 1.2 GHz grade from the same RTL, outlines, pins and macro
places (release run F18, ``make signoff NUM_THREADS=8`` on a clean clone of commit 0432ac6). Ports,
registers, function and pins are release 1.5's, so nothing in your RTL, software, floorplan or pin
plan changes. What changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.5.1
     - What you do
   * - Timing views
     - written per corner from the flow's own reading of the routed layout; the flow read the tile's
       setup 13.5 ps below sign-off and the top's hold 5.6 ps above it
     - the same files, from layouts whose flow timing agrees with sign-off within 2 ps per mode and
       corner (run record of release 1.5.1); sign-off hold of both levels at least +3 ps
     - replace the views; rerun your timing on the new ``firebrat_*.lib`` and SPEF
   * - Tile port budgets
     - from run F14 with a 23 ps margin
     - from round H1c with a 45 ps margin, 1.2 times the spread of the tile clock pins at FF
       (specification, Tile port budgets)
     - nothing, unless you rebuild the top around the tile; then keep the eight tile clock pins within
       45 ps of each other at FF
   * - Power and static IR
     - judged at the whole workload run's mean at TT (tile 6.056 mW, top 68.72 mW)
     - judged in the full-load window at SS: tile 6.452 mW, top 73.60 mW (estimate); at TT in
       the same window tile not run, top not run
     - size the supply for the full-load figures; the drops inside the macro are VSS 0.389% (2.45 mV), VDD 0.374% (2.35 mV) (tile)
       and VDD 1.414% (8.91 mV), VSS 1.219% (7.68 mV) (top), within 3% per rail together
   * - Routing rule
     - none on the top's coupled nets
     - the configuration broadcast, the scan enable tree, the SRAM addresses, the bridge's read mux
       and the compute reset's spread are routed with ``coupling_space`` (double spacing), and every
       SRAM address pin has at least 13 ps of hold at FF
     - keep the rule on these nets in any ECO inside the macro; in F18 the crosstalk bound holds in
       the tile and for hold, and misses setup at SS by 10.51 ps on the scan enable of tile 1's
       clock gates (known limit)
   * - Top's clock
     - F15's tree
     - F18's tree, tile clock delay buffers as F18's clock stage placed them
     - read the insertion delay from the new views

Changes in release 1.5
----------------------

Release 1.5 is built from the RTL of release 1.4.1, in which the release 1.4 interrupt is part of the
synthesized top instead of spare cells wired in metal. Both levels are laid out again for 833 ps. The
views of the 1.1 GHz product come from commit 45a3323 (release 1.4.2, which changed no layout), whose
``make handoff`` collects release 1.4.1's layouts.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4.1
     - Release 1.5
     - What you do
   * - ``clk_core``
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps). ``clk_fab`` stays at 600 MHz
     - clock the array and your ``clk_core`` port flops at 833 ps
   * - Function, ports, registers, outlines, macro places
     - as the specifications give them
     - unchanged
     - nothing
   * - Pins
     - release 1.3's tile pins and release 1.4's top pins
     - unchanged. Both levels place every pin from a pin file and check it on the routed layout, 157 of
       157 tile pins and 262 of 262 top pins in place (F15)
     - nothing
   * - Tile views
     - ``clk_core`` pin 4.67 fF, clock-tree arcs 136.5 to 236.7 ps at SS (F11)
     - ``clk_core`` pin 6.00 fF, clock-tree arcs 138.7 to 236.3 ps at SS, port timing at 833 ps (F15)
     - nothing, the top's views already read them
   * - Tile port budgets
     - derived from run F4 at 909 ps, ``cfg_rdata`` load 27.4 fF, ``out_data`` load 26.6 fF
     - derived from run F14 at 833 ps, ``cfg_rdata`` load 39.3 fF, ``out_data`` load 27.1 fF (see
       Port budgets)
     - nothing, they reach you only through the tile's views
   * - Top views
     - ``clk_core`` pin 10.97 fF, ``clk_fab`` pin 6.35 fF, clock-tree arcs 335.0 to 490.0 ps on
       ``clk_core`` and 298.9 to 433.2 ps on ``clk_fab`` at SS (F11)
     - ``clk_core`` pin 11.36 fF, ``clk_fab`` pin 3.74 fF, clock-tree arcs 341.9 to 499.9 ps on
       ``clk_core`` and 312.7 to 451.2 ps on ``clk_fab`` at SS, port timing at 833 ps (F15)
     - take the new views, drive the clock pins for their loads, and balance to the new arcs
   * - Top port budgets
     - ``scan_en`` 182 ps, scan chains 0 to 16 273 ps, exceptions bounded at 909 ps
     - ``scan_en`` 167 ps, scan chains 0 to 16 250 ps, exceptions bounded at 833 ps. The ``clk_fab``
       budgets are unchanged
     - drive ``scan_en`` and the scan ports to the new budgets (see Port budgets)
   * - Clock
     - flat insertion 403.7 to 471.5 ps at SS, skew 67.8 ps, the top's ``clk_core`` registers at
       421.5 ps and its ``clk_fab`` registers at 350.2 ps on average (F11)
     - 404.3 to 475.3 ps, skew 71.0 ps, the top's registers at 399.1 ps and 359.7 ps (F15)
     - balance to the new insertion, and clock your ``clk_core`` port flops about 22 ps earlier and
       your ``clk_fab`` port flops about 10 ps later (see Clocks)
   * - Tile clock delay buffers
     - none
     - one or two held ``BUFx4_ASAP7_75t_L`` in front of each tile's ``clk_core`` pin in the top
       netlist, named ``u_tile_N_clock_delay_M`` (two for tiles 0 to 3, one for tiles 4 to 7, F15)
     - keep them through any netlist change, since they set each tile's clock arrival
   * - Hold repair cells
     - 51 in each tile and 280 at the top (F8)
     - 114 in each tile and 243 at the top (F15), including the delay cells of the routed fix stage,
       named ``hold_fix_`` and a number
     - keep them through any netlist change, since each pads a hold path
   * - Cells, spare cells included
     - tile 18,745, top's own 6,925 (F8)
     - tile 18,966, top's own 7,267 (F15)
     - nothing
   * - Spare cells
     - tile 17 clusters, every point within 20.5 um (F8). Top 27 clusters, within 47.6 um, but nine
       kinds 69.5 to 74.5 um away in the south-west corner after the release 1.4 change (F9)
     - tile 8 clusters, within 28.8 um. Top 41 clusters, within 45.7 um, and within 45.0 um in the
       south-west corner with its nearest cluster used up. Every spare is unused (F15)
     - see Spare cells
   * - Scan chains
     - 18 chains, lengths and polarities as in Scan
     - the same (F15)
     - nothing
   * - Standard-cell power, full load, idle and partial load against full load
     - TT 63.137 mW, 9.3%, 41.5%. SS 50.695 mW, 11.2%, 42.8% (F13)
     - TT 67.601 mW, 9.4%, 42.6%. SS 54.691 mW, 11.5%, 44.0% (F15)
     - plan for the higher power (see Power)
   * - Hand-off views
     - ``make handoff`` at commit 45a3323
     - ``make handoff`` on this tree, intake check passed on F15's build
     - take the new views, and run the intake check on them

The tile clock delay buffers line each tile's flops up with the top's registers on the mean, and
Clocks gives their reason and the arrivals that they give.

Both levels also have a routed fix stage after detailed routing. It times the layout on its extracted
wires at SS and FF and puts a delay cell in front of every register or macro input whose hold slack is
under 3 ps, where setup has at least 60 ps to give. In F15 it added one cell in the tile, on
``scan_in[2]`` into ``u_link_in.entry[42]`` (-1.39 to +5.67 ps at FF), and none at the top.

Changes in release 1.4
----------------------

Release 1.4 added one register bit to release 1.3 by a metal-only change on the routed top.
``IRQ_STATUS`` bit 5 ``EGR_FULL`` is set while the fabric owns all four egress regions, and
``IRQ_ENABLE`` bit 5 enables it onto ``reg_irq`` (interface specification, Top registers). Both reset
to 0. Every other register, port and timing of the interface is release 1.3's. Release 1.4.1's layouts
are release 1.4's, and the make targets named in this section are those of commit 45a3323, which
builds them.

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

The base layers are release 1.3's, so only the metal masks of the top differ. At commit 45a3323,
``make handoff`` collects the ECO top with the unchanged tile. Release run F9 covers the release, and
the figures of the ECO top are in the run record of release 1.4.

Changes from release 1.2
------------------------

Release 1.3 recovered power and area on release 1.2. The tile's link FIFO and sequencer dropped
registers and clock pulses that did no work, the tile's clock tree needed fewer buffers, and hold
repair at both levels padded only the paths that needed it, with the library's delay cells where one
does the work of several buffers. Release run F8 signed it off on commit 8c61688.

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
from levels that are already built. On this tree they are release 1.5's views. Release 1.4.1's views
come from ``make handoff`` at commit 45a3323. The views are not kept in the repository.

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
     - ``firebrat_ss.sdc``, ``firebrat_shift_ss.sdc``, the same for ``tt`` and ``ff``
     - ``firebrat_tile_ss.sdc``, ``firebrat_tile_shift_ss.sdc``, the same for ``tt`` and ``ff``
     - functional and scan-shift constraints of each corner, with every value resolved
   * - Sign-off figures
     - ``firebrat_signoff.tsv``
     - ``firebrat_tile_signoff.tsv``
     - worst setup and hold slack by mode and corner from the sign-off run of this database

Timing is closed at SS with 5% on-chip variation, and hold also at FF. The top's Liberty views
read the tile's view of the same corner.

The SDC files of each corner are written from the project's constraints in a timing session of that
corner that reads the routed netlist, the layouts of the cells and blocks, and the sign-off run's
extraction. They source no file and read in any SDC timing tool as delivered. Each port budget counts
from the clock arrival at one register, the one whose arrival at that corner is nearest the mean
arrival of its clock over the registers outside the blocks, and the files name that register's clock
pin with ``-reference_pin``. Sign-off chooses the same register at each corner. The files therefore
hold only for the routed database that they came with, and you time each corner with its own files.
In shift mode ``scan_en`` is held at 1 by case analysis. A timer that then passes no clock through a
clock gate (OpenSTA does so) leaves the registers behind the gates untimed, and sign-off times them:
read shift mode in such a timer with ``scan_en`` held at the registers' SE pins and the tiles'
``scan_en`` pins instead of its port, as the intake check does.

``make handoff-check`` is the intake check of a delivery. It compares the views of each level with
each other and with the routed layout. It checks that the Liberty views, LEF and netlists name the
same pins and supplies, that each GDS has the LEF's outline and a labelled shape on each LEF pin, and
that the top's GDS holds the eight tiles and six SRAMs where the routed DEF places them. It times the
routed netlist with its SPEF and the delivered functional SDC at SS and FF, and requires each Liberty
view's port figures to agree within 5 ps. It reads both modes' SDC with the netlist and SPEF at SS and
FF and requires the worst setup and hold slack of each to agree with the sign-off figures in
``_signoff.tsv`` within 2 ps. Each SDC file must read no file outside the delivery, and must read in a
plain timing session without an error or a warning on the constraints. The check lists each miss, and
it fails when a view is missing or a comparison cannot run. Run it on the delivery before you use the
views. ``make handoff-check-cases`` runs the check on broken copies of the views, each of which must
fail it.

.. list-table:: Intake check of the release 1.5.2 views (F22)
   :header-rows: 1

   * - Item
     - Top
     - Tile
   * - Views present
     - 17 of 17
     - 17 of 17
   * - Liberty views and netlists against the LEF
     - 262 of 262 pins agree
     - 157 of 157 pins agree
   * - GDS outline against the LEF, macros where the DEF places them
     - equal, 8 tiles and 6 SRAMs
     - equal
   * - SDC files reading files outside the delivery
     - none
     - none
   * - Port figures compared at SS and FF
     - 1,044, none off by more than 5 ps; worst 2.06 ps at SS (``egr_data[21]``)
     - 620, none off by more than 5 ps; worst 1.93 ps at SS (``sts_busy``)
   * - Worst setup and hold, both modes at SS and FF, against sign-off
     - 8 of 8 equal to sign-off's within 0.01 ps
     - 8 of 8 equal to sign-off's within 0.01 ps
   * - Verdict
     - PASS
     - PASS

The figures above come from ``make handoff handoff-check`` on run F22's build, collected at commit
b28001c. ``make handoff-check-cases`` then failed the check on each of its 9 broken copies, as it
must (F22).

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

.. list-table:: Macros inside the top, lower left corners (F15, as in every release since 1.1)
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

.. list-table:: Top pins, pin centres (F8, kept exactly in F15)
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
file, pin by pin, in layer and box. No pin of either level has moved since release 1.4, and in F15
the check found all 157 tile pins and all 262 top pins on their layers and boxes. The tables give the
pins as the F8 layouts placed them.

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

.. list-table:: Tile pins, pin centres (F8, kept exactly in F15)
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
bridge in the south strip (F8, F15).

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
     - 1.2 GHz (833 ps)
     - tiles, ingress feeder, egress packer, core side of the SRAMs and the bridge
     - 404.3 to 475.3 ps (F15)
     - 71.0 ps (F15)
     - insertion 595 ps, skew 100 ps
   * - ``clk_fab``
     - 600 MHz (1,667 ps)
     - ingress writer, egress reader, register block, fabric side of the SRAMs and the bridge
     - 329.2 to 381.5 ps (F15)
     - 52.3 ps (F15)
     - none

Release 1.4.1 read 403.7 to 471.5 ps and 67.8 ps of skew for ``clk_core`` at 909 ps (F11).

``clk_core`` enters at the middle of the south edge. A balanced trunk feeds one spine in the south strip
for the lower row and one in the middle channel for the upper row, and the top's tree is balanced
against the tile's internal insertion delay. The clock buffers of both levels are LVT. The insertion
above counts from the ``clk_core`` pin to each of the array's flops, through the tiles, and was
measured by the flat timing check (``make flat-timing``) on the late arrivals with 5% on-chip
variation. The latest flop, ``u_tile_6/u_config.ctrl_active[1]``, sits 119.7 ps inside the 595 ps
limit, and the earliest is a synchronizer flop of the egress packer (F15).

Each tile's ``clk_core`` pin is driven through one or two held delay buffers,
``u_tile_N_clock_delay_M``, which the top's clock stage inserts after the tree is built. The tree
builder balances each tile on the insertion that the tile's timing view gives, and the view's
clock-tree arcs name only the earliest and latest flop, so without the buffers the tiles' flops come
well ahead of the top's registers. The stage adds buffers until each tile's mean flop arrival is within
about half a buffer's delay of the mean of the top's registers at SS, counting the tile's mean
insertion from the pin. Tiles 0 to 3 have two buffers and tiles 4 to 7 one. At the clock stage, on
the placed layout's estimated wires, they brought the tiles' mean flop arrivals from 32.1 to 57.0 ps
ahead of the top's registers to between 11.9 ps ahead and 10.5 ps behind them (F15). Balance your tree
so that the array's flops line up with the neighbouring channel decoder's. The Liberty views give each
corner's insertion as clock-tree path arcs on the clock pins, for a tool that balances on pin
insertion. Keep the delay buffers through any change of the top's netlist.

.. list-table:: Parts of the ``clk_core`` insertion
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - Port to the tiles' ``clk_core`` pins (F15)
     - 229.4 to 261.4 ps
     - 132.4 to 158.2 ps
   * - Tile pin to the tile's flops, mean (F15)
     - 175.7 ps
     - 99.5 ps
   * - Port to the top's own registers (F15)
     - 378.8 to 426.0 ps, mean 399.1 ps
     - 217.2 to 241.6 ps, mean 228.1 ps
   * - Each tile's flops against the top's registers, means, flat (F15)
     - -2.3 to +30.3 ps
     - -1.7 to +26.3 ps
   * - Port to every flop of the array, flat (F15)
     - 404.3 to 475.3 ps
     - 233.2 to 280.5 ps

The first three rows come from each level's final stage, and the top's rows give the mean of the early
and late arrival at each pin. The last two rows come from flat timing with both levels' extracted
wires. The fourth row compares the mean of the early and late arrival over each tile's flops with the
same mean over the top's registers, and tile 6, whose pin arrives latest, is the latest. The tiles'
clock pins lie up to 32.0 ps apart at SS and 25.8 ps at FF, more than the 23 ps that the tile's own
port budgets allow for, so the flat check is what times the links between tiles. The top's hold
repair covers them in the channels, though none needed a cell in F15.

The ``clk_core`` skew in the clock table is the spread of the late arrivals. With on-chip variation
applied both ways (latest late arrival less earliest early arrival) it reads 122.0 ps at SS and
79.2 ps at FF (F15). The 100 ps limit is read as the first, and the second is not judged.

The ``clk_fab`` figures come from the top's final stage, as the mean of the early and late arrival at
each of its 643 registers (F15). At FF they read 190.0 to 215.7 ps. ``clk_fab`` has no insertion
limit, but your flops on the fabric ports must be clocked to match it (see Port budgets).

Each SRAM needs its inputs held for 50 ps after its clock edge. The write clock of each SRAM therefore
arrives ahead of the registers that write it, by 46.1 to 47.8 ps at FF and 83.0 to 88.2 ps at SS
(F15). The read clocks arrive with the registers, from 4.9 ps before to 7.4 ps after their mean at SS
(F15). This lead is inside the block and needs nothing from you, but a chip-level tool that
rebalances the top's tree must keep it.

The block is closed with 27 ps of setup uncertainty on ``clk_core``, 50 ps on ``clk_fab`` and 10 ps
of hold uncertainty on both. The two clocks are asynchronous. Each port is timed on one of them, and
the block's constraints bound the crossings inside it. Declare the two clocks asynchronous at the chip
level. Scan has no separate clock. In shift the tester drives both clock pins at 200 MHz.

Port budgets
------------

The top's port budgets are the specification's. The ``clk_fab`` budgets are unchanged since release
1.1, and the ``clk_core`` budgets of the scan ports are shares of the compute period, so they are
shorter at 833 ps. Each budget is the time outside the block, counted from the clock edge as it
reaches the block's registers on average. The constraints take as reference the register whose clock
arrives nearest the mean arrival of all registers on that clock, not the clock pin. Your flops at the
other end of a port should therefore get their clock at about that time, at SS about 360 ps after the
pin for ``clk_fab`` and about 399 ps for ``clk_core`` (F15). Release 1.4.1 had 350 ps and 421 ps
(F11), so clock your ``clk_core`` port flops about 22 ps earlier and your ``clk_fab`` port flops
about 10 ps later than for release 1.4.1. The minimum of each budget is 0 ps, which means that your
data must not change before that edge. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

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
     - 167 ps input delay (20% of the period)
     - held high
   * - Scan chains 0 to 16
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk_core``
     - 250 ps each way (30% of the period)
     - 2,000 ps each way
   * - Scan chain 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_fab``
     - 500 ps each way
     - 2,000 ps each way

The reset pins are asynchronous and have no budget outside the block. Inside, each is bounded to one
period of its clock up to its synchronizer. The handshakes on the register, ingress and egress
ports are described in the interface specification.

The tile's own port budgets were derived again for the grade from the routed array of run F14
(commit 783c3b1) at 833 ps, with a margin of 23 ps for the spread of the tile clock pins at FF. Each
output carries the largest load that it met in a routed array with 20% added, so ``cfg_rdata`` now
carries 39.3 fF in place of 27.4 fF and ``out_data`` 27.1 fF in place of 26.6 fF. The budgets
matter to you only through the tile's views. The specification derives them in its section Tile port
budgets.

Timing exceptions
-----------------

The delivered SDC files are written by the timing tool, which drops the comments of the project's
constraints. The table gives every exception in them with its reason. The tile has none apart from
the scan enable's case analysis in shift. The 833 ps bounds are one ``clk_core`` period in both modes,
and the 1,667 ps bounds one ``clk_fab`` period. The project's constraints write them from the periods,
so a grade at another compute period gets its bounds at that period. Release 1.4.1's constraints
carry 909 ps in their place.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay 833 -ignore_clock_latency -from rst_core_n``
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
   * - ``set_max_delay 833 -ignore_clock_latency -from clk_fab -to clk_core``
     - both
     - The clocks are asynchronous. Every path between them is a handshake toggle or reset flag into a
       synchronizer, or a bus held stable until a synchronized toggle qualifies it. One ``clk_core``
       period bounds the skew between the bits of a held bus and keeps each toggle's wire short.
   * - ``set_false_path -hold -from`` the ``clk_fab`` registers' clock pins ``-to clk_core``
     - both
     - Hold between asynchronous clocks has no meaning. The held buses are stable for several cycles
       of the receiving clock before they are sampled. The files list the registers' clock pins, the
       SRAMs' and tiles' among them. Ports keep their hold checks.
   * - ``set_max_delay 833 -ignore_clock_latency -from clk_core -to clk_fab``
     - both
     - As above, for toggles, reset flags, the tiles' busy bits, the egress region descriptors and the
       tiles' read data into the fabric domain.
   * - ``set_false_path -hold -from`` the ``clk_core`` registers' clock pins ``-to clk_fab``
     - both
     - As above. ``scan_en``, timed on ``clk_core``, keeps its hold check into the ``clk_fab`` flops and
       clock gates in functional mode.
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

The sign-off command does not analyse crosstalk. ``make crosstalk`` estimates its effect on delay from
the extracted coupling, and the specification, section Crosstalk, gives the method and its limits. For
setup it counts each victim net's coupling twice on the late side at SS, and for hold not at all on
the early side. It does so first on the nets of the 50 worst paths of each check, and then, as a
bound, on every net outside the clock network.

.. list-table:: Crosstalk estimate, worst slack in ps (F15, ``make crosstalk``)
   :header-rows: 1

   * - Level and check
     - Nominal
     - 50 worst paths
     - Every data net
   * - Tile, setup at SS
     - +16.52
     - +15.74
     - +15.74
   * - Tile, hold at SS
     - +14.16
     - +14.16
     - +14.16
   * - Tile, hold at FF
     - +5.67
     - +5.67
     - +5.67
   * - Array flat, setup at SS
     - +24.23
     - +23.25
     - -4.35, one endpoint
   * - Array flat, hold at SS
     - +6.47
     - +2.72
     - +1.27
   * - Array flat, hold at FF
     - +7.57
     - +7.56
     - +0.68

The one endpoint that the bound fails is ``u_tile_4/u_config.access_data[18]`` on the configuration
broadcast, which would need every neighbour of its nets to switch against it in the same window. Run
F14, the grade's first trial, had 36 such endpoints and a bound of -106.66 ps on the same bus.

No noise analysis has been run. A glitch matters most on nets that are not sampled at a clock edge:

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

.. list-table:: Scan chains (F15)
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
     - 641
     - inverting
   * - tile chains 0 to 3
     - ``clk_core``
     - one tile
     - 1,168, 1,168, 1,168, 1,169
     - three non-inverting, then inverting

The chains hold 39,045 of the array's 39,150 scan flops. The other 105 are the spare flops, whose
clocks are tied and which are on no chain (F15, ``scripts/scan_chains.py``). The scan shift simulation
passed through all 18 chains of the top's routed netlist and all 4 of the tile's (F15). Release 1.3
had 639 flops on chain 17, and release 1.4 put its two new flops on it.

Shift at 200 MHz on both clocks with ``scan_en`` held high. One load of the longest chain takes 2,337
cycles (11.7 us). No chain crosses between the two clocks, and their phase in shift is free. The
shift constraints hold ``scan_en`` at 1 and give each port 2,000 ps of the 5,000 ps period outside the
block.

To capture, drop ``scan_en`` and clock the design. Capture is timed as functional mode, in which
``scan_en`` is a ``clk_core`` input with 167 ps outside the block, and its paths into the ``clk_fab``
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

.. list-table:: Spare cells (F15)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Where
   * - Tile, each
     - 8
     - 120
     - spread over the core, every point within 28.8 um of a cluster
   * - Top's own
     - 41
     - 615
     - west column, south strip, middle channel, the channels between the tiles, and the north and
       east margins. Every point outside the tiles and SRAMs lies within 45.7 um of a cluster, and
       every point of the south-west corner within 45.0 um of a second cluster
   * - Array
     - 105
     - 1,575
     -

Every spare is unused in release 1.5 (F15). The reach limit is 50 um at both levels. The tile's
clusters are planned for 30 um, which needs 8 clusters in place of release 1.3's 17 (within 22 um),
because the grade's repair leaves less room in the tile's core. The top's south-west corner, from the
core's corner to 10 um past ``u_tile_7``, is reached by two clusters at every point, so that a change
which uses up the nearest cluster there still finds every kind within the limit. The release 1.4
change had used up the one cluster of that corner in release 1.4.1.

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
   use a branch that feeds a tile clock pin or its delay buffers, because the pins' clock arrives
   137.7 to 169.7 ps before the mean of the top's registers at SS (F15). At the top, clusters in the
   tile channels and the east margin have no such leaf nearby, so a flop there needs a longer clock
   wire. Where the flop must hold its value, build the load enable from the cluster's AO22 as a mux. Its scan enable and scan input stay tied low unless
   the change also puts it on a chain.
4. Route only the nets that you changed, so that the base layers stay as they are.

The ECO flow of release 1.4, at commit 45a3323, kept every idle spare in place and out of its netlist
patch, and counted a spare as logic once a change had used it.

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

.. list-table:: Static IR drop at 0.70 V (F15)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - tile
     - 0.5%
     - 0.28% (1.99 mV)
     - 0.42% (2.93 mV)
   * - top
     - 2.5%
     - 1.11% (7.77 mV)
     - 0.89% (6.21 mV)
   * - both
     - 3%
     - 1.39% (9.76 mV)
     - 1.31% (9.14 mV)

The analysis counts each SRAM at 2 mW, so the top's figures are estimates. The top's worst VDD drop
lies at ingress SRAM 0 and its worst VSS drop at egress SRAM 0. Release 1.3 read 1.36% and 1.18% for
both levels together (F8).

Power is measured on the routed netlists with the testbench's activity at 833 ps, at TT 0.70 V 25 C
and at SS 0.63 V 100 C, the corner of the specification's limits.

.. list-table:: Standard-cell power of the array, mW (F15, ``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Corner
     - Full load
     - Partial load
     - Idle
     - Partial against full (at most 45%)
     - Idle against full (at most 15%)
   * - TT
     - 67.601
     - 28.794
     - 6.371
     - 42.6%
     - 9.4%
   * - SS
     - 54.691
     - 24.058
     - 6.310
     - 44.0%
     - 11.5%

At full load at TT each tile instance takes 7.825 to 8.178 mW and the top's own cells 3.559 mW, and
the six SRAMs add 7.092 mW, an estimate from their typical view (F15). Release 1.4.1 drew 63.137 mW
at full load at TT, with 9.3% at idle and 41.5% at partial load, and 50.695 mW, 11.2% and 42.8% at SS
(F13). The partial-load ratio at SS is the one nearest its limit, 0.553 mW under it. The power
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

* At 833 ps the egress port carries fewer samples than the ring. Its 0.6 words per ns bound the ring's
  output to 0.9994 samples per ``clk_core`` cycle for even blocks and to 0.9994 L / (L + 1) for odd
  blocks of L samples, once a stream has filled the four egress regions. The sign-off bench measured
  0.9308, 0.9394, 0.9542 and 0.9685 with odd blocks of 13, 15, 21 and 31, and 0.9237, 0.8991, 0.8749,
  0.8347, 0.7546 and 0.4995 with odd blocks of 11, 9, 7, 5, 3 and 1 (F15). No sample is lost, because
  the ring backs up to the feeder. With even blocks of 128 and of 2 samples it measured 0.999 in the
  1,000 cycles after the words held in four full regions have left. The ingress side holds a long
  stream lower: the fabric writes an ingress half no faster than the feeder drains one and starts a
  half only once it has returned, so the feeder waits at each half boundary, and a long stream of even
  blocks runs at about 0.97 (0.977 with a fabric that polls ``ING_STATUS`` back to back, run K1) and
  does not fill the regions. Inside an ingress half, while the regions have room, the ring runs at one
  sample per cycle. The specification explains the bound in its section Egress and the feeder's waits
  in its section Ingress.
* Crosstalk is estimated for delay only, and its bound fails one endpoint of the configuration broadcast
  by 4.35 ps (F15). No noise analysis has been run (see Crosstalk).
* The six SRAMs have a typical view only, at 0.70 V 25 C. Their timing at SS and FF, their power and
  the top's IR drop are therefore estimates.
* The wires are extracted at one RC corner, from the kit's only extraction rules, and that corner is
  used with all three cell corners. No slow or fast RC corner has been timed.
* The tiles' clock pins lie up to 32.0 ps apart at SS and 25.8 ps at FF (F15), more than the 23 ps
  that the tile's port budgets leave for it. The tile's own sign-off therefore does not judge the
  links between tiles. The flat check does, and the top's hold repair covers them in the channels,
  though none needed a cell in F15. A change of the top's tree or of the tile clock delay buffers must
  be timed flat.
* The thinnest hold of the array is from ``scan_en`` into ``u_cfg_bridge.cfg_wdata[2]``: +0.6 ps at SS
  and +3.9 ps at FF in the top's sign-off, which times the tiles by their views, and +6.5 ps at SS in
  flat timing (F15). The ``scan_en`` budget counts from a register near the mean arrival. Keep
  ``scan_en`` from changing before that reference edge, as the budget's 0 ps minimum requires.
* DRC of the GDS shows markers only in the rule classes that the kit's stock blocks also break,
  15,247 in 11 rules in the tile and 109,920 in 14 rules in the top (F15). The sign-off DRC ran on
  36 of the tile's 64 windows and 152 of the top's 760.
* Two mutants of the tile's link output survive the top's bench (F15), the same two as in F8. Both
  were shown in release 1.0 to change no value at any port or register. The tile's own bench leaves
  one control mutant of the sequencer alive (F15), the same one as in F8.
