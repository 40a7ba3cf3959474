Clean build and whole sign-off of both levels (F1)
==================================================

Run F1 rebuilt both levels from a clean checkout of the frozen RTL, in the order that ``make signoff``
follows: the tile to GDS with its routed views, the tile's whole sign-off run, the top to GDS with the
tile's GDS merged in, the top's whole sign-off run, and the project's own checks on the routed
netlists. Both sign-off runs were made with ``--record``, which wrote ``runs/signoff.csv``.

Tile
----

The tile's flow took about eight minutes and closed at SS with +16.0 ps of setup slack and +5.7 ps of
hold slack at FF, with no router violation. The frozen outline holds the cells at 58% at the floorplan
and 64.9% routed. Its whole sign-off run gives SIGNOFF PASS::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS firebrat_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

An earlier whole run of the same layout failed only on two pending rows (gate simulation and the RTL
proof) that the packed arrays and the assertion guard had made obsolete, and was superseded.

.. list-table:: Tile, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF
     - +16.0 / +90.0 / +129.2 ps
   * - hold slack, FF / TT / SS
     - +5.7 / +16.0 / +19.5 ps
   * - clock latency and skew at SS
     - 246.5 ps, 19.1 ps
   * - clock slew at TT
     - 29.9 ps (limit 60)
   * - static IR drop
     - 0.28% (limit 0.5%)
   * - power on the full-load bench window
     - 5.84 mW
   * - cells placed, at synthesis
     - 20,912, 17,473
   * - DRC markers outside the rules that stock blocks break
     - 0 (15,193 inside them)

Top
---

The top's flow placed it against the tile's views, built its clock tree against the tiles' routed
timing views, routed it to M7 with no overflow and no router marker, and merged the tile's GDS into
its eight instances. Its whole sign-off run gives SIGNOFF PASS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS firebrat: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF
     - +34.1 / +215.8 / +317.2 ps
   * - hold slack, FF / TT / SS
     - +9.4 / +17.1 / +26.0 ps
   * - clock latency and skew at the top's own flops, SS
     - 497.6 ps, 45.5 ps
   * - port skew, clock slew at TT
     - 27.1 ps (limit 30), 24.3 ps
   * - static IR drop
     - 1.08% (limit 2.5%)
   * - power on the full-load bench window, SRAMs and tiles included
     - 66.2 mW
   * - cells placed, at synthesis, all levels
     - 10,556, 3,790, 143,522
   * - DRC markers outside the rules that stock blocks break
     - 0 (109,260 inside them)

The first whole run of the top started before the tile's passing run had finished, so its levels
check read the tile's earlier run, which failed on its stale pending rows, and it was repeated. The
repeat is the one above.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func at SS
     - setup +28.4 ps, hold +11.3 ps
   * - flat timing, func at FF
     - setup +333.1 ps, hold +4.9 ps
   * - flat timing, shift at SS and FF
     - setup +274.8 and +600.5 ps, hold +29.1 and +6.2 ps
   * - insertion delay of ``clk_core`` at SS
     - 487.9 to 563.6 ps (limit 595)
   * - skew of ``clk_core`` at SS
     - 75.7 ps (limit 100)
   * - flops behind clock gates
     - 37,628 of 38,828, 96.9%
   * - SLVT share
     - 7,288 of 177,852 cells, 4.1%
   * - scan shift
     - tile 4 chains of 1,170 or 1,171 flops, top 18 chains, all pass
   * - four-state reset
     - RTL and tile netlist pass. The top's netlist fails, see below
   * - power ratios
     - not measured, see below

The skew judged is the spread of the latest arrivals at SS, 75.7 ps. With on-chip variation applied
both ways (latest less earliest) it is 148.4 ps. The requirement's 100 ps is read as the first.

What failed or went unchecked
-----------------------------

The four-state reset run of the top's routed netlist leaves ``reg_irq``, ``egr_valid`` and ``egr_last``
unknown after the power-up reset, with 16 and with 64 fabric cycles of reset. The reset controller's
restart state, added so that a reset asserted during its own sequence waits for the old acknowledge to
fall, is chosen from the controller's own state when the pin is low. From an all-unknown start that
state never becomes known in the netlist, because the acknowledge that would settle it depends on the
flag that the state drives. The RTL passes, because a simulator takes an unknown condition as false.
The fix is to force the acknowledge chain low while its domain's own pin is low and to choose the
restart from the acknowledge alone. It is not made in this run, because it changes the frozen RTL.

The power ratios have no trusted figure. Gate-level simulation of the whole array did not finish
building in Verilator within 35 minutes, with the tile inlined or kept as one module. Mapping RTL
activity onto the placed netlists annotates 12% of the pins, and the ratios then read 0.015 for idle
and 0.344 for partial load, which the check refuses below 95% annotation.
