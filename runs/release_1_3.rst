Release 1.3: power and area recovery and run F8
===============================================

Release 1.3 takes release 1.2 (commit 0f28d6d, run F7) and removes what burned power or took cells
for no work, at its cause. The function, the ports, the outlines and the testbench stay those of
release 1.2, and no timing target is relaxed. The findings that it fixes, R1 to R6, were left open by
the release 1.2 record and are rows of the design review.

Run F8
------

Run F8 is one ``make signoff NUM_THREADS=8`` call on a clean clone of commit 8c61688 with an empty
``build/``. It built both levels to GDS, ran the sign-off command on the tile and the top with
``--record``, and ran every own check. It took 57 minutes 25 seconds.

Verdicts::

    SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
    faults, record
    SIGNOFF PASS firebrat: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    own checks: all passed

The lock check is not applicable in a clone outside the project's work tree, as in runs F4 and F7, and
``signoff run --only lock`` passes at both levels in the work tree. ``record`` wrote the figures of both levels to
``runs/signoff.csv``. The integration round I3, a clean clone of the same commit built the same way,
gave byte-equal routed DEFs, netlists and SPEF files at both levels. The commits after 8c61688 change
documents, run records and the pictures, and add ``make power-cells`` and ``make power-causes``, which
list each cell's power from the same sessions as the power reports and change none of F8's figures.

Sources
-------

The bench files (``tb/firebrat_tb.sv``, ``tests/cases/gen_cases.py`` and the case folders of the
twelve bench runs and of ``egress_pause``) are byte for byte those of release 1.2. Two RTL changes, both
in the tile, and changes to the layout scripts, the tile's settings and the router's settings make the
release:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Finding
   * - e8b53ff
     - the constraints' comments on synchronizer depths
     - R6
   * - 1acfc78, e80a5de
     - the top's global-route hold repair buffers only the ends under the margin
     - R4
   * - a4bfb11
     - the top's clock-tree stage may repair hold with delay cells
     - R4
   * - f4da240
     - the tile's tree builds leaves of up to 64 registers in a 100 um span
     - R1
   * - 1e37126, 526b84a
     - the tile's hold repair buffers only the ends under the margin and aims 3 ps past it
     - R1, R5
   * - 9ec4e8d
     - every tile output on a held buffer of its own, BUFx6f only on ``cfg_rdata`` and ``sts_busy``
     - R2
   * - ceb0225
     - RTL, link FIFO: the next read pointer and select are wiring
     - R3
   * - 8d1d7bc, d2acd44
     - delay cells in the tile's clock-tree stage hold repair, and port buffers kept through it at both
       levels
     - R4, R5
   * - 9fb4118, 8c61688
     - RTL, sequencer: the step clock stays closed in forward mode, and the specification says so
     - R3

