Trial placement and the choice of LANES
=======================================

The first runs took both levels from synthesis through detailed placement on the designed
floorplans, with scan flops swapped in, clock gates in place, ideal clocks and wires estimated from
placement.

Cell count and LANES
--------------------

The requirements estimate about 23,000 cells per tile as placed, with ``LANES`` planned at 4 and
2 to 6 accepted after trial synthesis. Synthesis of the tile at SS gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells at synthesis
     - Cells placed
   * - 2
     - 11,434
     -
   * - 4
     - 14,392
     - 14,337 (run P1)
   * - 6
     - 19,074
     - 18,347 (run P3, after later RTL changes)

Six lanes come nearest the estimate, so the tile is built with ``LANES`` = 6. It is still about 20%
below 23,000 cells, and nothing was added to reach the estimate. The synthesis counts come from a
rough synthesis of each setting on the RTL of the time. The placed count for six lanes comes from the
flow's own synthesis (17,486 cells), which maps logic to LVT and keeps more registers by name.

First runs (P1, LANES = 4)
--------------------------

The tile missed by 60 ps. Every one of the worst paths ran from the ``cfg_addr`` input port into
``cfg_rdata``::

    Startpoint: cfg_addr[3] (input port clocked by clk_core)
    Endpoint: u_config.cfg_rdata[14]$_SDFFE_PP0P_
                                    -50.51   slack (VIOLATED)

The tile decoded the port address through its 22-way read mux, which breaks the rule that every tile
input reaches a flop through at most a buffer and the input mux. The tile now registers each access
before it decodes it, and read data follows one cycle later. The next worst paths were the three-term
add of the readout's first stage (−47 ps) and the sequencer's entry into the credit counter (−38 ps).

Threshold voltages (P2)
-----------------------

The same netlist was placed with four settings. Mapping logic to LVT at synthesis, with flops and
clock gates on RVT, and letting layout repair use SLVT took WNS from −60 to −9.9 ps. High synthesis
effort alone made it worse (−80.6 ps). The adopted setting follows the plan's Vt rules. SLVT stayed
at 6.6% of cells against the 28% limit, and repair swapped most non-critical LVT logic back to RVT.

.. list-table::
   :header-rows: 1

   * - Setting
     - WNS (ps)
     - TNS (ps)
   * - RVT and LVT mixed by synthesis (P1)
     - −60.0
     - −2,126.6
   * - high synthesis effort
     - −80.6
     - −2,359.6
   * - SLVT allowed in repair
     - −21.2
     - −455.3
   * - logic on LVT, flops and clock gates on RVT
     - −52.5
     - −1,874.4
   * - both of the last two (adopted, P2)
     - −9.9
     - −65.5

Six lanes with the registered access (P3)
-----------------------------------------

With the registered configuration access and six lanes, the tile met timing at placement with
+41.5 ps (die 75.6 by 75.8 um, 58% at the floorplan and 60% after repair, 4,683 flops in four chains
of about 1,170). Its nearest paths are now the lane's Booth stage (``op_w`` to ``m1_sum``) and the
readout's first stage. The top met timing with +30.3 ps, the worst path being the ``scan_en`` bound
into the tiles, and +106 ps on ``clk_core`` and +491 ps on ``clk_fab`` paths. The placed netlists of
both levels were proved equal to the RTL.

What these runs leave out
-------------------------

Clocks are ideal, so hold is not repaired and the tile's timing view that the top reads has no
insertion delay. The top's figures are estimates until the view comes from the tile after its clock
tree. About 2,600 of the top's placed cells are buffers on long nets across the die.
