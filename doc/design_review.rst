Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a
second set of cases was worked through the plan later. Each finding below has a failing case, the fix
that the design now carries, and the test or run that covers it. The status column says what has been
run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A consuming tile that reserves its downstream credit at fire holds it through the whole lane and
       readout pipeline, a loop of 11 to 13 cycles on 8 credits, so scale runs at 0.62 to 0.73 samples
       per cycle.
     - serious
     - Fire reserves a result-queue slot and needs a credit present. The credit is spent at dequeue.
       The queue depth covers the fire-to-dequeue loop.
     - bench run ``consume``: ``consume_rate`` 1.0. The sequencer protocol model passes
   * - DR-2
     - A fire decided one cycle ahead from counters that miss the previous fire lets a FIFO with one
       sample fire twice, or a neighbour with one credit receive two results.
     - serious
     - The decision counts tokens, credits and slots less the fires not yet applied.
     - sequencer protocol model, which fails in five cycles without the bypass. Bench run ``edges``
       (a frame ending with one sample, a neighbour stalled with one credit) and the FIFO overflow
       assertion pass
   * - DR-3
     - In both mode the forward pop and the lane load were decided in different cycles, so a sample
       could be forwarded without being consumed, or loaded twice.
     - serious
     - One decision per FIFO head covers the fire, its slots and the forward credit. The both-mode hop
       is three cycles.
     - bench run ``both_stalls`` passes bit-exact with random egress pauses. ``hop_latency`` is 3.
       The link protocol model passes in all three modes
   * - DR-4
     - A butterfly needs three terms per component, and forming a in a lane drops the rate to 0.67.
     - minor
     - The readout adds the held sample shifted by 15 as a third term and gives a + Wb and a − Wb on
       consecutive cycles.
     - bench run ``arith``: butterflies bit-exact, one sample per cycle
   * - DR-5
     - The fabric fills a half faster than the feeder drains it, and ``EGR_PAUSE`` holds the feeder, so
       writes overwrote samples not yet sent.
     - serious
     - A write to a half that the fabric does not own is dropped, counted and flagged. Ownership and
       returns are visible in registers and interrupts.
     - bench run ``ownership``: drop count, interrupt, unchanged data and the first write after the
       half returns all pass
   * - DR-6
     - A short core reset cleared the feeder's acknowledge before the fabric cleared its request, so the
       core took a half-written half.
     - serious
     - A domain leaves reset only after the other has acknowledged its in-reset flag (four-phase).
     - bench runs ``reset_core`` and ``reset_fab`` (pulses of 2 cycles and long, mid-traffic and at a
       handover) pass. The link protocol model, with resets at any time, passes
   * - DR-7
     - A broadcast that changes the scale reaches a tile one cycle earlier or later from run to run.
     - serious
     - Shadowed configuration, applied when a CMT marker passes.
     - bench run ``commit``: a scale and mode change mid-block take effect at the marker in all
       tiles
   * - DR-8
     - A full-scale negative CMAC over 512 samples wraps the 40-bit accumulators, and the readout gave
       −32768 for +32767.
     - serious
     - A wrap count per lane, combined at full width in the readout.
     - bench run ``arith`` over 512 and 1,024 samples, model tests and the tile's own bench pass
   * - DR-9
     - 32 tile chains threaded in pairs filled all 16 scan ports and left the top's flops out of scan.
     - minor
     - ``scan_in`` and ``scan_out`` are 18 bits wide, with one chain for each top clock.
     - the project's shift simulation passes through the tile's four chains and all 18 of the top's,
       with the top's own flops on chains 16 and 17
   * - DR-10
     - Four ingress SRAMs at 2 mW each in one corner read 4 to 6% of static drop against a top share of
       2%.
     - serious
     - The 3% budget is split 0.5% tile and 2.5% top. Bumps are spread over the straps under each pad,
       with a VDD and a VSS bump over the SRAM group.
     - the IR run on the top's floorplan grid reads 1.76% on VDD and 1.24% on VSS, with the SRAM pins
       at about 0.6%. Sign-off's static IR reads 0.28% in the tile and 1.08% at the top
   * - RC-1
     - In both mode the order of results and forwarded samples depended on when the fabric handed over
       the second half, and an EOB could overtake queued results.
     - serious
     - The results of the step fired by sample k leave directly after forwarded sample k+8. A forwarded
       EOB, FILL or CMT first lets out every pending result.
     - bench run ``both_stalls``: two feed timings, the second holding back a half while results
       are queued, give identical output
   * - RC-2
     - One broadcast applied at the block boundary of each tile reached the tiles in different blocks,
       so one block was processed with mixed settings.
     - serious
     - A ``COMMIT`` write makes the feeder send a CMT marker at its next block boundary, and each tile
       loads its whole shadow set when the marker passes.
     - bench run ``commit`` passes
   * - RC-3
     - The carry test on the outputs of a 3:2 row flagged overflow for an in-range sum (accumulator
       2^38 plus a product of −1).
     - serious
     - The 3:2 row and adder work at 41 bits and overflow is bits 40 and 39 differing.
     - the lane's unit bench, the model tests and bench run ``arith`` pass
   * - RC-4
     - A fabric reset in mid-frame left a partial block in the tiles, which the next frame completed.
     - serious
     - While the core sees the fabric in reset it resets the tiles, feeder and packer too.
     - bench run ``reset_fab``: after a reset 200 cycles into a frame the tiles are at reset values
       and the next frame is bit-exact
   * - RC-5
     - A domain left reset while a cleared toggle was still on its way through a synchronizer.
     - serious
     - The in-reset flag is returned only after the toggles are cleared, and the reset is held two more
       local cycles after the return settles.
     - the link protocol model found this race when toggle and flag synchronizers were equally deep,
       and passes now. The reset runs pass, though a simulator cannot show a one-cycle synchronizer
       skew. A restarted reset sequence is tested in the top's own bench
   * - RC-6
     - With both lanes of a complex sum overflowed, clamping each lane or saturating by one bit gave
       0, 32767 or −32768 for a true 16384.
     - serious
     - A signed wrap count per lane, both lanes combined at full width, rounded and saturated once.
     - the model tests, the lane's unit bench (16384 at shift 24) and bench run ``arith`` pass

Closure review
--------------