The message of commit 8d1d7bc compares its trial with round L9 on release 1.2's RTL. Against the same
flow without delay cells on the same placement (round I1's tile), the delay cells changed the tile's
hold cells from 91 to 90 and its cells from 18,975 to 18,974, which is no saving. They stay, because
F8 passes with them, but the tile's gain came from the other changes.

Before and after
----------------

Release 1.2 figures are run F7's (commit e73b486). Cells are counted by ``make cell-breakdown``
(``scripts/cell_breakdown.py``) on the final layouts, without taps, endcaps, fill and macros.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - Tile, F7
     - Tile, F8
     - Top, F7
     - Top, F8
   * - logic, flops and clock gates from synthesis
     - 17,241
     - 17,101
     - 4,617
     - 4,590
   * - tie cells
     - 9
     - 9
     - 18
     - 18
   * - clock tree buffers
     - 335
     - 206
     - 334
     - 343
   * - hold buffers
     - 330
     - 51
     - 957
     - 280
   * - port buffers
     - 153
     - 154
     - 145
     - 143
   * - electrical repair buffers
     - 235
     - 172
     - 224
     - 215
   * - setup repair cells
     - 846
     - 797
     - 871
     - 931
   * - spare cells
     - 255
     - 255
     - 405
     - 405
   * - all
     - 19,404
     - 18,745
     - 7,571
     - 6,925
   * - all but the spare cells
     - 19,149
     - 18,490
     - 7,166
     - 6,520

Over the array, eight tiles and the top, the cells fell from 162,803 to 156,885 and the hold buffers
from 3,597 to 688.

.. list-table:: Top's repair cells by net class, F7 and F8 (``make cell-breakdown``: electrical, setup, hold)
   :header-rows: 1

   * - Class
     - F7
     - F8
   * - configuration broadcast
     - 90, 267, 4
     - 71, 304, 0
   * - tile read data and status
     - 44, 209, 6
     - 37, 206, 0
   * - scan
     - 24, 143, 36
     - 27, 152, 7
   * - ring ends at tiles 0 and 7
     - 0, 0, 49
     - 0, 0, 0
   * - tile links
     - 0, 0, 1
     - 0, 2, 0
   * - SRAM pins
     - 0, 2, 58
     - 0, 1, 29
   * - resets
     - 1, 24, 1
     - 4, 22, 0
   * - top ports
     - 0, 0, 611
     - 0, 0, 197
   * - other
     - 65, 226, 191
     - 76, 244, 47

The spare cells stay as in release 1.2: 17 clusters of 255 cells in each tile and 27 of 405 at the top.
On F8's final layouts every core point outside the macros lies within 20.5 um of a tile cluster (reach
22 um) and 47.6 um of a top cluster (reach 50 um) (``make spares-tile``, ``make spares-top``).

The links, the credit and the scan outputs of the tiles now drive through a BUFx4 in place of a BUFx6f,
and the top's repair on their nets did not come back: the tile links and ring ends carry no electrical
repair buffer and 2 setup repair cells, and the scan class 27 electrical buffers against 24. The top's setup repair cells rose by 60, because its placement met ``clk_core``
with −17.8 ps where F7's met it with margin: the configuration broadcast into tiles 2 and 3 runs
behind repair buffers there, and repair at the clock-tree stage closes it.

.. list-table:: Figures of the sign-off command and the own checks
   :header-rows: 1

   * - Figure
     - Release 1.2 (F7)
     - Release 1.3 (F8)
   * - Setup slack at SS, tile alone
     - +26.3 ps
     - +42.6 ps
   * - Setup slack at SS, top alone
     - +63.3 ps
     - +79.2 ps
   * - Hold slack at FF, tile alone and top alone
     - +6.2 ps, +13.6 ps
     - +5.4 ps, +3.2 ps
   * - Flat setup slack, ``clk_core`` and ``clk_fab`` at SS
     - +22.1 ps, +518.3 ps
     - +35.0 ps, +447.2 ps
   * - Flat hold slack at SS and FF, functional mode
     - +38.5 ps, +9.7 ps
     - +0.5 ps, +3.1 ps
   * - Flat hold slack at SS and FF, scan shift
     - +38.5 ps, +9.7 ps
     - +30.8 ps, +5.3 ps
   * - Flat ``clk_core`` insertion at SS
     - 360.9 to 430.1 ps
     - 403.7 to 470.8 ps
   * - Flat ``clk_core`` skew at SS
     - 69.3 ps
     - 67.1 ps
   * - Tile clock latency at SS (sign-off)
     - 197.8 ps
     - 169.4 ps
   * - Idle power against full load
     - 10.7% (6.920 of 64.964 mW)
     - 9.3% (5.886 of 63.133 mW)
   * - Partial-load power against full load
     - 44.3% (28.797 of 64.964 mW)
     - 41.5% (26.208 of 63.133 mW)
   * - Flops behind clock gates
     - 97.4%
     - 97.4%
   * - SLVT share
     - 3.5%
     - 3.2%
   * - Static IR drop, tile and top (top an estimate)
     - 0.25%, 1.09%
     - 0.32%, 1.09%
   * - Tile utilization, placed and routed
     - 60.7%, 63%
     - 61.0%, 62%
   * - Mutants caught, tile and top, all and control
     - 30 of 30 and 19 of 20, 29 of 30 and 19 of 20
     - 30 of 30 and 19 of 20, 29 of 30 and 19 of 20
   * - Coverage of lines and branches, tile
     - 100% (542 of 542), 98.61%
     - 100% (541 of 541), 98.62% (215 of 218)
   * - Coverage of lines and branches, top
     - 98.820%, 97.36%
     - 98.819%, 97.37%
   * - Added latency of a forwarding tile
     - 3 cycles
     - 3 cycles
   * - Odd blocks of 13, 15, 21 and 31 samples
     - 1.000 each
     - 1.000 each

