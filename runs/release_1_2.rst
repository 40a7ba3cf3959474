Release 1.2: the respin of both levels and run F7
=================================================

Release 1.2 folds the release 1.1 ECO into the sources and implements both levels again, with the
causes of what the ECO and the 1.0 implementation left fixed where they arise. The function, the ports
and the outlines are those of release 1.1.

Run F7
------

Run F7 is one ``make signoff NUM_THREADS=8`` call on a clean clone of commit e73b486 with an empty
``build/``. It built both levels to GDS, ran the sign-off command on the tile and the top with
``--record``, and ran every own check. It took 54 minutes 12 seconds.

Verdicts::

    SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS firebrat: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks: all passed

The lock check is not applicable in a clone outside the project's work tree, as in run F4. ``record``
wrote the figures of both levels to ``runs/signoff.csv``. Run F5, on commit 420529e, had given SIGNOFF PASS at
both levels too. Its make call was stopped after the top's sign-off, and its routed nets gave the tile's
output loads (see Causes and fixes).

Sources
-------

Commit e613d1b applies ``eco/rtl.patch`` and ``eco/bench.patch`` to ``rtl/``, ``tb/`` and ``tests/``
and removes them. The released 1.1 ECO is the reason. ``rtl/`` is byte for byte the patched copy that
run F4 built (``diff -r`` against F4's ``build/eco/src/rtl``), and no later commit of this release
changes it. ``tb/`` and ``tests/`` differ from F4's patched copy in these places only:

* ``tb/firebrat_tb.sv`` reads its cases from ``tests/cases/`` again, in place of the copy's path, and
  gains the ``EGR_PAUSE`` test: the command ``OP_EGR_PAUSE_AT``, the bound ``PAUSE_WORDS`` = 2 and a
  count, in the egress monitor, of the words that leave after the ``reg_ack`` of a ``CTRL`` write that
  sets the pause.
* ``tests/cases/gen_cases.py`` adds pause steps to the ``ownership`` case and writes the
  ``egress_pause`` case with the same steps alone: the pause set 0 to 4 cycles after it was cleared as
  the stream starts, inside a region, a few words before each of seven region boundaries and on the
  first word of a stream from idle. ``tests/cases/ownership/commands.hex`` and
  ``tests/cases/egress_pause/`` are its output.
* ``tests/cases/egress_reader_late_pause.patch`` is a reader that follows ``EGR_PAUSE`` one cycle
  late. ``make ci-bench-bad`` applies it to a copy and passes only if the ``egress_pause`` test fails on
  it for the overrun alone. It does: each of the 14 stops lets three words out, against two with the
  release RTL. It runs in CI.

Before and after
----------------

Release 1.1 figures are run F4's (commit cd2ecf1): its tile, and its top, which is the routed 1.0 top
(as in run F2) with the 1.1 ECO on it. Cells are counted by ``make cell-breakdown``
(``scripts/cell_breakdown.py``), without taps, endcaps, fill and macros.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - Tile, F4
     - Tile, F7
     - Top 1.0, F4
     - Top 1.2, F7
   * - logic, flops and clock gates from synthesis
     - 17,216
     - 17,241
     - 4,505
     - 4,617
   * - tie cells
     - 9
     - 9
     - 384
     - 18
   * - clock tree buffers
     - 225
     - 335
     - 344
     - 334
   * - hold buffers
     - 405
     - 330
     - 735
     - 957
   * - port buffers
     - 5
     - 153
     - 123
     - 145
   * - electrical repair buffers
     - 135
     - 235
     - 2,842
     - 224
   * - setup repair cells
     - 1,016
     - 846
     - 1,755
     - 871
   * - spare cells
     - 0
     - 255
     - 0
     - 405
   * - all
     - 19,011
     - 19,404
     - 10,688
     - 7,571

The release 1.1 top had 11,612 cells, with 3,315 electrical repair buffers and 941 hold buffers. Its
setup and electrical repair cells fell from 4,597 (release 1.0) to 1,095, by 76%.

.. list-table:: Figures of the sign-off command and the own checks
   :header-rows: 1

   * - Figure
     - Release 1.1 (F4)
     - Release 1.2 (F7)
   * - Setup slack at SS, tile alone
     - +15.5 ps
     - +26.3 ps
   * - Setup slack at SS, top alone
     - +66.7 ps
     - +63.3 ps
   * - Hold slack at FF, tile alone and top alone
     - +10.0 ps, +9.1 ps
     - +6.2 ps, +13.6 ps
   * - Flat setup slack, ``clk_core`` and ``clk_fab`` at SS
     - +23.4 ps, +400.1 ps
     - +22.1 ps, +518.3 ps
   * - Flat hold slack at FF
     - +7.7 ps
     - +9.7 ps
   * - Flat ``clk_core`` insertion at SS
     - 380.8 to 458.9 ps
     - 360.9 to 430.1 ps
   * - Flat ``clk_core`` skew at SS
     - 78.1 ps
     - 69.3 ps
   * - Idle power against full load
     - 9.5%
     - 10.7%
   * - Partial-load power against full load
     - 43.7%
     - 44.3%
   * - Flops behind clock gates
     - 97.4%
     - 97.4%
   * - SLVT share
     - 3.1%
     - 3.5%
   * - Static IR drop, tile and top (top an estimate)
     - 0.32%, 1.10%
     - 0.25%, 1.09%
   * - Tile utilization, placed and routed
     - 58.4%, 61.9%
     - 60.7%, 63%
   * - Mutants caught, tile and top, all and control
     - 30 of 30 and 19 of 20, 29 of 30 and 19 of 20
     - 30 of 30 and 19 of 20, 29 of 30 and 19 of 20
   * - Coverage, lines and branches, tile and top
     - 100% and 98.6%, 98.8% and 97.4%
     - 100% and 98.6%, 98.8% and 97.4%
   * - Odd blocks of 13, 15, 21 and 31 samples
     - 1.000 each
     - 1.000 each
   * - Odd blocks of 11, 9, 7, 5, 3 and 1 sample
     - 1.000, 0.982, 0.957, 0.915, 0.819, 0.547
     - 1.000, 0.982, 0.957, 0.915, 0.819, 0.547

The partial-load share grew by 0.6 points. Taken one at a time against run F4, the tile's port buffers
add 0.52 points (153 a tile in place of 5) and its larger clock tree 0.62, the top's fewer cells take
0.59 off, and the spare cells, which leak 0.24 uW in the array, add nothing measurable. The power guide
gives the split. The tile's tree grew from 225 to 335 buffers and its mean insertion at SS from 176.1 to
199.8 ps in the final stage's report. This record does not trace that growth to a single change.

Causes and fixes
----------------

**Noise cures.** In runs F2 and F4 the top's repair added 2,894 buffers on 2,848 nets at global route,
reported as nets into or over blocks that need sharper edges. Before that repair no net of the routed
top broke a limit of slew, capacitance or fanout. They are the router's cures against switching
neighbours, which no limit of the specification asks for and no check here judges. They are turned
off at the top (``tools/layout_parts.tcl``), and the top's electrical repair buffers fell from 2,842 to
224. No check of the project analyses crosstalk, so the nets that those cures covered are unchecked for
it. The specification names where a glitch would matter most.

**Mask ties.** Repair gave each of the 384 write-mask pins of the six SRAMs a tie cell of its own. The
floorplan stage now puts three shared ties on each SRAM's mask, each holding 21 or 22 pins on a held
net: 18 in all.

**SRAM hold.** The SRAM pins need data held 50 ps past the clock edge at every corner, which a register's
clock-to-output can't give at FF, so 204 hold buffers stood on SRAM pins in F4 and 485 in the first
1.2 round. Each SRAM write clock's gate now moves after the tree to the tree net that brings the SRAM's
clock pin nearest 45 ps ahead of its registers at FF. Leading the read clocks too cost more hold on the
read paths than it saved (round D3), so they stay balanced. SRAM-pin hold buffers: 58. The moves left tree
buffers without loads, which the stage removes (5 in F7), so that no clock buffer is without sinks.

**Register block.** The register block and the bridge are held in a region over the south strip, with
the register port on a 90 um stretch of the south edge below the strip's west end. Below the middle of
the tile rows, the wires between the west column and the bridge overflowed the strip (rounds D5 to D8).

**Tile port budgets.** The tile's budgets come from the routed 1.1 array (specification, Tile port
budgets). Hold buffers behind the tile's inputs fell from 332 to 112, and the tile's worst setup path
(+26.3 ps at SS, ``u_readout.g_delay[3].stage[38]`` to ``u_readout.r1_first_sum[30]``) runs through no hold
buffer. In F4 it was ``in_data[28]`` to ``u_link_in.entry[96]``, +15.5 ps through four hold buffers.
The tile's output loads come from run F5's routed 1.2 array instead of F4's, because F4's nets ended at
a noise-cure buffer near the tile pin: ``cfg_rdata`` grew from 6.35 to 22.76 fF. All of the tile's
outputs drive through a held BUFx6f.

