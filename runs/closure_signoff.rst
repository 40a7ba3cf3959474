Closure and clean sign-off of both levels (F2)
==============================================

Run F2 is one ``make signoff NUM_THREADS=8`` call on a clean clone of commit 729c2d5 with an empty
``build/``. It rebuilt both levels to GDS, ran the sign-off command with ``--record`` on the tile and
then on the top, and ran every own check on the routed databases. It took 60 minutes 38 seconds and
ended with SIGNOFF PASS at both levels and every own check passing::

    SIGNOFF PASS firebrat_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS firebrat: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: 4 summaries, 0 misses, 0 not judged
    ratio idle/full 0.095, limit 0.15, met
    ratio partial/full 0.436, limit 0.45, met
    Gated flops: 38117 of 39115 = 97.45% (limit at least 90.00%)
    SLVT cells: 5005 of 162776 = 3.07% (limit at most 28.00%)
    own checks: all passed

``record`` is not applicable because both runs wrote ``runs/signoff.csv``, which commit 88e8c29 holds.
Compared with run F1, the RTL changed for the reset controllers, the egress halves and the power of
forwarding tiles, and the flow changed for the scan order, the tile's clock tree, the clock buffers'
threshold voltage and the tile channels. The trial builds that led there are C1 to C5 in the runs
table.

Results
-------

.. list-table:: Before and after, F1 (commit 262ec48) and F2 (commit 729c2d5)
   :header-rows: 1

   * - Item
     - F1
     - F2
   * - four-state reset, routed top netlist
     - ``reg_irq``, ``egr_valid``, ``egr_last`` unknown
     - all control outputs known, on the RTL and the synthesized and routed netlists of both levels
   * - power ratios, idle and partial load
     - no trusted figure (12% of pins annotated)
     - 9.5% and 43.6% of full load, every pin annotated
   * - ``ring_rate`` with 128-sample blocks
     - 0.985
     - 1.000, also with 2 and 41-sample blocks
   * - surviving mutants, tile and top
     - 2 + 1 control, 1 + 1 control
     - 0 + 1 control, 1 + 1 control
   * - tile cells routed, of them hold buffers
     - 20,912, about 1,765
     - 19,011, 405
   * - tile outline
     - 75.600 x 75.776 um
     - 75.600 x 75.600 um
   * - widest tile channel
     - 10.032 um
     - 9.984 um
   * - ``clk_core`` insertion delay at SS, flat
     - 487.9 to 563.6 ps
     - 379.9 to 440.2 ps, skew 60.3 ps
   * - setup slack at SS, tile and top
     - +16.0, +34.1 ps
     - +15.5, +70.4 ps
   * - hold slack at FF, tile and top
     - +5.7, +9.4 ps
     - +10.0, +8.0 ps
   * - flat setup at SS, flat hold at FF
     - +28.4, +4.9 ps
     - +23.4, +9.9 ps
   * - static IR drop, tile and top
     - 0.28%, 1.08%
     - 0.32%, 1.09%
   * - gated flops, SLVT share
     - 96.9%, 4.1%
     - 97.5%, 3.1%