The top's line coverage is 0.001 points under release 1.2's: the same lines stay unreached, and the
FIFO change removed one line that was reached. The tile's IR drop rose from 0.25% to 0.32% of its 0.5%
share, with 5.638 mW in the tile against 5.822 mW over the sign-off's own workload run. Where the
drop sits was not traced.

The hold margins are thinner, as the repair no longer pads ends that meet the margin. The flat check's
worst hold, +0.5 ps at SS, runs from ``scan_en`` into ``u_cfg_bridge.core_kind``: ``scan_en``'s input
budget is taken at the mean arrival of all ``clk_core`` registers, which in flat timing includes the
tile flops, while the bridge's registers are the latest flops of the array. The top alone reads the
same path at +10.4 ps at SS and +3.2 ps at FF.

Causes and fixes
----------------

**R1, the tile's clock tree.** Between runs F5 and F7 only the tile's output loads changed, yet the tree
went from 219 to 335 buffers. The tree builder's default span of a leaf decides whether a wide gated
word (31 to 41 registers over 45 to 68 um, such as the kernel's shadow and active words, the local store
and the readout's delay line) hangs on one leaf or is split into 5 to 9 leaves of 3 to 8 registers, and
which of the two it does moves with the placement. In F7, 17 to 25 clock gates were split, which added
about 90 buffers under the gates and put the gates one level deeper. Neither the port buffers (310
without them), the skew bound nor a slew aim was the cause, and a slew aim of 50 ps gave 706 buffers on
F5's placement. The tree stage now builds leaves of up to 64 registers within a 100 um span
(``clock_leaf_registers`` and ``clock_leaf_span`` in ``flow/firebrat_tile.tcl``). On the placements of
runs F4, F5 and F7 and of one earlier development build it built 193, 211, 196 and 200 buffers, against
216, 209, 325 and 328 before (tree-stage sweeps of round L5). In F8 the tile's tree has 206 buffers
and its mean insertion at SS is 170.5 ps in the final stage's report, against 335 and 199.8 ps, and the
eight tiles' clock buffers and gates draw 1.283 mW less at partial load (``make power-causes``). The split leaves had also clocked
neighbouring registers of one word from different leaf buffers: of F7's 218 flop-to-flop hold buffers,
62 stood inside the readout's delay line and 46 between the kernel's shadow and active words.

**Hold repair that padded met ends.** At both levels the router's hold repair on the global routes
padded every end that lay near the margin, although few or none were under it. In F7 that added 193 hold
buffers to the tile (268 ends) where no end missed the margin, and 367 to the top for 3 ends under it.
At the top it made the configuration class (116, most of them on the bridge's read data, whose gated
tree the global routes estimate about 40 ps later than the routed top has it) and the tile links (50).
In the tile it was most of the flop-to-flop class. Hold repair now buffers only the ends under the
margin, through an option of the router's own (``tools/layout_parts.tcl``). The tile's repair aims
3 ps past its 6 ps margin, because its estimates read hold up to 3 ps better than the sign-off's
extraction (round L6 ended at +3.3 ps in sign-off).

**Delay cells.** The clock-tree stage's hold repair may use the library's delay cells (HB1xp67 to
HB4xp67, RVT) at both levels. They are barred again after it and at global route, where the top's
repair put them on the egress SRAMs' read address nets and broke the slew limit by up to 5.5 ps once
extracted (round M3). One delay cell gives the 30 to 45 ps that a top input needs at FF under its
budget, where four BUFx2 did. The port buffers keep their size through this repair. Left free, it
turned 22 of the top's and 29 of the tile's input port buffers into delay cells, which then drove
the whole port net weakly and read 7 ps less delay once extracted: ``reg_wdata[13]`` into
``u_reg_block.write_data`` missed hold by 2.4 ps at FF in round I1. At the top the delay cells took the
hold buffers from 597 to 271 (round M4). In the tile they saved nothing (round I2).

**R2, the tile's output buffers.** Every output keeps a held buffer of its own, since outputs without
one were driven by synthesis inverters (INVx2, 165 ps of slew at 26.7 fF, round L1). A BUFx6f stays only
on ``cfg_rdata`` and ``sts_busy``, which run to the bridge in the south strip (up to 27.6 fF in F7's
top). The links, the credit and the scan outputs, whose top nets end on the neighbouring tile or the
array's ports, now drive through a BUFx4. The 78 BUFx4 behind inputs stay, because the sign-off wants a
buffer at every switching input. A BUFx2 there is faster than the two-stage BUFx4 at these light loads
and needed more hold buffers (round L2: 309 against 289).

**R3, the forwarding tile.** The power report of F7's partial load, cell by cell, gives what a
forwarding tile adds over idle. Two causes were in the RTL. The sequencer's step clock ran in every
cycle with a sample near, also in forward mode, where the tile pops through ``forward_now`` alone and no
step register is read, so its step registers loaded constants at every sample (about 35 uW and the
gate). It now opens only outside forward mode or while a commit is pending, and the commit flag runs on
``clk_core``, because a forwarded CMT marker must still set it (commit 9fb4118). The link FIFO clocked
two registers on every pop that repeat others: the next read pointer is the pointer plus one and the next
read select the select turned by one (9.4 and 15.6 uW in F7). They are now wiring, and the second
entry's check compares the one-hot write select with the next read select (commit ceb0225), which also
takes 12 flops off the egress packer's copy of the FIFO. The rest of a forwarding tile's power is the
forwarding itself: the FIFO's entries, its read multiplexer and the output register, and the SAMPLES,
SENT and ARRIVAL counters that the interface specification defines. In F8 a forwarding tile draws 1.319
mW at partial load against 1.654 mW in F7, and its sequencer 13.8 uW against 64.0 uW.

**R4, the top's hold buffers.** The configuration class and the tile links came from the padding above.
Without it, every link into tiles 1 to 7 meets hold at FF with no buffer (round M4). Of the 141 input
ports with a budget, 139 reach exactly one register, and ``ing_valid`` and ``reg_req`` share one chain of
three over their three sinks, so each port's hold delay already stands once on its own net and there is
nothing to share. Each port needs 40 to 45 ps at FF, because the budget's reference register takes the
early derate and the capture register the late one over their whole clock paths, with no common-path
credit, and the 10 ps uncertainty and the hold time come on top. Delay cells give that with about 1.6
cells a port in place of 4.2 buffers.

**R5, the tile's ``in_*`` hold buffers.** The paths run from ``in_data`` through the port buffer into the
FIFO entries' data pins, at FF only (SS keeps 20 ps and more). The budget's ``-min`` of 17.2 ps against
the same derates and margins leaves them within about 2 ps of the margin, so the count follows where the
tree puts the eight entry gates against the mean: 1.5 ps before it on F5's placement (no buffer), 0.5 ps
after it on F7's (47 buffers with the new tree, round L9). On F8's placement the tile needs none.

**R6, the synchronizer comments.** ``constraints/firebrat.sdc`` now says that the request and
acknowledge toggles enter three-flop synchronizers and the reset pins, reset flags, their acknowledges
and the busy bits two-flop ones, as the specification's Crossings section and the RTL have them
(``sync_bit`` with ``STAGES`` 3 in the bridge, the ingress and the egress, 2 in ``sync_reset`` and the
register block). Comments only.

Hold buffers by class
---------------------

.. list-table:: Top hold buffers by link, F7 and F8 (``make cell-breakdown``)
   :header-rows: 1

   * - Link
     - F7
     - F8
     - Cause of the change
   * - scan links
     - 36
     - 7
     - padding on global routes gone
   * - tile links and ring ends
     - 50
     - 0
     - padding on global routes gone; the tile pins now lie within 15.6 ps of each other at FF
   * - crossings
     - 2
     - 0
     -
   * - configuration
     - 116
     - 9
     - padding on global routes gone
   * - SRAM pins
     - 58
     - 29
     - padding gone, delay cells
   * - top ports
     - 611
     - 197
     - delay cells at the clock-tree stage; one delay a port net, bound by the locked budgets
   * - other
     - 84
     - 38
     - padding gone
   * - all
     - 957
     - 280
     -

.. list-table:: Tile hold buffers by the input ports behind them, F7 and F8 (``make cell-breakdown``)
   :header-rows: 1

   * - Inputs
     - F7
     - F8
   * - none, from flop to flop or to outputs
     - 218
     - 24
   * - ``in_*``
     - 61
     - 0
   * - ``cfg_wdata``
     - 31
     - 16
   * - ``cfg_addr``
     - 11
     - 7
   * - ``scan_*``
     - 9
     - 4
   * - all
     - 330
     - 51

Of F8's 24 flop-to-flop hold buffers in the tile, 20 stand on scan links (19 between registers of
different clock gates, 1 under one gate behind different leaf buffers), and 4 on functional paths.

