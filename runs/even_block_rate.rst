Rate of even blocks across ingress halves at 833 ps, run K1
===========================================================

Release 1.5.2's specification gave ``ring_rate_evenL`` the window of ``ring_rate_oddL``: from the cycle
in which the 256 held words have left, for at least 1,000 cycles. At 833 ps that does not hold for even
blocks in longer windows, because the feeder waits at every ingress half boundary and nothing then
covers the wait. Run K1 measures where the figure holds. The RTL, the bench and its cases do not change;
the documents do.

Run
---

Run K1 is ``make ring-window-probe NUM_THREADS=8`` on a clean clone of commit 84c731c, whose RTL, bench
and cases are release 1.5.2's, 2 min 7 s. The command builds the top bench as sign-off does, with
``scripts/ring_window_probe.sv`` bound into it. That module prints, in each ``clk_core`` cycle, whether
the feeder drove a sample into tile 0, whether tile 7 drove one into the packer, and the feeder's two
half acknowledges; in each ``clk_fab`` cycle, whether an ingress word was written and an egress word
left the port; and the address of each register read. It checks nothing. A half boundary is the cycle
in which the feeder returns a half, and a feeder wait is a run of cycles in which it sends nothing.

The bench runs twice at ``clk_core`` 833 ps and ``clk_fab`` 1,667 ps:

- the ``forward`` case as committed, whose ``ring_rate_even128`` and ``ring_rate_even2`` windows the
  script takes, as the bench does, between the two reads of tile 7's ``SENT``;
- a probe case written by the case generator's own commands, for blocks of 128 and then of 2 samples.
  Each part does what the forward case does before ``ring_rate_evenL``: a frame of one 512-sample block
  into a paused reader fills the four egress regions, ``FRAME_LEN`` 1024 and the block length are
  written, the frames are queued, and once the fabric holds the four regions and the ring stands
  behind the packer, ``EGR_PAUSE`` is cleared. Where the forward case queues two frames, the probe case
  queues twelve.

The fabric side is the bench's ingress writer: it reads ``ING_STATUS`` at the start of each frame, polls
it back to back before each half, and writes one word per ``clk_fab`` cycle. Both runs ended in BENCH
PASS. ``scripts/ring_window_probe.py`` stops with an error on a run without BENCH PASS, a missing log,
an unparsed line, a part without probe lines or a forward part without two reads of ``SENT``; each of
these was fed to it once and each stopped it.

Figures
-------

.. list-table:: Run K1, the forward case's ``ring_rate_evenL`` windows
   :header-rows: 1

   * - Figure
     - 128-sample blocks
     - 2-sample blocks
   * - Cycles between the reads of tile 7's ``SENT``
     - 1,046
     - 1,047
   * - Samples standing in the ring at the first read (fed to tile 0, not yet sent by tile 7)
     - 40
     - 40
   * - Feeder waits in the window
     - one, 25 cycles, at a half boundary
     - one, 25 cycles, at a half boundary
   * - Tile 7's rate in the window (the bench's figure)
     - 0.9990
     - 0.9990

.. list-table:: Run K1, the probe case from the cycle in which the 256th held word left the port
   :header-rows: 1

   * - Figure
     - 128-sample blocks
     - 2-sample blocks
   * - Samples standing in the ring then
     - 40
     - 40
   * - Feeder waits at half boundaries, ``clk_core`` cycles
     - 22: 25 at the first, then 8 or 9 inside a frame and 18 or 19 between frames
     - the same
   * - Other feeder waits
     - one of 1 cycle
     - none
   * - Tile 7's rate in the 1,000 cycles from then, which hold the wait of 25 cycles
     - 0.9980
     - 0.9990
   * - Tile 7's rate in every 300-cycle window between its first and last sample of one ingress half
       (4,899 windows)
     - 1.0000
     - 1.0000
   * - Tile 7's rate in every 2,000-cycle window (10,177 windows)
     - 0.9730 to 0.9860
     - 0.9730 to 0.9860
   * - Tile 7's rate over 23 whole ingress halves
     - 0.9771
     - 0.9771

Reading
-------

- The bench's ``ring_rate_evenL`` window is the 1,000 cycles that it waits after the held words have
  left, 1,046 or 1,047 cycles between its reads. It is not inside one ingress half: it holds a boundary
  at which the feeder waits 25 cycles. The 40 samples that stand in the ring when it opens cover that
  wait, so tile 7 keeps to the port's bound and the figure reads 0.999.
- Inside one ingress half, from the same cycle on, tile 7 sends a sample in every cycle.
- Across halves the feeder waits 8 to 19 cycles per 512 samples, so tile 7 averages 0.977 samples per
  cycle, below the port's bound of 0.9994, and the packer does not hold tile 7 back inside a half; the
  regions, which start full, drain. Windows of 2,000 cycles read 0.973 to 0.986, the highest in the
  first few hundred cycles, where the standing samples still cover a wait. The fabric writes a half
  (256 words, 426.8 ns) no faster than the feeder drains one (512 samples, 426.5 ns), and it starts a
  half only once a read shows it returned, so the return's crossing, the writer's poll and the
  handover's crossing lie in the feeder's path at each boundary. At 909 ps the fabric writes a half
  faster than the feeder drains one, and the wait does not arise.
- The bench's writer polls back to back. A writer that polls less often waits longer at each boundary
  and runs lower; K1 does not measure one.
- Odd blocks of 13 to 31 samples are bound by the port below the feeder's pace (0.928 to 0.968 against
  0.977), so their streams fill the regions and run at the port's bound, as the bench's
  ``ring_rate_oddL`` windows show.

Documents changed
-----------------

The specification (Ingress, Egress, Testbench and its rate figures), the integration guide (Known
limits), the release notes (release 1.5's open items and known weaknesses), the README's open items,
the design review (row W4) and the ``egress_odd_blocks`` row of ``signoff/pending`` now give
``ring_rate_evenL`` the window that the bench measures, state that 0.990 holds there and in any window
inside one ingress half from the cycle in which the held words have left, and give about 0.97 (0.977 in
K1) as the rate of a long stream of even blocks at 833 ps. The specification's sentence that each
``ring_rate`` window lies inside one ingress half still speaks of ``ring_rate`` alone, because the
bench's ``ring_rate_evenL`` windows do not.
