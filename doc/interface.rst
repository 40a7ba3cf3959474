Firebrat-SST interface specification
====================================

This document gives what is seen at the ports and registers of ``firebrat`` and ``firebrat_tile``,
fully enough to verify the block from it. The design itself is described in the Firebrat-SST
specification (``doc/specification.rst``). Wherever two requests can meet on one address or resource,
the outcome is stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
   * - ``clk_core``
     - in
     - 1
     -
     - 1.1 GHz, or 1.2 GHz in the compute grade
   * - ``clk_fab``
     - in
     - 1
     -
     - 600 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - 1 each
     - asynchronous
     - active low, at least two cycles of their domain's clock, and at power-up both low together
       for at least 16 ``clk_fab`` cycles
   * - ``ing_valid``, ``ing_addr``, ``ing_data``
     - in
     - 1, 9, 64
     - ``clk_fab``
     - input delay 750 ps
   * - ``egr_valid``, ``egr_last``, ``egr_data``
     - out
     - 1, 1, 64
     - ``clk_fab``
     - output delay 830 ps, from flops
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``clk_fab``
     - input delay 670 ps
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``, ``reg_irq``
     - out
     - 1, 1, 32, 1
     - ``clk_fab``
     - output delay 670 ps, from flops
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 18, 18
     - both
     - shift mode only, 200 MHz

The tiles are built with ``LANES`` = 6, set in the tile package. ``ID`` reads 0x46425306.

Register port
~~~~~~~~~~~~~

``reg_addr`` is a word address. A transfer starts when ``reg_req`` is high and the block is idle.
You must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high. The block
answers with ``reg_ack`` high for exactly one cycle, with ``reg_err`` and ``reg_rdata`` valid in that
cycle. ``reg_rdata`` is zero for writes and for errors. The block ignores ``reg_req`` in the cycle
right after ``reg_ack``, so you may keep ``reg_req`` high for back-to-back transfers and change the
other inputs in that cycle. The block takes the inputs in the cycle in which a transfer starts, so you may also drop
``reg_req`` after that cycle and wait for ``reg_ack``. Only one transfer is in progress at a time,
so two register requests never meet.

A top register other than ``COMMIT`` answers two cycles after the transfer starts. A read of it
returns the value that the register holds in the cycle before the one in which ``reg_ack`` is high,
and a write takes effect at the end of that cycle. A tile register access and a ``COMMIT`` read or
write cross to ``clk_core`` and back and answer within about 12 ``clk_fab`` cycles.

Ingress port
~~~~~~~~~~~~

When ``ing_valid`` is high, ``ing_data`` is written to word ``ing_addr``. ``ing_addr[8]`` selects the
half, ``ing_addr[7]`` the SRAM in the half and ``ing_addr[6:0]`` the word. The earlier sample of a word
is in bits 63 to 32. One write per ``clk_fab`` cycle is accepted. There is no ready signal.

A frame of F = ``FRAME_LEN`` samples starts at word 0 of the next half. It fills min(F, 512)/2 words of
that half and, when F is more than 512, (F − 512)/2 words of the following half. Halves are used
alternately, starting with half 0 after reset. You must write each half in ascending address order.
The write to the last word that the frame uses in a half hands the half to the core. The writer
finds the last word of a frame's first half from ``FRAME_LEN`` as it stands at each write, and that of
its second half from the ``FRAME_LEN`` captured with the first half. The frame registers are captured
with the frame's first half. Change them only after that handover and before the next frame's first
write.

A write is dropped (``DROPS`` counts it, saturating at 65,535, and ``IRQ_STATUS.DROP`` is set) when
its half is not owned by the fabric, or while the fabric sees the core in reset. The SRAM is then not
written. A half returns to the fabric in the cycle after the fabric sees the feeder's acknowledge, and
a write in the cycle in which the fabric still sees the core as owner is dropped.

Egress port
~~~~~~~~~~~

``egr_valid`` is high for one ``clk_fab`` cycle for each word. A word holds two samples, the earlier in
bits 63 to 32, without their tags. ``egr_last`` is high with each word that ends a block. When a block
ends on the first sample of a word, bits 31 to 0 of that word are zero, and the next block starts in
the next word. FILL samples that no tile took and CMT markers do not appear on the egress port.