Power
-----

.. list-table:: Standard-cell power, mW at TT (``make power-ratio POWER_STAGE=final``)
   :header-rows: 1

   * - Figure
     - F7
     - F8
   * - Full load, whole array
     - 64.964
     - 63.133
   * - Partial load, whole array
     - 28.797
     - 26.208
   * - Idle, whole array
     - 6.920
     - 5.886
   * - Forwarding tile at partial load (tile 2)
     - 1.654
     - 1.319
   * - Computing tile at partial load (mean of tiles 0 and 1)
     - 7.706
     - 7.493
   * - One tile at idle
     - 0.772
     - 0.654
   * - The top's own cells, full load
     - 3.360
     - 3.187

Partial load fell by 2.589 mW and full load by 1.831 mW, so the ratio fell from 44.3% to 41.5% because
partial load costs less. A forwarding tile saves 0.335 mW and a tile at idle 0.118 mW.
``make power-causes POWER_STAGE=final POWER_BASE=`` F7's build, run in F8's after ``make power-cells``
in both, splits the partial load's 2.589 mW: the tiles' clock trees 1.283 mW, the forwarding tiles'
registers and logic 0.725 mW, the tiles' hold buffers 0.514 mW, the top's hold buffers 0.127 mW, the
computing tiles' registers and logic 0.076 mW, the tiles' output buffers 0.053 mW and the top's other
cells 0.052 mW, less 0.240 mW more in the tiles' input port buffers, which now drive the FIFO entries
themselves where hold buffers stood. The power guide gives the table and the forwarding tile's blocks
before and after.