The closure before the first release raised the findings CR-1 to CR-9 on the design as laid out in
runs F1 and C1 (the trial build of commit 4b24f43). The
changed Egress and Resets sections of the specification were then reviewed again by a reader who had
only the requirements and the specification and worked concrete cases (ER-1 to ER-13). Run F2 is the
clean run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - From an all-unknown start, the top's routed netlist kept ``reg_irq``, ``egr_valid`` and
       ``egr_last`` unknown after the power-up reset. The reset controller chose its restart state from
       its own unknown state, and the acknowledge that would settle it came back through the other
       controller from the flag that the state drives.
     - serious
     - The restart is chosen from the acknowledge alone, and the acknowledge is held low while both
       pins are low, through a synchronizer of the other domain's pin. A domain held in reset alone
       still acknowledges the other.
     - the four-state reset check of the RTL and of the synthesized and routed netlists of both levels
       (F2). The top smoke bench's repeated and restarted resets, bench runs ``reset_core`` and
       ``reset_fab``
   * - CR-2
     - Gate-level simulation of the whole array did not finish building, so the power ratios had no
       trusted figure. RTL activity mapped onto the netlists annotated 12% of the pins.
     - serious
     - The bench runs each load once for each tile instance, with that instance's routed netlist, the
       other seven tiles in RTL and the top's routed netlist. One power session a load reads both
       levels' extracted parasitics and gives each instance its own activity. Every pin is annotated.
     - ``make power-ratio`` in ``make signoff`` (F2), and three broken reports that the check refuses
   * - CR-3
     - With 128-sample blocks the array ran at 0.985 samples per cycle, because every block end handed
       an egress half over and the ring waited for each handover's round trip.
     - serious
     - A half is handed over when it is full, or when its last word ends a block and the other half is
       free. A block-end map of one flop per word marks every block end for the reader.
     - bench run ``forward``: ``ring_rate`` 1.000 with blocks of 128, 2 and 41 samples, in the sign-off
       bench of run F2
   * - CR-4
     - The tile was 75.600 by 75.776 um, not square.
     - minor
     - The tile is a 75.6 um square with the same 272-row core.
     - the sign-off goals ``die_area_um2`` and ``tile_aspect`` (F2)
   * - CR-5
     - Hold repair added about 2,000 buffers to the tile in F1, 1,649 of them on scan links between
       flops behind different clock gates.
     - moderate
     - Scan chains are stitched clock gate by clock gate, and the tile's tree is built from register
       places.
     - run F2's cell breakdown: 405 hold buffers in the tile, 47 of them on scan links
   * - ER-1
     - The first text claimed one sample per cycle for odd blocks of 11 samples or more, which the
       reader's two idle cycles per half do not allow.
     - moderate
     - The reader keeps up with odd blocks of 15 samples and more (128 words per 130 fabric cycles). The
       handover round trip after a full half is stated as the second bound, and the measured rates are
       given.
     - bench run ``forward`` and the specification, Egress: odd blocks of 15 and 31 samples measured
       0.983 and 0.995, 39 and longer 1.000. Odd blocks shorter than 39 samples stay listed as a miss
   * - ER-2
     - The limited rates were given in Gsample/s, not per ``clk_core`` cycle.
     - minor
     - Rates are 1.074 L / (L + 1) per ``clk_core`` cycle.
     - specification, Egress
   * - ER-3
     - Halves do not fill to 128 words with short even blocks. They settle near 110 words, and the
       claim then rests on the handover round trip staying under 19 ns, which was not stated.
     - moderate
     - The round trip is given in cycles of both clocks (about 17 ns), with the bound it must meet.
     - bench run ``forward`` with 2 and 128-sample blocks (1.000)
   * - ER-4
     - The claim did not say which block length it meant.
     - moderate
     - It is judged on the blocks that leave tile 7, averaged over the stream, as samples per word.
     - specification, Egress
   * - ER-5
     - A core reset in the middle of a block leaves the block cut on the port without ``egr_last``, and
       nothing tells the receiver.
     - serious
     - ``IRQ_STATUS.EGR_ABORT`` is set when the fabric sees the core enter reset with a block open on
       the port. The interface specification tells the receiver to discard the cut block.
     - the top smoke bench: set by a block cut while streaming and while paused, clear between blocks and
       with the port idle, kept by a write of 0, cleared by a write of 1
   * - ER-6
     - The register table and the text gave two definitions of ``EGR_BLOCK``.
     - minor
     - One definition: set when a word with ``egr_last`` leaves the port.
     - interface specification, top registers
   * - ER-7
     - The block-end map and the word count cross from ``clk_core`` to ``clk_fab`` but were not listed.
     - moderate
     - Listed as held by ownership, like the SRAM words, and in the sign-off crossing list.
     - the sign-off crossing check (F2)
   * - ER-8
     - The text did not say that the in-reset flag stays raised while the pin is low.
     - moderate
     - Stated.
     - the top smoke bench's long resets
   * - ER-9
     - The first fix held a domain's acknowledge low while its own pin was low, so a fabric reset during
       a held core reset would leave the register port silent until the core pin rose.
     - moderate
     - The acknowledge is held low only while both pins are low.
     - the top smoke bench: the register port answers through a fabric pulse while the core pin is held
       low, and the fabric leaves reset while the core pin is still low
   * - ER-10
     - A restart during the sequence could take the old acknowledge as fresh.
     - moderate
     - The text now gives the restart rule: the flag stays down until the old acknowledge falls. A
       restart is a new reset, so the fabric returns every ingress half again.
     - the top smoke bench's restarted reset and repeated core resets
   * - ER-11
     - The acknowledge synchronizer's depth was not stated.
     - minor
     - Two flops, as for the flag.
     - specification, Resets
   * - ER-12
     - The data flow said that the reader is always faster than the packer.
     - minor
     - Qualified for odd blocks shorter than 15 samples.
     - specification, Data flow
   * - ER-13
     - The interface said that a lone block leaves as soon as it ends.
     - minor
     - It leaves then if the other half is free, and otherwise when that half returns.
     - bench run ``ownership`` (lone short blocks)
   * - CR-6
     - A CMAC entry without ``DUAL`` chained into a CMAC entry with ``DUAL`` reads its lanes out as the
       second entry's operation does, so the sum mixes terms. The kernel table allowed the chain.
     - moderate
     - Entries are chained in one sum only with the same operation and the same ``DUAL`` setting.
       Bench run ``reset_core`` still chains a FIR entry into a CMAC entry on purpose, to show that a core
       reset clears the lanes that the first step leaves alone. The model defines that result.
     - specification, Kernel table
   * - CR-7
     - The flat check of the routed array put the latest ``clk_core`` flop 648 ps after the port at SS,
       past the 595 ps insertion limit. The tile added 249 ps on average and the top's tree reached the
       tile pins at 304 to 318 ps.
     - serious
     - Both trees are built from LVT buffers. The tile's mean insertion falls to 176 ps, and the latest
       flop sits at 440.2 ps in run F2.
     - the flat timing check (F2)
   * - CR-8
     - Tiles snapped to a 48 nm grid left two channels 10.032 um wide, over the 10 um limit.
     - minor
     - The tiles start on that grid with 9.984 um channels.
     - the top's floorplan check (F2)
   * - CR-9
     - Measured as CR-2 describes, partial load read 49.3% of full load against the 45% limit. A
       forwarding tile drew 2.354 mW against 0.880 mW idle, because the stream toggled the data pins of
       the 1,024 local-store word flops and of the lanes' operand flops, whose clocks were stopped, and
       the count registers clocked all 32 bits on every sample.
     - serious
     - The local store holds its word data low outside a write, the lanes' sample inputs are held at
       zero in forward mode, and the counts clock their upper 28 bits only on a carry from the lower
       four. A forwarding tile draws 1.493 mW in run F2, and partial load reads 43.6%.
     - ``make power-ratio`` in ``make signoff`` (F2)