**Port buffers.** Every input of the top has one buffer beside its pin. Without them a long port net
lay inside the top view's pin capacitance while flat timing drove its wire from the outside driver, and
the hand-off check's view and flat figures parted by up to 7.35 ps on a development build (limit 5 ps).

**Spare cells.** 17 clusters in each tile and 27 at the top, 255 and 405 cells, are added after the scan
stitch. In F7 every core point outside the macros lies within 20.5 um of a tile cluster (reach 22 um)
and 47.7 um of a top cluster (reach 50 um) on the final layouts. The tile stays in its outline at 60.7% placed.

**Routing.** Global route holds back 15% of each layer's tracks at the top, where 25% and then 20%
left one gcell edge a track over, with free tracks there (rounds D1, D13 and D14).

Added cells by net class
------------------------

``make cell-breakdown`` classes each net of the top, joined through the buffers added on it, and
counts its routed wire and the repair cells on it. The configuration broadcast now runs from the bridge
in the south strip through the tile channels, where 57 of its 90 repeaters stand, and the middle
channel to the upper row. The SRAM pin nets fell from 936 to 570 with the shared mask ties.

.. list-table:: Top's nets and repair cells by class, F4's 1.0 top and F7
   :header-rows: 1

   * - Class
     - Nets, wire (mm), F4
     - Nets, wire (mm), F7
     - Electrical, setup repair, F4
     - Electrical, setup repair, F7
   * - configuration broadcast
     - 48, 29.5
     - 71, 31.9
     - 379, 267
     - 90, 267
   * - tile read data and status
     - 264, 23.6
     - 264, 33.0
     - 477, 277
     - 44, 209
   * - scan
     - 53, 8.2
     - 53, 8.1
     - 219, 229
     - 24, 143
   * - ring ends at tiles 0 and 7
     - 72, 2.9
     - 72, 2.7
     - 33, 75
     - 0, 0
   * - tile links
     - 252, 5.8
     - 252, 5.3
     - 243, 48
     - 0, 0
   * - SRAM pins
     - 936, 22.7
     - 570, 15.4
     - 288, 244
     - 0, 2
   * - resets
     - 36, 1.5
     - 35, 1.6
     - 33, 17
     - 1, 24
   * - top ports
     - 221, 4.0
     - 221, 6.6
     - 2, 89
     - 0, 0
   * - other
     - 4,118, 57.6
     - 4,203, 59.8
     - 1,168, 509
     - 65, 226