Rounds
------

The rounds ran the changed stages from a saved database: the tile's from F7's placed tile (rounds L)
and the top's from F7's clock-tree stage or from synthesis of F7's sources (rounds M). The RTL rounds
built both levels to placement and ran the power flow there (``make power-ratio POWER_STAGE=7_place``),
where the RTL's effect shows without a clock tree. The integration rounds built both levels from clean
clones to GDS, with the power flow and the flat check on the routed levels. Figures are the flow's own
final report unless a row names the sign-off. Hold buffers count the final layout's.

.. list-table:: Tile rounds on F7's placement (flow's final report)
   :header-rows: 1

   * - Round
     - Change
     - Tree buffers
     - Insertion SS / FF (ps)
     - Hold buffers (flop to flop, ``in_*``)
     - Cells
     - Setup / hold (ps)
   * - F7
     - release 1.2
     - 335
     - 199.8 / 112.2
     - 330 (218, 61)
     - 19,404
     - +7.8 / +8.4
   * - L1
     - slew aim 50 ps, BUFx6f only on ``cfg_rdata`` and ``sts_busy``, no buffer elsewhere
     - 227
     - 182.8 / 103.4
     - 289 (124, 101)
     - 19,191
     - +9.8 / +11.2
   * - L2
     - L1 with BUFx2 at the inputs
     - 227
     - 181.3 / 102.6
     - 309 (135, 115)
     - 19,213
     - +8.0 / +10.5
   * - L3
     - L1 with hold repair only under the margin
     - 227
     - 183.0 / 103.6
     - 114 (12, 66)
     - 19,016
     - +26.9 / +5.2
   * - L4
     - slew aim 50 ps alone
     - 249
     - 199.5 / 113.0
     - 235 (150, 39)
     - 19,182
     - +8.1 / +6.2
   * - L5
     - leaves of up to 64 registers in a 100 um span
     - 206
     - 182.1 / 102.5
     - 266 (105, 111)
     - 19,134
     - +24.4 / +9.9
   * - L6
     - L5 with hold repair only under the 6 ps margin
     - 206
     - 182.1 / 102.5
     - 139 (35, 80)
     - 19,007
     - +25.6 / +5.5
   * - L7
     - L5 with hold repair only under the margin, aiming 3 ps past it
     - 206
     - 182.1 / 102.5
     - 151 (49, 59)
     - 19,019
     - +14.4 / +8.0
   * - L8
     - L6 with every output on a held buffer, BUFx6f only on ``cfg_rdata`` and ``sts_busy``
     - 208
     - 188.9 / 106.1
     - 79 (9, 40)
     - 19,063
     - +34.7 / +4.9
   * - L9
     - L8 aiming 3 ps past the margin (commit 9ec4e8d)
     - 208
     - 189.9 / 106.7
     - 120 (26, 47)
     - 19,104
     - +27.1 / +8.1
   * - L10
     - L9's flow on run F5's placement
     - 221
     - 194.3 / 109.2
     - 82 (36, 0)
     - 18,866
     - +16.6 / +8.1