Words pass through four regions of 64 words, which the packer fills and the reader drains in the order
0, 1, 2, 3, 0. The packer hands a region to the fabric when its 64th word is written, or when its last
word ends a block and the next region is with the packer, so a region can carry several blocks under
load. A block leaves as soon as it ends if the next region is with the packer, and otherwise as soon as
that region comes back. While ``EGR_PAUSE`` is clear, the reader sends the words of the regions that
the fabric owns on consecutive ``clk_fab`` cycles, across region boundaries too. With all four regions
owned by the fabric (``EGR_STATUS`` = 0xF), clearing ``EGR_PAUSE`` therefore sends the words of all
four regions on consecutive cycles, followed without a gap by any region handed over meanwhile. With
blocks of 128 samples or more each region holds 64 words, so that is 256 words on 256 cycles. A
``CTRL`` write that sets ``EGR_PAUSE`` stops the stream after at most two more words, those whose
reads had started, counted from the ``clk_fab`` edge on which ``reg_ack`` acknowledges the write.
Clearing it resumes with the next word. A region returns to the packer once
its last word has been read.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46425300 + ``LANES``
     - identification
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``EGR_PAUSE``
   * - 0x002
     - ``FRAME_LEN``
     - RW
     - 1024
     - bits 10 to 0, samples in a frame, even, 2 to 1024, more than ``FILL_LEN``
   * - 0x003
     - ``BLOCK_LEN``
     - RW
     - 1024
     - bits 10 to 0, data samples in a block, 1 to 1024
   * - 0x004
     - ``FILL_LEN``
     - RW
     - 0
     - bits 10 to 0, FILL samples at the start of each frame, even, less than ``FRAME_LEN``
   * - 0x005
     - ``COMMIT``
     - W, R
     - 0
     - a write requests a CMT marker (needs the core). Bit 0 reads 1 while a request has not been sent
   * - 0x006
     - ``ING_STATUS``
     - RO
     - 0
     - bit 0 half 0 owned by the core, bit 1 half 1 owned by the core, bit 2 the half that the next
       frame part goes to
   * - 0x007
     - ``DROPS``
     - RO, a write clears
     - 0
     - bits 15 to 0, dropped ingress writes, saturating
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``DROP``, bit 1 ``ING_HALF0`` returned to the fabric, bit 2 ``ING_HALF1`` returned, bit 3
       ``EGR_BLOCK`` (a word with ``egr_last`` left the port), bit 4 ``EGR_ABORT`` (a core reset cut a
       block on the port), bit 5 ``EGR_FULL`` (the fabric owns all four egress regions)
   * - 0x009
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits, 5 to 0. ``reg_irq`` is high when any of bits 0 to 5 is set in both ``IRQ_STATUS``
       and ``IRQ_ENABLE``, from a flop
   * - 0x00A
     - ``EGR_STATUS``
     - RO
     - 0
     - bits 3 to 0, egress region r owned by the fabric in bit r
   * - 0x00B
     - ``TILE_BUSY``
     - RO
     - 0
     - bits 7 to 0, ``sts_busy`` of tiles 0 to 7, each synchronized on its own
   * - 0x400 + 0x80·t + r
     - tile t, register r
     - per tile
     -
     - t from 0 to 7 (needs the core)
   * - 0x800 + r
     - broadcast, register r
     - W
     -
     - written to all eight tiles in the same ``clk_core`` cycle (needs the core). A read answers
       ``reg_err``
   * - any other
     -
     -
     -
     - ``reg_err``, no effect

An access marked "needs the core" answers ``reg_err`` with no effect while the fabric sees the core in
reset. The one exception is a read of ``COMMIT``, which then returns 0 without an error. An access that
is already crossing when the fabric sees the core enter reset answers ``reg_err`` or normally, and the
core's reset clears whatever it wrote. A write to a read-only register, and a write of a length outside
its range to ``FRAME_LEN``, ``BLOCK_LEN`` or ``FILL_LEN``, answers ``reg_err`` with no effect. A
length write is judged on the whole 32-bit word, so one with a bit above bit 10 set is out of range.

``IRQ_STATUS.EGR_BLOCK`` is set when a word with ``egr_last`` leaves the port, once for each block
end. A region that a reset returns raises no ``EGR_BLOCK``. ``IRQ_STATUS.EGR_ABORT`` is set when the
fabric sees the core enter reset while a block is open on the port, that is after a word without
``egr_last`` and before the word that ends its block. The words of that block after the last
``egr_last`` are then a cut block that you should discard, and the next word on the port starts a new
block.

``IRQ_STATUS.EGR_FULL`` is set in every ``clk_fab`` cycle in which the fabric owns all four egress
regions, that is in which ``EGR_STATUS`` reads 0xF. It stays set until you clear it. Take c as the first
cycle in which ``EGR_STATUS`` reads 0xF.

.. list-table:: When ``EGR_FULL`` is first seen
   :header-rows: 1

   * - Observation
     - First cycle
   * - a read of ``EGR_STATUS`` returns 0xF
     - ``reg_ack`` in c + 1
   * - a read of ``IRQ_STATUS`` returns ``EGR_FULL`` set
     - ``reg_ack`` in c + 2 (a read with ``reg_ack`` in c + 1 returns it clear)
   * - ``reg_irq`` is high, with ``IRQ_ENABLE.EGR_FULL`` set before c
     - c + 2, one cycle after the bit

