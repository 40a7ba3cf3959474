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