Before round L5 the tree stage alone was run on four placements (F7's, F5's, F4's and an earlier
development build's) with the default settings (325, 209, 216 and 328 buffers built), a slew aim of
50 ps (239, 706, 209 and 246), a leaf span of 100 um alone (303, 226, 228 and 275) and a leaf size of
64 with a span of 100 um (196, 211, 193 and 200). Without the port buffers it built 310 on F7's
placement, and with a skew bound of 60 ps the same tree. The sign-off's slack and electrical checks on
round L6 gave hold +3.3 ps at FF against the flow's +5.5 ps, which set the 3 ps aim past the margin, and
on round L9 setup +46.3 ps at SS and hold +7.1 ps at FF. A full tile sign-off of round L9 passed every
check but ``record``, whose figures it was not asked to write.

.. list-table:: Top rounds (flow's final report; hold buffers of the top)
   :header-rows: 1

   * - Round
     - Change
     - Hold buffers
     - Cells
     - Setup SS / hold FF (ps)
   * - F7
     - release 1.2
     - 957
     - 7,571
     - +63.8 / +14.1
   * - M1
     - global-route hold repair only under the margin, on F7's clock-tree stage
     - 597
     - 7,211
     - +61.6 / +11.2
   * - M2
     - M1 and the same at the clock-tree stage
     - 571
     - 7,186
     - not recorded / +6.7
   * - M3
     - M1 with delay cells in both hold repairs
     - 261
     - 6,873
     - three slew misses at SS, up to 325.5 ps against 320 ps
   * - M4
     - M1 with delay cells in the clock-tree stage's hold repair (commit a4bfb11)
     - 271
     - 6,883
     - +46.4 / +8.1

Round M2 saved 26 buffers for half the hold margin, because at the clock-tree stage the ports are real
misses (161 ends, worst −48.5 ps). Round M4's sign-off slack, electrical and clock checks passed, with
setup +53.4 ps and hold +6.6 ps, and its placement, routing and DRC checks passed too, so the delay
cells add no class of DRC error. Its flat check passed with setup +22.1 ps and hold +8.1 ps at FF.

.. list-table:: RTL rounds, both levels at placement (``make power-ratio POWER_STAGE=7_place``), mW at TT
   :header-rows: 1

   * - Round
     - Change
     - Forwarding tile
     - Partial
     - Full
     - Idle
   * - base
     - release 1.2's RTL
     - 0.953
     - 21.556
     - 56.540
     - 2.068
   * - R-a
     - link FIFO's read side (commit ceb0225)
     - 0.915
     - 21.251
     - 56.208
     - 2.064
   * - R-b
     - R-a and the sequencer's step clock (commit 9fb4118)
     - 0.817
     - 20.631
     - 56.130
     - 2.077

Three more changes were tried on top of R-b and dropped. Holding the sequencer's sample at zero in
forward mode (32 AND gates) left a forwarding tile 8 uW worse, because the power that F7's report gave
those cones lay mostly in pins of gates whose outputs already stood still. A one-hot AND-OR head
multiplexer saved 27 uW a forwarding tile, but put 75 more cells into the tile's synthesis. Feeding the
FIFO's write data only to the half of the entries that the write pointer is in saved 26 uW on the entries
and cost 27 uW in the 68 gates. Placement power has no clock tree, so its ratios lie below the routed
ones.

.. list-table:: Integration rounds, both levels to GDS from clean clones
   :header-rows: 1

   * - Round
     - Commit
     - Partial / full / idle (mW)
     - Ratios
     - Result
   * - I1
     - ceb0225
     - 26.997 / 63.078 / 5.733
     - 42.8%, 9.1%
     - flat hold miss of 1.0 ps at FF on ``reg_wdata``, behind port buffers turned into delay cells
   * - I2
     - I1 with delay cells in the tile's hold repair, port buffers kept
     - not run
     -
     - tile hold buffers 120 to 90, cells 19,104 to 18,974
   * - I3
     - 8c61688
     - 26.208 / 63.133 / 5.886
     - 41.5%, 9.3%
     - flat check passed; sign-off slack, electrical and clocks passed at both levels

Worst paths
-----------

.. list-table:: Worst paths of run F8 (sign-off, and the flat check for the array)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Tile setup, SS
     - +42.6 ps
     - ``u_readout.g_delay[3].stage[38]`` to ``u_readout.r1_first_sum[44]``, the readout's first sum, as in F7
   * - Tile hold, FF
     - +5.4 ps
     - ``scan_in[1]`` to ``u_local_store.word[743]`` SI, shift mode
   * - Top setup, SS
     - +79.2 ps
     - ``scan_en`` to ``u_tile_4/scan_en``
   * - Top hold, FF
     - +3.2 ps
     - ``scan_en`` to ``u_cfg_bridge.core_kind[1]`` SE
   * - Flat ``clk_core`` setup, SS
     - +35.0 ps
     - ``g_lane[3].u_lane.op_w[5]`` to ``g_lane[3].u_lane.m1_sum[14]`` inside each tile
   * - Flat hold, SS and FF
     - +0.5 ps, +3.1 ps
     - ``scan_en`` to ``u_cfg_bridge.core_kind[1]`` SE
   * - Top clock period at the tile pins, SS
     - +34.8 ps
     - the tile view's minimum period of 874.2 ps at ``u_tile_0/clk_core``

What limits each level
----------------------

The tile is limited by the readout's first sum (+42.6 ps at SS alone) and, in flat timing, by the
lanes' first multiply stage (+35.0 ps), and by its hold margin of 6 ps, which the repair keeps and
which leaves +5.4 ps at FF in sign-off. Its IR drop uses 63% of its share.

The top is limited by its clock tree, whose builder put the ``clk_core`` root buffer 62 um west of the
port, where F7's stood 22 um east of it. The whole tree is then later: the top's registers lie at 420.5 ps
on average at SS against 371.6 ps in F7, and the tile pins at 224.1 to 249.8 ps against 165.0 to 192.4 ps.
That takes 41 ps of the insertion margin and leaves ``scan_en``, whose budget is taken at the registers'
mean arrival, with the thinnest hold of the array. A trial that set the tree's slew aim back to F7's
37.5 ps built the same late tree, so the aim is not the cause, and the root's place was not changed in
this release. The tile pins, in turn, lie within 15.6 ps of each other at FF (25.2 ps in F7), so no
tile link needs a hold buffer.

Pictures
--------

``doc/pictures/firebrat_placed.png``, ``firebrat_routed.png``, ``firebrat_tile_placed.png`` and
``firebrat_tile_routed.png`` are run F8's levels, made by ``make pictures doc-pictures`` on F8's build.
The routed tile shows its clusters of registers and the spare clusters spread over the core, and the
routed top the SRAM column on the west, with the bridge's wires along the south strip and up the tile
channels.

The hand-off of F8's build (``make handoff handoff-check``) passes, with the views and the netlists
within 0.8 ps of each other in the tile and 2.4 ps at the top (``scan_out[9]`` at SS), against a
tolerance of 5 ps, and ``make handoff-check-cases`` fails all 8 broken copies. Its manifest names the
source as ``8c61688-dirty``, because the clone held ``runs/signoff.csv`` as ``--record`` rewrote it and
the files of ``make power-cells``, copied in after the sign-off to list F8's cell power.

The ECO flow without a patch
----------------------------

``make eco-gds eco-unchanged`` on F8's build, with no patch in ``eco/``, took 2 minutes 40 seconds.
The ECO starts from the routed 1.3 top, adds, removes, moves and resizes no cell, routes no net again,
and ``make eco-unchanged`` passes: the ECO top's final DEF, netlist and SPEF equal the routed top's.
The sign-off command's ``frozen`` check on that build (``--only frozen,placement,structure,design``)
stops again with "frozen.start is the final layout itself", as it did on F7's build when it was tried
again for this release, so the ``tool:`` row in ``signoff/pending`` stays. Placement, structure and
design pass.

Open and unchecked
------------------

* The FIFO entries' data pins follow the stream in every forwarding tile (about 80 uW a tile, measured
  at placement), because every entry's data input is the link input. Gating the data per entry would
  cost up to 272 cells a tile. The output register and its read multiplexer are the forwarding itself.
* The top's clock tree is later than F7's, for the reason above, and its hold margins are thinner: the
  flat check's +0.5 ps at SS and +3.1 ps at FF, the top's sign-off +3.2 ps at FF.
* Tile 7's ``cfg_rdata[4]`` net carries 27.7 fF in F8 against the tile budget's 27.4 fF. Flat timing,
  which times the real net, passes.
* The pins of both levels are placed along their edges by each build's placement, so they moved: 80
  of the tile's 159 pins, all on its south edge (``clk_core``, ``rst_n``, ``scan_en``, ``scan_out`` and
  the ``cfg_*`` and ``sts_busy`` pins), by up to 35.5 um, and 221 of the top's 262 signal pins, each on
  its own edge and stretch, by up to 74.7 um. Names, directions, layers and sides are unchanged. The
  integration guide lists what moved. No target fixes pin places between releases.
* The delay cells in the tile's hold repair saved no cells on the placement where they were compared
  (round I2 against I1).
* No crosstalk analysis, SRAM views typical only, one RC corner, and the three surviving mutants (90 in
  the tile, 10 and 95 at the top), as in release 1.2.