A write that clears the bit while all four regions stay owned leaves it set, so clear it once
``EGR_STATUS`` reads less than 0xF. A core reset returns every region to the packer, so it keeps
``EGR_FULL`` as it stands and does not set it, and a clear after the reset takes effect.

Bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is new in release 1.4, a metal-only change on the routed
release 1.3 top. In release 1.3 bit 5 reads 0 in both registers and a write to it has no effect.

Events set their ``IRQ_STATUS`` bits at these ``clk_fab`` edges:

* ``DROP`` is set, and ``DROPS`` counts, at the third edge after the edge that samples the dropped
  write.
* ``EGR_BLOCK`` is set at the second edge after the edge that puts the word with ``egr_last`` on the
  port.
* ``ING_HALF0`` and ``ING_HALF1`` are set at the third edge after the one from which ``ING_STATUS``
  shows the half returned.

Collisions in the top registers:

* When an event sets an ``IRQ_STATUS`` bit in the cycle of a write that clears it, the bit stays set.
* A write that clears ``EGR_FULL`` leaves it set when ``EGR_STATUS`` reads 0xF in the cycle before the
  write's ``reg_ack``.
* A drop in the cycle of a ``DROPS`` write counts after the clear, so ``DROPS`` reads 1.
* Several ``COMMIT`` writes before the feeder sends the marker give one marker.
* A read returns the value before any update in the same cycle.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Notes
   * - ``in_valid``, ``in_data``
     - in
     - 1, 34
     - west
     - at most one sample per cycle, only with a credit
   * - ``in_credit``
     - out
     - 1
     - west
     - one-cycle pulse in the cycle after each pop, from a flop
   * - ``out_valid``, ``out_data``
     - out
     - 1, 34
     - east
     - from flops
   * - ``out_credit``
     - in
     - 1
     - east
     - one-cycle pulse per returned credit
   * - ``clk_core``, ``rst_n``
     - in
     - 1 each
     - south
     - ``rst_n`` is synchronous, active low and registered once: the tile takes no sample or access at
       the first ``clk_core`` edge at which ``rst_n`` is high, and takes them from the second
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 32
     - south
     - ``cfg_valid`` is a one-cycle pulse per access. Accesses may follow each other in consecutive
       cycles
   * - ``cfg_rdata``, ``sts_busy``
     - out
     - 32, 1
     - south
     - from flops
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - four chains, stitched in the layout

A link sender starts with 8 credits after reset and sends only with a credit. A write into a full FIFO
is a protocol error. The tile registers each access before it decodes it. A write reaches its register two cycles after
``cfg_valid``, and ``cfg_rdata`` holds the value of a read from the second cycle after its
``cfg_valid`` until the next read. A read returns the registers as they stand after the edge that
samples its ``cfg_valid``. ``sts_busy`` is high while a sample is in the FIFO, a step is in flight or a
result is queued.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 to 0x0F
     - ``KERNEL0`` to ``KERNEL15``
     - RW, shadowed
     - 0
     - kernel entries, below
   * - 0x10
     - ``CTRL``
     - RW, shadowed
     - 0
     - bits 1 to 0 ``MODE`` (0 forward, 1 consume, 2 both, 3 forward), bit 2 ``FILL_EN``
   * - 0x11
     - ``STATUS``
     - RO, bit 3 W1C
     - 0
     - bit 0 ``PENDING``, bit 1 ``BUSY``, bit 2 ``BANK`` (active local-store bank), bit 3 ``SAT``
       (sticky), bits 5 to 4 active ``MODE``
   * - 0x12
     - ``SAMPLES``
     - RO
     - 0
     - samples popped from the FIFO (every tag), 32 bits, wrapping. A read also captures the cycle
       counter into ``CYCLES``
   * - 0x13
     - ``SENT``
     - RO
     - 0
     - items sent east (forwarded samples and results), 32 bits, wrapping. A read also captures the
       cycle counter into ``CYCLES``
   * - 0x14
     - ``CYCLES``
     - RO
     - 0
     - the tile's free-running ``clk_core`` cycle counter as captured by the last read of ``SAMPLES``
       or ``SENT``
   * - 0x15
     - ``ARRIVAL``
     - RO
     - 0
     - the cycle counter's value in the cycle in which the most recent sample was written into the FIFO
   * - any other
     -
     - reads 0, writes ignored
     -
     -

Reads of the kernel table and ``CTRL`` return the shadow copy. All tiles leave reset in the same
cycle, so their cycle counters are equal. For one sample, ``ARRIVAL`` of tile t+1 less ``ARRIVAL`` of
tile t is the cycles that tile t adds, and the change of ``SENT`` over the change of ``CYCLES``
between two reads is the tile's output rate.

