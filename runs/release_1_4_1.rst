Release 1.4.1: bench cases of the egress-full interrupt, run F11
================================================================

Release 1.4.1 is release 1.4 with the bench cases of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5
``EGR_FULL`` that release 1.4 left open, wrong versions of the change that the cases must catch, and
the release 1.4 review points. The cases found no fault in the change, so the RTL patch, the spare
patch and the layout are release 1.4's. Run F11 (commit 4ca807e) rebuilt the layouts from an empty build
folder, and they came out byte for byte equal to those of run F9a, ``make signoff NUM_THREADS=8`` on a
clean clone of release 1.4 (commit 10ddbcb), which gave SIGNOFF PASS at both levels in 27 minutes and
whose builds served the traces below. Run F10 (commit 1138671) was the first run of the cases, with a
monitor that decided fewer cycles and no clearing write at the set edge. It passed as F11 did, and its
layouts are F11's.

The cases
---------

The cases are written from the interface specification (Top registers, the table "When ``EGR_FULL`` is
first seen", the paragraph after it, the collision list and the reset table) against the reference
model, in the ECO bench patch beside release 1.4's two changes. They add checks and loosen none. The
steps run inside three of the twelve sign-off runs, so that the sign-off and the gate-level runs
keep their run list, and each group also runs alone as a case of its own, which CI uses.

Register transfers come at most every four ``clk_fab`` cycles, while the set cycle c is fixed only to
the cycle. The bench therefore takes r, the first cycle in which ``reg_irq`` is high with only
``IRQ_ENABLE`` bit 5 set, and judges every read of the same fill against c = r - 2: ``EGR_STATUS``
acknowledged up to r - 2 must read less than 0xF and from r - 1 on 0xF, and ``IRQ_STATUS``
acknowledged up to r - 1 must read bit 5 clear and from r on set. It repeats the fill with the read
train aimed at the acknowledge still missing, and fails unless ``EGR_STATUS`` at r - 2 and r - 1 and
``IRQ_STATUS`` at r - 1 and r were each hit. The clock phase moves r by a cycle between fills (299 or
300 cycles after the frame's last ingress word), so the aim is kept per fill.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Case
     - Host run
     - Checks
     - Specification
   * - ``egress_full_set``
     - ``ownership``
     - 16 fills with region 3 going last, then 16 with another region last after a lone block moved
       the ring on. Each read against r as above, all four acknowledges hit in each group, and
       ``reg_irq`` high from c + 2.
     - all three rows of the table
   * - ``egress_full_clear``
     - ``ownership``
     - 12 fills, each with a write of 0x20 aimed to be acknowledged at r - 2, r - 1 or r, each of the
       three demanded at least once. None may leave the bit clear: at r - 1 and r ``EGR_STATUS`` read
       0xF in the cycle before the acknowledge, and at r - 2 the set in c follows the write.
       ``reg_irq`` must be high in every cycle from r to r + 15 and bit 5 set afterwards.
       Writes of 0x20, 0x3F and 0x20 with all four regions owned leave bit 5 set and ``reg_irq``
       high in every cycle. After 64 words leave, a write of 0x20 clears it, and ``reg_irq`` falls in
       the next cycle with ``IRQ_ENABLE`` 0x20 and stays high with 0x28 (``EGR_BLOCK`` set), until
       0x08 is cleared.
     - the paragraph after the table, collision list items 1 and 2
   * - ``egress_full_enable``
     - ``ownership``
     - Bit 5 reads back after writes of 0x20, 0x00, 0x3F, 0x1F and 0x00. With the flag set and bits 0
       to 4 read clear, ``IRQ_ENABLE`` 0 and 0x1F keep ``reg_irq`` low, 0x3F raises it in the next
       cycle, 0x00 lowers it with the flag still set, and 0x20 raises it again.
     - register table, ``IRQ_ENABLE``
   * - ``egress_full_reset``
     - ``reset_core``, ``reset_fab``
     - With the flag clear, core resets of 20 and 3 cycles idle after a full round of regions, idle
       after one more region, and with three regions held keep ``reg_irq`` low in every cycle and bit
       5 clear. With the flag set and four regions held, a 30-cycle core reset keeps it,
       ``EGR_STATUS`` then reads 0, and a clear takes effect. Fabric resets of 40 and 3 cycles with
       the flag set clear flag and enable, and ``reg_irq`` stays low.
     - reset table, ``EGR_FULL`` row; the paragraph after the table
   * - ``egress_full_mix``
     - ``ownership``
     - One dropped ingress write is aimed so that ``DROP`` sets in the cycle in which ``EGR_FULL``
       sets (demanded at least once). Clears of 0x39 while full and, after draining, of 0x28, then of
       0x06 or of 0x02 and 0x04 apart, are judged bit by bit, with ``reg_irq`` on the enabled bits.
     - collision list item 1; register table, ``IRQ_STATUS``

A monitor in every run compares ``reg_irq`` with what the bench knows in every ``clk_fab`` cycle. It
keeps an exact copy of ``IRQ_ENABLE`` from the bench's own writes and holds each status bit as known
set, known clear or unknown from what the interface specification states and the ports show:

* A bit read set stays set until the bench's own clearing write. A clear (written, or read clear)
  stays until an event that can set the bit, and a read of a clear bit shows it clear back to the last
  clear, which decides earlier cycles after the fact (up to 2,048 cycles back).
* ``EGR_BLOCK`` may set from the cycle of each word with ``egr_last`` on the port and is known set 8
  cycles later. ``DROP`` does the same after a write that the case expects to be dropped, and cannot set
  for a write into a half that ``ING_STATUS`` showed with the fabric.
* ``ING_HALF0`` and ``ING_HALF1`` may set from a half's last word, which hands it to the core, until
  ``ING_STATUS`` shows it back with the fabric. They are known set from that read on when an earlier
  read since the last word showed the half with the core.
* ``EGR_ABORT`` may set for 16 cycles after a core reset, and is known set then if a block was open.
* ``EGR_FULL`` is known set from a read of ``EGR_STATUS`` that gives 0xF, cannot set before a fill's
  fourth region is full, and is fixed by the steps and the model elsewhere.

The specification gives no cycle for the events of bits 0 to 4, so the bounds of 8 and 16 cycles are
the bench's own, twice what it measured for ``DROP``. A slower design that still met the
specification would fail the bench there and never pass it silently. A cycle that no rule decides is
counted as undecided. Every run prints its counts, and none gave a mismatch (run F11, the first figure
of each pair F10's, before these rules):

.. list-table:: ``reg_irq`` monitor by run, cycles (F10, then F11)
   :header-rows: 1

   * - Run
     - Decided
     - Undecided
     - In a fabric reset
   * - ``forward``
     - 33,134, 33,134
     - 0, 0
     - 0
   * - ``consume``
     - 4,466, 4,466
     - 0, 0
     - 0
   * - ``workload``
     - 4,556, 4,556
     - 0, 0
     - 0
   * - ``partial``
     - 4,189, 4,189
     - 0, 0
     - 0
   * - ``idle``
     - 5,272, 5,341
     - 69, 0
     - 0
   * - ``reset_core``
     - 2,013, 13,333
     - 13,786, 2,466
     - 0
   * - ``reset_fab``
     - 3,099, 6,518
     - 5,618, 2,199
     - 128
   * - ``both_stalls``
     - 8,134, 8,134
     - 0, 0
     - 0
   * - ``edges``
     - 4,340, 4,340
     - 0, 0
     - 0
   * - ``arith``
     - 11,037, 11,037
     - 0, 0
     - 0
   * - ``ownership``
     - 16,893, 55,819
     - 30,728, 2,549
     - 0
   * - ``commit``
     - 9,994, 9,994
     - 0, 0
     - 0

In F11 the ``ownership`` run is longer, for the clears at the set edge. Its undecided cycles are
``EGR_FULL`` 1,885, ``ING_HALF1`` 574, ``ING_HALF0`` 323, ``DROP`` 74 and ``EGR_BLOCK`` 18 (a cycle
counts under every unknown bit), ``reset_core``'s ``EGR_FULL`` 1,932 and ``DROP`` 534 (writes held
over a core reset), and ``reset_fab``'s ``ING_HALF0`` 2,199, whose return no read shows. A later read
decided 12,423 cycles of ``ownership``, 545 of ``reset_core`` and 255 of ``reset_fab``.

Wrong versions of the change
----------------------------

``make ci-eco-bench-bad`` (in ``make ci``) builds the bench on the released change, on the release 1.3
RTL and on five wrong versions, each a patch kept in ``tests/cases`` and applied on the patched copy.
It fails unless the released change passes all five cases, the release 1.3 RTL fails all five, and
each wrong version fails at least one case with an error on ``EGR_FULL`` or ``reg_irq`` and no other.
A patch that changes only a comment made it fail ("no case fails on the egress-full bit").

.. list-table:: ``make ci-eco-bench-bad`` (CI run on a clean clone of 4ca807e, 310 s of the target's script with four threads)
   :header-rows: 1

   * - Version
     - Cases that fail
     - First error
   * - release 1.3 RTL
     - all five
     - ``egress_full_enable``: bit 5 EGR_FULL of 0x009 reads 0, expected 1
   * - flag set a cycle late (``egress_full_late_set.patch``)
     - ``egress_full_set``
     - reg_irq is 0 in clk_fab cycle 757, expected 1 from IRQ_ENABLE 0x20 and the status known in cycle 756
   * - clear wins over a set (``egress_full_clear_wins.patch``)
     - ``egress_full_clear``
     - reg_irq is 0 in cycle r+1 after a write of 0x20 to IRQ_STATUS with reg_ack in cycle r+0, r being the first cycle with reg_irq high; EGR_FULL was cleared
   * - ``IRQ_ENABLE`` bit 5 ignored (``egress_full_enable_ignored.patch``)
     - all five
     - ``egress_full_enable``: reg_irq is 0 in clk_fab cycle 858, expected 1 from IRQ_ENABLE 0x3f
   * - core-reset mask left out, round E1's set term (``egress_full_core_reset_unmasked.patch``)
     - ``egress_full_reset``
     - reg_irq is 1 in clk_fab cycle 1188, expected 0 from IRQ_ENABLE 0x20 and the status known in cycle 1187
   * - fabric reset keeps the flag (``egress_full_fabric_reset_kept.patch``)
     - ``egress_full_reset``
     - EGR_FULL step: bit 5 EGR_FULL of 0x008 reads 1, expected 0

Four of the five wrong versions fail one case only. The clear that wins over a set leaves the flag
clear for one cycle, which no register read can land in, so the per-cycle checks around a clear aimed
at the set edge see it. In F10's bench, the late flag failed first on the read train (``EGR_STATUS``
reading 0xF at r - 2) and the clear that wins on the monitor after a later clear. In F11's they fail
first on the monitor's rule that a read of 0xF sets ``EGR_FULL`` and on the set-edge clear. Round E1's RTL patch (commit 25e29c2) with the release 1.3 bench and cases, built and run by hand in
the functional bench at the default seed, passes ``reset_core`` and ``reset_fab`` and fails only
``ownership`` on its full-word read (0x20 for 0), because the release 1.3 cases read no bit 5 after a
core reset. The run table's note that E1 failed the core-reset case was therefore not reproduced in
the functional bench, and E1's gate-level runs were not repeated. The new ``egress_full_reset`` case
and the ``reset_core`` run fail on E1's set term.

Run F11
-------

Run F11 is ``make signoff NUM_THREADS=8`` on a clean clone of commit 4ca807e with an empty build folder,
29 minutes 31 seconds for the layouts, both sign-off runs and the own checks. The layouts are release 1.4's. The top's settings gained the clock-gate move, which is off.

.. code-block:: text

   SIGNOFF PASS firebrat_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firebrat-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  frozen       12 of 12 items passed, 33 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 954 s
   own checks, ECO: all passed
   own checks: all passed

.. list-table:: Release 1.4 (F9) against release 1.4.1 (F11)
   :header-rows: 1

   * - Figure
     - F9
     - F11
   * - Final DEF, netlist, SPEF and ``paths.rpt`` of the ECO top and of the release 1.3 levels
     - 
     - byte for byte those of F9a (commit 10ddbcb, release 1.4), the GDS files apart from their time
       stamps
   * - ``frozen``: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 44
     - 0, 0, 0, 0; 44
   * - Bench runs, gate-level runs
     - 12, 24
     - 12, 24, with the new steps in three of them
   * - Coverage of the top, lines and branches
     - 98.827% (1,095 of 1,108), 97.391% (448 of 460)
     - 99.097% (1,098 of 1,108), 97.609% (449 of 460)
   * - Mutants of the top, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivor 95 in the tile's link output, as before)
   * - Tile coverage and mutants
     - 100%, 98.62%; 30 of 30, 19 of 20
     - 100%, 98.62%; 30 of 30, 19 of 20
   * - Flat ``clk_core`` setup at SS, hold at SS and FF
     - +35.0 ps; +0.9 ps (``clk_core``, SS), +6.7 ps (``clk_fab``, FF)
     - +35.0 ps; +0.9 ps, +6.7 ps
   * - Flat ``clk_fab`` setup at SS
     - +411.4 ps
     - +411.4 ps
   * - Insertion delay, skew
     - 403.7 to 471.5 ps, 67.8 ps
     - 403.7 to 471.5 ps, 67.8 ps
   * - Idle and partial load against full load
     - 9.3%, 41.5%
     - 9.3%, 41.5%
   * - Gated flops, SLVT share
     - 97.39%, 3.17%
     - 97.39% (38,025 of 39,045), 3.17% (4,973 of 156,885)
   * - Scan shift, four-state, floorplan
     - pass, chain 17 641 flops, 43 of 43
     - pass, chain 17 641 flops, 43 of 43
   * - Hand-off
     - pass on 98d859d, 8 of 8 broken copies fail
     - pass, the manifest names commit 4ca807e and says the work tree equals it, 8 of 8 broken copies
       fail
   * - Top's LEF, DIEAREA and PINS against release 1.3
     - byte for byte
     - byte for byte (44,271 bytes, 1,155 lines of PINS)

Coverage rose because the new steps reach three more lines and one more branch. What stays unreached
(``uncovered.txt``) is release 1.3 code that F9 left unreached too: places in ``sync_reset`` and
``ingress_writer``, one branch of ``reg_block`` and three branches of the tile. F10 gave the same coverage and mutant figures. After F11, ``make handoff handoff-check handoff-check-cases``, ``make views-top
eco-views handoff-frame``, ``make spares-top`` (334 left, nine kinds beyond 50 um as before, the
pending row), ``make eco-cell-breakdown cell-breakdown``, ``make clock-root-trial``, ``make
flat-timing``, ``make power-ratio power-cells POWER_STAGE=final`` and ``make eco-power-cells
eco-power-causes`` ran in the same clone, and its work tree stayed equal to the commit. CI (``.ci/run``
with four threads and an empty home folder) passed on a clean clone of 4ca807e in 17 minutes 32
seconds, beside F11 (1138671: 16 minutes 9 seconds, beside F10).

The change's own paths
----------------------

Release 1.4's record gave the change's own paths as at least +561 ps of setup at SS. That figure is
``scan_en`` into ``spare_17_SDFHx1_0/SE``. The change's own setup paths are +411.4 ps in ``clk_fab``
(``u_reg_block.write_data[5]`` to ``reg_rdata[5]/D``) and +299.0 ps on the ``clk_core`` to ``clk_fab``
crossing into ``reg_rdata[5]/D`` (F9, F10 and F11).

Flat ``clk_fab`` setup from F8 to F9
------------------------------------

The flat ``clk_fab`` setup at SS fell from +447.2 ps (release 1.3 top, F8) to +411.4 ps (ECO top, F9).
Both are the worst path of the ``clk_fab`` group in the functional mode, and both run from flop to
flop inside the register block, from a write-data register through the read multiplexer into a read
data register. Neither is a register-port path under its 670 ps budget: the worst of those are +592.2
to +591.9 ps at the input (``reg_req`` to ``u_reg_block.active``) and +595.2 to +595.4 ps at the
output (``reg_rdata[22]``).

The worst path changed, and no path lost 35.8 ps. F8's worst path, ``write_data[1]`` to
``reg_rdata[6]/D``, is +448.2 ps on the ECO top. F9's, ``write_data[5]`` to ``reg_rdata[5]/D``, was
+670.0 ps in F8 and lost 258.6 ps to the spare patch in two places. The ``write_data[5]/QN`` net gains
``spare_0_AOI21x1_0/B`` and ``spare_17_NOR2x1_0/B`` (the clear strobe and enable bit 5's next state),
about 58 um away, so its load rises from 2.2 to 14.2 fF, the flop's delay from 99.2 to 183.9 ps and
its slew from 50.5 to 223.0 ps. And ``reg_rdata[5]/D`` now comes through ``spare_17_AO22x1_0``
(84.0 ps), which adds bit 5 to the read multiplexer, with the setup time up from 32.2 to 43.9 ps for
the slower edge. A second path, ``u_fabric_reset.reset_n`` to ``reg_rdata[19]/D``, fell from +454.5 to
+416.7 ps, for the spare inputs that its nets gained and for the flag's flop on its launch leaf.

.. code-block:: text

        5   14.2  223.0  183.9  559.7 ^ u_reg_block.write_data[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        8    5.5  109.0   99.1  660.2 v _05952_/Y (INVx1_ASAP7_75t_R)
        1    4.6   77.4   84.0 1480.2 ^ spare_17_AO22x1_0/Y (AO22x1_ASAP7_75t_R)
                   77.5    1.8 1482.0 ^ u_reg_block.reg_rdata[5]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                         -43.9 1893.4   library setup time
                                411.4   slack (MET)

``paths.rpt`` gives +299.0 ps for ``u_reg_block.reg_rdata[5]/D`` because it takes the worst path into
each pin over every group, and for this pin that is the crossing from ``u_cfg_bridge.read_data[5]``
under its 909 ps bound (from +417.6 ps in F8, for the same AO22 stage). The worst path of that group is
``read_data[19]`` to ``reg_rdata[19]/D`` at +275.3 ps in both runs.

No target or budget is broken and the added loads are the patch's own connections, so the layout stays.
The figures were made with ``make flat-timing`` on the release 1.3 top and ``make eco-flat-timing`` on
the ECO top of F9a's build, and the path reports with a session that linked the same netlists,
parasitics and constraints, which gave both summary figures exactly. F10's and F11's clones gave +447.2
and +411.4 ps again. Hold was not traced, and no flat hold figure is
below 0.

Clock root trial
----------------

Release 1.4's record described a trial of the clock root fix that used a scratch script. The fix is now
``flow/clock_gate_place.tcl``, run by the top's clock-tree stage when its setting
``clock_gates_to_loads`` is on. It moves every clock gate farther than 100 um (Manhattan) from the
median of its loads onto that median, gates nearest the leaves first, then legalizes. Releases 1.3 and
1.4 keep it off, and their stages rebuilt with the setting in place are byte for byte the earlier ones
(F10, F11). ``make clock-root-trial`` builds the tree with the move on a copy of the placed release 1.3 top
and measures both trees with the same script. F9a's, F10's and F11's builds gave the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's record
     - Release 1.3 tree
     - Trial tree
   * - clk_core root against the port
     - 62 um west, to 20 um east
     - 61.2 um west
     - 20.7 um east
   * - Mean register arrival at SS after the tree (stage log)
     - 441.5, to 418.3 ps
     - 441.5 ps (430.6 to 455.9)
     - 436.4 ps (422.6 to 449.1)
   * - Mean register arrival at SS (database)
     - 
     - 443.1 ps (431.1 to 457.8)
     - 439.8 ps (421.1 to 462.5)
   * - ``scan_en`` hold into ``u_cfg_bridge.core_kind``, SS and FF
     - lower
     - +54.7, +30.4 ps
     - +72.9, +39.0 ps
   * - ``scan_en`` worst hold over every end, SS and FF
     - 
     - +51.2, +29.6 ps
     - +32.0, +25.4 ps

The trial moved two gates: ``clockgate$_6`` (32 loads, 184.7 um) and the bridge's read gate that
clocks it. The root place reproduces. The register arrival does not: the trial's mean falls by 5.1 ps
after the tree, not by 23.2 ps, and the spread of the arrivals widens. The ``scan_en`` hold into
``u_cfg_bridge.core_kind`` rises, while the worst ``scan_en`` hold over every end falls. The 418.3 ps
and "lower" of release 1.4's record came from the scratch trial, whose logs are gone, and are replaced
by these figures. A respin that takes the move must route and sign off the trial's tree and look at
its wider spread first.

Spare cells in use
------------------

``scripts/cell_breakdown.py`` and ``scripts/power_causes.py`` now judge a spare cell from the netlist:
it is unused while every input is on a tie net and no output has a load. A spare in use counts as the
logic or flop that it now is, and the spare tie cells have a row of their own. On F11's build both
give 334 unused spare logic cells on the ECO top, 17 in use and 54 spare tie cells, and 351 unused on
the release 1.3 top (``make eco-cell-breakdown``, ``make eco-power-causes``). ``make eco-power-causes``
splits release 1.4's power change by cause against the routed release 1.3 top: +0.004 mW at full and partial load and +0.003 mW idle
(63.132 to 63.136 mW, 26.207 to 26.212 mW, 5.886 to 5.889 mW), all of it in the top's clock buffers and
gates and its registers and logic, among them the 17 spares in use.

What stays open
---------------

* The monitor still leaves cycles undecided: 2,549 of ``ownership``, 2,466 of ``reset_core`` and 2,199
  of ``reset_fab`` (F11), mostly ``EGR_FULL`` between fills and ``ING_HALF`` returns that no read
  shows. Its bounds of 8 and 16 cycles for the events of bits 0 to 4 are the bench's own, since the
  specification gives none.
* The set cycle is judged against r, so a design that moved ``EGR_STATUS``, the flag and ``reg_irq``
  together by a cycle would pass. ``EGR_STATUS`` is release 1.3 logic, which the release 1.3 cases
  check. The clears at the set edge are placed against the r of their own fill in the same way.
* The coincidence of bit 5 with bits 0 to 4 is reached for ``DROP`` alone, and inferred from a delay
  measured in the same fill.
* The wrong versions run in the functional bench at one seed and one period, not at gate level, and
  four of the five fail one case only.
* The release 1.4 items: spare reach by kind (pending list), the ``EGR_STATUS`` transient during a core
  reset, the clock root fix not taken, and the release 1.3 items.