Hold buffers by class
---------------------

.. list-table:: Top hold buffers by link, F4's 1.0 top and F7
   :header-rows: 1

   * - Link
     - F4
     - F7
     - Cause and fix
   * - scan links
     - 31
     - 36
     - links between flops of different clock gates, as before
   * - tile links and ring ends
     - 20
     - 50
     - the tree spreads the tile clock pins over 20 to 30 ps at FF against the tiles' 12 ps margin, so the
       top repairs the link in the channel (review SR-1)
   * - crossings
     - 4
     - 2
     - none needed
   * - configuration
     - 18
     - 116
     - register block and bridge paths, now short inside their region. Not fixed.
   * - SRAM pins
     - 204
     - 58
     - SRAM write clocks lead their registers
   * - top ports
     - 393
     - 611
     - the specification's input budgets start at the clock edge (``-min`` 0), so every input needs its
       hold delay inside the top. With the buffers at the pins the port nets are short, which leaves more
       of it to hold buffers. Bound by the locked budgets.
   * - other
     - 65
     - 84
     - logic between the top's own registers
   * - all
     - 735
     - 957
     -

.. list-table:: Tile hold buffers behind each input group, F4 and F7
   :header-rows: 1

   * - Inputs
     - F4
     - F7
   * - ``in_*``
     - 157
     - 61
   * - ``cfg_wdata``
     - 124
     - 31
   * - ``cfg_addr``
     - 28
     - 11
   * - ``scan_*``
     - 16
     - 9
   * - ``rst_n``, ``out_credit`` and other ``cfg_*``
     - 7
     - 0
   * - none, from flop to flop or to outputs
     - 73
     - 218

