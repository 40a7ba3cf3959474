Integration notes
=================

These notes are for the chip integrator who places Firebrat-SST. The block's behaviour at its ports
is in the interface specification (``doc/interface.rst``). The SoC carries four arrays, one per
carrier group, each an instance of ``firebrat``.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views under ``build/handoff/``. The views are
not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``firebrat``)
     - Tile (``firebrat_tile``)
   * - GDS
     - ``firebrat.gds``, with the eight tile instances merged in
     - ``firebrat_tile.gds``
   * - LEF
     - ``firebrat.lef``
     - ``firebrat_tile.lef``
   * - Liberty at SS, TT and FF
     - ``firebrat_{ss,tt,ff}.lib``
     - ``firebrat_tile_{ss,tt,ff}.lib``
   * - Netlist
     - ``firebrat.v``
     - ``firebrat_tile.v``
   * - SPEF
     - ``firebrat.spef``
     - ``firebrat_tile.spef``
   * - SDC
     - ``firebrat.sdc``, ``firebrat_shift.sdc``
     - ``firebrat_tile.sdc``, ``firebrat_tile_shift.sdc``

Each Liberty view is written from the routed layout in a session of its own, from the SDC without its
driving cell, so that the fast view carries fast clock-to-output delays. The top's views read the
tile's view of the same corner. The SRAM macro has no layout in the kit, so its cell stays empty in
the top's GDS. The README's target table says which targets are met. The design is not signed off.

Outline and pins
----------------

The top die is 397.440 by 181.710 um, with the SRAM column on the west, two rows of tiles and a
south strip. The tile is 75.600 by 75.776 um. The ingress pins (``ing_``) are on the west edge at the height of the ingress SRAMs, the
egress pins (``egr_``) on the west edge at the height of the egress SRAMs, and ``reg_``, ``clk_``,
``rst_`` and ``scan_`` pins on the south edge. Signals route up to M7, and M8 and M9 carry power. Both
outlines are frozen with the RTL.

Clocks
------

``clk_core`` (1.1 GHz) and ``clk_fab`` (600 MHz) are asynchronous. The array's compute tree is
budgeted at 595 ps of insertion delay from the ``clk_core`` port to any flop, with at most 100 ps of
skew, so that it balances with the neighbouring channel decoder on the chip's tree. Timing is closed
with 27 ps of setup uncertainty on ``clk_core``, 50 ps on ``clk_fab`` and 10 ps of hold uncertainty.

Port budgets
------------

All fabric ports are timed on ``clk_fab`` from the mean clock arrival at the port registers:
750 ps of input delay on ``ing_``, 830 ps of output delay on ``egr_``, and 670 ps each way on ``reg_``.
Every output comes straight from a flop and every input goes to a flop, so the remaining time is
the SoC's.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold both low together for at
least 16 ``clk_fab`` cycles at power-up, with both clocks running. Later, either reset alone may be
pulsed for two cycles of its own clock or longer. The block lengthens the pulse internally until both
domains have agreed on it. The interface specification gives what each reset does.

Scan
----

Eighteen chains. Chains 0 to 15 run through the tiles, two tile chains each, and chains 16 and 17 hold
the top's own flops on ``clk_core`` and ``clk_fab``. Shift at 200 MHz with ``scan_en`` high. The scan
flops have an inverted output, so a chain may invert.

Power
-----

The top is fed from the SoC's bumps on a 50 um grid through its M9 straps. Static IR drop is budgeted
at 3% per rail in total, of which 2.5% may be spent at the top and 0.5% inside each tile. Each SRAM
counts 2 mW. A VDD and a VSS bump must sit over the ingress SRAM group in the north-west corner, which
draws 8 mW in about 2,350 um².