Scan shift passes through the tile's 4 chains (1,171 or 1,172 flops) and the top's 18 chains (16 of
2,342 or 2,343 flops through two tile chains each, and the top's own 996 and 639). Coverage is 100%
of lines and 98.6% of branches on the tile, 98.8% and 97.4% on the top. The routed pictures are
``doc/pictures/firebrat_routed.png`` and ``doc/pictures/firebrat_tile_routed.png``.

Four-state reset
----------------

F1's top netlist chose the reset controller's restart from the controller's own state, which starts
unknown. The restart is now chosen from the acknowledge alone, and the acknowledge is held low while
both domains' pins are low. ``make signoff`` runs the check on the RTL, the synthesized netlists and
the routed netlists of both levels, from an all-unknown start::

    After reset:
      reg_ack    = 0
      reg_err    = 0
      reg_irq    = 0
      egr_valid  = 0
      egr_last   = 0
    FOUR-STATE PASS

Bench runs ``reset_core`` and ``reset_fab`` now also check the first register request that each reset
alone accepts, at the edges that the interface specification gives.

Power ratios
------------

The bench runs each load once for each tile instance, with that instance's routed netlist, the other
seven tiles in RTL and the top's routed netlist, and one power session a load reads both levels'
SPEF with each instance's own activity. Measured so on the commit 4b24f43 build, partial load read
49.3% of full load. A forwarding tile drew 2.354 mW against 0.880 mW idle, and its per-block report
named the causes::

    block             flops  stopped  D/cyc(stop) P stopped uW P running uW
    u_config           1281     1131         2.05          1.5        222.7
    u_local_store      1062     1029       513.65        284.6         46.4
    g_lane              852      840        48.15         27.0         16.7

The fill data reached the data pins of all 1,024 local-store word flops, the stream reached the lanes'
operand flops, and the count registers clocked all 32 bits on every sample. Commit 729c2d5 holds the
words' data low outside a write, holds the lanes' sample inputs at zero in forward mode, and clocks
the counts' upper 28 bits only on a carry. Trial C5, without the lanes' change, read 45.1%, and F2
reads a forwarding tile at 1.493 mW::

    load     run        activity    cycles  corner  cells mW  clock mW  SRAM mW  annotated
    full     workload   netlist        420      TT    64.201    10.730    6.834     100.0%
    partial  partial    netlist        334      TT    27.999     7.581    6.913     100.0%
    idle     idle       netlist       5502      TT     6.073     4.495    0.773     100.0%

The SRAM figures rest on the SRAM's typical-only view and are estimates.

Insertion delay and tile channels
---------------------------------

The flat check of the C1 build put the latest ``clk_core`` flop 648.1 ps after the port at SS, past
the 595 ps limit. The top's tree reached the tile pins at 304 to 318 ps and the tiles added 249 ps on
average, and the top's own flops were balanced to them. The clock buffers of both levels are now
LVT: the tile's mean insertion is 176 ps and the top's tree reaches the tile pins at 201 to 210 ps.

The tiles snap to a 48 nm grid, and a 10 um channel setting left two channels of 10.032 um. The tile
channel is now 9.984 um with the first tile on the grid. Trial C2 started the tiles 48 nm further
west, and the top's global route then left two gcell edges one track over capacity beside an egress
SRAM, so C4 keeps the first tile where F1 had it. The top's floorplan check now runs in ``make
signoff``::

    PASS  tile channels: 10 channels, widest 9.98 um, at most 10 um

Added cells
-----------

.. list-table:: Cells by kind, run F2 (``scripts/cell_breakdown.py``)
   :header-rows: 1

   * - Kind
     - Tile, synthesis
     - Tile, routed
     - Top, synthesis
     - Top, routed
   * - logic and flops from synthesis
     - 17,540
     - 17,216
     - 4,546
     - 4,505
   * - tie cells
     - 2
     - 9
     - 2
     - 384
   * - clock tree buffers
     - 0
     - 225
     - 0
     - 344
   * - hold buffers
     - 0
     - 405
     - 0
     - 735
   * - port buffers
     - 0
     - 5
     - 0
     - 123
   * - electrical repair buffers
     - 0
     - 135
     - 0
     - 2,842
   * - setup repair cells
     - 0
     - 1,016
     - 0
     - 1,755
   * - all but taps, endcaps, fill and macros
     - 17,542
     - 19,011
     - 4,548
     - 10,688

In F1 hold repair put about 1,765 buffers into the tile, most on scan links between flops of
different clock gates at FF. The chains are now stitched clock gate by clock gate and the tile's tree
is built from the registers' places, so only 152 of the 4,685 links cross clock gates, and 47 hold
buffers sit on scan links. Of the tile's 405 hold buffers, 308 sit behind the ``in_data``,
``cfg_wdata`` and ``cfg_addr`` ports, whose minimum input delay is 0 ps. A minimum input delay from
the top's routed arrival would cut most of them.

The top's own cells grow from 7,684 at placement to 10,688 routed. 2,785 of the 2,842 electrical
repair buffers are slew buffers that repair adds at global route, when it finds 3,039 nets into or
over the tiles and SRAMs that need sharper edges. 1,448 of them sit in the west column and 617 in the
south strip. Routing those nets around the tiles, or a slew limit at the tile pins from the tile's own
port buffers, would cut them. The 384 tie cells hold the SRAMs' write masks high, which a mask tied in
the SRAM wrapper would remove.

Surviving mutants
-----------------

F1's tile survivors were caught by the bench runs added since (``forward`` at three block lengths,
``ownership``, the shift sweep in ``arith`` and the accumulator check in ``reset_core``). The draw of
the changed RTL left a survivor in the fabric's reset controller (a restart that ended the reset 1 to
14 cycles late), which the reset bounds in ``reset_fab`` now catch. Three survivors stay in F2, and
each was shown equivalent at every port and register:

* tile 90, ``!emit`` inverted in ``slots_ok`` (tile sequencer). ``slots_ok`` decides only when more
  than 16 results are reserved, and at a fire no more than 16 can be: in both mode a fire needs the
  last eight steps' reserve back, and in consume mode a fire that a waiting result would block first
  dequeues it. An instrumented bench never saw the two versions differ at a fire.
* top 10, bit 7 of ``u_tile_4``'s link output on the hold input of its mux. The bit changes only on
  an edge that also loads ``out_valid`` low, and every later valid load writes all bits.
* top 95, ``owed_zero`` stuck at 0 in ``u_tile_3``'s output enable. The output gate is already open on
  every edge that loads the register, so the extra edges hold the same value. It costs power only.

What failed or went unchecked
-----------------------------

* Odd blocks shorter than 39 samples leave the array below one sample per cycle (0.983 at 15 samples,
  0.995 at 31). This stays in ``signoff/pending``.
* Trial C2 failed at the top's global route (two gcell edges one track over capacity).
* The SRAMs' timing and power views are typical only, so their power, the top's IR drop and the
  top's power figure are estimates.
* The sign-off command's DRC ran on 36 of the tile's 64 windows and 152 of the top's 760, and the
  markers in rules that stock blocks break too (14,406 in the tile, 109,321 in the top) are not
  judged.