Over the array, eight tiles and the top, hold buffers fell from 3,975 to 3,597. The tile's flop-to-flop
hold buffers grew from 73 to 218, with its outputs now held no earlier than in F4 and its clock tree
larger. The tile's ``in_*`` group keeps 61 hold buffers, more than the 7 to 18 of the development builds
with F4's loads. Both are written down and not traced further.

Repeaters against the plan
--------------------------

``make repeater-plan`` (``scripts/repeater_plan.py``) plans each net's repeaters from the placed top,
before the clock tree and the repairs on the global routes, from its real first stage, every sink's
pin capacitance, the top's own layer pairs and the layers' resistance and capacitance at the slew limit
(specification, Repeaters at the top). It then counts the routed top's electrical repair buffers.

.. list-table:: Repeater plan and outcome by net class, run F7
   :header-rows: 1

   * - Class
     - Nets
     - Planned
     - Routed
     - Setup repair cells
     - Verdict
   * - configuration broadcast
     - 72
     - 125
     - 90
     - 267
     - 28% under
   * - tile read data and status
     - 264
     - 0
     - 44
     - 209
     - over, no repeater planned
   * - scan
     - 53
     - 82
     - 24
     - 143
     - 71% under
   * - ring ends, tile links, top ports
     - 545
     - 0
     - 0
     - 0
     - within plan
   * - SRAM pins
     - 552
     - 1
     - 0
     - 2
     - within one buffer
   * - resets
     - 35
     - 8
     - 1
     - 24
     - 88% under
   * - other
     - 4,160
     - 97
     - 65
     - 226
     - 33% under
   * - all
     - 5,681
     - 313
     - 224
     - 871
     - 28% under

Classes whose outcome lies more than 25% off their plan are configuration broadcast, tile read data, scan,
resets and other. None of them is bound by its wire length at the planned pitch. Repair meets the slew
limit on weak first stages by sizing the driver and by its setup repair cells, which the plan doesn't
count as repeaters. The 80 fanout repeaters planned on ``scan_en`` appear as 21 electrical repair buffers
and 121 setup repair cells on its tree. On tile read data, the plan takes each net's held BUFx6f in the tile as able to drive it
alone, and repair still added 44 buffers there. This target of the job is missed and stays written down
here. The plan is a model, not fitted to the outcome.

Rounds
------

