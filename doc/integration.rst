Integration notes
=================

These notes are for the chip integrator who places Firebrat-SST. The block's behaviour at its ports
is in the interface specification (``doc/interface.rst``). The SoC carries four arrays, one per
carrier group, each an instance of ``firebrat``.

Hand-off views
--------------

``make`` builds every view under ``build/``. The views are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``firebrat``)
     - Tile (``firebrat_tile``)
     - State
   * - Netlist
     - ``build/firebrat/7_place.v``
     - ``build/firebrat_tile/7_place.v``
     - placed, not yet routed
   * - LEF
     - not yet written
     - ``build/firebrat_tile/firebrat_tile.lef``
     - tile abstract from placement
   * - Liberty (SS, TT, FF)
     - not yet written
     - ``build/firebrat_tile/firebrat_tile_{ss,tt,ff}.lib``
     - from the placed tile with ideal clocks, one corner a session
   * - SDC
     - ``constraints/firebrat.sdc``, ``constraints/firebrat_shift.sdc``
     - ``constraints/firebrat_tile.sdc``, ``constraints/firebrat_tile_shift.sdc``
     - final
   * - GDS, SPEF
     - not yet written
     - not yet written
     - needs routing

The views are not signed off. The README's target table says which targets are met.

Outline and pins
----------------

The top die is 397.4 by 181.7 um as placed, with the SRAM column on the west, two rows of tiles and a
south strip. The ingress pins (``ing_``) are on the west edge at the height of the ingress SRAMs, the
egress pins (``egr_``) on the west edge at the height of the egress SRAMs, and ``reg_``, ``clk_``,
``rst_`` and ``scan_`` pins on the south edge. Signals route up to M7, and M8 and M9 carry power. The
outline becomes a limit at RTL freeze and may still change until then.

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