.. list-table:: Kernel entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1 to 0
     - ``OP``
     - 0 CMAC, 1 FIR, 2 BFLY, 3 SCALE
   * - 5 to 2
     - ``COEF``
     - first local-store address
   * - 15 to 6
     - ``COUNT``
     - steps in the loop less one (1 to 1,024 steps)
   * - 20 to 16
     - ``SHIFT``
     - readout right shift, 0 to 31
   * - 24 to 21
     - ``NEXT``
     - the entry that follows at the end of the loop
   * - 25
     - ``EMIT``
     - CMAC and FIR emit a result at the end of the loop. SCALE and BFLY always emit
   * - 26
     - ``DUAL``
     - with ``LANES`` = 6 only, pair 2 runs a FIR tap on the same sample
   * - 30 to 27
     - ``COEF2``
     - the first local-store address of pair 2's coefficients
   * - 31
     -
     - reads 0

Collisions in the tile registers:

* A write and a CMT marker: a write reaches its register at the second ``clk_core`` edge after the one
  that samples its ``cfg_valid``. A CMT marker is committed at the edge that raises its ``in_credit``
  pulse in consume and both mode, and at the next edge in forward mode. A write that reaches its
  register at the commit's edge or later stays in the shadow set, with ``PENDING`` set, for the next
  commit.
* A saturation in the cycle of a write that clears ``STATUS.SAT``: the bit stays set.
* A read of a counter in the cycle in which it changes returns the value before the change.

Resets
------

.. list-table:: What each reset does
   :header-rows: 1

   * - Item
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - Tiles (stream, kernel state, configuration)
     - reset
     - reset while the core sees the fabric in reset
   * - Feeder, packer, core side of the bridge
     - reset
     - reset while the core sees the fabric in reset
   * - Top registers, drop count, interrupts
     - kept
     - reset
   * - ``EGR_FULL``
     - kept, and not set, since every egress region returns to the packer
     - reset
   * - Ingress halves
     - all return to the fabric, contents discarded
     - all owned by the fabric, empty
   * - Egress regions
     - the rest of the region being read is abandoned, all four return to the packer, empty
     - all four owned by the packer, empty
   * - Register port
     - accesses that need the core answer ``reg_err``, others normally
     - no answer: ``reg_ack`` stays low until the fabric leaves reset
   * - Ingress writes
     - dropped and counted
     - ignored, not counted
   * - Egress port
     - stops within four ``clk_core`` and four ``clk_fab`` cycles of the pin, and ``EGR_ABORT`` is set if a block was open
     - ``egr_valid`` low

A domain leaves reset only after the other domain has acknowledged its in-reset flag and the flag's
return has settled, so the internal reset outlasts the pin's pulse. Both clocks must run while either
pin is low. In the first ``clk_fab`` cycle after the fabric's internal reset ends, a register access is
answered normally and an ingress write is accepted into half 0. Accesses that need the core are
answered normally from the first cycle in which the fabric no longer sees the core in reset. After
either reset the tiles are in forward mode with a cleared kernel table, and you must program them
and write ``COMMIT`` before the next frame.

With ``clk_core`` at 1.1 GHz or 1.2 GHz and ``clk_fab`` at 600 MHz, in any phase, the register port
first accepts a request after a reset of one domain alone at the ``clk_fab`` rising edges in the table
below. A request is at an edge when ``reg_req`` is high at that edge and no transfer is in progress.
After a fabric reset, a request that is high only at refused edges gets no answer. After a core reset,
a request at a refused edge is answered with ``reg_err``. At the edges between the two columns, the
outcome depends on the phase of the clocks.

.. list-table:: First register request accepted after a reset alone
   :header-rows: 1

   * - Reset
     - Edge 1
     - Refused up to
     - Accepted from
   * - ``rst_fab_n`` low at 5 or more ``clk_fab`` edges
     - first edge at which ``rst_fab_n`` is high
     - edge 9
     - edge 11
   * - ``rst_fab_n`` low at 2 to 4 ``clk_fab`` edges
     - first edge at which ``rst_fab_n`` is low
     - edge 13
     - edge 16
   * - ``rst_core_n`` low at 10 or more ``clk_core`` edges, for an access that needs the core
     - first ``clk_fab`` edge after ``rst_core_n`` rises
     - edge 3
     - edge 5

Scan
----

Scan shift runs at 200 MHz on both clocks with ``scan_en`` high. Top chain j (0 to 15) enters at
``scan_in[j]``, passes through chains 2·(j mod 2) and 2·(j mod 2)+1 of tile j/2, and leaves at
``scan_out[j]``. Chains 16 and 17 hold the top's own flops on ``clk_core`` and ``clk_fab``. The
ASAP7 scan flop has only an inverted output, so a chain can invert, and the shift simulation gives
each chain's polarity.
