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
     - bench run ``consume`` (``FIGURE consume_rate``), sequencer protocol model
   * - DR-2
     - A fire decided one cycle ahead from counters that miss the previous fire lets a FIFO with one
       sample fire twice, or a neighbour with one credit receive two results.
     - serious
     - The decision counts tokens, credits and slots less the fires not yet applied.
     - sequencer protocol model (fails without the bypass), bench case run with a one-sample frame end
       and a stalled neighbour, FIFO overflow assertion
   * - DR-3
     - In both mode the forward pop and the lane load were decided in different cycles, so a sample
       could be forwarded without being consumed, or loaded twice.
     - serious
     - One decision per FIFO head covers the fire, its slots and the forward credit. The both-mode hop
       is three cycles.
     - bench run ``both_stalls``, ``FIGURE hop_latency``, link protocol model
   * - DR-4
     - A butterfly needs three terms per component, and forming a in a lane drops the rate to 0.67.
     - minor
     - The readout adds the held sample shifted by 15 as a third term and gives a + Wb and a − Wb on
       consecutive cycles.
     - bench case run with butterflies, bit-exact, with its rate
   * - DR-5
     - The fabric fills a half faster than the feeder drains it, and ``EGR_PAUSE`` holds the feeder, so
       writes overwrote samples not yet sent.
     - serious
     - A write to a half that the fabric does not own is dropped, counted and flagged. Ownership and
       returns are visible in registers and interrupts.
     - bench case run with a write into a core-owned half and the first write after the half returns
   * - DR-6
     - A short core reset cleared the feeder's acknowledge before the fabric cleared its request, so the
       core took a half-written half.
     - serious
     - A domain leaves reset only after the other has acknowledged its in-reset flag (four-phase).
     - bench runs ``reset_core`` and ``reset_fab``, link protocol model with resets
   * - DR-7
     - A broadcast that changes the scale reaches a tile one cycle earlier or later from run to run.
     - serious
     - Shadowed configuration, applied when a CMT marker passes.
     - bench case run with a scale and mode change mid-block
   * - DR-8
     - A full-scale negative CMAC over 512 samples wraps the 40-bit accumulators, and the readout gave
       −32768 for +32767.
     - serious
     - A wrap count per lane, combined at full width in the readout.
     - bench case run over 512 and 1,024 samples, model tests
   * - DR-9
     - 32 tile chains threaded in pairs filled all 16 scan ports and left the top's flops out of scan.
     - minor
     - ``scan_in`` and ``scan_out`` are 18 bits wide, with one chain for each top clock.
     - the project's shift simulation through every chain (not built yet)
   * - DR-10
     - Four ingress SRAMs at 2 mW each in one corner read 4 to 6% of static drop against a top share of
       2%.
     - serious
     - The 3% budget is split 0.5% tile and 2.5% top. Bumps are spread over the straps under each pad,
       with a VDD and a VSS bump over the SRAM group.
     - static IR at both levels, and an IR run on the top's floorplan grid (not run yet)
   * - RC-1
     - In both mode the order of results and forwarded samples depended on when the fabric handed over
       the second half, and an EOB could overtake queued results.
     - serious
     - The results of the step fired by sample k leave directly after forwarded sample k+8. A forwarded
       EOB, FILL or CMT first lets out every pending result.
     - bench run ``both_stalls`` with two feed timings giving identical output
   * - RC-2
     - One broadcast applied at the block boundary of each tile reached the tiles in different blocks,
       so one block was processed with mixed settings.
     - serious
     - A ``COMMIT`` write makes the feeder send a CMT marker at its next block boundary, and each tile
       loads its whole shadow set when the marker passes.
     - bench case run with a mid-block configuration change across all tiles
   * - RC-3
     - The carry test on the outputs of a 3:2 row flagged overflow for an in-range sum (accumulator
       2^38 plus a product of −1).
     - serious
     - The 3:2 row and adder work at 41 bits and overflow is bits 40 and 39 differing.
     - lane unit bench, model tests, bench case run
   * - RC-4
     - A fabric reset in mid-frame left a partial block in the tiles, which the next frame completed.
     - serious
     - While the core sees the fabric in reset it resets the tiles, feeder and packer too.
     - bench run ``reset_fab``
   * - RC-5
     - A domain left reset while a cleared toggle was still on its way through a synchronizer.
     - serious
     - The in-reset flag is returned only after the toggles are cleared, and the reset is held two more
       local cycles after the return settles.
     - link protocol model with resets, bench runs ``reset_core`` and ``reset_fab``
   * - RC-6
     - With both lanes of a complex sum overflowed, clamping each lane or saturating by one bit gave
       0, 32767 or −32768 for a true 16384.
     - serious
     - A signed wrap count per lane, both lanes combined at full width, rounded and saturated once.
     - model tests, bench case run
