Static IR on the top's floorplan grid
=====================================

The review of the plan found that four ingress SRAMs at 2 mW each in the north-west corner could read
4 to 6% of static drop against the top's share. This run checks the top's grid before any cell is
placed (``make ir-floorplan``, TT corner, 0.70 V).

Grid and feed
-------------

The first grid had M8 and M9 straps 21.6 um apart for each rail, so a 16 um bump pad covered one strap
of its rail or none, and a bump could not be spread over the straps under it. The straps are now
1.6 um wide and 8 um apart for each rail, with VDD at 4 + 8k um and VSS at 8k um. The M6 to M7 vias use
the technology's 0.078 um cut pitch, which gives 28 cuts at a crossing. Bumps are on a 50 um grid for
each rail, the VSS rows 25 um above the VDD rows. Each of the 24 bumps of a rail feeds the four
crossings of its rail's M8 and M9 straps under its pad. A VDD bump at (25, 125) and a VSS bump at
(25, 150) sit over the ingress SRAMs.

Power
-----

Each SRAM counts 2 mW. Each tile counts 25.25 mW, from the power of its placed netlist at TT with the
tool's default activity and ideal clocks, spread over the tile. The top's own cells count 0.79 mW,
spread over the well taps of their regions, because no cell is placed yet. The total is 214.8 mW.
These are estimates: the bench's activity replaces them at sign-off.

Result
------

::

    VDD 12.29 mV 1.755%  worst at u_tile_3 (centre 349.6, 137.9)
    VSS  8.70 mV 1.242%  worst at u_tile_6 (centre 178.4, 51.7)

Both rails are inside the top's 2.5%. The ingress SRAMs' pins see about 4 mV, so the corner that the
review worried about is not the worst place. The worst VDD area is along the north edge, because the
last row of VDD bumps is at y = 125. OpenROAD's own solver, run on the same grid for the pictures, reads
1.28% and 1.11%, and the higher figures are the ones reported.

.. list-table:: Sensitivity, same grid
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - M8 and M9 at sign-off's 0.01 ohm a square
     - 1.89%
     - 1.37%
   * - M8 and M9 resistance ten times larger
     - 6.3%
     - 4.8%

VDD would reach 2.5% at about 36 mW per tile, so the margin rests on the tile's power staying near
its estimate. The checks added with this run were each seen to fail once on a bad input: an SRAM
turned to R0 in the west column, an SRAM's M4 to M5 connection removed, no VDD bump over the SRAMs,
and M8 and M9 resistance ten times larger.

Placement regions
-----------------

The same session fenced the ingress and egress logic into the west channel and put soft blockages
over the tile channels. Fencing the register block and bridge into the south strip failed: repair
puts the buffers of a fenced cell's nets into its group, and detailed placement dragged the
configuration bus buffers from tile 3 back into the strip, up to 206 um. That cost between 39 and
282 ps on ``clk_core``. Without the south fence, ``clk_core`` meets at placement with +70.6 ps and
``clk_fab`` with +528.8 ps, and about half of the register block's flops lie in the strip, the rest in
the west column.