Release 1.1 review
------------------

The changed Egress, Crossings and Resets sections of the specification and the Egress port, register and
reset sections of the interface specification were reviewed before the RTL change by a reader who had
only the requirements and those sections. The reader worked blocks of 1, 11, 13 and 128 samples, a frame
that ends inside a region, ``EGR_PAUSE`` held with every region full, each domain's reset alone with
regions in flight, and a register access in the first cycle after each reset. Findings RR-1 to RR-9 came
from that reading, RR-10 and RR-11 from the egress protocol model and the bench. The release 1.1 run
covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - A core reset reaches the packer at the third ``clk_core`` edge, 3 to 5 ns before the reader sees
       the core's flag. If the descriptors were reset, the reader would take the last word of a complete
       block without ``egr_last``, or run past the region's end into stale words.
     - serious
     - Descriptor flops have no reset. Each map bit is written with its word and the index at handover,
       and the reader takes the map bit in the cycle in which it issues the word's read.
     - egress protocol model (marks and index read as written through resets), bench run
       ``reset_core`` (core reset with three regions with the fabric)
   * - RR-2
     - A configuration access accepted just after a core reset reaches the core through the bridge
       while the core's internal reset still runs. The text did not say whether it is kept.
     - serious
     - Stated: the core's reset returns only its own end of each toggle pair, so a request made after
       the fabric saw the core leave reset is kept and applied after the reset. No change to the design.
     - bench run ``reset_core`` (reads at edges 3 and 5 after resets of 10 to 150 cycles)
   * - RR-3
     - The fabric sees the core in reset two flops and a register after the flag, the same depth as the
       three-flop toggle synchronizer. A request that the core's reset returns to idle can show one edge
       before the flag, and the reader could start a stale region.
     - serious
     - The core returns its end of a pair one cycle after it raises its flag, and the reader issues a
       region's first read one edge after it sees the request, so the reset always comes first and no
       stale word leaves. Stated in Crossings.
     - egress protocol model (fails with toggle synchronizers as short as the flag's), bench run
       ``reset_core`` (no stale word after the core reset with regions in flight)
   * - RR-4
     - With single-sample blocks and ``EGR_PAUSE`` set, three regions are handed over with one word each
       and the fourth when full, so clearing the pause sends 67 words, not the 256 that the text stated.
     - moderate
     - The text says that the words of all four regions leave on consecutive cycles, 256 with blocks of
       128 samples or more.
     - bench run ``ownership`` (gapless drain of four full regions and the four refilled behind them)
   * - RR-5
     - The bound of 40 ``clk_core`` and 10 ``clk_fab`` cycles from a block's end to the port could not be
       checked at the ports, and fails for a block that waits for a full region.
     - moderate
     - Removed. The gapless drain and the ring rate cover what it meant to show.
     - bench runs ``forward`` and ``ownership``
   * - RR-6
     - From idle with single-sample blocks the reader waits a few cycles for a region that is still
       being filled, so the port does not carry 0.6 words per ns whenever words wait.
     - moderate
     - The text says 0.6 words per ns whenever words wait in regions that the fabric owns, and names the
       start-up wait.
     - bench run ``forward`` (``ring_rate_odd1`` and ``ring_rate_odd3`` at their bounds)
   * - RR-7
     - The pause's effect was tied to no edge ("after the word in flight"), and the register edges after
       a core reset depend on a sampling convention that the text does not give.
     - minor
     - The pause stops the stream after at most the two words whose reads had started. The register
       edges stand as measured in release 1.0.
     - bench run ``reset_core`` for the edges. The two-word bound is not checked by a test
   * - RR-8
     - One section said that the fabric takes every region back on a core reset, the reset table that
       all four return to the packer, so ``EGR_STATUS`` after a core reset could read 0xF or 0.
     - minor
     - Every region returns to the packer, and ``EGR_STATUS`` reads 0.
     - bench run ``reset_core`` (``EGR_STATUS`` reads 0 after the reset)
   * - RR-9
     - The data flow called the reader faster than the packer except below 11 samples, though 11 samples
       need exactly the port's rate, and a sentence on halves drained before a fabric reset was applied
       to regions, whose reader is then in reset.
     - minor
     - Both sentences corrected.
     - specification, Data flow and Resets
   * - RR-10
     - After the core's reset pin falls, the reader can still send words of the cut stream until it sees
       the flag, and a request made after the packer stops seeing the fabric's flag can reach the fabric
       in its last reset cycles. The text stated both only for ingress halves.
     - minor
     - Stated for the egress. The reset ends when the domain's own ends are idle, apart from such a
       request, which is kept.
     - egress protocol model, bench runs ``reset_core`` and ``reset_fab``
   * - RR-11
     - A frame whose last block ends a region at its 63rd word while the next region is held stays with
       the packer, so ``EGR_STATUS`` reads 0x7 and not 0xF after such a frame with the pause set. The
       first bench version expected 0xF.
     - minor
     - None needed in the design, which follows the handover rule. The bench step now clears
       ``FILL_LEN``, so that its blocks fill the regions, and other steps check a frame that ends inside
       a region.
     - bench run ``reset_core`` (paused core reset with four full regions)

Release 1.2 review
------------------

The Floorplan, Clocking, Power and Scan sections of the release 1.2 specification were reviewed by a
reader who had only the requirements, those sections and the interface specification's port and reset
tables, while the respin was being built. The reader recomputed the tile's port budgets from their parts,
worked a link between two tiles with the tile clock pins up to 30 ps apart, the register region, the
SRAM write-clock lead at both corners and in scan shift, the noise cures turned off, the spare cells in a
metal-only change and the repeater plan. All eight findings were moderate or minor. Release run F7
covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the tile clock pins up to 30 ps apart at FF against the 12 ps margin of the tile budgets, a
       link whose receiving tile is clocked later misses the receiver's ``-min`` by 6.8 to 29.2 ps at the
       tile pins, in one direction or the other, whichever tile of the pair is later.
     - moderate
     - None in the budgets, which would move the hold buffers into the tile built eight times. The top
       repairs hold on the link in the channel, and the specification says that flat timing, not the
       tile's own sign-off, judges the links. Two ways of evening out the tile pins after the tree were
       tried and dropped, because they lengthened the top's register tree (rounds D16 and D17).
     - flat check of run F7 in both modes at SS and FF
   * - SR-2
     - The register block's region over the south strip keeps cells of other groups out, so repair
       buffers, the clock spine and the spares could not stand in the strip.
     - moderate
     - The region ends 2 um below the tiles, which leaves a free row band, the buffers that repair adds
       to the members' nets join its group, and the port buffers at the register pins and the spare
       clusters in the strip join it too. Stated in the specification's Top section.
     - run F7 (repair, clock and spare cells in the strip, zero overflow, placement check)
   * - SR-3
     - The tile's output loads came from run F4, whose noise cures had cut the top nets short. On the
       1.2 top the read data nets carry up to 22.76 fF against a budget of 8.0 fF, so the tile was signed
       off at a third of its real load.
     - moderate
     - Each output's load is now its largest net in the routed 1.2 array (run F5) with 20% added, and
       the read data and busy outputs get the held BUFx6f too.
     - tile sign-off in run F7, flat check of run F7
   * - SR-4
     - Two shared ties per SRAM hold 32 mask pins each on held nets, over the repair's fanout limit of 24,
       which no repair can then mend.
     - moderate
     - Three ties per SRAM, with runs of 22, 21 and 21 pins.
     - run F7 (sign-off electrical check)
   * - SR-5
     - The metal-only recipe hung a spare flop on the leaf net that clocks its neighbours. At the top a
       nearby leaf may feed a tile pin, 160 to 230 ps early at SS, and in the tile most leaves are gated,
       so the new flop would load only when its neighbours do.
     - moderate
     - The recipe now picks the leaf by arrival and by its gate, never a tile branch, says that clusters
       in the top's channels have no such leaf near by, and builds a load enable from the AO22.
     - specification, Spare cells (the next ECO exercises it)
   * - SR-6
     - With the router's noise cures off, no check looks at crosstalk on the asynchronous reset pins'
       nets, the synchronizers' first stages and the gated SRAM clocks, where a glitch is a real fault,
       and the tile's abstract hides its side of any coupling from a chip-level noise run.
     - moderate
     - Not fixed. The specification and the integration guide state that crosstalk is unchecked and name
       these nets, so that the integrator can run a noise analysis on the flat layout.
     - open, listed in the README
   * - SR-7
     - Output ``-max`` budgets cover a port's worst bit, so a link's long east-side bit may slip by up to
       156 ps while the receiver's ``-max`` allows 72 ps, and the two budgets do not add up bit by bit.
     - minor
     - Stated in the specification. Flat setup closes with about 360 ps to spare on that bit.
     - flat check of run F7
   * - SR-8
     - A planned repeater that falls on a tile moves back to the tile's edge, which lengthens the next
       stage by up to the 75.6 um crossing, past the reach of the configuration and reset classes.
     - minor
     - Not changed in the plan. The plan is compared with the routed outcome class by class, and the
       run record gives both.
     - run record of release 1.2, repeater plan

Release 1.3 review
------------------

Release 1.3 keeps the function, ports, outlines and testbench of release 1.2 and removes power and
cells that do no work, without giving away timing margin. Its findings do not come from a new reading
of the plan. They are what the release 1.2 record (run F7) left open or did not trace, and the
constraints' crossing comments, which disagreed with the RTL (R6). Each failing case below was worked
back to its cause on run F7's build or sources. Release run F8 (commit 8c61688) covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tile's clock tree grew from 225 buffers in run F4 to 335 in run F7 on the same flow (325 built
       by the tree builder, 10 held under small gates), and its mean insertion at SS from 176.1 to
       199.8 ps. The builder's own leaf span split the widest gated words, 31 to 41 registers spread over
       45 to 68 um (kernel table, local store and readout delay words), into 5 to 9 leaves of 3 to 8
       registers, more or fewer as placement moved. On the placements of runs F4, F5 and F7 the tree
       stage built 216, 209 and 325 buffers.
     - moderate
     - Leaves take up to 64 registers within a 100 um span, so that each clock gate's word hangs on one
       leaf (specification, Clocking). The tree stage builds 193 to 211 buffers on the placements of
       runs F4, F5 and F7 and of a trial build.
     - run F8: tile tree of 206 buffers (196 built), mean insertion 170.5 ps at SS and 96.2 ps at FF.
       Flat check of run F8: insertion 403.7 to 470.8 ps and skew 67.1 ps at SS. The tree-stage sweeps
       on the four placements
   * - R2
     - Every tile output drove its top net through a held BUFx6f (SR-3), though only the read data and
       busy bit run far, to the bridge in the south strip (up to 28.1 fF with the sink pins in run F7's
       top). The links and the credit end on the neighbour's pins across a channel, under 6 fF within a
       row, 8.2 fF into the egress packer and up to 23.1 fF at the ring's turn from tile 3 to tile 4,
       and the scan outputs carry up to 14.4 fF. The release 1.2 record puts 0.52 points of the
       partial-load share on the tile's port buffers (153 a tile against 5 in run F4).
     - moderate
     - A BUFx6f only on ``cfg_rdata`` and ``sts_busy``, and a BUFx4 on ``out_data``, ``out_valid``,
       ``in_credit`` and ``scan_out`` (40 outputs), each still held and of its own (specification, Tile
       port budgets). This supersedes the held BUFx6f on every output that SR-3 and the release 1.2
       record give. The 78 input BUFx4 stay, because sign-off wants a buffer at every switching input,
       and BUFx2 there needed more hold buffers (trial L2). Open: ``cfg_rdata`` of tile 7 carries 27.7 fF
       in run F8, 0.3 fF over the tile's budgeted load of 27.4 fF, which flat timing covers. Release 1.5
       budgets 39.3 fF, run F14's largest read data net with 20%.
     - run F8: 154 port buffers a tile (33 BUFx6f, 119 BUFx4, one BUFx2, one BUFx3), tile sign-off's
       slack and electrical checks with the specification's output loads, flat check in both modes at
       SS and FF
   * - R3
     - Partial load read 44.3% of full load in run F7 (28.797 of 64.964 mW), 0.7 points under the
       limit, with each forwarding tile at 1.654 to 1.722 mW. In a forwarding tile the link FIFO's
       ``read_pointer_next`` and ``read_select_next`` registers drew 9.4 and 15.6 uW for values that
       its other registers already give, and the sequencer's step clock ran in forward mode, where no
       step fires (``u_sequencer`` 69.8 uW at placement, round R-a).
     - moderate
     - The FIFO's next read select is wiring, and its second-entry check compares the one-hot write
       select with the next read select, so each FIFO, the tile's and the egress packer's copy, has 12
       flops fewer. The sequencer's step clock stays closed in forward mode, and the commit flag moved
       to ``clk_core``, because a forwarded CMT marker must still set it (specification, Modes).
       ``u_sequencer`` in a forwarding tile fell to 13.8 uW at placement (round R-b). Open: the FIFO
       entries' data pins, about 80 uW a forwarding tile, whose gating per entry costs up to 272 cells,
       the output register and read mux, which are the forwarding itself, and the ``SAMPLES``, ``SENT``
       and ``ARRIVAL`` counters that the interface specification defines. Tried and dropped: the sample
       held at zero in forward mode (8 uW more), a one-hot AND-OR head mux (27 uW less for 75 more
       cells at synthesis) and write data to half the entries (26 uW less, 27 uW more elsewhere).
     - run F8's power ratios: partial load 41.5% of full load (26.208 of 63.133 mW), each forwarding
       tile 1.319 to 1.389 mW, idle 9.3%. Sign-off in run F8: the twelve bench runs bit-exact at both
       levels with ``hop_latency`` 3, mutants 30 of 30 and 19 of 20 in the tile and 29 of 30 and 19 of
       20 at the top, lines and branches 100% and 98.6% in the tile and 98.8% and 97.4% at the top, and
       the equivalence checks at both levels
   * - R4
     - The top's hold buffers rose from 735 in run F4 to 957 in run F7. On the global routes the
       router's hold repair padded ends that already met the margin, 367 buffers for 3 ends under it,
       which took the configuration class from 6 to 116 buffers, the tile links from 0 to 50 and the
       top ports from 496 to 611. Behind the top's input ports, each port's hold delay under its budget
       took about four BUFx2.
     - moderate
     - Hold repair on the global routes buffers only the ends under the 5 ps margin (trial M1: 957 to
       597). The repair after the tree may use the delay cells HB1 to HB4xp67 (RVT), which stay barred
       on the global routes, where they left SRAM address nets over the slew limit (trial M3). A port
       then takes about 1.6 cells (trial M4: 597 to 271). The port buffers keep their size through that
       repair, since delay cells in their place missed hold on ``reg_wdata`` at FF (trial I1). The top
       ports stay bound by the locked budgets, which start at the clock edge. Each input's delay stands
       on its own net with one sink, so there is nothing to share. SR-1's rule stands, and run F8 needs
       no hold buffer on the tile links.
     - run F8: cell breakdown, 280 top hold buffers (top ports 197, other 38, SRAM pins 29,
       configuration 9, scan 7, tile links 0) and 688 over the array against 3,597 in run F7. Top
       sign-off hold +3.2 ps at FF. Flat hold in both modes at SS and FF, thinnest +0.5 ps at SS and
       +3.1 ps at FF on ``scan_en`` into the bridge, which the top's tree sets, not hold repair
   * - R5
     - The tile kept 61 hold buffers behind its ``in_*`` inputs in run F7, against 7 to 18 in the
       development builds, and the release 1.2 record did not trace them.
     - minor
     - Traced, and the locked budgets are unchanged. The ``in_data`` budget's ``-min`` of 17.2 ps comes
       from a reference register that takes the early derate over its whole clock path, while the entry
       register takes the late one, with no common-path credit, about 10 ps at FF. With 10 ps of
       uncertainty, about 4 ps of hold time and the 6 ps margin, the path from ``in_data`` through the
       port BUFx4 to ``u_link_in``'s entry lies within about 2 ps of the margin, so the count follows
       where the tree puts the eight entry gates against the tile's mean: none on run F5's placement
       (trial L10), 47 on F7's with the leaves of R1 (trial L9). 12 of F7's 61 were padding on the global routes,
       which the tile's hold repair no longer adds. The count still depends on placement.
     - run F8: no hold buffer behind ``in_*`` (cell breakdown), tile sign-off hold +5.4 ps at FF.
       Trial L10 on run F5's placement
   * - R6
     - The constraints' crossing comments gave every toggle and reset flag a two-flop synchronizer,
       while the RTL and the specification's Crossings give the request and acknowledge toggles three
       flops and the reset pins, reset flags, their acknowledges and the busy bits two.
     - minor
     - The comments in both modes' constraints now say so. No timing changed.
     - the constraints against the RTL's synchronizer depths. No test reads comments. Run F8's crossing
       check passes with the same constraints

Release 1.4 review
------------------

Release 1.4 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 ``EGR_FULL`` as a metal-only change on the
routed release 1.3 top. Row T1 holds the tests that the new bit needs. Rows Q1 to Q3 are the points
that the release 1.3 record left for this release. Release run F9 covers them, and release 1.4.1 (run
F11) closes T1. Rows Q4 to Q7 are the points of the release 1.4 review, which release 1.4.1 answers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The release 1.3 testbench holds no case of ``EGR_FULL``, so a flag that sets a cycle early,
       loses a set to a clearing write, survives a fabric reset or never reaches ``reg_irq`` would
       pass it. Its ``ownership`` case reads ``IRQ_STATUS`` as a full word while all four regions are
       owned and expects bit 5 clear, and it fails on the patched top (F9).
     - major
     - Bench cases written against the model from the interface specification (Top registers, and the
       collision list): the bit sets in the cycle in which the fourth region goes to the fabric and not
       earlier, a clearing write while all four stay owned leaves it set, a clear after a region
       returns clears it, ``IRQ_ENABLE`` bit 5 reads back and gates ``reg_irq`` both ways, the bit
       after a fabric reset and after a core reset, and bit 5 with the events of bits 0 to 4 in one
       cycle. The existing cases keep every check, and only the full-word expectations that bit 5
       changes are updated.
     - six model tests of the bit (commit e4a3cec) and the bench cases ``egress_full_set``,
       ``egress_full_clear``, ``egress_full_enable``, ``egress_full_reset`` and ``egress_full_mix``
       (commits 95cd526 and 4ca807e), whose steps run in the ``ownership``, ``reset_core`` and
       ``reset_fab`` runs, with clears aimed at the set edge and a ``reg_irq`` monitor in every cycle
       of every run. Each case fails on the release 1.3 RTL, and ``make ci-eco-bench-bad`` (in CI)
       shows each of five wrong versions failing one. Run F11: 12
       bench runs and 24 gate-level runs pass, coverage 99.097% and 97.609%, mutants 29 of 30 and 19
       of 20 (run record of release 1.4.1)
   * - Q1
     - The README named releases by tags that a clone of the main branch does not carry.
     - minor
     - The README names every release by commit and gives the ``git tag`` command that makes each tag
       (commit f076058).
     - reading the README against ``git log`` of a clone
   * - Q2
     - Run F8's hand-off manifest named its source ``8c61688-dirty``, because the sign-off's record and
       the power cell lists had been written into the clone before the hand-off.
     - minor
     - The manifest names the source commit, lists apart the records that differ from it (``runs/``
       and ``doc/``, from which no view is made) and any other changed file, and says when the work
       tree equals the commit (commit ed9515d).
     - run F9's hand-off manifest names source commit 98d859d and says the work tree equals it
   * - Q3
     - F8's tree builder put the ``clk_core`` root buffer 62 um west of the port (F7: 22 um east),
       which made the top's registers later at SS (mean 441.5 ps) and left the thinnest hold of the
       array, ``scan_en`` into ``u_cfg_bridge.core_kind`` at +0.5 ps flat at SS.
     - moderate
     - Traced on F8's clock-tree stage: the 32 ``u_cfg_bridge.read_data`` registers behind one read
       gate lie from x 36 to 395 um, and the builder put the root at the start of that gate's branch.
       A trial that moves each gate more than 100 um from its loads' median to that median is in the
       flow, off (Q5). A metal-only change cannot move cells, so the fix waits for a respin, which
       places each clock gate at its loads before clock-tree synthesis.
     - run record of release 1.4 (Clock root trace). F9: flat hold +0.9 ps at SS, and the top alone
       +10.7 ps at SS on ``scan_en`` into ``u_cfg_bridge.core_kind[1]``
   * - Q4
     - Flat ``clk_fab`` setup fell from +447.2 ps (F8) to +411.4 ps (F9) untraced, while the change's
       path report gave ``u_reg_block.reg_rdata[5]/D`` +299.0 ps at SS, and the README gave the
       change's own paths as at least +561 ps.
     - moderate
     - Traced: both figures are flop-to-flop paths in the register block, not register-port paths. The
       worst path changed to ``write_data[5]`` into ``reg_rdata[5]/D``, which the spare patch loads
       (two spare inputs on the flop's output) and lengthens (an AO22 stage). +299.0 ps is the
       ``clk_core`` to ``clk_fab`` crossing into the same pin under its 909 ps bound. No bound is broken,
       so the layout stays. The README's +561 ps was ``scan_en`` into a spare flop's scan enable and is
       corrected.
     - run record of release 1.4.1 (Flat ``clk_fab`` setup from F8 to F9), F9a's, F10's and F11's flat timing
   * - Q5
     - The clock root trial rested on a scratch script whose logs were not kept.
     - minor
     - ``flow/clock_gate_place.tcl``, run by the top's clock-tree stage when ``clock_gates_to_loads``
       is on (off in releases 1.3 and 1.4), and ``make clock-root-trial``, which builds the tree with
       it on a copy of the placed release 1.3 top and measures both trees. The root place reproduces
       (20.7 um east of the port); the mean arrival falls only from 441.5 to 436.4 ps and the
       ``scan_en`` hold into ``u_cfg_bridge.core_kind`` rises, so the earlier 418.3 ps and "lower" are
       withdrawn.
     - F11's ``make clock-root-trial``; F10's and F11's layouts equal F9a's byte for byte with the
       setting off
   * - Q6
     - ``scripts/power_causes.py`` and ``scripts/cell_breakdown.py`` counted the 17 spares in use as
       spares.
     - minor
     - Both judge a spare from the netlist: unused while every input is on a tie net and no output has
       a load. Spare tie cells have a row of their own (commit 068a63e), and ``make eco-power-causes``
       splits release 1.4's power change by cause (commit 4a6bbe6).
     - F11: 334 of 351 spare logic cells unused on the ECO top and 351 on the release 1.3 top, from
       both scripts. ``make ci-bad-inputs`` holds two broken inputs of the new checks
   * - Q7
     - The README's CI time was release 1.3's (commit bb473ff).
     - minor
     - Measured again on the release commit.
     - CI on a clean clone of 4ca807e with four threads: 17 minutes 32 seconds
   * - Q8
     - At a 1.2 GHz compute grade (833 ps) the fabric port carries 0.9994 samples per compute cycle,
       but the case generator wrote the 909 ps bound of 1.091 into the cases. Its odd windows of 13 to
       31 samples demanded 1.0 where the port allows 0.928 to 0.969, so the ``forward`` run failed
       whatever the design.
     - serious
     - Every clock figure of the generator and the bench follows the run's periods: the port bound,
       which lengths are held to 1 and which to the bound less 1%, a region's length, the ring
       windows and the watchdogs. The bench reads the case written for its periods and fails when
       none exists. The 909 ps cases are release 1.4.1's byte for byte.
     - run record of release 1.4.2 (The bench follows the clock periods): all 18 runs pass at 909 and
       833 ps. ``make ci-bench-bad`` demands that the bench refuses a period without cases
   * - Q9
     - At 833 ps the feeder drains an ingress half (426.5 ns) faster than the fabric fills one
       (426.8 ns), and the reader drains a region more slowly than the packer fills it. The
       specification stated the opposite for both without naming the period, and the ring windows
       of 600 cycles crossed a half boundary, where the feeder then waits.
     - moderate
     - The specification (Ingress, Egress) states both orders for each period, what waits and that no
       sample is lost or repeated. The ring's own rate is measured inside one half and, where the
       port binds, in the stream's first frame. Port-bound lengths are measured from four full
       regions.
     - run record of release 1.4.2 (The bench at 833 ps on the RTL): ``ring_rate`` 306 of 306 in each
       window at 833 ps, ``ring_rate_even2`` 0.9990 against 0.990
   * - Q10
     - The constraints wrote the ``clk_core`` crossing and core reset bounds as 909 in both modes.
       Left so under an 833 ps clock, a reset flag could land more than a cycle after its toggle, and
       nothing would notice.
     - moderate
     - Both modes write the bounds from the functional compute period. An own check reads the
       constraints and fails when a ``clk_core`` crossing bound or the ``rst_core_n`` bound differs
       from that period or is missing.
     - ``make ci-crossing-bounds`` in CI, with three bad pairs that must fail, and among the own checks
       of ``make signoff`` (F13). Every resolved constraint is unchanged at 909 ps
   * - Q11
     - The power ratios were judged at TT 0.70 V 25 C, where an SLVT inverter leaks about 10 nW,
       while the targets stand at SS 0.63 V 100 C, where it leaks about 78 nW.
     - moderate
     - Each power run is reported at both corners from the same activity, and the ratio check fails
       if either corner misses.
     - F13's own check: both ratios met at both corners (run record of release 1.4.2, Power at both
       corners). ``make ci-bad-inputs`` holds three broken SS inputs
   * - Q12
     - At 833 ps the tile's port budgets were release 1.1's moved by the period. ``cfg_rdata``'s
       ``-max`` is a capture-side figure that does not move with the period, so the tile's own share
       of the read data path shrank by 76 ps and the routed tile missed it by 11.5 ps (run F14).
     - moderate
     - Every budget is derived again by release 1.2's method from the grade's routed trial, timed flat
       at 833 ps one corner a session, by ``make port-budgets``, with a margin from the tile clock
       pins' measured spread (23 ps) in place of 12 ps.
     - F15: the tile's routed setup +16.5 ps in the flow's report and +30.0 ps in sign-off;
       ``make ci-port-budgets`` demands that three broken report sets fail
   * - Q13
     - The top's tree lines up each tile's latest flop, as the tile's timing view gives it, with the
       top's registers. The tiles' flops sat 23 to 49 ps ahead of the top's in flat timing, which
       widened the skew to 94.4 ps and put the array's mean arrival, from which ``scan_en``'s budget
       counts, 34 ps ahead of the top's registers: flat hold failed by 25.1 ps on ``scan_en`` into the
       bridge (round G4).
     - serious
     - The routed tile's SS view session writes its mean insertion from the clock pin, and the top's
       clock stage delays each tile's clock pin by held buffers until the tile's mean flop meets the
       top registers' mean.
     - F15: tiles within -11.9 to +10.5 ps of the top registers' mean, flat skew 71.0 ps, flat hold
       +6.5 ps at SS and +7.6 ps at FF
   * - Q14
     - The global-route estimate read some hold ends up to 5.2 ps better than extraction after
       routing: ``reg_addr[9]`` into the register block missed by 0.23 ps at FF (G1) and ``scan_in[2]``
       into a tile link entry by 1.39 ps (G4).
     - moderate
     - A stage between detailed routing and the final stage extracts each level, gives every input
       under 3 ps of hold a delay cell where setup has 60 ps to give, and routes the opened nets again.
     - F15: one delay cell in the tile (-1.39 to +5.67 ps), none at the top; sign-off hold +4.8 ps at the
       tile and +0.6 ps at the top
   * - Q15
     - The floorplans placed pins with the pin placer, so a respin moved them: F14 had 80 tile pins and
       233 top pins away from release 1.3's and 1.4's places, and the grade's top would not have been a
       drop-in.
     - serious
     - Both floorplans place every pin from a committed pin file written from run F13's DEFs, and an
       own check fails on a moved, missing, extra or re-layered pin.
     - F15's own checks: 157 tile pins and 262 top pins in place; ``make ci-pins`` demands that a pin
       file and a DEF with one pin moved fail
   * - Q16
     - After release 1.4's change nine spare kinds lay 69.5 to 74.5 um from points of the top's
       south-west corner, and the tile's 17 clusters held the grade's placed tile 0.2 points over its
       utilization plan.
     - moderate
     - The top's sites are chosen for 45 um, and every point of the corner is reached by two clusters
       (41 clusters). The tile's are planned for 30 um, 20 um inside the limit (8 clusters).
     - F15: tile reach 28.8 um, top 45.7 um and 45.0 um in the corner with the nearest cluster used up;
       placed tile 61.0%
   * - Q17
     - The crosstalk estimate, new for this grade, bounds the configuration broadcast under 0 when
       every aggressor switches against every victim: F14 -106.7 ps on 36 ends, F15 -4.4 ps on one.
     - minor
     - Open. The bound assumes every neighbour switches at once against the victim and takes no
       switching window. Nothing in the flow holds the broadcast's coupling, which follows its routing.
     - ``make crosstalk`` on F15 (run record of release 1.5, Power, IR and crosstalk)
   * - Q18
     - The sign-off command reads the top's hold at SS as +0.6 ps on ``scan_en`` into the bridge's scan
       enables, where the flow's own timing reads +6.2 ps. Its reference register for the ``scan_en``
       budget, a packer link entry, is clocked 62 ps ahead of the bridge register with the derates.
     - minor
     - Open. The figure passes. A ``scan_en`` leg to the bridge timed against the bridge's own clock
       branch would give it room.
     - F15's sign-off report (``timing/func/SS/hold.rpt``)

Release 1.5.1 review
--------------------

Rows V1 to V5 are the five findings that release 1.5's records showed when read as a block owner reads
a block before hand-off. Release 1.5.1 (run F18) answers them; its run record gives each finding's case,
cause, fix and figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Static IR was judged at the whole workload run's mean power at TT (tile 6.056 mW, 0.419%), while
       a tile draws 7.8 to 8.2 mW at TT when all eight compute, and the tile's VSS drop had grown from
       0.32% to 0.42% for 7.4% more power without a trace.
     - major
     - Both grade configurations take power and IR from the locked bench's full-load window at SS
       (commit e6699eb). The worst point is three LVT clock buffers on one 5.4 um VSS rail span among
       the lane 2 accumulators; a strap pitch of 3.6 um was measured and kept in hand.
     - sign-off ``power`` and ``ir`` of run F18 at SS; TT figures from ``--only power,ir`` runs on
       configuration copies (run record, Static IR at full load)
   * - V2
     - Three timers disagreed on one database: tile setup +16.5 ps in the flow, +30.0 ps in sign-off,
       +24.5 ps from the views; top hold at SS +6.2 ps in the flow against +0.6 ps in sign-off on
       ``scan_en`` into the bridge. Repairs aimed at the flow's figures.
     - major
     - The stages after the tree read constraints on loaded wires with sign-off's reference register
       at each corner, outputs from its arrival on the check's side, extracted wires, joined inputs one
       by one, both modes (commits a9f6b10, 3c6fcbb, a88bb1f).
     - correlation tables of run F18 in the run record; sign-off hold of both levels at least +3 ps
   * - V3
     - Nothing held the configuration broadcast's coupling: crosstalk bound -4.4 ps in F15, 36 ends to
       -106.7 ps in F14 on the same netlist.
     - major
     - Non-default rule ``coupling_space`` (double spacing) by query on the broadcast, the scan enable
       tree, the SRAM addresses, the bridge's read mux and the compute reset's spread; SRAM address
       hold goal of 13 ps in the fix stage; global route holds back 10% (M6 8%) (commits da7bacf,
       e4e13cd, 865e700). The bound is an own check of ``make signoff`` (commit c9abe7e).
     - ``make crosstalk``: round H1e holds every bound at or above 0; run F18 holds the tile and
       the flat hold, and misses the flat setup at SS by 10.51 ps on the scan enable of tile 1's
       clock gates (open); CI's ``crosstalk_bound`` case must fail
   * - V4
     - The tile's budgets and tree did not converge: margin 23 ps against F15's 24.3 ps spread; tile
       mean insertion 175 to 206 ps over rounds with small placement changes.
     - moderate
     - Budgets derived again from round H1c with a margin of 1.2 times the deriving build's FF spread
       (45 ps). The tree's depth traced to the builder's choice of one branching level at the root
       net; three builder settings tried, none taken.
     - run record (Convergence of the tile's tree and budgets); F18's spread against the margin.
       Open: the tree's level choice
   * - V5
     - The README held every release's notes (39,371 characters) and reached building and testing after
       320 lines.
     - minor
     - Short README (10,374 characters) and ``doc/release_notes.rst`` with the earlier releases' notes
       (commit 999f19f).
     - reading the README

Release 1.5.2 review
--------------------

Rows W1 to W3 are the faults of release 1.5.1 that needed the RTL, the constraints or the hand-off flow.
Release 1.5.2 mends them and respins both levels; its run record gives each fault's case, cause, fix and
figures.
Row W4 is a statement of release 1.5.2's specification that a longer window disproves; the documents
change and the design does not (run record Rate of even blocks across ingress halves at 833 ps).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A core reset that cuts a block on the egress port left ``EGR_ABORT`` clear when the last word on
       the port had no ``egr_last``, and set it after most words that ended a block. With ``BLOCK_LEN``
       3 and 24 cuts in mid-stream, 10 to 14 cuts a run read the flag wrong.
     - serious
     - The register block judged the abort from ``block_open``, a register one word behind the port,
       while the egress reader's reset takes its last word off the port only at the next edge. The
       abort now takes the word on the port in the fabric's first reset cycle into the decision
       (commit c0320e4).
     - unit bench ``egress_abort_tb`` (48 cuts, 375 checks) in ``make ci-unit``; on the old rule
       ``make ci-egress-abort-bad`` must fail on ``EGR_ABORT``
   * - W2
     - The functional constraints' hold false path from ``clk_core`` to ``clk_fab`` also matched
       ``scan_en``, an input timed on ``clk_core``, so its hold into every ``clk_fab`` flop and clock
       gate was checked in no mode, in sign-off or in the delivered SDC.
     - major
     - The crossings' hold false paths start at the registers of their clock, so ``scan_en`` keeps its
       hold check into the fabric domain (commit 5c73d65). Synthesis reads the constraints without
       their hold exceptions (commit acc7266).
     - sign-off ``slack`` at SS and FF; ``make ci-crossing-bounds`` with a bad pair whose false path from
       the registers drops the bound
   * - W3
     - The shift mode hand-off views, read back, disagreed with sign-off (top hold +52.1 against
       +20.7 ps, tile setup +2646.2 against +2451.2 ps) and were never compared at FF; the intake check
       compared port figures in functional mode only.
     - major
     - OpenSTA passes no rising edge through a clock gate whose test enable is held, so the constraints'
       session chose another reference register in shift mode and the read-back left the gated
       registers untimed. Budgets are resolved before the case analysis, the read-back holds the scan
       enable at the registers, constraints are written for each corner as sign-off resolves them, and
       the intake check compares both modes at SS and FF with sign-off's figures within 2 ps (commits
       12996de, b28001c).
     - ``make handoff-check`` on the release run's views; ``make handoff-check-cases`` with a shift SDC
       whose budgets count from another register
   * - W4
     - The specification gave ``ring_rate_evenL`` the window of ``ring_rate_oddL``, at least 1,000 cycles
       from the cycle in which the held words have left. At 833 ps a long stream of even blocks runs at
       about 0.97 across ingress halves, below the minimum of 0.990, in windows of 2,000 cycles.
     - moderate
     - The specification (Ingress, Egress, Testbench) gives ``ring_rate_evenL`` the 1,000 cycles that the
       bench measures, which hold one half boundary whose wait the samples standing in the ring cover,
       states that 0.990 holds there and in any window inside one ingress half, and gives the long
       stream's rate; the integration guide, release notes, README and pending row say the same.
     - run K1 (``make ring-window-probe``): the bench's ``ring_rate_even128`` and ``even2`` windows
       hold one feeder wait of 25 cycles, covered by 40 standing samples, and read 0.9990; in a
       stream of twelve frames, 1.000 in every 300-cycle window inside one half, 0.973 to 0.986 in
       2,000-cycle windows, 0.977 over 23 halves