Each round rebuilt the top from synthesis on the folded sources, and from D9 on the tile too where its
constraints or flow changed. Figures are the flow's own final report, hold buffers those of
``scripts/cell_breakdown.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Round
     - Change
     - Result
   * - D1
     - Folded sources; the router's noise cures off at the top; two shared ties on each SRAM mask
     - Global route stopped: one gcell edge a track over at the east egress SRAM's pin edge, where the
       1.1 egress logic is denser. No slew, capacitance or fanout violator before repair.
   * - D2
     - A fifth of the tracks held back instead of a quarter
     - Routed clean. Top 7,427 cells, but 1,095 hold buffers, 485 of them on SRAM pins.
   * - D3
     - Both SRAM clocks of each macro led 45 ps ahead of the registers at FF
     - SRAM-pin hold fell to about 90, but hold on flop data pins rose by 214: 816 in all.
   * - D4
     - Write clocks alone led
     - 591 hold buffers, 6,911 cells.
   * - D5
     - Register block and bridge held in a 90 um stretch of the south strip below the middle of the rows
     - Global route overflowed on 373 gcell edges at the stretch's west end.
   * - D6
     - The region over the strip under the tile rows
     - 13 edges over where the region began beside the west column.
   * - D7
     - The region over the whole strip, register port below the middle
     - Routed clean, 7,542 cells, 849 hold buffers.
   * - D8
     - Register port left to the pin placer
     - 7,864 cells, 1,384 hold buffers: the port's pins spread and took the block with them.
   * - D9
     - Tile port budgets from run F4 and the tile's held output buffers
     - Three ingress SRAM gates were moved onto far tree nets and clocked 120 ps late: 2,701 hold buffers.
   * - D10
     - SRAM gates moved only within 40 um
     - Global route one edge over below the middle of the rows.
   * - D11
     - Register port below the strip's west end
     - Routed clean, 6,953 cells, 543 hold buffers.
   * - D12
     - Spare cells; SRAM gates tried on up to eight tree nets within 120 um, each move kept only if the
       SRAM's own arrival came nearer the lead
     - All six write clocks led by 31 to 47 ps. 7,859 cells with 405 spares, 916 hold buffers.
   * - D13, D14
     - The spares' register-region rule; the register port centred on the tiles' west edge
     - One gcell edge a track over in the strip's top row after repair, then at a tile channel's mouth.
   * - D15
     - 15% of the tracks held back
     - Routed clean, 7,998 cells. 195 hold buffers on tile links, from the tree's spread of the tile pins.
   * - D16, D17
     - Tile clock pins moved onto other tree nets after the tree, to narrow their spread
     - Spread at the tree 30.3 to 22.1 ps, but the moves lengthened the top's register tree: flat skew
       147.1 ps at SS against the 100 ps limit. Dropped.
   * - D18
     - Tile read data and busy outputs through the held BUFx6f
     - 7,565 cells, repair cells on tile read data 428 to 287.
   * - D19
     - Trial: the tile outputs' F4 loads as capacitance limits at the top
     - Repair buffered every read data net at the pin: 1,044 electrical repair buffers. Not kept.
   * - D20
     - Tile output loads from run F5's routed 1.2 array; three ties on each SRAM mask
     - 7,567 cells; tile sign-off setup at SS +26.3 ps.
   * - D21
     - A buffer beside every input pin of the top
     - Hand-off check's worst view-against-flat difference 2.68 to 0.76 ps. 7,718 cells.
   * - D22
     - Tree buffers that the SRAM gates' moves leave without loads removed
     - 5 removed, none left without loads. 7,571 cells. This is run F7's configuration.

The ECO flow without a patch
----------------------------

On run F7's build, ``make eco-layout eco-gds eco-frozen eco-unchanged`` with no patch in ``eco/`` took
2 minutes 27 seconds. It left all 405 spare cells in place and out of the patch, added, removed, moved
and resized no cell, routed no net again, wrote no frozen exception and passed ``make eco-unchanged``:
the ECO top's final DEF, netlist and SPEF are the routed top's byte for byte. The sign-off command's
``frozen`` check refuses that layout ("frozen.start is the final layout itself") and stays open under
its ``tool:`` row in ``signoff/pending``, with ``make eco-unchanged`` standing in. ``scripts/eco_frozen.py``
now fails on a removal that the patch did not ask for, shown by ``make ci-eco-frozen`` in CI.

Pictures
--------

.. image:: ../doc/pictures/firebrat_routed.png

.. image:: ../doc/pictures/firebrat_tile_routed.png

The routed top and tile of run F7. The top's M7 wires cross the lower row to the upper row's
configuration pins, and its logic stays in the west column, the south strip and the channels.

What limits each level
----------------------

* Tile: the readout's sum path, +26.3 ps at SS alone and +22.1 ps in flat timing in tile 3, and hold at the
  link inputs, +6.2 ps at FF (``in_data[15]`` to ``u_link_in.entry[117]``).
* Top: ``scan_en`` into the tiles' scan enables, +63.3 ps at SS under its 182 ps budget outside, and hold
  in the egress packer's link entries, +13.6 ps at FF. The south strip's horizontal tracks and the east
  egress SRAM's pin edge are the places where global routing runs fullest.
* Between the levels: the spread of the tile clock pins, which the tile budgets' 12 ps margin doesn't
  cover, and the partial-load power, 0.7 points under its limit.

Open and unchecked
------------------

* The repeater plan's classes meet their plan within 25% in five of ten cases (above).
* The top's hold buffers rose from 735 to 957, mostly behind the top's input ports, whose budgets start
  at the clock edge. The array's total fell.
* No crosstalk analysis was run. The router's noise cures are off at the top.
* The sign-off command's ``frozen`` check can't judge an ECO without a patch (``tool:`` row).
* The SRAMs' views are typical only, so their power and the top's IR drop are estimates. One RC corner.
* Odd egress blocks shorter than 11 samples run at the fabric port's bound (``signoff/pending``).
* Mutants 90 of the tile and 10 and 95 of the top survive, with the reasoning of release 1.0's record.
