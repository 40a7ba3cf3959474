Tile from placement to GDS
==========================

These runs took ``firebrat_tile`` (six lanes) through the clock tree, routing on M2 to M6, fill, GDS,
the views for the top and a whole sign-off run (``make final-tile gds-tile views-tile``). Setup is
repaired at SS, and hold at SS and FF together from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cells
     - Insertion (ps)
     - Skew (ps)
   * - E0
     - clock tree
     - −41.3
     - −202.9
     - +6.9
     -
     -
     -
     - 233
     -
   * - E1
     - clock tree
     - −7.9
     - −50.3
     - +6.7
     -
     -
     -
     - 268
     -
   * - R1
     - GDS, sign-off
     - +0.25
     - 0
     - +6.0
     - 0
     - 0
     - 21,199
     - 251
     - 42.6
   * - R2
     - GDS, sign-off
     - +11.0
     - 0
     - +5.8
     - 0
     - 0
     - 20,461
     - 246
     - 18.3

Slack, hold and skew of R1 and R2 are sign-off's, with extracted parasitics. Cells exclude taps and
fill.

Clock gates upsized by the tree builder (E0)
--------------------------------------------

The first tree missed by 41 ps on ``in_valid`` into a clock gate's enable::

    in_valid -> u_config.u_arrival_gate.u_icg/ENA   -41.3 ps

The tree builder had sized the clock gates from ICGx1 up to ICGx5p33DC to ICGx8DC, whose enable setup
at SS is 107 ps against 57 ps. The larger gates are now barred, and the RTL's ICGx1 stay (E1,
−7.9 ps). The weaker gate costs one more buffer level, and insertion rose to 268 ps.

Small gated clocks (R1 to R2)
-----------------------------

R1 routed cleanly and passed every physical check, but skew was 42.6 ps and seven ports failed the
rule that every switching port has a buffer. The flow had added buffers under seven clock gates of ten
flops or fewer after the tree, which the tree builder had left bare, so those flops were clocked 30 to
40 ps late. In R2 those gates get their buffer before the tree is built, so the tree balances around
them, and the seven ports get a buffer each. Skew fell to 18.3 ps, port skew from 33.3 to 10.5 ps, and
setup rose to +11.0 ps.

Result
------

R2 passes sign-off's timing in both modes at every corner, clocks (slew 31.5 ps at TT), electrical
rules, routing, antennas, the grid, static IR (0.28% against the tile's 0.5%), DRC (no marker outside
the rules that stock blocks also break) and LVS. Hold repair added 1,765 buffers, most of them on scan
connections at FF. Insertion delay is 246 ps at SS, of which 13 ps is the driving cell that the SDC
puts on ``clk_core``. The tile's own tree is about 233 ps, slightly over the planned 230 ps, so about
16 ps of the 65 ps reserve is spent. The fast view gives 170 ps of clock-to-output on ``out_valid``,
against 228 ps at TT and 330 ps at SS, each written in a session of its own.

Still open after R2: gate simulation from a random start, where the RTL's FIFO assertion fires before
reset has acted, the proof of the netlist against the RTL, whose reader stops at an unpacked output
array, the control mutants, and the record.
